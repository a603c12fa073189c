# Joaquinite-SHP

Joaquinite-SHP is a direction-adaptive luma sharpener for one camera pipe of an ISP. It takes two 10-bit pixels a cycle on an AXI4-Stream subset, keeps four lines in eight 256x128 SRAMs, finds the edge direction among eight orientations in each 5x5 window, filters along and across the edge, and adds the gained, cored and clamped detail back. Its configuration registers sit on a daisy-chained ring on a clock of their own and take effect at start of frame. The block is hardened on ASAP7 at 1.0 GHz as one flat macro.

<img src="runs/route.png" width="480" alt="Final layout of run 17: SRAM row along the north edge, datapath strip below it">

The picture is the final database of run 17, drawn by `make picture`: cells coloured by kind over the eight SRAMs along the north edge.

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), and the system view (ring, reset order, update procedure) is in [doc/integration.rst](doc/integration.rst).

## Status

The figures below are from run 17, `SHP_THREADS=14 make signoff` in one piece in an empty build folder at commit ee7c3a1 ([runs/signoff.rst](runs/signoff.rst), seventh full pass). Its `signoff run` ended **SIGNOFF PASS** (`SIGNOFF PASS shp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`), and every project script passed on its final database. No stage was rerun by hand, and the commits after ee7c3a1 change documents, run records and the layout picture only. The RTL is frozen (see below). `signoff/pending` is empty.

Closed:

- Specification, interface, integration notes and design review, with the test or run that covers each finding (R1 to R13, S1 to S4, and C1 to C6 for the closure of the layout).
- Bit-exact reference model, RTL and self-checking testbench: 11 runs, latency 11 cycles on every beat, 1,920 cycles a 3,840-pixel line, 98.9% of lines and 98.6% of branches, 27 of 30 mutants caught (19 of 20 control mutants). The bench also passes on the synthesized and the final netlist.
- Flow from synthesis to GDS at 1.0 GHz, one script a stage, with the floorplan, scan replacement and stitching, power grid, clock tree, routing and ECO stages written for this design. Detailed routing ends with 0 markers and no antenna violation, also after the ECO stage routes every net again. The ECO stage then moves the cells of the paths below a 10 ps setup margin one threshold faster, which keeps every wire (nine cells in run 17).
- `signoff` passes every check that applies: lock, size, structure, design, equiv, bench, coverage, placement, grid, macros, crossings, mutants, gatesim, lvs, parasitics, electrical, corners, slack, power, constrained, clocks, exceptions, sdc, routing, rtl, drc, ir, goals and record.
- Timing at 1.0 GHz in both modes at every corner: setup +10.7 ps at SS, hold +4.9 ps at FF, shift setup +339.8 ps.
- Clock distribution: `clk` 337.5 ps of insertion and 77.1 ps of flip-flop skew, `ring_clk` 224.0 ps and 56.0 ps (limits 350 and 80), from the clock report on run 17's final database ([runs/clock_tree.rst](runs/clock_tree.rst)).
- Scan chains ordered by clock-tree leaf in the tree stage: 3,073 hold cells (1,910 on shift paths) on the final database against 3,960 in run 12 ([runs/signoff.rst](runs/signoff.rst)).
- ORIENTATIONS stays at 8, decided on tree-stage layouts of 6 and 8 with the same scripts ([runs/orientations.rst](runs/orientations.rst)).
- Power grid: static drop 1.01% on VDD and 1.03% on VSS (limit 3%) and no DRC marker ([runs/power_grid.rst](runs/power_grid.rst)).
- `rtl`: the final netlist matches the RTL register by register (5,854 proved, 8 on random runs).
- Hand-off views written from the final database and each read back in a fresh OpenROAD, OpenSTA or KLayout session: GDS, abstract LEF with the supply pins on M9, scan-inserted netlist, SPEF, SDC for both modes and a Liberty model for SS, TT and FF, each corner in a session of its own. The port timing of each model is set against the budgets in [doc/integration.rst](doc/integration.rst).
- The project's own checks on the final database: clock report, scan shift through all eight chains on the final netlist, stage balance (82.0% to 92.2%), floorplan and routing layers, SLVT share (11.4%), and the four-state reset simulation.
- CI (`.ci/run`, which calls `make ci`) passed at the release commit b20eeb8 in 793 s on this machine, in a fresh clone with an empty HOME, and at 47baa12 in 653 s.

Open:

- The ECO stage still splits clock nets: two in runs 16 and 17 (seven in runs 14 and 15, before the scan restitch kept the tree builder's dummy loads). One is the packing registers' net, 13.7 um wide, for a sink over 55 ps of slew at SS; the other a stage-8 leaf 30.0 um wide. The ECO stage times the nets it splits without their new wire, with the hold margin to cover it ([runs/clock_tree.rst](runs/clock_tree.rst)).
- The routed clk tree of run 17 came out later and wider than the tree stage's estimate: 337.5 ps of insertion and 77.1 ps of skew on the final database, against 319.7 ps and 53.5 ps at the tree stage, where runs 14 and 15 matched within 1.4 ps (320.9 against 319.5 ps). The latest register is a line-buffer hold register in both runs. Both figures pass their limits (350 and 80 ps), with 2.9 ps to spare on skew. The cause is not yet traced; runs 16 and 17 differ from run 15 in the tree builder's dummy loads, which the scan restitch now keeps, and in the two clock nets that the ECO stage splits.
- Clock nets are not routed ahead of the signal nets, and no guide keeps leaf nets off the SRAMs.
- 1,910 of the final database's hold cells sit on scan shift paths, most of them between registers of one leaf, whose hold slack before repair (about 13.5 ps at FF) falls under the repair's 15 ps margin.
- Four mutants survive and change no port for any legal input: the early-frame flag on the shadow width, which can only fire after the frame that took the update has already set EARLY_FRAME; an extra load of a slot-0 unpack register that the head word's line never selects; an end-of-line test on an empty queued entry, whose read position is then always word 0 while every line ends at word 2 or later; and repeated pushes of a row's line, which the next row's push overwrites before the reader can reach them. All four rest on reasoning and on random runs against the model, not on a proof, and no proof of them is held in this repository.
- The four-state simulation catches a reset synchronizer with its reset removed, but not a pipeline valid register whose reset is removed, since the long reset clears it anyway.
- The `rtl` check rests 8 of 5,862 registers on 64 random runs of 20,000 cycles rather than a proof.
- The SRAM has a typical-only Liberty view, read at every corner with a derate, so the SRAM paths' timing, the SRAM clock offsets and the SRAM share of the power are estimates.

## Targets

All targets are at the slow corner (SS, 0.63 V, 100 C) with 5% OCV unless a row says otherwise. "signoff" figures are from the `signoff run` of run 17, and the scripts' figures from the same database.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Pixel clock, setup | 1.0 GHz | WNS +10.7 ps | signoff |
| Hold, every corner | met | +4.9 ps at FF | signoff |
| Ring clock, scan shift | 100 MHz each | shift setup +339.8 ps at SS; ring paths met | signoff |
| Clock uncertainty | 30 ps setup, 10 ps hold | in both modes' SDC | signoff sdc |
| I/O budgets | 400 ps in, 500 ps out, ring 4.5 ns | from the mean clock arrival; port skew 28.9 ps | signoff sdc, clocks |
| Pixel latency | constant, at most 21 cycles | 11 cycles on every beat | bench |
| Throughput | 1,920 cycles a 3,840-pixel line | 1,920 cycles | bench |
| Stage balance, stages 3 to 11 | 75% to 100% of the period | 82.0% to 92.2% on the final database | stage balance script |
| Clock insertion | at most 350 ps | 337.5 ps (clk), 224.0 ps (ring_clk) | clock report |
| Clock skew | at most 80 ps | 77.1 ps (clk), 56.0 ps (ring_clk) | clock report |
| Clock slew | at most 60 ps | 52.0 ps at TT (signoff's latency 276.2 ps, skew 72.3 ps) | signoff clocks |
| Outline | about 1.8:1 at 54%, die at most 34,100 um2 | core 242.352 x 133.920 um, 1.81:1, 53.9%; die 246.672 x 138.240 um (34,099.9 um2) | floorplan check, signoff goals |
| Pin sides | stream west, output east, ring and scan north | as planned, clk southmost on the west | floorplan check |
| Layers | signals M1 to M7, power M8 and M9 | signal wires up to M7 | routing-layer check, signoff routing |
| Static IR drop | 3% a rail, 2 mW an SRAM | 1.01% on VDD and 1.03% on VSS | signoff ir |
| SLVT share | at most 35% | 11.4% | SLVT share script |
| Size | about 50,000 placed cells | 53,074 placed standard cells without taps and fill (6.1% over the plan), 7,435.3 um2 | signoff placement |
| Power | (no limit) | 66.9 mW at the workload, 38.6 mW of it in the SRAMs (estimate) | signoff power |

## Release 1.0

Release 1.0 is commit b20eeb8 (tag `release-1.0`), which added this section. It is signed off by run 17, `SHP_THREADS=14 make signoff` in one piece in an empty build folder at commit ee7c3a1, whose `signoff run` ended `SIGNOFF PASS shp: 29 passed`, with every project script passing on the same final database ([runs/signoff.rst](runs/signoff.rst)). The commits after ee7c3a1 change documents, run records and the layout picture, and no flow, script, constraint or RTL input, so run 17's figures stand for the release. `signoff run signoff/shp.toml --release` on run 17's build folder, after its make run had ended, applied the release bars and also ended `SIGNOFF PASS shp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`.

The hand-off views, which `make views` writes from the final database and which are not committed: the GDS, an abstract LEF with the supply pins on M9, the scan-inserted netlist, the SPEF, the SDC of the `func` and `shift` modes, and a Liberty model for SS, TT and FF, each corner written in a session of its own. In run 17 each view was read back in a fresh session (OpenROAD for the LEF and netlist, OpenSTA for the Liberty models and SDC with the SPEF, KLayout for the GDS), and the models' port timing was set against the budgets ([doc/integration.rst](doc/integration.rst)). What stays open is listed under Status.

## Build and test

The project needs these tools on the PATH: `signoff` (the sign-off command, required for every check of the design, whose SDC helper `/opt/signoff/sdc.tcl` the constraints source), Yosys with `read_slang`, OpenROAD, OpenSTA (`sta`, for the read-back of the views), Verilator, Icarus Verilog, and KLayout's Python module under `$PYTHON_EXE`. `$FLOW_HOME` must point at OpenROAD-flow-scripts with its asap7 platform, whose cell and fakeram views the flow reads in place.

The test command is:

    make ci

It runs the sign-off checks of the sources (lock, design, bench, coverage, mutants), compares the generated kernel tables and test cases with their generators, runs the flow through global placement with the constraint check and the floorplan check, stitches the scan chains and runs `signoff run --early` and the scan shift on the stitched database, and runs the four-state reset simulation. It took 793 s at commit b20eeb8 on this machine. `.ci/run` installs what is missing and calls it.

Other targets:

| Target | What it does |
|---|---|
| `make route`, `make final` | Layout from synthesis to the routed database and the GDS, one stage a checkpoint under `build/` |
| `make signoff` | Everything from a clean build to GDS, `signoff run`, the hand-off views and the project's own checks, each step run even after another fails |
| `make views` | Abstract LEF, netlist, SPEF, SDC per mode and Liberty for SS, TT and FF, each read back in a fresh session, and the models' port timing against the budgets |
| `make picture PICTURE_DB=...` | A PNG of a database |
| `make clock-report`, `stage-balance-final`, `check-floorplan-final`, `vt-share`, `check-layers`, `scan-sim`, `xprop` | The project's own checks of the targets that `signoff` does not measure |

The flow runs each stage at 8 threads unless `SHP_THREADS` names another count. Every stage up to global routing repeats exactly: runs at 4, 8 and 14 threads gave the same figures (runs 13a, 16 and 17), and run 18 repeated run 17 to global routing from a clean checkout. Detailed routing does not repeat, not even at a fixed count: runs 17 and 18, both at 14 threads from the same commit, ended detailed routing at -1.1 and -4.0 ps of setup, and their final databases differ by 17 cells and 1.6 ps of final setup ([runs/signoff.rst](runs/signoff.rst), eighth pass). From detailed routing on, the `record` check's 2% tolerance against `runs/signoff.csv` is the measure of how closely two runs agree.

`build/` is a scratch folder. Each stage is redone when the content of an input that its stamp lists changes. The stamps do not list the scan-port SDC (except the ECO stage's), the kit's RC settings or the sign-off command's SDC helper, so run `make clean` after changing one of those.

## RTL freeze

The RTL is frozen from commit 5403eae on. A later RTL change needs a reason from a report, a review finding or a failing test, and its commit names it. The figures for the outline, from the floorplan stage of the frozen RTL:

| Item | Value |
|---|---|
| Standard cells after synthesis | 44,092 cells, 5,846.2 um2 |
| Standard cells after scan replacement (5,789 flip-flops) | 6,268.2 um2 |
| SRAMs (8 x fakeram_256x128) | 11,235.8 um2 |
| Core at 54% and 1.8:1, on whole rows and sites | 242.352 x 133.920 um, 53.9% |
| Die, 2.16 um margin | 246.672 x 138.240 um (34,100.0 um2) |

The derivation is in the floorplan section of the specification.

One RTL change followed the freeze. Commit af1966a gives the constant bits of the stage 3 responses and the stage 7 filter sums no flop, because the sign-off `rtl` check reported 272 registers whose next state differed from the RTL where synthesis had removed flops with a constant input of 1 ([runs/signoff.rst](runs/signoff.rst)). Synthesis then gave 44,040 cells against 44,009, with the same flip-flops, and the outline above stands.

## Repository

| Folder | Contents |
|---|---|
| `doc/` | Specification, interface, integration notes, design review |
| `model/` | Reference model, kernel and tap tables (generator of `rtl/shp_tables_pkg.sv`), case generator |
| `rtl/`, `tb/`, `tests/` | RTL, testbench, generated test cases, scan shift and four-state simulations |
| `constraints/` | SDC by mode: `func` (with the scan ports in a second file) and `shift` |
| `flow/`, `scripts/` | Flow stages and the project's own checks |
| `signoff/` | Sign-off configuration, the locked limits and the open items |
| `designs/` | The design's description for the flow and `signoff` (top, files, clocks, bench) |
| `.ci/` | The CI entry point, which installs what is missing and runs `make ci` |
| `runs/` | Runs table and records with pictures and report excerpts |
