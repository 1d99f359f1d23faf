=============================================
Run 16: Vt recovery of the 1.6 GHz grade
=============================================

1 What was run
==============

``make vt-recovery`` compared the ECO database (before) with the recovered
database (after) of layout G2 of run 15, which the flow of commit 62282e8
builds: the final DEF of G2 and that of the grade built by ``.ci/run`` from
a clean clone of 62282e8 have the same SHA-256 (e6a2ef20...). The make ran
with ``FLOW_GRADE=1600`` and ``CHECK_THREADS=2``. Timing is the flow's own,
on extracted wires in the functional mode at SS and FF; leakage is the
timer's power report at TT with the default switching activity. Sign-off
figures of the recovered database are those of run 17.

2 Rounds
========

The stage is that of 1.0 (``runs/08_vt_recovery.rst``, section 2): a cell
moves one Vt up when its slack at SS is at least the round's threshold, and a
swap that leaves the slack through the cell under 15 ps, or its slew within
10% of the library's limit, is taken back. Cells on a clock net, the SRAM
branches of run 15 among them, are never swapped.

.. table:: Rounds of the grade, run 16

   =========  =======  ==========  =====  =====  =====  =========
   Threshold  Swapped  Taken back  RVT    LVT    SLVT   Setup WNS
   =========  =======  ==========  =====  =====  =====  =========
   120 ps     1,154    0           50.0%  26.0%  23.9%  12.4 ps
   80 ps      3,112    0           52.3%  24.9%  22.8%  12.4 ps
   50 ps      5,444    1           55.9%  23.6%  20.5%  12.4 ps
   30 ps      7,184    297         60.6%  21.7%  17.7%  12.4 ps
   =========  =======  ==========  =====  =====  =====  =========

3 Before and after
==================

.. table:: Vt mix, leakage and timing of the grade, run 16

   ===================================  ===========  ===========
   Figure                               Before       After
   ===================================  ===========  ===========
   RVT cells                            45,260       55,549
   LVT cells                            23,920       19,938
   SLVT cells                           22,493       16,186
   RVT share                            49.4%        60.6%
   SLVT share                           24.5%        17.7%
   Leakage of standard cells, TT        221.9 uW     166.3 uW
   Leakage of the 16 SRAMs, TT          2,062.4 uW   2,062.4 uW
   Leakage of the block, TT             2.28 mW      2.23 mW
   Setup WNS at SS, flow                +12.4 ps     +12.4 ps
   Setup TNS at SS, flow                0.0          0.0
   Hold WNS at FF, flow                 +11.6 ps     +11.6 ps
   Hold TNS at FF, flow                 0.0          0.0
   ===================================  ===========  ===========

The stage cut the standard cells' leakage by 25.1% and left the worst setup
and hold slack unchanged. The SRAM leakage comes from their typical-only
views and is an estimate; it is 93% of the block's, so the block's total
moved by 2.4%. The grade keeps more SLVT than 1.0 (17.7% against 11.7%),
within the limit of 32%, and its standard cells leak 39% more (166.3 against
119.3 uW).

.. table:: Cells swapped by unit, run 16

   ====================  =======  =====  =====  =====  =======  =====
   Unit                  Cells    SL>L   SL>R   L>R    Swapped  Share
   ====================  =======  =====  =====  =====  =======  =====
   Lane arrays           29,196   1,283  1,066  1,977  4,326    14.8%
   ``u_edge``            18,920   809    508    1,904  3,221    17.0%
   ``u_rot``             13,737   523    350    1,448  2,321    16.9%
   ``u_unpack``          7,332    491    191    653    1,335    18.2%
   Other control         22,042   282    804    1,388  2,474    11.2%
   Clock tree            446      0      0      0      0        0.0%
   Block                 91,673   3,388  2,919  7,370  13,677   14.9%
   ====================  =======  =====  =====  =====  =======  =====

"Other control" holds the remaining units, as in run 08.

4 SLVT left
===========

Of the 16,186 SLVT cells left, 445 are on a clock net, 193 have under 15 ps
of slack at SS, 15,197 have 15 to 30 ps and 351 more than 30 ps. The lanes
(24.9% SLVT), ``u_unpack`` (27.7%), ``u_rot`` (18.4%) and ``u_edge``
(17.5%) hold 94% of them. Of the cells at 15 to 30 ps, which the last round
(30 ps) did not try, 11,238 would keep the 15 ps margin if swapped to LVT
alone; that is an upper bound, since swaps on one path add up. A further
round at a lower threshold was not tried: the block meets its Vt limits and
the setup slack at sign-off is the smaller margin to keep.
