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

![Routed top, workers in a 2x2 around the spine with its ten SRAMs (`make pool-picture-doc`, route 16)](doc/images/frg_pool_final.png)

## Status

Release 1.0 is commit `8bcc9f8`. One `make signoff` in a fresh clone of it,
on an empty build folder with four threads to each tool, rebuilt every stage
from the RTL and gave `SIGNOFF PASS frg_worker` (29 checks) and
`SIGNOFF PASS frg_pool` (30 checks, `drc`, `lvs` and `record` included), and
every own check passed: flat timing in every mode at both corners, the
gate-level scan, four-state and power-off simulations of the final netlists,
the floorplan, top, views and instance checks, and each check's bad case.
`signoff run --release` then passed at both levels on `16cbad6`, which adds
only documents to it. The tag `v1.0` marks the commit that records the
release runs, whose build inputs are those of `8bcc9f8`. The run is recorded in `runs/frg_pool_clean_signoff.rst`,
and the top's layout, route 16, in `runs/frg_pool_route_16.rst`.

The RTL freeze of `3a7dba7` was lifted once, for the top only: the
testbench's `throttle` run gave a first-beat latency of 11 cycles against the
limit of 10, and the write port's rules changed (`runs/README.rst`, RTL
freeze). Nothing is open in `signoff/pending`.

Known weaknesses that stand at release 1.0:

- The top meets setup by 1.2 ps at sign-off (`func`, SS). The worst path runs
  from the `in_valid` input through a delay cell that the ECO placed for flat
  hold (inputs have a 0 ps minimum budget) to the ingress skid's clock gate,
  whose leaf of the 484 ps tree is late (`runs/frg_pool_route_16.rst`).
- The top places 162,377 instances with its workers, against the estimate of
  113,000 (breakdown in the specification's Sizes section): 18,101 inverters
  of the kit's inverted-output scan flops, 28,772 repair buffers and 11,971
  taps account for most of it.
- Four mutants of the sign-off command's draw survive the top's twelve runs
  (28 of 30 caught, 18 of 20 in control logic, both above the limits): a
  reset term of worker 3's ingress, which no output can see; the lost-read
  term of the ingress throttle and the bank term of the lost-read prediction,
  which only make the ingress refuse first beats more often; and a gate of
  worker 2's planner, whose RTL form (the same condition forced in worker 2
  only) fails the top's `random` run and every worker run tried, but whose
  netlist form is not seen (`runs/frg_pool_clean_signoff.rst`).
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

Figures come from the clean `make signoff` run at `8bcc9f8` unless a row says
otherwise, and routed figures are the sign-off command's, on extracted wires.
Paths through the SRAMs and register files, and the drop, rest on typical-only
macro views and the specification's macro powers, and are estimates.

| Target (specification) | Worker | Top | Run |
|---|---|---|---|
| `clk` 941 ps at SS, 28 ps setup uncertainty, 5% OCV | +75.4 ps | +1.2 ps (`func`), +3.9 ps (`iso`) | clean sign-off |
| Hold at FF, 8 ps uncertainty | +9.4 ps | +5.1 ps (`func`, `shift`), +7.0 ps (`iso`) | clean sign-off |
| Flat timing across the hierarchy, every mode, both corners | n/a | setup +17.4 ps (`func`, `iso`), hold +2.9 ps (`func`), +1.9 ps (`iso`), +8.9 ps (`shift`) | `make flat-timing` in the clean run |
| `hclk` 250 MHz, asynchronous | n/a | crossings bounded, `crossings` passes | clean sign-off |
| Modes `func`, `iso`, `shift` (100 MHz) | `func`, `shift` | all three at SS, TT and FF | clean sign-off |
| I/O budgets 425 / 470 / 1,600 ps | n/a | `sdc`, `constrained` pass | clean sign-off |
| SLVT at most 32% of cells | 0% | 0% | `make check-top` |
| Worker outline 2:1 at 53%, pins on one long edge | 122.3 x 61.2 um (7,479 um², goal 7,250 to 7,700), pins on the south edge | n/a | `make check-floorplan`, sign-off `goals` |
| A third of the worker's M6 tracks left to the top | 92% of the reserved tracks free | n/a | `make check-floorplan` |
| Top: workers in 2x2 around the spine, channels at most 12 um | n/a | channels 11.78 um, SRAMs in the spine | `make check-top` |
| Static IR drop, 0.4% worker and 2.0% top at peak | 0.25% `VDD` at `memory_clock_3_buffer`, 0.28% `VSS` at `memory_clock_1_buffer` | 1.45% `VDD` at `clkbuf_0__016636_` (135.3, 136.9), 1.17% `VDD_FRAG` at `u_worker2`, 1.64% `VSS` at `clkbuf_leaf_20_clk` (41.7, 120.4) | clean sign-off |
| Drop of each rail over both levels, 2.4% at peak | n/a | `VDD` 1.45%, `VDD_FRAG` 1.42%, `VSS` 1.92% | `make check-top` |
| Clock insertion and skew at the registers | 169 ps, 17 ps (SS) | 484 ps, 43 ps (SS), clock slew 47.1 ps | sign-off `clocks` |
| First-beat latency at most 10 cycles | n/a | 8 in the sign-off runs; at most 9 in `test=throttle` seeds 1 to 16 | `test=latency`, `test=throttle` |
| Egress at least 0.99 beats per cycle | 0.990 (worker output) | 1.000 | `test=workload`, sign-off `goals` |
| Cells (planned 48,000 worker, 34,000 top, at most 1.5 times) | 14,822 | 48,416 | sign-off `size` |
| About 113,000 placed instances | 18,730 each | 87,461 with the workers as blocks, 162,377 with their cells | `make pool-instances`, route 16 |
| Hold buffers and delay cells | 1,172 | 3,726: 3,295 from the tree and route repairs, 431 ECO delay cells (14,677 at route 13, 5,621 at route 15) | `make pool-instances`, `make pool-hold-report` |
| Power at the sign-off workload | 17.2 mW | 124.8 mW with the four workers | sign-off `power` |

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
| `make flat-timing` | flat timing of the top with the worker's netlist, every mode at both corners |
| `make check-top check-gate` | the top's own target checks and the gate-level scan, four-state and power-off simulations |
| `make signoff` | every level from a clean checkout to GDS, then sign-off and the project's own checks |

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
