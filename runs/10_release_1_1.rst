========================================================
Run 10: release 1.1, CTRL.DROP_BUSY as a functional ECO
========================================================

1 What was run
==============

Release 1.1 adds ``CTRL.DROP_BUSY`` and the ``ID`` revision (specification,
section 14) as an ECO on the routed 1.0 database. In the working
checkout (flow scripts as at f84e59b, bench and configuration as at
9be2d40), make rebuilt the
1.0 database from the 1.0 sources (THREADS=8), with 202,133 cells and flow
timing of +14.4 ps setup and +11.9 ps hold, as in run 07. It then applied
the patches of ``eco/`` to a copy of the sources, synthesized the patched
RTL with the 1.0 script, wrote the target netlist and ran the ECO stage
(``flow/eco_functional.tcl``) on the 1.0 final database.

The ECO configuration (``signoff/bfr_eco.toml``) ran whole with ``--record``
on that database, and then with ``--release``. The project's own checks
(the targets of ``make eco-checks``, each by its own make call), the route
gate and the equivalence job ran on the same database. Run 11 repeats the whole of it from a clean clone.

2 The ECO stage
===============

The stage loaded the 1.0 final database and had it take on the target
netlist: the synthesis of the patched RTL, with the database's 14,461 scan
flip-flops, their chain connections, the lockup latch and the 16 scan output
gates written into it. 306 nets changed. The 32 gates that no longer served
were removed: 27 of the register read data and 5 of the ingress error
events. 107 gates and the two new flip-flops came in.

The two flip-flops became SDFHx1 scan cells under their RTL names and took
the clock leaf and scan enable of the nearest flip-flop on the ungated
``clk_core`` tree:

.. table:: New flip-flops

   ====================================  =====  =====================================  ========================
   Flip-flop                             Chain  After                                  Clock leaf
   ====================================  =====  =====================================  ========================
   ``u_regs.drop_busy``                  13     ``u_pmap.capture[3][20]``              ``clknet_leaf_49``
   ``u_ingress.dropping``                15     ``u_ingress.report_tones[0]``          ``clknet_leaf_67``
   ====================================  =====  =====================================  ========================

Chains 13 and 15 went from 903 to 904 flip-flops, and chain 14 stays at 903.
Every start cell was locked and kept from repair. The stage then placed the
new cells, routed the changed nets, put back the start's fill wherever no
new cell stood (106,277 of 106,540 fill cells) and filled the gaps beside
the new cells.

The first routed layout missed setup by 116.0 ps. Its worst paths ran from
``u_regs.drop_busy`` across the die to the take logic of the ingress, and
from the bridge's address register through the read decode, whose nets had
gained the new gates' loads. Three repair rounds followed, each on the nets
of the new cells and of the paths under the 5 ps margin (1,230, 438 and 432
nets), timed on global-route wires and then routed and extracted again:

.. table:: Repair rounds, flow timing at SS and FF

   =====  =======================  ==========  =========  ================
   Round  Repair on                Setup (ps)  Hold (ps)  Router markers
   =====  =======================  ==========  =========  ================
   1      none                     -116.0      +11.9      0
   2      1,230 nets               +2.7        +11.9      0
   3      438 nets                 +3.7        +11.9      0
   4      432 nets                 +9.5        +11.9      0
   =====  =======================  ==========  =========  ================

Repair added 148 buffers on the read decode and ingress nets and three on
long nets, and resized no start cell. No hold repair was needed.

Trials on the same start set the stage's method. Without the scan structure in the
target netlist, the netlist change turned all 14,461 scan flip-flops back
into plain ones and cut the chains. With repair free on every net, it
buffered paths all over the die that the global-route wires showed short but
that met once routed, 198 buffers in all. A first choice of clock leaf, that
of the chain member, hung ``u_regs.drop_busy`` on a leaf in the north and
raised the skew at SS from 20.7 to 35.2 ps, over the 35 ps limit.

3 Change against the plan
=========================

The sign-off configuration's goals were set from the dry run of the netlist
change before the sign-off run:

.. table:: Size of the change, sign-off ``frozen`` figures

   ==================  ============  ===========
   Figure              Goal          Run 10
   ==================  ============  ===========
   ``cells_added``     at most 410   260
   ``cells_removed``   at most 32    32
   ``cells_resized``   0             0
   ``cells_moved``     0             0
   ``nets_rerouted``   at most 900   568
   ==================  ============  ===========

The ``frozen`` check compared the final DEF with the 1.0 final DEF and found
the placement, pins, pin order, outline, ports and clock tree unchanged but
for the 32 removed gates and the two flip-flops that ``[frozen]`` names.

4 Before and after
==================

.. table:: Run 07 (release 1.0) against run 10 (release 1.1)

   ==========================================  ====================  ====================
   Figure                                      Run 07                Run 10
   ==========================================  ====================  ====================
   Setup slack at SS, sign-off                 +16.2 ps              +16.3 ps
   Hold slack at FF, sign-off                  +11.9 ps              +11.9 ps
   Setup and hold, flow                        +14.4 and +11.9 ps    +9.5 and +11.9 ps
   Clock skew, SS and FF                       20.7 and 16.0 ps      20.7 and 16.0 ps
   SRAM clock ahead, SS                        40.8 to 48.5 ps       40.9 to 48.5 ps
   SRAM clock ahead, FF                        20.3 to 28.8 ps       20.3 to 28.8 ps
   Power on the workload, TT (estimate)        155.4 mW              155.4 mW
   Leakage at TT (estimate)                    2.215 mW              2.218 mW
   RVT, LVT and SLVT shares                    65.9, 22.4, 11.7%     65.8, 22.4, 11.8%
   Static IR drop, VDD and VSS (estimate)      1.85 and 2.28%        1.85 and 2.28%
   DRC and LVS                                 passed                passed
   Router markers                              0                     0
   Standard cells, taps and fill aside         86,448                86,676
   Cell area                                   13,245 um2            13,266 um2
   Scan flip-flops; chains of 903 and 904      14,461; 3 and 13      14,463; 1 and 15
   ==========================================  ====================  ====================

Figures that rest on the SRAMs' typical-only views are estimates. The
clock, Vt and chain figures come from the project's own checks, the others
from sign-off. The worst paths at sign-off are listed below. The change's
own paths end at ``u_regs.reg_rdata`` and in the ingress, with +18.1 ps and
more at SS.

.. table:: Worst paths at sign-off, run 10, functional mode

   ======  ==============================  ====================================  ========
   Corner  From                            To                                    Slack
   ======  ==============================  ====================================  ========
   SS      ``u_pcd.request_user[2]``       ``u_pcd.rd_en``                       +16.3 ps
   SS      ``u_bridge.reg_addr[5]``        ``u_regs.reg_rdata[27]``              +18.1 ps
   SS      ``u_rot.load_data[75]``         ``u_rot.cos_re_low[3][17]``           +18.2 ps
   FF      ``u_fifo.matrix[0][130]``       ``u_edge.w_operand[56]`` (hold)       +11.9 ps
   FF      ``u_fifo.matrix[2][341]``       ``u_edge.current[258]`` (hold)        +11.9 ps
   ======  ==============================  ====================================  ========

5 Sign-off
==========

The first whole run with ``--record`` passed 27 checks and failed ``drc``
and ``lvs``: the GDS was older than the final DEF. The make rule that
streamed the ECO's GDS took the DEF as made and did not stream it again
after the ECO stage had run once more. Commit 9939917 changed that rule, the
GDS was streamed again, and the release run then ended with::

   PASS  frozen       7 of 7 items passed, 729 s
           note: placement: frozen.except allows 32 changes
           note: clock_tree: frozen.except allows 2 changes
   PASS  lvs          7 of 7 items passed, 974 s
   PASS  drc          3 of 3 items passed
   PASS  rtl          7 of 7 items passed
   PASS  goals        7 of 7 items passed, 0 s
           note: leakage_power_mw = 2.2177, with no bound
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS bfr_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The bench ran 12 runs on the patched RTL and 24 on its synthesized and final
netlists (``gatesim``). The mutation check drew 30 mutants from all modules,
none in the changed logic, and left the same two survivors as in 1.0.
The checks of ``make eco-checks`` passed on the same database: the scan flush of all 16
chains, the four-state reset simulation, the Vt count, the clock check, the
bump feed points (equal to 1.0's) and the floorplan check (63.7%
utilization on the final DEF, as on 1.0's). The abstract check passed on the
1.1 LEF view, the route gate passed (0 router markers, +9.5 ps setup and
+11.9 ps hold on the flow's extraction), and the equivalence checker proved the final
netlist equal to the patched RTL (exit 0).

6 RTL comparison of the column rotator
======================================

The ``rtl`` check of the ECO configuration first failed on 152 registers: the
four ``u_rot.imag_down`` bits, and 148 registers of ``u_merge.carry`` and
``u_merge.pm_wr_data`` that found no partner, while 48 bits of
``u_rot.out_data`` appeared in the RTL only under the top-level net that they
drive, ``rotated_data``. In run 07 the same check had flagged
``u_rot.real_down`` and the real halves of ``u_rot.out_data`` instead. The
rotator and merger RTL is the same in 1.0 and 1.1.

A look at the synthesized netlist, its synthesis log and stage records, and
a SAT comparison of the rotator's cones against the RTL found that synthesis
kept every one of these registers by name, with the RTL's next-state
function from any start state. The check's RTL reader stores the unpacked
arrays ``real_down[4]`` and ``imag_down[4]`` with element 3-k at bit k, so
it pairs the netlist's ``real_down[k]`` with element 3-k, and it names part
of the rotator's output register after the net ``rotated_data``. Paired by
element and by name, the registers equal the RTL. Run 07's record and the
1.0 configuration gave the reason as states that reset never reaches, which
was wrong. Both configurations now give this cause, and the ECO
configuration lists ``u_rot.imag_down`` and ``rotated_data`` beside the 1.0
entries. Those registers' fan-out then rests on 20,000 random cycles, and
the equivalence job proves the final netlist equal to the patched RTL.
Declaring the two arrays packed would remove the entry, but changes the RTL
of the released design, so it is left for a later revision.

7 Not run or open
=================

* Commit 6ef1ee6 added one check to the busy-drop test and changed a
  message after run 10. That bench passed ``bench`` alone on the patched
  RTL, and CI runs it with coverage and mutants. Run 10's ``gatesim`` used
  the bench before it.
* No mutant of the 30 fell in the changed logic. The new tests were instead
  seen to fail on nine of ten faults planted by hand in a copy of the
  patched RTL: DROP_BUSY ignored, no error bit for a dropped report, the
  drop decision following ``CTRL`` during a drain, a report being written
  dropped when ``CTRL`` is set, ``CTRL`` kept over a core reset, reserved
  ``CTRL`` bits writable, revision 0, every header dropped, and the buffer
  freed before its report is resolved.
* The tenth fault, a header check that takes ``DROP_BUSY`` as written in
  the same cycle, passed the bench. The ports do not bound how long before
  ``apb_pready`` the write reaches the core, so ``test=ctrl_check`` sweeps
  the write around the header check and checks only the outcomes on either
  side. The RTL takes the flip-flop's value, from before the write.
* The bound of six cycles after ``apb_pready`` within which
  ``test=ctrl_change`` wants a held header dropped is the bench's own; the
  interface specification states no such bound.
* The ECO stage resized no start cell: repair chose no size change on the
  failing paths.
* Timing through the SRAMs, power and IR drop rest on the SRAMs'
  typical-only views.
