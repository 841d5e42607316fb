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

![Routed top, workers in a 2x2 around the spine with its ten SRAMs (`make pool-picture-doc`, route 13)](doc/images/frg_pool_final.png)

## Status

Both levels are signed off from a clean checkout: one `make signoff` at
commit `0d4de85`, on an empty build folder with four threads to each tool,
rebuilt every stage from the RTL and gave `SIGNOFF PASS frg_worker` (29
checks) and `SIGNOFF PASS frg_pool` (30 checks, `drc`, `lvs` and `record`
included). Every own check passed: flat timing in every mode at both
corners, the gate-level scan, four-state and power-off simulations of the
final netlists, the floorplan, top and views checks and their bad cases. The
instance report stopped on a make rule, fixed afterwards, so that make run
ended with exit 2 and is listed to be repeated.
The run is recorded in `runs/frg_pool_clean_signoff.rst`, with each stage's
wall time. The layout of the top is route 15, whose hold buffers and clock
tree are the subject of `runs/frg_pool_hold.rst`. The RTL is frozen at
`3a7dba7`, and CI measures coverage from there on.

Open items (`signoff/pending`) and known weaknesses:

- The testbench's `throttle` test, which runs by name outside the twelve
  sign-off runs, gives a first-beat latency of 11 cycles on two seeds against
  the limit of 10. The frozen RTL takes a first beat in the cycle in which the
  reserve or lost-read throttle rises. This is open, and it needs an RTL change.
- The top places 164,258 instances with its workers, against the estimate of
  113,000 (breakdown in the specification's Sizes section): 18,318 inverters of
  the kit's inverted-output scan flops, 28,387 repair buffers and 11,971 taps
  account for most of it. Hold buffers fell from 14,677 to 5,621 at the top.
- Two mutants of the top survive its testbench (a reset term of worker 3's
  ingress, which no output can see, and the lost-read term of the write
  throttle, whose early first beats all left within the limit).
- The top meets setup by 3.3 ps at sign-off. Its tree is 481 ps long, set by
  the worker's 191 ps insertion, and the ingress inputs, whose flat-timing
  hold the ECO mended with delay cells, now limit setup (`runs/frg_pool_hold.rst`).
- The clean `make signoff` run is to be repeated (see above).
- The power-off simulation makes a worker's state unknown through its own
  scan chains. It does not see a clamp fault that the top's logic masks.
- The worker's writer takes 2 beats in 3 cycles, and a worker holds two
  packets at most.
- The SRAM and register-file timing and power rest on typical-only views and
  the specification's powers, and the `drc` check sees the SRAMs as black
  boxes and ran on 151 of the die's 754 windows.
- Release 1.0 has not been cut: `signoff run --release` has not yet been run.

## Targets and results

Figures come from the clean `make signoff` run at `0d4de85` unless a row says
otherwise, and routed figures are the sign-off command's, on extracted wires.
Paths through the SRAMs and register files, and the drop, rest on typical-only
macro views and the specification's macro powers, and are estimates.

| Target (specification) | Worker | Top | Run |
|---|---|---|---|
| `clk` 941 ps at SS, 28 ps setup uncertainty, 5% OCV | +75.4 ps | +3.3 ps (`func`), +6.8 ps (`iso`) | clean sign-off |
| Hold at FF, 8 ps uncertainty | +9.4 ps | +6.0 ps in every mode | clean sign-off |
| Flat timing across the hierarchy, every mode, both corners | n/a | setup +10.6 ps (`func`, `iso`), hold +2.7 ps (`func`), +1.6 ps (`iso`), +7.1 ps (`shift`) | `make flat-timing` in the clean run |
| `hclk` 250 MHz, asynchronous | n/a | crossings bounded, `crossings` passes | clean sign-off |
| Modes `func`, `iso`, `shift` (100 MHz) | `func`, `shift` | all three at SS, TT and FF | clean sign-off |
| I/O budgets 425 / 470 / 1,600 ps | n/a | `sdc`, `constrained` pass | clean sign-off |
| SLVT at most 32% of cells | 0% | 0% | `make check-top` |
| Worker outline 2:1 at 53%, pins on one long edge | 122.3 x 61.2 um (7,479 um², goal 7,250 to 7,700), pins on the south edge | n/a | `make check-floorplan`, sign-off `goals` |
| A third of the worker's M6 tracks left to the top | 92% of the reserved tracks free | n/a | `make check-floorplan` |
| Top: workers in 2x2 around the spine, channels at most 12 um | n/a | channels 11.78 um, SRAMs in the spine | `make check-top` |
| Static IR drop, 0.4% worker and 2.0% top at peak | 0.25% `VDD` at `memory_clock_3_buffer`, 0.28% `VSS` at `memory_clock_1_buffer` | 1.08% `VDD` at `sram_clock_2_buffer` (41.7, 188.2), 1.17% `VDD_FRAG` at `u_worker2`, 1.49% `VSS` at `clkbuf_0__016636_` (155.3, 135.0) | clean sign-off |
| Drop of each rail over both levels, 2.4% at peak | n/a | `VDD` 1.08%, `VDD_FRAG` 1.42%, `VSS` 1.77% | `make check-top` |
| Clock insertion and skew at the registers | 169 ps, 17 ps (SS) | 481 ps, 39 ps (SS), clock slew 44.0 ps | sign-off `clocks` |
| First-beat latency at most 10 cycles | n/a | 9 in the sign-off runs; 11 in `test=throttle` (open) | `test=latency`, `test=throttle` |
| Egress at least 0.99 beats per cycle | 0.990 (worker output) | 1.000 | `test=workload`, sign-off `goals` |
| Cells (planned 48,000 worker, 34,000 top, at most 1.5 times) | 14,822 | 48,798 | sign-off `size` |
| About 113,000 placed instances | 18,730 each | 89,342 with the workers as blocks, 164,258 with their cells | `make pool-instances`, route 15 |
| Hold buffers | 1,172 | 5,621 (14,677 at route 13) | `make pool-hold-report` |
| Power at the sign-off workload | 17.2 mW | 125.3 mW with the four workers | sign-off `power` |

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
