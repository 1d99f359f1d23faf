=============================================
Run 20: Vt recovery of the low-power build
=============================================

1 What was run
==============

``make vt-recovery`` with ``FLOW_GRADE=lp`` compared the ECO database
(before) with the recovered database (after) of the low-power build that a
clean clone of commit 8fa7b3c built (the database of run 21). Timing is the
flow's own, on extracted wires in the functional mode at SS and FF; leakage
is the timer's power report at TT with the default switching activity.
Sign-off figures of the recovered database are those of run 21.

2 Before and after
==================

The stage is that of 1.0 (runs record 08, section 2), with its thresholds
of 120, 80, 50 and 30 ps and its margin of 15 ps. Cells with a pin on a
clock net, the SRAM and register clock gates among them, are never swapped.

.. table:: Vt mix, leakage and timing of the low-power build, run 20

   ===================================  ===========  ===========
   Figure                               Before       After
   ===================================  ===========  ===========
   RVT cells                            45,808       54,557
   LVT cells                            23,145       18,740
   SLVT cells                           14,724       10,380
   RVT share                            54.7%        65.2%
   SLVT share                           17.6%        12.4%
   Leakage of standard cells, TT        176.2 uW     141.4 uW
   Leakage of the 16 SRAMs, TT          2,062.4 uW   2,062.4 uW
   Leakage of the block, TT             2.24 mW      2.20 mW
   Setup WNS at SS, flow                +16.9 ps     +15.0 ps
   Setup TNS at SS, flow                0.0          0.0
   Hold WNS at FF, flow                 +11.5 ps     +11.5 ps
   Hold TNS at FF, flow                 0.0          0.0
   ===================================  ===========  ===========

The stage swapped 11,241 of 83,677 cells (13.4%) and cut the standard
cells' leakage by 19.8%. The lanes, the edge estimator, the rotator and the
unpacker took most of the swaps (15 to 18% of their cells each). The SRAM
leakage comes from their typical-only views and is an estimate, so the
block's figures are estimates too.

3 Beside 1.1
============

Release 1.1 ends at RVT 65.8% and SLVT 11.8% with 2.22 mW of leakage at TT
(run 10); the low-power build ends at RVT 65.2% and SLVT 12.4% with
2.20 mW, within the specification's 35% and 32%. Its standard-cell leakage
is about the same as 1.1's, since the gates replace load multiplexers with
few cells of their own.

4 Not run
=========

Only the report was run here; the stage itself is part of every build.
The full report is written to ``build/lp/vt_recovery.txt`` by the make.
