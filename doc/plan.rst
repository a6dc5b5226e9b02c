PQR block plan
==============

The PQR block is the front half of the payload's CCSDS 123.0-B-2 near-lossless
compressor. It predicts each sample from its spatial and spectral neighbours,
quantizes the prediction residual against the line's maximum-error limit,
reconstructs the sample exactly as the decoder will, maps the quantizer index
for the hybrid entropy coder, and steps the limit from line to line to hold a
bit-rate target. It is one flat level named ``pqr`` on sky130hd, clocked at
80 MHz, and it accepts one 16-bit sample every cycle.

The ports, stream formats and registers are specified in the interface
document. This document specifies the function bit for
bit, the pipeline, the memories, the clocks and modes, and the floorplan.
The reference model in model/ implements this document and is the
testbench's source of expected data.

Frame and sample order
----------------------

A frame is up to 960 columns by 80 bands. It is split into six column stripes
of ``Ns = Nx / 6`` columns, and each stripe is compressed as an independent
image of ``Ns`` columns, ``Ny`` lines and ``Nz`` bands. Samples arrive
interleaved by stripe, so the k-th sample of a frame belongs to stripe
``k mod 6``. Within a stripe the order is band-interleaved-by-pixel: band
fastest, then column, then line. All six stripes sit at the same
(line, column, band) position, one cycle apart, so the position counters are
shared and the stripe number is a modulo-6 slot counter.

For example, with ``Ns = 8`` and ``Nz = 4`` the frame starts with
(stripe 0, y 0, x 0, z 0), (stripe 1, y 0, x 0, z 0), ... (stripe 5, y 0, x 0,
z 0), (stripe 0, y 0, x 0, z 1), and so on. Within a stripe the sample index
is ``t = y * Ns + x``.

Supported sizes
~~~~~~~~~~~~~~~

=========  =======  =======
Size       Minimum  Maximum
=========  =======  =======
Ns         8        160
Nz         4        80
Ny         1        65535
=========  =======  =======

The same (stripe, band) memory word is accessed again ``6 * Nz`` slots later.
Every memory's read-to-write distance is at most 19 slots (see Memories), so
``6 * Nz`` must exceed it, which gives ``Nz >= 4`` (24 slots). A read and a
write of one address then never fall in the same slot.

``Ns >= 8`` comes from two distances. The rate controller closes a line's
estimate ``K = 8`` samples before the end of the stripe's line, so a line of
a stripe must hold more than ``K`` samples plus the decision time
(``Ns * Nz >= 32``). The previous-line beat taken with sample (y, Ns-1) is the
block's own reconstructed sample (y, 0), which must have left ``m_recon`` and
come back through the payload SDRAM. At ``Ns = 8`` and ``Nz = 4`` the loop has
``(Ns - 1) * 6 * Nz = 168`` slots, of which the pipeline takes about 20. A
slower DMA only inserts bubbles, because a missing beat never blocks the
pipeline (see Stalls).

Fixed parameters
~~~~~~~~~~~~~~~~

The block implements one profile of the standard. These choices are fixed in
hardware:

=================================  ==========================================
Parameter                          Value
=================================  ==========================================
Dynamic range D                    16 bits, unsigned (s_min 0, s_max 65535,
                                   s_mid 32768)
Prediction mode                    full
Local sums                         wide, neighbour-oriented
Prediction bands P                 run-time 0 to ``P_MAX`` (``P_MAX = 3``,
                                   synthesis parameter)
Weight resolution Omega            run-time 4 to 15
Register size R                    64 (the dot product never wraps)
Weight initialization              default
Weight exponent offsets            0 (intra-band and inter-band)
Weight update scaling              run-time nu_min, nu_max (-6 to 9),
                                   t_inc = 2^4 to 2^11
Error limits                       absolute only, band-independent, one
                                   value per stripe and line (0 to 16)
Sample representative              phi = 0, psi = 0, so s'' = s'
=================================  ==========================================

Function
--------

This section defines every value the block computes. Section numbers refer
to CCSDS 123.0-B-2 (Low-Complexity Lossless and Near-Lossless Multispectral
and Hyperspectral Image Compression, Issue 2). All arithmetic is on integers,
``floor`` rounds toward minus infinity, ``>>`` is an arithmetic shift (a
floor division by a power of two), ``sgn(0) = 0``, and ``sgn+(x)`` is 1 for
``x >= 0`` and -1 otherwise. Each stripe is an image of its own, so every
index below is within one stripe. ``s''`` is the sample representative, which
equals the clipped bin centre ``s'`` in this profile.

Local sum (section 4.4)
~~~~~~~~~~~~~~~~~~~~~~~

For ``t > 0``, with W = s''(y, x-1), N = s''(y-1, x), NW = s''(y-1, x-1) and
NE = s''(y-1, x+1), all of band z::

    y > 0, 0 < x < Ns-1:  sigma = W + NW + N + NE
    y = 0, x > 0:         sigma = 4 * W
    y > 0, x = 0:         sigma = 2 * (N + NE)
    y > 0, x = Ns-1:      sigma = W + NW + 2 * N

Local differences (section 4.5)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For ``t > 0``::

    central      d   = 4 * s''(y, x) - sigma
    north        dN  = 4 * N - sigma           (y > 0), else 0
    west         dW  = 4 * W - sigma           (y > 0, x > 0)
                     = 4 * N - sigma           (y > 0, x = 0), else 0
    north-west   dNW = 4 * NW - sigma          (y > 0, x > 0)
                     = 4 * N - sigma           (y > 0, x = 0), else 0

Every local difference lies in -262140 to 262140 and fits 19 bits signed.
The local difference vector of band z is
``U = (dN, dW, dNW, d(z-1), ..., d(z-Pz))`` with ``Pz = min(z, P)``, where
``d(z-i)`` is the central local difference of band ``z-i`` at the same pixel.

Weights (section 4.6)
~~~~~~~~~~~~~~~~~~~~~

Each (stripe, band) has a weight vector of three directional weights and up
to ``P_MAX`` central weights, each ``Omega + 3`` bits signed, kept as 18-bit
values in the range ``w_min = -2^(Omega+2)`` to ``w_max = 2^(Omega+2) - 1``.
Initial values (default initialization): directional weights 0; the first
central weight ``floor(7 * 2^Omega / 8)``, and each further central weight
``floor(previous / 8)``. Central weights beyond ``Pz`` are kept but take no
part, because their local difference is forced to zero. The initial vector is
used at ``t = 1``.

Prediction (section 4.7)
~~~~~~~~~~~~~~~~~~~~~~~~

For ``t > 0``::

    dhat  = sum over j of W[j] * U[j]
    inner = dhat + 2^Omega * (sigma - 4 * s_mid)
    shigh = inner + 2^(Omega+2) * s_mid + 2^(Omega+1)
    stilde_high = clip(shigh, 0, 2^(Omega+2) * s_max + 2^(Omega+1))
    stilde = stilde_high >> (Omega + 1)        (double-resolution, 0 to 131071)
    shat   = stilde >> 1                       (predicted sample)

``inner`` stays within 2^39, so ``mod*_R`` with R = 64 never changes it, and
any hardware width that holds the exact value is correct. Because ``floor`` is
monotonic, ``stilde = clip(shigh >> (Omega + 1), 0, 131071)`` gives the same
value, which is how the RTL computes it.

For ``t = 0``: ``stilde = 2 * s''(z-1, t=0)`` if ``z > 0`` and ``P > 0``,
otherwise ``stilde = 2 * s_mid``; ``shat = stilde >> 1``. Note that at
``t = 0`` the sample representative equals the input sample, so
``s''(z-1, t=0)`` is the previous band's input sample at the same pixel.

Quantizer and reconstruction (sections 4.8 and 4.9)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The residual is ``delta = s - shat``. With ``m`` the sample's limit::

    t = 0:  q = delta                        (the first pixel is lossless)
    t > 0:  q = sgn(delta) * floor((|delta| + m) / (2m + 1))
    s'  = clip(shat + q * step, 0, 65535),  step = 1 at t = 0, else 2m + 1
    s'' = s'

For ``t > 0`` the reconstruction equals ``s + sgn(delta) * (m - r)``, clipped,
where ``r = (|delta| + m) mod (2m + 1)``. Since ``r < 2m + 1 <= 33 < 64``,
``r`` follows from the low six bits of the dividend and of the quotient, so
no full product ``q * (2m + 1)`` is needed. Every reconstructed sample then
lies within ``m`` of the input sample.

Weight update (section 4.10)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For ``t > 0``, after the sample is reconstructed::

    e   = 2 * s' - stilde
    rho = clip(nu_min + floor((t - Ns) / t_inc), nu_min, nu_max) + D - Omega
    inc[j] = floor((sgn+(e) * U[j] * 2^(-rho) + 1) / 2)
           = (sgn+(e) * U[j] + 2^rho) >> (rho + 1)          for rho >= 0
           = ((sgn+(e) * U[j]) << -rho) + 1) >> 1            for rho < 0
    W[j] = clip(W[j] + inc[j], w_min, w_max)

The updated vector is the one used at ``t + 1``. Components with ``U[j] = 0``
(those beyond ``Pz``) keep their value. Nothing is updated at ``t = 0``.
Note that ``t - Ns`` is negative on line 0, and ``floor`` then rounds toward
minus infinity before the clip.

Mapped index (section 4.11)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

::

    t = 0:  theta = min(shat, 65535 - shat)
    t > 0:  theta = min(floor((shat + m) / (2m + 1)),
                        floor((65535 - shat + m) / (2m + 1)))
    idx = |q| + theta              if |q| > theta
        = 2 |q|                    if 0 <= (-1)^stilde * q <= theta
        = 2 |q| - 1                otherwise

``(-1)^stilde`` uses the parity of the double-resolution predicted sample.
The index always fits 16 bits.

Code-length estimate
~~~~~~~~~~~~~~~~~~~~

The rate controller estimates each sample's coded length with the
sample-adaptive statistics of CCSDS 123.0-B-2 section 5.4.3.2, with fixed
parameters ``gamma_0 = 1``, ``gamma_star = 6``, ``K'' = 3`` and
``U_max = 18``. The block's coder is the hybrid coder, so this is an
estimate, and the measured count returned by the coder corrects it line by
line.

Each (stripe, band) keeps an accumulator ``A`` (23 bits) and a counter ``G``
(6 bits) in the RATE memory::

    first pixel of a frame (t = 0):  length = 16
                                     A = 23, G = 2 written back
    t > 0:
        k = 0                                       if 2G > A + floor(49 G / 128)
          = largest k <= 14 with G * 2^(k+1) <= A + floor(49 G / 128), otherwise
        length = min((idx >> k) + 1 + k, 18 + 16)
        if G < 63:  A = A + idx,               G = G + 1
        else:       A = (A + idx + 1) >> 1,    G = (G + 1) >> 1

The initial accumulator 23 is ``floor((3 * 2^(3+6) - 49) * 2 / 2^7)``. Note
that the length is capped at 34 bits, where the standard codes every sample
with ``idx >> k >= 18`` as a 34-bit escape. The cap keeps the estimate
monotonic in the index and only changes the estimate, never the data. Every
sample's index word carries its line's limit, t = 0 included, although the
quantizer does not use it there.

Rate controller law
~~~~~~~~~~~~~~~~~~~

Every sample carries the limit ``m`` of its stripe and line, taken when it
enters. Line 0 of every stripe uses the configured limit ``LIMIT.value``.
When rate control is off, every line uses that value.

The estimate of line y of a stripe, ``E(y)``, is the sum of the lengths of
the line's samples from index 0 to ``Ns * Nz - K - 1``, plus, for ``y >= 1``,
the lengths of the last ``K`` samples of line ``y - 1``. ``K = 8``. The index
of a sample within its stripe line is ``x * Nz + z``. ``E(y)`` closes when the
sample with index ``Ns * Nz - K - 1`` of line y has been estimated, counted in
samples and never in time, so stalls never change it.

At each close the controller decides the limit of line ``y + 1``::

    bias   = C(y-1) - E(y-1)   if the count of line y-1 has been accepted
             (last bias kept, and the stripe's COUNT_MISSING bit set, if not;
              bias is 0 at the start of a frame and at line 0's close,
              which sets no COUNT_MISSING bit)
    err    = 16 * (E(y) + bias) - TARGET * Ns * Nz
    up     = (STEP_COST[m] * Ns * Nz) >> 1
    down   = (STEP_COST[m - 1] * Ns * Nz) >> 1     (m > 0)
    m_next = m + 1   if err >  up and m < 16
           = m - 1   if err < -down and m > 0
           = m       otherwise
    (m_next = m when rate control is off)

``TARGET`` is in sixteenths of a bit per sample. ``STEP_COST[m]`` is the
estimated saving of the step from limit m to m + 1,
``16 * log2((2m + 3) / (2m + 1))`` rounded, in sixteenths of a bit per
sample:

====  ==  ==  =  =  =  =  =  =  =  =  ==  ==  ==  ==  ==  ==  ==
m     0   1   2  3  4  5  6  7  8  9  10  11  12  13  14  15  16
cost  25  12  8  6  5  4  3  3  3  2  2   2   2   2   2   1   1
====  ==  ==  =  =  =  =  =  =  =  =  ==  ==  ==  ==  ==  ==  ==

Each side of the dead band is half the step that crossing it would take, so
a step up from m and the step back down from m + 1 use the same cost. A
single threshold per limit would let the controller cycle: with a target of
4 bits and a line that costs 5.0 bits a sample at m = 0, the error of +1.0
exceeds half of 1.56 and m becomes 1. The line then costs about 3.44 bits,
and its error of -0.56 would exceed half of the 0.75-bit step from 1 to 2,
sending m back to 0 on every line. Against half of the 1.56-bit step from 0
to 1 it holds at m = 1.

The decision at line ``Ny - 1`` is made and not used.

Count return
~~~~~~~~~~~~

The coder returns one word per stripe and line (format in the interface
document). Each stripe keeps the tag it expects next, which is 0 at the start
of a frame and becomes ``y mod 32`` after the close of line y. A word is
accepted when its stripe field is 0 to 5, its tag equals that stripe's
expected tag, and no count is already held for that stripe; otherwise it is
dropped and COUNT_DROPS counts it. An accepted count is held until the next
close of its stripe, which uses it and releases it. So a count for line
``y - 1`` that arrives after the close of line y is dropped as a wrong tag,
and that close keeps the last bias.

The count of a frame's last line is never used, and it is not counted as a
drop wherever it falls. If it arrives before the next frame starts, it is
accepted and the frame start releases it.

The coder returns each stripe's words in line order, so each stripe follows
the line that its next word belongs to. In the frame being closed that is
the line after the last word's. A word that fits no closed line from the
stripe's place (a duplicate or a wrong tag) belongs to no line and leaves
the place where it was. At a frame start the lines of the ending
frame whose words have not come are owed, and the stripe lags that frame
until its words have passed. A word with tag t belongs to the first owed
line of the oldest lagged frame whose tag is t. The word of that frame's
last line is discarded without being counted, and any other is dropped as
late. When no owed line of the oldest frame has tag t, its remaining words
were lost and the word belongs to the next frame: the frame being closed,
where it is judged by the rules above, or the next lagged frame, where the
same rule applies from its line 0. A word passed on to the frame being
closed that fits no closed line there leaves the stripe at that frame's
line 0. A stripe lags at most three frames, since
the lengths of three ended frames are kept. One that would lag a fourth is
lost and drops every word until the next core reset. So however late the
coder is, no word of one frame is taken for a count of the next, and a
coder that returns each count before its stripe's next close causes no drop.

For example, take Ny = 4 and a coder four and a half lines late. No word
comes in the first frame. At the second frame's start every stripe owes the
first frame's lines 0 to 3, and their words of lines 0 to 2 come during the
second frame and are dropped. At the third frame's start a stripe still
owes line 3 of the first frame and all of the second, so it lags two
frames. The first frame's line-3 word is discarded, and the second frame's
words follow. No close uses a count, and every frame adds 18 to
COUNT_DROPS.

A lost word of the frame being closed only moves the stripe on to the next
word's line. If words at the end of a frame never come, the new frame's
words are taken for the old frame's as long as their tags fit its owed
lines. With only the last line's word lost, that happens only when its tag
``t = (Ny - 1) mod 32`` is 0 (Ny = 1, 33, 65 and so on): the new frame's
line-0 word is discarded in its place, and the close of line 1 keeps the
last bias and sets COUNT_MISSING. If every word of a frame is lost, the
stripe takes the next frame's words for it and lags a frame from then on,
as it would with a coder a frame late, since tag and order cannot tell the
two apart. No count is used again until a core reset, and every close from
line 1 on keeps the last bias and sets COUNT_MISSING.

After a core reset the tags restart at
0, so a word of the cut frame whose line number is a multiple of 32 would
match. The block is therefore closed after a core reset (see Frame start and
configuration), and every count word that arrives while it is closed is
dropped and counted.

Pipeline
--------

Every slot carries a valid bit and its own sample, stripe, position flags and
limit. A slot enters at stage E0 and moves one stage every cycle in which the
pipeline advances. The whole pipeline advances on one enable, which is low
only while an output FIFO is nearly full (see Stalls). L1 is the first stage of
the six-slot loop, nine stages after E0.

=====  =====  ===============================================================
Cycle  Stage  Work
=====  =====  ===============================================================
0      E0     take a sample (and a previous-line beat when due) or insert a
              bubble; position flags; the line's limit m; read addresses of
              PREV, LEFT and WEIGHT0 to WEIGHT3
1      E1     SRAM access; read data arrives after the falling edge
2      E2     read words in the capture registers; W, N, NW, NE and sigma;
              weights captured (initial values at t = 0)
3      S1     dN, dW, dNW
4..5   S2-S3  carried
6      S4     d(z-2), d(z-3) from the stripe's history; weights scaled by
              2^(15 - Omega)
7      S5     off-loop products to carry-save; Booth digits of W_c1
8      S6     partial-sum tree with ``2^15 * (sigma + 2)`` and the loop
              product's sign bits
9      L1     Booth rows of W_c1 * d(z-1), three adder levels
10     L2     two adder levels, carry-propagate add, fixed shift by 16, clip:
              stilde
11     L3     sign of delta and ``|delta| + m``; reciprocal of 2m+1 looked up
              and recoded
12     L4     dividend times reciprocal, carry-save
13     L5     add; q; ``q * (2m + 1) mod 64``
14     L6     remainder r; s'' clipped; d(z) into the stripe's history; sign
              of e
15     L7/U1  LEFT write; output FIFO push; code-length estimate input;
              rho and the shifted increments
16     U2     round, add, clip
17     U3     WEIGHT write
=====  =====  ===============================================================

The mapper runs beside L3 to L6, and the code-length estimate (R0 to R4)
follows L7. A sample taken at E0 leaves on m_index 16 cycles later. The
input FIFO in front of E0 adds one cycle, so at full rate the index word
leaves 17 cycles after the port takes the sample.
Scaling the loop weights by ``2^(15 - Omega)`` makes the shift a constant 16
for every Omega, so the clip bounds are constants too.

The exact stage of each operation is the RTL's, within these rules: the loop
from d(z-1) to d(z) is exactly six stages, because band z of a stripe follows
band z-1 six slots later; every memory's read-to-write distance is at most
19 slots; and the output FIFOs are deep enough for every slot in flight after
the enable drops.

The six-slot loop
~~~~~~~~~~~~~~~~~

The central local difference of band z-1 at a pixel feeds the prediction of
band z at the same pixel, six slots later. Only the term ``W_c1 * d(z-1)``
closes that loop. The other ``P + 2`` products are summed ahead of time by
the partial-sum pipeline. Note that d(z-2) is registered at the end of band
z-2's L6, so it is usable only six slots before band z's L1, and the
partial-sum pipeline has exactly six stages for that term. Band z's weight
word must be captured by then, so its read is issued at E0, nine slots
before L1.

The loop keeps its state per stripe: the pending d(z-1) and the last
``P_MAX`` central differences of each stripe sit in registers that advance
only with valid slots. A bubble therefore only gives the next band more time,
because samples still arrive in strict stripe order.

Loop stage budget
~~~~~~~~~~~~~~~~~

Each stage has 12.5 - 0.375 = 12.125 ns after setup uncertainty. At the aged
slow corner a scan flop's clock-to-output (about 0.8 ns) and setup (about
0.55 ns), the aging derate of 1.134 on every cell, the derate spread on the
unshared clock tree and the leaf skew leave about 9.2 ns of underated logic a
stage. A full adder takes about 1.2 ns there, so we budget seven adder levels
(8.4 ns) a stage. A naive mapping of the loop needs about 52 adder levels
against the 42 that six stages give, so the RTL uses these forms:

- the reciprocal of 2m+1 is a fixed function of m, looked up and Booth
  recoded in L3 beside the one adder level that forms the dividend;
- products cross stage boundaries in carry-save form;
- the reconstruction needs only the remainder r, whose six bits follow from
  the low bits of the dividend and the quotient, so no ``q * (2m + 1)``
  product is formed;
- the double-resolution sample is shifted before it is clipped, so the clip
  bounds are constants.

The division ``floor(n / (2m + 1))`` is ``(n * recip) >> 22`` with
``recip = ceil(2^22 / (2m + 1))``. It is exact for every n up to 127,100 and
every divisor up to 33 (checked exhaustively), and the largest dividend is
65,551. The mapper divides ``min(shat, 65535 - shat) + m`` once, which equals
the minimum of the two quotients because floor is monotonic.

Memories
--------

All seven SRAMs are sky130_sram_2kbyte_1rw1r_32x512_8 (683.1 x 416.5 um),
each behind the wrapper ``pqr_sram``. The wrappers are
``u_predictor/g_mem_weight[0..3].u_mem_weight``,
``u_neighbourhood/u_mem_prev``, ``u_neighbourhood/u_mem_left`` and
``u_rate_estimate/u_mem_rate``, each with the macro ``u_macro`` inside. The address is ``band * 6 + stripe``,
which counts up by one every valid slot and uses 480 of the 512 words.

==================  =======================================================
Instance            Contents of one word
==================  =======================================================
WEIGHT0..3          the weight vector of one stripe and band: weight j in
                    bits ``18j + 17 .. 18j`` of the 128-bit concatenation
                    (WEIGHT3 holds bits 127..96); j = 0..2 are dN, dW, dNW,
                    j = 3.. the central weights; 108 bits used at
                    P_MAX = 3, and room for seven weights (P_MAX = 4)
PREV                N in bits 15..0, NW in bits 31..16
LEFT                W in bits 15..0, bits 31..16 zero
RATE                accumulator A in bits 22..0, counter G in bits 28..23
==================  =======================================================

Every memory is read on port 1 and written on port 0, one read and one write
each cycle. These rules hold for all of them:

- Port 1 reads every cycle. Its address register advances with the pipeline
  and holds during a stall, so the same word is read again, and the capture
  flop loads only on advance. A capture that ignored the stall would hand
  one slot's word to the next slot after a single stall cycle. In the
  wrapper, the macro's address input is the entering slot's address on
  advance and a held copy of the last one otherwise, so the macro's own
  input register acts as stage E1. For example, slot A enters E1 at edge 1
  while slot B waits at E0, and edge 2 is stalled: the macro samples the
  held address A again at edge 2, not B, and the capture flop loads word A
  at edge 3. Feeding the macro from the E0 address alone would lose word A
  at every stall that follows an advance.
- Read data arrives after the falling edge, so the capture flop sits next to
  the macro with no logic in front of it. We keep 2 ns of slow-corner slack
  on these paths because the macro has a typical-only timing model.
- wmask0 is tied high, since every write is a whole word. Writes happen only
  for valid slots, on advance.
- Weights and statistics are not cleared in memory. At the first pixel of a
  frame the pipeline takes the initial values in place of the read data.

The read-to-write distances, in slots, are set by the pipeline:

===========  ===========  =========  ==========
Memory       Read         Write      Distance
===========  ===========  =========  ==========
PREV         E0           E2         2
LEFT         E0           L7         15
WEIGHT0..3   E0           U3         17
RATE         R0           R3         3
===========  ===========  =========  ==========

PREV is written at E2 with the word for the next pixel: at (y, x) with a
beat, ``{N, NW}`` becomes ``{beat, N}``. The beat taken with (y, Ns-1) is
sample (y, 0), so the word then holds N for (y+1, 0).

Stalls and throughput
---------------------

Every stage carries a valid bit. A missing input (no sample, or no
previous-line beat when one is due) lets an empty slot into the pipeline, and
the samples ahead keep moving. Only output backpressure stalls, and then the
whole pipeline holds on one enable, so nothing is lost. The enable comes from
registered FIFO flags, so no port feeds it combinationally, and stage
registers are clock-gated by it and by their valid bits. With every source
valid and every sink ready the block takes one sample every cycle at any P and
any frame size, line and frame boundaries included.

A frame's last samples therefore drain with nothing behind them. A
previous-line beat that is still inside the pipeline can never block its own
delivery, because the reconstructed output keeps moving while the entry
waits.

The first sample of line y+1 of a stripe enters only when the decision for
that line is ready. At full rate it always is, because E(y) closes K samples
(48 slots) before the line ends and the decision takes fewer slots than that.
If bubbles delayed the close, the sample waits at the entry.

Frame start and configuration
-----------------------------

A configuration write goes to staging registers in the lite_clk domain and
takes effect when CTRL.apply is set, at the next frame start. A frame starts
when a sample with tuser is taken while the block is idle or has just taken
the last sample of the previous frame. If an apply is pending,
s_sample_tready falls once the input FIFO holds the rest of the old frame,
so the new frame's first sample waits at the port until the pipeline has
drained, and the core then copies the staging registers into its shadow
configuration. Frames with no pending
apply run back to back without a gap. A frame's end is set by the shadow
``Ny``, ``Ns`` and ``Nz``; ``tlast`` on the input is checked, not used.

After a core reset the block is closed. The payload DMA and the coder may
still hold words of the cut frame: a previous-line beat with tuser waiting at
the port, or a count word tagged 0 for old line 32. Neither can be told from
the new frame's own words, so the block takes nothing of a new frame until
software says that both partners are flushed. While closed, s_sample_tready
stays low, and every previous-line beat and count word is taken and dropped.
The core opens when it takes an apply that was requested after the reset
ended. It then loads the staging registers into the shadow configuration at
once, and waits for a sample with tuser and a previous-line beat with tuser
as after any frame. An apply that is already pending when the reset ends, or
that is written while rst_n is low, was requested before the flush: the core
takes it without effect, so the regfile clears it, and waits for the next
one. The sequence for software is to reset the core, flush the DMA and the
coder, then write CTRL.apply. The staging registers are in the lite_clk
domain and keep their values, so the frame after the reset runs on the
configuration that software last programmed.

A lite reset alone returns the staging registers to their reset values and
withdraws an apply that the core has not taken. The shadow configuration is
the core's and is kept, so every later frame runs on it until the next apply.

Clocks, resets and modes
------------------------

==========  ==========  =======  =============================================
Clock       Port        Period   Relation
==========  ==========  =======  =============================================
clk         clk         12.5 ns  core
lite_clk    lite_clk    25 ns    divided from the core clock at the chip's
                                 clock controller, edge-aligned with clk at
                                 the block pins, timed as synchronous
bypass_clk  bypass_clk  16 ns    asynchronous to both; no path crosses
==========  ==========  =======  =============================================

The modes are ``func`` and ``shift``. In ``shift`` all three clocks run at
50 ns and test_mode is high. scan_en is high while the chains shift and low
for a capture pulse, so ``shift`` times it as a clk input with half the
period (25 ns), and the capture paths behind it at 50 ns. ``func`` holds it
at 0. The placement builds scan_en as a buffer tree before repair: leaf
buffers over clusters of at most 16 loads and two levels of at most 8 above.
On run r30's placed database the last SCE pin is 3.0 ns from the port at ss
(placement parasitics, no derate). Left to repair_design, the net became a
chain of 38 cells and 26.6 ns at ss aged (run r28).

The lite_clk and clk domains exchange the configuration and the apply
handshake as ordinary timed paths. The apply request is a level, not a pulse,
because a one-cycle clk pulse can fall between two lite_clk edges: the
register file holds ``apply_pending`` until it sees the core's
``apply_taken``, and the core holds ``apply_taken`` until it sees
``apply_pending`` low.

Each domain has its own active-low reset (rst_n, lite_rst_n, bypass_rst_n).
The reset input is asynchronous and passes through a two-flop synchronizer on
the domain's clock for both its assertion and its release, and the
synchronizer's output drives the asynchronous clears of the domain's flops.
A domain therefore enters reset just after the second rising edge of its
clock at which its reset input is low, and leaves it at the second rising
edge after the input rises. The input must stay low for at least two rising
edges of a running clock. Test mode bypasses the synchronizers. A domain's
reset clears only that domain.

The assertion is synchronous because the other domains keep running. A clear
at an arbitrary time would change a domain's outputs in the middle of a
cycle: a lite reset that falls just before the clk edge that copies the
staging registers into the shadow could leave part of the configuration at
its reset value, and a core reset would change m_index, m_recon and the
status that the coder, the DMA and the register file sample. Launched from
the synchronizer's flop, every clear reaches the other domains and the ports
as an ordinary clock path. OpenSTA does not time through the clear arcs by
default, so an own check times them (``scripts/check_reset_paths.tcl``).

==============  ===========================================================
Reset           Effect
==============  ===========================================================
rst_n           The frame in progress is dropped and every slot emptied.
                The shadow configuration returns to its reset values and
                the block is closed until it takes an apply requested after
                the reset. In reset, s_sample, s_prevline and s_count have
                tready low and m_index and m_recon have tvalid low.
lite_rst_n      The staging registers return to their reset values and a
                pending apply is withdrawn. The core keeps its shadow
                configuration until the next apply. In reset, awready,
                wready, arready, bvalid and rvalid are low.
bypass_rst_n    Both bypass stages are emptied (valid low). The core and
                register file are not affected.
==============  ===========================================================

Scan and clock gates
~~~~~~~~~~~~~~~~~~~~

Full scan uses sky130 scan flops in eight chains on clk, one on lite_clk and
one on bypass_clk, with no chain crossing domains and none ending on a
synchronizer's first stage. Clock gates are sky130_fd_sc_hd__sdlclkp cells
inside ``pqr_clock_gate``, with the test enable on scan_en, so every gated
register shifts. Synchronizers, clock gates and SRAMs sit behind wrappers.

Clock tree
~~~~~~~~~~

About 5,900 of the 6,340 clk registers sit behind 77 clock gates, and the
predictor's stage gates drive 120 to 640 registers each, spread over up to
1.4 x 0.8 mm. Until run r16 the tree builder built a tree below each gate
and one above the gates, so a gated register sat up to four stages deeper
than a free one, and the balancing that followed padded every other branch
to the deepest: 1,064 pad stages, 7.1 ns of insertion at ss aged and 1,359
trunk nets, most of them short links between pads. We now build the clk
and lite_clk trees ourselves (``flow/backend/clock_build.tcl``, run from
the clock-tree stage's first hook) so that every register hangs on exactly
one leaf cell and every leaf cell has the same number of stages to its
port.

Leaf cells
    Each gate's registers are split by place into clusters of at most 16
    registers and 100 um half perimeter (a median cut across the longer
    side, repeated), about the tree builder's own sink clusters. A larger
    cluster breaks the 150 ps clock pin slew at tt, since sdlclkp_4 is the
    strongest gate of the kit: at 20 registers and 200 um, 4,259 of 7,499
    clock pins were over it after the tree (run r17's first tree). The gate drives its first cluster, and each further
    cluster gets a copy of the gate at its centre, which takes the
    original's clock, enable and test enable nets. The registers on the
    port's own net are grouped the same way, each group under a clkbuf_4
    leaf buffer, and each SRAM clock pin gets a clkbuf_2 just outside the
    macro's keep-out. Gates and copies are sdlclkp_4.

Levels above the leaf cells
    The core is cut into quarters at the midpoints, as in an H-tree, down to
    boxes of at most 400 um, which takes five levels on the 2,872 x 1,915 um
    core. Inside each of those boxes the leaf cells are grouped by place, at
    most 12 to a level 1 buffer, and each box's buffer drives its groups'
    buffers. At the two upper levels each branch gets its own driver beside
    the parent, so that no net carries more than one long branch. The root
    buffer stands at the clock pin. Every buffer is sized from an estimate
    of its load (pins, and the half perimeter at met3's 0.215 fF/um, times
    a Steiner factor that grows with the pin count): a clkbuf_4 up to
    50 fF, a clkbuf_8 up to 100 fF and a clkbuf_16 up to 180 fF, which
    each give at most 0.30 ns of output slew at ss in the cell's table, so
    that wire resistance and the estimate's error stay within the SDC's
    0.40 ns on clock paths. A node at level 2 or 3 whose children would
    load one buffer past 180 fF, or number more than 12, becomes several
    buffers side by side, each driving a group of the children, at the
    same level. Branches of the upper levels take a repeater for every
    800 um that the level's quarters lie apart: on this core each of the
    top level's branches (about 1.2 mm) has one, and the way from each
    clock pin to the top level's buffer has one. The count follows from
    the level's box, and the lite_clk trunk takes as many repeaters as
    clk's, so every sink keeps the same number of stages.

Balance
    Branches in sparse parts of the core and lite_clk's lightly loaded tree
    arrive early. The balance first swaps lightly loaded tree buffers in
    early branches for clkdlybuf4s cells of the delay they lack, within
    0.25 ns of the latest register at ss aged, and puts a swap back if its
    output slew passes 0.23 ns or its branch passes the latest register.
    Pad stages (``flow/backend/clock_balance.tcl``) then take only what is
    still more than 0.30 ns early. lite_clk has as many levels as clk and is
    balanced with it, since the two are edge-aligned at the block pins.
    bypass_clk keeps the tree builder's tree. The ECO balances once more
    on the routed tree's extracted arrivals, with the same swaps first and
    pad stages only where a branch is still more than 0.30 ns early.
    Before the pad stages, every cell of the swap list (clkbuf_4 and the
    clkdlybuf4s cells) that drives register clock pins and is over 0.23 ns
    at ss on the extracted wires steps to the next faster cell, and every
    other clock cell over 0.36 ns steps likewise (a clkbuf_8 to a
    clkbuf_16; a clkbuf_16 has no faster cell and is reported), so that a
    swap judged on placement estimates cannot carry a leaf over sign-off's
    150 ps at tt: on run r18's routed database every register clock pin
    over 120 ps at tt had at least 1.588 times its tt slew at ss, which
    puts 0.23 ns at ss at 145 ps at tt, and one clkdlybuf4s15_2 leaf drove
    six registers at 155.6 ps.

The insertion delay follows from the stages. From the pin to a register
there are ten: the root and its repeater, five levels (two of them with
branch drivers, the top level's with a repeater), the level 1 buffer and
the leaf cell. At ss aged a clock buffer with a
light load takes about 0.4 ns and one that drives a long branch about
0.6 ns, so the target is about 4.5 ns. Three nanoseconds would take fewer
levels than a core of this size allows while every tree net stays under
the 0.40 ns clock transition limit with the largest clock buffer of the
kit.

The SRAM clock pins take the registers' latency, one leaf cell below the
tree like the registers, so a read and the capture register that takes its
data see the same edge. With the gates at the leaves, a net that feeds only
gates is a trunk net like one that feeds repeaters, and the clock trunk
report counts both.

The router reaches a trunk net's pins with met1 and met2 pieces of up to
27 um, which the clock trunk report counts, whether or not signal wires
stand nearby. Held to met3 and met4 and routed alone, before any other
net, the trunk nets meet the report with no router violation (run r18's
trial on run r17's global route, ``flow/backend/route_trunks.tcl``). The
signal route after it was slow only because it ran in the same session,
where the router keeps the layer range of its first call; in a new
session it takes its usual time, but the router then finds same-net
markers on the met3-met4 wires and lays those nets again on every layer
(run r22). The markers come from the router's reading: it reads a
regular 0.60 um wire back at the layer's default 0.30 um (run r23's
probe). The flow's detailed route is therefore two sessions: the trunk
nets alone on met3 and met4 (``flow/backend/trunk_route.tcl``), then
every other net with each trunk wire encoded FIXED, which the router
neither lays again nor writes over, and shadowed by a special net whose
boxes are the trunk wires at their true size
(``scripts/hold_trunks.py``, ``flow/backend/detail_route.tcl``). On run
r21's global route the routed database meets the trunk report. The ECO
still routes every trunk net again, so the final database does not.

=====================================  ==========  =========================  ==========================
Figure                                 Target      Run r16, routed after ECO  Run r17, after the tree
=====================================  ==========  =========================  ==========================
clk insertion at ss aged (mean)        about 4.5   7.13 ns (6.947-7.391)      4.61 ns (4.390-4.827)
clk insertion at ff (mean)                         2.51 ns (2.425-2.603)      1.75 ns (1.654-1.836)
clk skew at ss aged                    0.5 ns      0.444 ns                   0.437 ns
clk skew at ff                         0.3 ns      0.178 ns                   0.182 ns
clk and lite_clk together at ss        0.5 ns      0.444 ns                   0.437 ns
register clock pin slew at tt          150 ps      286 ps, 19 of 6,754 pins   148 ps, none over
clock gates                                        77                         1,411
clock buffers in clk, pads included                2,656                      559
clock pad stages                                   1,107                      162, and 109 swaps
trunk nets                                         1,359                      469
hold buffers after the tree                        14 (run r11)               354
=====================================  ==========  =========================  ==========================

Skew and insertion here are the registers' clock arrivals, each taken
midway between its early and late arrival, as ``scripts/clock_report.tcl``
reports them (run r16 on extracted parasitics, run r17 on placement
estimates). The slew row is sign-off's clock pin check for run r16 and an
own STA report at tt on the clock-tree database for run r17. The clock
gates' own clock pins, which the sign-off check does not count, reach
205 ps at tt on that database (540 of 1,411 over 150 ps) and stay under
the 0.40 ns clock transition limit at ss. The insertion delay that the chip top must balance to is given per
corner in the integration notes.

Reset distribution
~~~~~~~~~~~~~~~~~~

The core reset's synchronizer and its test-mode gate stand at the centre of
the 445 pins that the core reset drives, not at the rst_n pin, so the clears
reach the south ports and the registers near the north edge alike. Before
the clock tree the flow removes the placement's buffers on that net, moves
the synchronizer there, and builds the buffer tree again from it. The clear
paths are then repaired with OpenSTA's clear arcs in the search, and
``scripts/check_reset_paths.tcl`` times them at ss aged for setup and
recovery and at ff fresh and aged for hold and removal. The path from rst_n
to the first stage is bounded by set_max_delay (5 ns) and is a plain wire
with buffers.

SRAM read-data capture
~~~~~~~~~~~~~~~~~~~~~~

The read-data pins of the SRAM can drive little more than a short wire
(27.6 fF at the slow corner), and placement left the capture registers 270
to 400 um away behind chains of wire buffers. Before the clock tree the flow
removes those buffers and moves each capture register to the edge of the
macro's halo at its pin. The register's output then carries the distance,
and the repair sizes it.

Grade set
---------

The payload is requalified for a 15-year mission. A script writes the grade
set from the installed kit (constraints/):

- 5% early and late derates on cells and nets at every corner;
- at the slow corner (ss, 1.60 V, 100 C) late cell delays times 1.134
  (1.05 for variation times 1.08 for end-of-life aging);
- 10% on the SRAMs, which have only a typical view, which becomes 1.188 late
  and 0.90 early at the aged slow corner so that the SRAMs age too;
- maximum transition 0.75 ns on data nets and 0.40 ns on clock nets, with the
  clock tree built to about 0.23 ns at the slow corner, because sign-off's
  150 ps limit at the clock pins at the typical corner binds first;
- setup uncertainty 0.375 ns and hold uncertainty 0.05 ns;
- a run-time copy of the SRAM Liberty in which the 0.04 ns transition limit
  on the address and mask pins, which no cell meets, becomes 0.10 ns, met by
  a buffer at each pin (OpenSTA takes no transition limit on a pin from an
  SDC, so the limit lives in the Liberty copy that the flow and sign-off
  read);
- a non-default rule of 0.60 um width (twice minimum) on met3 and met4 for
  every clock net above the leaf buffers.

Sign-off checks hold aged at the slow corner and fresh at the typical and
fast corners (ff, 1.95 V, -40 C). The project's own reports add ss fresh and
ff aged, and the flow repairs hold with the aged grade at both of its
corners.

Floorplan
---------

The core area is (standard-cell area + 7 x 0.2845 mm2) / 0.45 at a 3:2
aspect ratio. With the 0.485 mm2 of cells of the netlist frozen at 88c9734
that is 5.50 mm2, 2,872 x 1,915 um. The SRAMs and their keep-outs take about half the core, so
the channels between them carry most of the routing.

Data flows from the north edge to the south edge down a central logic region
1,426 um wide. Two SRAM columns stand on either side of it, each about
40 um in from the core edge, because every macro has port pins on all four
sides. The top SRAMs stand about 100 um below the core's top edge, because
both top macros' read ports and their capture registers face that strip. At
40 um (run r16) the read-data nets there detoured 253 to 586 um and nine of
them broke their capacitance limit. From top to bottom the west column holds PREV, WEIGHT0 and WEIGHT1 and
the east column LEFT, WEIGHT2 and WEIGHT3, all landscape and mirrored so that
their port-0 side pins face the centre. RATE sits at the bottom of the
central region with a channel below it, next to the rate controller. The
south pins are split around it, the coder's indices and count to its west
and the reconstructed output to its east.

Channels are at least 60 um, and the one between the top and middle SRAMs of
each column is the bypass corridor, about 200 um tall. The bypass pins sit at
the corridor's height on the west and east edges. Stage 1 of the bypass is a
column of 129 flops at the corridor's west end of the central region and
stage 2 a column at its east end, placed by script in bit order. The wire runs
are then about 760, 1,400 and 760 um, with repeaters for the 0.75 ns
transition limit.

The power grid has met1 rails, met4 vertical and met5 horizontal straps, and
met5 straps over the SRAMs joined to their met4 ring pins. Signals use met1 to
met4. The chip reaches the block only at its edges, so the supply pins are the
strap ends on the boundary and the IR analysis is fed there alone, against a
3% limit per rail, with 6 mW per SRAM.

Routing
-------

Signals are routed on met1 to met4, and the tree's nets above the leaf
cells on met3 and met4 under the trunk rule. Two limits set how far a net
may run before it takes a buffer: the kit's antenna ratios and the 0.75 ns
transition limit at ss aged.

The antenna rule on met1 to met4 allows a side-area ratio of 400 on a wire
that joins no diffusion, and 2,609 plus 400 per um2 of diffusion on one that
does. One diode_2 (0.435 um2) therefore lifts a gate to about 2,770, and
each further diode adds only 174. The side area is both sides of the wire
times the layer's thickness (0.35 um on met1 and met2, 0.80 um on met3 and
met4), so with one diode an input of the library's smallest gate area
(0.126 um2) stands about 220 um of met3 and a median input (0.25 um2) about
430 um; without a diode they stand 31 and 62 um. Run r17's routed database
shows the same (``scripts/antenna_lengths.py`` on the database and its
detailed route's antenna report):

================  ======  =========  =====
Routed length     Nets    Violating  Share
================  ======  =========  =====
under 100 um      81,748  1          0.0%
100-200 um        3,329   96         2.9%
200-300 um        1,782   135        7.6%
300-400 um        1,777   333        18.7%
400-800 um        1,235   261        21.1%
over 800 um       404     125        30.9%
================  ======  =========  =====

A long net that breaks the rule needs several diodes on each gate, and
run r17's ECO put 11,998 diodes on its 951 violating nets. At the slow
corner a buf_2 drives 300 um of met1 and one register input to 0.42 ns,
inside the 0.49 ns that the 35% slew margin leaves, and reaches 0.75 ns at
about 560 um. We split nets at 300 um (``PQR_MAX_WIRE_LENGTH``) in the
repair before the clock tree and in the repair on the global routes, so a
gate needs at most one diode and most nets none. In run r18 that repair
found 2,655 nets over the length and added 4,138 buffers (run r17: 450);
the first setup repair after the tree started from -4.08 ns instead of
-1.68 ns and ended at +0.008 ns, as run r17's did at -0.010 ns. Each wire
buffer adds 0.3 to 0.4 ns at ss, and the timing repair takes the buffers
out of the long paths it needs (the SRAM address nets), so the split is
not repeated after the antenna repair, where it put 387 buffers back and
left -2.28 ns in run r18.

Antennas are repaired on the global routes with a 30% ratio margin, so
that the diodes stand before the detailed route and the signal repair
that follows sees them. The two met2 gcells above PREV that overflowed
until run r16 are clear since the top SRAMs moved 55 um down (run r17's
first global route ends with no overflow, and so does run r18's). The
repairs' incremental routes still leave a few gcells one route over at
the SRAM rows' edges, so the antenna repair, like them, runs with
congestion allowed and leaves those gcells to the detailed router. In
run r18 the repair found 650 nets, put in 577 jumpers and 1,633 diodes,
and 112 nets broke the rule after the detailed route (run r17: 951,
which the ECO then gave 11,998 diodes).

The repair on the global routes works on estimates. ``scripts/slew_gap.tcl``
routes run r17's routed database globally again and reads each pin's slew at
ss from the estimates and from the extraction of the same routes. Of the
40,248 pins over half the limit once extracted, the extracted slew is at
most 1.09 times the estimate for nine in ten, 1.12 for 95% and 1.21 for
99%, so a repair to 20% below the limit on the estimates holds on
extraction for all but a few. The 327 pins over the limit once extracted
show where the rest came from: 263 of them were over it on the estimates
too, on 65 untimed nets of the predictor's multiplier trees (constant
inputs across a kept module boundary), which repair_design passes over.
The global route stage therefore repairs slew and capacitance to 20%
(``PQR_GRT_SLEW_MARGIN``, ``PQR_GRT_CAP_MARGIN``) and buffers untimed nets
that stay over their limits, as the ECO does. The ECO repairs to 35% on
extracted values, since its new nets have only estimates.

Units and internal interfaces
-----------------------------

=====================  ===================================================
Module                 Job
=====================  ===================================================
pqr                    top: resets, clock domains, unit instances
pqr_core               entry, position counters, framing, shadow
                       configuration, output FIFOs and the pipeline enable
pqr_neighbourhood      PREV and LEFT, W/N/NW/NE, local sum, directional
                       differences
pqr_predictor          WEIGHT0 to WEIGHT3, partial-sum pipeline, six-slot
                       loop, weight update
pqr_mapper             theta, mapped index, index word
pqr_rate_estimate      RATE, code-length estimate, line accumulators, close
pqr_rate_control       count return, bias, limit decision
pqr_regfile            AXI4-Lite slave, staging registers, status
pqr_bypass             two 129-bit register stages on bypass_clk
pqr_sram               SRAM wrapper with the read and capture rule
pqr_fifo               synchronous FIFO with registered flags
pqr_clock_gate         sky130_fd_sc_hd__sdlclkp wrapper, test enable on scan_en
pqr_reset_sync         two-flop reset synchronizer with test bypass
=====================  ===================================================

The units meet on these signals, all on clk unless marked:

- ``pqr_sram``: ``read_address`` (the slot entering E1), ``advance``,
  ``read_data`` (the capture register, valid two stages after the address),
  ``write_enable``, ``write_address``, ``write_data``.
- ``pqr_rate_estimate`` takes, per slot at its input stage, ``valid``,
  ``stripe``, ``band``, ``first`` (t = 0), ``stripe_start`` (t = 0 and
  z = 0, which clears the stripe's accumulator), ``close`` (index
  ``Ns * Nz - K - 1`` within the line) and the mapped ``index``, with the
  pipeline's ``advance``. It gives ``close_valid``, ``close_stripe`` and
  ``close_estimate`` once per line and stripe.
- ``pqr_rate_control`` takes ``frame_start`` with the shadow configuration
  (Ns, Nz, limit, rate enable, target), the closes, ``take_valid`` and
  ``take_stripe`` from the entry, the count port and the lite domain's
  ``missing_clear``. It gives ``limit`` and ``limit_ready`` for each stripe,
  ``count_drops`` and ``count_missing``. The entry uses the shadow limit for
  line 0 and takes the controller's limit at the first sample of every later
  line, and holds it for the rest of the line.
- ``pqr_regfile`` (lite_clk) gives the staging fields and ``apply_pending``,
  and takes ``apply_taken``, ``busy``, the counters and the limits from the
  core as synchronous paths. Write-1-to-clear requests go to the core as
  ``missing_clear``, held for one lite_clk cycle, which is two clk cycles.
