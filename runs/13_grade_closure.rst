====================================================
Run 13: closure of the 1.6 GHz grade at 625 ps
====================================================

1 What was run
==============

Four layouts of the grade followed the trial of run 12, each a whole flow
from synthesis to the final database at THREADS=8, with the grade's
settings (``flow/grade_1600.tcl``) and the pins of ``flow/pin_plan.txt``.
Each was judged by the flow's own timing at each stage and by
``scripts/unit_slack.tcl``. The two best went through sign-off's ``slack``
and ``electrical`` checks and the project's clock check. The last one, made
by the flow of commit 4baf866, is the grade's database.

2 Failing paths by class
========================

The trial left four classes of paths, listed below with the change that
answered each.

.. table:: Classes of failing paths and their fixes

   ================================  ==========================  ==================================================
   Class                             Trial, ECO stage            Fix
   ================================  ==========================  ==================================================
   Boundary inputs to wide load      ``rpt_tvalid`` +4.5 ps,     ``grade/ingress.patch``, ``grade/pcd.patch``: the
   enables                           ``pcd_rsp_ready`` +25.8 ps  wide registers load on registered state
                                     after 40 to 50 ps lost in
                                     the tree
   Edge estimator products and row   -16.1 ps, 76 endpoints      ``grade/edge.patch``: half products and a pair
   sums                                                          stage, one more cycle
   Lanes, rotator, unpacker          -7.3 to -4.6 ps, 43         Repair at twice the area price with more rounds,
                                     endpoints                   synthesis against 25 ps more setup uncertainty
   Scan outputs in the functional    up to -33.5 ps at the       Scan mode held at 0 in the flow's functional mode,
   mode with scan mode free          tree                        as sign-off times it
   ================================  ==========================  ==================================================

The scan outputs' paths run from the last flip-flop of each chain, stitched
by location anywhere in the core, to a pin on the south edge through the
output's scan mode gate. With scan mode free, as the 1.0 flow leaves it so
that repair sees the scan paths, they carried the report stream's 310 ps
budget in the functional mode, where sign-off holds scan mode at 0 and the
outputs are constant. They took most of the tree stage's repair at 625 ps.
The shift mode still times them once the tree stands.

3 Layouts
=========

The four layouts are listed below with the flow's worst setup slack at SS
and hold slack at FF, in ps, at each stage.

.. table:: Flow timing by layout, run 13

   ====  =============================================  ========  =====  ======  =====  =====  =======
   Try   Change from the one before                     Detail    Tree   Route   ECO    Hold   Area um2
                                                        place                                  at ECO
   ====  =============================================  ========  =====  ======  =====  =====  =======
   12    Trial: 1.1 RTL, 1.0 settings                   -11.6     -33.5  -17.8   -16.1  11.6   30,780
   A     Ingress and precoder patches, repair margin    -15.5     -26.4  -20.1   -17.5  12.2   30,688
         10 ps
   B     Margin back to 5 ps, repair price 20 and more  -13.7
         rounds, stopped at the tree
   C     Edge estimator patch                           -13.9     -29.3  +13.2   +15.9  12.7   31,446
   D     Synthesis against 45 ps of uncertainty, scan   +6.8      +2.7   +15.2   +18.4  12.3   31,582
         mode held throughout (commit 4baf866)
   ====  =============================================  ========  =====  ======  =====  =====  =======

Try A showed the two boundary patches at work: at the ECO stage the report
stream's inputs kept +10.1 ps and the precoder port's +51.5 ps, against
+4.5 and +25.8 in the trial, while the edge estimator (-17.5 ps), the
rotator (-9.4 ps), the unpacker (-10.3 ps) and the lanes (-7.5 ps) still
missed. A larger repair margin did not help them: repair added area where
the paths were already in SLVT. In try B the higher repair price alone
moved the placed slack little, so it was stopped at the tree. The edge
estimator's patch in try C took its last arithmetic paths off the list,
and with the higher price the routed repair closed every unit. Try D
mapped the netlist against a tighter clock, which left the placed design
positive before the tree, and held scan mode at 0 from the first stage.

4 Sign-off of the grade's database
==================================

The whole sign-off run with ``--record`` on try D's database (commit
4baf866, ``signoff run signoff/bfr_1600.toml --record``) passed every check
that applies::

   PASS  slack        48 of 48 items passed, 707 s
   PASS  frozen       4 of 4 items passed, 721 s
   PASS  equiv        6 of 6 items passed, 859 s
   PASS  lvs          7 of 7 items passed, 1117 s
   PASS  gatesim      24 of 24 items passed, 1488 s
   PASS  rtl          7 of 7 items passed, 1718 s
   PASS  drc          3 of 3 items passed, 1872 s
   PASS  ir           2 of 2 items passed, 1915 s
   SIGNOFF PASS bfr_1600: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its main figures are listed below.

.. table:: Sign-off figures of the grade, run 13

   ===============================  ======================================
   Figure                           Value
   ===============================  ======================================
   Setup slack, func at SS          +17.9 ps
   Hold slack, func and shift, FF   +11.7 ps
   Placed cells (no taps, fill)     92,787 (synthesis 80,398)
   Standard cell area               14,462 um2
   Utilization (sign-off)           64.1%
   Power on the workload, TT        173.9 mW, estimate
   Leakage at TT                    2.30 mW, estimate
   Static IR drop                   2.56% (17.9 mV), estimate
   Wire length                      610,751 um
   ===============================  ======================================

The ``frozen`` check compared the grade's final DEF with 1.0's and found the
ports, every pin's shape, the pin order and the outline kept. The Vt
recovery stage left RVT at 65.0% and SLVT at 20.5% of standard cells, with
the flow's setup slack at +15.0 ps after it (+18.4 ps after the ECO stage).
After its first round, which swapped cells with over 120 ps of slack, RVT
stood at 48.7% and SLVT at 36.7%. The stage's before-and-after report
(``make vt-recovery``) was not run on the grade. The floorplan check measured 64.3% utilization on the
placed design and 66.2% on the final DEF, inside the grade's band of 63 to
68%, and chains of 937 and 938 flip-flops.

5 SRAM clock window
===================

The project's clock check on try D's database, with the grade's limits
(skew 30 ps, each SRAM clock pin 22 to 48 ps ahead), passed the skew (17.4
ps at SS and at FF) and failed the SRAM window on the report buffers::

   FAIL SRAM u_rbuf.g_bank[0].u_sram.u_macro 11.4 ps ahead (22 to 48)     at FF
   FAIL SRAM u_rbuf.g_bank[4].u_sram.u_macro 19.9 ps ahead (22 to 48)     at FF
   FAIL SRAM u_rbuf.g_bank[7].u_sram.u_macro 49.7 ps ahead (22 to 48)     at SS

The advances by pair are listed below in ps, for try C (the structure of
1.0 on another placement), try D, try E (a relay halfway up each feed) and
try F (each feed wire drawn at twice the width and spacing). Tries E and F
are try D's netlist and flow with that one change, judged after the ECO
stage's size search on the extracted layout.

.. table:: SRAM clock advance by pair, SS / FF

   ==========================  ===============  ===============  ===============  ===============
   Pair                        Try C            Try D            Try E            Try F
   ==========================  ===============  ===============  ===============  ===============
   Maps 0 and 1                32.7 / 24.0      33.4 / 22.4      43.6 / 26.0      43.8 / 26.4
   Maps 2 and 3                39.6 / 25.1      44.5 / 27.0      36.8 / 22.9      43.0 / 25.8
   Maps 4 and 5                34.3 / 27.2      40.6 / 29.3      41.2 / 29.3      41.7 / 30.2
   Maps 6 and 7                47.4 / 25.0      47.3 / 30.0      42.1 / 28.2      46.5 / 29.5
   Report buffers 0 and 1      48.5 / 21.2      32.7 / 11.4      22.9 / 9.8       32.1 / 10.9
   Report buffers 2 and 3      47.1 / 22.2      46.5 / 23.6      33.4 / 18.5      46.1 / 23.5
   Report buffers 4 and 5      45.7 / 23.2      42.0 / 19.9      31.4 / 16.3      43.6 / 21.3
   Report buffers 6 and 7      46.1 / 26.2      48.4 / 26.3      38.2 / 23.6      49.2 / 29.4
   ==========================  ===============  ===============  ===============  ===============

The four report buffer pairs hang on one level-2 tree buffer, 94 to 184 um
from their pins, and their advance at FF is 0.35 to 0.54 of that at SS,
against about two thirds on the maps' pairs, whose delay is mostly cells.
The size search of the ECO stage then balances each pair's distance from
the window's middle at the two corners and cannot bring both inside: on
pair 4 it ended at the largest pin and feed buffers. Try E split each feed
with a relay, which brought the two corners closer (SS less FF 12 to 18 ps
on every pair) but added a cell delay that left the report buffers' pairs
late at both corners, so it was not kept. The clock path of
``u_rbuf.g_bank[0]`` on try D, without derates, shows where the advance
goes: the feed buffer's stage and the pin buffer's stage, with the 184 um
wire between them, take 42.5 and 65.6 ps at SS against 33.9 and 47.9 ps at
FF, a ratio of 1.3 where the tree's cells scale by about 1.55, so some 40 ps
of it is wire delay that is alike at both corners. Try F drew the feed wires at twice the width
and spacing and moved the report buffers' advance by less than 2 ps, so the
wider rule did not reach that delay either, and it was not kept. The tap
of these pairs would have to move closer to their pins, but on try D's
tree the buffers within 120 um of the pins of ``u_rbuf.g_bank[0]`` have
input arrivals of 125 to 180 ps at SS (86 to 123 ps at FF), while a feed
and a pin buffer would need a tap of about 100 ps at SS to land mid-window.
The present tree has no tap there that is both close enough and early
enough, so the report buffers need a branch of the tree planned for them,
which is the next step (run 15). The miss stands in ``tb/pending``
under ``grade-clock-check``. Sign-off's timing, which times every SRAM pin
against its views, passed setup and hold at both corners on the same
database, so the miss is of the specification's window, not of a timing
check.
