===============================
Reedbed-BFR Integration Notes
===============================

1 Hand-off views
================

The block is delivered as one flat hard macro named ``bfr``. ``make views``
builds the views below from the signed-off database.

.. table:: Hand-off views

   ==================  ===========================================
   View                File
   ==================  ===========================================
   Layout              ``build/views/bfr.gds``
   Abstract            ``build/views/bfr.lef``
   Timing, slow        ``build/views/bfr_ss.lib``
   Timing, fast        ``build/views/bfr_ff.lib``
   Netlist             ``build/views/bfr.v``
   Parasitics          ``build/views/bfr.spef``
   Constraints         ``build/views/bfr_func.sdc``, ``bfr_shift.sdc``
   ==================  ===========================================

The timing views are written one corner per session, from constraints
without driving cells, so that the fast view carries the fast clock to
output.

2 Physical
==========

The outline and the pin sides are fixed at RTL freeze. The report stream
enters on the west edge, the precoder port leaves on the east edge below the
monitor keep-out, and APB, scan, clocks and resets are on the south edge.
The 40 x 40 um area at the northeast corner holds no cells and no routing on
M1 to M5, and is left for the chip's process and thermal monitor. The block
uses M1 to M7 for signals. Its supply pins are on the M9 mesh, and the chip's
bumps should feed that mesh at a pitch of 50 um per rail or finer, as assumed
in the IR-drop analysis.

3 Clocks and resets
===================

``clk_core`` runs at 1.45 GHz and ``clk_apb`` at 200 MHz, asynchronous to
each other. Port budgets assume that the chip launches and captures the
report stream within 310 ps and the precoder port within 275 ps of the mean
clock arrival inside the block. Each reset needs a low pulse of at least two
cycles of its own clock. A core reset can be applied without an APB reset,
and the other way round, as the interface specification describes.

4 Test
======

Scan shift runs at 100 MHz with both clock ports driven from one source and
``scan_mode`` and ``scan_en`` at 1. The 16 chains are balanced within one
flip-flop. Outside test both pins must be tied or driven to 0.

5 Software
==========

Software programs each user's configuration and segment mask in the staging
registers and commits them before the user's report arrives. A reader of the
precoder port that needs a tone whole compares the sequence numbers of its
three words and rereads the tone when they differ.
