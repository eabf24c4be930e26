# Oystercatcher-IPG

Oystercatcher-IPG is a full chip in IHP SG13G2 that receives one ST 2110-20
HD video stream twice, over two redundant networks, merges the two copies by
sequence number as ST 2022-7 describes, and drives 20-bit parallel video
(1080i59.94, 1080p29.97 or 720p59.94, 4:2:2 10-bit) to an SDI serializer.
Registers are reached over SPI. The core runs at 103 MHz, with eight
1024x64 window SRAMs, four 1024x32 two-port line-buffer SRAMs and 92 pads.

![routed chip](doc/images/routed.png)

The chip is not signed off. It has been through one complete pass to GDS
with seal ring and fill at SLOTS = 16 (run route-1), and through a full
sign-off run, whose misses are listed below and in `signoff/pending`. The
RTL has since changed to SLOTS = 8 with a designed video output delay, and
the layout of that RTL has reached the clock tree and the test-mode hold
repair (run route-2), not yet routing or sign-off.

## RTL freeze

The RTL is frozen at commit 2f91518. After freeze an RTL change needs a
reason from a report, a review or a failing test. Two changes were made
after the first freeze at 67ce353: SLOTS went from 16 to 8, from sign-off's
size report (43,412 cells against the specified size of about 31,000), and
`oc_video_delay` holds the video data back against the forwarded clock,
from run route-1's video output hold (review rows A1 and A2).

## Targets and results

Figures come from run route-1 of `runs/runs.rst`, at SLOTS = 16 and
without the video delay, unless a row says otherwise: a fresh clone with an
empty build folder, built by `make cts`, `make route` and
`make signoff SIGNOFF_ARGS=--record` at commit af17037 (RTL as at
67ce353). Two fixes to the tree and global-route hooks were pulled into the
clone between stages, and each rerun started from the stage whose inputs
had changed (`runs/route-1.rst`). Later commits changed the macro placement
and the crossing list, so HEAD is not the build that these figures come
from. Timing is sign-off's, one corner at a
time, with parasitics extracted from the routed chip, 5% OCV and 3% setup
uncertainty.

| Target (specification) | Measured | Status |
|---|---|---|
| core clock 103 MHz (9.708 ns) at slow, 1.08 V, 125 C | setup WNS -1.535 ns in `func` at slow, 256 of 20,080 endpoints (window B read data) | missed |
| hold 50 ps, also at fast | `func`: -0.023 ns at fast (5 endpoints), -0.011 ns at typical (2); video outputs -1.576 ns at fast; `shift`: -4.198 ns at slow, -1.837 ns at fast (78 to 112 endpoints, inputs against the core tree) | missed |
| receive input 4.0 / 1.0 ns, video output 6.0 / -1.5 ns with 8 pF | receive inputs met; video output hold missed by up to 1.576 ns (forwarded clock against data through equal pads) | missed |
| SPI inputs 40 ns, output 45 ns | met | met |
| scan shift at 25 MHz | setup met; hold missed (above) | missed |
| slew, capacitance and fanout within Liberty | 731 pins over the slew limit and 435 over the capacitance limit at slow (worst 4.52 ns, 549.5 fF), mostly long nets from window and filter flops | missed |
| clock slew 150 ps at typical | 569 ps at the window tag flops, 305 of 9,504 clock pins over | missed |
| about 31,000 cells estimated, 38,791 planned at SLOTS = 8 (ceiling 62,000) | 38,791 cells in the synthesized netlist at SLOTS = 8 (`make synth` and sign-off's size check on the RTL of 49b9f91); 43,412 at SLOTS = 16 in run route-1 | within the ceiling |
| core utilization 52% | 52% at floorplan, 55.77% on the routed chip after tree, repair and diodes | met at floorplan, listed |
| static IR drop 3% per rail | 0.43% on VDD (5.11 mV), 0.38% on VSS (4.58 mV), at 70.9 mW with the pads | met |
| grid within DC EM limits | worst use 25.7% of the limit (Metal1), `scripts/ir_em.py` | met |
| eight scan chains on the shared pins, balanced | 8 chains of 1,188 flops; shift simulation of the final netlist passes | met |
| window read to line-buffer write at most 7 core cycles | 6 cycles, 7 for the tail bytes of a packet's last window word (RTL assertion, every bench run) | met |
| drain at least 950 words per 1000 core cycles | 996 (bench `+test=workload`); 994 at SLOTS = 8 | met |
| coverage 90% of lines and branches | 99.1% of lines and branches; at SLOTS = 8 99.1% of lines (1,533 of 1,547) and of branches (692 of 698) | met |
| mutants | 27 of 30 over all modules, 15 of 20 in control logic; at SLOTS = 8 28 of 30 and 19 of 20 with the cases of `runs/bench-1.rst` | met |
| equivalence, RTL against netlist, gate-level simulation | passed | met |
| no control output unknown after reset | four-state simulation of the final netlist passes | met |
| pad list in ball-side order | `scripts/pad_list.tcl` passes | met |
| LVS | clean (25 of 25 items) | met |
| DRC with seal ring and fill | 212 markers (80 M4.b, 132 NW.b1), all where two line-buffer macros stood 0.19 um apart; density clean | missed, floorplan fixed after the run |
| routing on Metal2 to Metal5 | clean router check; the 72 signal pads' bond-pad pins lie on TopMetal2 (see below) | tool row |

At SLOTS = 8 the die is 2,789 x 4,326 um (12,065,214 um2) and the core
2,112.96 x 3,647.7 um (7,707,444 um2) at (337.92, 340.2), from run route-2.
The west pad row of 46 pads sets the height, and 52% utilization of standard
cells and macros after scan insertion at the floorplan sets the width.
Utilization is 52.66% after placement and 55.10% after the tree and the
hold repair of all three modes (`scripts/cell_growth.tcl`). Run route-1 at
SLOTS = 16 had a die of 2,849 x 4,326 um, and its routed chip had 66,665
placed cells (no fill) with 1,253,533 um2 of cell area and 3,168,238 um2 of
macros.

Flat timing across levels does not apply: the chip is one flat block.

The crossings check failed in run route-1 on the SPI read address, which the
core decodes every cycle with no enable. Its `[[crossing]]` entry now names it
as its own scheme with that reason, and `signoff run --only crossings` on the
same build then passed 16 of 16 items.

## What is closed and what is open

Closed:

- the specification (`doc/specification.rst`, `doc/interface.rst`), the
  review table (`doc/design_review.rst`) and the merge's protocol models
- the RTL at full size, frozen at 67ce353, with the reference model and a
  testbench of 10 runs that passes on the RTL, on the synthesized and on the
  final netlist, with 99.1% coverage and the mutants' bars met
- the flow from RTL to GDS with the project's own hooks for pad ring,
  macros, power grid, scan, clock tree with macro clock taps, routing, and
  the seal ring and fill (`flow/gds_finish.sh`)
- sign-off checks that pass on the routed chip: design, bench, coverage,
  mutants, gatesim, size, structure, equiv, rtl, placement, macros, grid,
  antenna, parasitics, corners, power, ir, lvs, sdc, constrained,
  exceptions
- the project's own checks: scan shift through every chain, four-state
  simulation after reset, pad list, clock report and grid current density
  (results in `runs/route-1.rst`)
- the `capture` timing mode in the sign-off configuration, with the locked
  budget, and hold repair of `shift` and `capture` after the tree, a session
  a mode (`flow/hold_modes.tcl`)
- setup repair only at placement (`flow/place_setup_repair.tcl`), so hold
  is repaired once the tree is built, and wire parasitics fitted to
  sign-off's extraction for every stage's estimate (`runs/rc-1.rst`)

Open, each with its row and figure in `signoff/pending`:

- setup in `func` (window B read data, -1.535 ns) and the slew and
  capacitance limits on long nets, which the global-route repair did not
  see with its estimated parasitics
- hold of the video outputs against the forwarded clock, now designed in
  by `oc_video_delay` (0.12 ns of derived hold margin at fast and 0.15 ns
  of setup margin at slow) but not yet timed on a routed chip, and hold in
  `shift` and `capture` at inputs and chain heads against the core tree,
  repaired in run route-2 on estimated parasitics but not yet routed
- clock slew at the window tag flops, whose gated trees span up to 800 um,
  and 2.1 ns of skew inside `core_clk`
- the 72 signal pads' pins on TopMetal2: sign-off's layer check counts the
  bond pads as signal wiring (a `tool:` row), while
  `scripts/check_floorplan.tcl` finds no signal shape above Metal5
- DRC: 212 markers where the two line-buffer pairs stood 0.19 um apart;
  the macro placement now keeps pairs 2 um apart and its own check stops on
  macros closer than 1.8 um, but no routed run has confirmed the fix
- the A_CLK lead of one line-buffer macro (1.129 ns, outside the 0.5 to
  1.1 ns band of `scripts/clock_report.tcl`) and utilization of 55.77% on
  the routed chip against the floorplan check's 52% band
- the `capture` timing mode, which the locked limits now budget and
  sign-off times but has not yet run on a layout; run route-1 timed it with
  a script of the project, since removed, which missed hold by 4.038 ns at
  slow
- no routed run at SLOTS = 8: run route-2 routed globally with no
  overflow and stopped in the antenna repair on a net inside a video delay
  chain, which placement had spread between the raster and the pad. The
  video output flops and chains are now moved beside their pads after
  global placement, checked through legalization only
  (`runs/route-2.rst`). The slew and capacitance margins act only at the
  global-route repair, since at placement they took the ECO room past its
  50%.
- the core_clk trunk built by script (`flow/clock_trunk.tcl`,
  `flow/clock_balance.tcl`) and the repair stage on the routed database
  with extracted parasitics (`make route-repair`) are in the flow, but no
  full run has used them yet; the trunk's figures so far are on placement
  parasitics
- the ECO of the stale-packet filter: its patch in `eco/` and
  `make eco-rtl` exist, the review and the physical ECO do not

The merge's bounded proof (`formal/latency.sby`, outside sign-off and CI)
fails at step 20: after a path reset the slot of the packet still being
read can take a new packet, which the merge does not see until the old
reads end, so a loss that falls due meanwhile declares its number lost
while a window holds it (`runs/bench-1.rst`).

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

`make signoff` builds the chip to GDS with seal ring and fill, runs
`signoff run signoff/oystercatcher.toml` in full and then the project's own
checks (`make own-checks`). It takes about 75 minutes to GDS and about
an hour more for sign-off at eight threads, so it runs outside CI.

| Target | What it does |
|---|---|
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make final` | the flow's stages, each saving its database under `build/flow/` |
| `make gds` | the final GDS with seal ring and fill (`flow/gds_finish.sh`) |
| `make signoff` | GDS, the full sign-off and the project's own checks |
| `make own-checks` | scan shift, four-state simulation, pad list, clocks, capture timing, grid current density |
| `make handoff` | GDS, netlist, SPEF, constraints, LEF and a Liberty view for each corner in `build/handoff/` |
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
