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

![Top after placement, workers in a 2x2 around the spine](doc/images/frg_pool_place.png)

## Status

Neither level is signed off as a whole design yet. The worker passes a
whole sign-off run (`SIGNOFF PASS frg_worker`, 28 checks) on the current RTL.
The top is placed at 256 slots and passes the early sign-off in every mode,
the size, structure and crossings checks, and its testbench, coverage and
mutants. It was routed at 512 slots, where setup and hold pass in `func` and
`iso` but hold in `shift` and one router violation fail; the 256-slot
placement overflows at global route. Its whole sign-off run, the IR drop of
its rails and the final four-state simulation on routed netlists are still
open. `signoff/pending` lists what fails, and `runs/` has a record of
each deciding run. The RTL is not frozen.

## Targets and results

Figures come from the runs named in `runs/README.rst`, on the commit given.
Placed figures use ideal clocks; routed ones are extracted. Paths through the
SRAMs and register files rest on typical-only macro views and are estimates.

| Target (specification) | Worker | Top | Run, commit |
|---|---|---|---|
| `clk` 941 ps at SS 0.63 V 100 C, 28 ps setup uncertainty, 5% OCV | +51.6 ps setup, signed off | +5.4 ps at placement (256 slots); +7.5 ps routed at 512 slots (sign-off subset) | worker sign-off, `3a7dba7`; top placement, `c596913`; second route |
| Hold at FF, 8 ps uncertainty | +6.3 ps, signed off | +7.4 ps in `func`, `iso`; -193 ps in `shift` (open), routed at 512 slots | same |
| `hclk` 250 MHz, asynchronous | n/a | crossings bounded, 10 of 10 crossing items pass | `frg_pool_256_slots.rst`, `c596913` |
| Modes `func`, `iso`, `shift` (100 MHz) | `func`, `shift` signed off | early sign-off passes in all three | CI early runs |
| I/O budgets 425 / 470 / 1,600 ps | n/a | `sdc` and `constrained` pass (early) | CI early runs |
| SLVT at most 32% of cells | 0% | 0% | worker final netlist; top placed netlist |
| Worker outline 2:1 at 53%, pins on one long edge | 122.3 x 61.2 um, 55.5% placed, pins on the south edge | n/a | `make check-floorplan` |
| A third of the worker's M6 tracks left to the top | 92% of the reserved tracks free | n/a | `make check-floorplan` |
| Top: workers in 2x2 around the spine, channels at most 12 um | n/a | channels 11.9 um | `frg_pool_first.rst` |
| Static IR drop, 0.4% worker and 2.0% top at peak | 0.28% | estimate 0.9% VDD, 2.7% VSS, 4.9% VDD_FRAG (open) | worker sign-off; top placement estimate |
| First-beat latency at most 10 cycles | n/a | 9 | `test=latency`, `3770057` |
| Egress at least 0.99 beats per cycle | 0.990 (worker output) | 1.000 | `test=workload`, `3770057` |
| Cells (planned 48,000 worker, 34,000 top, at most 1.5 times) | 14,785 | 48,975 | sign-off `size` |
| About 113,000 placed instances | 17,369 each | 150,057 with four workers | `frg_pool_256_slots.rst` |

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the checks of every landing: testbenches, mutants, the worker's flow through placement with equivalence, early sign-off of both levels, floorplan and power-intent checks |
| `make model` | the two protocol models and their mutants (about 8 minutes, outside CI) |
| `make worker-final worker-views` | the worker from RTL to GDS, LEF and Liberty |
| `make pool-place` | the top from RTL through placement |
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
