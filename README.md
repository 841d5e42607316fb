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

![Routed top, workers in a 2x2 around the spine with its ten SRAMs (`make pool-picture-doc`, route 37)](doc/images/frg_pool_final.png)

## Targets and results

The figures are those of release 1.7. Routed figures are the sign-off
command's, on extracted wires. Paths through the SRAMs and register files, the
drop and the power rest on typical-only macro views and the specification's
macro powers, so they are estimates. Release 1.7 is not signed off: the top's
sign-off ends `SIGNOFF OPEN`, because the first-beat latency counted from
arrival misses its limit (see the latency row and Known weaknesses).

| Target (specification) | Limit | Release 1.7 | Run |
|---|---|---|---|
| Setup of `clk` at SS, 28 ps uncertainty, 5% OCV | 941 ps period, slack at least 0 | worker +51.7 ps, top +16.6 ps (`func`, `iso`) | sign-off |
| Hold at FF, 8 ps uncertainty | slack at least 0 | worker +12.2 ps, top +6.9 ps (every mode) | sign-off |
| Flat timing across the hierarchy, every mode, both corners | slack at least 0 | setup +16.6 ps, hold +6.7 ps (`func`), +5.3 ps (`iso`), +9.5 ps (`shift`) | `make flat-timing` |
| `hclk`, asynchronous to `clk` | 250 MHz | crossings bounded | sign-off `crossings` |
| Timing modes | `func`, `iso` and `shift` (100 MHz) | worker `func` and `shift`, top all three at SS, TT and FF | sign-off |
| I/O budgets of `in_*`, `eg_*`, `ahb_*` | 425 / 470 / 1,600 ps | `sdc`, `constrained` pass | sign-off `sdc`, `constrained` |
| SLVT share of cells | at most 32% | worker 0%, top 0% | `make check-top` |
| Worker outline and pins | 2:1 at 53%, pins on one long edge | 122.3 x 61.2 um (7,479 um²), pins on the south edge, placed at 53.5% | `make check-floorplan`, sign-off `goals` |
| Worker's M6 tracks left to the top | a third | 92% of the reserved tracks free | `make check-floorplan` |
| Top floorplan, workers in 2x2 around the spine | channels at most 12 um | channels 11.78 um | `make check-top` |
| Static IR drop at peak | worker 0.4%, top 2.0% | worker 0.28% `VDD`, 0.29% `VSS`, top 1.73% `VDD`, 0.96% `VDD_FRAG`, 1.04% `VSS` | sign-off `ir` |
| Drop of each rail over both levels at peak | 2.4% | `VDD` 1.73%, `VDD_FRAG` 1.25%, `VSS` 1.33% | `make check-top` |
| First-beat latency from arrival | at most 10 cycles | 10 in the latency run and its peak workload; missed in four of the twelve runs of the sign-off (`order` 43, `resets` 14, `starve` 14, `throttle` 349) | `test=latency` and every run, sign-off `bench`, `goals` |
| Egress rate | at least 0.99 beats per cycle | worker output 0.990, top 1.000 | `test=workload`, sign-off `goals` |
| Synthesized cells | 24,000 a worker and 20,000 to 25,000 for the top's own logic (design specification, section Sizes, which corrects the planned 17,000 of the top), at most 72,000 and 51,000 at sign-off (1.5 times the sign-off settings of 48,000 and 34,000) | worker 13,543, top 50,723 | sign-off `size` |
| Placed instances | about 113,000 | 149,587 with the workers' cells (top 82,723 with the workers as blocks, worker 16,716 each) | `make pool-instances` |
| Power at the sign-off workload | n/a | 114.4 mW with the four workers, worker 14.18 mW | sign-off `power` |

## Release 1.7

Release 1.7 changes the order in which each descriptor macro serves its
accesses, and lays the top out again on the worker of release 1.5
(`runs/frg_pool_route_37.rst`):

- A macro serves the reads of ports with credits first, then the oldest
  waiting write, then the reads of ports without credits. Before, every
  read went ahead of the write, so a port without credits that read the
  descriptors of its short packets could delay a draining port's read or
  the write of its next descriptor, and the egress idled for a cycle after
  a queue of 9 or 10 one-beat packets. The review run now holds 51 such
  cases to no idle egress cycle, and 24 more beside a port with credits.
- The lane channels are 13.8 um wide instead of 13.4 um, since the new
  netlist overflowed the global route across the channel of lane 1.

Release 1.7 is commit `131f3e5`, with route 37 as the top's layout
(`runs/frg_pool_route_37.rst`). Its `make signoff SIGNOFF_FLAGS=--record`
on the development build gave `SIGNOFF PASS frg_worker` (28 checks) and
`SIGNOFF OPEN frg_pool` (25 checks passed; `bench`, `coverage`, `mutants`
and `gatesim` open, as listed in `signoff/pending`), renewed
`runs/signoff.csv`, and ran the project's own checks, which all passed,
the power-off run included. Setup at sign-off is +16.6 ps (+30.6 ps in
release 1.6). No clean run from a fresh clone was made.

Release 1.6 is commit `7b50eb0` (route 33), and release 1.5 is commit
`b0de999`. Earlier releases, their figures and their aims are in
`runs/README.rst`.

## Known weaknesses

- The first-beat latency counted from arrival misses the requirements'
  limit of 10 in four of the twelve bench runs: a first beat waits at the
  ingress behind a worker packet's beats while that worker takes no beat,
  behind workers that waited 8 cycles to write, and while the write port
  may lose reads near the reserve. The top's sign-off is therefore open,
  and coverage, mutants and the netlist runs of the bench cannot be judged
  while those runs fail (`signoff/pending`, `runs/frg_pool_route_27.rst`).
- The commit pipeline model keeps the rules of release 1.4, so the fetch
  past an open packet, the hand-over at a last beat, the next-cycle
  refusals, the macro write in the last beat's cycle, the fetch in the
  write's cycle, the descriptor taken in its arrival cycle and the order of
  a descriptor macro's accesses by credits are checked by the testbench
  only (Protocol models guide).
- A descriptor macro still serves the reads of every port with credits
  ahead of its write, so another such port's read can delay a draining
  port's next descriptor by a cycle (design specification, section
  Descriptors). The drain beside a port with credits finds no idle egress
  cycle from it, but the design does not rule one out.
- Three of the four faulty designs for the descriptor path of release 1.6
  pass every run alone, since another part covers their case, and no
  sequence makes other ports hold a macro in the one cycle that would show
  them. `uncredited_before_write` fails the drain beside a held port alone
  at three of eight seeds but passes the review run at seed 11 (Pool
  testbench, section Faulty designs).
- Two faulty designs of the pool testbench (`desc_window_late_fetch`,
  `desc_window_one_port`) no longer fail, since every descriptor of a
  one-beat stream now goes straight to its port (Pool testbench, section
  Faulty designs).
- Release 1.7 was signed off on the development build only. No clean run
  from a fresh clone was made for it.
- The ECO still clocks the write port's `w_direct` one buffer late, as for
  release 1.5. No layout of releases 1.6 or 1.7 was made without that step,
  so whether it is still needed is not known.
- The top's global route passes at the present lane channel width of
  13.8 um only. The current netlist overflowed across the lane 1 channel at
  13.4 um, as earlier ones did at 12.1 and 13.0 um
  (`runs/frg_pool_route_37.rst`, `runs/frg_pool_route_33.rst`).
- The placed instances lie far above the estimate of 113,000
  (`runs/frg_pool_route_19.rst`, `runs/frg_pool_route_23.rst`).
- The clock skew over all registers of both levels is 47.9 ps (flat,
  derated, route 37; 56.4 ps at route 33), against release 1.4's aim of
  40 ps. The top's region taps, balanced within
  13 ps on estimated wires, come out about 30 ps apart once routed, and three
  attempts at it are recorded (`runs/frg_pool_route_23b.rst`,
  `runs/frg_pool_route_23.rst`, `runs/frg_pool_route_23f.rst`). The write
  port's `give_up_bank` is clocked about 70 ps early and its `w_direct`
  one buffer late on purpose, and both are reported apart (`runs/frg_pool_route_23c.rst`).
- A few surviving mutants change no output that a rule of the specification
  fixes, and are argued rather than tested (`runs/frg_verification_1_3.rst`).
- The commit pipeline model runs at three ports, four slots and one worker,
  so the order among several starving workers and the young refusal's
  12-slot threshold are argued, not model-checked
  (`runs/frg_verification_1_3.rst`).
- The worker's writer takes 2 beats in 3 cycles, and a worker holds two
  packets at most (Monterova-FRG interface, sections Latency and throughput
  and `frg_worker` ports).
- The SRAM and register-file timing and power rest on typical-only views and
  the specification's powers, and the `drc` check sees the SRAMs as black
  boxes and ran on 151 of the die's 754 windows (`runs/frg_pool_route_256.rst`).
- Flat timing counts the port budgets from the mean clock arrival including
  the workers' registers, so inputs read hold up to 10 ps worse there than in
  the top's own sign-off (Gate-level checks, section Flat timing).
- The top's synthesis may build a worker's clamp enable from two gates of the
  same function. The top's ECO joins such clamps onto one root, so that the
  power-off check can force the enable as one (`runs/frg_pool_route_23.rst`).
- During development, `make pool-final` after a worker change runs the
  worker's sign-off, which fails its `record` check until `runs/signoff.csv`
  is renewed, so run `make signoff-worker SIGNOFF_FLAGS=--record` first
  (`runs/frg_pool_route_19.rst`).

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the checks of every landing: testbenches, coverage, mutants, the worker's flow through placement with equivalence, early sign-off of both levels, floorplan, power-intent, bump, log-check, views, breakdown and drop-map cases |
| `make model` | the two protocol models and their mutants (about 21 minutes on four threads, every run under 5 minutes, outside CI) |
| `make worker-final worker-views` | the worker from RTL to GDS, LEF and Liberty, with its hold ECO on the routed layout |
| `make pool-place` | the top from RTL through placement |
| `make pool-final` | the top's clock tree, routing, timing ECO and GDS |
| `make views` | every hand-off view of both levels in `build/views`, and their consistency check |
| `make pool-hold-report worker-hold-report pool-instances pool-drop-maps` | the hold buffers of the top and of the worker by class, the placed instances by kind, and drop maps of the top's rails |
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
