=====================================
Reedbed-BFR Interface Specification
=====================================

1 Overview
==========

The beamforming feedback resolver ``bfr`` takes compressed beamforming
reports from the receive MAC on a 64-bit AXI4-Stream port, resolves them into
precoder maps, and serves the maps to the transmit steering block on a 128-bit
request and response port. Software configures it through an APB3 slave. This
document states what is seen at every port and register, in enough detail to
verify the block from it. Internal structure is in the specification.

2 Ports
=======

2.1 Port list
-------------

The ports are listed below by interface. Every functional output is driven
straight from a flip-flop.

.. table:: Ports of ``bfr``

   ==================  =====  =====  ==========  ==================================
   Port                Dir    Width  Clock       Function
   ==================  =====  =====  ==========  ==================================
   ``clk_core``        in     1                  Core clock, 1.45 GHz
   ``clk_apb``         in     1                  APB clock, 200 MHz
   ``rst_core_n``      in     1      async       Core reset, active low
   ``rst_apb_n``       in     1      async       APB reset, active low
   ``rpt_tvalid``      in     1      clk_core    Report stream valid
   ``rpt_tready``      out    1      clk_core    Report stream ready
   ``rpt_tdata``       in     64     clk_core    Report stream data
   ``rpt_tlast``       in     1      clk_core    Last beat of a report
   ``rpt_tid``         in     3      clk_core    User of the report
   ``pcd_req_valid``   in     1      clk_core    Map read request valid
   ``pcd_req_ready``   out    1      clk_core    Map read request ready
   ``pcd_req_user``    in     3      clk_core    User of the request
   ``pcd_req_addr``    in     8      clk_core    Word address, 0 to 191
   ``pcd_rsp_valid``   out    1      clk_core    Response valid
   ``pcd_rsp_ready``   in     1      clk_core    Response ready
   ``pcd_rsp_data``    out    128    clk_core    Map word
   ``pcd_rsp_user``    out    3      clk_core    User of the request
   ``pcd_rsp_addr``    out    8      clk_core    Address of the request
   ``pcd_rsp_err``     out    1      clk_core    Map not valid for this address
   ``pcd_rsp_seq``     out    4      clk_core    Map sequence number
   ``apb_psel``        in     1      clk_apb     APB select
   ``apb_penable``     in     1      clk_apb     APB enable
   ``apb_pwrite``      in     1      clk_apb     APB write
   ``apb_paddr``       in     12     clk_apb     APB byte address
   ``apb_pwdata``      in     32     clk_apb     APB write data
   ``apb_prdata``      out    32     clk_apb     APB read data
   ``apb_pready``      out    1      clk_apb     APB ready
   ``apb_pslverr``     out    1      clk_apb     APB error
   ``apb_irq``         out    1      clk_apb     Interrupt, active high level
   ``scan_mode``       in     1                  Test mode, 0 in operation
   ``scan_en``         in     1                  Scan shift enable, 0 in operation
   ``scan_in``         in     16                 Scan chain inputs
   ``scan_out``        out    16                 Scan chain outputs
   ==================  =====  =====  ==========  ==================================

2.2 Clocks and resets
---------------------

``clk_core`` and ``clk_apb`` are asynchronous to each other. The ``clk_apb``
period must be at least three ``clk_core`` periods. Both resets are
asserted asynchronously and released synchronously inside the block, each
into its own clock. The minimum reset width is two cycles of the domain's own
clock. Section 6 states what each reset does.

2.3 Test ports
--------------

``scan_mode`` and ``scan_en`` must be held at 0 in operation. In scan shift
both clock ports are driven from one 100 MHz source, ``scan_mode`` and
``scan_en`` are 1, and the 16 chains shift from ``scan_in[i]`` to
``scan_out[i]``. The chains are inserted in the layout, so the RTL drives
``scan_out`` with 0.

3 Report stream
===============

3.1 Handshake
-------------

The port is an AXI4-Stream slave. A beat is transferred on a rising edge of
``clk_core`` where ``rpt_tvalid`` and ``rpt_tready`` are both 1. The port can
take one beat per cycle. ``rpt_tready`` may fall at any beat. It stays low
while the core is in reset and until the reset has been released inside the
block, so that no beat is accepted while the logic behind the port is in
reset.

3.2 Report format
-----------------

A report is one packet. Its first beat is a header and the angle codes of
the tones follow. ``rpt_tid`` gives the user and must be held for the whole
packet, and ``rpt_tlast`` marks the last beat. The header fields are listed
below.

.. table:: Header beat

   ======  ==============  ==================================================
   Bits    Field           Value
   ======  ==============  ==================================================
   5:0     ``ru_start``    First tone index of the report, 0 to 63
   11:6    ``ru_end``      Last tone index, ``ru_start`` to 63
   13:12   ``codebook``    Angle codebook, see the table below
   15:14   ``bandwidth``   0 for 20 MHz, 1 for 40 MHz, 2 for 80 MHz, 3 for 160 MHz
   16      ``grouping``    0 for Ng = 4, 1 for Ng = 16
   19:17   ``nr_index``    Nr minus 1, must be 7
   22:20   ``nc_index``    Nc minus 1, must be 1
   63:23   reserved        Must be 0
   ======  ==============  ==================================================

The block numbers the tones that a station reports across the band from 0 to
63. The receive MAC converts the standard's RU start and end indices into
these tone indices before it sends the report. A report covers the tones
``ru_start`` to ``ru_end``, so it holds n = ``ru_end`` - ``ru_start`` + 1
tones. The two legal modes are 20 MHz with Ng = 4 and 80 MHz with Ng = 16.

The codebooks are those of HE compressed feedback, as listed below, where B
is the number of bits per tone.

.. table:: Angle codebooks

   ==========  =======  =======  =====
   Codebook    b_psi    b_phi    B
   ==========  =======  =======  =====
   0           2        4        78
   1           4        6        130
   2           5        7        156
   3           7        9        208
   ==========  =======  =======  =====

The codes of each tone follow in the order phi11, phi21 to phi71, psi21 to
psi81, phi22 to phi72 and psi32 to psi82, which is 26 codes. A phi code has
b_phi bits and a psi code b_psi bits. Tones follow in ascending tone index.
All codes form one bit stream with no gaps. Bit k of the stream is bit
(k mod 64) of payload beat floor(k / 64) + 1, where the header is beat 0, and
each code is placed with its least significant bit first in the stream. The
unused upper bits of the last beat are ignored. A good report therefore has
1 + ceil(n B / 64) beats, at most 209.

3.3 Dropped reports
-------------------

A report is dropped when any of the following holds:

* a reserved header bit is 1, ``nr_index`` is not 7 or ``nc_index`` is not 1;
* ``ru_start`` is greater than ``ru_end``;
* the bandwidth and grouping are not one of the two legal modes;
* the codebook or bandwidth mode differs from the user's committed
  ``USER_CFG``, or the user is not enabled there;
* the header beat carries ``rpt_tlast``;
* ``rpt_tlast`` comes before the beat count of section 3.2 is reached;
* the beat at that count does not carry ``rpt_tlast``.

A dropped report is taken off the stream up to and including its
``rpt_tlast`` beat. The user's map and report buffer are left as they were,
and the bit in ``ERR_STATUS`` of the user named by ``rpt_tid`` on the header
beat is set, once for each dropped report.

3.4 Buffering and order
-----------------------

Each user has one report buffer. With ``CTRL.DROP_BUSY`` at 0, a report for
a user whose buffer is busy (section 3.5) waits at its header beat until that
buffer is free. The header and at most one more beat are taken into the
port's two-entry boundary buffer before ``rpt_tready`` falls. This holds the
whole stream. With ``DROP_BUSY`` at 1 such a report is dropped instead, as
section 3.5 states. The order in which complete reports of different users
are resolved is free. Two reports of one user are resolved in stream order,
and the later one replaces the earlier one's map.

The configuration that serves a report is the user's committed configuration
in the cycle in which its header is checked. The header is checked as it
leaves the boundary buffer, at the earliest one cycle after it was taken from
the stream, and for a held header once the user's buffer is free. Later
commits do not change a report whose header has been checked.

3.5 Reports for a busy user
---------------------------

A user's buffer report is the user's last report that was taken into its
report buffer, good or bad. Every report that is not dropped as busy is
taken into the buffer, including one that section 3.3 drops for its header,
and a report dropped as busy is never a buffer report. The buffer report's end is the clock edge on which its ``rpt_tlast``
beat is transferred, and its event is the bit that it sets in
``DONE_STATUS`` (a good report, once its map is complete) or in
``ERR_STATUS`` (a report dropped by section 3.3). A header of the same user
finds the buffer busy as follows.

.. table:: Busy buffer as seen at the ports

   ============================================================  ==============
   Header of the user's next report                              Buffer
   ============================================================  ==============
   Transferred on the edge right after the buffer report's end   Busy
   Checked after the buffer report's event bit is set            Free
   Between the two                                               Either
   ============================================================  ==============

With ``DROP_BUSY`` at 0 a header that finds the buffer busy is held, and
with ``DROP_BUSY`` at 1 it is dropped. A report dropped as busy is taken off
the stream up to and including its ``rpt_tlast`` beat, with ``rpt_tready``
as for a report that is written. It sets the bit of its user in
``ERR_STATUS`` once, within two cycles of its header check. It
writes nothing into the report buffer and changes neither the buffer's state
nor the resolution of the buffer report, whose map comes out exactly as
without the dropped report. Reports of other users pass as usual, and the
stream is not held for a busy user. Every report sets exactly one of its
user's ``DONE_STATUS`` and ``ERR_STATUS`` bits.

A report takes ``DROP_BUSY`` as the core sees it in the cycle of its header
check. A write to ``CTRL`` takes effect in the core before ``apb_pready`` of
its transfer, and a report whose header is checked in that same cycle takes
the value from before the write. A header held while ``DROP_BUSY`` is 0 is
checked again in every cycle, and is dropped in the first cycle in which the
core sees ``DROP_BUSY`` at 1 while the buffer is still busy. The decision on
a report holds until its ``rpt_tlast`` beat. Clearing ``DROP_BUSY`` while a
dropped report drains does not turn its remaining beats into a new report,
and setting it while a report is written does not drop that report.

4 Precoder port
===============

4.1 Handshake
-------------

The request and response channels are valid and ready handshakes on
``clk_core``. A request is transferred where ``pcd_req_valid`` and
``pcd_req_ready`` are both 1, and a response where ``pcd_rsp_valid`` and
``pcd_rsp_ready`` are both 1. Once ``pcd_rsp_valid`` is 1 the response holds
until it is transferred. Responses come back in request order, one for each
request. With ``pcd_rsp_ready`` held at 1 the port returns one word per
cycle. ``pcd_req_ready`` falls when the block has no room for more
responses, and it stays low while the core is in reset and until the reset
has been released inside the block.

4.2 Map layout
--------------

Each user's map holds 192 words of 128 bits. The tone at index p occupies
words 3p, 3p + 1 and 3p + 2. The 16 complex elements of a tone form a
384-bit vector in which element e = 8c + r, for row r = 0 to 7 and column c =
0 or 1, holds its real part in bits 24e + 11 to 24e and its imaginary part in
bits 24e + 23 to 24e + 12. Word w of the tone is bits 128w + 127 to 128w of
that vector. Each part is a 12-bit two's complement number with 10 fractional
bits.

4.3 Responses
-------------

The response to a request for user u and address a is decided when the
request is checked, as follows.

.. table:: Response of a map read

   ===================================================  ==========  =========
   Condition                                            Data        ``err``
   ===================================================  ==========  =========
   Map of u valid, 3 ``start`` <= a <= 3 ``end`` + 2    Map word    0
   Map of u not valid, or a outside that range          0           1
   ===================================================  ==========  =========

Here ``start`` and ``end`` are the tone range of the user's last completed
report, as in ``MAP_INFO``. An address of 192 or more is always outside the
range. Every response carries the request's user and address and the user's
map sequence number ``seq`` at the time of the check.

4.4 Rebuilds and the sequence number
------------------------------------

A map is valid from the end of its report's resolution until the next report
of the same user starts to be written into it. A map has no minimum valid
time. A rebuild of the same user that starts in the cycle in which the
previous one ends leaves that map never readable, though its ``DONE_STATUS``
bit is set and ``seq`` counts it. During that rebuild every read of the user
returns ``err`` 1. When the rebuild ends, ``seq`` of the user
increases by one, modulo 16. A reader that needs all three words of a tone
from one report reads them and compares their ``seq``. If ``seq`` differs, or
any response has ``err`` 1, it reads the tone again. The block does not
enforce this.

A read and a rebuild never meet on one map. Which of the two a request sees
is decided by the cycle in which it is checked.

5 Registers
===========

5.1 Access
----------

Registers are 32 bits wide at word-aligned byte addresses and are reached
through the APB3 slave. A transfer that ends normally takes six ``clk_apb``
cycles, its setup phase included, so that ``apb_pready`` is 1 in its sixth
cycle (four wait states), while the ``clk_apb`` period is at least six
``clk_core`` periods, as at the rated clocks. At the shortest allowed period
it takes up to eight. A transfer that ends with ``apb_pslverr`` 1 because the
APB side sees the core in reset takes at least three cycles, and never more
than one that ends normally. Reserved bits read 0 and ignore writes. A write
to a read-only register has no effect and ends normally. A transfer to an address not listed
below, or not aligned to a word, reads 0, has no effect and ends with
``apb_pslverr`` 1.

5.2 Register map
----------------

The registers are listed below. All reset to 0 on a core reset.

.. table:: Register map

   ==================  ===============  ======  ==============================================
   Address             Name             Access  Fields
   ==================  ===============  ======  ==============================================
   0x000               ``ID``           RO      31:16 identifier 0xBF01, 7:4 revision, 3:0 lane count
   0x004               ``CTRL``         RW      0 ``DROP_BUSY``
   0x008               ``ERR_STATUS``   W1C     7:0 report of user u dropped
   0x00C               ``DONE_STATUS``  W1C     7:0 map of user u completed
   0x010               ``IRQ_ENABLE``   RW      7:0 error enables, 15:8 completion enables
   0x014               ``MAP_VALID``    RO      7:0 map of user u valid
   0x018               ``COMMIT``       WO      7:0 copy staging of user u into committed
   0x100 + 0x10 u      ``USER_CFG``     RW      0 enable, 2:1 codebook, 3 bandwidth mode
   0x104 + 0x10 u      ``SEG_LO``       RW      31:0 segment starts at tones 0 to 31
   0x108 + 0x10 u      ``SEG_HI``       RW      31:0 segment starts at tones 32 to 63
   0x10C + 0x10 u      ``MAP_INFO``     RO      5:0 start, 13:8 end, 19:16 seq, 24 valid
   0x200 + 0x10 u      ``USER_CFG_C``   RO      committed copy of ``USER_CFG``
   0x204 + 0x10 u      ``SEG_LO_C``     RO      committed copy of ``SEG_LO``
   0x208 + 0x10 u      ``SEG_HI_C``     RO      committed copy of ``SEG_HI``
   ==================  ===============  ======  ==============================================

The revision in ``ID`` is 1. Release 1.0 reads 0 there and has no ``CTRL``,
so that 0x004 ends with ``apb_pslverr`` 1 there. ``CTRL.DROP_BUSY`` selects
what happens to a report for a busy user (section 3.5). The other bits of
``CTRL`` are reserved.

``USER_CFG``, ``SEG_LO`` and ``SEG_HI`` are staging registers. Writing 1 to
bit u of ``COMMIT`` copies all three of user u into the committed copies in
one cycle, and ``COMMIT`` reads 0. The bandwidth mode bit is 0 for 20 MHz at
Ng = 4 and 1 for 80 MHz at Ng = 16.

Bit p of a user's segment mask marks tone p as the first tone of a segment.
The bit of a report's first tone is ignored.

5.3 Status and interrupt
------------------------

A bit of ``ERR_STATUS`` or ``DONE_STATUS`` is cleared by writing 1 to it.
Where the block sets a bit in the same cycle in which software clears it, the
bit stays set. ``apb_irq`` is the OR of ``ERR_STATUS & IRQ_ENABLE[7:0]`` and
``DONE_STATUS & IRQ_ENABLE[15:8]``, brought into ``clk_apb``. It follows a
change of the status or of ``IRQ_ENABLE`` within one ``clk_core`` cycle and
four ``clk_apb`` cycles.

5.4 Requests that meet
----------------------

Requests that meet on one resource have the outcomes below.

.. table:: Outcome of meeting requests

   ====================================================  ============================================
   Requests                                              Outcome
   ====================================================  ============================================
   Event sets a status bit as software clears it          The bit stays set
   Commit in the cycle a header of that user is checked   The report takes the committed copy as it was before the commit
   Staging write while a report of that user runs         No effect on the report
   Map read while the same map starts a rebuild           The read sees the state of the cycle it is checked in
   Report of a user whose buffer is busy, DROP_BUSY 0     Held at its header, stream stalls
   Report of a user whose buffer is busy, DROP_BUSY 1     Dropped, ``ERR_STATUS`` bit set, stream not held
   ``CTRL`` write in the cycle a header is checked        The report takes ``DROP_BUSY`` as before the write
   ``DROP_BUSY`` set while a header is held               Header dropped in the first cycle the core sees 1
   ``DROP_BUSY`` cleared while a dropped report drains    The rest of the report is still dropped
   ``DROP_BUSY`` set while a report is written            The report is written as usual
   Complete reports of different users waiting            Resolved in a free order, no gap needed
   ====================================================  ============================================

6 Resets
========

6.1 Core reset alone
--------------------

Asserting ``rst_core_n`` clears the register file, every report buffer's
state, the resolver's pipeline, all maps' valid flags, ranges and sequence
numbers, and the precoder port. Requests inside the precoder port are dropped
with no response, except that a response already presented when the reset is
asserted can still be transferred at the first edge of the reset. A report
partly received is lost. After the reset the
next beat on the stream is taken as a header. A sender must therefore start a
new packet after a core reset, since the rest of a cut packet is checked as a
new report and a payload beat can pass the header check. Map contents
in the SRAMs are not cleared, but they cannot be read until a new report
completes.

A register write takes effect only if the APB side saw the core out of reset
for the whole transfer, from its setup phase to ``apb_pready``. A transfer
ends with ``apb_pslverr`` 1 exactly when it has no effect, so a write that
ends normally has taken effect and a read that ends with ``apb_pslverr``
returns 0. This holds for any number of core resets at any spacing, including
pulses a few ``clk_apb`` cycles apart.

The APB side sees a core reset of any width, because the synchronizer that
brings it in asserts asynchronously, and it sees it two to three ``clk_apb``
cycles late. While it sees the core in reset, a pending transfer and every
new one end with ``apb_pslverr`` 1. It takes the core as out of reset only
after four consecutive ``clk_apb`` cycles with the reset released. A transfer
whose setup phase starts before the sixth rising edge of ``clk_apb`` after
``rst_core_n`` rises therefore ends with ``apb_pslverr`` 1, and one that starts
after the seventh ends normally.

A core reset asserted less than three ``clk_apb`` cycles before the
``clk_apb`` edge on which ``apb_pready`` rises can arrive after the write has
taken effect. The write then ends normally, and the reset clears the register
as it clears all others.

6.2 APB reset alone
-------------------

Asserting ``rst_apb_n`` clears the APB side of the register bridge and
``apb_irq``. A transfer that is in flight when it is asserted may or may not
take effect. The core keeps resolving, and its registers keep their values.

6.3 No transfer in reset
------------------------

``rpt_tready`` and ``pcd_req_ready`` are cleared asynchronously by the core
reset, so neither port accepts a transfer while the core is in reset.
``apb_pready`` stays low during an APB reset.

7 Releases
==========

The releases of the block share the ports, the register map and the
behaviour at the ports that this document states. Release 1.0 reads 0 as the
revision in ``ID`` and has no ``CTRL``, as section 5 says. The others differ
only as listed below.

.. table:: Differences between releases

   =======  ============  ===============================================================
   Release  ``clk_core``  Difference at the ports
   =======  ============  ===============================================================
   1.1      1.45 GHz      None beyond section 5
   1.2      1.6 GHz       A map with segment edges can complete one cycle later than in
                          1.1, which this document does not bound
   1.3      1.45 GHz      None. The SRAMs keep their contents through scan shift, where
                          in the other releases shifting may write them
   =======  ============  ===============================================================
