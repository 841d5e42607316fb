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

![Routed top, workers in a 2x2 around the spine with its ten SRAMs (`make pool-picture-doc`, route 21)](doc/images/frg_pool_final.png)

![Routed worker, its four staging memories along the north edge and its pins on the south edge (`make worker-picture-doc`, route 21)](doc/images/frg_worker_final.png)

## Status

Release 1.2 is commit `4d677f5`. One `make signoff SIGNOFF_FLAGS=--release`
in a fresh clone of it, on an empty build folder with four threads to each
tool, rebuilt every stage from the RTL and gave `SIGNOFF PASS frg_worker` (29 checks) and `SIGNOFF PASS frg_pool`
(30 checks, `drc`, `lvs` and `record` included), with the
release bars of the sign-off command applied to both runs and every own
check passing. Its layouts are route 21 (`runs/frg_pool_route_21.rst`), and
the clean run is recorded in `runs/frg_pool_clean_signoff.rst`. To rebuild
release 1.2, check out commit `4d677f5` in a fresh clone and run
`make signoff` on an empty build folder (add `SIGNOFF_FLAGS=--release` for
the release bars).

Release 1.2 is the same block at the same specification, with the same
function and the testbench of release 1.0. It spends part of release 1.1's
setup margin on power and area. The worker gates its idle register groups in
the RTL behind 25 clock gates; the top keeps its large clock gates whose
enables have the slack high in the tree; the ECOs of both levels time the
routed layout on parasitics extracted as the sign-off extracts them, and the
worker's adds delay cells before its few scan paths under 12 ps of hold; and
the top's balance pass counts the workers at the mean arrival of their
registers. The worker's outline and the top's floorplan are release 1.1's.

| Aim of release 1.2 | Release 1.1 (route 18) | Release 1.2 (route 21) | Run |
|---|---|---|---|
| Power at the sign-off workload at most 120 mW | 128.5 mW | 115.6 mW | sign-off `power`, `make power-split` |
| At most 140,000 placed instances with the workers | 157,705 | 150,607 (missed) | `make pool-instances` |
| Setup at least +15 ps in `func` and `iso`, top and flat | +51.2 ps, flat +51.2 ps | +48.8 ps, flat +43.7 ps | sign-off, `make flat-timing` |
| Setup at least +15 ps at the worker's sign-off | +75.4 ps | +43.7 ps | worker sign-off |
| Hold at least +5 ps in every mode, both levels and flat | +5.3 ps, worker +9.4 ps, flat +3.8 ps | +6.4 ps, worker +9.0 ps, flat +6.4 ps (`shift` +8.2 ps) | sign-off, `make flat-timing` |

The instance aim is missed after three different attempts, recorded with
their figures in `runs/frg_pool_route_19.rst`: synthesis storing complements
behind the scan flops' `QN` (the sign-off register check then failed on
2,879 registers), routing the long buses on M5 to M7 (slew repair stayed at
about 12,600 buffers and detailed routing failed), and gating the worker's
registers with the top's gates high in the tree (645 fewer instances a
worker and 482 fewer gate copies at route 19). The best figure is release 1.2's
150,607: 17,430 register inverters, 22,302 repair buffers, 8,034 hold
buffers and 11,971 taps account for most of the excess over 113,000.

Release 1.1 is commit `e9dfdf6`, with route 18 as the top's layout and the
worker of release 1.0, and release 1.0 is commit `8bcc9f8`. To rebuild
either, check out its commit in a fresh clone and run `make signoff` on an
empty build folder. Their clean runs are in `runs/frg_pool_clean_signoff.rst`.

Known weaknesses that stand at release 1.2:

- The top places 150,607 instances with its workers, against the estimate
  of 113,000 and the release's aim of 140,000 (above).
- The clock skew over both levels is 59.6 ps (flat, derated; 56.8 ps
  without derate) and 48 ps at the top's registers, against the aim of
  30 ps of release 1.1. The workers' clock pins arrive 184 to 211 ps after
  the block's pin, since each worker gate's delay cells and size come in
  steps, so workers 0 and 1 are clocked about 16 ps after the top's mean
  and workers 2 and 3 about 10 ps before it.
- Flat hold and the top's own hold are +6.4 ps, on a scan path of the
  commit's entry registers, with 1.4 ps over the aim.
- Three mutants of the sign-off command's draw survive the top's twelve runs
  (28 of 30 caught, 19 of 20 in control logic): a reset term of worker 3's
  ingress, which no output can see, and the lost-read term of the ingress
  throttle and the bank term of the lost-read prediction, which only make
  the ingress refuse first beats more often. Six survive the worker's runs
  (27 of 30, 17 of 20), listed in `runs/frg_pool_route_19.rst`; none lies in
  the gate logic that release 1.2 added.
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
- During development, `make pool-final` after a worker change runs the
  worker's sign-off for its parasitics, which fails its `record` check until
  `runs/signoff.csv` is renewed: run `make signoff-worker
  SIGNOFF_FLAGS=--record` first.

## Targets and results

Figures of release 1.2 come from route 21's `make signoff
SIGNOFF_FLAGS=--record` on the development build of `716468e`, whose layouts
the clean run at `4d677f5` rebuilt exactly (the same `6_final.def` at both
levels) and signed off with the same figures.
Those of release 1.1 come from its clean run at `e9dfdf6`, and those of
release 1.0 from its clean run at `8bcc9f8`. Routed figures are the sign-off
command's, on extracted wires. Paths through the SRAMs and register files,
and the drop, rest on typical-only macro views and the specification's macro
powers, and are estimates. Releases 1.0 and 1.1 have the same worker.

| Target (specification) | Worker, 1.0 and 1.1 | Worker, 1.2 | Top, release 1.0 | Top, release 1.1 | Top, release 1.2 | Run |
|---|---|---|---|---|---|---|
| `clk` 941 ps at SS, 28 ps setup uncertainty, 5% OCV | +75.4 ps | +43.7 ps | +1.2 ps (`func`), +3.9 ps (`iso`) | +51.2 ps (`func`, `iso`) | +48.8 ps (`func`, `iso`) | sign-off |
| Hold at FF, 8 ps uncertainty | +9.4 ps | +9.0 ps | +5.1 ps (`func`, `shift`), +7.0 ps (`iso`) | +5.3 ps (`func`, `shift`), +7.2 ps (`iso`) | +6.4 ps (every mode) | sign-off |
| Flat timing across the hierarchy, every mode, both corners | n/a | n/a | setup +17.4 ps, hold +2.9 ps (`func`), +1.9 ps (`iso`), +8.9 ps (`shift`) | setup +51.2 ps, hold +3.8 ps (`func`), +7.2 ps (`iso`), +8.3 ps (`shift`) | setup +43.7 ps, hold +6.4 ps (`func`, `iso`), +8.2 ps (`shift`) | `make flat-timing` |
| `hclk` 250 MHz, asynchronous | n/a | n/a | crossings bounded | crossings bounded | crossings bounded | sign-off `crossings` |
| Modes `func`, `iso`, `shift` (100 MHz) | `func`, `shift` | `func`, `shift` | all three at SS, TT and FF | all three at SS, TT and FF | all three at SS, TT and FF | sign-off |
| I/O budgets 425 / 470 / 1,600 ps | n/a | n/a | `sdc`, `constrained` pass | `sdc`, `constrained` pass | `sdc`, `constrained` pass | sign-off |
| SLVT at most 32% of cells | 0% | 0% | 0% | 0% | 0% | `make check-top` |
| Worker outline 2:1 at 53%, pins on one long edge | 122.3 x 61.2 um (7,479 um², goal 7,250 to 7,700), pins on the south edge | the same outline and pins, placed at 53.5% utilization | n/a | n/a | n/a | `make check-floorplan`, sign-off `goals` |
| A third of the worker's M6 tracks left to the top | 92% of the reserved tracks free | 92% | n/a | n/a | n/a | `make check-floorplan` |
| Top: workers in 2x2 around the spine, channels at most 12 um | n/a | n/a | channels 11.78 um | channels 11.78 um | channels 11.78 um | `make check-top` |
| Static IR drop, 0.4% worker and 2.0% top at peak | 0.25% `VDD`, 0.28% `VSS` | 0.29% `VDD`, 0.29% `VSS` | 1.45% `VDD`, 1.17% `VDD_FRAG`, 1.64% `VSS` | 1.11% `VDD`, 1.17% `VDD_FRAG`, 1.38% `VSS` | 1.22% `VDD`, 0.98% `VDD_FRAG`, 1.84% `VSS` | sign-off `ir` |
| Drop of each rail over both levels, 2.4% at peak | n/a | n/a | `VDD` 1.45%, `VDD_FRAG` 1.42%, `VSS` 1.92% | `VDD` 1.11%, `VDD_FRAG` 1.42%, `VSS` 1.66% | `VDD` 1.22%, `VDD_FRAG` 1.27%, `VSS` 2.13% | `make check-top` |
| First-beat latency at most 10 cycles | n/a | n/a | 8 in the sign-off runs | 8 in the sign-off runs | 8 in the sign-off runs | `test=latency`, `test=throttle` |
| Egress at least 0.99 beats per cycle | 0.990 (worker output) | 0.990 | 1.000 | 1.000 | 1.000 | `test=workload`, sign-off `goals` |
| Cells: planned 24,000 a worker and 17,000 for the top's own logic; the specification's Sizes keep 24,000 and correct the top to 20,000 to 25,000; sign-off ceiling 72,000 and 51,000 (1.5 times its settings of 48,000 and 34,000) | 14,822 | 13,450 | 48,416 | 48,416 | 48,742 | sign-off `size` |
| About 113,000 placed instances | 18,730 each | 17,715 each | 87,461 with the workers as blocks, 162,377 with their cells | 82,789 with the workers as blocks, 157,705 with their cells | 79,751 with the workers as blocks, 150,607 with their cells | `make pool-instances` |
| Power at the sign-off workload | 17.2 mW | 14.35 mW | 124.8 mW with the four workers | 128.5 mW with the four workers | 115.6 mW with the four workers | sign-off `power` |

The aims of release 1.1, which are not the specification's limits:

| Aim of release 1.1 | Release 1.0 (route 16) | Release 1.1 (route 18) | Run |
|---|---|---|---|
| Clock insertion at most 350 ps at SS at the top's registers | 484 ps | 353 ps (missed by 3 ps) | sign-off `clocks`, `make check-top` |
| Skew at most 30 ps, over both levels and the SRAM clock pins | 43 ps at the top's registers; 83.8 ps over both levels, 126.9 ps with the macros (flat, derated) | 40 ps at the top's registers; 54.6 ps over both levels, 68.8 ps with the macros (flat, derated); missed | sign-off `clocks`, `make clock-report` |
| Setup at least +15 ps in `func` and `iso`, at the top's sign-off and flat | +1.2 ps, flat +17.4 ps | +51.2 ps, flat +51.2 ps | clean sign-off, `make flat-timing` |
| Hold at least +5 ps in every mode at FF, at the top's sign-off and flat | +5.1 ps, flat +1.9 ps | +5.3 ps, flat +3.8 ps in `func` (missed) | clean sign-off, `make flat-timing` |
| Repair buffers split by cause, large groups fixed at their cause | 29,124 (21,298 setup rebuffers) | 23,671 (6,295 setup rebuffers), after the placer's early buffering was taken out | `make buffer-split` |
| Power below 124.8 mW on the same workload | 124.8 mW | 128.5 mW (missed) | sign-off `power`, `make power-split` |

![Drop of VDD at the top, 0 to 2% (`make pool-drop-maps`, route 21)](doc/images/drop_VDD.png)
![Drop of VSS at the top, 0 to 2%](doc/images/drop_VSS.png)

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the checks of every landing: testbenches, coverage, mutants, the worker's flow through placement with equivalence, early sign-off of both levels, floorplan, power-intent, bump, log-check, views, breakdown and drop-map cases |
| `make model` | the two protocol models and their mutants (about 8 minutes, outside CI) |
| `make worker-final worker-views` | the worker from RTL to GDS, LEF and Liberty, with its hold ECO on the routed layout |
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
