========================================================
Run 06: core clock tree rebuilt, SRAM clock pins off it
========================================================

1 What was run
==============

``make final`` (THREADS=8) took the RTL of commit 29fd754 with the flow of
commit d5c7d2c to the final database, and ``make clock-check`` ran on it.
Three trials at THREADS=4 on the same placement chose where the SRAM pair
buffers stand and which tree level feeds them. No whole sign-off run was made
on this database; its setup and hold figures are the flow's own extracted
timing, and the five worst setup and hold paths of sign-off are not in this
record.

2 Diagnosis
===========

Run 05 built the SRAM clock advance by asking the tree builder for 68 ps of
latency on the SRAM pins, which it built as delay on every flip-flop branch:
460 ps of sign-off latency at SS, and an advance that scaled with the corner (58
to 76 ps at SS). Its buffers and clock gates were RVT.

Fix, in one run: the SRAM clock pins leave the net before the tree is built;
clock buffers and clock gates are SLVT; afterwards each SRAM pair gets one
buffer fed from a level-2 tree buffer, sized after routing on the extracted
wires for the window's middle at both corners.

3 Before and after
==================

.. table:: Own clock check on the final database

   ===================================  ===================  ===================
   Figure                               Run 05 (154e1ea)     Run 06 (d5c7d2c)
   ===================================  ===================  ===================
   Insertion delay, mean, SS            386 ps               209.0 ps
   Insertion delay, mean, FF            not recorded         134.3 ps
   Skew at the flip-flops, SS           39.6 ps              23.4 ps
   Skew at the flip-flops, FF           19.0 ps              22.0 ps
   SRAM advance, SS                     58 to 76 ps          8.9 to 44.1 ps
   SRAM advance, FF                     23 to 36 ps          -17.3 to 18.4 ps
   Setup, flow, after ECO               not recorded         +18.3 ps
   Hold, flow, after ECO                not recorded         +11.5 ps
   ===================================  ===================  ===================

The SRAM advance of run 06 above is the full range of the clock check's
table, read again for run 07. An earlier version of this record took it from
the first failing line at each corner alone (18.4 to 44.1 ps at SS, 1.1 to
18.4 ps at FF), and the trial figures below were read the same way, so they
are not full ranges.

.. table:: Trials on one placement (own clock check, final database)

   ===========================================  ==========  ==========  ====================
   Pair buffer                                  Skew SS/FF  Ahead FF    Ahead SS
   ===========================================  ==========  ==========  ====================
   At the pins, level-2 tap                     35.4/33.1   1.0-23.4    23.1-45.3
   Halfway to a level-2 tap (chosen)            23.4/22.0   1.1-18.4    18.4-44.1
   30% of the way to a level-2 tap              31.9/29.8   0.5-17.9    24.3-42.0
   Halfway to the level-1 buffer                59.4 SS     0.6-24.2    24.0-52.8
   ===========================================  ==========  ==========  ====================

Own clock check on run 06's final database (``make clock-check``), excerpt::

   PASS skew 23.4 ps among 14372 clk_core flip-flops (at most 35)
   insertion delay 209.0 ps mean, 196.8 to 220.3 ps
   FAIL SRAM u_pmap.g_bank[2].u_sram.u_macro 18.4 ps ahead (20 to 50)
   PASS skew 22.0 ps among 14372 clk_core flip-flops (at most 35)
   insertion delay 134.3 ps mean, 125.2 to 147.2 ps
   FAIL SRAM u_pmap.g_bank[1].u_sram.u_macro 1.1 ps ahead (20 to 50)

The first three lines are at SS, the last three at FF. ``doc/layout.png`` is
drawn from this database (``make image``).

4 What is left
==============

The advance misses at FF. The extracted arrivals show why: from a level-2 tree
buffer to a pair buffer's input the wire takes 34 to 51 ps at both corners
alike, while the levels it skips are cell delay that shrinks at FF, so the
advance at SS runs about 22 ps over the advance at FF. Meeting 20 ps at FF and 50
ps at SS leaves a band of about 8 ps. The row ``sram-clock-advance`` stands in
``signoff/pending``. The next step is a whole sign-off run on this database,
which decides whether the SRAM input hold at FF is met by the flow's hold
repair, and from its paths into and out of the SRAMs a window for each corner.
