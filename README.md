# Oystercatcher-IPG

Oystercatcher-IPG is a full chip in IHP SG13G2 that receives one ST 2110-20
HD video stream twice, over two redundant networks, merges the two copies by
sequence number as ST 2022-7 describes, and drives 20-bit parallel video
(1080i59.94, 1080p29.97 or 720p59.94, 4:2:2 10-bit) to an SDI serializer.
Registers are reached over SPI. The core runs at 103 MHz, with eight
1024x64 window SRAMs, four 1024x32 two-port line-buffer SRAMs and 92 pads.

![routed chip](doc/images/routed.png)

Release 1.0 is commit 32cbeda (run release-1 of `runs/runs.rst`). It is
not signed off.

- The frozen chip, built from a fresh clone of 32cbeda with an empty build
  folder, ends its sign-off SIGNOFF OPEN: 25 checks pass, DRC and LVS are
  clean, and slack, clocks and electrical are open on the rows listed below,
  with routing on its `tool:` row. The project's own checks pass except the
  clock report and the floorplan check, both listed.
- The ECO chip with the stale-packet filter is built on it (below) with the
  outline, pads, macros and latency unchanged and 97.75% of the frozen
  standard cells in place, but it is not signed off. Its routed nets miss
  func setup by 7.92 ns and hold by 0.379 ns, and sign-off's equivalence
  check finds 16 registers of the merge whose next state differs from the
  patched RTL's synthesis: the ECO's netlist difference kept frozen logic
  there that random simulation could not tell from the new.
- The ECO chip's plain run ends SIGNOFF FAIL (24 passed; equiv, rtl,
  routing, slack, clocks and electrical failed).
- The release-bar runs (`signoff run --release`) ran one at a time after
  the plain runs. The ECO chip's ends SIGNOFF FAIL (24 passed; equiv, rtl,
  routing, slack, clocks, electrical and record failed, the last since the
  ECO's plain run had not yet recorded its figures). The frozen chip's
  ends SIGNOFF FAIL with 26 passed and the four open checks (routing,
  slack, clocks, electrical) failed, since the release bars allow no open
  item.
- The hand-off views were built from the ECO chip of 32cbeda (`make handoff`).

No single `make signoff` ran from the clean checkout through all of its
sign-off runs: the first lost them when the machine ran out of memory, and
they were run again on the same build at the same commit
(`runs/release-1.rst`). Commits after 32cbeda add a routed repair round on
the ECO chip, a formal comparison (ABC's `cec`) in the ECO's netlist
difference and its final check, the sign-off runs one at a time, and the
records of the runs above. Only the frozen flow is unchanged by them; the
ECO chip with those changes has not been built through sign-off.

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

Figures of the frozen chip come from the sign-off of run release-1 at
commit 32cbeda, which equal those of run route-4 (the same chip, built
again). Timing is sign-off's, one corner at a time, with parasitics
extracted from the routed chip, 5% OCV and 3% setup uncertainty.

| Target (specification) | Frozen chip, release-1 | Status |
|---|---|---|
| core clock 103 MHz (9.708 ns) at slow, 1.08 V, 125 C | every register-to-register path and every port budget of `func` met; -0.742 ns at three scan-in links (`rxb_data[2]` to a chain head's scan input), which `func` bounds at 9.708 ns from a 4 ns input delay | missed at three endpoints |
| hold 50 ps, also at fast | `func` met at every corner, video outputs included; `shift` and `capture` -0.033 ns (slow) and -0.035 ns (typical) at one window scan link; `capture` removal -0.0006 ns at fast at one reset synchronizer stage | missed at two endpoints |
| receive input 4.0 / 1.0 ns, video output 6.0 / -1.5 ns with 8 pF | met at every corner (`oc_video_delay` and the `vid_clk` alignment) | met |
| SPI inputs 40 ns, output 45 ns | met | met |
| scan shift at 25 MHz, tester budget 0 to 10 ns | `vid_clk`, forwarded from `core_clk` in the test modes, leaves 0.447 ns late at slow; port skew of the test-mode port registers 1.63 ns (shift) and 1.65 ns (capture) against 1.2 | missed |
| slew, capacitance and fanout within Liberty | at slow 1 slew pin (0.603 ns against 0.595 at a line-buffer input), 2 capacitance pins (worst 351.8 fF), 6 clock nets at a fanout of 9 to 16 against 8 | missed (731 and 435 pins in run route-1) |
| clock slew 150 ps at typical | 184 ps at 9 of 8,295 clock pins (window A tag flops) | missed (569 ps at 305 pins in run route-1) |
| about 31,000 cells estimated, 38,791 planned at SLOTS = 8 (ceiling 62,000) | 38,791 cells in the synthesized netlist | within the ceiling |
| die at most 12,324,774 um2 | 2,789 x 4,326 um, 12,065,214 um2 | met |
| core utilization 52% | 52.66% after placement with scan (run route-2, the same floorplan and placement scripts), 55.32% after the tree and repairs | met at placement, listed |
| static IR drop 3% per rail | 0.452% (5.42 mV) | met |
| power | 72.57 mW on the workload (pads 23.1 mW, clock 30.5 mW) | reported |
| eight scan chains on the shared pins, balanced | 8 chains of 1,036 to 1,037 flops | met |
| window read to line-buffer write at most 7 core cycles | 6 cycles, 7 for the tail bytes of a packet's last window word (RTL assertion, every bench run; `scripts/eco_latency.sh` on a gate netlist) | met |
| drain at least 950 words per 1000 core cycles | 994 (bench `+test=workload`) | met |
| coverage 90% of lines and branches | 99.1% of lines and branches | met |
| mutants | 28 of 30 over all modules, 19 of 20 in control logic | met |
| equivalence, RTL against netlist, gate-level simulation, crossings, grid | passed (crossings 18 of 18) | met |
| LVS | clean (26 of 26 items) | met |
| DRC with seal ring and fill | no marker | met |
| routing on Metal2 to Metal5 | clean router check; the 72 signal pads' bond-pad pins lie on TopMetal2 (see below) | tool row |

The ECO chip of release-1 is the frozen chip with the stale-packet filter
(Interface, Stale packets), built by `make eco` at 32cbeda. Its figures
come from run eco-3, whose trial ECO on the same frozen chip gave the same
plan, counts and flow slack, and from the checks of release-1.

![ECO chip](doc/images/routed_eco.png)

| Target | ECO chip | Status |
|---|---|---|
| at least 97% of frozen standard cells in place | 58,669 of 60,022 (97.75%); 1,271 removed, 82 moved, 241 resized, 3,518 added | met |
| macros and pads at their frozen place and orientation, outline, pins and pin order | 12 macros and 373 pad cells in place; sign-off's `frozen` check passes | met |
| latency unchanged (window read to line-buffer write at most 7 core cycles) | 7 cycles on the ECO netlist (`scripts/eco_latency.sh`) | met |
| function of the patched RTL | sign-off's equivalence check: 16 of 8,441 registers' next states differ from the synthesized patched RTL, and its RTL check 15 of 8,538 from the patched RTL (`found_line_a/b`, `found_words_a/b`, `skew` in the merge); the project's check by random simulation (`eco/eco_netlist.py --check`) saw no difference, and with ABC's `cec`, added after the run, it finds the same 16; ECO bench on the RTL 11 runs, coverage 99.1% and 99.2%, mutants 28 of 30 and 19 of 20 (run eco-1) | missed |
| core clock 103 MHz at slow | -7.921 ns at 190 of 17,790 endpoints (`next_hot[1]` to `look_stamp_a[21]`), the ECO's routed nets | missed |
| hold 50 ps | -0.379 ns at 18 endpoints of the new STALE_B counter | missed |
| slew and capacitance | 323 slew and 103 capacitance pins over at slow (worst 12.66 ns, 944 fF), on the ECO's nets | missed |
| routing, DRC, LVS | 0 router violations after two antenna rounds; DRC 0 markers (the kit's extra rules included) and LVS clean; the bond pads' pins on TopMetal2 as on the frozen chip | met, apart from the pads |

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
- sign-off checks that pass on the frozen chip of run release-1: lock,
  design, size, structure, bench, crossings, antenna, placement, equiv,
  coverage, parasitics, corners, constrained, exceptions, macros, sdc, grid,
  power, lvs, ir, gatesim, rtl, drc, mutants and goals
- the project's own checks on that chip: scan shift through all eight
  chains, four-state simulation, pad list, grid current density
- the stale-packet ECO's patch (with the merge's fix), specification,
  independent review (rows E1 to E9), bench case, proof (`make eco-formal`),
  sign-off configuration with its frozen table, ECO chip to GDS, ECO checks
  (`scripts/eco_check.tcl`, `scripts/eco_latency.sh`), and the hand-off
  views of the ECO chip (`make handoff`)

Open on the frozen chip, each with its row and figure in `signoff/pending`:

- three scan-in links in `func` setup (-0.742 ns), where the shift mode's
  hold cells meet the functional bound on the same wire
- `vid_clk` as a test-mode output (-0.447 ns): the delay cells that align
  it with the video output flops in `func` also lie on it in test mode
- test-mode port skew (1.63 ns against 1.2): the SPI and receive test clocks
  come straight from the pad, 1.6 ns ahead of the core trunk
- hold in `shift` and `capture` at one window scan link (-0.033 ns) and
  removal in `capture` at one synchronizer stage (-0.0006 ns)
- 1 slew and 2 capacitance misses, 6 clock nets over the fanout limit, and
  clock slew of 184 ps at 9 tag flops
- the clock report (core_clk skew 0.841 ns at slow against 0.4, macro leads
  under 0.5 ns at fast) and the floorplan check (55.32% utilization after
  the tree and repairs, receive strip 50.6%)
- the 72 signal pads' pins on TopMetal2: sign-off's layer check counts the
  bond pads as signal wiring (a `tool:` row, tried again at release-1 with
  the same result), while `scripts/check_floorplan.tcl` finds no signal
  shape above Metal5
- the merge's bounded proof fails on the frozen RTL (fixed in the ECO patch)

Open on the ECO chip, which has no rows of its own in `signoff/pending`,
so its sign-off fails:

- function: the netlist difference (`eco/eco_netlist.py`) keeps a frozen
  register's logic when its structure differs from the new synthesis but
  8,192 random words give the same values. At 16 merge registers the two
  differ on rarer inputs, which sign-off's equivalence check found, and the
  project's own check of the final netlist used the same random words, so
  it passed. Both now prove such cones equal with ABC's `cec` or count them
  as changed. On release-1's netlists the plan then marks exactly those 16
  registers (1,417 cells removed instead of 1,201), and the check fails the
  release's ECO netlist at them. An ECO chip built with the new plan on the
  same frozen chip (run eco-3) is proved equal to the patched synthesis at
  every register input, with 97.40% of frozen cells in place, but its
  repair round stopped at congested route guides (DRT-0352), so it has no
  timing fix and no sign-off.
- func setup -7.92 ns and hold -0.379 ns on the ECO's routed nets, with 323
  slew and 103 capacitance pins over. The ECO replaces 1,271 frozen cells of
  the merge's and registers' cones with 3,518 new ones, whose nets the
  router lengthened in the congested merge area. The routed repair round on
  the ECO chip, added after 32cbeda, takes setup to -3.41 ns in the flow's
  extraction (run eco-3) and has not been signed off. A smaller netlist
  difference is the next step.
- every open item of the frozen chip, which the ECO inherits

## Building and testing

The project needs the installed OpenROAD-flow-scripts (`$FLOW_HOME`), the
IHP SG13G2 kit (`$PDK_ROOT/ihp-sg13g2`), Yosys with read_slang, OpenROAD,
Verilator and the `signoff` command, which is the project's sign-off: only
its SIGNOFF PASS counts as signed off. `make model` also needs rumur (the
Debian package).

The test command, which CI runs through `.ci/run`:

    make ci

It runs the testbench, coverage and mutants through `signoff run --only
lock,design,bench,mutants,coverage`, the flow through placement and setup
repair, the placed timing figures in both modes, `signoff run --early` on
the placed database, the floorplan check (`scripts/check_floorplan.tcl`)
and the pad list (`scripts/pad_list.tcl`). CI takes about 15 minutes.

The ten bench runs took 24.9 s together at commit 5c700ed, against the
40 s that sign-off allows so that gate-level and mutant reruns stay short.
The cases added after it double the simulated time of `+test=sequence`
(0.93 to 1.88 ms). On a machine loaded by other jobs (load average 6 to
15 on 15 cores) the ten runs took 34 to 47 s, so the 40 s target holds only
when the machine is not heavily shared (`runs/bench-1.rst`).

`make signoff` builds the chip to GDS with seal ring and fill, repairs the
routed chip with its extraction (`make route-repair`), runs
`signoff run signoff/oystercatcher.toml` in full on the repaired chip and
then the project's own checks (`make own-checks`). In run release-1 it took 71
minutes to the base GDS, 26 for the routed repair and 58 for the ECO chip
at eight threads, and about 70 for each sign-off run at four, so it runs
outside CI. It then builds the ECO
chip on the frozen chip (`make eco`), with its own routed repair round,
signs it off with `signoff/oystercatcher_eco.toml` and runs the ECO checks.
The frozen chip is signed off while the ECO chip is built, and every other
sign-off run follows alone, since a run holds up to 24 GB and two at once
filled the machine's 47 GB. The own checks read the frozen run's report.
`RELEASE=1` adds a `signoff run --release` of each configuration, in
`build/signoff/oystercatcher-release/` and
`build/signoff/oystercatcher_eco-release/`, about 90 minutes each. Each
run's log is in `build/reports/signoff/`.

| Target | What it does |
|---|---|
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make final` | the flow's stages, each saving its database under `build/flow/` |
| `make route-repair` | repair of the routed chip with its extraction, by mode, rerouted, with seal ring and fill (the chip that is signed off) |
| `make gds` | the signed-off chip's GDS; `make base-gds` seals the chip before its repair |
| `make signoff` | GDS, routed repair, the full sign-off and the project's own checks, then the ECO chip, its sign-off and checks (`RELEASE=1` adds the release-bar runs) |
| `make own-checks` | scan shift, four-state simulation, pad list, floorplan, clocks, grid current density |
| `make eco-rtl`, `make eco-bench`, `make eco-formal` | the ECO's patched copy, its bench, mutants and coverage, and the merge's proof on it |
| `make eco` | the ECO chip on the frozen routed chip (flow variant `eco`), and its routed repair round (`eco_fix`) |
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
