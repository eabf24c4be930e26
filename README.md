# Oystercatcher-IPG

Oystercatcher-IPG is a full chip in IHP SG13G2 that receives one ST 2110-20
HD video stream twice, over two redundant networks, merges the two copies by
sequence number as ST 2022-7 describes, and drives 20-bit parallel video
(1080i59.94, 1080p29.97 or 720p59.94, 4:2:2 10-bit) to an SDI serializer.
Registers are reached over SPI. The core runs at 103 MHz, with eight
1024x64 window SRAMs, four 1024x32 two-port line-buffer SRAMs and 92 pads.

![routed chip](doc/images/routed.png)

Release 1.0 is commit b41944f (run release-2, `runs/release-2.rst`); its
hand-off views come from that run's ECO chip, and neither of its chips is
signed off.

The latest full run is route-10 (`runs/route-10.rst`): one uninterrupted
`make signoff NUM_CORES=8 SIGNOFF_ARGS=--record SIGNOFF_JOBS=4
SIGNOFF_ALONE_JOBS=8` from a clean clone of commit dc9cd67, the first with
run cts-5's tree stage, the last round without pin swaps and the ECO's
clock leaves within 150 um. The figures below come from it. Neither chip is
signed off:

- The frozen chip ends SIGNOFF OPEN (28 passed) with only the bond pads'
  `tool:` row open: func setup +0.293 ns at slow, hold met at every corner
  and mode (+0.024 ns worst), the test-mode `vid_clk` output +0.709 ns,
  test-mode port skew 1.027 ns against 1.2, clock slew 70 ps, no slew,
  capacitance or fanout pin, DRC, LVS and IR drop met.
- The ECO chip ends SIGNOFF FAIL (28 passed): hold misses by 0.002 ns at
  the fast corner at four flops of the ECO's own counters, behind
  `g_counter[30]`'s clock gate (+0.003 ns on the same family in route-9);
  func setup +0.293 ns, port skew 1.147 ns, clock slew 69 ps (147 ps in
  route-9, fixed by the leaf limit), `frozen`, `equiv`, `rtl`, DRC, LVS
  and IR drop met.
- The own checks on the frozen chip pass but for the clock report
  (`core_clk` skew 0.491 ns at slow against 0.4; the macro leads at the
  fast corner) and the floorplan check (utilization read on the routed
  chip, 55.44%, and the receive strip at 50.7% against under 50%).
  `make signoff` therefore ends with an error.

Commits after dc9cd67 change the flow; no full `make signoff` has run
with them yet:

- The routed repair round of the base chip first trims the `core_clk`
  tree (`flow/clock_trim.tcl`, run cts-6): registers more than 0.15 ns
  from the mean lose a balance delay buffer or gain one, with the chip's
  extraction. On cts-5's routed chip it removed 13 delay buffers and added
  3, and after the last rounds the skew read 0.335 ns at slow and
  0.228 ns at fast (0.490 and 0.335 ns without it), both met, with
  `slack` (setup +0.307 ns, hold +0.024 ns), `clocks` (port skew
  1.024 ns) and `electrical` met. That trial started from route-10's base
  chip, which is byte for byte the one it had used.
- Ahead of the trim, the receive strip's `core_clk` buffers are sized to
  their load (`flow/clock_strip.tcl`, run cts-7): 318 of its
  `sg13g2_buf_16` became `sg13g2_buf_4` and 65 `sg13g2_buf_8`. A trial
  from route-10's base chip with both steps read the strip at 49.2%, the
  floorplan check passing whole, `core_clk` skew 0.389 ns at slow and
  0.238 ns at fast, and `slack`, `clocks` (port skew 0.832 ns) and
  `electrical` met, with setup +0.307 ns and hold +0.0016 ns at fast; the
  skew and the hold keep little margin.
- The specification states that the 52% utilization is measured on the
  placed chip with scan, where the floorplan sizes the core, and the
  floorplan check takes its verdict there (52.67% on route-9's and
  route-10's placement) and prints the routed figure beside it.

## RTL freeze

The RTL is frozen at commit 2f91518. After freeze an RTL change needs a
reason from a report, a review or a failing test. Two changes were made
after the first freeze at 67ce353: SLOTS went from 16 to 8, from sign-off's
size report (43,412 cells against the specified size of about 31,000), and
`oc_video_delay` holds the video data back against the forwarded clock,
from run route-1's video output hold (review rows A1 and A2). The merge's
fault that its bounded proof found (review row A7) stays in the frozen RTL
and is fixed in the ECO patch.

## Targets and results

Figures of both chips come from their sign-off in run route-10 at commit
dc9cd67 (release 1.0's, from run release-2, are in `runs/release-2.rst`).
Timing is sign-off's, one corner at a time, with parasitics extracted from
the routed chip, 5% OCV and 3% setup uncertainty.

| Target (specification) | Frozen chip, route-10 | Status |
|---|---|---|
| core clock 103 MHz (9.708 ns) at slow, 1.08 V, 125 C | every path and port budget of `func` met, worst +0.293 ns (a scan-in link's func bound) | met |
| hold 50 ps, also at fast | `func` +0.058 / +0.044 / +0.024 ns at slow / typical / fast; `shift` and `capture` +0.058 / +0.044 / +0.024 ns | met |
| receive input 4.0 / 1.0 ns, video output 6.0 / -1.5 ns with 8 pF | met at every corner (`oc_video_delay` and the `vid_clk` alignment) | met |
| SPI inputs 40 ns, output 45 ns | met | met |
| scan shift at 25 MHz, tester budget 0 to 10 ns | `vid_clk` as a test-mode output +0.709 ns at slow (-0.413 ns in run release-2); port skew of the test-mode port registers 1.027 ns (shift and capture) against 1.2 | met |
| slew, capacitance and fanout within Liberty | no pin over at any corner or mode | met (731 and 435 pins in run route-1) |
| clock slew 150 ps at typical | 70 ps at worst | met (569 ps at 305 pins in run route-1) |
| about 31,000 cells estimated, 38,791 planned at SLOTS = 8 (ceiling 62,000) | 38,791 cells in the synthesized netlist | within the ceiling |
| die at most 12,324,774 um2 | 2,789 x 4,326 um, 12,065,214 um2 | met |
| core utilization 52%, after placement with scan | 52.67% after placement with scan; 55.05% after the tree, 55.44% on the frozen chip (reported) | met at the specified stage; the floorplan check of this run still read the routed chip (see below) |
| receive strip below 50% placed | 50.7% on the routed chip (49.6% in route-9): run cts-5's tree stage put 5,728 um2 more clock tree and 3,248 um2 more hold buffers there; 49.2% on run cts-7's trial with the strip's clock buffers sized to their load | missed in the full run; met on a trial |
| `core_clk` skew under 0.4 ns, macro leads 0.5 to 1.1 ns (`scripts/clock_report.tcl`) | skew 0.491 ns at slow, 0.337 ns at fast (0.335 and 0.228 ns on run cts-6's routed trial with the trim of the routed tree, from this run's base chip); leads 0.555 to 0.901 ns at slow, 0.179 to 0.419 ns at fast | skew met on a trial only; leads at fast missed |
| static IR drop 3% per rail | 0.454% on VDD (5.4 mV), 0.397% on VSS | met |
| power | 75.20 mW on the workload at typical | reported |
| eight scan chains on the shared pins, balanced | 8 chains of 1,036 to 1,038 flops, each starting on a receive or SPI flop; all eight shift in simulation | met |
| window read to line-buffer write at most 7 core cycles | 6 cycles, 7 for the tail bytes of a packet's last window word (RTL assertion, every bench run; `scripts/eco_latency.sh` on a gate netlist) | met |
| drain at least 950 words per 1000 core cycles | 994 (bench `+test=workload`) | met |
| coverage 90% of lines and branches | 99.1% of lines and branches | met |
| mutants | 29 of 30 over all modules (mutant 14 proved equivalent; 28 in route-9, where its proof was undecided), 19 of 20 in control logic | met |
| equivalence, RTL against netlist, gate-level simulation, crossings, grid | passed (crossings 18 of 18, gatesim 20 of 20) | met |
| LVS | clean (26 of 26 items) | met |
| DRC with seal ring and fill | no marker (863 rules) | met |
| routing on Metal2 to Metal5 | clean router check; the 72 signal pads' bond-pad pins lie on TopMetal2 (see below) | tool row |

The ECO chip is the frozen chip with the stale-packet filter (Interface,
Stale packets), built by `make eco` in run route-10: the patched RTL's netlist
difference, placed
among the locked frozen cells, repaired and rerouted (flow variant `eco`),
the frozen chip's routed repair round (`eco_fix`) and the last round in
three rounds (`eco_pass`, `eco_pass2`, then `eco_last`), which is the chip
that sign-off reads. The hand-off views of release 1.0 come from run release-2's ECO
chip.

![ECO chip](doc/images/routed_eco.png)

| Target | ECO chip, route-10 | Status |
|---|---|---|
| at least 97% of frozen standard cells in place | 59,558 of 59,943 (99.36%); 340 removed, 45 moved, 130 resized, 1,928 added | met |
| macros and pads at their frozen place and orientation, outline, pins and pin order | 12 macros and 373 pad cells in place; sign-off's `frozen` check passes (6 of 6) | met |
| latency unchanged (window read to line-buffer write at most 7 core cycles) | 7 cycles on the ECO netlist (`scripts/eco_latency.sh`) | met |
| function of the patched RTL | sign-off's `equiv` and `rtl` pass; ECO bench 18 of 18, mutants and coverage pass on the patched RTL | met |
| core clock 103 MHz at slow | every `func` path met, worst +0.293 ns | met |
| hold 50 ps | met at slow and typical; at fast -0.002 ns in every mode at four ECO counter flops (`u_regs/clear_due[30]` to `g_counter[30].value[22]`, whose capture clock runs through the counter's gate driving 79 fF at 0.209 ns of slew) | missed |
| slew, capacitance and fanout | no pin over at any corner or mode | met |
| scan shift, tester budget | test-mode `vid_clk` +0.709 ns; port skew 1.050 ns (shift), 1.147 ns (capture) against 1.2; clock slew 69 ps at typical against 150 (147 ps in route-9) | met |
| routing, DRC, LVS | 0 router violations; DRC 0 markers with seal ring and fill, LVS clean (26 of 26 items); the bond pads' pins on TopMetal2 as on the frozen chip | met, apart from the pads (`tool:` row) |
| gate-level simulation, mutants, IR drop, power | gatesim 22 of 22, mutants (28 of 30), ir (0.460% on VDD) pass; 75.88 mW on the workload, 5.76 m of wire | met, power reported |

The die is 2,789 x 4,326 um and the core 2,112.96 x 3,647.7 um
(7,707,444 um2) at (337.92, 340.2). The west pad row of 46 pads sets the
height, and 52% utilization of standard cells and macros after scan
insertion at the floorplan sets the width. Flat timing across levels does
not apply: the chip is one flat block.

## What is closed and what is open

Closed:

- the specification (`doc/specification.rst`, `doc/interface.rst`,
  `doc/constraints.rst`, `doc/integration.rst`), the review table
  (`doc/design_review.rst`) and the merge's protocol models
- the RTL at SLOTS = 8, frozen at 2f91518, with the reference model and a
  testbench of 10 runs that passes on the RTL, the synthesized and the final
  netlist
- the flow from RTL to GDS with the project's own hooks for pad ring,
  macros, power grid, scan, the scripted `core_clk` trunk, taps and gate
  balancing, the video clock alignment, routing, seal ring and fill, and a
  repair of the routed chip with its extraction, in `func` and then in each
  test mode in a session of its own (`make route-repair`)
- one uninterrupted `make signoff` from a clean checkout at one commit,
  with the release runs of both configurations (run release-2), and again
  with the last round and the tree-stage changes (run route-8) and with the
  frozen chip's last round twice (run route-9), and with run cts-5's
  tree stage (run route-10)
- every sign-off check but the bond pads' layer row on the frozen chip of
  run route-10: lock, design, size, structure, bench, crossings, antenna,
  placement, equiv, coverage, parasitics, electrical, corners, constrained,
  clocks, exceptions, macros, sdc, grid, power, lvs, ir, gatesim, rtl, drc,
  mutants, goals and `slack` (57 of 57 items); on its ECO chip those and
  `frozen` but `slack` (hold at fast, below); both chips of run route-9
  passed all but that row
- the project's own checks on route-10's frozen chip: scan shift through
  all eight chains, four-state simulation, pad list, grid current density;
  the floorplan check on all but utilization (as then read) and the
  receive strip
- the stale-packet ECO's patch (with the merge's fix), specification,
  independent review (rows E3 to E9; rows E1, E2 and E10 come from
  its runs), bench case, proof (`make
  eco-formal`), the patch's equivalence to the reviewed one (`make
  eco-equiv`), sign-off configuration with its frozen table, ECO chip to
  GDS with the `equiv`, `rtl` and `frozen` checks passing, ECO checks
  (`scripts/eco_check.tcl`, `scripts/eco_latency.sh`, the scan shift on its
  netlist), and the hand-off views of the ECO chip (`make handoff`, from
  run release-2)

Open on the frozen chip of run route-10 (commit dc9cd67). The sign-off
row and the own-check rows of `signoff/pending` (generated into
`doc/open_rows.rst`) cover each item:

- the clock report: `core_clk` skew 0.491 ns at slow against 0.4 (0.335
  and 0.228 ns on run cts-6's routed trial with the trim that the flow now
  has), and the macro leads at the fast corner, which no lead built of
  buffers brings inside 0.5 to 1.1 ns at both corners (leads of inverters
  not tried)
- the floorplan check: utilization 55.44% as route-10 read it, on the
  routed chip (52.67% after placement with scan, the stage that the
  specification now names and the check now reads), and the receive strip
  at 50.7% placed against under 50%, from the tree stage's sg13g2_buf_16
  group drivers, splits and repeaters and more hold buffers there
- the 72 signal pads' pins on TopMetal2: sign-off's layer check counts the
  bond pads as signal wiring (a `tool:` row, tried again in run route-9
  with signoff 1.6d and the same result), while `scripts/check_floorplan.tcl` finds no
  signal shape above Metal5
- the merge's bounded proof fails on the frozen RTL (fixed in the ECO patch)
- a weakness that sign-off passed: the test-mode port skew (1.027 ns
  against 1.2) leaves 0.17 ns

Open on the ECO chip of run route-10:

- hold at the fast corner: -0.002 ns at four flops of the ECO's counters
  behind `g_counter[30]`'s clock gate, which route-9 met by 0.003 ns; the
  flow's sessions find no instance for the pins of the two gates that the
  ECO adds when they read the extraction (`STA-1648`, 16 pins), so they
  timed the gates' outputs without their wire and saw these paths at
  +0.08 ns (`runs/route-10.rst`)
- the bond pads' `tool:` row, as on the frozen chip
- a weakness that sign-off passed: the capture-mode port skew, 1.147 ns
  against 1.2, at a new counter flop
- the scan test does not reach the 146 new flops, which stay out of the
  chains so that the frozen chains keep their place (review row E6)

## Building and testing

The project needs the installed OpenROAD-flow-scripts (`$FLOW_HOME`), the
IHP SG13G2 kit (`$PDK_ROOT/ihp-sg13g2`), Yosys with read_slang, OpenROAD,
Verilator and the `signoff` command, which is the project's sign-off: only
its SIGNOFF PASS counts as signed off. `make model` also needs rumur (the
Debian package).

The test command, which CI runs through `.ci/run`:

    make ci

It runs the testbench, coverage and mutants through `signoff run --only
lock,design,bench,mutants,coverage`, the proof that the ECO patch equals
the reviewed one (`eco/patch_equiv.sh`), a check that the open-row tables of
`doc/open_rows.rst` are generated from `signoff/pending` (`make open-rows`),
the flow through placement and setup repair, the placed timing figures in both modes, `signoff run --early` on
the placed database, the floorplan check (`scripts/check_floorplan.tcl`)
and the pad list (`scripts/pad_list.tcl`). CI takes about 15 minutes.

The ten bench runs took 24.9 s together at commit 5c700ed, against the
40 s that sign-off allows so that gate-level and mutant reruns stay short.
The cases added after it double the simulated time of `+test=sequence`
(0.93 to 1.88 ms). On a machine loaded by other jobs (load average 6 to
15 on 15 cores) the ten runs took 34 to 47 s, so the 40 s target holds only
when the machine is not heavily shared (`runs/bench-1.rst`).

`make signoff` builds the chip to GDS with seal ring and fill, repairs the
routed chip with its extraction (`make route-repair`) and gives it its last
round (`make route-last`), runs `signoff run signoff/oystercatcher.toml` in
full on that chip while it builds the ECO chip on it (`make eco`, with its
own routed repair round and three last rounds), then runs the project's own
checks (`make own-checks`) and the ECO checks, and signs the ECO chip off
with `signoff/oystercatcher_eco.toml`. The frozen chip is signed off while
the ECO chip is built, and every other sign-off run follows alone, since a
run holds up to 24 GB and two at once filled the machine's 47 GB. The own
checks read the frozen run's report. `RELEASE=1` adds a `signoff run
--release` of each configuration, in `build/signoff/oystercatcher-release/`
and `build/signoff/oystercatcher_eco-release/`. Each run's log is in
`build/reports/signoff/`. In run route-10 (commit dc9cd67) it took 59
minutes to the base GDS, 24 for the routed repair and 35 for the two last
rounds at eight threads, 76 for the frozen chip's sign-off at
`SIGNOFF_JOBS=4` beside the ECO build, 109 for the ECO chip at eight
threads, 7 for the own and ECO checks and 69 for the ECO chip's sign-off at
`SIGNOFF_ALONE_JOBS=8` (most of it in DRC and LVS), 5 h 03 min in all,
with a trial and CI beside it for its first hours, so it runs outside CI. In run release-2 each release run took 38 minutes.

| Target | What it does |
|---|---|
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make final` | the flow's stages, each saving its database under `build/flow/` |
| `make route-repair` | repair of the routed chip with its extraction, by mode, rerouted, with seal ring and fill |
| `make gds` | the signed-off chip's GDS; `make base-gds` seals the chip before its repair |
| `make signoff` | GDS, routed repair, the full sign-off and the project's own checks, then the ECO chip, its sign-off and checks (`RELEASE=1` adds the release-bar runs) |
| `make own-checks` | scan shift, four-state simulation, pad list, floorplan, clocks, grid current density |
| `make eco-rtl`, `make eco-bench`, `make eco-formal` | the ECO's patched copy, its bench, mutants and coverage, and the merge's proof on it |
| `make route-last` | the last round of the routed chip (`flow/last.mk`), twice (`route_pass`, then `route_last`): func repair at slow, hold at both corners and in each test mode, rerouted, with seal ring and fill (the frozen chip that is signed off) |
| `make eco` | the ECO chip on the frozen routed chip (flow variant `eco`), its routed repair round (`eco_fix`) and the last round three times (`eco_pass`, `eco_pass2`, then `eco_last`, the ECO chip that is signed off) |
| `make open-rows` | checks that `doc/open_rows.rst` is `scripts/open_rows.py` run on `signoff/pending` |
| `make eco-equiv` | the proof that `eco/stale_filter.patch` gives the changed modules the function of the reviewed patch |
| `make eco-image` | the ECO chip's picture (`doc/images/routed_eco.png`) |
| `make eco-checks` | frozen cells in place, macros and pads, outline, and read-to-write latency on the ECO netlist |
| `make handoff` | from the ECO chip: GDS, netlist, SPEF, LEF and Liberty at slow, typical and fast, and the SDC of each mode, in `build/handoff/` |
| `make cells` | cells per instance of the synthesized netlist |
| `make model` | the merge's protocol models (rumur), outside CI |
| `make bench` | testbench and mutants through `signoff` |
| `make placed-timing` | setup at the slow corner and hold at the fast one, placement parasitics |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | utilization, keep-outs, pad sides, macro pairs, scan chains, layers |
| `make images`, `make final-image` | pictures of the floorplan, placement and routed chip |

`build/` may be a link to a folder elsewhere. Stages rerun when the content
of their inputs changes.

## Documents

- `doc/specification.rst`: units, clocks, crossings, pipeline, budgets, floorplan and clock trees
- `doc/interface.rst`: ports, pads in ball-side order, packet and video formats, registers, resets
- `doc/protocol_model.rst`: the merge's protocol models and the rules they settled
- `doc/design_review.rst`: the review table
- `doc/constraints.rst` and `doc/integration.rst`: timing modes and exceptions, and board timing, pads, reset, scan test and open rows
- `runs/`: the run table and the records of runs that decided something
