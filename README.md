# Joaquinite-SHP

Joaquinite-SHP is a direction-adaptive luma sharpener for one camera pipe of an ISP. It takes two 10-bit pixels a cycle on an AXI4-Stream subset, keeps four lines in eight 256x128 SRAMs, finds the edge direction among eight orientations in each 5x5 window, filters along and across the edge, and adds the gained, cored and clamped detail back. Its configuration registers sit on a daisy-chained ring on a clock of their own and take effect at start of frame. The block is hardened on ASAP7 at 1.0 GHz as one flat macro.

<img src="runs/route.png" width="480" alt="Final layout of run 23: SRAM row along the north edge, datapath below it">

The picture is the final database of run 23 (commit da10e6d), drawn by `make picture`: cells coloured by kind over the eight SRAMs along the north edge. `make unit-picture` colours the same cells by unit ([runs/placement.rst](runs/placement.rst)).

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), and the system view (ring, reset order, update procedure) is in [doc/integration.rst](doc/integration.rst).

## Status

The head of `main` is signed off by run 23: `SHP_THREADS=14 make signoff` in one piece in an empty build folder at commit da10e6d, whose `signoff run` ended `SIGNOFF PASS shp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`, `record` included against run 22's record, with every project script passing on the same final database ([runs/signoff.rst](runs/signoff.rst), eleventh pass). `signoff run signoff/shp.toml --release` on run 23's build folder ended SIGNOFF PASS too. Since release 1.1 the scan shift constraints time `scan_en` from its 4.5 ns budget on each clock to the SE pin of every scan flip-flop and the test enable of every clock gate, at every corner, in the source constraints and in the hand-off SDC; release 1.1's shift constraints held `scan_en` at 1 and timed none of those paths. The ECO stage repairs hold on them. The worst `scan_en` path has +46.8 ps of hold at FF to an SE pin and +111.5 ps to a test enable, and more than 3.2 ns of setup at every corner (`make scan-enable-paths`). CI (`.ci/run`, fresh clone, empty HOME) passed at da10e6d in 837 s. The commits after da10e6d change documents, run records and the layout picture only.

Release 1.1 (commit 3e452fc, tag `release-1.1`), the first recovery pass after sign-off, is signed off by run 21: `SHP_THREADS=14 make signoff` in one piece in an empty build folder at commit 07871a8, whose `signoff run` ended `SIGNOFF PASS shp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`, `record` included, with every project script passing on the same final database ([runs/signoff.rst](runs/signoff.rst), tenth pass). `signoff run signoff/shp.toml --release` on run 21's build folder, after its make run had ended, applied the release bars and ended SIGNOFF PASS too. Every target of the release is met (table below). The commits after 07871a8 change documents, run records and pictures only, so run 21's figures stand for the release.

Release 1.0 (commit b20eeb8, tag `release-1.0`) keeps its section below and its figures. Run 18 rebuilt it from a clean checkout of that commit; it was not rebuilt again in this pass. The RTL is frozen (see below). `signoff/pending` is empty.

### Releases

| Release | Commit | Run | Sign-off | Placed cells | Power (outside SRAMs) | clk insertion / skew, tree stage and final |
|---|---|---|---|---|---|---|
| 1.0 | b20eeb8 | 17, at ee7c3a1 | `SIGNOFF PASS shp: 29 passed` | 53,074 | 66.9 mW (28.3 mW) | 319.7 / 53.5 ps, 337.5 / 77.1 ps |
| 1.1 | 3e452fc | 21, at 07871a8 | `SIGNOFF PASS shp: 29 passed` | 48,391 | 65.6 mW (27.0 mW) | 304.3 / 49.9 ps, 307.1 / 53.6 ps |
| main, no release | da10e6d | 23, at da10e6d | `SIGNOFF PASS shp: 29 passed` | 48,386 | 65.6 mW (27.0 mW) | 304.3 / 49.9 ps, 306.9 / 53.4 ps |

Run 20, at 6165530, laid out release 1.1's flow before its last change, in three parts rather than one piece; its figures are in the run records and in the Power table.

### Release 1.1 targets against release 1.0

| Target | Release 1.0 (run 17) | Release 1.1 (run 21) | Met |
|---|---|---|---|
| SIGNOFF PASS, every project script passing | pass | pass, every project script passed | yes |
| Placed cells without taps and fill, at most 51,500 | 53,074 (7,435.3 um2) | 48,391 (7,139.8 um2) | yes |
| Hold cells, at most 1,500, hold met at FF in both modes | 3,073 (1,910 on shift paths), +4.9 ps | 1,066 (246 on shift paths), +6.4 ps in both modes | yes |
| clk within 5 ps of the tree stage in insertion and in skew | +17.8 ps and +23.6 ps | +2.8 ps and +3.7 ps | yes |
| clk skew at most 70 ps | 77.1 ps | 53.6 ps | yes |
| No clock net split after the tree stage | 2 split | none split | yes |
| Power outside the SRAMs below 28.3 mW | 28.3 mW | 27.0 mW | yes |

Each clock figure is `scripts/clock_report.tcl` on the final database against the tree stage's own report, both at SS. Run 20 missed two of these targets: its clk tree came out 5.2 ps later and 6.7 ps wider than the tree stage's, and its ECO stage split one clock net ([runs/clock_tree.rst](runs/clock_tree.rst)).

### Power

Sign-off's power check at SS over the workload's window (15,359 ns of the `workload` run), by group. Leakage is counted inside the groups. The hold cells' share is `scripts/power_groups.py` on sign-off's per-instance report of the same run.

| Group | Release 1.0 (run 17) | Run 20 | Release 1.1 (run 21) | Moved by |
|---|---|---|---|---|
| Clock network | 8.51 mW | 7.67 mW | 7.66 mW | no dummy loads (1,075 clock cells at the tree stage against 1,544), double spacing on the clk wires, a lower balance window |
| Sequential | 6.37 mW | 6.35 mW | 6.35 mW | |
| Combinational | 13.41 mW | 13.07 mW | 13.03 mW | fewer placement buffers (global placement keeps none of its own), fewer hold cells |
| SRAMs (estimate) | 38.59 mW | 38.59 mW | 38.59 mW | |
| Total | 66.90 mW | 65.69 mW | 65.64 mW | |
| Outside the SRAMs | 28.30 mW | 27.09 mW | 27.04 mW | |
| Leakage | 2.07 mW | 2.12 mW | 2.12 mW | SLVT share 11.4% to 15.9% |
| Hold cells | 3,073 cells, 0.290 mW | 1,081 cells, 0.116 mW | 1,066 cells, 0.111 mW | hold margins set from measured errors |

### What changed for release 1.1

Each change was judged at the tree stage or global route in trial runs 19a to 19f and 21a to 21b before a full run ([runs/runs.rst](runs/runs.rst)), and each is a row of the design review (P1 to P5 in [doc/design_review.rst](doc/design_review.rst)).

- The routed clk tree of run 17 ran later than the tree stage's estimate because signal wires beside the clock wires added up to 25% of capacitance on nets that routed the same as in run 14. Every clk net now has double spacing on M4 to M7, with the estimate's capacitance refitted (0.117 fF/um). The tree builder adds no dummy loads, so every leaf net is balanced and can be split, and the balance window is 250 to 305 ps. The tree stage splits leaves over 27 um or 40 ps of sink slew ([runs/clock_tree.rst](runs/clock_tree.rst)).
- The tree stage moves every leaf buffer that stands more than 10 um from its registers' centre to that centre (35 in run 21). In run 20 a gated tree's leaf buffer stood 49.7 um from its four registers, and the ECO stage split that net for 71.2 ps of routed sink slew. With the move, the tree stage's largest clock sink slew fell from 42.3 to 21.0 ps, sign-off's clock slew from 36.5 to 21.2 ps, and the ECO stage split no clock net.
- Hold is repaired to 8 ps at the tree and global-route stages and at the ECO stage, margins derived in the specification from the measured errors of run 19a and run 17, against 15 ps before. Hold cells fell from 3,073 to 1,066.
- Global placement keeps none of its own buffering, which took 2,417 cells off the placed database (run 19c). A placement density of 0.50, tried to follow the specification's west-to-east strip, cost 10% of wire and about 45 ps of setup, so 0.62 stays and the specification describes the placement as it is ([runs/placement.rst](runs/placement.rst)).
- The global-route stage routes in full after its repair, since the incremental route stopped with GRT-0228 once the clk nets had double spacing. The ECO stage also swaps the driver of a net left over the slew limit one threshold faster.
- The README and the routing record say which stages repeat (P5).

### Open

- The routed clk tree follows the built one within the release's 5 ps, but single registers still move more: per register, run 21's final arrivals lay +0.9 ps from the tree stage's estimate on average, with 3.0 ps of spread and -18.5 to +12.7 ps of range at SS. The largest errors sit on branch nets with 16 loads and 40 to 60 ps of slew on the estimate, which routing makes slower still ([runs/clock_tree.rst](runs/clock_tree.rst)). Halving such nets (trial 21b) widened the tree at the stage and, routed in detail, cut the largest register error from +13.0 to +10.6 ps but raised the mean error from +0.3 to +2.2 ps and the spread from 2.6 to 3.7 ps, so it was not taken.
- The SRAM of slot 0 is clocked only 9.8 ps ahead of its launching registers (target about 40 ps), because no tree net near it is early enough, as in release 1.0 (26.5 ps). A tap reach of 150 um instead of 60 um brought it to 13.4 ps at the tree stage (trial 21c), still short, and is not in the flow.
- Clock nets are not routed ahead of the signal nets, and no guide keeps leaf nets off the SRAMs. The M4 to M7 range for clock nets binds the global route's guides only: in run 21, 9,481 um of the 19,083 um of routed clock wire lay on M2 and M3 (run 20: 9,882 of 19,341 um), most of it on leaf nets near their registers, and 51 um of it on the net from the SRAM of slot 0's own clock buffer.
- Four mutants survive and change no port for any legal input: the early-frame flag on the shadow width, which can only fire after the frame that took the update has already set EARLY_FRAME; an extra load of a slot-0 unpack register that the head word's line never selects; an end-of-line test on an empty queued entry, whose read position is then always word 0 while every line ends at word 2 or later; and repeated pushes of a row's line, which the next row's push overwrites before the reader can reach them. All four rest on reasoning and on random runs against the model, not on a proof, and no proof of them is held in this repository.
- The four-state simulation catches a reset synchronizer with its reset removed, but not a pipeline valid register whose reset is removed, since the long reset clears it anyway.
- The `rtl` check rests 8 of 5,862 registers on 64 random runs of 20,000 cycles rather than a proof.
- The `scan_en` tree is deep: the placement stage's repair for slew built it as chains of buffers, 51 deep on the worst setup path, 2.09 ns from the pin to its last SE pin at SS (run 23). It meets the shift mode's budget with more than 3.2 ns to spare, but a capture at the functional clock's period could not follow the last shift edge that closely, and the shift constraints do not time such a capture.
- The SRAM has a typical-only Liberty view, read at every corner with a derate, so the SRAM paths' timing, the SRAM clock offsets and the SRAM share of the power are estimates.

## Targets

All targets are at the slow corner (SS, 0.63 V, 100 C) with 5% OCV unless a row says otherwise. "signoff" figures are from the `signoff run` of each run, and the scripts' figures from the same database.

| Target | Limit | Release 1.0 (run 17) | Release 1.1 (run 21) | Main (run 23) | Source |
|---|---|---|---|---|---|
| Pixel clock, setup | 1.0 GHz | WNS +10.7 ps | WNS +10.3 ps | WNS +10.1 ps | signoff |
| Hold, every corner | met | +4.9 ps at FF | +6.4 ps at FF in both modes | +7.2 ps at FF in both modes | signoff |
| Ring clock, scan shift | 100 MHz each | shift setup +339.8 ps at SS; ring paths met | shift setup +331.0 ps at SS; ring paths met | shift setup +330.7 ps at SS; `scan_en` hold +46.8 ps at FF, setup over 3.2 ns | signoff |
| Clock uncertainty | 30 ps setup, 10 ps hold | in both modes' SDC | in both modes' SDC | in both modes' SDC | signoff sdc |
| I/O budgets | 400 ps in, 500 ps out, ring 4.5 ns | from the mean clock arrival; port skew 28.9 ps | port skew 18.5 ps | port skew 18.2 ps (func), 25.3 ps (shift, `scan_en` to every register) | signoff sdc, clocks |
| Pixel latency | constant, at most 21 cycles | 11 cycles on every beat | 11 cycles on every beat | 11 cycles on every beat | bench |
| Throughput | 1,920 cycles a 3,840-pixel line | 1,920 cycles | 1,920 cycles | 1,920 cycles | bench |
| Stage balance, stages 3 to 11 | 75% to 100% of the period | 82.0% to 92.2% on the final database | 82.6% to 93.1% on the final database | 82.7% to 93.1% on the final database | stage balance script |
| Clock insertion | at most 350 ps | 337.5 ps (clk), 224.0 ps (ring_clk) | 307.1 ps (clk), 215.8 ps (ring_clk) | 306.9 ps (clk), 214.7 ps (ring_clk) | clock report |
| Clock skew | at most 80 ps | 77.1 ps (clk), 56.0 ps (ring_clk) | 53.6 ps (clk), 28.7 ps (ring_clk) | 53.4 ps (clk), 28.3 ps (ring_clk) | clock report |
| Clock slew | at most 60 ps | 52.0 ps at TT (signoff's latency 276.2 ps, skew 72.3 ps) | 21.2 ps at TT (signoff's latency 261.7 ps, skew 48.4 ps) | 21.7 ps at TT (signoff's latency 261.4 ps, skew 48.3 ps) | signoff clocks |
| Outline | about 1.8:1 at 54%, die at most 34,100 um2 | core 242.352 x 133.920 um, 1.81:1, 53.9%; die 246.672 x 138.240 um (34,099.9 um2) | unchanged | unchanged | floorplan check, signoff goals |
| Pin sides | stream west, output east, ring and scan north | as planned, clk southmost on the west | unchanged | unchanged | floorplan check |
| Layers | signals M1 to M7, power M8 and M9 | signal wires up to M7 | signal wires up to M7 | signal wires up to M7 | routing-layer check, signoff routing |
| Static IR drop | 3% a rail, 2 mW an SRAM | 1.01% on VDD and 1.03% on VSS | 1.09% | 1.09% on VDD and 0.93% on VSS | signoff ir |
| SLVT share | at most 35% | 11.4% | 15.9% | 15.9% | SLVT share script |
| Size | about 50,000 placed cells | 53,074 placed standard cells without taps and fill (6.1% over the plan), 7,435.3 um2 | 48,391 placed standard cells without taps and fill (3.2% under the plan), 7,139.8 um2 | 48,386 placed standard cells without taps and fill, 7,139.6 um2 | signoff placement |
| Power | (no limit) | 66.9 mW at the workload, 38.6 mW of it in the SRAMs (estimate) | 65.6 mW at the workload, 38.6 mW of it in the SRAMs (estimate) | 65.6 mW at the workload, 38.6 mW of it in the SRAMs (estimate) | signoff power |

## Release 1.1

Release 1.1 is commit 3e452fc (tag `release-1.1`), whose parent a2ccf58 added this section. It is signed off by run 21, `SHP_THREADS=14 make signoff` in one piece in an empty build folder at commit 07871a8, from 23:03 to 00:48 on this machine, whose `signoff run` ended `SIGNOFF PASS shp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`. `runs/signoff.csv` was recorded from run 20's final database (commit f100ea7) before run 21, and run 21's `record` check passed against it. The commits after 07871a8 change documents, run records and pictures only.

Closed at release 1.1, from run 21 (figures against release 1.0's run 17):

- Every target of the release above, and every target of the requirements as at release 1.0 (Targets table).
- Placed standard cells 48,391 (7,139.8 um2) against 53,074; hold cells 782 at the tree stage, 938 on the routed database and 1,066 on the final database (178, 223 and 246 on scan shift paths) against 2,398, 2,683 and 3,073; hold met at FF in both modes (+6.4 ps).
- The clk tree on the final database 2.8 ps later and 3.7 ps wider than the tree stage built it (307.1 / 53.6 ps against 304.3 / 49.9 ps), against 17.8 and 23.6 ps in release 1.0; no clock net split after the tree stage.
- Power at the workload 65.6 mW, 27.0 mW of it outside the SRAMs against 28.3 mW, split by group above.
- `make views` wrote every hand-off view from run 21's final database and read each back; the project scripts all passed on it (clock report, stage balance, floorplan, routing layers, SLVT share 15.9%, scan shift through all eight chains, four-state simulation).
- Design review P1 to P5 ([doc/design_review.rst](doc/design_review.rst)), with the run that covers each.
- CI (`.ci/run`, which calls `make ci`) passed at a2ccf58, whose flow, scripts and constraints are those of 07871a8, in 1,003 s on this machine, in a fresh clone with an empty HOME.
- The integration notes ([doc/integration.rst](doc/integration.rst)) give run 21's power, static drop, clock and port-timing figures from its hand-off views.

## Release 1.0

Release 1.0 is commit b20eeb8 (tag `release-1.0`), which added this section. It is signed off by run 17, `SHP_THREADS=14 make signoff` in one piece in an empty build folder at commit ee7c3a1, whose `signoff run` ended `SIGNOFF PASS shp: 29 passed`, with every project script passing on the same final database ([runs/signoff.rst](runs/signoff.rst)). The commits after ee7c3a1 change documents, run records and the layout picture, and no flow, script, constraint or RTL input, so run 17's figures stand for the release. `signoff run signoff/shp.toml --release` on run 17's build folder, after its make run had ended, applied the release bars and also ended `SIGNOFF PASS shp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`.

The hand-off views, which `make views` writes from the final database and which are not committed: the GDS, an abstract LEF with the supply pins on M9, the scan-inserted netlist, the SPEF, the SDC of the `func` and `shift` modes, and a Liberty model for SS, TT and FF, each corner written in a session of its own. In run 17 each view was read back in a fresh session (OpenROAD for the LEF and netlist, OpenSTA for the Liberty models and SDC with the SPEF, KLayout for the GDS), and the models' port timing was set against the budgets ([doc/integration.rst](doc/integration.rst)). What stays open is listed under Status.

Closed at release 1.0, from run 17:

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

## Build and test

The project needs these tools on the PATH: `signoff` (the sign-off command, required for every check of the design, whose SDC helper `/opt/signoff/sdc.tcl` the constraints source), Yosys with `read_slang`, OpenROAD, OpenSTA (`sta`, for the read-back of the views), Verilator, Icarus Verilog, and KLayout's Python module under `$PYTHON_EXE`. `$FLOW_HOME` must point at OpenROAD-flow-scripts with its asap7 platform, whose cell and fakeram views the flow reads in place.

The test command is:

    make ci

It runs the sign-off checks of the sources (lock, design, bench, coverage, mutants), compares the generated kernel tables and test cases with their generators, runs the flow through global placement with the constraint check and the floorplan check, stitches the scan chains and runs `signoff run --early` and the scan shift on the stitched database, and runs the four-state reset simulation. It took 837 s at commit da10e6d on this machine, through `.ci/run` in a fresh clone with an empty HOME, and passed (1,003 s at the release 1.1 parent a2ccf58, 793 s at the release 1.0 commit b20eeb8). The commits after da10e6d change documents, run records and the layout picture only. `.ci/run` installs what is missing and calls it.

Other targets:

| Target | What it does |
|---|---|
| `make route`, `make final` | Layout from synthesis to the routed database and the GDS, one stage a checkpoint under `build/` |
| `make signoff` | Everything from a clean build to GDS, `signoff run`, the hand-off views and the project's own checks, each step run even after another fails |
| `make views` | Abstract LEF, netlist, SPEF, SDC per mode and Liberty for SS, TT and FF, each read back in a fresh session, and the models' port timing against the budgets |
| `make picture PICTURE_DB=...` | A PNG of a database |
| `make unit-picture PICTURE_DB=...` | A PNG of a database with each cell coloured by its unit |
| `make scan-enable-paths` | Every path from `scan_en` to an SE pin or a clock gate's test enable under the shift constraints, at SS, TT and FF on sign-off's extraction, with the worst of each kind in full (`build/checks/scan_enable_*.txt`); it fails where such a pin has no path |
| `make clock-report`, `stage-balance-final`, `check-floorplan-final`, `vt-share`, `check-layers`, `scan-sim`, `xprop` | The project's own checks of the targets that `signoff` does not measure |

The flow runs each stage at 8 threads unless `SHP_THREADS` names another count. Every stage up to global routing repeats exactly: runs at 4, 8 and 14 threads gave the same figures (runs 13a, 16 and 17), and run 18 repeated run 17 to global routing from a clean checkout. Detailed routing did not repeat at a fixed count across machines: runs 17 and 18, both at 14 threads from the same commit on two machines, ended detailed routing at -1.1 and -4.0 ps of setup, and their final databases differ by 17 cells and 1.6 ps of final setup ([runs/signoff.rst](runs/signoff.rst), eighth pass). Run 20's ECO stage, run twice from one routed database at 14 threads on this machine, repeated its reroute exactly ([runs/routing.rst](runs/routing.rst)). From detailed routing on, the `record` check's 2% tolerance against `runs/signoff.csv` is the measure of how closely two runs agree.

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
| `signoff/` | Sign-off configuration, the locked limits and the open items; `shp_undershoot.limits.toml` is a locked copy of the same limits for an undershoot ECO level, which this repository does not build |
| `designs/` | The design's description for the flow and `signoff` (top, files, clocks, bench) |
| `.ci/` | The CI entry point, which installs what is missing and runs `make ci` |
| `runs/` | Runs table and records with pictures and report excerpts |
