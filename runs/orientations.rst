Orientation count
=================

ORIENTATIONS sets the size of the gradient bank, the argmax and the tap select, and leaves the throughput unchanged. The design was synthesized at 6, 8 and 10 orientations with ``make synth`` on the same RTL (``rtl/shp_pkg.sv`` edited in a scratch copy for 6 and 10), and laid out at 8.

=============  ================  ==========================================
ORIENTATIONS   synthesized cells  placed count
=============  ================  ==========================================
6              39,461             not laid out, estimated 48,400
8              44,009             47,731 placed, 53,057 after the clock tree
10             50,558             not laid out
=============  ================  ==========================================

The cell counts are the cell instances of each synthesized netlist. At 8 orientations placement added 3,639 buffers and repair cells, and the clock tree added 1,493 clock cells, 3,818 hold cells and 21 repair cells (the clock-tree run of ``clock_tree.rst``). Global-route repair then added 512 more. Scaling those additions by the register count gives the estimate for 6.

The count kept is 8. With 6 orientations the final count would probably come nearer 50,000 (about 48,400 against about 53,600), and the direction would be resolved in 30 degree steps instead of 22.5. The change needs a new reference model output for every case, a new bench run and a whole layout pass, and was not made for this layout. The choice stays open in the README.
