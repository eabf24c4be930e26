# Oystercatcher-IPG

Oystercatcher-IPG is a full chip in IHP SG13G2 that receives one ST 2110-20
HD video stream twice, over two redundant networks, merges the two copies by
sequence number as ST 2022-7 describes, and drives 20-bit parallel video
(1080i59.94, 1080p29.97 or 720p59.94, 4:2:2 10-bit) to an SDI serializer.
Registers are reached over SPI. The core runs at 103 MHz, with eight
1024x64 window SRAMs, four 1024x32 two-port line-buffer SRAMs and 92 pads.

![routed chip](doc/images/routed.png)

Release 1.0 is commit 32cbeda (run release-1 of `runs/runs.rst`). It is
not signed off. The figures below come from run eco-4 at commit 87342ff,
in which the frozen chip was built again from an empty build folder (its
flow is unchanged since 32cbeda) and the ECO chip was built on it.

- The frozen chip ends its sign-off SIGNOFF OPEN, as at release 1.0: 26
  checks pass, DRC and LVS are clean, `record` finds every figure within 2%
  of release-1's, and slack, clocks and electrical are open on the rows
  listed below, with routing on its `tool:` row. The project's own checks
  pass except the clock report and the floorplan check, both listed.
- The ECO chip with the stale-packet filter keeps outline, pads, macros and
  latency, with 99.35% of the frozen standard cells in place. Its
  frozen, equivalence and RTL checks pass (the last two failed at release
  1.0),
  and func setup misses only at the frozen chip's scan-in link (-0.742 ns)
  and at one merge register (-0.130 ns). It is not signed off: its
  open items are the frozen chip's, plus that register and the slew and
  capacitance of three of its own nets, each on a row of `signoff/pending`.
- No single `make signoff` ran from a clean checkout through every sign-off
  run at one commit: the frozen chip, the ECO chip and their sign-off runs
  were made step by step in run eco-4 (`runs/eco-4.rst`). The ECO chip's
  full run ended SIGNOFF FAIL (26 passed; routing, slack, clocks and
  electrical failed) because its rows in `signoff/pending` were written
  while it ran; a run of those four checks with the rows in place ends
  OPEN on each, so every miss lies under a listed row.
- The hand-off views (`make handoff`) were built from this ECO chip.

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
commit 32cbeda, which equal those of run route-4 and of run eco-4 (the same
chip, built again each time; eco-4's `record` item passes). Timing is sign-off's, one corner at a time, with parasitics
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

The ECO chip is the frozen chip with the stale-packet filter (Interface,
Stale packets), built by `make eco` in run eco-4: the patched RTL's
netlist difference (1,301 cells added, 309 removed), placed among the
locked frozen cells, repaired and rerouted (flow variant `eco`), the frozen
chip's routed repair round (`eco_fix`) and a last func repair at the slow
corner (`eco_last`), which is the chip signed off and handed on. Its
figures come from its sign-off run in eco-4.

![ECO chip](doc/images/routed_eco.png)

| Target | ECO chip, eco-4 | Status |
|---|---|---|
| at least 97% of frozen standard cells in place | 59,632 of 60,022 (99.35%); 341 removed, 49 moved, 143 resized, 1,956 added | met |
| macros and pads at their frozen place and orientation, outline, pins and pin order | 12 macros and 373 pad cells in place; sign-off's `frozen` check passes | met |
| latency unchanged (window read to line-buffer write at most 7 core cycles) | 7 cycles on the ECO netlist (`scripts/eco_latency.sh`) | met |
| function of the patched RTL | sign-off's `equiv` and `rtl` pass; `eco/eco_netlist.py --check`: 29,159 inputs compared, 6,496 restructured cones proved equal by ABC, 0 different; ECO bench 18 of 18, mutants and coverage pass on the patched RTL | met |
| core clock 103 MHz at slow | -0.742 ns at the frozen chip's scan-in link and -0.130 ns at `u_merge/next_seq[15]` (2 of 17,790 endpoints) | missed at two endpoints |
| hold 50 ps | `func` met at every corner; the frozen chip's window A scan link in `shift` and `capture` (-0.019 ns at slow, -0.029 ns at typical) | missed at one endpoint |
| slew, capacitance and fanout | the frozen chip's 6 clock nets over the fanout limit; on the ECO's nets 3 slew pins (2.964 ns against 2.507) and 4 capacitance pins (worst `u_filter_a/frame[3]`, 721.8 fF against 600) | missed |
| clock slew, port skew | 177 ps at 10 pins at typical; 1.661 and 1.684 ns in the test modes, as the frozen chip | missed |
| routing, DRC, LVS | 0 router violations; DRC 0 markers with seal ring and fill, LVS clean (26 of 26 items); the bond pads' pins on TopMetal2 as on the frozen chip | met, apart from the pads (`tool:` row) |
| gate-level simulation, mutants, IR drop, power | gatesim 22 of 22, mutants, ir pass; 73.52 mW on the workload | met, power reported |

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
- sign-off checks that pass on the frozen chip of runs release-1 and eco-4: lock,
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

Open on the ECO chip, each with its row under `oystercatcher_eco` in
`signoff/pending`:

- every open item of the frozen chip, which the ECO inherits: the scan-in
  link (-0.742 ns), the test-mode `vid_clk` output (-0.447 ns), the window A
  scan link's hold (-0.019 ns), clock fanout, clock slew, test-mode port
  skew and the bond pads' `tool:` row
- func setup at `u_merge/next_seq[15]` (-0.130 ns): a frozen path that the
  ECO's placement repair lengthened by a buffer for new loads; the last
  stage (`eco/eco_last.tcl`) took it from -0.64 ns, and its resizer reads
  the nets it changes by their placement estimate, so its own view said
  +0.34 ns
- slew and capacitance on three of the ECO's nets: `u_filter_a/frame[3]`,
  whose 674 um net routes 3,619 um around the window macros (721.8 fF), and
  a buffer that the last stage added (380.9 fF against 300)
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
the reviewed one (`eco/patch_equiv.sh`), the flow through placement and setup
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
outside CI (run eco-4: about 100 minutes to the repaired frozen chip, and
about 85 for the ECO chip with its last stage). It then builds the ECO
chip on the frozen chip (`make eco`), with its own routed repair round and
last func repair,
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
| `make eco` | the ECO chip on the frozen routed chip (flow variant `eco`), its routed repair round (`eco_fix`) and the last func repair at slow (`eco_last`, the ECO chip that is signed off) |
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
