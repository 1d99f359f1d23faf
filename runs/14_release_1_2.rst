==========================================================
Run 14: make signoff of all three releases from one clone
==========================================================

1 What was run
==============

A clean clone of commit cc7e054 ran one ``make signoff`` at THREADS=8,
with ``.ci/run`` of commit efc1f79 on another clean clone beside it for the
first 28 minutes. Between the two commits only documents changed. The make
rebuilt 1.0 and its views, the 1.1 ECO and its views, and the grade and its
views, compared the rebuilt 1.0 and 1.1 databases with the recorded
digests, compared the grade's pins and straps with 1.0's, ran the project's
own checks on each database, and then ran the whole sign-off of each
configuration in turn. Later commits change the grade's clock check limits
from the plain window to the window with its 2 ps margin (583a3d8), which
this run did not use, and documents and records.

2 Releases 1.0 and 1.1 unchanged
================================

``make check-releases`` found every rebuilt item equal to
``runs/release_digests.txt``, which holds the digests of a rebuild of the
1.1 release commit 8013ed5, and its self-test failed on a DEF with one cell
moved by a site::

   PASS 1.0 def: build/flow/final/bfr.def matches 7999c590b324dcd3
   PASS 1.0 netlist: build/flow/final/bfr.v matches a617b6e4fca972bc
   PASS 1.0 gds: build/flow/final/bfr.gds matches 5d178e6a80f5f161
   PASS 1.1 def: build/eco/final/bfr.def matches 45089aca5503e399
   PASS 1.1 netlist: build/eco/final/bfr.v matches 6d86cbb70f89a225
   PASS 1.1 gds: build/eco/final/bfr.gds matches 8c30b29a5bf8e138
   PASS release digests: 6 items match runs/release_digests.txt
   FAIL 1.0 def: build/checks/releases_broken/bfr.def gives 13e607df79a34b43, ...
   PASS check-releases-fails: the check failed on the broken input

The CI run beside it gave the same 1.0 and 1.1 DEFs, and a grade DEF equal
to the one signed off in run 13.

3 Drop-in and own checks
========================

``make check-dropin`` passed on the grade's views and DEF, and its self-test
failed on an abstract with one pin moved::

   PASS outline: SIZE 319.14 by 157.68 um in both abstracts
   PASS pins: 351 pins with equal direction, use and 437 shapes
   PASS straps: M8 and M9 shapes on supply nets equal (449 of VDD, 495 of VSS)
   PASS supply pins: DEF pin shapes equal (43 of VDD, 45 of VSS)

The own checks of each database are listed below.

.. table:: Own checks, run 14

   ======================  ====================  ====================  ==============================
   Check                   1.0                   1.1                   1.6 GHz grade
   ======================  ====================  ====================  ==============================
   Scan flush, 16 chains   passed, 904 long      passed, 904 long      passed, 937 and 938 long
   Four-state reset        passed                passed                passed
   Vt mix (RVT, SLVT)      65.9%, 11.7%          65.8%, 11.8%          65.0%, 20.5%
   Skew SS, FF             20.7, 16.0 ps         20.7, 16.0 ps         17.4, 17.4 ps
   SRAM window             passed                passed                failed at FF, listed open
   Bump feed points        240 VDD, 192 VSS      equal to 1.0's        equal to 1.0's
   Abstract view check     passed                passed                passed
   Floorplan, final DEF    not run               passed, 63.7%         passed, 66.2%
   ======================  ====================  ====================  ==============================

The grade's clock check ran with the plain window of 20 to 50 ps and failed
on ``u_rbuf.g_bank[0]``, ``[1]`` and ``[4]`` at FF (11.4, 11.6 and 19.9 ps),
as in run 13. ``tb/pending`` lists it, so the make reported it as open and
went on.

4 Sign-off
==========

The three whole sign-off runs, one after the other, gave::

   SIGNOFF PASS bfr: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS bfr_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS bfr_1600: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The ``lock`` check had nothing to compare in the clone, which had no lock
folder beside it; ``signoff lock`` passed in the work tree on the same
files. The ``record`` check passed in all three (18 of 18 for the grade),
and the main figures were those of runs 07, 10 and 13, as listed below.

.. table:: Sign-off figures, run 14

   ======================  ============  ============  ================
   Figure                  1.0           1.1           1.6 GHz grade
   ======================  ============  ============  ================
   Period                  690 ps        690 ps        625 ps
   Setup slack, SS         +16.2 ps      +16.3 ps      +17.9 ps
   Hold slack, FF          +11.9 ps      +11.9 ps      +11.7 ps
   Placed cells            86,448        86,676        92,787
   Power, workload, TT     155.4 mW      155.4 mW      173.9 mW
   Leakage, TT             2.22 mW       2.22 mW       2.30 mW
   Static IR drop          2.28%         2.28%         2.56%
   ======================  ============  ============  ================

Power, leakage and drop rest on the SRAMs' typical-only views and are
estimates. The whole ``make signoff`` took 126 minutes.

5 What is open
==============

Sign-off passed for every release, and the project's own checks passed on
every database but one: the grade's SRAM clock window at FF (section 3 and
run 13, section 5), which ``tb/pending`` lists. The grade is therefore not
signed off, and ``signoff run --release`` was not run on its configuration.
