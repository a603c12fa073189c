Sign-off of the first full pass
===============================

The final database of run 9 (routed database copied through the ECO stage, ``routing.rst``) and its GDS were first judged by ``signoff`` in four runs side by side, one for each group of checks (``--only timing,layout``, ``logic``, ``decks`` and ``function,project``), and then by a whole run with ``--record`` at ``-j 14`` (about 8 minutes), which wrote ``runs/signoff.csv``. The whole run passed 23 checks, found the same failures as the group runs, and failed ``record`` only because its pending row then had nothing under it. With that row removed, a second whole run gave:

.. code-block:: text

   SIGNOFF OPEN shp (not signed off): 23 passed; open: rtl, ir, drc, slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The group results:

=============  ========  ====================================================================
Group          Result    Failing items
=============  ========  ====================================================================
function       pass      bench, coverage, mutants and gatesim on both netlists pass
project        pass      ``record`` not applicable once runs/signoff.csv holds the figures
logic          fail      ``rtl``: 272 of 5,975 registers' next states differ from the RTL
timing         fail      ``slack``, ``electrical``
layout         fail      ``ir``
decks          fail      ``drc``: 62 markers of M6.W.2; ``lvs`` passes
=============  ========  ====================================================================

Lines from the reports:

.. code-block:: text

   FAIL  slack        35 of 42 items passed, 305 s
         fail setup/func/SS: -0.003606 ns (at least 0), u_front.u_window.st02_window[134]$_DFF_P_/QN to u_datapath.st03_kernel_sum[56]$_DFF_P_/D; 6 of 12706 endpoints miss, by 0.01495 ns in all
         fail hold/func/FF: -0.019478 ns (at least 0), scan_in[6] to u_datapath.st10_rounded[56]$_DFF_P_/SI; 3 of 12338 endpoints miss, by 0.0411 ns in all
   FAIL  electrical   6 of 13 items passed, 305 s
         fail slew/func/SS: 4 pins over; worst u_datapath.u_gate_st09.u_icg_copy1/SE 0.3805 ns (at most 0.32), u_datapath.u_gate_st05.u_icg_copy3/SE 0.3795 ns (at most 0.32)
         fail port_buffers: 7 ports meet logic with no buffer or pad between: ring_in_valid, ring_rst_n, rst_n, scan_in[4], scan_in[5] and 2 more
   FAIL  ir           0 of 2 items passed, 592 s
         fail drop/VDD: 4.7548 % (at most 3), 30 mV at _47724_ (243.648, 40.23)
         fail drop/VSS: 6.6414 % (at most 3), 41.8 mV at clkbuf_2_1__f_clk_root_regs (82.512, 67.5)
   FAIL  rtl          5 of 6 items passed, 132 s
         fail registers: 272 of 5975 registers' next states differ from the RTL: u_datapath.st04_magnitude[100], ...
   PASS  equiv        6 of 6 items passed, 42 s
   PASS  clocks       16 of 16 items passed, 496 s
   PASS  routing      6 of 6 items passed, 406 s
   PASS  lvs          7 of 7 items passed, 133 s
   FAIL  drc          3 of 4 items passed, 854 s
         fail rule/M6.W.2: 62 of 'Max. vertical width of M6 : 640nm' at (229.45, 70.76) in shp, (234.85, 70.76) in shp, (218.46, 87.16) in shp and 59 more; stock blocks have none

Figures of the timing and layout run: setup slack -3.6 ps (SS, func), hold slack -19.5 ps (FF, on scan_in[6]), clock latency 310.6 ps and skew 89.6 ps as ``signoff`` measures them, port skew 25.8 ps, clock slew 50.7 ps, power 66.8 mW (38.6 mW of it in the SRAMs' Liberty view), leakage 2.05 mW, 54,071 placed cells of 7,512.7 um2, utilization 58.2%, wire 341,196 um.

The setup and slew misses and the missing port buffers are the work of the ECO stage that stopped. The hold misses are on the scan ports, whose functional budgets the flow read only from the ECO stage on. The IR drop and the M6 width markers point at the power grid. The ``rtl`` failure sits in the stage 4 magnitude registers, which are fed by the carry-save stage 3 registers, and in 32 bits of stages 7 and 8 that synthesis removed as constant. The equivalence of the final and the synthesized netlists and the bench on both netlists pass, so the difference lies between the RTL and the synthesized netlist in states that the bench does not reach or does not observe. It has not been investigated.

The project's own checks: the scan shift simulation on the final netlist passes on every chain (lengths 763, 764, 763, 763, 763, 764, 763 on ``clk`` and 446 on ``ring_clk``), the floorplan check passes on the final database, and on the routed database, which the final one copies, the stage balance script passes with stages 3 to 11 at 82.8% to 95.0%, the routing-layer check passes, the SLVT share is 11.4%, and the clock report fails on insertion (390.3 ps) and skew (96.0 ps) as ``clock_tree.rst`` describes.
