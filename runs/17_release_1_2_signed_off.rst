==============================================================
Run 17: make signoff and release run of the 1.6 GHz grade
==============================================================

1 What was run
==============

A clean clone of commit 62282e8, which holds the SRAM clock branches of run
15, ran one ``make signoff`` at THREADS=8, with ``.ci/run`` of the same
commit on another clean clone beside it, with an empty home folder. The make
rebuilt 1.0 and its views, the 1.1 ECO and its views, and the grade and its
views, compared the rebuilt 1.0 and 1.1 databases with the recorded
digests, compared the grade's pins and straps with 1.0's, ran the project's
own checks on each database, and ran the whole sign-off of each
configuration in turn. It took 149 minutes and ended with exit 0. Then, in
the same clone, ``signoff run signoff/bfr_1600.toml --release`` and a whole
run with ``--record`` followed on the grade's database (section 5). Later
commits change documents and records only.

2 Releases 1.0 and 1.1 unchanged
================================

``make check-releases`` found every rebuilt item equal to
``runs/release_digests.txt`` (a rebuild of the 1.1 release commit 8013ed5),
so the flow changes of run 15, which the block's own settings leave off,
moved nothing in 1.0 or 1.1; its self-test failed on a DEF with one cell
moved by a site::

   PASS 1.0 def: build/flow/final/bfr.def matches 7999c590b324dcd3
   PASS 1.0 netlist: build/flow/final/bfr.v matches a617b6e4fca972bc
   PASS 1.0 gds: build/flow/final/bfr.gds matches 5d178e6a80f5f161
   PASS 1.1 def: build/eco/final/bfr.def matches 45089aca5503e399
   PASS 1.1 netlist: build/eco/final/bfr.v matches 6d86cbb70f89a225
   PASS 1.1 gds: build/eco/final/bfr.gds matches 8c30b29a5bf8e138
   PASS release digests: 6 items match runs/release_digests.txt
   PASS check-releases-fails: the check failed on the broken input

The grade's final DEF of this make and of the CI run beside it have the same
SHA-256 as layout G2 of run 15 (e6a2ef20...).

3 Drop-in and own checks
========================

``make check-dropin`` passed, and its self-test failed on an abstract with
one pin moved::

   PASS outline: SIZE 319.14 by 157.68 um in both abstracts
   PASS pins: 351 pins with equal direction, use and 437 shapes
   PASS straps: M8 and M9 shapes on supply nets equal (449 of VDD, 495 of VSS)
   PASS supply pins: DEF pin shapes equal (43 of VDD, 45 of VSS)
   PASS drop-in: outline, pins and M8 and M9 supply straps as in 1.0

The own checks of each database are listed below; all passed.

.. table:: Own checks, run 17

   ======================  ====================  ====================  ==============================
   Check                   1.0                   1.1                   1.6 GHz grade
   ======================  ====================  ====================  ==============================
   Scan flush, 16 chains   passed, 903 and 904   passed, 903 and 904   passed, 937 and 938 long
   Four-state reset        passed                passed                passed
   Vt mix (RVT, SLVT)      65.9%, 11.7%          65.8%, 11.8%          60.6%, 17.7%
   Skew SS, FF             20.7, 16.0 ps         20.7, 16.0 ps         14.6, 9.5 ps (at most 30)
   SRAM window, SS         passed (20 to 50)     passed (20 to 50)     30.4 to 38.4 ps (22 to 48)
   SRAM window, FF         passed (20 to 50)     passed (20 to 50)     24.4 to 33.4 ps (22 to 48)
   Bump feed points        240 VDD, 192 VSS      equal to 1.0's        equal to 1.0's
   Abstract view check     passed                passed                passed
   Floorplan, final DEF    not run               passed, 63.7%         passed, 65.6%
   ======================  ====================  ====================  ==============================

The grade's clock check excerpt::

   PASS skew 14.6 ps among 14914 clk_core flip-flops (at most 30)
   insertion delay clk_core 208.6 ps mean, 200.8 to 215.5 ps
   PASS SRAM u_rbuf.g_bank[0].u_sram.u_macro 37.3 ps ahead (22 to 48)
   ...
   PASS skew 9.5 ps among 14914 clk_core flip-flops (at most 30)
   insertion delay clk_core 137.1 ps mean, 133.0 to 142.5 ps
   PASS SRAM u_rbuf.g_bank[0].u_sram.u_macro 24.4 ps ahead (22 to 48)

The floorplan check of the CI run measured the grade's placed design at
64.3%, inside the band of 63 to 68%.

4 Sign-off
==========

The three whole sign-off runs of the make gave::

   SIGNOFF PASS bfr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS bfr_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS bfr_1600: 30 passed; not applicable: antenna, rebuilt, levels, faults

The clone lay beside the lock folder this time, so ``lock`` passed in each
(3 of 3 items for the grade). The ``record`` check passed in all three (18
of 18 for the grade, against run 13's figures). The main figures are listed
below.

.. table:: Sign-off figures, run 17

   ======================  ============  ============  ================
   Figure                  1.0           1.1           1.6 GHz grade
   ======================  ============  ============  ================
   Period                  690 ps        690 ps        625 ps
   Setup slack, SS         +16.2 ps      +16.3 ps      +16.4 ps
   Hold slack, FF          +11.9 ps      +11.9 ps      +11.4 ps
   Placed cells            86,448        86,676        91,673
   Standard cell area      13,245 um2    13,266 um2    14,180 um2
   Utilization (sign-off)  61.6%         61.6%         63.5%
   Wire length             583,532 um    585,353 um    608,956 um
   Power, workload, TT     155.4 mW      155.4 mW      173.2 mW
   Leakage, TT             2.22 mW       2.22 mW       2.26 mW
   Static IR drop          2.28%         2.28%         2.65%
   ======================  ============  ============  ================

Power, leakage and drop rest on the SRAMs' typical-only views and are
estimates. Among the grade's other figures: clock skew as sign-off measures
it 41.1 ps, port skew 32.8 ps, clock slew 28.1 ps, hold at FF in the shift
mode +11.4 ps and setup there +4.81 ns, 0 router violations, 0 DRC
violations outside the 16 rules that stock blocks break too.

5 Release run
=============

``signoff run signoff/bfr_1600.toml -D grade=build/grade --release --out
build/signoff/grade_release`` on the grade's database of section 1, with
``tb/pending`` empty, applied the release bars and passed (28 minutes)::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        48 of 48 items passed, 517 s
   PASS  frozen       4 of 4 items passed, 640 s
   PASS  equiv        6 of 6 items passed, 712 s
   PASS  lvs          7 of 7 items passed, 991 s
   PASS  drc          3 of 3 items passed, 1594 s
   PASS  ir           2 of 2 items passed, 1695 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS bfr_1600: 30 passed; not applicable: antenna, rebuilt, levels, faults

A whole run with ``--record`` followed on the same database (30 minutes)
and wrote the grade's figures into ``runs/signoff.csv`` in place of run
13's; it ended ``SIGNOFF PASS bfr_1600: 29 passed; not applicable: antenna,
rebuilt, levels, faults, record``, the record check standing aside in a run
that writes the record.

6 What was not done
===================

* The trial of run 15 at the tree stage ranks the branch choices on the
  placement's wire values, which read the long branches about 20 ps later
  than the routed layout (run 15, section 6).
* The grade's sign-off slack is 1.5 ps below run 13's (+16.4 against +17.9
  ps); the paths that set it were not traced in this run.
