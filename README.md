# Oystercatcher-IPG

Oystercatcher-IPG is a full chip in IHP SG13G2 that receives one ST 2110-20
HD video stream twice, over two redundant networks, merges the two copies by
sequence number as ST 2022-7 describes, and drives 20-bit parallel video
(1080i59.94, 1080p29.97 or 720p59.94, 4:2:2 10-bit) to an SDI serializer.
Registers are reached over SPI. The core runs at 103 MHz, with eight
1024x64 window SRAMs, four 1024x32 two-port line-buffer SRAMs and 92 pads.

![placed chip](doc/images/placed.png)

## Targets and results

Figures come from run place-4 of `runs/runs.rst`, made at commit 3caa96d
with `make place` and `make placed-timing`, and from the testbench at the
same commit. Setup and hold are placement estimates with ideal clocks; the
chip has not been through clock tree, routing or sign-off yet.

| Target (specification) | Measured | Source | Status |
|---|---|---|---|
| core clock 103 MHz (9.708 ns) at slow, 1.08 V, 125 C, 5% OCV, 3% uncertainty | placed worst slack -0.268 ns in `func` (TNS -2.4 ns) | place-4 | within 5% of the period (-0.49 ns) at placement; not signed off |
| hold 50 ps, also at fast | placed worst hold -0.051 ns, before clock tree and hold repair | place-4 | not signed off |
| about 31,000 cells (ceiling 62,000) | 39,536 logic cells at synthesis (buffers and ties aside), SLOTS = 16 | `make cells` | open: see below |
| core utilization 52% | 52.86% after placement and setup repair | place-4 | met at placement |
| window read to line-buffer write at most 7 core cycles | 6 cycles, 7 for the tail bytes of a packet's last window word | RTL assertion in `oc_core`, every bench run | met |
| drain at least 950 words per 1000 core cycles with a backlog | 996 | bench `+test=workload` | met |
| eight scan chains on the shared pins, balanced | 8 chains of 1,152 to 1,153 (0.09% apart) flops | place-4, `scripts/check_floorplan.tcl` | met at placement |
| receive strip below 50% density for the ECO | 42.8% in the receive strip, 45.3% at most in the channel mouths | place-4 | met at placement |
| static IR drop 3% per rail, grid within DC EM limits | not run | | open |
| DRC and LVS clean, seal ring and fill | not run | | open |


## What is closed and what is open

Closed at commit 3caa96d:

- the specification (`doc/specification.rst`, `doc/interface.rst`) with the
  floorplan, clocking and budgets derived, and the review table
  (`doc/design_review.rst`)
- the merge's protocol models (`make model`), clean, with their
  counterexamples turned into bench cases
- the whole RTL at full size, with the 12 SRAMs and 92 pads
- the Python reference model and the testbench: all 8 runs pass through
  `signoff run --only lock,design,bench` (under 30 s of simulation)
- the flow through placement and setup repair, with the pad ring, macro
  columns, power grid, strip regions and scan chains, and `signoff run
  --early` passing on the placed database
- CI (`.ci/run`, `make ci`)

Open, each with its row in `signoff/pending` where sign-off judges it:

- mutants: the mutants' baseline run fails on the RTL as Yosys reads it,
  so no mutant is judged yet
- `SLOTS`: at 16 slots synthesis gives 39,536 logic cells; a trial at 8
  slots gave 34,303, nearer the planned 31,000, but its `frame_pulse` run
  showed 15 errors that are not yet explained, so the chip stays at 16
- the `capture` timing mode of the specification: the locked limits give
  it no clock or port budget, so sign-off cannot time it, and the project's
  own check is not written yet
- coverage, gate-level simulation, equivalence, crossings on the final
  netlist, clock tree, routing, power, IR drop, DRC, LVS, seal ring and fill:
  not run yet, so the chip is not signed off


## Building and testing

The project needs the installed OpenROAD-flow-scripts (`$FLOW_HOME`), the
IHP SG13G2 kit (`$PDK_ROOT/ihp-sg13g2`), Yosys with read_slang, OpenROAD,
Verilator and the `signoff` command, which is the project's sign-off: only
its SIGNOFF PASS counts as signed off. `make model` also needs rumur (the
Debian package).

The test command, which CI runs through `.ci/run`:

    make ci

It runs the testbench and the mutants through `signoff run --only
lock,design,bench,mutants`, the flow through placement and setup repair,
the placed timing figures in both modes, `signoff run --early` on the placed
database, and the floorplan check (`scripts/check_floorplan.tcl`).

| Target | What it does |
|---|---|
| `make synth`, `make floorplan`, `make place` | the flow's stages, each saving its database under `build/flow/` |
| `make cells` | cells per instance of the synthesized netlist |
| `make model` | the merge's protocol models (rumur), outside CI |
| `make bench` | testbench and mutants through `signoff` |
| `make placed-timing` | setup at the slow corner and hold at the fast one, placement parasitics |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | utilization, keep-outs, pad sides, macro pairs, scan chains, layers |
| `make images` | pictures of the floorplan and placement |

`build/` may be a link to a folder elsewhere. Stages rerun when the content
of their inputs changes.

## Documents

- `doc/specification.rst`: units, clocks, crossings, pipeline, budgets, floorplan and clock trees
- `doc/interface.rst`: ports, pads in ball-side order, packet and video formats, registers, resets
- `doc/protocol_model.rst`: the merge's protocol models and the rules they settled
- `doc/design_review.rst`: the review table
- `runs/`: the run table and the records of runs that decided something
