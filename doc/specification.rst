=========================================
Reedbed-BFR Beamforming Feedback Resolver
=========================================

:Version: 1.1
:Block: ``bfr``

1 Design
========

The beamforming feedback resolver ``bfr`` turns the compressed beamforming
reports of up to eight stations into the precoder maps that the transmit
steering block of an 8-antenna Wi-Fi 6 access point applies. Each report
carries, for up to 64 tones, the 26 Givens angles of an 8x2 unitary matrix.
The block rebuilds each tone's matrix, removes the phase steps between the
report's segments, and stores the result as 192 words of 128 bits per user.

The block is one flat level named ``bfr`` on ASAP7 with 16 SRAM macros and a
planned 80,000 placed cells, two thirds of them in the reconstruction lanes.
It has no hardened partitions, so there is no hierarchy to time flat, and
sign-off timing of the flat layout is the whole timing of the block. Ports,
registers and their behaviour are specified in the interface specification.

The targets of the block are listed below.

.. table:: Targets

   ===============================  =========================================
   Item                             Target
   ===============================  =========================================
   Core clock ``clk_core``          690 ps (1.45 GHz) at SS, 0.63 V, 100 C
   Hold                             Met at SS and FF
   APB clock ``clk_apb``            5 ns, asynchronous to the core clock
   Uncertainty                      20 ps setup, 8 ps hold
   Report stream budget             310 ps input and output
   Precoder port budget             275 ps input and output
   APB budget                       2.5 ns input and output
   Scan shift                       100 MHz, 16 balanced chains
   Throughput                       34 cycles per tone per lane at most
   Utilization at RTL freeze        63%
   Static IR drop                   3% per rail at most
   Vt mix                           RVT at least 35%, SLVT at most 32% of standard cells
   ===============================  =========================================

2 Data flow
===========

2.1 Units
---------

Data moves from the west edge to the east edge through the units below, one
module for each.

.. table:: Units

   =====================  ===================  ==============================================  ===========================
   Unit                   Module               Function                                        Rate
   =====================  ===================  ==============================================  ===========================
   Ingress                ``bfr_ingress``      Skid buffer, header check, beat count,          1 beat per cycle
                                               buffer states and descriptors
   Report buffers         ``bfr_rbuf``         8 ``bfr_sram_256x64``, one report per user      1 word per cycle
   Unpacker               ``bfr_unpack``       Extracts 26 codes a tone, converts them to      faster than the lanes
                                               table indices, tags the tone
   Lanes                  ``bfr_lane``         Givens and phase sequence, with angle tables    1 tone per 32 cycles each
   Tone FIFO              ``bfr_tone_fifo``    Holds tones in band order for their phase
   Edge estimator         ``bfr_edge``         Inner products at a segment start, CORDIC       1 column per 2 cycles
   Phase accumulator      ``bfr_phase_acc``    16 phases, read, add and write in one cycle     1 update per cycle
   Column rotator         ``bfr_col_rot``      Multiplies each column by its phase             4 elements per cycle
   Merger                 ``bfr_merge``        Packs a tone into 3 words, owns map state       1 word per cycle
   Precoder maps          ``bfr_pmap``         8 ``bfr_sram_256x128``                          1 word per cycle
   Precoder port          ``bfr_pcd``          Request check, bank select, response FIFO       1 word per cycle
   Bridge and registers   ``bfr_apb_bridge``   Four-phase handshake into ``clk_core``,
                          and ``bfr_regs``     user table, segment lists, status
   =====================  ===================  ==============================================  ===========================

2.2 Tones and tags
------------------

The unpacker tags each tone with its user, its tone index, whether it is the
first or the last tone of its report, whether it starts a segment, and the
report's tone range. The tag travels with the tone through the lanes and the
back end. Reports of different users can therefore follow each other through
the lanes without a gap, and every unit downstream acts on the tag rather than
on a shared copy of the configuration.

2.3 Lane slots
--------------

A free-running five-bit slot counter gives lane j a load slot when the count
equals floor(32 j / LANES). The unpacker gives the next tone to the next slot
that comes, and every lane has the same fixed latency, so finished tones leave
the lanes in band order, one every 32 / LANES cycles at most, and never two
in one cycle. The back end has no backpressure to the lanes, so it is sized
for LANES = 5.

2.4 Throughput
--------------

A 64-tone report takes 64 / LANES slots of 32 cycles, plus the pipeline
fill, which overlaps the next report. The block is built with LANES = 2 (see
section 12), so a report takes 1,024 cycles, or 0.71 us. The largest report
is 209 beats, so the ingress and the unpacker, at one word per cycle, are not
the limit. The bench's workload run measures the mean interval between map
completions and the lane count, and the limit is 34 cycles per tone per lane,
which is 1,088 cycles per report at two lanes.

3 Number formats and order of operations
========================================

3.1 Formats
-----------

Table entries, matrix elements and every rotation result are 12-bit two's
complement numbers with 10 fractional bits, so 1.0 is 1024. A product of two
of them has 20 fractional bits. Every result is one dot-2 product,
round(a b + c d), rounded once after the exact sum to 10 fractional bits, to
nearest with ties away from zero::

   rnd(x) = sign(x) * floor((|x| + 512) / 1024)

No result can leave the 12-bit range, because every step is a rotation that
keeps the norm of a column of a unitary matrix, and the reference model
asserts this. Phases are 12-bit unsigned fractions of a turn and wrap.

3.2 Angles and tables
---------------------

Angles follow the standard's quantization, phi = pi (2k + 1) / 2^b_phi and
psi = pi (2k + 1) / 2^(b_psi + 2). For the four HE codebooks all of them are
multiples of pi / 512, so the unpacker turns a code k into a table index in
units of pi / 512::

   phi index = (2k + 1) << (9 - b_phi)
   psi index = (2k + 1) << (7 - b_psi)

One quarter-wave table serves the lanes and the rotator. It is generated by
``model/gen_tables.py`` as ``Q(p) = round(1024 sin(2 pi p / 4096))`` for p = 0
to 1024, ties away from zero. A 12-bit phase p looks up its sine by quadrant
p[11:10] and offset o = p[9:0] as Q(o), Q(1024 - o), -Q(o) or -Q(1024 - o),
and its cosine as the sine of p + 1024. An angle index i is the phase 4i.

3.3 Reconstruction
------------------

The lanes apply the standard's sequence of Givens rotations and phase
rotations to the first two columns of the 8x8 identity, with rows r = 0 to 7
for the standard's 1 to 8. The steps, in order, are:

#. Givens rotations of rows 1 and l by psi(l+1, 2), for l = 7 down to 2.
#. Phase rotations of rows 1 to 6 by phi(r+1, 2).
#. Givens rotations of rows 0 and l by psi(l+1, 1), for l = 7 down to 1.
#. Phase rotations of rows 0 to 6 by phi(r+1, 1).

With c and s the table's cosine and sine, a Givens rotation of rows i and l
computes, for each column and for the real and imaginary parts alike,
``V[i] = rnd(c V[i] - s V[l])`` and ``V[l] = rnd(s V[i] + c V[l])`` from the old
values. A phase rotation of a row computes ``re = rnd(c re - s im)`` and
``im = rnd(s re + c im)``. Steps that share no element commute exactly, so
any schedule that keeps dependent steps in order gives the same bits.

3.4 Segment phase
-----------------

A station computes each segment of a partial-bandwidth report on its own, so
each segment's matrices carry an arbitrary phase per column. The block
removes the step at each segment start. Each user has one 12-bit accumulator
per column. For each tone, in band order:

* at the first tone of a report both of the user's accumulators are set to 0
  and no edge estimate is made, because the previous tone in the pipeline
  belongs to another report;
* at a tone whose bit in the report's segment mask is 1, the edge estimator
  forms, for each column c, the exact inner product
  ``P = sum over r of conj(W[r][c]) V[r][c]`` of the previous tone W and this
  tone V, both as the lanes produced them, takes its phase theta, and the
  accumulator adds theta modulo 4096;
* the tone is then rotated by e^(-j acc) of its column with
  ``re' = rnd(cs re + sn im)`` and ``im' = rnd(cs im - sn re)``.

The rotated previous tone and the rotated segment start then differ by no
phase beyond the estimate's rounding.

3.5 Phase extraction
--------------------

The phase of P = X + jY is found by CORDIC vectoring in plain two's
complement, with 28-bit X and Y and a 16-bit angle z in units of 1/65536 of a
turn. If X is negative, X and Y are negated and z starts at 32768, otherwise
at 0. Then for i = 0 to 13, where Y >= 0, X and Y become X + (Y >>> i) and
Y - (X >>> i), both from their values before the step, and z += A[i], and
otherwise the signs are reversed. A zero inner product takes
the first branch at every step and gives theta = 1136. The angles A[i] =
round(65536 atan(2^-i) / (2 pi)) are 8192, 4836, 2555, 1297, 651, 326, 163,
81, 41, 20, 10, 5, 3 and 1. The phase is theta = ((z + 8) >> 4) mod 4096. The
inner product is reduced in carry-save form ahead of one carry-propagate
adder, after *Carry-Save and Multi-Operand Addition*, section on multi-operand
reduction trees. Every direction is taken from the exact sign of Y, so the
carry-save forms of *High-Radix Redundant CORDIC*, section 3, do not apply.
The fold and the first iteration share one step, and each later unit runs two
iterations on consecutive cycles, which the rate of one column every two
cycles allows.

3.6 Reference model
-------------------

``model/bfr_model.py`` implements sections 3.1 to 3.5 in integer arithmetic
and the block's behaviour at its ports as a transaction-level model.
``model/gen_cases.py`` generates the bench's cases into ``tests/cases``. The
model, not the RTL, is the reference for every expected value.

4 Clocks, resets and modes
==========================

4.1 Clocks
----------

The block has two clocks, asynchronous to each other in the functional mode,
and a scan shift mode in which both ports are driven from one 100 MHz source.

.. table:: Clocks by mode

   =============  ===========  =======
   Clock          ``func``     ``shift``
   =============  ===========  =======
   ``clk_core``   690 ps       10 ns
   ``clk_apb``    5 ns         10 ns
   =============  ===========  =======

Uncertainty is 20 ps for setup and 8 ps for hold in both modes. The two
clocks meet only in the register bridge and in the interrupt and reset
synchronizers. Each such path is bounded by a maximum delay of one core
period and has no hold check.

4.2 Resets
----------

The block has three reset synchronizers of the ``bfr_reset_sync`` kind. Each
asserts asynchronously and releases after two edges of its clock:
``rst_core_n`` into ``clk_core``, ``rst_apb_n`` into ``clk_apb``, and
``rst_core_n`` into ``clk_apb``. The third lets the APB side see a core reset
of any width. Its output passes two more ``clk_apb`` flip-flops before the
bridge uses it, so that every flip-flop of the APB state machine sees the
reset on the same edge. Without them a reset that falls inside the setup
window of one edge can reach the state flip-flop and miss the ``apb_pready``
flip-flop, which leaves the master waiting.

Outside the synchronizers and two ready flip-flops, every flip-flop has a
synchronous reset or none, because ASAP7 has no scan flip-flop with an
asynchronous reset. ``rpt_tready`` and ``pcd_req_ready`` are cleared
asynchronously by the synchronized core reset and stay out of the scan chains,
so that no port accepts a transfer while the logic behind it is in reset.
Every clock gate in front of registers with a synchronous reset has its
enable forced on while its domain is in reset, so that they see the reset.
The gates that release 1.3 adds in front of registers without a reset, and
its SRAM gates, stay as their enables set them (section 16.4). In ``scan_mode`` each synchronizer
output follows its reset port. The minimum width of each reset is two cycles
of its own clock.

4.3 Register bridge
-------------------

The bridge carries one APB transfer at a time into ``clk_core`` by a
four-phase handshake. The APB side holds address, data and direction, raises
its request, waits for the synchronized acknowledge, returns the read data
and drops the request, and the core side drops the acknowledge when it sees
the request low. Held data cross as qualified signals. While the APB side
sees the core in reset it ends every transfer with ``apb_pslverr`` and drops
its request, and afterwards it raises a new request only once the
acknowledge is low. The core side's request synchronizer has no reset, and
after a core reset the core acts on a request only once it has seen the
request line low. The core side learns that the APB side has seen the reset
from a flip-flop of the APB side, set when that side sees the core in reset
with its request line down, which has no reset of its own and crosses back
through a synchronizer. Only then does the core side arm. A short core reset
therefore can neither hang the bus nor replay an aborted write.

The APB side takes the core as ready only after four consecutive ``clk_apb``
samples of the synchronized reset released, while ``reset_seen`` falls on the
first of them. Its fall therefore reaches the core side before any request
can rise, so a core reset that the APB side has not yet seen cannot be
followed by arming on the acknowledgement of an earlier one. Without these
samples, two core resets about four ``clk_apb`` cycles apart could let a
write that ended with ``apb_pslverr`` take effect (``test=core_reset_pair``).
The margin holds at every clock ratio that the Reedbed-BFR Interface
Specification, section 2.2, allows.

5 Memories
==========

The block has 16 single-port SRAM macros from the kit's fake RAM set, each
behind a wrapper with the project's own behavioural model.

.. table:: Memories

   ================  ===================  =====  ==============  ====================
   Memory            Macro                Count  Size (um)       Orientation
   ================  ===================  =====  ==============  ====================
   Report buffer     ``fakeram_256x64``   8      16.72 x 42.00   MY and R0 in pairs
   Precoder map      ``fakeram_256x128``  8      16.72 x 84.00   MY and R0 in pairs
   ================  ===================  =====  ==============  ====================

A 64-tone report with the largest codebook takes 208 words and its header, so
one report fits a buffer. Read data of every macro is registered next to the
macro before the bank select, which is an AND-OR tree with registered one-hot
selects, so a read takes three cycles from address to selected data. The
macros' Liberty views are typical only, so sign-off derates them by 10% and
every figure that rests on them is an estimate.

Reads and writes never meet on one macro. A report buffer is written only
while its state is filling and read only while its state is reading. A map
is written only while it is marked invalid, which happens at least one cycle
before the first write, and the precoder port reads only valid maps.

6 Timing
========

6.1 Stage budget
----------------

The budget of a register-to-register stage at SS follows from the period.

.. table:: Stage budget at SS

   ====================================  =========
   Item                                  ps
   ====================================  =========
   Period                                690
   Setup uncertainty                     -20
   Scan flip-flop clock to output        -90
   Scan flip-flop setup                  -40
   Clock derate, 5% of unshared latency  -15
   Logic before data derate              525
   Logic after the 5% data derate        500
   ====================================  =========

Stages are cut so that each meets 500 ps in LVT cells with about 10% to
spare, so that Vt recovery can move the arrays' less critical cells to RVT,
which is about 1.3 times slower at SS.

6.2 Critical paths
------------------

Three paths carry most of the risk, and each has its own plan.

.. table:: Critical paths

   ===============================  ==================================================
   Path                             Plan
   ===============================  ==================================================
   Phase accumulator loop           One-hot entry select and increment from registers,
                                    16:1 AND-OR read, 12-bit adder, write enable
   SRAM read through bank select    Captured next to each macro, then AND-OR and a register
   Lane multiplier arrays           Booth recoding and a 4:2 compressor tree in one stage,
                                    adder and rounding in the next
   ===============================  ==================================================

6.3 Ports
---------

Port budgets count from the mean clock arrival at the registers. The report
stream has 310 ps, the precoder port 275 ps and APB 2.5 ns, in and out.
``rpt_tvalid`` and ``pcd_rsp_ready`` drive the load enables of their skid
buffers, and every other input is captured by a flip-flop.

7 Floorplan
===========

7.1 Outline
-----------

The outline is a rectangle twice as wide as tall. The plan's first estimate
was 326.16 x 162.00 um, for 15,400 um2 of standard cells. It was fixed from
the measured area of the placed two-lane design at RTL freeze, as 319.14 x
157.68 um (50,322 um2). With 13,196 um2 of standard cells and taps and
16,854 um2 of macros, the core less the 40 x 40 um keep-out is then 63.0%
utilized, as the floorplan check measured on the placed design of run 05 (commit 154e1ea), and 63.1% on that of run 07
(commit 843bb28).

7.2 Regions
-----------

Regions follow the data flow from west to east. Coordinates are given for
the first estimate, with x from the west edge and y from the south edge, and
the flow scales them with the die.

.. table:: Regions

   ==================================  ==============  ============  ===============================
   Region                              x (um)          y (um)        Contents
   ==================================  ==============  ============  ===============================
   Report buffers                      0 to 93         78 to 162     Two rows of two pairs
   Precoder maps                       93.5 to 280     78 to 162     One row of four pairs
   Monitor keep-out                    286.16 to 326   122 to 162    No cells, no routing on M1 to M5
   Ingress, unpacker, APB              0 to 45         0 to 78       Next to the west and south pins
   Lanes                               45 to 230       0 to 78       One column each
   FIFO, edge, accumulator, rotator,   230 to 300      0 to 78       Merger below the maps' write bus
   merger
   Precoder port                       300 to 326      0 to 122      Bank select, response FIFO
   ==================================  ==============  ============  ===============================

Macros face each other in pairs, MY and R0, with their pins in the channel
between them, where the capture registers sit. Macro origins lie on the M4
track pitch of 0.048 um in y and on the site grid in x, so that every macro
pin is on a track. Pins are the report stream on the west edge, the precoder
port on the east edge below the keep-out, and APB, scan, clocks and resets on
the south edge with ``clk_core`` near the middle.

8 Power grid
============

The grid has M1 and M2 rails, M5 and M6 straps that also reach the SRAMs' M4
supply pins, and an M8 and M9 mesh that carries the block's supply pins.
Signals stay on M1 to M7, and nothing below M6 enters the keep-out. IR drop
is judged with each rail's bumps 50 um apart, each bump feeding the M9 straps
under its 16 um pad as a row of points, and with each ``fakeram_256x64`` at
2.0 mW and each ``fakeram_256x128`` at 3.5 mW.

The expected drop follows from the power. The macros draw 44 mW, and the
logic is estimated at 60 to 80 mW, so the block draws 100 to 120 mW over
about 0.05 mm2, or 2.0 to 2.4 W/mm2. At 1.6 W/mm2 such a grid fed under the
pads dropped 1.3% on this kit, so the mesh is expected to drop about 2%,
within the 3% limit. Sign-off on the workload's activity (run 07, commit 843bb28) measured
155.4 mW, of which the SRAMs' views and stated power give 108.5 mW, and a
worst static drop of 2.28% (16.0 mV) on VSS and 1.85% on VDD. Both figures rest on the SRAMs'
typical-only views and are estimates.

9 Clock tree
============

``clk_core`` has one tree for the flip-flops, built of SLVT buffers on M4 to
M7 from the south pin, with a clock gate for each lane and one for the edge
estimator (``bfr_clock_gate``, an ICG with its test enable on ``scan_en``).
The SRAMs' clock pins are clocked 20 to 50 ps ahead of the flip-flops' mean
arrival and never after it, because their views ask 50 ps of hold on every
input. The flow's own check holds skew at the flip-flops to 35 ps.

The SRAM clock pins stay off the tree while it is built. Each pin lies at the
north end of the channel between the two macros of its pair and loads its
net with 25 fF, so each pair gets a pin buffer in the channel beside its two
pins and a feed buffer beside the level-2 tree buffer nearest to them, on
that buffer's input net. The pins then skip three levels of the register
tree for two buffers and a long wire that carries only one input pin. The
advance is then mostly cell delay, and scales with the corner as the tree
does. Both buffers are sized after routing on the extracted wires, for the
window's middle at SS and FF. A pin buffer at the south end of the channel
(run 06, commit d5c7d2c) left 50 um of wire between it and the pins' 50 fF, about 60 ps alike
at both corners, and missed the window at FF.

10 Scan
=======

All flip-flops but the synchronizers and the two ready flip-flops are scan
flip-flops (SDFH) in 16 chains balanced within one flip-flop, stitched by
location after global placement. A chain that passes from one clock tree to
the other does so through a lockup latch, and no chain ends on a
synchronizer's first stage. The chains are flushed in a simulation of the
final netlist, and equivalence holds ``scan_en`` and ``scan_mode`` at 0.

11 Vt mix
=========

The Vt mix is planned by unit. Flip-flops, storage, FIFOs, the APB side and
control are mapped to RVT, and the arithmetic to LVT with SLVT only where a
path needs it. After closure a scripted stage swaps cells to higher Vt by
slack on the routed database until RVT is at least 35% and SLVT at most 32%
of standard cells by count, taps, fill and decap aside. Leakage is reported at
TT for the recovered database, which is the one signed off. In run 07 (commit
843bb28) the stage left RVT at 65.9% and SLVT at 11.7%, and sign-off gives 2.22 mW of
leakage at TT, of which the SRAM views hold 2.06 mW (an estimate) and the
standard cells 0.12 mW.

12 Size
=======

``LANES`` is set between 2 and 5 from the first synthesis so that the placed
count comes nearest 80,000 cells. The plan's estimate at four lanes and the
first synthesis are listed below.

.. table:: Size estimate

   ===============================================  =======  ===========
   Unit                                             Cells    Flip-flops
   ===============================================  =======  ===========
   Lanes (4)                                        52,000   11,000
   Unpacker and tables                              5,000    1,200
   Ingress and buffer select                        3,000    900
   Tone FIFO                                        2,500    1,900
   Edge estimator                                   8,000    1,200
   Accumulator, rotator, merger                     7,000    1,400
   Precoder port                                    3,000    1,500
   Bridge, registers, staging and descriptors       4,000    1,800
   Total                                            84,500   20,900
   ===============================================  =======  ===========

The first synthesis gave 108,318 cells at four lanes and 76,298 at two. The
back end came out at twice its estimate, because the edge estimator and the
rotator each hold 16 multipliers of about 380 cells at this clock and the
tone FIFO's flip-flops all have load enables. A lane adds about 16,000 cells
to the flat count, and placement adds about 16% to the synthesized count, so
two lanes give about 89,000 placed cells, three 107,000 and four 126,000.
``LANES`` is therefore 2. The throughput limit is per lane, so it holds, and
the back end stays sized for five lanes. Runs record 01 has the counts by
unit.

13 Departures from the plan
===========================

The specification refines the plan in the places below, each for the reason
given.

.. table:: Departures from the plan

   ==============================================  ==================================================
   Change                                          Reason
   ==============================================  ==================================================
   ``pcd_rsp_seq`` added to the precoder port      A reader could otherwise combine words of two
                                                   reports in one tone's matrix with no error
   Map word address is three times the tone's      A partial report must land where the steering
   index in the band, with a valid tone range      block expects it, and words outside it must not
   per map                                         pass as current data
   A report's first tone clears both of its        A new report would otherwise start from the last
   user's accumulators and makes no estimate       report's phase, or from another user's tone
   Header codebook and bandwidth mode must equal   Two sources of the codebook could otherwise
   the committed ones                              disagree and corrupt the map silently
   Two more ``clk_apb`` flip-flops after the       All APB-side flip-flops then see a core reset on
   core reset synchronizer into ``clk_apb``        the same edge
   Tone indices 0 to 63 in the header in place     The receive MAC converts the standard's RU indices
   of the standard's RU indices                    before the report reaches the block
   ==============================================  ==================================================

14 Release 1.1
==============

14.1 Change
-----------

Release 1.1 adds ``CTRL.DROP_BUSY``, which drops a report for a busy user
instead of holding the stream, and a revision field in ``ID``. The interface
specification states the behaviour at the ports (sections 3.5 and 5). The
register file gains one flip-flop for ``DROP_BUSY``, cleared by the core
reset, and the ``ID`` read value carries revision 1 in bits 7:4.

The ingress takes the decision where 1.0 holds a header: at the head of the
boundary buffer, with the user's filling and full flags. A header that finds
either flag set is taken when ``DROP_BUSY`` is 1, and a new flip-flop
(``dropping``) carries the decision to the packet's ``rpt_tlast`` beat. The
beats of a dropped report never enter the write stage, so the report buffer,
its descriptor and the buffer flags keep the earlier report, and the user's
error event is raised in the cycle after the header is taken. A report
dropped by the header or length checks of 1.0 still runs through the write
stage into its free buffer and is discarded at its end; a busy drop cannot
take that path, since the buffer holds the earlier report.

The table of section 3.5 of the interface specification follows from the
two flags. The filling flag is set when an accepted header is taken and
cleared two cycles after the report's last beat is taken, so a header that
follows the last beat directly always finds it set. The full flag of a good
report is cleared when the unpacker has read the buffer, which comes before
the map is complete, and a bad report sets its error event as it clears the
filling flag. Once the report's ``DONE_STATUS`` or ``ERR_STATUS`` bit is set,
both flags are therefore clear.

With ``DROP_BUSY`` at 0 the drop term is 0 and every register of the ingress
and register file behaves as in 1.0. ``DROP_BUSY`` comes from a flip-flop, so
the decision adds one input to the take logic of the boundary buffer and no
new path from the APB side.

14.2 ECO
--------

The change is made as an ECO on the routed 1.0 database, which make builds
unchanged from the 1.0 sources. The RTL, bench and model changes are
patches in ``eco/``, applied to a copy under the build folder. The new
tests take their reports and maps from the 1.0 cases, so the cases are
unchanged. The patched RTL is synthesized with the 1.0 script. A target netlist is written from it
with the scan cells, chain connections, lockup latch and scan output gates
of the database (``scripts/eco_target.py``), since the synthesized netlist
has none of them.

The ECO stage (``flow/eco_functional.tcl``) loads the 1.0 final database and
has it take on the target netlist. Registers, macros and ports get the new
signals, the cells and wires that still serve stay, and the gates whose
function is gone are removed. The two new flip-flops become scan cells of
the same size. Each takes the clock leaf and scan enable of the nearest
flip-flop on the ungated ``clk_core`` tree, so that its clock wire is as
short as its neighbours', and goes into a different chain of 903, after the
chain member nearest to it on that tree. All 16 chains then hold 903 or 904
flip-flops. Every start cell is locked in place and kept from repair. The
new cells are placed, the changed nets are routed, the start's fill is kept
wherever no new cell stands, and only the gaps beside new cells get new
fill.

Repair rounds follow while setup misses the 5 ps margin or hold misses 0 on
the extracted layout. Each round repairs on global-route estimates, but only
on the nets of the new cells and of the paths under the margin, so that
paths far from the change, which meet once routed, are not touched. Start cells on those paths
may take a larger size in their place where the sites to their right are
free, and a resize that does not fit is taken back. Hold is repaired only
where the extracted layout misses it.

In run 10 (commit 9be2d40) the change removed 32 gates and added 260 cells,
of them 107 gates of the new cones, the two flip-flops and 151 repair
buffers. It resized and moved no start cell and rerouted 568 nets. Setup at
sign-off is +16.3 ps at SS and hold +11.9 ps at FF, as in 1.0. Runs record
10 has the rounds and the figures against 1.0.

15 Release 1.2: the 1.6 GHz grade
=================================

15.1 Targets
------------

Release 1.2 adds a faster grade of the block for a faster product of the
chip. It has the function of release 1.1, ``ID`` included, and the same
outline, pins, keep-out and M8 and M9 supply straps, so that the chip can
take either grade without a change to its floorplan or bump plan. It is a
new layout of its own, and releases 1.0 and 1.1 build from the same sources
as before, to the same databases. The targets that differ from 1.1 are
listed below. All others are those of section 1.

.. table:: Targets of the 1.6 GHz grade

   ===============================  =======================  =============================
   Item                             Release 1.1              1.6 GHz grade
   ===============================  =======================  =============================
   Core clock at SS                 690 ps (1.45 GHz)        625 ps (1.6 GHz)
   Crossings and reset ports        690 ps bound             625 ps bound
   Port budgets                     310, 275 and 2,500 ps    the same, in ps
   Clock skew at the flip-flops     35 ps                    30 ps
   SRAM clock advance               20 to 50 ps              20 to 50 ps, with margin
   Placed utilization               63% at RTL freeze        63 to 68%
   SRAM power at full clock         2.0 and 3.5 mW           2.21 and 3.87 mW
   ===============================  =======================  =============================

15.2 Stage budget
-----------------

The stage budget of section 6.1 at 625 ps is given below. The items other
than the period stay as they are, so the logic between two registers loses
the whole 65 ps.

.. table:: Stage budget at SS, 625 ps

   ====================================  =========
   Item                                  ps
   ====================================  =========
   Period                                625
   Setup uncertainty                     -20
   Scan flip-flop clock to output        -90
   Scan flip-flop setup                  -40
   Clock derate, 5% of unshared latency  -15
   Logic before data derate              460
   Logic after the 5% data derate        438
   ====================================  =========

At about 25 ps a gate in SLVT, that is some 17 gates. The trial of the 1.1
RTL at 625 ps (runs record 12) found one unit over it after routing, the
edge estimator, whose products and row sums each need more. The lanes, the
rotator and the unpacker ended a few ps short and are closed by repair.

15.3 Ports
----------

The delays outside the block do not shrink with its clock, so the port
budgets stay in ps. An input of the report stream then leaves 625 - 310 - 20
- 40 = 255 ps for its buffer and logic before the setup of its register, 65
ps less than at 690 ps, and an input of the precoder port 290 ps. The two
inputs that fanned out to wide load enables had no such margin:
``rpt_tvalid`` reached the enables of the 136 flip-flops of the ingress
boundary buffer (+18.3 ps at 690 ps in run 07, so about -47 ps at 625 ps),
and ``pcd_rsp_ready`` those of the 128-bit response register, its tags, its
valid flag and the FIFO pointer.

Both are cut down in the RTL with the ports unchanged cycle for cycle. The
boundary buffer's data registers load on registered state alone, the head
whenever it is open and the skid whenever it is empty, and their valid flags
say which contents count. ``rpt_tvalid`` then reaches ``head_valid``,
``skid_valid`` and ``rpt_tready``. The precoder port keeps a head copy of
the FIFO's first word, loaded every cycle, and a held copy, and a registered
select picks the one that the port shows. ``pcd_rsp_ready`` then reaches the
select, the valid flag, the read pointer, the empty flag and the release
flag, seven flip-flops in all. The response outputs come from a 2:1 mux of
registers, which the 275 ps output budget allows.

15.4 Edge estimator
-------------------

The edge estimator gets one more pipeline stage. Each 12x12 product is
formed as two 12x6 products against the low and high halves of its second
operand, a new stage adds each pair of half products into the real and
imaginary pair terms of one row, and the row sum then adds four pair terms
and the first half's sum in place of eight products. The arithmetic is exact
and the results are bit for bit those of 1.1. The phase of a segment edge
reaches the column rotator one cycle later, and the rotator holds a tone at
its head until the phase of its column is there, as before, so the maps and
the throughput of 32 cycles per tone per lane are unchanged: the locked
bench's runs on the patched copy are bit-exact and print the same cycles per
report. The order of completions was not checked apart from what the bench
checks. No latency is seen at the ports beyond the one cycle by which a
map with segment edges can complete later, which the interface specification
leaves free.

15.5 Clocks
-----------

The skew budget is taken as about 5% of the period, as 35 ps was at 690 ps,
so the grade's clock check holds the flip-flops' clock arrivals within 30 ps
at SS and FF.

The SRAM clock window is derived from the macros' views, which ask 50 ps of
setup and 50 ps of hold at every input and give the read data 218 ps after
the clock. The advance ahead of the flip-flops' mean arrival adds to the
hold slack of every register-to-SRAM path and takes as much from its setup
slack. Its lower bound is set by hold: below about 20 ps the shortest paths
into the macros, from a flip-flop's clock to output at FF and a short wire,
need hold buffers, and these lie on the long paths into the same pins too.
Its upper bound is the 50 ps of hold that the views ask, since a larger
advance buys no hold and only takes setup from the input paths, whose budget
is now 65 ps shorter. The read paths start at the advanced clock and keep
over 300 ps in hand. Neither bound follows the period, so the window stays
20 to 50 ps. The grade must hold every SRAM clock pin at least 2 ps inside
it at both corners, where 1.0 left 0.3 ps at FF.

The grade departs from section 9 in how the SRAM clock pins are hung on the
tree. Fed from the level-2 buffers as in 1.0, the report buffers' pairs lay
94 to 184 um from their tap, and the wire delay of that one long feed, about
the same at SS and FF, left them 11.4 ps ahead at FF (run 13). In the grade
each pair's branch may start one level up, on the input net of the level-1
buffer, and carry up to three relay buffers at even steps along the way
from the tap to the pins, so that its delay is mostly cell delay and scales
with the corner as the register tree does. The flow chooses the level and
the number of relays of each pair by trial on the placement's wire
estimate, and sizes every buffer of each branch after routing on the
extracted wires, in up to three rounds. All eight pairs took the level-1
tap, with one or two relays (run 15).

The trial takes most of the tree stage's time (the stage ran 893 s with it
and 227 s without, on the placed grade of 62282e8). A trial-mode build
writes its choice to ``sram_branches.txt`` in the build folder, one row for
each pair with the tap level, the number of relays, the tap, the SRAM
instances of the pair and the masters of its pin buffer, feed buffer and
relays, below the trial's tap levels and most relays. The grade's committed
table, ``flow/sram_branches_1600.txt``, is that file from the placed grade.
A build given a table (``GRADE_BRANCH_TABLE`` in make) times no trial, but
still builds and removes every trial branch in the trial's order, because
the database's instance and net ids follow the order of creation and
removal. Its tree-stage database is then identical to the trial's, and the
stage fails on a table that names another pair, tap, master or set of
choices. CI's grade stream builds from the committed table, and ``make
check-branch-table`` compares that table with the one that a trial-mode
build wrote. The table holds only for the placement that it was written on,
so it is recorded again (``make branch-table-record``) from a trial-mode
build whenever the placed grade changes.

15.6 Floorplan and utilization
------------------------------

The outline, rows, keep-out, macro places and M8 and M9 straps are those of
1.0, and the pins stage places every signal pin from ``flow/pin_plan.txt``,
which ``scripts/pin_plan.py`` writes from the 1.0 final DEF, shape for
shape. The trial's placed standard cells took 64.5% of the core less the
keep-out on its final DEF (1.0: 63.7%). The grade's utilization may lie from
1.0's 63% up to 68%, the placer's density target, so that every placement
bin keeps free sites for repair and the tree, and the floorplan check holds
the placed design and the final DEF to that band. The limit of the
specification, 70%, is not approached.

15.7 Power
----------

The macros' power at full clock scales with the clock, to 2.21 mW for each
``fakeram_256x64`` and 3.87 mW for each ``fakeram_256x128``. The logic's
dynamic power scales likewise, so the block is expected to draw about 10%
more than 1.1's 155 mW, some 170 mW, and the static drop to rise from 2.28%
to about 2.5% on the same grid and bump feed points, within the 3% limit.
These figures rest on the SRAMs' typical-only views and are estimates.

15.8 Results
------------

The grade's database of run 13 (flow of commit 4baf866) passed the whole
sign-off at 625 ps with +17.9 ps of setup slack at SS and +11.7 ps of hold
slack at FF, but missed the SRAM window of section 15.5 on the report
buffers at FF, where the advance was 11.4 to 27.6 ps (run 13, section 5).
With the SRAM clock branches of section 15.5 (commit 62282e8, run 15), one
``make signoff`` from a clean clone (run 17) gave the grade +16.4 ps of
setup slack at SS and +11.4 ps of hold slack at FF, 64.3% placed
utilization (65.6% on the final DEF), RVT at 60.6% and SLVT at 17.7% after
Vt recovery (run 16), 173.2 mW on the workload, 2.26 mW of leakage at TT and
a static drop of 2.65%. The power, leakage and drop rest on the SRAMs'
typical-only views and are estimates. The skew was 14.6 ps at SS and 9.5 ps
at FF, and the SRAM clock pins were 30.4 to 38.4 ps ahead at SS and 24.4 to
33.4 ps at FF, inside the window with its margin. The release run passed on
the same database (run 17, section 5).

16 Release 1.3: the low-power build
===================================

16.1 Targets
------------

Release 1.3 is a new layout of the 1.1 function at 690 ps for the chips that
run the block at 1.45 GHz from a power-over-Ethernet budget. It has the
function of release 1.1, ``ID`` included, and the outline, pins, keep-out
and M8 and M9 supply straps of 1.0, so that it drops into the chip in place
of 1.0 or 1.1. Its power comes down because each SRAM is clocked only on the
cycles on which it is accessed and the large register groups only when they
load. Releases 1.0, 1.1 and 1.2 build from the same sources as before, to the
same databases. The targets that differ from 1.1 are listed below. All others
are those of section 1, at 690 ps.

.. table:: Targets of release 1.3

   ===============================  =======================  ==============================
   Item                             Release 1.1              Release 1.3
   ===============================  =======================  ==============================
   Power on the workload at TT      155.4 mW (run 18)        at most 110 mW
   SRAM clock                       every cycle              accessed cycles only
   SRAM clock advance               20 to 50 ps              20 to 50 ps, 2 ps inside,
                                                             after the gate
   Placed utilization               63% at RTL freeze        60 to 65%
   Scan shift                       may write the SRAMs      never clocks an SRAM
   ===============================  =======================  ==============================

16.2 Power
----------

The power trial of 1.1 (run 18) read 155.4 mW on the workload at TT. Of it,
44.0 mW is the power that the limits state for each macro whatever it does,
and 64.5 mW comes from the macros' views, 62.4 mW of which is clock energy
charged on every edge at the clock pin (3.90 mW a macro at 1.45 GHz). At most
two of each group of eight macros are accessed in a cycle, so with each
macro clocked only on its accessed edges the views' clock share is at most
4 x 3.90 = 15.6 mW in any cycle, and 155.4 - 62.4 + 15.6 = 108.6 mW bounds the
block before its new gates and enables. On the workload the macros are
accessed on 4.2% (each report buffer) and 9.2 to 12.3% (the maps) of the
cycles, so their clock share falls to about 4.7 mW. The register groups of
section 16.4 held their value on 83% of their edges or more, and gating them
pays for the gates and enables. The stated 44.0 mW stays in every figure.
These figures rest on the SRAMs' typical-only views and are estimates, and a
compiled SRAM's power with ``ce`` low differs from these views, which charge
the clock energy on every edge.

16.3 SRAM clock gating
----------------------

Each macro's wrapper has a clock gate of its own (``bfr_clock_gate``). Its
enable is the macro's own access, ``ce``, so the macro sees exactly the edges
on which it is written or read, and it keeps ``rd_out`` on the others, as the
logic behind it expects from 1.1. The macro's ``ce_in`` and every other input
are those of 1.1. The bank select and ``rd_data`` registers of the report
buffers and maps stay ungated, because an error response relies on the
select giving zero data.

The gate's enable is timed by the gate's own setup and hold at SS and FF.
The gate's clock input is ahead of the flip-flops by the SRAM advance plus
the gate's delay, so the enable path has that much less than a flip-flop's
setup budget. The access is formed in one AND-OR level from registered write
and read enables and users, so the path stays short and needs no earlier
copy.

16.4 Register clock gating
--------------------------

The groups below were clocked on every cycle in 1.1 while they mostly held
their value (run 18). Each is loaded through an explicit clock gate opened by
the condition under which it loads, with ``scan_en`` on the gate's test
enable.

.. table:: Gated register groups of release 1.3

   =============  ==========================================  =====  =====  ================================================
   Unit           Group                                       Flops  Gates  Enable
   =============  ==========================================  =====  =====  ================================================
   ``u_rbuf``     capture register of each bank               512    8      the bank's access, one cycle before
   ``u_pmap``     capture register of each bank               1,024  8      the bank's access, one cycle before
   ``u_ingress``  report descriptor of each user              624    8      a report header of that user
   ``u_fifo``     matrix and tag of each tone FIFO entry      1,224  3      a tone written into that entry
   ``u_pcd``      response FIFO data and tag of each entry    1,152  8      a map word written into that entry
   ``u_regs``     staging and committed configuration         1,088  16     a write of that user's staging registers,
                  of each user                                              or a commit of that user, or reset
   ``u_unpack``   word ring entries and report contexts       674    10     a word written into that entry, a context
                                                                            pushed into that slot
   =============  ==========================================  =====  =====  ================================================

A capture register follows its macro's output, which changes only on the
macro's accessed edges, so it now loads on the edge after an access instead
of on every edge. Only the register file's groups have a synchronous reset,
and their enables include the reset as the lanes' do. The phase accumulator
keeps its read, add and write-back for one entry within one cycle, and is
not gated.

16.5 Scan
---------

The register gates take ``scan_en`` as their test enable, so shift reaches
every flip-flop, and the 16 chains stay balanced within one flip-flop. The
SRAM gates are held closed while the chains shift: their enable is
``ce & ~scan_en`` and their test enable is tied low. No shift edge then
reaches a macro, so shifting never writes an SRAM. Scan capture, with
``scan_mode`` at 1 and ``scan_en`` at 0, keeps the macros working, as the
locked bench's scan-mode reset test requires. The equivalence proof, the
bench and sign-off all hold the scan inputs at 0, so none of them sees this
rule. The project's own test (``make scan-sram``) shifts random data through
the final netlist with ``scan_mode`` and ``scan_en`` at 1 and fails if any
macro sees a clock edge with ``ce_in`` high or unknown. It is seen to fail on
a copy whose SRAM gates take ``scan_en`` as their test enable.

16.6 SRAM clock branches
------------------------

The gate is a cell of its SRAM's clock branch. The wrapper's ``ICGx1`` cannot
drive a macro's clock pin: into about 27 fF it takes some 127 ps at SS and
gives about 181 ps of slew at TT, against the clock-pin limit of 60 ps. Each
gate is therefore placed 3 um from its macro's clock pin, in the channel of
the pair, takes the tree's Vt, and is sized with the branch from ``ICGx1`` to
``ICGx8DC``. The branch of each pair runs from the input net of a level-1 or
level-2 tree buffer through a feed buffer beside it and up to three relays
to the two gates, which drive their macro pins alone, so the pin buffer of
the other releases is left out. The tree stage hangs the gates' clock inputs
on the branch and leaves each macro pin on its gate's output. It stops if a
macro pin is not driven by a gate of its own, and the clock check fails on
such a pin (seen to fail on a DEF with one macro pin moved onto its gate's
input). The level and relay count of each pair are chosen by trial on the
placement estimate, and every buffer and gate is sized again after routing,
as for 1.2 (section 15.5).

The window is that of section 15.5, 20 to 50 ps ahead of the flip-flops'
mean arrival, since neither bound follows the period, and every macro pin
must lie at least 2 ps inside it at SS and FF, measured at the macro pin
behind its gate. The budget of the longest branch, report buffer 0's at 220
um from its tap in layout L2 (run 19), is listed below with the SDC's 5%
derate, against the flip-flops' mean of 240 ps at SS and 159 ps at FF.

.. table:: SRAM clock branch budget of report buffer 0, layout L2

   ===============================  ========  ========
   Stage                            SS, ps    FF, ps
   ===============================  ========  ========
   Clock port and root buffer       31.8      18.0
   Feed buffer at the level-1 tap   41.8      27.2
   Three relays                     74.6      44.8
   Clock gate, ``ICGx4DC``          46.1      28.0
   Gate to macro pin                2.7       2.6
   Arrival at the macro pin         196.8     120.6
   ===============================  ========  ========

The gate takes about a quarter of the branch, as much as two relays, which
is why the gated branches start one level up and carry more relays than
those of 1.2.

16.7 Floorplan and utilization
------------------------------

The outline, rows, keep-out, macro places and M8 and M9 straps are those of
1.0, and every signal pin is placed from ``flow/pin_plan.txt`` as for 1.2.
The gated registers lose their load multiplexers, so the placed cells of
layout L2 took 61.8% of the core less the keep-out, and 63.0% on its final
DEF (run 19), below 1.0's 63% at placement. The band of the low-power build
is 60 to 65%, which holds 1.0's figure and leaves the placer's density
target of 68% room for repair. The limit of 70% is not approached.

16.8 IR drop
------------

The grid, its straps and the bump feed points are those of 1.0. The static
drop follows the current, and layout L2 read 1.37% at 85.1 mW, against 1.1's
2.28% at 155.4 mW (runs 18 and 19), within the 3% limit. Both are estimates.

16.9 Results
------------

Layout L2 (run 19) passed every check of the sign-off but the record, with
+18.8 ps of setup slack at SS, +10.9 ps of hold slack at FF and 85.1 mW on
the workload at TT, of which 50.8 mW is in the macros, 44.0 mW of it stated.
The release's database is a rebuild with the committed flow, whose figures
are given in the README with the run that made them.

Apart from power, what differs from 1.1 is internal: the clock gates, the
register names of the gated groups (``u_ingress.g_descriptor[u]`` and the
like), and the SRAMs' contents, which scan shift now leaves as they were.
Nothing differs at the ports, as the interface specification states.
