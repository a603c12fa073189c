Power grid
==========

The grid has M1 and M2 rails, vertical M5 straps and horizontal M6 straps at a 5.4 um pitch a net, and an M8 and M9 mesh with the supply pins on M9. Sign-off feeds each net over its M9 pins and loads it with the workload's power at the slow corner plus 2 mW an SRAM. The limit is 3% of the supply (18.9 mV at 0.63 V).

First grid
----------

The whole sign-off run of run 9 read 4.75% on VDD, at the east edge, and 6.64% on VSS, inside the second SRAM. The drop was high everywhere, 20 to 35 mV over the logic and up to 40 mV inside the SRAMs, so no single strap was at fault. The same run found 62 markers of M6.W.2, the deck's largest vertical width of M6 (0.64 um).

A count of the supply vias in the final database showed the cause:

=======================  ========  ========
Shape                    VDD       VSS
=======================  ========  ========
M5 to M8 stacks          126       81
M8 to M9 via arrays      84        84
M6 pads of the stacks    1.54 um   1.54 um
=======================  ========  ========

About 315 stacks a net were expected, one at each crossing of an M5 strap with an M8 strap. The M8 straps (1.6 um wide, 20 um pitch) lay over M6 straps of both nets, and pdngen left out every stack whose M6 pad would have touched the other net's M6 strap. The stacks that remained had pads as long as the M8 strap is wide, which broke M6.W.2. The SRAM grid joined its M5 straps only to M6, so each SRAM's current ran along M6 to the channels before it could reach M8.

Second grid
-----------

The M8 straps now sit in the gaps between the M6 strap pairs, one net to a gap, at a pitch of 10.8 um a net, so no stack crosses an M6 strap. ``add_pdn_connect -max_rows 7`` limits each stack to seven rows of cuts, which gives 0.52 um pads. The SRAM grid stacks its M5 straps to M8 as well. The power-grid stage of commit a8f956e then gave 748 stacks on VDD and 793 on VSS, and M6 no longer crosses the SRAMs, which leaves it to signal routing there.

Before the layout was routed, the same drop analysis of OpenROAD, with the same activity on both, was run on the final database of run 9 and on the placed database of run 11. It is no sign-off figure, since its resistances and power are the database's and not the workload's, but it compares the two grids:

==============================  ===========  ===========  ===========
Database                        Power        VDD drop     VSS drop
==============================  ===========  ===========  ===========
run 9, final, first grid        288 mW       66.8%        70.4%
run 11, placed, second grid     251 mW       24.0%        16.9%
==============================  ===========  ===========  ===========

Scaled by power, the drop fell to 0.41 of its old value on VDD and 0.28 on VSS.

The whole sign-off run on run 11's final database (first ECO round, ``signoff.rst``) then read:

.. code-block:: text

   ir drop/VDD pass 1.0473 % (at most 3), 6.6 mV at delaybuf_1_clk (135.648, 38.07)
   ir drop/VSS pass 1.0295 % (at most 3), 6.49 mV at u_datapath.st04_magnitude[130]$_DFF_P_ (243.405, 34.56)
   drc deck pass ran 258 rules

============  ============  ============
Figure        First grid    Second grid
============  ============  ============
VDD drop      4.75%         1.05%
VSS drop      6.64%         1.03%
M6.W.2        62 markers    0
============  ============  ============

The power was 66.9 mW in both runs. The M8 straps take about 30% of M8, which carries no signals.
