===================================================
Run 22: make signoff of four releases, release 1.3
===================================================

1 What was run
==============

A clean clone of commit 800d349 ran ``make -j2 signoff`` at the flow's
pinned eight threads. It rebuilt the four layouts and their views in 70
minutes, passed the release digests, the drop-in check and the own checks of
1.0, 1.1 and the grade, and then stopped in the low-power build's checks::

   File "scripts/scan_sram.py", line 14, in <module>
     from scan_flush import CHAINS, LIBERTY_GROUPS, VT_TAGS, lengths_from_def, lengths_from_report
   ImportError: cannot import name 'lengths_from_def' from 'scan_flush'

The scan-shift SRAM test still imported the two length readers that the
scan flush had replaced by ``chains_from_report`` and ``chains_from_def``
when it gained its chain-member check (commit 7be6586, after run 21). CI
runs neither test, so nothing failed before. Commit afc43f9 reads the
lengths through the new readers and changes nothing else.

A second clean clone, of commit afc43f9, then ran ``make -j2 signoff`` from
the start: it rebuilt 1.0 and its views, the 1.1 ECO and its views, the
grade and its views, and the low-power build and its views, with the grade
and the low-power build running their branch trials; compared the rebuilt
1.0, 1.1 and 1.2 databases with ``runs/release_digests.txt``; compared the
grade's and the low-power build's pins and straps with 1.0's; ran the own
checks of each database and the two branch-table comparisons, each with its
self-test; and ran the whole sign-off of ``bfr``, ``bfr_eco``,
``bfr_1600`` and ``bfr_lp`` in turn. It took 181 minutes and ended
with exit 0. The layouts and checks took 72 minutes of it, the four
sign-offs 109.

2 Releases unchanged, and the digest of 1.3
===========================================

``make check-releases`` found the rebuilt 1.0, 1.1 and 1.2 final DEFs,
netlists and GDS equal to the recorded digests, and its self-test failed
on a DEF with one cell moved by a site::

   PASS 1.0 def: build/flow/final/bfr.def matches 7999c590b324dcd3
   PASS 1.1 def: build/eco/final/bfr.def matches 45089aca5503e399
   PASS 1.2 def: build/grade/final/bfr.def matches e6a2ef201483ab7b
   PASS release digests: 9 items match runs/release_digests.txt
   PASS check-releases-fails: the check failed on the broken input

The low-power build's final DEF (SHA-256 948993a4...), netlist (a2e9609b...)
and SPEF are byte-equal to those of run 21, its GDS equal with the dates of
its records left out, and its eight hand-off views (LEF, Liberty at SS and
FF, netlists, SPEF and both SDCs) byte-equal to run 21's; so the release run
of run 21 stands on this very database. ``runs/release_digests.txt`` now
holds 1.3's three digests from this build (written by ``make
release-digests-record``), and ``make check-releases`` compares all four
releases from the next build on; run against this build's folders it
passed with 12 items.

3 Drop-in, own checks and branch tables
=======================================

``make check-dropin`` passed for the grade and for the low-power build, and
its self-test failed on an abstract with one pin moved. The own checks of
each database passed:

.. table:: Own checks, run 22

   ======================  ==================  ==================  ==================  ==================
   Check                   1.0                 1.1                 1.6 GHz grade       Low-power (1.3)
   ======================  ==================  ==================  ==================  ==================
   Scan flush, 16 chains   903 and 904         903 and 904         937 and 938         904 and 905
   Four-state reset        passed              passed              passed              passed
   Vt mix (RVT, SLVT)      65.9%, 11.7%        65.8%, 11.8%        60.6%, 17.7%        65.2%, 12.4%
   Skew SS, FF             20.7, 16.0 ps       20.7, 16.0 ps       14.6, 9.5 ps        14.6, 10.2 ps
   SRAM window SS          passed (20 to 50)   passed (20 to 50)   30.4 to 38.4 ps     31.8 to 40.8 ps
   SRAM window FF          passed (20 to 50)   passed (20 to 50)   24.4 to 33.4 ps     28.5 to 37.6 ps
   Clock gates             3                   3                   3                   80, both
                                                                                       self-tests failed
   Scan-shift SRAM test    not required        not required        not required        no edge in 1,810
                                                                                       cycles; self-test
                                                                                       failed
   Bump feed points        240 VDD, 192 VSS    equal to 1.0's      equal to 1.0's      equal to 1.0's
   Floorplan, final DEF    not run             63.7%               65.6%               62.9%
   ======================  ==================  ==================  ==================  ==================

The grade's and the low-power build's SRAM windows are checked with the
2 ps margin (22 to 48 ps). In the scan-shift SRAM test ``ce_in`` stood high
on 118 to 199 of the 1,810 shift cycles at every macro, and no macro saw a
clock edge.

Both branch trials chose what the committed tables hold, and each
comparison failed on a table with one relay more::

   PASS branch table: the 8 pairs of flow/sram_branches_1600.txt as the trial in build/grade/sram_branches.txt chose them
   PASS branch table: the 8 pairs of flow/sram_branches_lp.txt as the trial in build/lp/sram_branches.txt chose them

4 Sign-off
==========

The four whole sign-off runs of the make gave::

   SIGNOFF PASS bfr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS bfr_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS bfr_1600: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS bfr_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults

The clone lay beside the lock folder, so ``lock`` passed in each, and the
``record`` check passed in all four against ``runs/signoff.csv``. The low-
power run's check lines were::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 79 s
   PASS  placement    4 of 4 items passed, 91 s
   PASS  structure    7 of 7 items passed, 106 s
   PASS  grid         7 of 7 items passed, 133 s
   PASS  bench        16 of 16 items passed, 189 s
   PASS  design       14 of 14 items passed, 199 s
   PASS  macros       11 of 11 items passed, 235 s
   PASS  crossings    11 of 11 items passed, 245 s
   PASS  parasitics   3 of 3 items passed, 397 s
   PASS  electrical   13 of 13 items passed, 398 s
   PASS  slack        45 of 45 items passed, 422 s
   PASS  corners      11 of 11 items passed, 438 s
   PASS  frozen       4 of 4 items passed, 446 s
   PASS  mutants      2 of 2 items passed, 501 s
   PASS  coverage     3 of 3 items passed, 503 s
   PASS  equiv        6 of 6 items passed, 505 s
   PASS  lvs          7 of 7 items passed, 701 s
   PASS  routing      5 of 5 items passed, 844 s
   PASS  gatesim      24 of 24 items passed, 1146 s
   PASS  rtl          7 of 7 items passed, 1164 s
   PASS  exceptions   3 of 3 items passed, 1186 s
   PASS  clocks       13 of 13 items passed, 1188 s
   PASS  sdc          23 of 23 items passed, 1189 s
   PASS  constrained  19 of 19 items passed, 1191 s
   PASS  power        4 of 4 items passed, 1355 s
   PASS  drc          3 of 3 items passed, 1369 s
   PASS  ir           2 of 2 items passed, 1581 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS bfr_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults

.. table:: Sign-off figures, run 22

   ======================  ============  ============  ================  ================
   Figure                  1.0           1.1           1.6 GHz grade     Low-power (1.3)
   ======================  ============  ============  ================  ================
   Period                  690 ps        690 ps        625 ps            690 ps
   Setup slack, SS         +16.2 ps      +16.3 ps      +16.4 ps          +18.9 ps
   Hold slack, FF          +11.9 ps      +11.9 ps      +11.4 ps          +11.0 ps
   Placed cells            86,448        86,676        91,673            83,677
   Standard cell area      13,245 um2    13,266 um2    14,180 um2        12,903 um2
   Wire length             583,530 um    585,350 um    608,960 um        565,750 um
   Power, workload, TT     155.4 mW      155.4 mW      173.2 mW          85.1 mW
   Leakage, TT             2.22 mW       2.22 mW       2.26 mW           2.24 mW
   Static IR drop          2.28%         2.28%         2.65%             1.38%
   Cycles a tone a lane    32            32            32                32
   ======================  ============  ============  ================  ================

Power, leakage and drop rest on the SRAMs' typical-only views and are
estimates; a compiled SRAM's power with ``ce`` low differs from these
views, which charge the clock energy on every edge.

5 Release 1.3
=============

Release 1.3 is commit afc43f9: from its clean clone one ``make signoff``
gave ``SIGNOFF PASS`` for 1.0, 1.1 and 1.2, with their databases equal to
the recorded digests, and for 1.3, with the own checks, the scan-shift SRAM
test and both branch-table comparisons passing. ``signoff run
signoff/bfr_lp.toml --release`` passed in run 21 on a database byte-equal
to this one (30 checks); it was not run again here. Later commits change
the release digest table and its make variable, records and documents only.

6 Continuous integration
========================

``.ci/run`` on a clean clone of commit 1232f47 with an empty home folder,
alone on the machine after the make, passed in 1,999 s (33.3 minutes). Its
streams started together after the source checks and ended at 24.4
minutes (function sign-off of the four configurations), 29.2 (1.0 flow and
checks, then the 1.1 ECO), 31.1 (low-power flow) and 33.3 (grade flow). Its
grade and low-power final DEFs, built from the committed branch tables,
equal the 1.2 and 1.3 digests (e6a2ef20... and 948993a4...). Its floorplan
checks measured 61.8% placed for the low-power build (band 60 to 65%) and
64.3% for the grade (band 63 to 68%). On commit
6617f45, with the same CI inputs, it took 1,680 s (run 21), so the time
varies by about five minutes on this machine, and the aim of 30 minutes was
missed in this run.

7 What was not done
===================

* CI runs none of the own checks on the final databases (scan flush,
  scan-shift SRAM test, clock check, four-state reset and the rest), which
  would lengthen its streams, so a fault in one of them is seen first by
  ``make signoff``, as the import error above was.
* CI's time was not brought back under 30 minutes in this run; its longest
  stream is the grade's layout, with three layouts of eight threads
  sharing 15 cores.
* The known limits of runs 15 to 21 stand: the branch trials rank on the
  placement's wire values, a committed branch table is tied to one
  placement, the scan-shift SRAM test covers steady shift only at zero delay
  with one seed, and the mutation check keeps its two survivors.
