===============================
Reedbed-BFR Integration Notes
===============================

1 Block
=======

``bfr`` is the beamforming feedback resolver of the access point chip. It is
delivered as one flat ASAP7 hard macro that holds 16 SRAM macros, with the
outline of 319.14 x 157.68 um fixed at RTL freeze. ``clk_core`` runs at 690 ps (1.45 GHz) at SS, 0.63 V, 100 C, and
``clk_apb`` at 5 ns, asynchronous to it. Ports, registers and their
behaviour are specified in the Reedbed-BFR Interface Specification.

This is release 1.1. It adds the register ``CTRL`` at 0x004, whose bit
``DROP_BUSY`` drops a report for a busy user instead of holding the report
stream, and the revision 1 in ``ID`` bits 7:4. It was made as a functional
ECO on the routed 1.0 database, and for the chip it changes only what the
table below lists.

.. table:: Changes from release 1.0

   ==============================  ==================================================
   Item                            Release 1.1
   ==============================  ==================================================
   Ports, pins, outline, keep-out  Unchanged (sign-off ``frozen`` check, run 10)
   Grid and bump feed points       Unchanged (own bump check, run 10)
   SRAM placement, clock tree      Unchanged but for two new flip-flops on leaves
   Registers                       ``CTRL`` at 0x004, ``ID`` bits 7:4 read 1
   Scan chains                     Chains 13 and 15 hold 904 flip-flops (section 7)
   Port budget reference           New register for ``clk_core`` (section 5)
   Timing, power, IR drop          Run 10 figures below
   ==============================  ==================================================

Each figure below names the run that made it, numbered as in the run
records. Run 10 (commit 9be2d40) is the whole sign-off run of release 1.1 on
the ECO database, and the hand-off views of 1.1 come from it. Run 07 (commit
843bb28) signed release 1.0 off. Figures of run 07 are given where the ECO
cannot change them, and run 10's checks found them unchanged. Figures that
rest on the SRAMs' typical-only views are estimates and are marked so.

2 Hand-off views
================

``make eco-views`` writes the 1.1 views below into ``build/eco/views/``
(``ECO_BUILD`` moves it), and ``make views`` the 1.0 views into
``build/flow/views/``. For run 10 they were built from the ECO's final
database, and the abstract check passed on the LEF view.

.. table:: Hand-off views

   =====================  ==============================  ==================================================
   View                   File                            Contents
   =====================  ==============================  ==================================================
   Layout                 ``bfr.gds``                     Cells from the kit's layouts and all wiring, with
                                                          the 16 SRAMs as empty cells under their cell names
   Abstract               ``bfr.lef``                     Outline, pins, supply straps on M8 and M9, and
                                                          obstructions open over the keep-out (section 8)
   Timing at SS           ``bfr_ss.lib``                  Timing model at SS, 0.63 V, 100 C
   Timing at FF           ``bfr_ff.lib``                  Timing model at FF, 0.77 V, 0 C
   Netlist                ``bfr.v``                       Final netlist without supply pins
   Netlist with supplies  ``bfr_pg.v``                    Final netlist with ``VDD`` and ``VSS``
   Parasitics             ``bfr.spef``                    Wires extracted from the final layout
   Constraints            ``bfr_func.sdc``                Functional mode
   Constraints            ``bfr_shift.sdc``               Scan shift mode
   =====================  ==============================  ==================================================

The timing models are written one corner a session, from the functional
constraints without the port drivers. ``scan_en`` and ``scan_mode`` are left
free in them, so that they also hold the scan ports' arcs. They carry each
clock's insertion delay as clock tree paths. The constraint views source no
other file. Clocks, uncertainty, derates, budgets, drivers, loads and
exceptions are written out, and each was read back on the view netlist
without a warning.

3 Pins
======

Pins are placed by interface. The report stream is on the west edge, the
precoder port on the east edge below the monitor keep-out, and APB, clocks,
resets and scan on the south edge, with ``clk_core`` near its middle.
Signals are wired on M1 to M7 only (run 07, final DEF). The tables of this
section are generated from run 07's LEF view by ``make pin-table``.

.. include:: pins.rst

4 Clocks
========

The clocks of the two modes are listed below. Uncertainty is 20 ps for setup
and 8 ps for hold in both modes. The constraints derate cells and wires by
5%, and the SRAMs' arcs by 10%.

.. table:: Clocks by mode

   ==============  ==========================  ================================
   Clock port      Functional                  Scan shift
   ==============  ==========================  ================================
   ``clk_core``    690 ps                      10 ns, one source for both ports
   ``clk_apb``     5 ns, asynchronous          10 ns, one source for both ports
   ==============  ==========================  ================================

The insertion delay of each clock at its flip-flops is listed below for
balancing at the chip (run 10, the project's clock check on the final
database; ``make eco-checks`` gave the same in run 11).
It is the latest rising arrival at each flip-flop's clock pin, taken from
the clock port with the constraints' port driver (``BUFx2_ASAP7_75t_R``), on
the extracted wires and without the 5% derate. The SRAM clock pins are
clocked ahead of the flip-flops and are not in the table.

.. table:: Insertion delay, run 10

   ==============  ======  ==========  =========  ================
   Clock           Corner  Flip-flops  Mean (ps)  Range (ps)
   ==============  ======  ==========  =========  ================
   ``clk_core``    SS      14,374      206.8      195.3 to 215.9
   ``clk_core``    FF      14,374      133.6      125.4 to 141.4
   ``clk_apb``     SS      97          274.8      274.1 to 275.5
   ``clk_apb``     FF      97          142.7      142.0 to 143.6
   ==============  ======  ==========  =========  ================

The same check gives a skew of 20.7 ps at SS and 16.0 ps at FF among the
``clk_core`` flip-flops, and the SRAM clock pins 40.9 to 48.5 ps ahead of
their mean at SS and 20.3 to 28.8 ps at FF (run 10, against 20.7, 16.0,
40.8 to 48.5 and 20.3 to 28.8 ps in run 07). The chip's registers that launch into or
capture from the block's ports should be clocked level with the mean, since
the port budgets of section 5 count from it.

5 Port timing
=============

Port budgets count from the mean clock arrival at the block's registers. The
constraint views stand for it by the clock pin of one register that lies
nearest the mean at SS and FF alike (``-reference_pin``), as listed below.

.. table:: Budget references, run 10

   ==========  ==============  ==================================================
   Mode        Clock           Reference register
   ==========  ==============  ==================================================
   Functional  ``clk_core``    ``u_ingress.desc_segmask[360]$_DFFE_PP_``
   Functional  ``clk_apb``     ``u_bridge.apb_pready$_DFFE_PP_``
   Shift       ``clk_shift``   ``u_unpack.ring[4][41]$_DFFE_PP_``
   ==========  ==============  ==================================================

An input budget is the latest time after the reference edge at which new
data may reach the port, and the data must hold until that edge. An output
budget is the time that the chip's path from the port to its capturing
register may take, and the output holds until the reference edge. The
budgets are listed below.

.. table:: Port budgets

   =====================  ============================  =============  ======  ======
   Interface              Ports                         Clock          Input   Output
   =====================  ============================  =============  ======  ======
   Report stream          ``rpt_*``                     ``clk_core``   310 ps  310 ps
   Precoder port          ``pcd_*``                     ``clk_core``   275 ps  275 ps
   APB                    ``apb_*``                     ``clk_apb``    2.5 ns  2.5 ns
   Scan, functional mode  ``scan_in``, ``scan_out``     ``clk_core``   310 ps  310 ps
   All ports, shift       All but the clock ports       ``clk_shift``  2.0 ns  2.0 ns
   =====================  ============================  =============  ======  ======

All ports are driven in the constraints by ``BUFx2_ASAP7_75t_R`` and loaded
with 5 fF. All functional outputs come from flip-flops, and all inputs go to
flip-flops except ``rpt_tvalid`` and ``pcd_rsp_ready``, which drive the load
enables of their skid buffers. The reset ports have no budget (section
6). Run 10's sign-off met all budgets in both modes at SS and FF, with
setup slack of +16.3 ps at SS and hold slack of +11.9 ps at FF over the
whole block. In release 1.0 the ``clk_core`` reference was
``u_regs.commit_seg_hi[3][12]$_SDFFE_PP0P_``.

6 Resets
========

``rst_core_n`` and ``rst_apb_n`` are active low. Each is asserted
asynchronously and released inside the block through a two-stage
synchronizer on its own clock, and ``rst_core_n`` also through one on
``clk_apb``. The chip must keep to the rules below.

* Each reset is held low for at least two cycles of its own clock, and that
  clock must run for the release, which takes two of its edges.
* Either reset can be asserted alone, at any time, while the clocks keep to
  the ratio that the Reedbed-BFR Interface Specification, section 2.2,
  states.
* The reset ports carry no port budget. The constraints bound each path
  from them to one core period (690 ps).
* In ``scan_mode`` each synchronizer output follows its reset port, and both
  resets must be held steady while the chains shift.

What each reset does at the ports, including the APB transfers that end with
``apb_pslverr`` after a core reset, is specified in the Reedbed-BFR Interface
Specification, section 6. Neither port accepts a transfer while the core is
in reset, because ``rpt_tready`` and ``pcd_req_ready`` are held low.

7 Scan
======

All flip-flops but the synchronizers and the two ready flip-flops are scan
flip-flops in 16 chains, listed below (run 10, scan report of the ECO
stage).

.. table:: Scan chains, run 10

   ============  ==========  ===================================================
   Chains        Length      Contents
   ============  ==========  ===================================================
   0             904         ``clk_core`` flip-flops, then one lockup latch
                             (``scan_lockup_0``, on the ``clk_core`` tree), then
                             the 93 ``clk_apb`` flip-flops
   1 to 13, 15   904         ``clk_core`` flip-flops; 13 and 15 each gained one
                             new flip-flop in 1.1
   14            903         ``clk_core`` flip-flops
   ============  ==========  ===================================================

The chains hold 14,463 flip-flops in run 10 (14,461 in run 07). In shift both clock ports are driven from
one 100 MHz source, ``scan_mode`` and ``scan_en`` are 1, and chain i shifts
from ``scan_in[i]`` to ``scan_out[i]``. The two clock trees differ in
insertion delay (section 4), which the lockup latch of chain 0 takes up.
Only shift is constrained, and capture is not timed as a separate mode. In
operation ``scan_mode`` and ``scan_en`` must be tied or driven to 0. Each
``scan_out`` is gated by ``scan_mode`` and reads 0 outside test. The scan
flush simulation of the final netlist passed on all 16 chains in run 10.

8 Monitor keep-out
==================

The chip's process and thermal monitor is placed in the 40 x 40 um keep-out
at the northeast corner, from x = 279.14 to 319.14 um and y = 117.68 to
157.68 um. The block's north and east outline edges bound it. The layers
inside it are divided as listed below.

.. table:: Layers inside the keep-out

   ============================  ===========================================  ==========================
   Layers                        Block                                        Chip
   ============================  ===========================================  ==========================
   Wells, implants and devices   Nothing                                      Monitor cells
   M1 to M5, with V0 to V4       Nothing                                      Monitor wiring, entering
                                                                              across the north and east
                                                                              edges
   M6 and M7                     Supply straps and a few signal wires         Nothing
   M8 and M9                     Supply straps, part of the supply pins       Nothing
   ============================  ===========================================  ==========================

The LEF view obstructs the whole outline on M1 to M9 and on the Vt implants,
except the keep-out on M1 to M5 and the implants, and places no pin in it.
The floorplan check holds the placed design to this, and the abstract check
holds the LEF view (both passed in runs 07 and 10). A count of the
shapes of the GDS view inside the keep-out found none below M6 (run 07).
The supply grid of the block does not reach below M6 there, and the chip
brings the monitor's supplies in on M1 to M5. The DRC of the merged layout at
the chip covers the spacing across the west and south edges of the keep-out.

9 SRAMs
=======

The 16 SRAMs are the kit's fake RAM macros. The GDS view holds them as empty
cells under their cell names, placed as in the layout, and the chip merges
the SRAM layouts into them by cell name. The placements of run 07 are listed
below, where each bank's macro is ``u_sram.u_macro``. Pairs face each
other, MY then R0, with their pins in the channel between them.

.. table:: SRAM placement, run 07

   ================================  ===================  =============  =======  ========================================
   Banks                             Cell                 Size (um)      y (um)   x of origins (um)
   ================================  ===================  =============  =======  ========================================
   ``u_rbuf.g_bank[0]`` to ``[3]``   ``fakeram_256x64``   16.72 x 42.00  114.576  1.08, 28.782, 47.52, 75.222
   ``u_rbuf.g_bank[4]`` to ``[7]``   ``fakeram_256x64``   16.72 x 42.00  71.616   1.08, 28.782, 47.52, 75.222
   ``u_pmap.g_bank[0]`` to ``[7]``   ``fakeram_256x128``  16.72 x 84.00  72.576   94.986, 121.716, 141.426, 168.156,
                                                                                  187.866, 214.596, 234.306, 261.036
   ================================  ===================  =============  =======  ========================================

Sign-off treats the SRAMs as black boxes drawn by their LEF pins. Their pins
are compared, and spacing and shorts to their LEF metal are checked, but
nothing inside them. Run 05's DRC (commit 154e1ea) found 262 markers inside the SRAM
outlines, which come from the kit's SRAM abstract. With the SRAMs streamed
as empty cells, DRC and LVS passed in runs 07 and 10. The merged SRAM layouts are
checked at the chip.

The SRAMs' Liberty views are typical only (0.7 V, 25 C) and serve at both
SS and FF. Timing arcs through the SRAMs rest on them and are estimates, and
so is the slack of any path into or out of an SRAM. The port arcs of the
timing models pass through no SRAM, because each port meets a flip-flop
before any SRAM.

10 Power and IR drop
====================

The supply pins are ``VDD`` and ``VSS``, as vertical straps on M9 and
horizontal straps on M8 (section 3). The IR analysis fed each rail at bumps
50 um apart with 16 um pads, each bump feeding the M9 straps under its pad
as a row of points 2 um apart. The bumps sit on two square grids offset by
25 um in x and y, centred on the die, as listed below.

.. table:: Bumps assumed by the IR analysis

   =====  =====  ======================  ============================
   Rail   Bumps  x of centres (um)       y of centres (um)
   =====  =====  ======================  ============================
   VDD    21     9.57 + 50 i, i = 0..6   16.34, 66.34, 116.34
   VSS    18     34.57 + 50 i, i = 0..5  41.34, 91.34, 141.34
   =====  =====  ======================  ============================

The bump file of both sign-off configurations holds these bumps, and the
final DEFs of runs 07 and 10 give the same feed points. The worst static drop
was 1.85% on VDD and 2.28% (16.0 mV) on VSS in run 10, as in run 07, an
estimate, against 3% per rail. Because the block is
flat, it takes the whole 3% budget, and none of it is left for chip wiring
between the bumps and the M9 straps. The chip's bumps must therefore land on
the straps at this pitch or finer.

The block's power at the typical corner (TT, 0.7 V, 25 C) is listed below.
All of these figures rest on the SRAMs' views and are estimates.

.. table:: Power at TT

   ===============================  =========  =============================================
   Figure                           Value      Run and source
   ===============================  =========  =============================================
   Total, workload                  155.4 mW   Run 10, sign-off on the bench's workload
   SRAMs in that total              108.5 mW   Run 10, sign-off, views and stated power
   Leakage                          2.22 mW    Run 10, sign-off
   Leakage of the SRAM views        2.06 mW    Run 07, ``make vt-recovery``
   Leakage of the standard cells    0.12 mW    Run 07, ``make vt-recovery``
   ===============================  =========  =============================================

The specification states the SRAMs' power at full clock as 2.0 mW for each
``fakeram_256x64`` and 3.5 mW for each ``fakeram_256x128``. Sign-off adds
this stated power to what the SRAMs' views give. The two shares are compared
below.

.. table:: SRAM power, stated against views

   =================================  ============  ======================================
   Share of the 16 SRAMs              Value         Run and source
   =================================  ============  ======================================
   Stated, 8 x 2.0 mW + 8 x 3.5 mW    44.0 mW       Specification
   Views, on the workload             64.5 mW       Run 07, sign-off, estimate
   Of it, leakage in the views        2.06 mW       Run 07, ``make vt-recovery``, estimate
   Both, as signed off                108.5 mW      Run 07, sign-off, estimate
   =================================  ============  ======================================

The share of the views is the sum over the 16 SRAMs of sign-off's power by
instance on the workload (run 07), where the SRAMs keep their one typical
view. The two views carry the same clock energy (1.345 pJ an edge) and
leakage (128.9 uW), which make up nearly all of it, so each SRAM counts about
4.0 mW in them whatever its size. The 108.5 mW of run 07 holds both shares, and the IR analysis therefore counted more SRAM current than the
stated power alone.

11 Release 1.2: the 1.6 GHz grade
=================================

Release 1.2 adds a 1.6 GHz grade of the block for the faster product of the
chip: ``clk_core`` at 625 ps at SS, 0.63 V, 100 C, with the function of
release 1.1, ``ID`` included. It is a new layout of its own and comes with
its own views, which ``make grade-views`` writes into
``build/grade/views/`` with the file names of section 2. Either grade can
stand in the same slot, and the table below lists what the chip sees of
each.

.. table:: The 1.6 GHz grade against release 1.1

   ==============================  ====================================  ==============================
   Item                            1.6 GHz grade                         Release 1.1
   ==============================  ====================================  ==============================
   ``clk_core`` period at SS       625 ps                                690 ps
   Ports, pins, outline, keep-out  Those of 1.0, shape for shape         Those of 1.0
   M8 and M9 supply straps         Those of 1.0                          Those of 1.0
   Bump feed points for IR         Those of 1.0 (own bump check)         Those of 1.0
   Port budgets                    310, 275 and 2,500 ps, as 1.1         310, 275 and 2,500 ps
   Registers and behaviour         As 1.1                                Section 1
   Scan chains                     16 chains of 937 and 938              903 and 904
   Insertion delay, ``clk_core``   208.6 ps SS, 137.1 ps FF (mean)       206.8 ps SS, 133.6 ps FF
   Insertion delay, ``clk_apb``    237.2 ps SS, 136.5 ps FF (mean)       274.8 ps SS, 142.7 ps FF
   Power on the workload, TT       173.2 mW, estimate                    155.4 mW, estimate
   Leakage at TT                   2.26 mW, estimate                     2.22 mW, estimate
   Static IR drop                  2.65%, estimate                       2.28%, estimate
   ==============================  ====================================  ==============================

The grade's figures come from run 17 (``make signoff`` of commit 62282e8):
its whole sign-off run for the timing, power, leakage and drop, and the project's
clock check on the final database for the insertion delays, taken as in
section 4. The drop-in check (``make check-dropin``) compared the grade's
abstract view and final DEF with 1.0's and found the outline, all 351 pins
with their 437 shapes, the M8 and M9 straps of both supplies and the supply
pins equal. Sign-off's ``frozen`` check found the ports, pin shapes, pin
order and outline of 1.0's final DEF kept.

The grade's timing models hold the 625 ps core clock, and its constraint
views its own budget references, which are other registers than those of
section 5: ``u_rot.out_data[36]$_DFF_P_`` for ``clk_core``,
``u_regs.commit_seg_hi[3][5]$_SDFFE_PP0P_`` for the shift clock and
``u_bridge.hold_wdata[8]$_DFFE_PP_`` for ``clk_apb`` (views of run 17).
The chip must time the grade from the grade's views, not from 1.1's. The
grade draws about 11% more than 1.1 on the same workload, and
its static drop is still within the block's 3%, so the chip's bumps must
land on the straps at the pitch of section 10 for it too.

The grade's SRAM clock pins are clocked 30.4 to 38.4 ps ahead of the
flip-flops' mean at SS and 24.4 to 33.4 ps at FF (run 17), inside the
window of 20 to 50 ps with its 2 ps of margin, from a branch of the tree for
each SRAM pair that starts at the level-1 buffer (run 15). Nothing of it
reaches the chip's side: the SRAM clock pins are inside the block, and
sign-off timed every SRAM pin against the macros' views at SS and FF.

12 Release 1.3: the low-power build
===================================

Release 1.3 is a low-power build of the 1.1 function at 690 ps, for the
chips that run the block at 1.45 GHz from a power-over-Ethernet budget. Each
SRAM is clocked only on the cycles on which it is accessed, and the large
register groups only when they load. It is a new layout of its own, drop-in
on 1.0's outline, pins, keep-out and M8 and M9 straps, and comes with its own
views, which ``make lp-views`` writes into ``build/lp/views/`` with the file
names of section 2. The table below lists what the chip sees of it beside
release 1.1.

.. table:: The low-power build against release 1.1

   ==============================  ====================================  ==============================
   Item                            Low-power build                       Release 1.1
   ==============================  ====================================  ==============================
   ``clk_core`` period at SS       690 ps                                690 ps
   Ports, pins, outline, keep-out  Those of 1.0, shape for shape         Those of 1.0
   M8 and M9 supply straps         Those of 1.0                          Those of 1.0
   Bump feed points for IR         Those of 1.0 (own bump check)         Those of 1.0
   Port budgets                    310, 275 and 2,500 ps, as 1.1         310, 275 and 2,500 ps
   Registers and behaviour         As 1.1                                Section 1
   Scan chains                     16 chains of 904 and 905              903 and 904
   SRAMs in scan shift             Not clocked, contents kept            May be written
   Insertion delay, ``clk_core``   247.1 ps SS, 161.8 ps FF (mean)       206.8 ps SS, 133.6 ps FF
   Insertion delay, ``clk_apb``    349.1 ps SS, 180.3 ps FF (mean)       274.8 ps SS, 142.7 ps FF
   Power on the workload, TT       85.1 mW, estimate                      155.4 mW, estimate
   Leakage at TT                   2.24 mW, estimate                     2.22 mW, estimate
   Static IR drop                  1.38%, estimate                       2.28%, estimate
   ==============================  ====================================  ==============================

The figures come from run 21 (commit 8fa7b3c): its whole sign-off run for
the timing, power, leakage and drop, and the project's clock check on the
final database for the insertion delays, taken as in section 4. Release 1.3
is commit afc43f9: its clean ``make signoff`` build (run 22) gave a final
DEF, netlist, SPEF and hand-off views byte-equal to run 21's, and signed
them off again. The drop-in check (``make lp-dropin``) compared the build's
abstract view and final DEF with 1.0's and found the outline, all 351 pins
with their 437 shapes, the M8 and M9 straps of both supplies and the supply
pins equal. Sign-off's ``frozen`` check found the ports, pin shapes, pin
order and outline of 1.0's final DEF kept.

The build's constraint views carry their own budget references:
``u_rot.sin_im[3][15]$_DFF_P_`` for ``clk_core``,
``u_edge.current[235]$_DFFE_PP_`` for the shift clock and
``u_bridge.hold_addr[8]$_DFFE_PP_`` for ``clk_apb`` (views of run 21). The
chip must time the build from its own views. Its ``clk_core`` insertion
delay is about 40 ps longer than 1.1's, since every gated group adds a gate
and its own subtree below it; a chip that balances its tree to the block
must take the delay from these views.

Its SRAM clock pins are clocked 31.8 to 40.8 ps ahead of the flip-flops'
mean at SS and 28.5 to 37.6 ps at FF (run 21), inside the window of 20 to
50 ps with its 2 ps of margin, each behind a clock gate of its own at the
end of its pair's branch. The block draws about 55% of 1.1's power on the
same workload, so its static drop is lower, and the chip's bumps must still
land on the straps at the pitch of section 10. The power rests on the SRAMs'
typical-only views; a compiled SRAM's power with ``ce`` low differs from
them.

In scan shift the SRAMs see no clock edge, so a test program that loads the
SRAMs before shifting finds their contents as they were. Scan capture, with
``scan_en`` low, keeps the macros working as in the other releases.
