=============================================
Run 19: layouts of the low-power build
=============================================

1 What was run
==============

Two layouts of release 1.3 were built with the flow's low-power settings
(``flow/grade_lp.tcl``) from the sources of ``lowpower/`` over those of
``eco/``. Layout L1 (commit f858308) had the SRAM gates and the capture
register gates only. Layout L2 (the sources of commit f28ef83, with the flow
of commit f97d31a) added the register gates of the ingress, tone FIFO,
precoder port, register file and unpacker, and left the pin buffer out of
the gated SRAM branches. The project's clock check ran on both final DEFs,
and one whole sign-off of ``signoff/bfr_lp.toml`` on L2. L2's figures rest
on the SRAMs' typical-only views where they are power or drop, and are
estimates.

2 Layout L1
===========

The first bench run on the 1.3 RTL failed ``test=apb_reset``, where the
locked bench runs traffic with ``scan_mode`` at 1 and ``scan_en`` at 0 (scan
capture): the SRAM gates were then closed by ``scan_mode`` and a map read
returned a stale word::

    BENCH FAIL precoder word user 1 addr 136 seq 1 is 3d02801e..., expected 0f88fe40...

The gates now close on ``scan_en`` alone, so capture keeps the macros
working and shift never clocks them (specification section 16.5). With that,
every bench run passed, and L1 was laid out.

The tree stage's trial chose the level-1 tap with one to two relays for
every pair, behind a pin buffer and the pair's two gates. After the ECO
stage's sizing, the clock check on L1's final DEF found report buffer 0 at
21.8 ps ahead at FF, under the window's 22 ps with margin::

    FAIL SRAM u_rbuf.g_bank[0].u_sram.u_macro 21.8 ps ahead (22 to 48)

Pair 4 lies 228 um from its tap, and its branch spent one buffer and one
gate in series at the pins, so its FF advance stayed low while its SS
advance had room. Since each gate drives its macro pin alone, the pin buffer
of the other releases does nothing that the gate does not. It was left out
of gated branches (commit f97d31a), so that the feed buffer or the last
relay drives the two gates.

The same check also listed every register clock gate as having its test
enable from an inverter: the scan enable's buffer tree uses inverter pairs,
and the check now traces through them and counts their parity.

3 Layout L2
===========

With the pin buffer gone, the trial took three relays for five of the eight
pairs. The project's clock check on L2's final DEF passed at both corners.

.. table:: Clock of layout L2, project clock check

   =================================  ===============  ===============
   Figure                             SS               FF
   =================================  ===============  ===============
   Skew at the flip-flops             15.0 ps          10.5 ps
   Insertion delay, clk_core mean     247.0 ps         161.8 ps
   SRAM clock ahead (window 22-48)    32.2 to 40.7 ps  28.3 to 38.5 ps
   Clock gates                        80, as required  80, as required
   =================================  ===============  ===============

The branch of report buffer 0 at SS, as the timer reports it with the
SDC's 5% derate, starts at the root buffer's output (31.8 ps), then passes
the feed buffer (41.8 ps), three relays (74.6 ps), the ``ICGx4DC`` gate
(46.1 ps) and the pin wire (2.7 ps). At FF the same stages take 18.0, 27.2,
44.8, 28.0 and 2.6 ps.

The gates' enables meet the gates' setup at SS with room: on L2's routed
and extracted database the enable of report buffer 0's gate has +64.4 ps
and that of map 0's gate +33.2 ps, though each gate's clock is some 100 ps
ahead of the flip-flops' (the advance plus the gate's own delay). The enable
is one AND-OR level from registered write and read enables and users, so no
access is computed a cycle early.

The whole sign-off of L2 passed every check but ``record``, which needs a
run with ``--record``::

    SIGNOFF FAIL bfr_lp (not signed off): 29 passed; failed: record
    figures: ... power_mw=85.125 ... setup_slack_ns=0.018821 hold_slack_ns=0.010861 ...

The project's own checks on L2 passed: the scan flush of all 16 chains (904
and 905 flip-flops), the four-state reset check, the Vt mix (RVT 63.8%,
SLVT 12.5%), the bump feed points (equal to 1.0's), and the scan-shift SRAM
test, which counted no clock edge at any macro in 1,810 shift cycles while
``ce_in`` was high on 118 to 199 of them, and whose self-test failed as it
must. A first run of the scan flush and the SRAM test on L2 picked the 1.0
netlist through a default path and failed; with the netlist named, both
passed.

4 Power
=======

The power check's figures on L2 against 1.1 (run 18) are listed below.

.. table:: Power on the workload at TT, 1.1 (run 18) and 1.3 layout L2

   ==========================  ===========  ===========
   Figure                      1.1          1.3, L2
   ==========================  ===========  ===========
   ``power_mw``                155.39       85.13
   ``macro_power_mw``          108.51       50.80
   ``sequential_power_mw``     22.82        13.31
   ``clock_power_mw``          9.98         7.30
   ``combinational_power_mw``  14.07        13.71
   ``leakage_power_mw``        2.22         2.24
   ``ir_drop_pct``             2.28%        1.37%
   ==========================  ===========  ===========

Each report buffer's view now reads 0.29 mW and each map's 0.49 to 0.62 mW,
against 4.03 mW in 1.1, since their clock pins see only their accessed
edges. The flip-flops of the gated units fell from 12.38 mW to 3.90 mW
(tone FIFO 2.02 to 0.11, register file 2.02 to 0.12, precoder port 2.65 to
1.31, maps 2.24 to 0.78, ingress 1.71 to 0.63, unpacker 1.74 to 0.70,
report buffers 1.03 to 0.25). The 16 SRAM gates take 0.06 mW, the 64
register gates 0.08 mW, and the trees behind the new register gates about
0.36 mW; the ungated clock tree fell from 7.24 to 4.06 mW. The stated 44.0 mW
of the macros stays in every figure.

5 Utilization
=============

The floorplan check found L2's placed cells at 61.8% of the core less the
keep-out, and 63.0% on the final DEF, under the first band of 62.5 to 66.5%
at placement. The gated registers lose their load multiplexers, so the band
of the low-power build is now 60 to 65% (specification section 16.7).

6 Not run
=========

L2 was built before the tree stage could take a branch table and before the
gates took their chosen sizes ahead of the final branch layout, so the
release's database is a rebuild with the committed flow (run 21). Vt
recovery's own report is run 20. The scan-shift SRAM test covers steady
shift only, not the step from shift to capture.
