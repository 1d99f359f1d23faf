===========================================
Run 02: first full pass at four lanes
===========================================

1 What was run
==============

The flow of commit ac74ab7 took the four-lane netlist (108,318 cells) from
floorplan to GDS on 8 threads, about 25 minutes a pass. The flow's own
timing at SS uses scan flip-flops, clock gates, 5% OCV and 20 ps of
uncertainty. Whole sign-off was not run on this database, since the lane
count was set to two by run 01.

2 Failing paths and fixes
=========================

The first global placement missed by 153 ps. The worst paths ran from
``u_edge.issue`` to ``u_edge.real_imag``, an inner product held in one stage,
which synthesis alone estimated 87 ps short. The RTL split it, and placement
came to -48 ps, with detailed placement and its repair at +12 ps. The clock
tree stage then read -92 ps of setup and -256 ps of hold, because the SRAM
clock pins had been taken off the tree and hung back on it after, which
spread their arrival from -290 to +120 ps about the flip-flops' mean. Leaving
the SRAM pins on the tree, with a requested lead built as skew, put them 20
to 36 ps ahead at FF, and the stage came to +1.0 ps of setup and +10 ps of
hold.

Routing then read -4.9 ps at SS, on the rotator's products
(``u_rot.cos_re``). Repair inside the incremental global route brought the
routed database to -0.4 ps with no router violation and no overflow. The
first Vt recovery swapped clock buffers too and broke hold by 44 ps at
``scan_in[15]``; recovery now leaves every cell on the clock alone.

.. table:: Flow timing at SS, four lanes

   ==============  ========  ==========  =========  =========
   Stage           WNS (ps)  TNS (ps)    Hold (ps)  Cells
   ==============  ========  ==========  =========  =========
   Placement       -153.1    -74,651     -3.9       129,196
   Placement       22.3      0.0         2.9        125,653
   after fixes
   Clock tree      1.0       0.0         10.2       131,325
   Route           -0.4      -0.4        11.8       252,069
   Final           0.0       0.0         12.0       254,760
   ==============  ========  ==========  =========  =========

3 Left open
===========

Utilization was 68.4% against the plan's 63%, equivalence ended
undecided on its time budget after 1,340 s, and one scan chain ended on a
synchronizer's first stage, which the floorplan check found and the stitching
now avoids.
