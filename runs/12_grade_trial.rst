===========================================================
Run 12: trial of the 1.6 GHz grade on the 1.0 floorplan
===========================================================

1 What was run
==============

The 1.1 RTL (``rtl/`` with the patches of ``eco/``) was synthesized with the
1.0 script against ``constraints/bfr_1600_func.sdc``, which differs from the
block's functional constraints only in the 625 ps core period and the
crossing and reset bounds that follow it. It was laid out by the 1.0 stage
scripts, with the pins of ``flow/pin_plan.txt`` (1.0's final DEF) and the
1.0 settings otherwise, through routing, the ECO stage, Vt recovery and the
final database (working tree of commit 8222d4b, THREADS=8). Timing was read
by ``scripts/unit_slack.tcl`` at SS with scan flip-flops, clock gates, 5% OCV
and 20 ps of uncertainty in, as sign-off times the functional mode, and the
final database went through sign-off's ``slack`` and ``electrical`` checks
alone. Nothing was changed before these figures were taken.

Synthesis gave 79,240 cells (1.0: 78,341) and put the worst path in the edge
estimator's products, 70 ps short by its own layout estimate.

2 Slack by unit
===============

The table below gives the worst setup slack of each unit that fails at some
stage, in ps. Placement is before setup repair, the detailed placement after
it, and the ECO stage on the routed, extracted database.

.. table:: Worst setup slack by unit at SS, run 12

   ======================  =========  ===============  ======  ==========
   Unit                    Placement  Detailed place   Tree    ECO stage
   ======================  =========  ===============  ======  ==========
   Phase accumulator       -115.6     +19.3            >0      >0
   Precoder port           -120.7     +25.3            >0      >0
   Edge estimator          -80.0      -9.3             -19.9   -16.1
   Column rotator          -68.9      -5.6             -17.9   -5.9
   Lanes                   -58.2      -11.6            -12.7   -7.3
   Tone FIFO               -31.2      +49.3            >0      >0
   Ingress                 -22.9      +9.9             -3.4    >0
   Unpacker                -20.4      -1.2             -2.3    -4.6
   Report buffers          +43.7      +68.3            >0      -7.4
   ======================  =========  ===============  ======  ==========

Failing endpoints at the ECO stage were 76 in the edge estimator (-378 ps in
all), 21 in the rotator, 13 in the lanes, 9 in the unpacker and one report
buffer enable. The edge estimator's register groups show that both of its
arithmetic stages miss: the 12x12 products (``real_imag`` -16.1 ps,
``imag_imag`` -11.2, ``real_real`` -9.6, ``imag_real`` -8.5) and the row sum
of eight products with the first half's sum (``sum_real`` -9.0,
``sum_imag`` -6.2), while its CORDIC stages pass. Synthesis had mapped these
paths in SLVT already.

The port paths, timed from the mean clock arrival, are listed below in ps.

.. table:: Port paths at SS, run 12

   ==============================  =========  ===============  ======  ==========
   Paths                           Placement  Detailed place   Tree    ECO stage
   ==============================  =========  ===============  ======  ==========
   Report stream inputs            +56.2      +45.3            -1.6    +4.5
   Precoder port inputs            +56.9      +58.0            +7.9    +25.8
   Report stream output            +115.9     +95.9            +104.0  +108.2
   Precoder port outputs           +136.9     +110.7           +75.0   +96.4
   ==============================  =========  ===============  ======  ==========

The two input groups are set by ``rpt_tvalid`` and ``pcd_rsp_ready``, which
fan out to the load enables of the ingress boundary buffer and of the
precoder response register. Repair buffered them to a few ps of slack, and
the tree took 40 to 50 ps from both, so they are left with no margin for the
clock tree of another layout.

3 Sign-off on the trial database
================================

``signoff run signoff/bfr_1600.toml --only slack,electrical`` on the final
database::

   PASS  electrical   13 of 13 items passed, 470 s
   FAIL  slack        47 of 48 items passed, 472 s
           fail setup/func/SS: -0.011967 ns (at least 0), u_edge.w_operand[2]$_DFF_P_/QN
           to u_edge.real_imag[0][22]$_DFF_P_/D; 45 of 30542 endpoints miss, by 0.15 ns in all

Hold passed in both modes at every corner. Of the endpoints under +5 ps, 92
lie in the edge estimator (worst -12.0 ps), 16 in the lanes (-3.9 ps), 25 in
the rotator (-1.2 ps) and 8 in the unpacker (+0.9 ps). The Vt recovery left
RVT at 56.0% and SLVT at 24.5% of standard cells, and the floorplan check
measured 64.5% utilization on the final DEF. The project's clock check gave
21.5 ps of skew at SS and 15.2 ps at FF, and SRAM clock advances of 37.4 to
46.7 ps at SS and 22.1 to 29.4 ps at FF, which leaves 2.1 ps to the 20 ps
bound at FF.

4 Diagnosis
===========

The edge estimator is the one unit whose logic is too deep for 625 ps: each
of its two arithmetic stages misses on the routed database after repair,
with SLVT cells throughout. It gets one more pipeline stage, which the
rotator's held phase registers absorb (specification section 15). The
lanes, the rotator and the unpacker miss by a few ps after routing and pass
or nearly pass at sign-off, so they are left to repair with a larger
margin. The two boundary paths get the RTL changes that keep their inputs
off the wide load enables, because their port budgets stay in ps and no
pipeline stage inside the block can reach them.
