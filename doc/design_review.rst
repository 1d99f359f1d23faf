===========================
Reedbed-BFR Design Review
===========================

1 Scope
=======

The plan was reviewed before design work by reading the requirements and the
plan alone and working concrete cases through it. A second reading of the
plan added five cases, listed in section 3. Each finding below gives the
failing case, its severity, the fix or the reason for none, and the test or
run that covers it. Bench runs are named by their plusargs.

2 Findings of the first review
==============================

The findings of the first review are listed below.

.. table:: First review

   ====  ==================================================  ========  ===============================================  ==============================================
   Ref   Failing case                                        Severity  Fix                                              Covered by
   ====  ==================================================  ========  ===============================================  ==============================================
   O1    Segment list replaced while the previous report     Serious   Tags travel with each tone                       ``test=mixed``, reports of two users with
         is still in the lanes, so late tones use the                                                                   edges near tone 60, in both orders
         next user's list
   O2    Lane count chosen by size breaks a fixed            Serious   Limit per lane, lane count read from ``ID``,     ``test=workload``, figures
         throughput limit                                              stagger floor(32 j / LANES), back end for 5      ``report_cycles`` and ``lanes``
   O3    Tone FIFO too shallow and rotator at the lanes'     Serious   Rotator at twice the lanes' rate, FIFO depth     ``test=codebooks`` with an edge before every
         rate when an edge precedes every tone                         from the estimator's latency, same-entry         tone, FIFO overflow assertion, accumulator
                                                                       updates on consecutive cycles                    proof
   L1    APB bridge hangs after a core reset shorter than    Serious   Core reset synchronized into ``clk_apb`` with    ``test=core_reset``, pulses of 1, 2 and 3
         one ``clk_apb`` period                                        asynchronous assertion, pslverr while in         core cycles at several phases
                                                                       reset, request synchronizer without reset
   L2    Ready ports accept a transfer at the first edge     Serious   Ready flip-flops cleared asynchronously,         ``test=core_reset``, reset asserted in the
         of a core reset                                               responses carry user and address                 cycle of a handshake and the one after
   L3    Registered ``pcd_rsp_ready`` cannot carry a word    Serious   Ready drives the skid buffer's load enable       ``test=backpressure``, single-cycle highs
         per cycle                                                                                                      and lows, rate with ready held
   B1    Back-end region overfilled at 116%                  Serious   Regions re-divided for about 65% density         Floorplan check on the placed database
   O4    Edge estimator rate against its cell budget         Moderate  One column per 2 cycles, 16 multipliers          Cell count of ``bfr_edge`` at synthesis
   O5    A second report overwrites a full, unread buffer    Moderate  Header held while the user's buffer is busy      ``test=mixed``, two reports of one user
   L5    Next beat after a mid-report reset taken as a       Moderate  Header fields that must read 8x2, reserved       ``test=core_reset`` at beats 1, 100, 208;
         header                                                        bits zero, beat count to ``rpt_tlast``; a        ``test=errors``, short and long reports
                                                                       sender starts a new packet after a core
                                                                       reset (Interface Specification, section 6.1)
   L6    User table and segment list sampled at different    Moderate  Staging registers and per-user commit,           ``test=commit``
         times                                                         captured at header acceptance
   L7    Gated units miss the synchronous reset              Moderate  Clock gate enables forced on in reset            Four-state simulation of the netlist from X
   B3    One feed point per bump exceeds 3% IR drop          Moderate  Each bump feeds its pad's straps as a row of     Sign-off ``ir`` on VDD and VSS
                                                                       points
   B4    LVT slack too small to move arrays to RVT           Moderate  Vt planned by unit, stages cut for 500 ps in     Vt count and SS timing after recovery
                                                                       LVT with 10% spare
   B5    SRAM clock window invites thousands of hold         Moderate  SRAM clock pins 20 to 50 ps ahead of the         Clock arrival check after the tree, hold
         buffers                                                       flip-flops' mean                                 buffer count on SRAM inputs
   B6    The locked cell ceiling of 160,000 passes far       Moderate  None: the ceiling is twice the plan on purpose,  Cell count of each synthesis in ``runs/``
         more than planned                                             each synthesis is compared with 80,000
   B7    Macro origins off the M4 track                      Minor     Origins on 0.048 um in y, site grid in x         Floorplan check, macro grid
   ====  ==================================================  ========  ===============================================  ==============================================

3 Cases of the second reading
=============================

The five cases of the second reading held for the plan. Each was settled in
the specification and the reference model, as listed below.

.. table:: Second reading

   ====  ==================================================  ========  ===============================================  ==============================================
   Ref   Failing case                                        Severity  Fix                                              Covered by
   ====  ==================================================  ========  ===============================================  ==============================================
   R1    Core reset reaches the APB state machine through    Serious   Two more ``clk_apb`` flip-flops after the        ``test=core_reset``, short pulses at several
         one asynchronous path, so the state and pready                synchronizer                                     phases; crossing check on the netlist
         flip-flops can part
   R2    Map layout and validity undefined for a partial     Serious   Word address 3p for tone index p, valid tone     ``test=mixed``, full report then a partial
         report                                                        range per map, err outside it                    one, reads outside the range
   R3    A reader combines two reports in one matrix         Serious   ``pcd_rsp_seq`` with every response, reader      ``test=mixed``, seq increments and changes
                                                                       rereads on a change                              across a rebuild
   R4    Accumulator has no start value for a new report,    Serious   First tone clears both entries and makes no      ``test=mixed``, the same report twice gives
         and the first tone pairs with another report's                estimate                                         the same words
   R5    Codebook in the header and in the registers can     Moderate  Header must match the committed codebook and     ``test=errors``, codebook and bandwidth
         differ                                                        bandwidth mode, else dropped                     mismatch
   ====  ==================================================  ========  ===============================================  ==============================================

A case found after RTL freeze is added below. It changed the bridge, and the
layout was rebuilt from the new RTL.

.. table:: After freeze

   ====  ==================================================  ========  ===============================================  ==============================================
   Ref   Failing case                                        Severity  Fix                                              Covered by
   ====  ==================================================  ========  ===============================================  ==============================================
   L1    Two core resets about four ``clk_apb`` cycles       Serious   APB side waits for four samples out of reset     ``test=core_reset_pair``, spacings of 2 to 8
         apart let a write that ended with ``apb_pslverr``             before it launches a transfer                    cycles at many phases, then a read-back
         take effect
   ====  ==================================================  ========  ===============================================  ==============================================

Release 1.1 adds ``CTRL.DROP_BUSY`` as an ECO on the 1.0 database. A review
of the change before its RTL patch found the five cases below, and each was
fixed in the interface specification or in the ECO's plan.

.. table:: Release 1.1 change

   ====  ==================================================  ========  ===============================================  ==============================================
   Ref   Failing case                                        Severity  Fix                                              Covered by
   ====  ==================================================  ========  ===============================================  ==============================================
   E1    "Busy" named only the buffer's internal state, so   Serious   Busy stated at the ports: certain for a header   ``test=busy_window``, bad then good and good
         a bench could not tell whether a report that                  on the edge after the buffer report's last       then good reports of one user at several
         follows another of its user must be dropped                   beat, free once that report's status bit is      gaps, either outcome only in the free window
                                                                       set, either in between
   E2    ``DROP_BUSY`` cleared while a dropped report        Serious   Decision taken at the header check, held to      ``test=ctrl_change`` (set in a stall, cleared
         drains turned its remaining beats into a new                  ``rpt_tlast``; a held header is checked again    in a drain), ``test=ctrl_check`` (write in
         report; set while a header is held, the header                every cycle; a write in the cycle of a check     the cycle of a header check)
         stayed held                                                   takes effect after it
   E3    The register map changed beyond the new bit, so     Moderate  Only 0x004 and ``ID`` bits 7:4 differ from 1.0   ``test=registers``, sweep with ``CTRL`` and
         1.0 software read other values                                                                                 the ``ID`` revision
   E4    A busy report dropped through the 1.0 bad-report    Serious   Busy drops never enter the write stage, so the   ``test=busy_map``, the earlier map bit-exact
         path wrote its beats into the buffer that still               buffer, its descriptor and its flags keep the    while a later report is dropped, waiting and
         holds the earlier report                                      earlier report                                   while being read
   E5    The ECO removes gates and adds flip-flops, which    Moderate  ``[frozen]`` names exactly the 32 removed gates  Run 10: ``frozen`` passed; scan flush of all
         fail the frozen placement and clock tree, and                 and two new flip-flops; each flip-flop joins a   16 chains of 903 and 904
         two flip-flops on one chain break the balance                 different 903-long chain
   ====  ==================================================  ========  ===============================================  ==============================================

Release 1.2 adds a 1.6 GHz grade of the block, laid out anew at 625 ps on
the 1.0 outline and pins. A review of its plan found the five cases below,
and each was fixed in the plan before the grade's layout.

.. table:: Release 1.2, the 1.6 GHz grade

   ====  ==================================================  ========  ===============================================  ==============================================
   Ref   Failing case                                        Severity  Fix                                              Covered by
   ====  ==================================================  ========  ===============================================  ==============================================
   S1    The drop-in pins and straps were neither rebuilt    Serious   The pins stage places every signal pin from      Sign-off ``frozen`` (pins, pin order, outline,
         from 1.0 nor checked: a pin placer run on a new               ``flow/pin_plan.txt``, written from 1.0's        ports against 1.0's final DEF); ``make
         netlist moves pins inside their spans, the                    final DEF; outline and M8 and M9 straps keep     check-dropin`` compares the LEF pins, the
         floorplan check tests sides and layers only, and              1.0's settings                                   straps and the supply pins with 1.0's
         an area goal would take a narrower die
   S2    The port budgets kept in ps take 65 ps out of the   Serious   ``grade/ingress.patch`` and ``grade/pcd.patch``  The locked bench on the patched copy; the
         paths from ``rpt_tvalid`` and ``pcd_rsp_ready``               keep both inputs off the wide load enables       port groups of the grade's slack reports
         to wide load enables, which no pipeline stage                 (3 and 7 flip-flops), with the ports cycle for   (runs 12 and 13)
         inside the block can reach                                    cycle as in 1.1
   S3    The floorplan check's 63 +- 1% band leaves about    Moderate  The grade's utilization band is its own, 63 to   ``make grade-check-floorplan`` in CI on the
         430 um2 of cells on the fixed outline, so one                 68%, derived in specification section 15         placed design and on the final DEF
         pipeline stage in the lanes fails CI
   S4    The grade's bench list was not held to 1.1's, so    Serious   The grade's design description runs 1.1's bench  ``make check-grade-sources`` in CI, with its
         a grade that dropped a bench run could still pass             runs on 1.1's bench copy, made from the locked   self-test on a copy without one bench run
                                                                       bench and ``eco/tb.patch`` alone
   S5    "1.0 and 1.1 unchanged" rested on the record        Serious   ``make signoff`` compares the rebuilt DEFs,      ``make check-releases`` with its self-test on
         check's 2% band, and a grade patch placed in                  netlists and GDS with digests of a rebuild of    a DEF with one cell moved by a site;
         ``eco/`` would change 1.1                                     the 1.1 release commit; grade patches live in    ``make check-grade-sources`` (patches change
                                                                       ``grade/`` and change ``rtl/`` only              only ``rtl/``)
   ====  ==================================================  ========  ===============================================  ==============================================

Release 1.3 is a low-power build of the 1.1 function at 690 ps, with each
SRAM and the large register groups behind clock gates, laid out anew on the
1.0 outline and pins. A review of its plan found the five cases below, and
each was fixed in the plan before the layout.

.. table:: Release 1.3, the low-power build

   ====  ==================================================  ========  ===============================================  ==============================================
   Ref   Failing case                                        Severity  Fix                                              Covered by
   ====  ==================================================  ========  ===============================================  ==============================================
   P1    The wrapper's ``ICGx1`` on a macro clock pin        Serious   Each gate is a cell of its SRAM's branch,        Project clock check with ``SRAM_GATES=1``
         misses the clock-pin slew limit and the SRAM                  placed at its macro's pin, in the tree's Vt,     (window at SS and FF, each macro pin on a
         window, and the 1.0 tree stage's re-hanging of                sized with the branch up to ``ICGx8DC``; the     gate of its own), ``make lp-clock-check-fails``
         the macro pins would bypass the gates                         tree stage hangs the gates' clock inputs and     on a DEF with one macro pin on its gate's
                                                                       stops on a macro pin without its own gate        input; sign-off ``clocks`` (pin slew at TT)
   P2    Synthesis-inserted clock gates keep their test      Serious   No gate is inserted by synthesis: every          Project clock check, which lists any
         enable tied low, so shift breaks the chains                   register gate is an explicit ``bfr_clock_gate``  register gate whose test enable does not come
                                                                       with ``scan_en`` on its test enable              from ``scan_en``, with ``make
                                                                                                                        lp-clock-check-fails`` on a capture gate tied
                                                                                                                        low; scan flush of the 16 chains
   P3    Dropping the whole ``[[retimed]]`` entry fails the  Moderate  No patch of 1.3 touches the column rotator, so   Sign-off ``rtl`` on the 1.3 synthesis
         ``rtl`` check on the rotator's output register                the entry stays whole in the 1.3 configuration
         and the merger registers it feeds
   P4    A fourth layout stream with its own branch trial    Moderate  CI builds the 1.2 and 1.3 SRAM branches from     CI time in the README; ``make
         keeps CI over 30 minutes however the streams are              committed tables written by the trial, and       check-branch-table`` in ``make signoff`` with
         arranged                                                      ``make signoff`` runs the trials and fails if    its self-test on a table with one relay more
                                                                       their choice differs
   P5    No planned check sees an SRAM written during        Serious   The SRAM gates are held closed while             ``make scan-sram`` on the final netlist, with
         shift, because every one holds the scan inputs                ``scan_en`` is high, with their test enable      ``make scan-sram-selftest`` on a copy whose
         at 0                                                          tied low                                         SRAM gates take ``scan_en``
   ====  ==================================================  ========  ===============================================  ==============================================
