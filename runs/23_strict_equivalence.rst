=========================================================
Run 23: equivalence of the four releases, x read strictly
=========================================================

1 What was run
==============

The equivalence job template (``tools/equivalence.yaml``) had let an x of
the reference take any value that serves, so a pass said less than under
the equivalence checker's strict default. Its comment gave as the reason an
angle table read past the end of its 1,025 entries, a read that the RTL
freeze had already removed (the table holds 1,024 entries and offset 1024
reads Q(1024) directly). The setting was taken out of the template, and
nothing else changed: the RTL, the netlists and the layouts are those of
the releases.

With the setting out, ``make ci`` ran once in a checkout of commit ee6e108 on
this machine, from an empty build folder, at the flow's pinned eight
threads. It rebuilt the four final databases and ran the equivalence job on
each final netlist, four threads each, budget 600 s. It took 29.3 minutes
(function 23.2, 1.0 and 1.1 26.8, low-power build 28.0, grade 29.3) and
ended with exit 0. The CI run on a clean clone is in section 4.

``make check-releases`` then compared the rebuilt final DEFs and netlists
with ``runs/release_digests.txt``. All eight are equal, so the netlists
proved are the released ones. It failed as a whole on 1.1's GDS, which
``make ci`` does not write (the release build does)::

   PASS 1.0 netlist: build/flow/final/bfr.v matches a617b6e4fca972bc
   PASS 1.1 netlist: build/eco/final/bfr.v matches 6d86cbb70f89a225
   PASS 1.2 netlist: build/grade/final/bfr.v matches c7bfb0dd64d6bb9a
   PASS 1.3 netlist: build/lp/final/bfr.v matches a2e9609b7f896bd8
   FAIL 1.1 gds: build/eco/final/bfr.gds missing

2 Proofs
========

.. table:: Equivalence of each release's final netlist, x read strictly

   =======  =====================  ===================  ======
   Release  Target                 Verdict              Wall
   =======  =====================  ===================  ======
   1.0      ``equivalence``        equal (exit 0)       51.5 s
   1.1      ``eco-equivalence``    equal (exit 0)       39.6 s
   1.2      ``grade-equivalence``  equal (exit 0)       35.3 s
   1.3      ``lp-equivalence``     equal (exit 0)       36.0 s
   =======  =====================  ===================  ======

The wall times are the checker's own, from each job's report. Each
verdict names what it lets off: the inputs held at constants (``scan_en``,
``scan_mode``), the run from a reset of both resets, the reference's
power-up state, the unchecked glitches on clocks and resets, and the
ignored fill, tap and decap cells. None lets off an x of the reference.

``make equivalence-fails`` then ran on 1.0 with the same template: the copy
with one gate before ``u_bridge.apb_prdata[0]`` changed
(``_093607_: INVx1_ASAP7_75t_R -> BUFx10_ASAP7_75t_R``) was found not equal
(exit 1) in 89.8 s, so the self-test passed.

3 Result
========

Every proof passes with the strict default, so no x of the RTL is needed to
prove any release, and the job sets nothing about x. The ``[[retimed]]``
entries of the four sign-off configurations rest on this proof from reset.

4 CI
====

``.ci/run`` ran alone on a clean clone of commit 48dbe96, which holds the
template without that setting, with an empty home folder. It passed in 31.8
minutes (1,910 s): function 24.4, 1.0 and 1.1 27.9, low-power build 29.8,
grade 31.8. Its four equivalence gates proved the netlists equal (exit 0) in
40.5 (1.0), 42.0 (1.1), 44.1 (1.2) and 38.0 s (1.3), with no let-off on x
in their job files, and its final DEFs and netlists equal the release
digests. On a clean clone of commit 32c58c4, which changes documents and
records only, it passed again in 33.5 minutes (2,009 s): function 25.1,
1.0 and 1.1 29.7, low-power build 31.6, grade 33.5.

5 Not done
==========

* The sign-off runs of the releases were not repeated: no database, netlist
  or view changed.
* The 1.1 GDS was not rebuilt here; its digest was last compared in run 22.
* ``make equivalence-fails`` ran on 1.0 only; the other releases share the
  template and the target.
