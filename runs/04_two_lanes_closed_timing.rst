=============================================================
Run 04: rotator split, outline for 63%, sign-off timing met
=============================================================

1 What was run
==============

Commit 4542a09 split the rotator's products over two stages. The flow then
ran at two lanes with the outline set for 63% utilization, the ``clk_apb``
delay chain's cells and nets named apart, and the scan outputs gated by
``scan_mode``. The sign-off command ran whole on the result (``build/l2b``).

2 Result
========

Setup and hold are met in both modes at every corner, in sign-off's own
extracted timing with 5% OCV.

.. table:: Sign-off figures, run 04

   =============================  =============
   Figure                         Value
   =============================  =============
   Setup slack, func, SS          +14.7 ps
   Hold slack, func, FF           +11.6 ps
   Hold slack, shift, FF          +11.6 ps
   Placed cells                   90,507
   Cell area                      13,693 um2
   Router violations              0
   Clock latency, skew            478 ps, 90 ps
   Power (workload, TT)           156.5 mW
   Leakage (TT)                   2.28 mW
   Cycles per tone per lane       32
   =============================  =============

Twenty-one checks passed, among them slack, clocks, sdc, constrained,
exceptions, gatesim, power, lvs, routing, bench, coverage and mutants. The
failures and their causes::

   fail latch: 1 latches not listed under [[allow]] what = "latch": scan_lockup_0
   fail unlisted/func: 1903 crossings with no [[crossing]] entry: rst_apb_n (asynchronous) to u_rst_apb.sync_n (clk_apb), ...
   fail port_buffers: 16 ports meet logic with no buffer or pad between: scan_out[0], ...
   fail registers: 14458 of 14467 registers' next states differ from the synthesised netlist
   note: 672 registers of the RTL have no partner: u_rot.half_low[3][70], ...
   fail rule/M4.S.2: 246 of 'Min. horizontal spacing between M4 : 40nm' at (28.83, 107.92) in bfr, ...
   error drop/VDD: power.sources: ['M9', 319.48, 11.5] lies on no wire of VDD

* The lockup latch, the crossings and the scan insertion were not yet listed
  in the configuration. Listed with their reasons, crossings passed 11 of 11
  and structure 7 of 7 on the same netlist.
* The scan output gate drives the port directly, with no buffer.
* The rotator's half products were two-dimensional arrays, which the RTL
  reader and the netlist name differently. Commit 39bb2d3 made them
  one-dimensional.
* The M4 markers lie between the two rows of report buffers.
* The bump file still held the first outline's feed points.
