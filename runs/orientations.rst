Orientation count
=================

ORIENTATIONS sets the size of the gradient bank, the argmax and the tap select, and leaves the throughput unchanged. The specification plans 8 and accepts 6 to 12, and the count kept is the one that brings the block nearest its planned 50,000 placed standard cells. The count is 8.

Trial layouts
-------------

Both counts were laid out through the clock tree and its hold repair with the flow of commit 42a5d61 (calibrated clock wire estimate, scan chains ordered by tree leaf), at 4 threads each (``SHP_THREADS=4``), side by side. Count 6 ran every stage from synthesis in a build folder of its own, on a scratch copy of the repository with ``ORIENTATIONS = 6`` in ``rtl/shp_pkg.sv``. Count 8 ran the tree stage on the placed database of run 12, whose flow up to placement is unchanged (placed at 8 threads).

Cells are placed standard cells without taps and fill, as the tree stage reports them after hold repair. The last column adds the 449 cells that run 12 added after its tree stage (245 in the global-route repair, 204 in the ECO stage), since the trials stopped at the tree.

============  =================  =================  ================  =======================  ==============
ORIENTATIONS  Synthesized cells  Die (um)           Tree stage cells  Hold cells (shift/func)  Expected final
============  =================  =================  ================  =======================  ==============
6             39,428             242.352 x 136.080  46,433            2,321 (1,438 / 883)      46,882
8             44,040             246.672 x 138.240  52,137            2,393 (1,550 / 843)      52,586
============  =================  =================  ================  =======================  ==============

Count 8 is expected to land 2,586 cells over the plan and count 6 3,118 under it, so 8 is kept. Run 14 then carried count 8 through routing and the ECO stage with the same flow, and ended at 52,846 placed cells without taps and fill, 2,846 over the plan. The tree stage of both met its clock window (clk 319.5 ps of insertion and 53.8 ps of skew at 8, 319.9 ps and 50.5 ps at 6, on the stage's estimate) and left no hold miss (FF hold slack +14.8 ps in both).

The scan order of the tree stage is what moved the balance. The earlier record (commit dcdbe4c) compared 54,005 cells measured at 8 with 48,400 estimated at 6, when 3,628 hold cells stood in the tree stage at 8, most of them on shift paths between clock-tree leaves. Ordered by leaf, those fell to 2,393, and the count at 8 to 52,137.

Not run
-------

Neither trial was routed. Count 10 was synthesized once (50,558 cells, on an earlier RTL) and not laid out, since it lies further from the plan than 8.
