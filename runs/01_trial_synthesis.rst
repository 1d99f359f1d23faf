==============================================
Run 01: trial synthesis and the lane count
==============================================

1 What was run
==============

The whole RTL was synthesized at the SS corner with the 690 ps clock, first
with ``LANES`` = 4 (commit 22f5851, ``make synth``) and then with ``LANES`` =
2 (same commit, ``make synth LANES=2``). The units were also synthesized one
at a time while they were written. The counts by unit below come from those
unit runs and add up to within 4% of the flat count.

.. table:: Cells by unit, synthesis at 690 ps

   ====================================  ========  ==========  ========
   Unit                                  Cells     Registers   Plan
   ====================================  ========  ==========  ========
   One lane (``bfr_lane``)               12,422    1,277       13,000
   Edge estimator                        15,008    n/a         8,000
   Column rotator                        8,951     n/a         7,000 with
   Phase accumulator                     977       n/a         the merger
   Merger                                1,484     n/a
   Tone FIFO                             7,262     n/a         2,500
   Unpacker                              6,258     1,013       5,000
   Ingress                               3,068     968         3,000
   Precoder port                         3,856     1,391       3,000
   Report buffers and precoder maps      3,182     1,756
   Registers and bridge                  4,578     1,332       4,000
   ====================================  ========  ==========  ========

The flat synthesis of the whole block gave the figures below.

.. table:: Whole block

   ===========  ========  ==========  ===========  ==========================
   ``LANES``    Cells     Registers   Area (um2)   Estimate of the layout
   ===========  ========  ==========  ===========  ==========================
   4            108,318   17,370      31,751.7     690 ps missed by 9 ps
   2            76,298    13,864      27,602.1     690 ps missed by 51 ps
   ===========  ========  ==========  ===========  ==========================

2 Diagnosis
===========

The back end is twice its estimate. The edge estimator and the rotator each
hold 16 multipliers of about 380 cells at this clock, and the tone FIFO's
2,000 flip-flops all have load enables, which ASAP7 builds from a multiplexer
and a plain flip-flop. A lane is 16,000 cells in the flat count, so each lane
moves the total by that much.

Placement of the ``LANES`` = 4 netlist held 126,000 cells, 1.16 times the
synthesized count, because of buffers, tie cells and taps. At that ratio
the placed count would be about 89,000 cells at two lanes, 107,000 at three
and 126,000 at four.

3 Decision
==========

By the plan's rule the lane count is the one whose placed count comes
nearest 80,000, which is two lanes. The throughput limit is per lane, so two
lanes still meet it: the workload run measured 1,024 cycles per 64-tone
report at two lanes, 32 cycles per tone per lane against the limit of 34, as
it measured 512 cycles at four. The back end stays sized for five lanes, as
the plan asks. Two lanes also keep the block well inside what the sign-off
command fits on this machine.

The flow runs of this record's commit were made with four lanes and are kept
in ``runs/runs.csv`` as the first full pass.
