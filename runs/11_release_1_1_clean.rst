=============================================
Run 11: release 1.1 from a clean checkout
=============================================

1 What was run
==============

A clean clone of commit 8013ed5 ran ``make signoff`` once, start to end:
synthesis and the flow of 1.0 to its final database (THREADS=8), the 1.0
views with the abstract check, the patched copy, its synthesis and the ECO
stage on the 1.0 final database, the 1.1 views with the abstract check,
``make checks`` on the 1.0 database, ``make eco-checks`` on the 1.1
database, and the whole sign-off of both configurations. The continuous
integration entry point (``.ci/run``, which calls ``make ci``) ran beside it
on another clean clone, of commit 6ef1ee6, with an empty home folder.

2 Verdicts
==========

The 1.0 configuration ended with::

   PASS  record       18 of 18 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
           note: leakage_power_mw = 2.2152, with no bound
   SIGNOFF PASS bfr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures are run 07's: setup slack +16.2 ps at SS, hold slack +11.9 ps
at FF, 13,245 um2 of cells and 2.2152 mW of leakage.

The 1.1 configuration ended with::

   PASS  frozen       7 of 7 items passed
           note: placement: frozen.except allows 32 changes
           note: clock_tree: frozen.except allows 2 changes
   PASS  rtl          7 of 7 items passed, 1520 s
   PASS  drc          3 of 3 items passed, 1641 s
   PASS  goals        7 of 7 items passed, 0 s
           note: leakage_power_mw = 2.2177, with no bound
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS bfr_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The ECO stage ended at +9.5 ps setup and +11.9 ps hold on the flow's
extraction, and its final DEF is byte for byte the DEF of run 10. After two
later commits renamed the stage's router edit procedure, the clone was
brought to them and the ECO stage ran again: it wrote the same final DEF and
netlist, byte for byte. The own
checks passed on both databases, with the figures below.

.. table:: Own checks, run 11

   ==============================  ==========================  ==========================
   Check                           1.0 database                1.1 database
   ==============================  ==========================  ==========================
   Scan flush, 16 chains           passed, 13 of 904, 3 of     passed, 15 of 904, 1 of
                                   903                         903
   Four-state reset simulation     passed                      passed
   RVT and SLVT shares             65.9% and 11.7%             65.8% and 11.8%
   Skew, SS and FF                 20.7 and 16.0 ps            20.7 and 16.0 ps
   Bump feed points                240 VDD, 192 VSS            the same
   Floorplan check                 passed                      passed, 63.7% on the final
                                                               DEF
   Abstract check of the LEF view  passed                      passed
   ==============================  ==========================  ==========================

3 Continuous integration
========================

``.ci/run`` on the clean clone of commit 6ef1ee6 passed in 34.6 minutes, with
run 11 sharing the machine. Beside the 1.0 steps it ran the model self-test
on the patched copy, the 1.1 function checks (bench 16 of 16, coverage,
mutants), the ECO stage through detailed routing with its route gate
(ROUTE GATE PASS) and the equivalence proof of the ECO netlist against the patched RTL
(exit 0). Commit 6ef1ee6 differs from 8013ed5 by one check of the bench
patch, so this run covers the final bench with coverage and mutants.

On a clean clone of commit ba9e90a, after the rename of the ECO stage's
router edit procedure, ``.ci/run`` with an empty home folder passed again,
alone on the machine, in 34.4 minutes. Both runs are over CI's 30-minute aim.
