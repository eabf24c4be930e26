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

The latest run is route-15 (`runs/route-15.rst`): `make signoff
NUM_CORES=8 SIGNOFF_ARGS=--record SIGNOFF_JOBS=6 SIGNOFF_ALONE_JOBS=14`
from a clean clone of commit d2f3fb6 whose build folder kept route-14's
stages up to the routed repair round (their inputs' checksums are
unchanged; the RTL and constraints are those of e63518a). It reran the
frozen chip's last rounds with the link steps' floor of 0.07 ns and the
pixel domain's test-mode clock leg (`flow/last_test_leg.tcl`), and the ECO
with its new clock-gate hookup and net names.

- The frozen chip passes every sign-off check but the bond pads' `tool:`
  row (SIGNOFF FAIL in the run only because the pending rows of `slack`
  and `clocks` had nothing left to cover; with the rows removed, `signoff
  run --only slack,clocks` on the same chip passes slack 57 of 57 and clocks 24 of 24). Func
  setup +0.1725 ns at slow (the scan-in link into `u_spi/count[1]`, which
  missed by 0.123 ns in route-14), hold +0.0215 ns at fast in the test
  modes, the capture-mode port skew met, crossings 19 of 19, DRC and LVS
  clean, 73.26 mW.
- Own checks on it: scan shift, four-state, pad list, grid current density
  and extraction names pass; the clock report fails (`core_clk` skew
  0.596 ns at slow and 0.526 ns at fast against 0.4, and the macro leads),
  and the floorplan check fails on the receive strip (53.7% placed against
  below 50%).
- The ECO chip was not built: the third of its last rounds stopped in its
  reroute with DRT-0352 (input route guides are congested), so its
  sign-off read no chip. The ECO chip's latest figures are still route-14's
  (partial, below) and route-11's (the table further down).

The table below still gives route-14's frozen chip at commit e63518a, with
route-15's changes noted in `runs/route-15.rst`.

## RTL freeze

The RTL is frozen at commit 2f91518. After freeze an RTL change needs a
reason from a report, a review or a failing test. Two changes were made
after the first freeze at 67ce353: SLOTS went from 16 to 8, from sign-off's
size report (43,412 cells against the specified size of about 31,000), and
`oc_video_delay` holds the video data back against the forwarded clock,
from run route-1's video output hold (review rows A1 and A2). Later
changes, each with a test that fails on the RTL before it (commit 9d0d27e
unless named):

- The merge declares `NEXT_SEQ` lost by distance once a packet `SLOTS`
  ahead is tagged (it was `SLOTS` - 1), so 8 slots tolerate about 59 us of
  skew as specified: with path B 53 us behind, path A's seven gaps were
  counted in `LOST` and never played.
- A restarting packet whose slot holds a waiting tag of the old sequence is
  held until the restart has freed the windows and then judged again, so
  only the slot of a packet in play refuses it.
- The merge's fault that its bounded proof found (review row A7), which the
  ECO patch alone had fixed: after a path reset during a play a number was
  declared lost while a window held it. `formal/latency.sby` now passes to
  depth 24 on the frozen RTL.
- A copy that is accepted but no longer in range at its tag write is
  counted in `DUPLICATE` when its number was played, as a packet behind is,
  and `SKEW` is recorded whenever both copies of a number have arrived,
  also in a flowing stream.
- `SKEW` is also recorded when a number's second copy is tagged between the
  merge's lookup of the number and its commit, which the merge counts in
  `DUPLICATE` itself (e63518a, `runs/bench-3.rst`): with path B 1 to 4 core
  cycles behind, `SKEW` kept an earlier value.
- A SPI write begun while `rst_n` was low is ignored whatever the lag
  between the write request and the chip select at the core.
- The path resets act as synchronous clears in the core (b9fc590), since
  with the clear arcs timed their asynchronous clears missed setup by up to
  6.6 ns at slow (run sdc-1).

## Targets and results

Figures of the frozen chip come from its sign-off in run route-14 at
commit e63518a (route-11's are in `runs/route-11.rst`). Those of the ECO
chip come from run route-11 at commit 3ddd261 (release 1.0's, from run
release-2, are in `runs/release-2.rst`), whose RTL and constraints predate
every change listed under RTL freeze.
Timing is sign-off's, one corner at a time, with parasitics extracted from
the routed chip, 5% OCV and 3% setup uncertainty.

| Target (specification) | Frozen chip, route-14 | Status |
|---|---|---|
| core clock 103 MHz (9.708 ns) at slow, 1.08 V, 125 C | every register-to-register path and port budget of `func` met but one scan-in link's func bound: -0.123 ns, `rxa_data[0]` to `u_spi/count[1]` SCD | missed by 123 ps at one endpoint |
| hold 50 ps, also at fast | `func` +0.096 / +0.074 / +0.046 ns at slow / typical / fast; `shift` and `capture` +0.076 / +0.069 / +0.021 ns (fast: `u_fifo_b/store[6][14]` SCD) | met |
| receive input 4.0 / 1.0 ns, video output 6.0 / -1.5 ns with 8 pF | met at every corner (`oc_video_delay` and the `vid_clk` alignment) | met |
| SPI inputs 40 ns (`spi_mosi` also from the falling edge), output 45 ns; paths through asynchronous clears | met | met |
| scan shift at 25 MHz, tester budget 0 to 10 ns | `vid_clk` as a test-mode output +0.759 ns at slow; port skew of the test-mode port registers 1.044 ns in shift and 1.2096 ns in capture against 1.2 (`u_raster/format_q[0]`) | capture port skew missed by 9.6 ps |
| slew, capacitance and fanout within Liberty | no pin over at any corner or mode | met |
| clock slew 150 ps at typical | 68 ps at worst | met |
| about 31,000 cells estimated, 38,791 planned at SLOTS = 8 (ceiling 62,000) | 42,965 cells in the synthesized netlist | within the ceiling |
| die at most 12,324,774 um2 | 2,818 x 4,326 um, 12,190,668 um2 | met |
| core utilization 52%, after placement with scan | 52.82% after placement with scan; 55.81% on the frozen chip (reported) | met |
| receive strip below 50% placed | 53.7% placed, 200.2 um wide (49.2% in route-11, before the mends) | missed |
| `core_clk` skew under 0.4 ns, macro leads 0.5 to 1.1 ns (`scripts/clock_report.tcl`) | skew 0.609 ns at slow and 0.522 ns at fast (0.389 and 0.238 ns in route-11); leads 0.404 to 1.057 ns at slow (`u_window_b/u_sram0` below 0.5), 0.085 to 0.489 ns at fast, none inside | skew and leads missed |
| static IR drop 3% per rail | 0.44% on VDD (5.3 mV), 0.37% on VSS (4.4 mV) | met |
| power | 73.25 mW on the workload at typical (70.72 mW on route-11's chip) | reported |
| eight scan chains on the shared pins, balanced | 8 chains of 1,091 to 1,092 flops; all eight shift in simulation (`scripts/scan_shift.sh` on the final netlist) | met |
| window read to line-buffer write at most 7 core cycles | 6 cycles, 7 for the tail bytes of a packet's last window word (RTL assertion, every bench run) | met |
| drain at least 950 words per 1000 core cycles | 994 (bench `+test=workload`) | met |
| coverage 90% of lines and branches | 99.18% of lines, 98.82% of branches | met |
| mutants | sign-off's `mutants` passes; survivors 12, 14 and 94, mutant 5 set aside (`runs/bench-3.rst`) | met |
| equivalence, RTL against netlist, gate-level simulation, crossings, grid | `equiv` 6 of 6, `rtl` 7 of 7, gatesim 22 of 22, grid 11 of 11; crossings 17 of 18, 19 of 19 with the entry of 3e39925 | met with 3e39925's entry |
| LVS | clean (26 of 26 items) | met |
| DRC with seal ring and fill | no marker | met |
| routing on Metal2 to Metal5 | 0 router violations; the 72 signal pads' bond-pad pins lie on TopMetal2 (see below) | tool row |

The ECO chip is the frozen chip with the stale-packet filter (Interface,
Stale packets), built by `make eco` in run route-11: the patched RTL's netlist
difference, placed
among the locked frozen cells, repaired and rerouted (flow variant `eco`),
the frozen chip's routed repair round (`eco_fix`) and the last round in
three rounds (`eco_pass`, `eco_pass2`, then `eco_last`), which is the chip
that sign-off reads. The hand-off views of release 1.0 come from run release-2's ECO
chip. The table is route-11's ECO chip, built without the mends listed
under RTL freeze.

![ECO chip](doc/images/routed_eco.png)

| Target | ECO chip, route-11 | Status |
|---|---|---|
| at least 97% of frozen standard cells in place | 59,763 of 60,147 (99.36%); 339 removed, 45 moved, 125 resized, 1,921 added | met |
| macros and pads at their frozen place and orientation, outline, pins and pin order | 12 macros and 373 pad cells in place; sign-off's `frozen` check passes (6 of 6) | met |
| latency unchanged (window read to line-buffer write at most 7 core cycles) | 7 cycles on the ECO netlist (`scripts/eco_latency.sh`) | met |
| function of the patched RTL | sign-off's `equiv` and `rtl` pass; ECO bench 18 of 18, mutants and coverage pass on the patched RTL | met |
| core clock 103 MHz at slow | -0.015 ns at one endpoint, the scan-in link from `rxb_data[3]` to `u_spi/wr_data[2]`'s scan input; every register-to-register path met | missed by 15 ps |
| hold 50 ps | +0.058 / +0.044 / +0.0016 ns at slow / typical / fast in every mode (-0.002 ns at fast in route-10, at four ECO counter flops) | met |
| slew, capacitance and fanout | no pin over at any corner or mode | met |
| scan shift, tester budget | test-mode `vid_clk` +0.708 ns; port skew 0.827 ns (shift), 1.094 ns (capture) against 1.2; clock slew 76 ps at typical against 150 | met |
| routing, DRC, LVS | 0 router violations; DRC 0 markers with seal ring and fill, LVS clean (26 of 26 items); the bond pads' pins on TopMetal2 as on the frozen chip | met, apart from the pads (`tool:` row) |
| gate-level simulation, mutants, IR drop, power | gatesim 22 of 22, mutants (28 of 30; mutant 14's proof undecided in its time, as in route-9), ir (0.400% on VDD) pass; 71.41 mW on the workload, 5.77 m of wire | met, power reported |

In route-14 the die is 2,818 x 4,326 um and the core 2,141.76 x 3,647.7 um
(7,812,498 um2). The west pad row of 46 pads sets the
height, and 52% utilization of standard cells and macros after scan
insertion at the floorplan sets the width. Flat timing across levels does
not apply: the chip is one flat block.

## What is closed and what is open

Closed:

- the specification (`doc/specification.rst`, `doc/interface.rst`,
  `doc/constraints.rst`, `doc/integration.rst`), the review table
  (`doc/design_review.rst`) and the merge's protocol models
- the RTL at SLOTS = 8 with the mends listed under RTL freeze, the
  reference model, and a testbench of 11 runs that passes on the RTL at
  e63518a with sign-off's bench, coverage and mutants checks (both
  configurations, run bench-3), and on route-14's synthesized and final
  netlists (gatesim 22 of 22)
- the merge's bounded proof (`formal/latency.sby`) to depth 24 on the
  frozen RTL and on the patched copy at e63518a, and the proof behind
  exception F15 (`make reset-sync-proof`)
- constraints that time the paths through asynchronous clears in every mode
  and flow session and the falling-edge `spi_mosi` budget, met on
  route-14's frozen chip
- the flow from RTL to GDS with the project's own hooks for pad ring,
  macros, power grid, scan, the scripted `core_clk` trunk, taps and gate
  balancing, the video clock alignment, routing, seal ring and fill, and a
  repair of the routed chip with its extraction, in `func` and then in each
  test mode in a session of its own (`make route-repair`)
- one uninterrupted `make signoff` from a clean checkout at one commit,
  with the release runs of both configurations (run release-2), and again
  with the last round and the tree-stage changes (run route-8) and with the
  frozen chip's last round twice (run route-9), with run cts-5's
  tree stage (run route-10), with the trim of the routed tree and the
  strip's clock sizing (run route-11), and with every mend (run route-14,
  whose ECO chip's sign-off has not run)
- on route-14's frozen chip every sign-off check but `slack`, `clocks`,
  `crossings` and the bond pads' layer row: lock, design, size, structure, placement, equiv, antenna, bench, coverage, grid, parasitics, electrical, corners, power, constrained, exceptions, sdc, lvs, ir, macros, gatesim, rtl, drc, mutants and goals (25 checks);
  `crossings` passes with the entry of 3e39925. Route-11's frozen chip
  passed every check but the layer row, and both chips of run route-9 did
- the project's own checks on route-14's frozen chip: scan shift through
  all eight chains, four-state simulation, the pad list, grid current
  density, the names of the extraction matched in every flow session that
  reads it, and the floorplan check but for the receive strip (below)
- the stale-packet ECO's patch, specification,
  independent review (rows E3 to E9; rows E1, E2 and E10 come from
  its runs), bench case, proof (`make
  eco-formal`), the patch's equivalence to the reviewed patch rebased onto
  the mended RTL (`eco/stale_filter_reference.patch`, `make eco-equiv`),
  sign-off configuration with its frozen table, ECO chip to
  GDS with the `equiv`, `rtl` and `frozen` checks passing, ECO checks
  (`scripts/eco_check.tcl`, `scripts/eco_latency.sh`, the scan shift on its
  netlist), and the hand-off views of the ECO chip (`make handoff`, from
  run release-2)

Open on the frozen chip of run route-15 (commit d2f3fb6), whose func setup
and capture-mode port skew, open in route-14, now pass. The rows of
`signoff/pending` (generated into `doc/open_rows.rst`) cover each item:

- the clock report (`scripts/clock_report.tcl` on the flow's extraction):
  `core_clk` skew 0.609 ns at slow (3.892 to 4.501 ns) and 0.522 ns at
  fast, against 0.4 (route-11: 0.389 and 0.238 ns); macro leads 0.404 to
  1.057 ns at slow (`u_window_b/u_sram0` A_CLK below 0.5) and 0.085 to
  0.489 ns at fast, none inside 0.5 to 1.1 (route-11: 0.520 to 0.901 ns at
  slow, 0.151 to 0.428 ns at fast). The trim of the first last round read
  4.167 to 4.896 ns (mean 4.431 ns) on that round's extraction; why the
  frozen chip's spread is wider than its band has not been read yet.
- the receive strip: 53.7% placed against below 50% (49.2% in route-11),
  the mended filters' and the synchronous path resets' cells in the same
  200 um strip.
- the macro leads at the fast corner, as on every chip before. A lead is
  the delay of the register tree below the macro's tap, and the kit's buffers keep 0.47 to 0.50 of their slow delay at fast, its
  delay cells 0.43 to 0.46 and its inverters 0.55, so a lead of buffers
  lies inside the band at both corners only between 1.06 and 1.1 ns at
  slow. Taps for a lead of 1.05 ns at slow (run cts-9, the third attempt
  after the tree builder's leads and taps for 0.8 ns) gave 0.868 to
  1.112 ns at slow and 0.314 to 0.577 ns at fast at the tree stage: at the
  `A_CLK` pins the macro's 4.4 ns of insertion keeps 0.52 of itself at fast
  and its registers' 0.50, which leaves at most 0.48 ns at fast from a slow
  lead of 1.1 ns. Taps without feed and tap buffers, leads of inverters,
  or delay cells on the macro's branch have not been tried. The
  specification sets the lead at about 0.8 ns at slow,
  against a hold need of about 1.0 ns at slow and 0.4 ns at fast.
- the 72 signal pads' pins on TopMetal2: sign-off's layer check counts the
  bond pads as signal wiring (a `tool:` row, tried again in run route-14
  with signoff 1.6d and the same result), while `scripts/check_floorplan.tcl`
  finds no signal shape above Metal5
- exception C3 (capture mode: no output strobed in a capture cycle that
  asserts `rst_n`) has no proof or assertion, since no capture patterns exist
- the reference model differs from the RTL in two cases that no bench case
  reaches: it sets no `IRQ_STATUS` bit when a path reset ends a path's
  activity, and it counts in `LATE` a path B packet out of range of path A's
  number when both paths' first tags fall in one cycle (the RTL counts it
  only in `PACKETS`, as Interface, Order of simultaneous requests says)
- the model reaches about 57 us of skew without loss in 1080i (overwrites
  from 58 us), against the "about 59 us" of the interface; `SKEW` can follow
  a trailing copy at the end of a stream, and a path that repeats a number
  in range records its skew against the repeat
- the bench case of the path reset during a play reaches the fault of the
  unmended merge only for `LOSS_TIMEOUT` between 410 and 430, so a latency
  change in the SPI or filter path could make it stop reaching it
- with the synchronous path resets, the merge's `video_reset` and the
  register block's raster-event mask act one core cycle before the
  depacketizer and line buffer are cleared (the bench passes; no proof
  covers that cycle), and the three core-side synchronizers that only
  `rst_n` now clears rely on a path reset lasting more than about three core
  cycles, which every SPI write does
- weaknesses that sign-off passed: hold at fast keeps 21 ps in the test modes (`u_fifo_b/store[6][14]` SCD) and 46 ps in func

Open on the ECO chip of run route-14 (`runs/route-14.rst`):

- func setup -0.427 ns at the scan-in link into `u_spi/count[1]`, as on
  the frozen chip (the flow's last rounds read -0.29 to -0.42 ns)
- capture-mode port skew 1.3182 ns against 1.2: 34 port registers over,
  the latest `g_counter[30].value[24]` at 5.324 ns against a mean of
  4.006 ns
- the extraction-name check: the ECO's flow sessions leave the nets
  `u_filter_a/u_decision_cut/in[3]` and `u_filter_b/u_decision_cut/in[3]`
  unmatched (STA-1650), from the ECO's first session on
- DRC and LVS, which had not ended at the end of the session

Open on the ECO chip of run route-11, which the figures above describe:

- func setup: -0.015 ns at the scan-in link from `rxb_data[3]` to
  `u_spi/wr_data[2]`'s scan input (`runs/route-11.rst`): the pad, five
  `sg13g2_dlygate4sd3_1` that shift-mode hold put there and three
  buffers to the SPI block over 285 fF take 5.30 ns of the link's 5.28 ns.
  The last rounds keep the hold cells, and the third saw -0.033 ns and
  stopped (RSZ-0062). route-10's ECO chip met this link; the frozen chip
  meets it.
- the bond pads' `tool:` row, as on the frozen chip
- a weakness that sign-off passed: the capture-mode port skew, 1.094 ns
  against 1.2, at a new counter flop (`g_counter[29].value[31]`)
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
the reviewed one rebased onto the mended RTL (`eco/patch_equiv.sh`), the
proof behind exception F15 (`make reset-sync-proof`), a check that the open-row tables of
`doc/open_rows.rst` are generated from `signoff/pending` (`make open-rows`),
the flow through placement and setup repair, the placed timing figures in both modes, `signoff run --early` on
the placed database, the floorplan check (`scripts/check_floorplan.tcl`)
and its test on three faulty copies, the pad list (`scripts/pad_list.tcl`)
and the test of `scripts/extraction_names.sh` on made-up logs. CI takes
about 17 minutes on an idle machine (19 min 51 s at commit ea79f72 and 26 min 31 s at bb363e9, at
the lowest priority beside a full run).

The ten bench runs took 24.9 s together at commit 5c700ed, against the
40 s that sign-off allows so that gate-level and mutant reruns stay short.
The cases added after it double the simulated time of `+test=sequence`
(0.93 to 1.88 ms). On a machine loaded by other jobs (load average 6 to
15 on 15 cores) the ten runs took 34 to 47 s, so the 40 s target holds only
when the machine is not heavily shared (`runs/bench-1.rst`). At b9fc590 the
eleven runs took 35.1 s together in sign-off's bench check on a machine
running another sign-off check beside it, 20.7 s of it in
`+test=frame_pulse`. In run route-14 (e63518a, with the SKEW sweep in
`+test=sequence`) sign-off's bench check noted 50 s for the eleven runs,
beside the ECO build at eight threads.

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
`build/reports/signoff/`. In run route-11 (commit 3ddd261) it took 55
minutes to the base GDS, 14 for the routed repair and 33 for the two last
rounds at eight threads, 73 for the frozen chip's sign-off at
`SIGNOFF_JOBS=4` beside the ECO build, 125 for the ECO chip at eight
threads, 8 for the own and ECO checks and 72 for the ECO chip's sign-off at
`SIGNOFF_ALONE_JOBS=8` (most of it in DRC and LVS), 5 h 21 min in all,
with a trial and CI beside it for its first hours, so it runs outside CI.
Run route-14 (e63518a) was slower: 1 h 41 min to the base GDS (40 min of
detailed routing), 39 min for the routed repair, 80 min for the two last
rounds, about 37 min for each ECO round, and the frozen chip's DRC alone ran
over 1 h 30 min, so the whole run takes more than the eight hours of one
session. In run release-2 each release run took 38 minutes.

| Target | What it does |
|---|---|
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make final` | the flow's stages, each saving its database under `build/flow/` |
| `make route-repair` | repair of the routed chip with its extraction, by mode, rerouted, with seal ring and fill |
| `make gds` | the signed-off chip's GDS; `make base-gds` seals the chip before its repair |
| `make signoff` | GDS, routed repair, the full sign-off and the project's own checks, then the ECO chip, its sign-off and checks (`RELEASE=1` adds the release-bar runs) |
| `make own-checks` | scan shift, four-state simulation, pad list, floorplan, clocks, grid current density, names of the extraction matched in the flow's sessions |
| `make eco-rtl`, `make eco-bench`, `make eco-formal` | the ECO's patched copy, its bench, mutants and coverage, and the merge's proof on it |
| `make route-last` | the last round of the routed chip (`flow/last.mk`), twice (`route_pass`, then `route_last`): func repair at slow, hold at both corners and in each test mode, rerouted, with seal ring and fill (the frozen chip that is signed off) |
| `make eco` | the ECO chip on the frozen routed chip (flow variant `eco`), its routed repair round (`eco_fix`) and the last round three times (`eco_pass`, `eco_pass2`, then `eco_last`, the ECO chip that is signed off) |
| `make open-rows` | checks that `doc/open_rows.rst` is `scripts/open_rows.py` run on `signoff/pending` |
| `make eco-equiv` | the proof that `eco/stale_filter.patch` gives the changed modules the function of the reviewed patch rebased onto the mended RTL |
| `make reset-sync-proof` | the k-induction proof that a reset synchronizer's output never falls at a clock edge (exception F15) |
| `make eco-image` | the ECO chip's picture (`doc/images/routed_eco.png`) |
| `make eco-checks` | frozen cells in place, macros and pads, outline, read-to-write latency on the ECO netlist, names of the extraction matched in the ECO's flow sessions |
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
