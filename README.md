# Oystercatcher-IPG

Oystercatcher-IPG is a full chip in IHP SG13G2 that receives one ST 2110-20
HD video stream twice, over two redundant networks, merges the two copies by
sequence number as ST 2022-7 describes, and drives 20-bit parallel video
(1080i59.94, 1080p29.97 or 720p59.94, 4:2:2 10-bit) to an SDI serializer.
Registers are reached over SPI. The core runs at 103 MHz, with eight
1024x64 window SRAMs, four 1024x32 two-port line-buffer SRAMs and 92 pads.

![routed chip](doc/images/routed.png)

Release 1.0 is commit b41944f. One uninterrupted `make signoff
NUM_CORES=8 SIGNOFF_ARGS=--record SIGNOFF_JOBS=4 SIGNOFF_ALONE_JOBS=8
RELEASE=1` from a clean clone of that commit built both chips and ran the
sign-off of each (run release-2, `runs/release-2.rst`). Neither chip is
signed off:

- The frozen chip ends SIGNOFF OPEN (25 passed; routing, slack, clocks and
  electrical open, every miss under a row of `signoff/pending`). DRC and
  LVS are clean. Open: one merge register at -0.155 ns and the window A tag
  flops' hold at -0.049 ns (both left by the routed repair round), the
  test-mode `vid_clk` output (-0.413 ns) and port skew (1.62 ns against
  1.2), clock slew (167 ps at 5 pins), one slew pin, 6 clock nets over the
  fanout limit, and the bond pads' `tool:` row.
- The ECO chip with the stale-packet filter keeps outline, pads, macros and
  latency, with 99.36% of the frozen standard cells in place, and ends
  SIGNOFF OPEN (26 passed). `func` meets setup (+0.084 ns) and hold at
  every corner; open are the frozen chip's test-mode and clock-tree items
  and one window A scan link's test-mode hold (-0.071 ns).
- The release runs (`signoff run --release`) of both configurations end
  SIGNOFF FAIL (26 and 27 passed), failing on exactly the groups that are
  open under rows, since the release bar allows nothing open; `record`
  passes in both. `make signoff` therefore ends with an error.
- Every figure of this run equals those of runs route-6 and eco-5, which
  were built from the same flow in the working checkout.
- The hand-off views (`make handoff`) come from this ECO chip.

Commits after b41944f change the flow and are not in release 1.0; no full
`make signoff` has run with them yet:

- the last round of every routed chip (`make route-last`, flow variant
  `route_last`, `flow/last.mk`): func setup, load and hold repair at slow,
  then hold at both corners and in each test mode. On release-2's frozen
  chip it met func setup (+0.130 ns) and func and test-mode hold at every
  corner, with no slew or capacitance pin (run route-7, sign-off's `slack`,
  `clocks` and `electrical` only).
- tree-stage changes (run cts-3): clock nets over 8 loads split after the
  tree, the receive and SPI test clock feeds balanced to one arrival in
  the test modes, a shorter pixel mux feed with a buffer beside the mux,
  and leaf buffers for flops over 300 um from their leaf driver; the last
  round also repairs the scan-in links' setup with their delay cells held,
  and test-mode hold on D inputs. A trial from route-6's placement through
  the last round, read by sign-off's `slack`, `clocks` and `electrical`,
  met the test-mode port skew (0.983 ns), clock slew (63 ps), every
  electrical item and hold at every corner and mode, took the test-mode
  `vid_clk` output from -0.413 to -0.023 ns, and missed func setup at
  `u_merge/next_seq[15]` by 0.2375 ns (3 endpoints): a net routed at twice
  its placement estimate. With the last round's load check also taking
  such nets, a rerun of the last round on that trial chip met func setup
  (+0.097 ns) and every other item of sign-off's `slack`, `clocks` and
  `electrical` but the test-mode `vid_clk` output (-0.012 ns). The rows
  of `signoff/pending` at the current commit are this reading's.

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

Figures of both chips come from their sign-off in run release-2 at commit
b41944f (equal to those of runs route-6 and eco-5). Timing is sign-off's,
one corner at a time, with parasitics extracted from the routed chip, 5%
OCV and 3% setup uncertainty.

| Target (specification) | Frozen chip, release-2 | Status |
|---|---|---|
| core clock 103 MHz (9.708 ns) at slow, 1.08 V, 125 C | every port budget of `func` met, the scan-in links included (worst +0.130 ns; -0.742 ns in runs route-3 to release-1); -0.155 ns at `u_merge/next_seq[15]` and a little at `next_seq[29]` (2 of 17,640 endpoints), which the routed repair round left | missed at two endpoints |
| hold 50 ps, also at fast | `func`: -0.049 ns at slow, -0.005 ns at typical, -0.004 ns at fast, one window A tag flop each; `shift` and `capture` the same flops' D pins | missed at one endpoint per corner |
| receive input 4.0 / 1.0 ns, video output 6.0 / -1.5 ns with 8 pF | met at every corner (`oc_video_delay` and the `vid_clk` alignment) | met |
| SPI inputs 40 ns, output 45 ns | met | met |
| scan shift at 25 MHz, tester budget 0 to 10 ns | `vid_clk`, forwarded from `core_clk` in the test modes, leaves 0.413 ns late at slow; port skew of the test-mode port registers 1.622 ns (shift) and 1.63 ns (capture) against 1.2 | missed |
| slew, capacitance and fanout within Liberty | at slow 1 slew pin (0.603 ns against 0.595 at a line-buffer input), no capacitance pin, 6 clock nets at a fanout of 9 to 16 against 8 | missed (731 and 435 pins in run route-1) |
| clock slew 150 ps at typical | 167 ps at 5 of 8,295 clock pins (window A tag flops) | missed (569 ps at 305 pins in run route-1) |
| about 31,000 cells estimated, 38,791 planned at SLOTS = 8 (ceiling 62,000) | 38,791 cells in the synthesized netlist | within the ceiling |
| die at most 12,324,774 um2 | 2,789 x 4,326 um, 12,065,214 um2 | met |
| core utilization 52% | 52.66% after placement with scan (run route-2, the same floorplan and placement scripts), 55.33% after the tree and repairs | met at placement, listed |
| static IR drop 3% per rail | 0.450% (5.40 mV) | met |
| power | 72.59 mW on the workload (pads 23.1 mW, clock 30.5 mW) | reported |
| eight scan chains on the shared pins, balanced | 8 chains of 1,036 to 1,038 flops (0.19%), each starting on a receive or SPI flop | met |
| window read to line-buffer write at most 7 core cycles | 6 cycles, 7 for the tail bytes of a packet's last window word (RTL assertion, every bench run; `scripts/eco_latency.sh` on a gate netlist) | met |
| drain at least 950 words per 1000 core cycles | 994 (bench `+test=workload`) | met |
| coverage 90% of lines and branches | 99.1% of lines and branches | met |
| mutants | 28 of 30 over all modules, 19 of 20 in control logic | met |
| equivalence, RTL against netlist, gate-level simulation, crossings, grid | passed (crossings 18 of 18) | met |
| LVS | clean (26 of 26 items) | met |
| DRC with seal ring and fill | no marker | met |
| routing on Metal2 to Metal5 | clean router check; the 72 signal pads' bond-pad pins lie on TopMetal2 (see below) | tool row |

The ECO chip is the frozen chip with the stale-packet filter (Interface,
Stale packets), built by `make eco` in run release-2: the patched RTL's netlist
difference (1,301 cells added, 309 removed), placed among the locked frozen
cells, repaired and rerouted (flow variant `eco`), the frozen chip's routed
repair round (`eco_fix`) and the last stage in func at the slow corner in
three rounds (`eco_pass`, `eco_pass2`, then `eco_last`), which is the chip
signed off and handed on.

![ECO chip](doc/images/routed_eco.png)

| Target | ECO chip, release-2 | Status |
|---|---|---|
| at least 97% of frozen standard cells in place | 59,572 of 59,957 (99.36%); 339 removed, 46 moved, 153 resized, 1,951 added | met |
| macros and pads at their frozen place and orientation, outline, pins and pin order | 12 macros and 373 pad cells in place; sign-off's `frozen` check passes | met |
| latency unchanged (window read to line-buffer write at most 7 core cycles) | 7 cycles on the ECO netlist (`scripts/eco_latency.sh`) | met |
| function of the patched RTL | sign-off's `equiv` and `rtl` pass; `eco/eco_netlist.py --check`: 29,159 inputs compared, 0 different; ECO bench 18 of 18, mutants and coverage pass on the patched RTL | met |
| core clock 103 MHz at slow | every `func` path met, worst +0.084 ns (-0.018 ns at `u_merge/next_seq[15]` after two rounds of the last stage) | met |
| hold 50 ps | `func` met at every corner; `shift` and `capture` -0.071 ns at slow, -0.066 ns at typical, -0.021 ns at fast at one window A scan link (`u_merge/look_stamp_a[16]` to `u_window_a/tags[423]` SCD) | missed at one endpoint |
| slew, capacitance and fanout | no slew or capacitance pin; the frozen tree's 6 clock nets over the fanout limit | missed (fanout) |
| clock slew, port skew | 171 ps at 5 pins at typical; 1.661 ns in the test modes, from the frozen chip's test clock muxes | missed |
| routing, DRC, LVS | 0 router violations; DRC 0 markers with seal ring and fill, LVS clean (26 of 26 items); the bond pads' pins on TopMetal2 as on the frozen chip | met, apart from the pads (`tool:` row) |
| gate-level simulation, mutants, IR drop, power | gatesim 22 of 22, mutants, ir (0.457%) pass; 73.52 mW on the workload, 6.06 m of wire | met, power reported |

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
  with the release runs of both configurations (run release-2)
- sign-off checks that pass on the frozen chip of run release-2: lock,
  design, size, structure, bench, crossings, antenna, placement, equiv,
  coverage, parasitics, corners, constrained, exceptions, macros, sdc, grid,
  power, lvs, ir, gatesim, rtl, drc, mutants and goals
- the project's own checks on that chip: scan shift through all eight
  chains, four-state simulation, pad list, grid current density
- the stale-packet ECO's patch (with the merge's fix), specification,
  independent review (rows E3 to E9; rows E1, E2 and E10 come from
  its runs), bench case, proof (`make
  eco-formal`), the patch's equivalence to the reviewed one (`make
  eco-equiv`), sign-off configuration with its frozen table, ECO chip to
  GDS with the `equiv`, `rtl` and `frozen` checks passing, ECO checks
  (`scripts/eco_check.tcl`, `scripts/eco_latency.sh`, the scan shift on its
  netlist), and the hand-off views of the ECO chip (`make handoff`)

Open on the frozen chip of release 1.0 (run release-2). Rows of
`signoff/pending` at b41944f cover each; the rows at the current commit
(generated into `doc/open_rows.rst`) are those that the next full run is
expected to meet, after the changes listed above:

- `func` setup at `u_merge/next_seq[15]` (-0.155 ns) and `func` hold at
  the window A tag flops (-0.049 ns at slow), left by the routed repair
  round's two-corner session; the last round (run route-7) meets both
- `vid_clk` as a test-mode output (-0.413 ns): the path runs from the
  `core_clk` pad through 8 feed buffers, the pixel mux and the delay cells
  that align `vid_clk` with the video output flops in `func`
- test-mode port skew (1.622 ns against 1.2): the SPI and receive B test
  clocks come from near the `core_clk` pad, 1.6 ns ahead of the mean
- 1 slew pin, 6 clock nets over the fanout limit, and clock slew of 167 ps
  at 5 tag flops
- the clock report (core_clk skew 0.872 ns at slow against 0.4, macro leads
  under 0.5 ns at fast) and the floorplan check (55.33% utilization after
  the tree and repairs, receive strip 50.6%)
- the 72 signal pads' pins on TopMetal2: sign-off's layer check counts the
  bond pads as signal wiring (a `tool:` row, tried again in run release-2
  with signoff 1.6d and the same result), while `scripts/check_floorplan.tcl` finds no
  signal shape above Metal5
- the merge's bounded proof fails on the frozen RTL (fixed in the ECO patch)

Open on the ECO chip, each with its row under `oystercatcher_eco` in
`signoff/pending`:

- the frozen chip's inherited items: the test-mode `vid_clk` output
  (-0.401 ns), clock fanout, clock slew, test-mode port skew and the bond
  pads' `tool:` row
- hold in `shift` and `capture` at one window A scan link (-0.071 ns at
  slow): the last stage of b41944f repairs hold in `func` only; the last
  round after it also repairs each test mode (not yet run on the ECO chip)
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
`build/reports/signoff/`. In run release-2 (commit b41944f, before the last
round) it took 54 minutes to the base GDS, 22 for the routed repair and 87
for the ECO chip at eight threads, 62 for the frozen chip's sign-off at
`SIGNOFF_JOBS=4`, 61 for the ECO chip's at `SIGNOFF_ALONE_JOBS=8` (most of
it in DRC), and 38 minutes for each release run at eight, 5 h 11 min in
all, so it runs outside CI.
The last round adds about 15 minutes to the frozen chip and to each ECO
round (run route-7).

| Target | What it does |
|---|---|
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make final` | the flow's stages, each saving its database under `build/flow/` |
| `make route-repair` | repair of the routed chip with its extraction, by mode, rerouted, with seal ring and fill |
| `make gds` | the signed-off chip's GDS; `make base-gds` seals the chip before its repair |
| `make signoff` | GDS, routed repair, the full sign-off and the project's own checks, then the ECO chip, its sign-off and checks (`RELEASE=1` adds the release-bar runs) |
| `make own-checks` | scan shift, four-state simulation, pad list, floorplan, clocks, grid current density |
| `make eco-rtl`, `make eco-bench`, `make eco-formal` | the ECO's patched copy, its bench, mutants and coverage, and the merge's proof on it |
| `make route-last` | the last round of the routed chip (`flow/last.mk`): func repair at slow, hold at both corners and in each test mode, rerouted, with seal ring and fill (the frozen chip that is signed off) |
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
