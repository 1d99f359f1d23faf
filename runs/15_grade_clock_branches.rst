=====================================================
Run 15: SRAM clock branches of the 1.6 GHz grade
=====================================================

1 What was run
==============

The grade's SRAM clock window at FF was the one target that run 13 left
open (section 5 there): the report buffers' pairs 0 and 1 and 4 and 5 were
11.4 and 19.9 ps ahead at FF against a window of 22 to 48 ps. This run is the fourth try at it. It
started from try D's placed database (the flow of commit 4baf866 up to
detailed placement, which this change does not touch) and ran the tree,
routing, ECO, Vt recovery and final stages at THREADS=8 with the grade's
settings, then the project's clock check. Two layouts were made:

* G1: the tree stage of commit 62282e8 (a planned branch for each SRAM pair,
  below) and an ECO stage that sized each branch in one round;
* G2: G1's tree and routed databases, and the ECO stage of commit 62282e8,
  which sizes each branch in up to three rounds. This is the flow that the
  grade now builds.

Two more runs of the tree stage were started and stopped, and are listed in
section 3: the first version of the trial, which timed each choice with the
branch buffers at their starting size, and a trial that sized each choice in
up to three rounds.

Both databases were judged by the project's clock check with the grade's
limits (skew 30 ps, each SRAM clock pin 22 to 48 ps ahead of the flip-flops'
mean, at SS and FF). The whole sign-off of the grade built by commit 62282e8
is run 16.

2 Cause and plan
================

On try D every pair's feed buffer stood beside a level-2 tree buffer at the
south end of the macro row, and the report buffers' pairs lie 94 to 184 um
from it. The clock path of ``u_rbuf.g_bank[0]`` on try D's extracted ECO
database, without derates, shows the split::

   stage                              SS (ps)   FF (ps)
   level-1 buffer input               32.9      20.4
   feed buffer input (level 2)        75.1      52.9
   feed buffer output (BUFx12f)       99.6      67.4
   pin buffer input, 184 um later     126.3     93.7
   SRAM clock pin                     171.3     121.2
   flip-flops' mean                   196.4     128.6

The 184 um wire took 26.7 ps at SS and 26.3 ps at FF. Cell delays of the
tree's SLVT buffers scale by about 0.6 from SS to FF, so a branch whose
delay is largely wire keeps its advance at SS and loses it at FF. The plan
was a branch of the tree for each pair that is mostly cell delay:

* a tap one level up: the feed buffer takes the input net of the level-1
  buffer, 42 ps earlier at SS and 32 ps at FF than the level-2 buffers'
  input on the report buffers' side;
* relay buffers at even steps along the way from the tap to the pins, first
  along the tap's row and then up the pins' channel, so that no stretch of
  wire is long;
* for each pair, the level (1 or 2) and the number of relays (0 to 3) chosen
  by trial at the tree stage: all pairs are built with one choice at a time,
  sized as the ECO stage sizes them, and timed on the placement's wire
  estimate; each pair keeps the choice that puts its pins nearest the
  window's middle at both corners;
* after routing, the ECO stage sizes every buffer of each branch on the
  extracted wires, as it did the pin and feed buffers before.

The block's own settings keep one level (2), no relays and one sizing round,
so that 1.0 and 1.1 build as before; ``make signoff`` checks that (run 16).

3 Choice at the tree stage
==========================

The trial chose the level-1 tap for all eight pairs. Its estimate for each
chosen branch is listed below, for the pair's first pin, with the number of
relays and the distance from the tap to the pins.

.. table:: Branches chosen at the tree stage, placement estimate, run 15

   ========================  ========  =======  ==============
   Pair                      Distance  Relays   Ahead SS / FF
   ========================  ========  =======  ==============
   Maps 0 and 1              155 um    2        41.1 / 27.2
   Maps 2 and 3              117 um    1        39.4 / 30.7
   Maps 4 and 5              164 um    2        39.9 / 26.6
   Maps 6 and 7              210 um    1        43.1 / 20.2
   Report buffers 0 and 1    249 um    2        17.6 / 8.6
   Report buffers 2 and 3    202 um    1        41.9 / 23.1
   Report buffers 4 and 5    206 um    1        45.4 / 22.4
   Report buffers 6 and 7    159 um    1        39.2 / 28.6
   ========================  ========  =======  ==============

For ``u_rbuf.g_bank[0]`` the best level-2 choice read 5.5 / -11.9 ps on the
same estimate, and the extracted layout then gave 37.3 / 24.4 ps (section
5): the placement estimate, which takes clock wires at M5's resistance, reads
the long branches some 20 ps later than the router's M6 and M7 wires do. The
trial therefore serves to compare the choices, not to place the advance; the
sizes after routing place it.

Two earlier forms of the trial were stopped at the tree stage. The first
timed each choice with every branch buffer at its starting size (BUFx4):
its 64 trials put the pins between 112.8 ps behind and 15.6 ps ahead of the
flip-flops' mean at SS, 19 to 148 ps short of the window's middle (on
``u_rbuf.g_bank[0]``, level 2 and no relays, -70.3 ps at SS and -46.3 ps at
FF, where the sized trial read 5.5 and -11.9 ps), so the ranking favoured
the fewest cells rather than the best branch. It was stopped during the tree
stage, and the trial gained the sizing search above. The second sized each
choice in up to three rounds, as the ECO stage now does; after 7 minutes it
had judged 18 of the 64 trials, and it was stopped for its run time, since
the ECO stage's rounds on the extracted wires place the advance in any case.

The branches added 11 relay buffers. The tree stage's timing was +2.2 ps
setup and +10.1 ps hold (try D: +2.7 and +10.0).

4 Sizing after routing
======================

In G1 the ECO stage sized each branch once in the order pin buffer, feed,
relays, pin buffer, and left the maps' pair 6 and 7 at 47.9 ps ahead at SS,
0.1 ps inside the margin. A probe on G1's database showed a better set of
sizes for that pair that one round had not reached: a buffer's input load
moves the stage before it, so the feed's best size changes once the relay
and the pin buffer have been sized. G2 repeats the rounds, up to three,
while a size still changes. The sizes chosen in G2 are listed below.

.. table:: Sizes of the SRAM branches after the ECO stage, G2

   ========================  ===========  ===========  ======================
   Pair                      Pin buffer   Feed         Relays
   ========================  ===========  ===========  ======================
   Maps 0 and 1              BUFx6f       BUFx6f       BUFx6f, BUFx8
   Maps 2 and 3              BUFx6f       BUFx2        BUFx8
   Maps 4 and 5              BUFx6f       BUFx12f      BUFx6f, BUFx8
   Maps 6 and 7              BUFx6f       BUFx8        BUFx6f
   Report buffers 0 and 1    BUFx12f      BUFx12f      BUFx6f, BUFx6f
   Report buffers 2 and 3    BUFx6f       BUFx8        BUFx6f
   Report buffers 4 and 5    BUFx6f       BUFx6f       BUFx6f
   Report buffers 6 and 7    BUFx6f       BUFx8        BUFx4
   ========================  ===========  ===========  ======================

All are SLVT, as the tree is.

5 Results
=========

The project's clock check on G2's final database passed at both corners
with the grade's limits. The advance of each pair's first pin is listed
below against try D (run 13) and G1, in ps.

.. table:: SRAM clock advance by pair, SS / FF, run 15

   ========================  ===============  ===============  ===============
   Pair                      Try D (run 13)   G1               G2
   ========================  ===============  ===============  ===============
   Maps 0 and 1              33.4 / 22.4      35.6 / 29.4      35.7 / 29.5
   Maps 2 and 3              44.5 / 27.0      35.9 / 32.6      36.0 / 32.6
   Maps 4 and 5              40.6 / 29.3      38.0 / 29.9      38.0 / 29.9
   Maps 6 and 7              47.3 / 30.0      47.1 / 33.3      35.4 / 26.5
   Report buffers 0 and 1    32.7 / 11.4      37.2 / 24.3      37.3 / 24.4
   Report buffers 2 and 3    46.5 / 23.6      39.1 / 26.5      33.6 / 24.8
   Report buffers 4 and 5    42.0 / 19.9      35.2 / 27.0      35.3 / 27.1
   Report buffers 6 and 7    48.4 / 26.3      31.2 / 30.6      30.4 / 26.2
   ========================  ===============  ===============  ===============

Over all 16 pins G2 lies 30.4 to 38.4 ps ahead at SS and 24.4 to 33.4 ps at
FF, at least 2.4 ps inside the margin of the window. The skew at the
flip-flops fell from 17.4 ps to 14.6 ps at SS and 9.5 ps at FF, against 30
ps. The flow's own timing of G2 by stage is listed below, in ps, against try
D.

.. table:: Flow timing, try D and G2

   =====  ==========  ==========  ===========
   Stage  Setup, D    Setup, G2   Hold, G2
   =====  ==========  ==========  ===========
   Tree   +2.7        +2.2        +10.1
   Route  +15.2       +12.0       +13.8
   ECO    +18.4       +12.4       +11.6
   Final  +15.0       +12.4       +11.6
   =====  ==========  ==========  ===========

The worst setup paths of G2 at the route stage end in the column rotator's
carry-save registers of both lanes (+12.0 to +13.0 ps), where try D's ended
in the ingress header register (+15.2 ps); none ends at a macro. The new
branches changed the tree stage's repair, which added less area than in try
D (31,300 um2 at the ECO stage, flow measure, against 31,582), and the
placement that the router saw. The ECO stage's repair then regained little. Vt recovery left
RVT at 60.6%, LVT at 21.7% and SLVT at 17.7% of standard cells (try D:
65.0%, 14.5%, 20.5%).

The ``grade-clock-check`` row leaves ``tb/pending``.

6 What was not done
===================

* The trial at the tree stage times the branches on the placement's M5 wire
  values, which read the long branches about 20 ps later than the routed
  layout; the choice of level and relays rests on the ranking of the
  choices, and was not checked against a routed layout of each choice.
* G1 and G2 were judged by the flow's timing and the project's clock check
  only; the whole sign-off of the database that commit 62282e8 builds from
  a clean clone is run 16.
