PQR block interface
===================

This is what is seen at the block's ports and registers. It is written to be
verified from: every port, field and register is here, with the outcome
wherever two requests can meet on one address or resource. The function that
produces the data is specified in the block plan.

Ports
-----

Streams follow AXI4-Stream: a beat transfers on a rising clock edge where
tvalid and tready are both high, and tvalid, once high, stays high with stable
data until the transfer. The block never makes its tvalid depend on the
partner's tready, and never makes its tready depend combinationally on any
input.

==================  =====  ====  ==========  ======================================
Port                Dir    Bits  Clock       Meaning
==================  =====  ====  ==========  ======================================
clk                 in     1                 core clock, 80 MHz
rst_n               in     1     async       core reset, active low
lite_clk            in     1                 register clock, 40 MHz, clk divided by
                                             two and edge-aligned with it
lite_rst_n          in     1     async       register reset, active low
bypass_clk          in     1                 bypass clock, 62.5 MHz, asynchronous
bypass_rst_n        in     1     async       bypass reset, active low
scan_en             in     1                 scan shift enable (0 in operation)
test_mode           in     1                 test mode (0 in operation)
scan_in             in     10                scan chain inputs
scan_out            out    10                scan chain outputs
s_sample_tdata      in     16    clk         input sample
s_sample_tvalid     in     1     clk
s_sample_tready     out    1     clk
s_sample_tuser      in     1     clk         first sample of a frame
s_sample_tlast      in     1     clk         last sample of a frame
s_prevline_tdata    in     16    clk         previous-line sample representative
s_prevline_tvalid   in     1     clk
s_prevline_tready   out    1     clk
s_prevline_tuser    in     1     clk         first beat of a frame
m_index_tdata       out    24    clk         index word
m_index_tvalid      out    1     clk
m_index_tready      in     1     clk
m_index_tuser       out    1     clk         first index word of a frame
m_index_tlast       out    1     clk         last index word of a frame
s_count_tdata       in     32    clk         count word from the coder
s_count_tvalid      in     1     clk
s_count_tready      out    1     clk
m_recon_tdata       out    16    clk         reconstructed sample s''
m_recon_tvalid      out    1     clk
m_recon_tready      in     1     clk
m_recon_tuser       out    1     clk         first reconstructed sample of a frame
s_lite_awaddr       in     8     lite_clk    AXI4-Lite write address
s_lite_awvalid      in     1     lite_clk
s_lite_awready      out    1     lite_clk
s_lite_wdata        in     32    lite_clk
s_lite_wstrb        in     4     lite_clk
s_lite_wvalid       in     1     lite_clk
s_lite_wready       out    1     lite_clk
s_lite_bresp        out    2     lite_clk
s_lite_bvalid       out    1     lite_clk
s_lite_bready       in     1     lite_clk
s_lite_araddr       in     8     lite_clk
s_lite_arvalid      in     1     lite_clk
s_lite_arready      out    1     lite_clk
s_lite_rdata        out    32    lite_clk
s_lite_rresp        out    2     lite_clk
s_lite_rvalid       out    1     lite_clk
s_lite_rready       in     1     lite_clk
bypass_in_data      in     128   bypass_clk  raw-frame bypass, west edge
bypass_in_valid     in     1     bypass_clk
bypass_out_data     out    128   bypass_clk  raw-frame bypass, east edge
bypass_out_valid    out    1     bypass_clk
==================  =====  ====  ==========  ======================================

AXI4-Lite has no AWPROT or ARPROT at this block; the chip ties them off.

Sample stream
-------------

Samples arrive in the order of the plan: for each line y, column x of the
stripe, band z and stripe s (fastest), one 16-bit unsigned sample. A frame
holds ``6 * Ns * Nz * Ny`` samples.

- A frame starts with a sample that has tuser high. Samples without tuser
  while the block waits for a frame are taken and discarded, and SOF_ERRORS
  counts each one.
- A sample with tuser high in the middle of a frame is processed as an
  ordinary sample, and SOF_ERRORS counts it.
- tlast is expected on the frame's last sample. A tlast anywhere else, or a
  missing tlast on the last sample, is counted in SOF_ERRORS. The frame's
  length is set by the configuration alone.

A sample that breaks two of these rules counts twice (for example a sample in
mid-frame with both tuser and tlast high), except a sample discarded while the
block waits for a frame, which counts once.

Previous-line stream
--------------------

The payload's DMA returns the block's own reconstructed lines 0 to ``Ny - 2``
from SDRAM, in the order in which they left ``m_recon``. The block takes one
beat together with each input sample from (line 0, column Ns-1) to
(line Ny-1, column Ns-2), so the beat taken with input (y, x, z, s) is sample
(y-1, x+1, z, s), and the one taken with (y, Ns-1, z, s) is (y, 0, z, s).

- The first beat of each frame, taken with (0, Ns-1, z 0, stripe 0), must have
  tuser high. A beat without tuser is discarded when the block waits for the
  first beat. After that, tuser is not checked.
- A frame with ``Ny = 1`` takes no beats.
- While the block is closed after a core reset, every beat is taken and
  discarded, tuser or not.
- Per frame the block takes ``6 * Nz * Ns * (Ny - 1)`` beats.
- If no beat is waiting when one is due, the sample waits too; the pipeline
  ahead keeps moving.
- The pairing is by count, not by cycle. The sample and previous-line ports
  each have a two-entry input FIFO, so at the ports a beat can be taken up to
  two transfers ahead of its sample, or its sample up to two transfers ahead
  of it.

Reconstructed stream
--------------------

``m_recon`` carries every sample's representative s'' in input order,
``6 * Ns * Nz * Ny`` words a frame. tuser is high on the first word of each
frame.

Index stream
------------

``m_index`` carries one word per sample in input order.

========  =====================================================
Bits      Field
========  =====================================================
15..0     mapped index
18..16    stripe (0 to 5)
23..19    limit m used for this sample (0 to 16)
========  =====================================================

tuser is high on the first word of a frame and tlast on its last word. The
coder writes the limit updates into its stream from the m field.

Count return
------------

The coder returns one word per stripe and line.

========  =====================================================
Bits      Field
========  =====================================================
23..0     measured bit count of the stripe's line
28..24    line number modulo 32 (tag)
31..29    stripe (0 to 5)
========  =====================================================

s_count_tready is high whenever the core is out of reset: every word is taken
at once, then accepted or dropped as the plan's count-return rules say. While
the block is closed after a core reset, every word is dropped and counted in
COUNT_DROPS. The word of a frame's last line is discarded without being
counted, whether it arrives before or after the next frame starts. Words of
a frame that arrive after the next frame has started are never taken for
that frame's counts, however late they come, as long as the coder returns
each stripe's words in line order. A stripe whose words would trail by more
than three frames drops every word until the next core reset. A frame for
which the coder returns no word looks like a coder a frame late, so the
stripe keeps taking each frame's words for the frame before until the next
core reset.

Bypass
------

``bypass_in_data`` and ``bypass_in_valid`` are registered twice on bypass_clk
and leave on ``bypass_out_data`` and ``bypass_out_valid`` two cycles later.
There is no handshake. While bypass_rst_n is low, bypass_out_valid is low.

Registers
---------

The register file is an AXI4-Lite slave on lite_clk with an 8-bit byte
address and 32-bit data. Addresses are word aligned (address bits 1..0 are
ignored). Configuration registers are staging registers: a write changes what
reads return at once, but the core uses the values only after CTRL.apply, at
the next frame start.

=======  =============  ======  ========================================
Offset   Name           Access  Fields
=======  =============  ======  ========================================
0x00     CTRL           R/W     bit 0 apply (write 1 to request; reads 1
                                while the request is pending)
0x04     GEOMETRY       R/W     bits 7..0 Ns (8 to 160, reset 160);
                                bits 14..8 Nz (4 to 80, reset 80)
0x08     LINES          R/W     bits 15..0 Ny (1 to 65535, reset 1)
0x0C     PREDICTOR      R/W     bits 2..0 P (0 to P_MAX, reset P_MAX);
                                bits 7..4 Omega (4 to 15, reset 13);
                                bits 12..8 nu_min (-6 to 9, two's
                                complement, reset -1);
                                bits 20..16 nu_max (nu_min to 9, two's
                                complement, reset 3);
                                bits 27..24 t_inc exponent (4 to 11,
                                reset 6)
0x10     LIMIT          R/W     bits 4..0 limit (0 to 16, reset 0);
                                bit 8 rate control enable (reset 0)
0x14     TARGET         R/W     bits 11..0 target in sixteenths of a bit
                                per sample (reset 0x080)
0x20     STATUS         R/W1C   bit 0 busy (a frame is in progress, RO);
                                bit 1 apply pending (RO);
                                bit 2 closed (RO): the core has been
                                reset and waits for an apply;
                                bits 13..8 COUNT_MISSING, one per stripe
                                (write 1 to clear)
0x24     COUNT_DROPS    RO      bits 15..0 count words dropped (saturates)
0x28     SOF_ERRORS     RO      bits 15..0 framing errors (saturates)
0x2C     FRAMES         RO      bits 15..0 frames completed (wraps)
0x30     LIMITS         RO      bits 5s+4..5s limit of stripe s's current
                                line, of the last line between frames,
                                and 0 from a core reset until a frame
                                starts, s = 0 to 5
0x3C     ID             RO      0x50515201
=======  =============  ======  ========================================

Unlisted fields read 0 and ignore writes. COUNT_DROPS, SOF_ERRORS, FRAMES,
LIMITS and the COUNT_MISSING bits belong to the core: rst_n clears them and
lite_rst_n does not. SOF_ERRORS and FRAMES count one clk cycle after the
sample that breaks a framing rule is taken or discarded, and after the
frame's last index enters the output FIFO. COUNT_DROPS counts a dropped word
at the second clk edge after the edge at which s_count takes it.

Access rules
~~~~~~~~~~~~

- A write whose new field value lies outside its range (for example Ns = 7,
  Nz = 81, Ny = 0, P above P_MAX, Omega below 4, nu_min above nu_max, an
  exponent outside 4..11, a limit above 16) is answered with SLVERR, and the
  register keeps its old value. wstrb applies byte by byte before the check.
- A read or write of an address outside the map is answered with SLVERR;
  reads return 0.
- A write to a read-only register is answered with OKAY and changes nothing.
- A write to a staging register or to CTRL changes it at the edge that
  raises bvalid, and a read returns the register as it stood before the edge
  that takes its read address.
- The write address and write data channels are independent: the block
  takes AW and W in either order, or together, and answers once it holds
  both. It takes no new AW or W until the response has been taken. The read
  channel is independent of the write channels.

Collisions
~~~~~~~~~~

==============================================  ===============================
Case                                            Outcome
==============================================  ===============================
Read and write of one register complete in the  The read returns the value
same cycle                                      before the write.
Write of a staging register while an apply is   The core takes whichever value
pending                                         the register holds when the
                                                frame starts; the order is
                                                free, so software must wait
                                                for CTRL.apply to read 0.
CTRL.apply written while already pending        No effect; one apply.
STATUS write-1-to-clear in the cycle in which   A bit set at or before the
the core sets the same COUNT_MISSING bit        clk edge that raises bvalid is
                                                cleared. One set at a later
                                                edge stays set, so no event is
                                                lost.
Count word dropped in the cycle in which the    Both are counted (saturating).
counter is read                                 The read returns the value
                                                before the increment.
CTRL.apply near a frame's first sample          An apply whose bvalid rises
                                                at or before the edge at which
                                                the port takes the frame's
                                                first sample goes to that
                                                frame. A later one goes to
                                                that frame if the sample is
                                                still in the input FIFO after
                                                the apply's bvalid edge, and
                                                otherwise to the next frame.
lite_rst_n while an apply is pending            The apply is withdrawn if the
                                                core has not taken it yet;
                                                otherwise the frame runs with
                                                the taken configuration. At a
                                                frame start the core takes it
                                                when it takes the frame's
                                                first sample from the input
                                                FIFO, so a lite reset that
                                                enters at or before the edge
                                                at which the port takes that
                                                sample withdraws it, and the
                                                frame runs on the previous
                                                shadow configuration.
rst_n while an apply is pending, or CTRL.apply  The core takes that apply
written while rst_n is low                      without effect and stays
                                                closed until the next one.
CTRL.apply while the core is closed             The core takes it at once,
                                                loads the configuration and
                                                opens the sample port.
==============================================  ===============================

Resets at the ports
-------------------

A domain's reset clears only that domain. Each reset input is asynchronous
and passes through a two-flop synchronizer on its domain's clock for both
edges, so the domain enters reset just after the second rising edge at which
the input is low, and leaves it at the second rising edge after the input
rises. The input must be low for at least two rising edges, with the clock
running. A transfer made at or before the edge at which the domain enters
reset belongs to the cut traffic.

In reset the core's streams accept nothing and offer nothing
(s_sample_tready, s_prevline_tready, s_count_tready, m_index_tvalid and
m_recon_tvalid low), the AXI4-Lite ready and valid outputs are low in a lite
reset, and bypass_out_valid is low in a bypass reset. Every output changes
only just after a rising edge of its own clock, in reset as at any other
time.

The ready outputs that are high when the domain is idle (s_prevline_tready,
s_count_tready, s_lite_awready, s_lite_wready and s_lite_arready) rise at the
edge after the release, the third, and are low before it. From then on every
cycle is an ordinary one: a transfer offered in the first cycle after the
release is taken by the usual rules.

After a core reset the block is closed (STATUS.closed reads 1):
s_sample_tready stays low, and every previous-line beat and count word is
taken and dropped. Software flushes the payload DMA and the coder and then
writes CTRL.apply. The core takes that apply at once, loads the staging
registers into its shadow configuration, and opens the sample port:
s_sample_tready rises at the first clk edge after the pending apply becomes
visible (CTRL.apply reads 1). It then waits for a sample with tuser and a
previous-line beat with tuser, and marks the first index and reconstructed
words of the new frame with tuser. An apply that is already pending when the
core reset ends is taken without effect. After a lite reset alone, the core
keeps its shadow configuration, and every later frame runs on it until the
next apply.
