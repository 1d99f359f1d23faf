=============================================
Run 21: release build of the low-power build
=============================================

1 What was run
==============

A clean clone of commit 8fa7b3c built 1.0's views and the low-power build's
views side by side (``make -j2 views lp-views``, 33 minutes), with the tree
stage running the branch trial. Its trial table equals the committed
``flow/sram_branches_lp.txt`` (``make check-branch-table`` with
``GRADE_DIR=build/lp``, and its self-test on a table with one relay more).
On that database ran ``make lp-checks``, ``make check-lp-sources`` with its
self-test, the Vt recovery report (run 20), and one whole sign-off run of
``signoff/bfr_lp.toml`` with ``--record``. The first such run stopped at
the bench, since the clone had no 1.1 bench copy (``build/eco/src``), which
``make signoff`` makes before it; ``lp-signoff`` now makes it too. The
second run, after ``make eco-src``, is the one reported here. ``.ci/run``
on a clean clone of commit 6617f45, which builds the same layout from the
table, gave a final DEF equal to this one (SHA-256 948993a4...).

2 Sign-off
==========

The sign-off's verdict, with every check's line, was::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 100 s
    PASS  placement    4 of 4 items passed, 107 s
    PASS  structure    7 of 7 items passed, 124 s
    PASS  grid         7 of 7 items passed, 147 s
    PASS  bench        16 of 16 items passed, 202 s
    PASS  design       14 of 14 items passed, 205 s
    PASS  macros       11 of 11 items passed, 230 s
    PASS  crossings    11 of 11 items passed, 264 s
    PASS  parasitics   3 of 3 items passed, 490 s
    PASS  electrical   13 of 13 items passed, 491 s
    PASS  slack        45 of 45 items passed, 531 s
    PASS  corners      11 of 11 items passed, 552 s
    PASS  frozen       4 of 4 items passed, 574 s
    PASS  mutants      2 of 2 items passed, 596 s
    PASS  coverage     3 of 3 items passed, 655 s
    PASS  equiv        6 of 6 items passed, 656 s
    PASS  lvs          7 of 7 items passed, 904 s
    PASS  routing      5 of 5 items passed, 992 s
    PASS  rtl          7 of 7 items passed, 1526 s
    PASS  exceptions   3 of 3 items passed, 1529 s
    PASS  clocks       13 of 13 items passed, 1532 s
    PASS  sdc          23 of 23 items passed, 1534 s
    PASS  constrained  19 of 19 items passed, 1541 s
    PASS  gatesim      24 of 24 items passed, 1773 s
    PASS  drc          3 of 3 items passed, 1847 s
    PASS  power        4 of 4 items passed, 1847 s
    PASS  ir           2 of 2 items passed, 2117 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS bfr_lp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its figures: setup slack +18.9 ps at SS and hold slack +11.0 ps at FF in
both modes, 83,677 placed cells with 12,903 um2 of cell area (60.9% by
sign-off's measure), 85.12 mW on the workload at TT (macros 50.80 mW, of
them 44.0 mW stated; clock 7.32 mW; flip-flops 13.31 mW; other cells
13.69 mW), 2.24 mW of leakage at TT, a static drop of 1.38% (9.6 mV), clock
pin slew 33.9 ps at TT and 32 cycles per tone per lane. Power, leakage and
drop rest on the SRAMs' typical-only views and are estimates. The run wrote
its figures into ``runs/signoff.csv`` under ``bfr_lp``.

The release run, ``signoff run signoff/bfr_lp.toml --release`` on the same
database after the record, ended::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS bfr_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults

3 Own checks
============

Every own check of ``make lp-checks`` passed on the database:

.. table:: Own checks of the low-power build, run 21

   ===================================  ==================================================
   Check                                Result
   ===================================  ==================================================
   Scan flush                           16 chains of 904 and 905, all bits through
   Scan-shift SRAM test                 no clock edge at any macro in 1,810 shift cycles,
                                        ``ce_in`` high on 118 to 199 of them; self-test
                                        failed on gates with ``scan_en`` on their test enable
   Four-state reset                     every output known after reset
   Clock check, SS                      skew 14.6 ps, SRAM 31.8 to 40.8 ps ahead
   Clock check, FF                      skew 10.2 ps, SRAM 28.5 to 37.6 ps ahead
   Clock gates                          80, register gates on ``scan_en``, SRAM gates tied low;
                                        both self-tests failed as they must
   Vt mix                               RVT 65.2%, SLVT 12.4%
   Bump feed points                     equal to 1.0's
   Drop-in against 1.0                  outline, 351 pins with 437 shapes, straps equal
   Floorplan                            61.8% placed, 62.9% final DEF (band 60 to 65%)
   ===================================  ==================================================

4 Not run
=========

``make signoff``, which rebuilds all four releases and runs their whole
sign-offs in turn, was not run on these commits.
