=============================================
Run 18: power trial of release 1.1
=============================================

1 What was run
==============

Before any change for the low-power release, the power and drop checks of
sign-off ran on the 1.1 database that a rebuild of commit 62282e8 gave, whose
final DEF, netlist and GDS equal the recorded digests of 1.1:
``signoff run signoff/bfr_eco.toml --only power,ir``. The workload is the
bench's ``test=workload`` run on the final netlist, 20,413 ns at 690 ps.
``scripts/power_groups.py`` then summed the run's ``power/instances.tsv`` by
group, and ``make activity-profile`` (``scripts/activity_profile.py``) counted
on the 1.1 RTL, over the same workload, each SRAM's accessed cycles and each
register group's clock edges and value changes. Both power and drop rest on
the SRAMs' typical-only views and are estimates.

2 Power by group
================

The figures of the power check are listed below.

.. table:: Power of release 1.1 on the workload at TT, run 18

   ==========================  ==========
   Figure                      mW
   ==========================  ==========
   ``power_mw``                155.39
   ``macro_power_mw``          108.51
   ``sequential_power_mw``     22.82
   ``combinational_power_mw``  14.07
   ``clock_power_mw``          9.98
   ``leakage_power_mw``        2.22
   ``ir_drop_pct``             2.28%
   ==========================  ==========

Of the 108.5 mW in the macros, 44.0 mW is the power that the limits state
for each macro whatever its activity (2.0 mW for each report buffer and 3.5
mW for each map). The other 64.5 mW comes from the views: each of the 16
macros reads 4.03 to 4.04 mW in ``instances.tsv``, of which 3.90 mW is
internal power and 0.13 mW leakage. The internal power is the clock energy
of every edge at the macro's clock pin, since every macro is clocked on
every cycle, and the switching power of its pins is below 0.02 mW.

.. table:: Instance groups of 1.1 from power/instances.tsv, run 18

   =====================================  ========  =======
   Group                                  mW        Cells
   =====================================  ========  =======
   16 SRAM macros, views                  64.48     16
   Clock tree, ungated branches           7.24      255
   Clock tree behind the lane gates       1.87      80
   Clock tree behind the edge gate        0.16      47
   Clock tree, other nets                 0.14      5
   SRAM clock branch buffers              0.57      16
   Clock gates                            0.01      3
   Flip-flops                             22.82     14,471
   Other cells                            14.07     187,526
   =====================================  ========  =======

The flip-flops by unit are u_rot 2.95 mW, u_pcd 2.65, each lane 2.38 to
2.39, u_pmap 2.24, u_regs 2.02, u_fifo 2.02, u_unpack 1.74, u_ingress 1.71,
u_rbuf 1.03, u_merge 0.70, u_edge 0.43, u_acc 0.39 and u_bridge 0.18.

The workload's activity holds clock pins too, so gated clocks count: the
output net of lane 0's clock gate (``g_lane[0].u_lane.u_clock_gate``, the
input of ``clkbuf_0__016006_``) toggles 2.41e9 times a second against
2.90e9 for ``clk_core``, so it passes 83.2% of the edges, the share that the
profile counts for the lanes' gated clock (24,583 of 29,544 edges).

3 SRAM access
=============

The profile's access counts over the 29,544 ``clk_core`` cycles of the
workload are given below. A write also reads the old word and is counted as
a write only.

.. table:: SRAM access on the workload, run 18

   ============================  =========  ======  =====  ===========
   Macro                         Accessed   Writes  Reads  Access rate
   ============================  =========  ======  =====  ===========
   ``u_rbuf.g_bank[0..7]`` each  1,251      627     624    4.23%
   ``u_pmap.g_bank[0]``          3,627      576     3,051  12.28%
   ``u_pmap.g_bank[1]``          3,499      576     2,923  11.84%
   ``u_pmap.g_bank[2]``          3,371      576     2,795  11.41%
   ``u_pmap.g_bank[3]``          3,242      576     2,666  10.97%
   ``u_pmap.g_bank[4]``          3,113      576     2,537  10.54%
   ``u_pmap.g_bank[5]``          2,985      576     2,409  10.10%
   ``u_pmap.g_bank[6]``          2,857      576     2,281  9.67%
   ``u_pmap.g_bank[7]``          2,728      576     2,152  9.23%
   ============================  =========  ======  =====  ===========

At most two report buffers (in 979 cycles) and two maps (in 3,088 cycles)
were accessed in one cycle. If each macro's clock passes only its accessed
edges, the views' clock energy falls from 62.4 mW to about 3.9 mW x (8 x
0.0423 + 8 x 0.1076) = 4.7 mW on this workload, and to 15.6 mW at most on
any, with four macros accessed in every cycle.

4 Registers that hold
=====================

Of 362.6 million flip-flop clock edges in the window, 23.9 million changed a
flip-flop's value (6.6%). The units whose registers are clocked on every
cycle while they mostly hold are listed below. The lanes and the edge
estimator already have clock gates.

.. table:: Registers clocked while they hold, by unit, run 18

   =============  ======  =========  ==============================================
   Unit           Flops   Held       Largest groups and their load condition
   =============  ======  =========  ==============================================
   ``u_regs``     1,156   100.0%     configuration registers, written over APB
   ``u_fifo``     1,234   98.2%      ``matrix[0..2]``, 384 bits each, one entry
                                     every third tone
   ``u_ingress``  969     96.5%      ``desc_segmask``, 512 bits, a 64-bit slice
                                     per user on that user's report header
   ``u_unpack``   1,036   96.6%
   ``u_rbuf``     590     94.3%      ``capture[0..7]``, 64 bits each, loaded every
                                     cycle, changed only after the bank's access
   ``u_pmap``     1,166   81.5%      ``capture[0..7]``, 128 bits each, as above
   ``u_pcd``      1,391   78.3%      ``fifo_data[0..7]``, 128 bits each, one entry
                                     per map read
   ``u_acc``      236     99.8%      left as it is: its read, add and write-back
                                     must stay in one cycle
   =============  ======  =========  ==============================================

Held counts value changes, not loads, so it is an upper bound on what a
gate driven by a group's enable saves.

5 Not run
=========

The trial ran only the power and drop checks. The activity profile counts
the RTL's registers, not the netlist's, and holds no glitch activity. A
compiled SRAM's power with ``ce`` low differs from these views, which charge
the clock energy on every edge.
