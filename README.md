# Monterova-FRG

Monterova-FRG is the IPv4 fragmentation pool of a 128-port router, on ASAP7 at
1.0625 GHz. It takes the parser's 512-bit packet stream for 16 egress ports,
sends IPv4 packets longer than their port's MTU with DF clear to one of four
hardened fragmentation workers (`frg_worker`), and hands every packet and
fragment to the traffic manager in per-port order through a 256-slot reorder
buffer. The top (`frg_pool`) holds the dispatcher, the reorder buffer with its
ten spine macros, the commit and egress, an AHB-Lite register slave on its own
clock, and the isolation clamps and sequencers of the workers, whose rail
`VDD_FRAG` can be turned off.

![Routed top, workers in a 2x2 around the spine with its ten SRAMs (`make pool-picture-doc`, route 18)](doc/images/frg_pool_final.png)

## Status

Release 1.1 is commit `e9dfdf6`. One `make signoff SIGNOFF_FLAGS=--release`
in a fresh clone of it, on an empty build folder with four threads to each
tool, rebuilt every stage from the RTL and gave `SIGNOFF PASS frg_worker` (29 checks) and `SIGNOFF PASS frg_pool`
(30 checks, `drc`, `lvs` and `record` included), with the
release bars of the sign-off command applied to both runs, and
every own check passed: flat timing in every mode at both corners, the flat
clock report, the buffer and power splits, the gate-level scan, four-state
and power-off simulations of the final netlists, the floorplan, top, views
and instance checks, and each check's bad case. Both reports carry the
release bars, and the top's layout equals that of the development build. The run is recorded in `runs/frg_pool_clean_signoff.rst`, and
the top's layout, route 18, in `runs/frg_pool_clock_structure.rst`. To
rebuild release 1.1, check out commit `e9dfdf6` in a fresh clone and run
`make signoff` on an empty build folder (add `SIGNOFF_FLAGS=--release` for
the release bars).

Release 1.1 is the same block at the same specification, with the same RTL
and the testbench of release 1.0. Its top builds `clk` from a designed
structure (the specification, section Clocks and modes): roots at the clock
pin, a trunk up the channel between the south workers to the spine's centre,
branches to eight region taps of equal sink count, the workers' clock gates
beside their pins, and the tree builder's leaf level below the taps, where
every clock gate, copied for each group of up to 24 registers, drives its
registers straight. The placer no longer keeps the buffers of its early
repair passes. The worker is release 1.0's.

Release 1.0 is commit `8bcc9f8`. To rebuild it, check out that commit in a
fresh clone and run `make signoff` on an empty build folder.

Release 1.2 is in progress on `main`, and the commits after `e9dfdf6` are
not a release. It gates the worker's idle register groups in the RTL, keeps
the top's large clock gates with slack on their enables high in the tree,
holds the worker's outline, and times the ECO on parasitics extracted as the
sign-off extracts them. Its first layout, route 19
(`runs/frg_pool_route_19.rst`), gave `SIGNOFF PASS` at both levels in
`make signoff SIGNOFF_FLAGS=--record`, with these figures against its aims:

| Aim of release 1.2 | Release 1.1 (route 18) | Route 19 | Run |
|---|---|---|---|
| Power at the sign-off workload at most 120 mW | 128.5 mW | 116.6 mW | sign-off `power`, `make power-split` |
| At most 140,000 placed instances with the workers | 157,705 | 151,820 (missed) | `make pool-instances` |
| Setup at least +15 ps in `func` and `iso`, top and flat | +51.2 ps, flat +51.2 ps | +42.6 ps, flat +25.7 ps | sign-off, `make flat-timing` |
| Setup at least +15 ps at the worker's sign-off | +75.4 ps | +55.0 ps | worker sign-off |
| Hold at least +5 ps in every mode, both levels and flat | +5.3 ps, worker +9.4 ps, flat +3.8 ps | +7.5 ps, worker +5.7 ps, flat +6.3 ps | sign-off, `make flat-timing` |

Route 19 is not released: its gate-level four-state and power-off runs of
the top failed, on an unknown clock gate enable in the worker's header and
on a worker chain that ended on a register that only traffic loads. Both are
fixed on `main` (the four-state run passes with the new worker netlist), and
the layout with both fixes, its `--record` run and the clean run are still
to be made. The instance aim is missed after three attempts, recorded with
their figures in the route's record.

Known weaknesses that stand at release 1.1:

- Power at the sign-off workload is 128.5 mW against 124.8 mW of release 1.0,
  so the aim of a lower total is missed. The 1,618 clock gates switch 2.27 fF
  each on every cycle, and the clock network draws 8.9 mW against 4.9 mW
  (`runs/frg_pool_clock_structure.rst`, Power).
- The clock insertion at the top's registers is 353 ps against the aim of
  350 ps, and the skew 40 ps at the top's registers and 52 ps over both levels
  (flat, without derate) against the aim of 30 ps, after three different
  attempts. Each tap's leaf tree spreads its registers over 30 to 40 ps.
- Flat hold in `func` is +3.8 ps against the aim of +5 ps (the top's own
  sign-off gives +5.3 ps).
- `runs/signoff.csv` holds the `--record` run of route 18 before the ECO gave
  the scan enables of workers 2 and 3 buffers of their own, which the
  power-off check asked for; the clean run's `record` check compares the
  final layout with it.
- The top places 157,705 instances with its workers, against the estimate of
  113,000 (breakdown in the specification's Sizes section): 19,433 repair
  buffers, 3,671 hold buffers, 18,101 inverters of the kit's inverted-output
  scan flops and 11,971 taps account for most of it.
- Four mutants of the sign-off command's draw survive the top's twelve runs
  (28 of 30 caught, 18 of 20 in control logic, both above the limits): a
  reset term of worker 3's ingress, which no output can see; the lost-read
  term of the ingress throttle and the bank term of the lost-read prediction,
  which only make the ingress refuse first beats more often; and a gate of
  worker 2's planner, whose RTL form fails the top's `random` run and every
  worker run tried, but whose netlist form is not seen
  (`runs/frg_pool_clean_signoff.rst`).
- The throttle hold-back of a starving worker is argued and exercised by the
  testbench, but not in the commit pipeline model (`model/README.rst`).
- The power-off simulation makes a worker's state unknown through its own
  scan chains. It does not see a clamp fault that the top's logic masks.
- The worker's writer takes 2 beats in 3 cycles, and a worker holds two
  packets at most.
- The SRAM and register-file timing and power rest on typical-only views and
  the specification's powers, and the `drc` check sees the SRAMs as black
  boxes and ran on 151 of the die's 754 windows.
- Flat timing counts the port budgets from the mean clock arrival including
  the workers' registers, so inputs read hold up to 10 ps worse there than in
  the top's own sign-off.

## Targets and results

Figures of release 1.1 come from its clean run at `e9dfdf6` unless a row
says otherwise, and those of release 1.0 from its clean run at `8bcc9f8`.
Routed figures are the sign-off command's, on extracted wires. Paths through
the SRAMs and register files, and the drop, rest on typical-only macro views
and the specification's macro powers, and are estimates. The worker is the
same in both releases.

| Target (specification) | Worker | Top, release 1.0 | Top, release 1.1 | Run |
|---|---|---|---|---|
| `clk` 941 ps at SS, 28 ps setup uncertainty, 5% OCV | +75.4 ps | +1.2 ps (`func`), +3.9 ps (`iso`) | +51.2 ps (`func`, `iso`) | clean sign-off |
| Hold at FF, 8 ps uncertainty | +9.4 ps | +5.1 ps (`func`, `shift`), +7.0 ps (`iso`) | +5.3 ps (`func`, `shift`), +7.2 ps (`iso`) | clean sign-off |
| Flat timing across the hierarchy, every mode, both corners | n/a | setup +17.4 ps, hold +2.9 ps (`func`), +1.9 ps (`iso`), +8.9 ps (`shift`) | setup +51.2 ps, hold +3.8 ps (`func`), +7.2 ps (`iso`), +8.3 ps (`shift`) | `make flat-timing` in the clean run |
| `hclk` 250 MHz, asynchronous | n/a | crossings bounded | crossings bounded | sign-off `crossings` |
| Modes `func`, `iso`, `shift` (100 MHz) | `func`, `shift` | all three at SS, TT and FF | all three at SS, TT and FF | clean sign-off |
| I/O budgets 425 / 470 / 1,600 ps | n/a | `sdc`, `constrained` pass | `sdc`, `constrained` pass | clean sign-off |
| SLVT at most 32% of cells | 0% | 0% | 0% | `make check-top` |
| Worker outline 2:1 at 53%, pins on one long edge | 122.3 x 61.2 um (7,479 um², goal 7,250 to 7,700), pins on the south edge | n/a | n/a | `make check-floorplan`, sign-off `goals` |
| A third of the worker's M6 tracks left to the top | 92% of the reserved tracks free | n/a | n/a | `make check-floorplan` |
| Top: workers in 2x2 around the spine, channels at most 12 um | n/a | channels 11.78 um | channels 11.78 um | `make check-top` |
| Static IR drop, 0.4% worker and 2.0% top at peak | 0.25% `VDD`, 0.28% `VSS` | 1.45% `VDD`, 1.17% `VDD_FRAG`, 1.64% `VSS` | 1.11% `VDD`, 1.17% `VDD_FRAG`, 1.38% `VSS` | clean sign-off |
| Drop of each rail over both levels, 2.4% at peak | n/a | `VDD` 1.45%, `VDD_FRAG` 1.42%, `VSS` 1.92% | `VDD` 1.11%, `VDD_FRAG` 1.42%, `VSS` 1.66% | `make check-top` |
| First-beat latency at most 10 cycles | n/a | 8 in the sign-off runs | 8 in the sign-off runs | `test=latency`, `test=throttle` |
| Egress at least 0.99 beats per cycle | 0.990 (worker output) | 1.000 | 1.000 | `test=workload`, sign-off `goals` |
| Cells (planned 48,000 worker, 34,000 top, at most 1.5 times) | 14,822 | 48,416 | 48,416 | sign-off `size` |
| About 113,000 placed instances | 18,730 each | 87,461 with the workers as blocks, 162,377 with their cells | 82,789 with the workers as blocks, 157,705 with their cells | `make pool-instances` |
| Power at the sign-off workload | 17.2 mW | 124.8 mW with the four workers | 128.5 mW with the four workers | sign-off `power` |

The aims of release 1.1, which are not the specification's limits:

| Aim of release 1.1 | Release 1.0 (route 16) | Release 1.1 (route 18) | Run |
|---|---|---|---|
| Clock insertion at most 350 ps at SS at the top's registers | 484 ps | 353 ps (missed by 3 ps) | sign-off `clocks`, `make check-top` |
| Skew at most 30 ps, over both levels and the SRAM clock pins | 43 ps at the top's registers; 83.8 ps over both levels, 126.9 ps with the macros (flat, derated) | 40 ps at the top's registers; 54.6 ps over both levels, 68.8 ps with the macros (flat, derated); missed | sign-off `clocks`, `make clock-report` |
| Setup at least +15 ps in `func` and `iso`, at the top's sign-off and flat | +1.2 ps, flat +17.4 ps | +51.2 ps, flat +51.2 ps | clean sign-off, `make flat-timing` |
| Hold at least +5 ps in every mode at FF, at the top's sign-off and flat | +5.1 ps, flat +1.9 ps | +5.3 ps, flat +3.8 ps in `func` (missed) | clean sign-off, `make flat-timing` |
| Repair buffers split by cause, large groups fixed at their cause | 29,124 (21,298 setup rebuffers) | 23,671 (6,295 setup rebuffers), after the placer's early buffering was taken out | `make buffer-split` |
| Power below 124.8 mW on the same workload | 124.8 mW | 128.5 mW (missed) | sign-off `power`, `make power-split` |

![Drop of VDD at the top, 0 to 2% (`make pool-drop-maps`)](doc/images/drop_VDD.png)
![Drop of VSS at the top, 0 to 2%](doc/images/drop_VSS.png)

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the checks of every landing: testbenches, coverage, mutants, the worker's flow through placement with equivalence, early sign-off of both levels, floorplan, power-intent, bump, log-check, views, breakdown and drop-map cases |
| `make model` | the two protocol models and their mutants (about 8 minutes, outside CI) |
| `make worker-final worker-views` | the worker from RTL to GDS, LEF and Liberty |
| `make pool-place` | the top from RTL through placement |
| `make pool-final` | the top's clock tree, routing, timing ECO and GDS |
| `make views` | every hand-off view of both levels in `build/views`, and their consistency check |
| `make pool-hold-report pool-instances pool-drop-maps` | the top's hold buffers by class, the placed instances by kind, and drop maps of its rails |
| `make clock-report buffer-split power-split` | the flat clock tree over both levels, the top's repair buffers by cause, and the power by class |
| `make flat-timing` | flat timing of the top with the worker's netlist, every mode at both corners |
| `make check-top check-gate` | the top's own target checks and the gate-level scan, four-state and power-off simulations |
| `make signoff` | every level from a clean checkout to GDS, then sign-off and the project's own checks; `SIGNOFF_FLAGS=--record` or `--release` goes to both sign-off runs |

The test command of the repository is `make ci`, which `.ci/run` calls on a
clean checkout. The tools it needs are the sign-off command `signoff`, which
is the project's sign-off and is not part of this repository, the layout,
synthesis, simulation and equivalence tools named in `tools/README.rst`,
Verilator, OpenROAD, KLayout and the ASAP7 platform of OpenROAD-flow-scripts
under `$FLOW_HOME`. Everything that names the four main tools lives in
`tools/`.

| Folder | Contents |
|---|---|
| `doc/` | the specification (`plan.rst`), the interface (`interface.rst`), the design review, integration notes and the own checks |
| `rtl/` | SystemVerilog of the top (`pool/`), the control block (`ctrl/`), the worker (`worker/`) and the wrappers (`common/`) |
| `sim/` | behavioural models of the macros and the kit cells that the RTL instantiates, for simulation only |
| `tb/` | the testbenches of both levels and their reference models, and the gate-level benches |
| `model/` | the Murphi models of the reorder protocol and the commit pipeline |
| `constraints/` | SDC by mode and the UPF |
| `flow/` | the layout stages of both levels, in OpenROAD commands |
| `signoff/` | sign-off configurations, the locked limits and the list of open items (`pending`) |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | the tool layer: make include, synthesis scripts, hooks and versions |
