===================================================
Run 05: final database, whole sign-off
===================================================

1 What was run
==============

``make ci`` ran in a clean clone of commit 154e1ea with an empty home
folder. Its flow took the frozen RTL (commit 1335f6f) to the final database,
and ``make final`` streamed the GDS. The sign-off command then ran whole on
that database with ``--record``, alone on the machine, in 17.5 minutes. A first
attempt of the same run was stopped by the kernel's out-of-memory killer
while two other layouts were being built beside it.

2 Result
========

Twenty-seven checks passed and one failed::

   PASS  equiv        6 of 6 items passed, 329 s
   PASS  slack        48 of 48 items passed, 386 s
   PASS  gatesim      22 of 22 items passed, 694 s
   PASS  ir           2 of 2 items passed, 1033 s
   FAIL  drc          3 of 4 items passed, 934 s
           fail rule/M4.S.2: 262 of 'Min. horizontal spacing between M4 : 40nm' at (168.20, 76.09) in bfr, ...
   SIGNOFF FAIL bfr (not signed off): 27 passed; failed: drc

.. table:: Sign-off figures, run 05

   ==================================  ==============
   Figure                              Value
   ==================================  ==============
   Setup slack, func, SS               +11.9 ps
   Hold slack, func and shift, FF      +11.8 ps
   Placed cells                        89,453
   Synthesized cells                   78,313
   Cell area                           13,595 um2
   Die                                 319.14 x 157.68 um
   Router violations                   0
   Static IR drop, worst rail          2.43% (17.0 mV)
   Power, workload at TT               156.7 mW
   Leakage at TT                       2.26 mW
   Clock latency, skew, slew           460 ps, 98 ps, 30.7 ps
   Cycles per tone per lane            32
   ==================================  ==============

The IR drop and power rest on the SRAMs' typical-only views and their stated
power, so they are estimates.

3 The one failure
=================

The M4.S.2 markers lie inside the SRAM outlines along their pin columns. The
kit's fakeram abstract places its 24 nm M4 pin squares 24 nm from its own M4
supply bars, on 35 pins of each 256x64 and 67 of each 256x128. Counted from
the pin shapes alone on one macro, all of its markers appear with no routed
wire. No floorplan or routing change can move them. The miss stands in
``signoff/pending``.

4 Own checks on the same database
=================================

The project's own checks ran on the same final database with ``make
checks``. The scan flush passed on all 16 chains (903 and 904 flip-flops),
the four-state reset simulation found no unknown control or scan output, and
the Vt count gave RVT 69.1%, LVT 12.1% and SLVT 18.8%. The clock check failed
at SS and passed at FF::

   FAIL skew 39.6 ps among 14372 clk_core flip-flops (at most 35)
   FAIL SRAM u_rbuf.g_bank[7].u_sram.u_macro 76.2 ps ahead (20 to 50)
   PASS skew 19.0 ps among 14372 clk_core flip-flops (at most 35)
   PASS SRAM u_pmap.g_bank[0].u_sram.u_macro 28.6 ps ahead (20 to 50)

The SRAM lead is built as delay on the one tree, so it scales with the
corner, and the flow sets it for FF, where the SRAM inputs' hold binds. Both
SS misses stand in ``signoff/pending``.
