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

![Routed top, workers in a 2x2 around the spine with its ten SRAMs (`make pool-picture-doc`, route 22)](doc/images/frg_pool_final.png)

![Routed worker, its four staging memories along the north edge and its pins on the south edge (`make worker-picture-doc`, route 22)](doc/images/frg_worker_final.png)

## Status

Release 1.3 is commit `b264be9`. One `make signoff SIGNOFF_FLAGS=--release`
in a fresh clone of it, on an empty build folder with four threads to each
tool, rebuilt every stage from the RTL in 3,621 s and gave `SIGNOFF PASS
frg_worker` (29 checks) and `SIGNOFF PASS frg_pool` (30 checks, `drc`, `lvs`
and `record` included), with the release bars applied to both runs and every
own check passing. Its layouts are route 22, the same `6_final.def` at both
levels as the development build (`runs/frg_pool_clean_signoff.rst`). To
rebuild release 1.3, check out `b264be9` in a fresh clone and run `make
signoff` on an empty build folder (add `SIGNOFF_FLAGS=--release` for the
release bars). The commits after it change documents only.

Release 1.3 is the same block at the same specification. It strengthens the
testbenches, the gate-level power-off check and the commit pipeline model,
and fixes in the RTL what two new tests found:

- The worker's ingress decoded a first beat's IHL and total length from the
  raw beat instead of the stored one, so bytes past `rx_bytes` of a one-beat
  packet reached the header (`test=truncated,seed=4` of the worker
  testbench).
- The pool's ingress could take a first beat right behind a packet that is
  not the oldest of its port, which then waited at the reserve with the first
  beat behind it: a latency of 15, and of 249 behind a slow worker packet
  (`test=throttle,seed=12`, found first by the commit pipeline model). With
  fewer than 12 slots free the ingress now takes no first beat while such a
  packet may lie in the ingress.

Every surviving mutant of three draws at each level has a test that catches
it or a recorded reason why no input can make it break a rule of the
specification; the power-off simulation checks every one of the 1,064 clamp
outputs bit by bit; and the commit pipeline model steps the ingress and the
throttle hold-back (`runs/frg_verification_1_3.rst`). Both layouts were
rebuilt as route 22 (`runs/frg_pool_route_22.rst`).

| Aim of release 1.3 | Release 1.2 (route 21) | Release 1.3 (route 22) | Run |
|---|---|---|---|
| Setup at least +15 ps in `func` and `iso`, top and flat | +48.8 ps, flat +43.7 ps | +5.2 ps, flat +5.2 ps (missed) | sign-off, `make flat-timing` |
| Setup at least +15 ps at the worker's sign-off | +43.7 ps | +54.6 ps | worker sign-off |
| Hold at least +5 ps in every mode, both levels and flat | +6.4 ps, worker +9.0 ps, flat +6.4 ps | +7.2 ps, worker +11.4 ps, flat +5.2 ps (`iso`), +6.2 ps (`func`), +9.0 ps (`shift`) | sign-off, `make flat-timing` |
| Power at the sign-off workload at most 120 mW | 115.6 mW | 117.3 mW | sign-off `power`, `make power-split` |
| No more placed instances than route 21's 150,607 | 150,607 | 152,373 (missed) | `make pool-instances` |
| Mutants: every survivor of three draws tested or argued | 28 of 30 and 27 of 30 caught in the default draws | top 29 of 30, worker 29 of 30 in the default draws; every survivor argued | sign-off `mutants`, `--seed 2`, `--seed 3` |

Top setup misses its aim on the commit's paths from the write port's
`give_up_bank` into the per-port entry registers. Those registers sit behind
leaf clock gates that the tree builder reaches one or two buffers below their
tap, so they are clocked about 70 ps before the write port's registers, and
the balance pass equalizes taps and high gates but not the leaf gates within
a tap. The first layout of this RTL missed setup by 17.6 ps; its causes, the
fixes that gave route 22 and the lever left untried are in
`runs/frg_pool_route_22.rst`. The instance aim is missed by 1,766: each
worker holds 743 more instances than at route 21, 718 of them hold buffers,
after its new ingress decode moved its hold paths, while the top holds 1,206
fewer.

Release 1.2 is commit `4d677f5` (route 21), release 1.1 is commit `e9dfdf6`
(route 18, with the worker of release 1.0), and release 1.0 is commit
`8bcc9f8`. To rebuild any of them, check out its commit in a fresh clone and
run `make signoff` on an empty build folder. Their clean runs are in
`runs/frg_pool_clean_signoff.rst`.

Known weaknesses that stand at release 1.3:

- Top and flat setup are +5.2 ps, against the aim of +15 ps (above).
- The top places 152,373 instances with its workers, against the estimate
  of 113,000, the aim of 140,000 of release 1.2 and route 21's 150,607.
  Release 1.2's three attempts at fewer instances are in
  `runs/frg_pool_route_19.rst`.
- The clock skew over all registers of both levels is 51.5 ps (flat,
  derated) and 46 ps at the top's registers, against the aim of 30 ps of
  release 1.1.
- Mutants that survive and change no output that a rule of the
  specification fixes (each argued in `runs/frg_verification_1_3.rst`):
  the ingress refusals behind a lost read, which the specification neither
  requires nor, by the commit pipeline model, needs for the latency bound;
  worker 3's ingress count reset; a worker's clock gate enable while it is
  OFF; a worker clamp on a bit that the top masks, which the gate-level
  clamp check does see; and seven worker mutants that move only `rx_ready`
  or change a value that is never read.
- The commit pipeline model runs at three ports, four slots and one worker,
  so the order among several starving workers and the young refusal's
  12-slot threshold are argued, not model-checked.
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

Release 1.3 closed these weaknesses of release 1.2: the power-off
simulation's blindness to clamp faults that the top masks, the throttle
hold-back missing from the commit pipeline model, and the surviving mutants
without a test or a reason.

## Targets and results

Figures of release 1.3 come from route 22's `make signoff
SIGNOFF_FLAGS=--record` on the development build (`runs/frg_pool_route_22.rst`),
which the clean run at `b264be9` rebuilt exactly and signed off with the same
figures. Those of release 1.2 come from route 21, which its clean
run at `4d677f5` rebuilt exactly. Those of release 1.1 come from its clean run at `e9dfdf6`, and those of
release 1.0 from its clean run at `8bcc9f8`. Routed figures are the sign-off
command's, on extracted wires. Paths through the SRAMs and register files,
and the drop, rest on typical-only macro views and the specification's macro
powers, and are estimates. Releases 1.0 and 1.1 have the same worker.

| Target (specification) | Worker, 1.0 and 1.1 | Worker, 1.2 | Worker, 1.3 | Top, release 1.0 | Top, release 1.1 | Top, release 1.2 | Top, release 1.3 | Run |
|---|---|---| --- |---|---|---| --- |---|
| `clk` 941 ps at SS, 28 ps setup uncertainty, 5% OCV | +75.4 ps | +43.7 ps | +54.6 ps | +1.2 ps (`func`), +3.9 ps (`iso`) | +51.2 ps (`func`, `iso`) | +48.8 ps (`func`, `iso`) | +5.2 ps (`func`, `iso`) | sign-off |
| Hold at FF, 8 ps uncertainty | +9.4 ps | +9.0 ps | +11.4 ps | +5.1 ps (`func`, `shift`), +7.0 ps (`iso`) | +5.3 ps (`func`, `shift`), +7.2 ps (`iso`) | +6.4 ps (every mode) | +7.2 ps (every mode) | sign-off |
| Flat timing across the hierarchy, every mode, both corners | n/a | n/a | n/a | setup +17.4 ps, hold +2.9 ps (`func`), +1.9 ps (`iso`), +8.9 ps (`shift`) | setup +51.2 ps, hold +3.8 ps (`func`), +7.2 ps (`iso`), +8.3 ps (`shift`) | setup +43.7 ps, hold +6.4 ps (`func`, `iso`), +8.2 ps (`shift`) | setup +5.2 ps, hold +6.2 ps (`func`), +5.2 ps (`iso`), +9.0 ps (`shift`) | `make flat-timing` |
| `hclk` 250 MHz, asynchronous | n/a | n/a | n/a | crossings bounded | crossings bounded | crossings bounded | crossings bounded | sign-off `crossings` |
| Modes `func`, `iso`, `shift` (100 MHz) | `func`, `shift` | `func`, `shift` | `func`, `shift` | all three at SS, TT and FF | all three at SS, TT and FF | all three at SS, TT and FF | all three at SS, TT and FF | sign-off |
| I/O budgets 425 / 470 / 1,600 ps | n/a | n/a | n/a | `sdc`, `constrained` pass | `sdc`, `constrained` pass | `sdc`, `constrained` pass | `sdc`, `constrained` pass | sign-off |
| SLVT at most 32% of cells | 0% | 0% | 0% | 0% | 0% | 0% | 0% | `make check-top` |
| Worker outline 2:1 at 53%, pins on one long edge | 122.3 x 61.2 um (7,479 um², goal 7,250 to 7,700), pins on the south edge | the same outline and pins, placed at 53.5% utilization | the same outline and pins | n/a | n/a | n/a | n/a | `make check-floorplan`, sign-off `goals` |
| A third of the worker's M6 tracks left to the top | 92% of the reserved tracks free | 92% | checked by `make check-floorplan` | n/a | n/a | n/a | n/a | `make check-floorplan` |
| Top: workers in 2x2 around the spine, channels at most 12 um | n/a | n/a | n/a | channels 11.78 um | channels 11.78 um | channels 11.78 um | channels 11.78 um | `make check-top` |
| Static IR drop, 0.4% worker and 2.0% top at peak | 0.25% `VDD`, 0.28% `VSS` | 0.29% `VDD`, 0.29% `VSS` | 0.27% at peak | 1.45% `VDD`, 1.17% `VDD_FRAG`, 1.64% `VSS` | 1.11% `VDD`, 1.17% `VDD_FRAG`, 1.38% `VSS` | 1.22% `VDD`, 0.98% `VDD_FRAG`, 1.84% `VSS` | 1.36% at peak (`VDD` 1.32%, `VDD_FRAG` 0.99%, `VSS` 1.36%) | sign-off `ir` |
| Drop of each rail over both levels, 2.4% at peak | n/a | n/a | n/a | `VDD` 1.45%, `VDD_FRAG` 1.42%, `VSS` 1.92% | `VDD` 1.11%, `VDD_FRAG` 1.42%, `VSS` 1.66% | `VDD` 1.22%, `VDD_FRAG` 1.27%, `VSS` 2.13% | `VDD` 1.32%, `VDD_FRAG` 1.25%, `VSS` 1.63% | `make check-top` |
| First-beat latency at most 10 cycles | n/a | n/a | n/a | 8 in the sign-off runs | 8 in the sign-off runs | 8 in the sign-off runs | 8 in the sign-off runs | `test=latency`, `test=throttle` |
| Egress at least 0.99 beats per cycle | 0.990 (worker output) | 0.990 | 0.990 | 1.000 | 1.000 | 1.000 | 1.000 | `test=workload`, sign-off `goals` |
| Cells: planned 24,000 a worker and 17,000 for the top's own logic; the specification's Sizes keep 24,000 and correct the top to 20,000 to 25,000; sign-off ceiling 72,000 and 51,000 (1.5 times its settings of 48,000 and 34,000) | 14,822 | 13,450 | 13,543 | 48,416 | 48,416 | 48,742 | 48,940 | sign-off `size` |
| About 113,000 placed instances | 18,730 each | 17,715 each | 18,458 each | 87,461 with the workers as blocks, 162,377 with their cells | 82,789 with the workers as blocks, 157,705 with their cells | 79,751 with the workers as blocks, 150,607 with their cells | 78,545 with the workers as blocks, 152,373 with their cells | `make pool-instances` |
| Power at the sign-off workload | 17.2 mW | 14.35 mW | 14.57 mW | 124.8 mW with the four workers | 128.5 mW with the four workers | 115.6 mW with the four workers | 117.3 mW with the four workers | sign-off `power` |

The aims of release 1.1, which are not the specification's limits:

| Aim of release 1.1 | Release 1.0 (route 16) | Release 1.1 (route 18) | Run |
|---|---|---|---|
| Clock insertion at most 350 ps at SS at the top's registers | 484 ps | 353 ps (missed by 3 ps) | sign-off `clocks`, `make check-top` |
| Skew at most 30 ps, over both levels and the SRAM clock pins | 43 ps at the top's registers; 83.8 ps over both levels, 126.9 ps with the macros (flat, derated) | 40 ps at the top's registers; 54.6 ps over both levels, 68.8 ps with the macros (flat, derated); missed | sign-off `clocks`, `make clock-report` |
| Setup at least +15 ps in `func` and `iso`, at the top's sign-off and flat | +1.2 ps, flat +17.4 ps | +51.2 ps, flat +51.2 ps | clean sign-off, `make flat-timing` |
| Hold at least +5 ps in every mode at FF, at the top's sign-off and flat | +5.1 ps, flat +1.9 ps | +5.3 ps, flat +3.8 ps in `func` (missed) | clean sign-off, `make flat-timing` |
| Repair buffers split by cause, large groups fixed at their cause | 29,124 (21,298 setup rebuffers) | 23,671 (6,295 setup rebuffers), after the placer's early buffering was taken out | `make buffer-split` |
| Power below 124.8 mW on the same workload | 124.8 mW | 128.5 mW (missed) | sign-off `power`, `make power-split` |

![Drop of VDD at the top, 0 to 2% (`make pool-drop-maps`, route 22)](doc/images/drop_VDD.png)
![Drop of VSS at the top, 0 to 2%](doc/images/drop_VSS.png)

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the checks of every landing: testbenches, coverage, mutants, the worker's flow through placement with equivalence, early sign-off of both levels, floorplan, power-intent, bump, log-check, views, breakdown and drop-map cases |
| `make model` | the two protocol models and their mutants (about 21 minutes on four threads, every run under 5 minutes, outside CI) |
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
