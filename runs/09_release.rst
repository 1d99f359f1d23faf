==================================
Run 09: release 1.0
==================================

1 What was run
==============

A clean clone of the release commit 310f7e4 ran ``make signoff`` once, start
to end: synthesis, the flow to the final database (THREADS=8), the hand-off
views with the abstract check, ``make checks``, and the whole sign-off run.
The sign-off command then ran on the same database with ``--release``. The
continuous integration entry point (``.ci/run``, which calls ``make ci``)
ran beside them on another clean clone of the same commit with an empty home
folder, and passed in 21.5 minutes.

2 Verdicts
==========

``make signoff`` ended with::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
           note: leakage_power_mw = 2.2152, with no bound
   SIGNOFF PASS bfr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The ``record`` check compared the run's figures with ``runs/signoff.csv``
(written by run 07) and found all 18 within their tolerances.

``signoff run signoff/bfr.toml --release`` ended with::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        16 of 16 items passed, 107 s
   PASS  mutants      2 of 2 items passed, 460 s
   PASS  lvs          7 of 7 items passed, 567 s
   PASS  goals        2 of 2 items passed, 0 s
           note: leakage_power_mw = 2.2152, with no bound
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS bfr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

It ran in 20.5 minutes. Its static IR drop is 1.85% on VDD and 2.28% on VSS,
as in run 07. The mutation check kept the two survivors of run 07.

3 Against the README
====================

The figures of the release run are those of run 07, from which the README's
targets table is taken. The flow repeats exactly at a fixed thread count, and
the figures agree to the digit.

.. table:: Release run against the README

   ===================================  ==================  ==================
   Figure                               README (run 07)     Release run
   ===================================  ==================  ==================
   Setup slack, SS                      +16.2 ps            +16.2 ps
   Hold slack, FF                       +11.9 ps            +11.9 ps
   Power, workload at TT                155.4 mW            155.4 mW
   Leakage at TT                        2.22 mW             2.22 mW
   Cell area                            13,245 um2          13,245 um2
   Static IR drop, VSS / VDD            2.28% / 1.85%       2.28% / 1.85%
   Clock skew, SS / FF                  20.7 / 16.0 ps      20.7 / 16.0 ps
   SRAM clock ahead, SS                 40.8 to 48.5 ps     40.8 to 48.5 ps
   SRAM clock ahead, FF                 20.3 to 28.8 ps     20.3 to 28.8 ps
   RVT / SLVT share                     65.9% / 11.7%       65.9% / 11.7%
   Scan chains                          903 to 904          903 to 904
   Cycles per tone per lane             32                  32
   ===================================  ==================  ==================

Power, leakage and the timing of paths through the SRAMs rest on the SRAMs'
typical-only views and are estimates.

4 Open items
============

None. The known limits are listed in the README and in run 07's record.
