Placement
=========

The placed database of the flow at commit a8c4c54, built from an empty folder by ``make place``. Synthesis gave 44,092 cells (5,846.2 um2), and scan replacement of 5,789 flip-flops added 422.0 um2. The core is 242.352 x 133.920 um at 53.9% starting utilization.

.. image:: place.png
   :width: 600

SRAMs are blue, flip-flops green, logic grey, buffers orange and clock cells red. The line buffer's packing and unpacking registers fill the four pin channels of the SRAM row, and the datapath fills the strip under the row from the window registers (west) to the output stage (east). The southwest corner holds little logic, because the only cells tied to the west stream pins are the input registers.

=============================  ===============  ===============
Figure                         SS               FF
=============================  ===============  ===============
setup WNS, global placement    -124.4 ps        338.5 ps
setup WNS, after repair        15.2 ps          338.5 ps
setup WNS, detailed placement  7.3 ps           338.1 ps
hold WNS (ideal clocks)        -8.3 ps          -15.7 ps
=============================  ===============  ===============

Placement and repair added 5,561 buffers, for 47,995 cells without taps (4,498 taps), at 55.6% utilization and 7.0% SLVT. The direction register (``st05_direction``, 45 to 67 loads a bit behind 2 to 4 buffers) kept more than 400 ps of slack at global placement, so the cloning step made no copies.

The stage balance script on this database:

.. code-block:: text

   stage_balance: stage  endpoints   slack (ps)     used  verdict
   stage_balance: 01            23        433.2    56.7%  not judged
   stage_balance: 02           405         38.4    96.2%  not judged
   stage_balance: 03           807          7.3    99.3%  pass
   stage_balance: 04           585         13.1    98.7%  pass
   stage_balance: 05           399         40.7    95.9%  pass
   stage_balance: 06           185         37.0    96.3%  pass
   stage_balance: 07           253         74.3    92.6%  pass
   stage_balance: 08           205         15.1    98.5%  pass
   stage_balance: 09           183         65.3    93.5%  pass
   stage_balance: 10           127         16.0    98.4%  pass
   stage_balance: 11            24         12.4    98.8%  pass
   stage_balance: every judged stage uses 75% to 100% of the period

Run 1, an earlier placement of the same RTL whose logs were not kept, had reached -6.8 ps at the slow corner with stages 3 and 4 just over the ceiling. The figures above come with the SRAMs lowered by 0.024 um onto the track grid (``routing.rst``), which changed the placement slightly.
