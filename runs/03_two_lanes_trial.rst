==================================================
Run 03: two lanes, first whole sign-off
==================================================

1 What was run
==============

The flow of commit 22f5851 took the two-lane netlist (76,298 cells) to GDS on
6 threads in about 10 minutes, and the sign-off command ran whole on the
result in 16 minutes.

2 Sign-off
==========

Seventeen checks passed, among them bench, coverage, mutants, lvs, routing,
electrical, clocks, sdc, constrained and exceptions. The figures were 89,268
placed cells, 58.6% utilization over the whole core, 0 router violations,
setup slack -19.9 ps at SS and hold slack +8.7 ps at FF, and 32 cycles per
tone per lane.

The failures had four causes::

   fail setup/func/SS: -0.019909 ns, u_rot.load_cos[2]$_DFF_P_/QN to u_rot.cos_im[3][22]$_DFF_P_/D; 149 of 29328 endpoints miss
   error run: yosys exited with 1: final.v:355179: ERROR: Cannot add cell `\clk_apb_delay_0' because a signal with the same name was already created
   fail SS: 12 of 93387 loaded nets have no or partial parasitics (unrouted or open?): clk_apb_delay_0, clk_apb_delay_1, ...
   fail rule/M4.S.2: 180 of 'Min. horizontal spacing between M4 : 40nm' at (64.19, 76.00) in bfr, ...

* The rotator's product stage holds a whole 12 x 12 multiply and its sum in
  one cycle, 618 ps of data path in SLVT against 650 ps of budget after
  derate. The four-lane run closed it only by repair.
* The clock tree stage named the cells and nets of the ``clk_apb`` delay
  chain alike, so the final netlist could not be read back, which stopped
  gatesim, equiv, rtl, structure, crossings, power and ir. Goals then missed
  the leakage figure.
* The same delay chain's nets lost their parasitics.
* The M4 spacing markers lie along y = 76.00, the south edge of the SRAM row.

3 Fixes that followed
=====================

The delay chain gets distinct cell and net names, the macro row edge and the
rotator's timing are taken up in the flow, and the outline is set for 63%
utilization at RTL freeze. Run 04 records the result.
