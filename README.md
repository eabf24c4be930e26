# Oystercatcher-IPG

Oystercatcher-IPG is a full chip in IHP SG13G2 that receives one ST 2110-20
HD video stream twice, over two redundant networks, merges the two copies by
sequence number as ST 2022-7 describes, and drives 20-bit parallel video
(1080i59.94, 1080p29.97 or 720p59.94, 4:2:2 10-bit) to an SDI serializer.
Registers are reached over SPI. The core runs at 103 MHz, with eight
1024x64 window SRAMs, four 1024x32 two-port line-buffer SRAMs and 92 pads.

![routed chip](doc/images/routed.png)

The chip is not signed off. At SLOTS = 8 it has been built from a fresh
clone to GDS with seal ring and fill and through a full sign-off (run
route-3, picture above), which ended SIGNOFF FAIL on a few items of slack,
clocks, grid and IR, each listed below and in `signoff/pending`. DRC and LVS
are clean. Run route-4 repeated the routed repair and sign-off on route-3's
chip with three fixes. Grid and IR then pass, and its sign-off failed only
on `record`, whose file in that clone still held route-1's figures, with
slack, clocks and electrical open on listed rows and routing on its `tool:`
row. The stale-packet ECO has its patch, review, bench, proof,
sign-off configuration and scripts, but no ECO chip has been built yet, and
release 1.0 has not been declared.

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

Figures come from run route-3 of `runs/runs.rst` unless a row says
otherwise: a fresh clone with an empty build folder, built by
`make signoff SIGNOFF_ARGS="--record -j 8"` at eight threads. Synthesis,
floorplan and placement ran at commit 5b470ae, the tree stage at b79e651,
the routed repair at 3fe94be, and sign-off with the pending list of 06c8b67
(`runs/route-3.rst` gives the restarts). Every stage's inputs are the same,
by content, at those commits. Timing is sign-off's, one corner at a time,
with parasitics extracted from the routed chip, 5% OCV and 3% setup
uncertainty.

| Target (specification) | Measured | Status |
|---|---|---|
| core clock 103 MHz (9.708 ns) at slow, 1.08 V, 125 C | every register-to-register path and every port budget of `func` met; -0.742 ns at one scan-in link (`rxb_data[2]` to a chain head's scan input), which `func` bounds at 9.708 ns from a 4 ns input delay | missed at one endpoint |
| hold 50 ps, also at fast | `func` met at every corner, video outputs included; `shift` and `capture` -0.033 ns at one window scan link (slow, typical); `capture` removal -0.025 ns at fast at two reset synchronizer stages (-0.0006 ns at one in run route-4) | missed at three endpoints |
| receive input 4.0 / 1.0 ns, video output 6.0 / -1.5 ns with 8 pF | met at every corner (`oc_video_delay` and the `vid_clk` alignment) | met |
| SPI inputs 40 ns, output 45 ns | met | met |
| scan shift at 25 MHz, tester budget 0 to 10 ns | `vid_clk`, forwarded from `core_clk` in the test modes, leaves 0.661 ns late at slow (0.447 ns in run route-4); port skew of the test-mode port registers 1.63 ns (shift) and 1.65 ns (capture) against 1.2 | missed |
| slew, capacitance and fanout within Liberty | at slow 1 slew pin (0.603 ns against 0.595 at a line-buffer input), 2 capacitance pins (worst 379.9 fF), 6 clock root buffers at a fanout of 16 against 8 | missed (731 and 435 pins in run route-1) |
| clock slew 150 ps at typical | 184 ps at 7 of 8,295 clock pins (window A tag flops) | missed (569 ps at 305 pins in run route-1) |
| about 31,000 cells estimated, 38,791 planned at SLOTS = 8 (ceiling 62,000) | 38,791 cells in the synthesized netlist | within the ceiling |
| die at most 12,324,774 um2 | 2,789 x 4,326 um, 12,065,214 um2 | met |
| core utilization 52% | 52.66% after placement with scan (run route-2, the same floorplan and placement scripts), 55% after the tree and repairs | met at placement, listed |
| static IR drop 3% per rail | 0.45% on VDD (5.42 mV) and 0.37% on VSS (4.48 mV) in run route-4; not counted in run route-3, where three delay cells had their supply pins on no net | met (route-4) |
| grid | passed in run route-4; six supply pins of those three cells open in route-3 | met (route-4) |
| eight scan chains on the shared pins, balanced | 8 chains of 1,036 to 1,037 flops | met |
| window read to line-buffer write at most 7 core cycles | 6 cycles, 7 for the tail bytes of a packet's last window word (RTL assertion, every bench run; `scripts/eco_latency.sh` on a gate netlist) | met |
| drain at least 950 words per 1000 core cycles | 994 (bench `+test=workload`) | met |
| coverage 90% of lines and branches | 99.1% of lines and branches | met |
| mutants | 28 of 30 over all modules, 19 of 20 in control logic | met |
| equivalence, RTL against netlist, gate-level simulation, crossings | passed (crossings 18 of 18) | met |
| LVS | clean (26 of 26 items) | met |
| DRC with seal ring and fill | no marker (runs route-2 and route-3) | met |
| routing on Metal2 to Metal5 | clean router check; the 72 signal pads' bond-pad pins lie on TopMetal2 (see below) | tool row |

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
- sign-off checks that pass on the routed chip of run route-3: design,
  size, structure, bench, antenna, placement, equiv, crossings, coverage,
  parasitics, corners, power, constrained, exceptions, sdc, macros,
  gatesim, lvs, rtl, mutants, drc
- the stale-packet ECO's patch (with the merge's fix), specification,
  independent review (rows E1 to E9), bench case, proof (`make eco-formal`),
  sign-off configuration with its frozen table, ECO checks
  (`scripts/eco_check.tcl`, `scripts/eco_latency.sh`) and hand-off target

Open, each with its row and figure in `signoff/pending`:

- one scan-in link in `func` setup (-0.742 ns), where the shift mode's
  hold cells meet the functional bound on the same wire
- `vid_clk` as a test-mode output (-0.661 ns): the delay cells that align
  it with the video output flops in `func` also lie on it in test mode
- test-mode port skew (1.63 ns against 1.2): the SPI and receive test clocks
  come straight from the pad, 1.6 ns ahead of the core trunk
- hold in `shift` and `capture` at one window scan link (-0.033 ns) and
  removal in `capture` at two synchronizer stages (-0.025 ns)
- 1 slew and 2 capacitance misses and 6 clock root buffers over the fanout
  limit, and clock slew of 184 ps at 7 tag flops
- the 72 signal pads' pins on TopMetal2: sign-off's layer check counts the
  bond pads as signal wiring (a `tool:` row), while
  `scripts/check_floorplan.tcl` finds no signal shape above Metal5
- the merge's bounded proof fails on the frozen RTL (fixed in the ECO patch)
- the ECO chip: built to GDS on route-4's chip in run eco-3, where the ECO
  checks pass (97.75% of frozen cells in place, latency 7 cycles) and
  sign-off finds func setup at -7.92 ns and hold at -0.379 ns on the ECO's
  routed nets; the repair round on the ECO chip, added after that run,
  takes setup to -3.41 ns in the flow's extraction, not yet signed off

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
then the project's own checks (`make own-checks`). In run route-3 it took
about 90 minutes to the base GDS, 30 for the routed repair and about 80
for sign-off at eight threads, so it runs outside CI. It then builds the ECO
chip on the frozen chip (`make eco`), with its own routed repair round,
signs it off with `signoff/oystercatcher_eco.toml` and runs the ECO checks.
The frozen chip is signed off while the ECO chip is built, and the own
checks follow its report. `RELEASE=1` adds a `signoff run --release` of each
configuration, in `build/signoff/oystercatcher-release/` and
`build/signoff/oystercatcher_eco-release/`. A sign-off run holds up to
12 GB, so no more than two run at once. Each run's log is in
`build/reports/signoff/`.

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
