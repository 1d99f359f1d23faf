==================================
Run 08: Vt recovery of run 07
==================================

1 What was run
==============

``make vt-recovery`` compared the ECO database (before) with the recovered
database (after) of run 07 (commit 843bb28, clean clone, THREADS=8). Timing
is the flow's own, on extracted wires in the functional mode at SS and FF.
Leakage is the timer's power report at TT with the default switching
activity. The signed-off database is the recovered one. No sign-off run was
made on the ECO database, so the before column has no sign-off figures.

2 What the stage does
=====================

The stage moves a cell one Vt up (SLVT to LVT, LVT to RVT) when its slack at
SS is at least the round's threshold, in rounds of 120, 80, 50 and 30 ps.
After each round it takes back, and freezes, any swap that leaves the slack
through the cell under 15 ps, or its output slew within 10% of the library's
limit. Cells on a clock net are never swapped. The slew rule is new in run
07 (``runs/07_closure.rst``, section 3).

.. table:: Rounds of run 07

   =========  =======  ==========  =====  =====  =====  =========
   Threshold  Swapped  Taken back  RVT    LVT    SLVT   Setup WNS
   =========  =======  ==========  =====  =====  =====  =========
   120 ps     865      0           57.6%  26.7%  15.7%  14.7 ps
   80 ps      1,562    7           59.0%  25.7%  15.3%  14.7 ps
   50 ps      3,986    0           61.8%  24.7%  13.5%  14.7 ps
   30 ps      5,579    506         65.9%  22.4%  11.7%  14.4 ps
   =========  =======  ==========  =====  =====  =====  =========

3 Before and after
==================

.. table:: Vt mix, leakage and timing, run 07

   ===================================  ===========  ===========
   Figure                               Before       After
   ===================================  ===========  ===========
   RVT cells                            49,315       56,936
   LVT cells                            23,149       19,386
   SLVT cells                           13,984       10,126
   RVT share                            57.0%        65.9%
   SLVT share                           16.2%        11.7%
   Leakage of standard cells, TT        150.3 uW     119.3 uW
   Leakage of the 16 SRAMs, TT          2,062.4 uW   2,062.4 uW
   Leakage of the block, TT             2.21 mW      2.18 mW
   Setup WNS at SS, flow                +14.7 ps     +14.4 ps
   Setup TNS at SS, flow                0.0          0.0
   Hold WNS at FF, flow                 +11.9 ps     +11.9 ps
   Hold TNS at FF, flow                 0.0          0.0
   ===================================  ===========  ===========

The stage cut the standard cells' leakage by 20.6% for 0.3 ps of setup slack
at SS, and left hold at FF unchanged. Sign-off on the recovered database
(run 07) gives +16.2 ps of setup slack at SS, +11.9 ps of hold slack at FF,
13 of 13 electrical items and 2.22 mW of leakage at TT. The SRAM leakage
comes from their typical-only views and is an estimate. It is 94% of the
block's, so the stage moves the block's total by 1.4%.

.. table:: Cells swapped by unit, run 07

   ====================  =======  =====  =====  =====  =======  =====
   Unit                  Cells    SL>L   SL>R   L>R    Swapped  Share
   ====================  =======  =====  =====  =====  =======  =====
   Lane arrays           27,064   552    372    2,539  3,463    12.8%
   ``u_edge``            16,159   990    536    1,162  2,688    16.6%
   ``u_rot``             11,779   408    254    1,222  1,884    16.0%
   ``u_unpack``          6,474    115    88     454    657      10.1%
   Other control         24,569   109    434    560    1,103    4.5%
   Clock tree            403      0      0      0      0        0.0%
   Block                 86,448   2,174  1,684  5,937  9,795    11.3%
   ====================  =======  =====  =====  =====  =======  =====

"Other control" holds ``u_acc``, ``u_bridge``, ``u_fifo``, ``u_ingress``,
``u_merge``, ``u_pcd``, ``u_pmap``, ``u_rbuf``, ``u_regs`` and the reset
synchronizers. No cell moved down in Vt.

4 SLVT cells left
=================

.. table:: SLVT cells after the stage, by unit and slack at SS, run 07

   ====================  ======  =====  ===========  ===========  ==========  =============
   Unit                  SLVT    Clock  Under 15 ps  15 to 30 ps  Over 30 ps  Share of unit
   ====================  ======  =====  ===========  ===========  ==========  =============
   Lane arrays           2,734   2      7            2,688        37          10.1%
   ``u_edge``            4,006   1      0            3,816        189         24.8%
   ``u_rot``             1,825   0      0            1,679        146         15.5%
   ``u_unpack``          867     0      0            850          17          13.4%
   Other control         300     1      0            280          19          1.2%
   Clock tree            394     394    0            0            0           97.8%
   Block                 10,126  398    7            9,313        408         11.7%
   ====================  ======  =====  ===========  ===========  ==========  =============

The clock tree's 394 SLVT buffers stay by design (the specification's clock
tree section). The 7 cells under 15 ps would cut a path under the margin. The 9,313 cells of 15 to 30
ps were under the last threshold and never tried. Swapped alone, 5,775 of
them keep the margin, an upper bound because swaps on one path add up. The
408 cells over 30 ps rose above the threshold after their round, when swaps
near them were taken back, or were taken back themselves. A further round
at a lower threshold was not tried: the mix is well inside its targets, and
the standard cells hold about 5% of the block's leakage.
