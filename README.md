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

![Routed top, workers in a 2x2 around the spine with its ten SRAMs (`make pool-picture-doc`, route 33)](doc/images/frg_pool_final.png)

## Targets and results

The figures are those of release 1.6. Routed figures are the sign-off
command's, on extracted wires. Paths through the SRAMs and register files, the
drop and the power rest on typical-only macro views and the specification's
macro powers, so they are estimates. Release 1.6 is not signed off: the top's
sign-off ends `SIGNOFF OPEN`, because the first-beat latency counted from
arrival misses its limit (see the latency row and Known weaknesses).

| Target (specification) | Limit | Release 1.6 | Run |
|---|---|---|---|
| Setup of `clk` at SS, 28 ps uncertainty, 5% OCV | 941 ps period, slack at least 0 | worker +51.7 ps, top +30.6 ps (`func`, `iso`) | sign-off |
| Hold at FF, 8 ps uncertainty | slack at least 0 | worker +12.2 ps, top +7.4 ps (every mode) | sign-off |
| Flat timing across the hierarchy, every mode, both corners | slack at least 0 | setup +30.6 ps, hold +6.9 ps (`func`), +6.5 ps (`iso`), +7.7 ps (`shift`) | `make flat-timing` |
| `hclk`, asynchronous to `clk` | 250 MHz | crossings bounded | sign-off `crossings` |
| Timing modes | `func`, `iso` and `shift` (100 MHz) | worker `func` and `shift`, top all three at SS, TT and FF | sign-off |
| I/O budgets of `in_*`, `eg_*`, `ahb_*` | 425 / 470 / 1,600 ps | `sdc`, `constrained` pass | sign-off `sdc`, `constrained` |
| SLVT share of cells | at most 32% | worker 0%, top 0% | `make check-top` |
| Worker outline and pins | 2:1 at 53%, pins on one long edge | 122.3 x 61.2 um (7,479 um²), pins on the south edge, placed at 53.5% | `make check-floorplan`, sign-off `goals` |
| Worker's M6 tracks left to the top | a third | 92% of the reserved tracks free | `make check-floorplan` |
| Top floorplan, workers in 2x2 around the spine | channels at most 12 um | channels 11.78 um | `make check-top` |
| Static IR drop at peak | worker 0.4%, top 2.0% | worker 0.28% `VDD`, 0.29% `VSS`, top 1.18% `VDD`, 0.96% `VDD_FRAG`, 1.09% `VSS` | sign-off `ir` |
| Drop of each rail over both levels at peak | 2.4% | `VDD` 1.18%, `VDD_FRAG` 1.25%, `VSS` 1.38% | `make check-top` |
| First-beat latency from arrival | at most 10 cycles | 10 in the latency run and its peak workload; missed in four of the twelve runs of the sign-off (`order` 43, `resets` 14, `starve` 14, `throttle` 349) | `test=latency` and every run, sign-off `bench`, `goals` |
| Egress rate | at least 0.99 beats per cycle | worker output 0.990, top 1.000 | `test=workload`, sign-off `goals` |
| Synthesized cells | 24,000 a worker and 20,000 to 25,000 for the top's own logic (design specification, section Sizes, which corrects the planned 17,000 of the top), at most 72,000 and 51,000 at sign-off (1.5 times the sign-off settings of 48,000 and 34,000) | worker 13,543, top 50,709 | sign-off `size` |
| Placed instances | about 113,000 | 148,804 with the workers' cells (top 81,940 with the workers as blocks, worker 16,716 each) | `make pool-instances` |
| Power at the sign-off workload | n/a | 114.2 mW with the four workers, worker 14.18 mW | sign-off `power` |

## Release 1.6

Release 1.6 changes the top's RTL so that a port that drains its packets
while more of its packets are written moves from one packet to the next
without an idle egress cycle, and lays the top out again on the worker of
release 1.5 (`runs/frg_pool_route_33.rst`):

- A descriptor four packets ahead of a port that ends a packet in the same
  cycle now goes straight to the port's registers. A descriptor that does
  not go straight is written into its macro in the cycle of the packet's
  last beat, fetched in the cycle of that write, and taken by the port in
  the cycle that it arrives. Before, a stream of one-beat packets behind a
  queue of 9 to 12 packets left the egress idle for up to 4 cycles. The
  egress gap test now holds such streams, and short packets of all 16 ports
  with queues behind worker packets, to no idle egress cycle.
- The direct-load decision and the ports' take of a descriptor in its load
  cycle start from registers. At sign-off the write port's `w_direct` has
  +51.3 ps of setup slack into its input and +106.1 ps from its output
  (route 33 before its last ECO step). The ECO still clocks it one buffer
  late, as for release 1.5. No run without that step was made, so whether
  this layout still needs it is not known.
- The lane channels between the two banks of each lane are 13.4 um wide
  instead of 12.1 um, since with the new write logic the global route
  overflowed across the channel of lane 1.
- The ECO gives the early-clocked `give_up_bank` a clock buffer of its own,
  since the wire to its clock pin broke the clock slew limit.

Release 1.6 is commit `7b50eb0`, with route 33 as the top's layout
(`runs/frg_pool_route_33.rst`). Its `make signoff SIGNOFF_FLAGS=--record`
on the development build gave `SIGNOFF PASS frg_worker` (28 checks) and
`SIGNOFF OPEN frg_pool` (25 checks passed; `bench`, `coverage`, `mutants`
and `gatesim` open, as listed in `signoff/pending`), and renewed
`runs/signoff.csv`. Setup at sign-off is +30.6 ps (+9.1 ps in release 1.5).
The project's own checks ran in the same make and passed, but for the
power-off run, whose warm-up no longer filled the descriptor write buffer.
The mended run passes on route 33's netlists, outside that make
(`runs/frg_pool_route_33.rst`, section Route 33). No clean run from a fresh
clone was made. Release 1.5 is commit `b0de999`. Earlier releases, their
figures and their aims are in `runs/README.rst`.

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
  write's cycle and the descriptor taken in its arrival cycle are checked by
  the testbench only (Protocol models guide).
- A descriptor that does not go straight to its port can still reach it
  after the port needs it, when its macro's write or read waits on other
  ports' reads. Three of the four faulty designs for the descriptor path
  pass every run alone, since another part covers their case while the
  macros are free, and no sequence makes other ports hold a macro in the
  one cycle that would show them (Pool testbench, section Faulty designs).
- Two faulty designs of the pool testbench (`desc_window_late_fetch`,
  `desc_window_one_port`) no longer fail, since every descriptor of a
  one-beat stream now goes straight to its port (Pool testbench, section
  Faulty designs).
- Release 1.6 was signed off on the development build only. No clean run
  from a fresh clone was made for it.
- The top's global route passes at the present lane channel width only.
  Two placements of the current write logic at 12.1 um and one at 13.0 um
  overflowed across the lane 1 channel (`runs/frg_pool_route_33.rst`).
- The placed instances lie far above the estimate of 113,000
  (`runs/frg_pool_route_19.rst`, `runs/frg_pool_route_23.rst`).
- The clock skew over all registers of both levels is 56.4 ps (flat,
  derated, route 33; 65.6 ps at route 27), against release 1.4's aim of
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
