# Joaquinite-SHP

Joaquinite-SHP is a direction-adaptive luma sharpener for one camera pipe of an ISP. It takes two 10-bit pixels a cycle on an AXI4-Stream subset, keeps four lines in eight 256x128 SRAMs, finds the edge direction among eight orientations in each 5x5 window, filters along and across the edge, and adds the gained, cored and clamped detail back. Its configuration registers sit on a daisy-chained ring on a clock of their own and take effect at start of frame. The block is hardened on ASAP7 at 1.0 GHz as one flat macro.

<img src="runs/route.png" width="480" alt="Routed layout: SRAM row along the north edge, datapath strip below it">

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), and the system view (ring, reset order, update procedure) is in [doc/integration.rst](doc/integration.rst).

## Status

The figures below are from commit 5333ee2, whose flow and RTL built the final database, and the runs recorded in [runs/](runs/runs.rst), the last of them run 12, the third full pass to GDS ([runs/signoff.rst](runs/signoff.rst)). The RTL is frozen (see below). A whole `signoff run signoff/shp.toml` on the final database ends in **SIGNOFF PASS**, with 28 checks passed and frozen, antenna, rebuilt, levels, faults and record not applicable (29 passed, record included, in the run that `make signoff` made). Every target of the specification that `signoff` does not measure passes the project's own scripts, the clock insertion delay and skew included. ORIENTATIONS is the one item that stands open in `signoff/pending`.

Closed:

- Specification, interface, integration notes and design review, with the test or run that covers each review finding (R1 to R13 and S1 to S4).
- Bit-exact reference model, RTL and self-checking testbench: 11 runs, latency 11 cycles on every beat, 1,920 cycles a 3,840-pixel line, 98.9% of lines and 98.6% of branches, 27 of 30 mutants caught (19 of 20 control mutants). The bench also passes on the synthesized and the final netlist.
- Flow from synthesis to GDS at 1.0 GHz, one script a stage, with the floorplan, scan replacement and stitching, power grid, clock tree, routing and ECO stages written for this design. In run 12, `make signoff` rebuilt every stage from synthesis to the GDS in an empty build folder at commit 7b4412b; the ECO stage and the steps after it then ran again under `make` in the same folder at 5333ee2 ([runs/signoff.rst](runs/signoff.rst)). Detailed routing ends with 0 markers and no antenna violation, also after the ECO stage routes every net again.
- `signoff` passes lock, design, bench, coverage, mutants, gatesim, size, structure, equiv, rtl, crossings, placement, macros, grid, routing, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions and goals.
- Timing at 1.0 GHz in both modes at every corner: setup +6.7 ps at SS, hold +9.4 ps at FF, after the ECO stage split two clock nets with slow sinks, repaired and routed every net again ([runs/signoff.rst](runs/signoff.rst)).
- Clock distribution: `clk` 315.4 ps of insertion and 61.8 ps of flip-flop skew, `ring_clk` 229.6 ps and 51.0 ps (limits 350 and 80), with the SRAMs clocked 28.9 to 51.8 ps ahead of their launching registers. The tree stage balances each clock gate's and each ungated leaf's registers into a window, and clock nets are routed on M4 to M7 ([runs/clock_tree.rst](runs/clock_tree.rst)).
- Power grid: static drop 1.04% on VDD and 1.03% on VSS (limit 3%) and no DRC marker, after the M8 mesh moved between the M6 strap pairs ([runs/power_grid.rst](runs/power_grid.rst)).
- `rtl`: the final netlist matches the RTL register by register (5,854 proved, 8 on random runs), after flops with a constant input of 1 left the RTL ([runs/signoff.rst](runs/signoff.rst)).
- Hand-off views written from the final database: abstract LEF with the supply pins on M9, netlist, SPEF, SDC for both modes and a Liberty model per corner, each corner in a session of its own.
- The project's own checks on the final database: clock report, scan shift through all eight chains on the final netlist, stage balance (82.6% to 92.1%), floorplan and routing layers, SLVT share (11.6%), and the four-state reset simulation.
- CI (`make ci`) passes at commit 5333ee2 in 643 s on this machine, in an empty build folder (run at low priority beside a routing job).

Open:

- `make signoff` has not run in one piece at the final commit: its run at 7b4412b rebuilt every stage in an empty folder and failed sign-off on clock slew, and the ECO stage and the later steps ran again at 5333ee2 in the same folder.
- The clock tree is balanced on the tree stage's M5 wire estimate, which routing on M4 to M7 beat by 22 ps in run 12; the leaf nets routed there can wander (88 um of wire on a net 13.7 um wide), which the ECO stage meets by splitting them; and the ECO stage times the nets it splits without their new wire, with the hold margin to cover it ([runs/clock_tree.rst](runs/clock_tree.rst)).
- ORIENTATIONS stays at 8 (in `signoff/pending`), although 6 would bring the final cell count nearer 50,000 ([runs/orientations.rst](runs/orientations.rst)).
- Four mutants survive and change no port for any legal input: the early-frame flag on the shadow width, which can only fire after the frame that took the update has already set EARLY_FRAME (an argument from the update sequence: no proof of it is held or run in this repository); an extra load of a slot-0 unpack register that the head word's line never selects; an end-of-line test on an empty queued entry, whose read position is then always word 0 while every line ends at word 2 or later; and repeated pushes of a row's line, which the next row's push overwrites before the reader can reach them. All four rest on reasoning and on random runs against the model, not on a proof.
- The four-state simulation catches a reset synchronizer with its reset removed, but not a pipeline valid register whose reset is removed, since the long reset clears it anyway.
- The `rtl` check rests 8 of 5,862 registers on 64 random runs of 20,000 cycles rather than a proof.

## Targets

All targets are at the slow corner (SS, 0.63 V, 100 C) with 5% OCV unless a row says otherwise. "signoff" figures are from the last whole sign-off run of [runs/signoff.rst](runs/signoff.rst), on the final database of run 12 (ECO stage of 5333ee2), and the scripts' figures from the same database.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Pixel clock, setup | 1.0 GHz | WNS +6.7 ps (routed +1.0 ps, repaired by the ECO stage) | signoff |
| Hold, every corner | met | +9.4 ps at FF | signoff |
| Ring clock, scan shift | 100 MHz each | shift setup +215.1 ps at SS; ring paths met | signoff |
| Clock uncertainty | 30 ps setup, 10 ps hold | in both modes' SDC | signoff sdc |
| I/O budgets | 400 ps in, 500 ps out, ring 4.5 ns | from the mean clock arrival; port skew 24.6 ps | signoff sdc, clocks |
| Pixel latency | constant, at most 21 cycles | 11 cycles on every beat | bench |
| Throughput | 1,920 cycles a 3,840-pixel line | 1,920 cycles | bench |
| Stage balance, stages 3 to 11 | 75% to 100% of the period | 82.6% to 92.1% on the final database | stage balance script |
| Clock insertion | at most 350 ps | 315.4 ps (clk), 229.6 ps (ring_clk) | clock report |
| Clock skew | at most 80 ps | 61.8 ps (clk), 51.0 ps (ring_clk) | clock report |
| Outline | about 1.8:1 at 54% | core 242.352 x 133.920 um, 1.81:1, 53.9%; die 246.672 x 138.240 um | floorplan check |
| Pin sides | stream west, output east, ring and scan north | as planned, clk southmost on the west | floorplan check |
| Layers | signals M1 to M7, power M8 and M9 | signal wires up to M7 | routing-layer check, signoff routing |
| Static IR drop | 3% a rail, 2 mW an SRAM | 1.04% VDD, 1.03% VSS | signoff ir |
| SLVT share | at most 35% | 11.6% | SLVT share script |
| Size | about 50,000 cells | 54,005 cells without taps and fill, 7,536.8 um2 | signoff placement |

## Build and test

The project needs these tools on the PATH: `signoff` (the sign-off command, required for every check of the design), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, and KLayout's Python module under `$PYTHON_EXE`. `$FLOW_HOME` must point at OpenROAD-flow-scripts with its asap7 platform, whose cell and fakeram views the flow reads in place.

The test command is:

    make ci

It runs the sign-off checks of the sources (lock, design, bench, coverage, mutants), compares the generated kernel tables and test cases with their generators, runs the flow through global placement with the constraint check, `signoff run --early` and the floorplan check, stitches and shifts the scan chains, and runs the four-state reset simulation. It takes about 10 to 15 minutes. `.ci/run` installs what is missing and calls it.

Other targets:

| Target | What it does |
|---|---|
| `make route`, `make final` | Layout from synthesis to the routed database and the GDS, one stage a checkpoint under `build/` |
| `make signoff` | Everything from a clean build to GDS, the hand-off views, `signoff run`, and the project's own checks |
| `make views` | Abstract LEF, netlist, SPEF, SDC per mode and Liberty per corner |
| `make picture PICTURE_DB=...` | A PNG of a database |
| `make clock-report`, `stage-balance-final`, `check-floorplan-final`, `vt-share`, `check-layers`, `scan-sim`, `xprop` | The project's own checks of the targets that `signoff` does not measure |

`build/` is a scratch folder, and every stage is redone when the content of its inputs changes.

## RTL freeze

The RTL is frozen from this landing on. A later RTL change needs a reason from a report, a review finding or a failing test, and its commit names it. The figures for the outline, from the floorplan stage of the frozen RTL:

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
| `runs/` | Runs table and records with pictures and report excerpts |
