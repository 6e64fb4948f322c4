========================
Jarrah-FDE specification
========================

Jarrah-FDE is the frequency-domain equalizer and cross-polarization canceller of a split-mount
backhaul radio. It sits between two dual-channel ADC front ends and the modem FPGA and carries two
carriers on two polarizations, four streams of 12.5 Mbaud in all. Each stream is equalized by its
own copy of one hardened partition, ``fde_stream``. The chip level, ``jarrah_chip``, holds the pad
ring, the lane capture and FIFOs, the cross-polarization canceller (XPIC) with its slicers, the
output lane and the configuration ring. The chip is built in IHP SG13G2 and its core runs at
137.5 MHz.

.. table:: Streams

   =========  =====  =======  ============  ======  =============
   lane       edge   carrier  polarization  stream  partition
   =========  =====  =======  ============  ======  =============
   A          west   A        H             0       ``u_stream0``
   A          west   A        V             1       ``u_stream1``
   B          east   B        H             2       ``u_stream2``
   B          east   B        V             3       ``u_stream3``
   =========  =====  =======  ============  ======  =============

The pins, ports and registers that you can observe are specified in the Jarrah-FDE interface
specification. This document describes how the design behaves behind them and how it is built.


Design
======

Data flow
---------

Each front end forwards its own clock (RXCLK_A, RXCLK_B) with a center-aligned DDR lane of five data
pins and a frame pin. One symbol takes eight beats and carries 10-bit I and Q of both polarizations.
The lane capture deserializes the symbol and writes one 20-bit entry into each FIFO of the lane's
pair. On the core side the lane reader pops both FIFOs together and hands the two samples to the
two partitions of the carrier in the same core cycle, so the partners run in lockstep.

::

   RXDATA_A -> rx_lane A -> sample_fifo A.H -> lane_reader A -> u_stream0 -> eq -> xpic A -> soft -> tx_formatter -> TXDATA
                         -> sample_fifo A.V ->               -> u_stream1 -> eq ->        -> soft ->
                                                                u_stream0 <- err <- xpic A
                                                                u_stream1 <- err <-
   (lane B, xpic B, u_stream2 and u_stream3 likewise)

A partition equalizes blocks of 256 samples that overlap by 64 (overlap-save) and releases one
output per input sample after a fixed latency. The XPIC of the carrier cancels the partner's
interference, slices, and returns each error to its partition, which adapts its taps by
frequency-domain LMS. The soft values of all four streams leave on the output lane. A sample
arrives on average every 11 core cycles (137.5 MHz over 12.5 MHz), so a block of 192 new samples
lasts 2,112 core cycles, the frame that each partition must keep up with.


Partition fde_stream
--------------------

.. table:: Units of the partition

   ===================  ==========================================================================
   unit                 function
   ===================  ==========================================================================
   ``block_former``     writes samples into the input ring, counts 192 new samples per block and
                        starts the frame sequencer
   ``fft_engine``       radix-4 decimation-in-frequency butterfly, one per cycle, for the forward,
                        inverse and error transforms, with its twiddle ROM
   ``bin_multiplier``   multiplies one bin per cycle by its tap and writes the 8-bit copy of the
                        bin for the update
   ``lms_update``       updates one tap every two cycles (a read and a write of the tap RAM)
   ``frame_sequencer``  runs the passes of the frame schedule and owns the service slot
   ``eq_port``          releases one output sample per input sample and writes each returning
                        error over its output sample
   ``ring_node``        the partition's segment of the configuration ring and its crossing into
                        the core domain
   ``bank_ram``         wrapper of the two-port 256x32 bank macro (``u_bank0`` to ``u_bank3``)
   ``tap_ram``          wrapper of the single-port 256x48 tap macro (``u_taps``)
   ``clock_gate``,      cell wrappers
   ``sync_2ff``,
   ``reset_sync``
   ===================  ==========================================================================

Every partition port is registered at the boundary, and every SRAM wrapper registers the macro's
inputs and outputs beside the macro. Clock gates stop the engine between passes, and stop the
multiplier and the update unit outside their own passes.


Arithmetic
----------

The model and the RTL agree bit for bit. You can use the following definitions to check any
internal value. In them ``W`` is ``FFT_WIDTH``, the twiddle width is ``TW = W``, every operation on
a complex value applies to each component, and ``>>>`` is an arithmetic shift right (floor).

.. math::

   \mathrm{sat}_B(x) = \min(\max(x, -2^{B-1}), 2^{B-1}-1)

   \mathrm{rnd}(x, s) = (x + 2^{s-1}) \ggg s \qquad (s > 0)

**Input.** A 10-bit sample enters the transform as :math:`x \cdot 2^{W-10}`. Block ``n`` holds the
last 256 samples up to its last new sample, number :math:`192(n+1)` counted from 1 after reset.
Block 0 is 64 zeros followed by the first 192 samples, so no memory content from before the reset
is ever used.

**Butterfly.** Stage ``s`` (0 to 3) of a natural-order transform has the spacing
:math:`Q = 4^{3-s}`. For each group base ``g`` (a multiple of ``4Q``) and each ``p`` from 0 to
``Q-1``, the butterfly reads :math:`a_j = A[g+p+jQ]` for ``j`` = 0 to 3 and forms, at ``W+2`` bits
per component,

.. math::

   b_0 = a_0 + a_1 + a_2 + a_3 \qquad b_1 = a_0 - ja_1 - a_2 + ja_3

   b_2 = a_0 - a_1 + a_2 - a_3 \qquad b_3 = a_0 + ja_1 - a_2 - ja_3

It writes the results back to the same four positions:

.. math::

   A[g+p] = \mathrm{sat}_W(\mathrm{rnd}(b_0, 1)) \qquad
   A[g+p+mQ] = \mathrm{sat}_W(\mathrm{rnd}(b_m\,t(e_m), TW)), \quad e_m = m\,p\,4^s \;\mathrm{mod}\; 256,
   \quad m = 1, 2, 3

The inverse transform swaps :math:`b_1` and :math:`b_3` and uses conjugated twiddles. The forward
twiddle is

.. math::

   t(e) = c\left(2^{TW-1}\cos\tfrac{2\pi e}{256}\right) - j\,c\left(2^{TW-1}\sin\tfrac{2\pi e}{256}\right)

in which ``c`` rounds half away from zero and clips to :math:`\pm(2^{TW-1}-1)`.

**Scaling.** The sum path rounds off one bit and the twiddle path multiplies by a twiddle of
magnitude :math:`2^{TW-1}` and rounds off ``TW`` bits, so every stage scales by one half. Four
stages scale by 1/16, which makes the 256-point transform unitary. A radix-4 butterfly can
quadruple its largest input, so a stage can still grow a value by two, and ``sat_W`` clips the
rare peak of a block with a strong tone.

**Orders.** The forward transform reads natural order and leaves bin ``digitrev4(a)`` at position
``a``, where ``digitrev4`` reverses the four base-4 digits of an 8-bit index. The inverse transform
reads that digit-reversed order directly. Its stage ``s`` works on digit ``s`` of the address with
spacing :math:`4^s`, with the same butterflies and twiddles, and leaves time samples in natural
order. The result is bit-exactly what you get by putting the bins in natural order, running the
natural-order inverse and permuting the result by ``digitrev4``.

**Multiply.** A tap ``T`` has 24-bit I and Q with the value :math:`T/2^{20}` (range ±8, so unity is
``0x100000``). The multiplier uses the upper 16 bits :math:`h = T \ggg 8` and forms

.. math::

   Y(a) = \mathrm{sat}_W(\mathrm{rnd}(X(a)\,h(a), 12))

with the complex product at full precision before rounding.

**Gradient copy.** During the forward transform the engine tracks the largest magnitude of any
component over the 256 outputs of its last stage. Let ``L`` be its bit length, the smallest ``L``
with :math:`|v| < 2^L` (the value :math:`-2^{W-1}` counts as :math:`2^{W-1}`). The block exponent
and the 8-bit copy written to the gradient store are

.. math::

   x_{exp} = \max(0, L - 7) \qquad
   X_8(a) = \begin{cases} \mathrm{sat}_8(\mathrm{rnd}(X(a), x_{exp})) & x_{exp} > 0 \\
                          \mathrm{sat}_8(X(a)) & x_{exp} = 0 \end{cases}

**Output.** With :math:`y = I(Y)` in natural time order, output sample ``k`` (0 to 191) of block
``n`` is

.. math::

   o_k = \mathrm{sat}_8(\mathrm{rnd}(y[64+k], W-10))

With unity taps the chain returns :math:`y = x \cdot 2^{W-10}`, so an output equals its input
sample, saturated to 8 bits. The slicer grid spans ±128 at the output, so the front end runs about
12 dB below the 10-bit full scale and the bins of the multiply and inverse keep two bits of
headroom. Taken two bits higher (``W-8``), the output would put the signal at full scale in the
transform, and about 7% of the bins would saturate.

**Error transform.** The error ``e(k)`` from the XPIC replaces output ``k`` in the output store.
The error block has zeros at positions 0 to 63 and :math:`e(k) \cdot 2^{W-10}` at position ``64+k``,
and the forward transform turns it into ``E`` in digit-reversed positions. Each returning error is
written over the oldest released output that has no error yet. An output whose error has not come
back 34 cycles after its release is passed over and acts as its own error, and an error with no
output waiting is ignored. Neither case occurs in normal operation.

**Update.** With ``adapt_en`` set, every tap is updated with the gradient copy and exponent of the
same block:

.. math::

   g(a) = \overline{X_8(a)}\,E(a) \qquad
   d(a) = \begin{cases} \mathrm{rnd}(g(a) \cdot 2^{x_{exp}}, \mu) & \mu > 0 \\
                        g(a) \cdot 2^{x_{exp}} & \mu = 0 \end{cases} \qquad
   T(a) \leftarrow \mathrm{sat}_{24}(T(a) + d(a))

Here :math:`\mu` is the 5-bit ``mu_shift``. Because :math:`X_8 \cdot 2^{x_{exp}}` restores the
scale of ``X``, the step is :math:`2^{-\mu}` of :math:`\overline{X}E` in tap LSBs whatever the
block's level. With ``adapt_en`` clear the update pass is not run.

.. table:: Word lengths

   ============================  ====================  ==============================
   value                         bits per component    unity or scale
   ============================  ====================  ==============================
   sample ``smp_i``, ``smp_q``   10                    ADC code
   transform data                ``W``                 input code times 2^(W-10)
   butterfly sums                ``W+2``               before rounding
   twiddle                       ``TW = W``            2^(TW-1)
   tap ``T``                     24                    2^20
   tap in the multiply ``h``     16                    2^12
   gradient copy ``X8``          8                     ``X`` / 2^xexp
   output, error, soft value     8                     input code at unity taps
   ============================  ====================  ==============================


Transform word length
---------------------

``FFT_WIDTH`` is a parameter of ``fde_stream`` and of every unit under it. It is planned at 12 bits
per component, and any value from 11 to 14 is legal at the same throughput. Its value is chosen
from the first synthesis as the one that brings the partition nearest 18,000 cells. The chip
instantiates the partition without a parameter override, so the default in the partition's source
is the value that is built.

The trial synthesis (flattened, typical library, macros and clock gates counted as cells) gave
31,402 cells at 11, 34,519 at 12 and 41,128 at 14. The engine alone takes 17,239 cells at 12,
because a product of ``W+2`` by ``W`` bits costs about 950 cells and the butterfly needs twelve of
them. No legal width therefore brings the partition near 18,000 cells, and the planned size is
corrected in the section Size.

``FFT_WIDTH`` is set to 11, the legal width nearest the planned size. It is the default in the
partition's source and in the reference model, and the test vectors are generated at it.

Banks and bank mapping
----------------------

The four banks ``u_bank0`` to ``u_bank3`` are two-port macros of 256 words of 32 bits. Each is split
by its two address MSBs into four regions of 64 words.

.. table:: Bank memory map (per bank)

   ======  =========  ===============  ==========================================  ==========
   region  words      contents         word format                                 words used
   ======  =========  ===============  ==========================================  ==========
   0       0 to 63    input ring       I in bits 9:0, Q in bits 25:16              64
   1       64 to 127  workspace        re in bits W-1:0, im in bits W+15:16        64
   2       128 to     output store,    even point in bits 15:0, odd point in       48
           191        two halves       bits 31:16, each {Q[7:0], I[7:0]}
   3       192 to     gradient store,  even point in bits 15:0, odd point in       64
           255        two halves       bits 31:16, each {Q[7:0], I[7:0]} of X8
   ======  =========  ===============  ==========================================  ==========

A bank holds 240 of its 256 words. The output store needs 96 words per block (192 samples, two per
word), which is 24 words per bank and half, and the gradient store 128 words per block, which is 32
words per bank and half. The workspace holds up to 28 bits at ``W`` = 14, within the 32-bit word.

**Mapping rule.** Write an index as four base-4 digits, :math:`a = 64a_3 + 16a_2 + 4a_1 + a_0`,
and let :math:`\sigma(a) = (a_3 + a_2 + a_1 + a_0) \;\mathrm{mod}\; 4` be its digit sum.

.. table:: Placement of a point

   ==============  ===============================  =======================  =========================================
   store           index                            bank                     word
   ==============  ===============================  =======================  =========================================
   input ring      ring address ``r``               :math:`\sigma(r)`        ``r >> 2``
   workspace       position ``a``                   :math:`\sigma(a)`        ``64 + (a >> 2)``
   output store    time point ``t = 64 + k``, half  :math:`\sigma(t - t_0)`    ``128 + 32h + (t >> 3)``, half ``t_0``
                   ``h = n mod 2``
   gradient store  position ``a``, half             :math:`\sigma(a - a_0)`    ``192 + 32h + (a >> 3)``, half ``a_0``
                   ``h = n mod 2``
   tap RAM         bin ``k``                        one macro                ``digitrev4(k)``
   ==============  ===============================  =======================  =========================================

In the table :math:`t_0` and :math:`a_0` are bit 0 of the index. The word index is unique in its
bank, because the bank and the upper three digits determine :math:`a_0`. The four operands of a
butterfly differ in exactly one digit, which runs through 0 to 3 while the other three stay fixed
(digit ``3-s`` in natural order and digit ``s`` in digit-reversed order). Their digit sums are
therefore ``c``, ``c+1``, ``c+2`` and ``c+3`` modulo 4 for some ``c``, so the four operands always
lie in four different banks and the butterfly reads and writes one word of each bank per cycle.
This holds in every stage of the forward, inverse and error transforms. In the output and
gradient stores two neighbouring points share a word, and the four pairs that share ``t >> 3`` lie
in four banks, because bit 1 of the index adds 2 to the digit sum and bit 2 adds 1.

**Rotating input ring.** Sample number ``m``, counted from 1 after reset, is written at ring
address :math:`(m - 1) \;\mathrm{mod}\; 256`. Block ``n`` then starts at ring address
:math:`b_n = 64 \cdot (3(n+1) \;\mathrm{mod}\; 4)` and its natural position ``i`` lies at
:math:`(i + b_n) \;\mathrm{mod}\; 256`. The rotation is a multiple of 64, so it adds the same amount
to digit 3 of every operand of a first-stage butterfly and shifts all four digit sums alike. The
first stage of the forward transform, the only one that reads the ring, is therefore
conflict-free for every block. For block 0 the engine reads zeros in place of positions 0 to 63
(ring addresses 192 to 255).

The block former writes new samples over the oldest ring entries while the first stage of ``F(n)``
still reads them. New sample ``j`` of the next block overwrites position ``j-1`` of block ``n`` no
earlier than ``10j`` cycles after the frame starts, while the first stage reads position ``p`` about
``8p/7`` cycles after its start. The forward transform therefore starts with the frame and is never
delayed.

**Taps.** ``u_taps`` holds 256 words of 48 bits, the 24-bit I of a tap in bits 23:0 and its Q in
bits 47:24. Tap bin ``k`` lives at address ``digitrev4(k)``, so the multiply and the update read the
workspace and the tap RAM at the same index.


Frame schedule
--------------

Cycle 0 of frame ``n`` is 2 cycles after the ``smp_valid`` of the block's last new sample at the
port. The engine issues on seven cycles of every eight. The eighth cycle is the service slot, in
which the block former writes the input ring, the ``eq_port`` reads the output store and the
errors are written. The passes of frame ``n`` run in this order:

#. forward transform ``F(n)`` from the input ring into the workspace,
#. multiply ``M(n)``, which reads the workspace and the taps and writes the workspace and gradient
   half ``n mod 2``,
#. inverse transform ``I(n)`` in the workspace. Its last stage writes the 192 quantized output
   samples straight into output half ``n mod 2`` and drops positions 0 to 63, so the plan's copy
   pass is merged into it,
#. a wait for the last error of block ``n-1`` and its write,
#. error transform ``E(n-1)`` from output half ``(n-1) mod 2`` into the workspace,
#. update ``U(n-1)``, which reads the workspace, gradient half ``(n-1) mod 2`` and the taps, and
   writes the taps.

A transform issues 256 butterflies in 292 cycles. The butterfly pipeline presents its reads in
cycle 0, has the data in cycle 4 and presents its writes in cycle 9. Every stage runs in natural
group order, and the closest dependency, from stage 0 to stage 1, leaves 16 issues between a write
and the read of it, so no transform waits between its stages. The multiply has the same latency of
9 cycles. The update reads a bin every two cycles and writes its tap 11 cycles after the tap read.

.. table:: Frame schedule (cycles of frame n)

   ============================================  =================  ==================
   event                                         11 cycles/sample   10 cycles/sample
   ============================================  =================  ==================
   ``F(n)`` start, first read, last read         1, 3, 294          same
   ``F(n)`` last write                           303                same
   ``M(n)`` start, first read, last read         305, 307, 598      same
   ``M(n)`` last write                           607                same
   ``I(n)`` start, first read, last read         599, 601, 893      same
   ``I(n)`` last output write                    902                same
   last error of block ``n-1`` written           1,131              1,027
   ``E(n-1)`` first and last read                1,134, 1,425       1,030, 1,321
   ``U(n-1)`` start                              1,426              1,322
   ``U(n-1)`` last tap write                     1,949              1,845
   frame end                                     2,112              1,920
   ============================================  =================  ==================

.. table:: Schedule margins

   ==========================================  ======  ========  ======
   limit                                       budget  reached   slack
   ==========================================  ======  ========  ======
   ``F(n)`` to ``I(n)`` done                   990     902       88
   ``U(n-1)`` done, 11 cycles per sample       2,112   1,950     162
   ``U(n-1)`` done, 10 cycles per sample       1,920   1,846     74
   ``U(n)`` done after block ``n``'s last      4,400   4,064     336
   new sample
   ==========================================  ======  ========  ======

**Budget of the first three passes.** Output 0 of block ``n`` is released with the 100th sample
after the block's last one. At the minimum spacing of 10 cycles that sample arrives 1,000 cycles
after the last sample of the block. The last 10 of those cycles are held for the first output read
and the port registers, so ``F(n)``, ``M(n)`` and ``I(n)`` must finish within 990 cycles of the
frame start.

**Error transform and update.** The last error of block ``n-1`` belongs to output 191, which
leaves with the 99th sample of frame ``n``. Its error returns at most 32 cycles later and is
written in a service slot. ``E(n-1)`` and ``U(n-1)`` then take 819 cycles to the last tap write.

**LMS deadline.** ``U(n)`` runs in frame ``n+1`` and ends 2,112 + 1,950 + 2 = 4,064 cycles after
block ``n``'s last new sample at the nominal rate, counting the 2 cycles from that sample to the
frame start. The end of the frame is therefore the tighter limit.
``M(n+1)`` reads the taps before ``U(n)`` starts and ``M(n+2)`` after it has ended, so the taps
learned from block ``n`` are first used for block ``n+2``.

**Skipped update.** A forward transform is never delayed. When the last error of block ``n-1`` has
been written, the sequencer checks that ``E(n-1)`` and ``U(n-1)`` can end before the next frame
could start at the earliest. With ``R`` samples still missing to the end of the block being
received and ``i`` cycles since the last accepted sample, it starts them only if

.. math::

   828 + i \le 10R + 1

in which 828 is the 819 cycles of the two passes with margin. Otherwise it skips both whole and
sets the sticky status bit ``update_skipped``, and a frame that starts before ``E(n-1)`` has
started skips it too. Skips count only while ``adapt_en`` is set. The decision comes with about 89
samples still missing, so ``10R + 1`` is about 890 and nothing is skipped while samples keep the
minimum spacing and errors return in time.

**Service slot per port.** The slot counter counts from 0 after reset and in ``srst``. Bank port A
reads, and writes only for the input ring. It is reserved in cycles with slot count 7, in which the
block former's ring write wins and the output read goes to another bank or waits for the next slot.
Bank port B writes with a 16-bit mask and is reserved in cycles with slot count 0 for the error
writes. The engine presents reads when the slot count is not 7 and its writes exactly 9 cycles
later, so they never fall on slot count 0. The read latency to the shared read register is 4
cycles, and the ``eq_port`` fetches each word four outputs ahead. The ``bank_ram`` wrapper asserts
that its two ports never address the same word in one cycle while one of them writes.


Output latency
--------------

Output sample ``k`` of block ``n`` is released with sample number :math:`192(n+1) + 100 + k`, with
the fixed cycle offset given in the interface specification, section Port timing. It belongs to
input sample
:math:`192n + 1 + k`, at position ``64+k`` of block ``n``, so the latency is

.. math::

   192(n+1) + 100 + k - (192n + 1 + k) = 291 \text{ samples}

for every output, about 23.3 us at 12.5 Mbaud.

The plan estimated 287 samples, releasing output ``k`` with the 96th sample after the block. That
estimate assumed the average spacing of 11 cycles. Once a minimum spacing of 10 cycles between
samples was set, 96 samples could arrive in 960 cycles, too few for the forward, multiply, inverse
and copy passes. The release point moved to the 100th sample, which gives those passes 990 cycles
and the latency of 291 samples.

The output store is read once per word. The odd sample of a word waits in a register in the
``eq_port``, so an error write never meets a read of the same word.


Chip jarrah_chip
----------------

.. table:: Units of the chip

   ================  ========================================================================
   unit              function
   ================  ========================================================================
   ``rx_lane``       DDR capture flops beside the pads, deserializer and the write decision
                     for the lane's FIFO pair (one per lane)
   ``sample_fifo``   8 entries of 20 bits, Gray pointers through ``sync_2ff`` each way,
                     thresholds from the ring, sticky overflow (four)
   ``lane_reader``   pops a lane's FIFO pair together and drives its two partitions (two)
   ``xpic``          tentative slicers, two-tap XPIC per stream with LMS adaptation, final
                     slicers, errors and soft outputs (one per carrier)
   ``tx_formatter``  TXCLK divider, per-stream queues of two, output frames and the output
                     registers beside the pads
   ``ring_node``     the chip segment of the ring (thresholds, slicer and XPIC settings,
                     carrier resets, status)
   ``clock_ctrl``    reset synchronizers and the test clock muxes, each at its own clock's
                     entry
   ================  ========================================================================

Lane capture and FIFOs
~~~~~~~~~~~~~~~~~~~~~~

Each data pin and the frame pin has one rising-edge and one falling-edge capture flop beside its
pad. The deserializer runs on the rising edge of RXCLK and pairs each rising-edge beat with the
falling-edge beat after it. It aligns on RXFRAME, which the front end always sends on a rising
edge. A misplaced RXFRAME sets the sticky ``frame_error`` and the symbol in progress is lost.

After beat 7 the lane makes exactly one write decision for the symbol. Both 20-bit entries are
written if both FIFOs of the pair have room, and otherwise the symbol is dropped from both and
``fifo_overflow`` is set. The two FIFOs therefore always hold the same symbols, and H and V stay
paired through any overflow. ``almost_full`` is a sticky status bit that is set when a write brings
a FIFO's write-side level to ``fifo_af`` or above. It controls nothing else.

The write pointer reaches the core side through two core flops, and the read pointer reaches the
write side through two RXCLK flops. A symbol arrives every 4 RXCLK cycles (80 ns, 11 core cycles),
so with ``fifo_ae`` = 0 a FIFO holds one or two entries of its eight. The default almost-full
threshold of 6 therefore flags a backlog well before a symbol is lost.

Lane reader
~~~~~~~~~~~

The lane reader pops both FIFOs of its lane in the same cycle when both read-side levels were above
``fifo_ae`` in the cycle before and at least 10 core cycles have passed since its previous pop, counted
from the pop cycle. The comparison is registered, so a write is seen one cycle later; a pop lowers the
level before the next pop can come, so no FIFO is read below its threshold. It presents the two samples with ``smp_valid`` from a register to both partitions of the
carrier. While the core domain, its carrier's ``srst`` or its carrier reset is active, it pops
nothing.

The minimum interval of 10 cycles serves two limits. A partition writes each sample into its input
ring in a service slot, which comes once in eight cycles, and the output lane carries one sample
per stream every 10 core cycles. Samples popped closer together would be lost in the partition or
overflow the TX queues. When you lower ``fifo_ae`` the backlog above the new threshold drains at one
sample per 10 cycles against arrivals every 11, which is about one sample per 110 cycles.

XPIC
~~~~

The XPIC of a carrier acts on each valid pair, that is, ``eq_valid`` of its H and V partitions in
the same cycle. With ``qam`` from the ring, a slicer has :math:`L = 2^{qam+1}` levels per axis and
the spacing :math:`\delta = 128/L` (64, 32, 16 or 8). On a 10-bit component ``x`` it returns

.. math::

   \mathrm{slice}(x) = \mathrm{clamp}\left(\left((x \ggg \log_2 2\delta) \ll \log_2 2\delta\right)
   + \delta,\; -(128-\delta),\; 128-\delta\right)

From the equalized pair :math:`z_h, z_v` it forms the tentative decisions
:math:`d_h = \mathrm{slice}(z_h)` and :math:`d_v = \mathrm{slice}(z_v)`, and keeps the previous
pair's decisions :math:`d'_h, d'_v`. Each stream has two complex taps of 12-bit I and Q with the
value :math:`c/2^{10}`, applied to the partner's decisions:

.. math::

   s_h = \mathrm{sat}_{10}(z_h - \mathrm{rnd}(c_{0h} d_v + c_{1h} d'_v, 10)) \qquad
   s_v = \mathrm{sat}_{10}(z_v - \mathrm{rnd}(c_{0v} d_h + c_{1v} d'_h, 10))

The final decision is :math:`D = \mathrm{slice}(s)`, the error returned to the partition is
:math:`\mathrm{sat}_8(D - s)` and the soft output is :math:`\mathrm{sat}_8(s)` clamped to ±127.
With ``xstep`` not zero the taps adapt after every pair, all from that pair's values, with
:math:`k = 19 - xstep`:

.. math::

   c_{0h} \leftarrow \mathrm{sat}_{12}(c_{0h} - \mathrm{rnd}(err_h\,\overline{d_v}, k)) \qquad
   c_{1h} \leftarrow \mathrm{sat}_{12}(c_{1h} - \mathrm{rnd}(err_h\,\overline{d'_v}, k))

and likewise for :math:`c_{0v}, c_{1v}` with :math:`err_v, d_h, d'_h`. An ``xstep`` of 0 freezes
the taps. The carrier reset and RST_N clear the taps and the previous decisions.

The XPIC returns the errors 9 cycles after ``eq_valid``, well inside the 32 cycles that the
partitions allow, and hands the soft outputs to the output lane in the same cycle. The taps that a
pair updates are in place 13 and 14 cycles after its ``eq_valid``. The next pair comes at least 10
cycles later and forms its products 5 and 6 cycles after its own ``eq_valid``, so it always uses
the updated taps.

Output lane
~~~~~~~~~~~

``tx_div_clk`` is the core clock divided by two (68.75 MHz). A frame lasts five of its cycles and
holds a header with a frame counter and one new-sample flag per stream, then one word per stream.
Frames repeat at 13.75 MHz, faster than the 12.5 Mbaud symbol rate. Samples of a stream leave the
XPIC no closer than 10 core cycles, which is one frame, so a queue of two per stream never
overflows. A sample that finds its queue full is dropped and counted in
``tx_queue_overflow``.

The lane can also send training frames, with which the receiver deskews and checks its 16 data pins
before it takes data. While ``tx_pattern`` is set, every frame keeps the five-word rhythm and TXVALID
on its first word, but all five words carry a PRBS-15 sequence (x^15 + x^14 + 1) in place of the
header and the samples. The generator is a 15-flop register, ``prbs_q``, in ``tx_formatter`` on
``core_clk``. It steps 16 bits at each word and its word goes into the word register ``word_q``, so
both kinds of frame leave through the same output registers, their clock ``tx_div_clk`` and the TXCLK
inverter. The frame kind is chosen where the word index lives. At each header
word the setting is copied into ``pattern_q``, which is ``tx_pattern_on``, and the first training
frame after data frames restarts the generator from its seed. A switch in either direction therefore
falls on a frame start and never inside a frame.

Taking every sixteenth bit of a maximal-length sequence gives the same sequence again, shifted,
because 16 is a power of two and the period of 32,767 is odd. Each TXDATA pin therefore carries the
PRBS-15 sequence at its own phase, so a receiver can lock and check every pin alone. The interface
specification gives the bit order, the seed and the phases.

Training frames neither send ``frame_count`` nor advance it. ``frame_count_q`` is enabled at a header
only when ``pattern_request``, the kind of the frame that the header starts, is low. Data frames are
therefore numbered without a gap across training, and the first data frame after RST_N carries 0 also
when training frames come first. The partitions and XPICs keep running. The queue counts ``count_q`` are held at zero for the whole of a training frame,
from its header cycle on, so samples that reach the lane then are discarded without setting
``tx_queue_overflow``, and the first data frame after training carries no sample.


Configuration ring
------------------

RING_CLK shifts RING_DIN through the chip segment and the four partition segments to RING_DOUT. An
update edge copies every segment into its shadow registers and loads status into the shift
registers. The core domain takes a new configuration after the update toggle has crossed through
``sync_2ff``, and copies the shadows in the same step. Status crosses the other way as
quasi-static values that are sampled at the update edge. The shift registers have
no reset and the shadows are reset by RST_N only.

Ring map
~~~~~~~~

The ring is 320 bits long. In a transfer the first bit shifted in ends in bit 0 of ``u_stream3``
and the last in bit 31 of the chip segment.

.. table:: Segments in the chain

   =====  ================  ======  =================
   order  segment           length  image bits
   =====  ================  ======  =================
   1      chip              32      319 to 288
   2      ``u_stream1``     72      287 to 216
   3      ``u_stream0``     72      215 to 144
   4      ``u_stream2``     72      143 to 72
   5      ``u_stream3``     72      71 to 0
   =====  ================  ======  =================

.. table:: Chip segment

   =====  ===================  =================================================  =====
   bits   written field        status field                                       reset
   =====  ===================  =================================================  =====
   0      ``carrier_reset_a``  ``fifo_overflow_a`` (sticky)                       0
   1      ``carrier_reset_b``  ``fifo_overflow_b`` (sticky)                       0
   5:2    ``fifo_ae_a``        bit 2 ``almost_full_a``, bit 3 ``frame_error_a``,   0
                               bit 4 ``almost_full_b``, bit 5 ``frame_error_b``
                               (all sticky)
   9:6    ``fifo_af_a``        ``tx_queue_overflow[3:0]`` (sticky, per stream)    6
   13:10  ``fifo_ae_b``        bit 10 ``pair_mismatch_a``, bit 11                  0
                               ``pair_mismatch_b`` (sticky), bits 13:12 zero
   17:14  ``fifo_af_b``        zero                                               6
   19:18  ``qam_a``            zero                                               0
   21:20  ``qam_b``            zero                                               0
   25:22  ``xstep_a``          zero                                               0
   29:26  ``xstep_b``          zero                                               0
   30     ``status_clear``     zero                                               0
   31     ``tx_pattern``       ``tx_pattern_on``                                  0
   =====  ===================  =================================================  =====

.. table:: Partition segment

   =====  ==================  ====================================  =====
   bits   written field       status field                          reset
   =====  ==================  ====================================  =====
   0      ``adapt_en``        ``update_skipped`` (sticky)           0
   5:1    ``mu_shift``        zero                                  0
   6      ``status_clear``    ``tap_busy``                          0
   8:7    ``tap_cmd``         zero                                  0
   16:9   ``tap_bin``         ``block_count[7:0]`` (Gray code)      0
   40:17  ``tap_wr_i``        ``tap_rd_i``                          0
   64:41  ``tap_wr_q``        ``tap_rd_q``                          0
   71:65  zero                zero                                  0
   =====  ==================  ====================================  =====

The meaning of every field, the protocol and the point at which each setting takes effect are
given in the interface specification.


Test
----

TEST_MODE switches every clock domain to CORE_CLK through a clock mux at that clock's entry, and
bypasses every ``reset_sync`` so that RST_N controls reset directly. SCAN_EN shifts. The design has
eight scan chains. Chain ``c`` runs through segment ``c`` of the chip flops and then through chain
``c mod 2`` of the partition of stream ``c/2``. Lockup latches join segments on different clock
trees, and no chain ends on the first stage of a synchronizer. In test mode both clock ports of the
partition carry CORE_CLK, so a lockup latch only has to bridge the skew between two trees. Shift runs
at 25 MHz (40 ns) on the CORE_CLK pad.

In mode ``shift`` the constraints hold TEST_MODE high and leave SCAN_EN free. The capture paths
between clock domains (Gray pointers, FIFO data, ring shadows and the status crossing) are then
timed with the core clock on every tree and get hold repair like any other path. Each domain's tree
delays the core clock differently in capture, so these paths would race if they were left untimed.

In test mode each lane's odd-beat capture flops take the rising edge of their clock through a clock
mux beside the lane, so every flop of the chip shifts and captures on one edge, and inputs that the
tester holds until late in its cycle still reach those flops a full cycle ahead of capture. SCAN_OUT
is held low while SCAN_EN is low, so the 10 pF scan output pads stay quiet in functional operation.

Both flows stitch their chains after global placement. The partition splits its scan flops into two halves,
the first one flop shorter when the count is odd. Chain 0 takes the ``ring_clk`` flops in the order of a
Hilbert curve over the core, then a lockup latch on ``ring_clk``, then ``core_clk`` flops up to its half,
starting from whichever end of their curve lies nearer the last ring flop. Chain 1 takes the other
``core_clk`` flops.

The chip flow replaces every chip flop by its scan twin after the floorplan and balances its
segments against the partition chains. The segments are sized so that the longest chain, segment and
partition chain together, is as short as possible, and each keeps at least one chip flop, so that every
SCAN_IN pad drives a chip flop. The chip flops are ordered clock tree by clock tree along a Hilbert curve
over the core, with the trees from west to east and every other tree reversed, and each synchronizer's
first stage is stitched directly ahead of its second stage. The chains take the stretches of this order,
and each segment the direction, that give the shortest wires from pad to segment and from segment to
partition. A cut that would end a segment on a first stage moves by one flop, so a chain can be one
cycle shorter or longer than the others. A lockup latch on the tree before it joins each change of tree
and the end of each segment to its partition. The flow traces every chain from its pad and stops if a
chain misses its partition or its SCAN_OUT pad, ends on a first stage, or differs from the longest by
more than 1%.

The spare clusters are placed at the end of placement, after the chains are stitched, and their scan
flops, with every input tied, stay out of the chains. The chains of the layout are:

- partition chain 0: 140 ``ring_clk`` flops, a lockup latch and 1,730 ``core_clk`` flops
- partition chain 1: 1,870 ``core_clk`` flops
- chip: 2,848 scan flops in eight segments of 356 flops, each ahead of a partition chain, so every chain
  shifts in 2,226 cycles

The scan shift simulation holds the partition's chains at exactly these lengths and every chip chain
within one cycle of 2,226, since a cut that moves off a first stage changes a segment by one flop. It leaves out scan flops named ``spare_`` whose inputs are all tied, and reports
how many.


Normal operation
================

Start-up
--------

#. Hold RST_N low with CORE_CLK running for at least the minimum length given under Resets. RXCLK
   and RING_CLK need not run.
#. Release RST_N. Each clock domain leaves reset two rising edges of its own clock later, and the
   chip releases ``srst`` of all four partitions in one cycle, 4 core cycles after its own core
   reset.
#. Start RING_CLK at any time. No shifted bit is lost, because the shift registers have no reset.
#. Write the settings and the initial (MMSE) taps through the ring. A fill command sets all 256
   taps of a partition to one value, and single writes set one bin each. Tap content is undefined
   until loaded.
#. Start the lanes. Each partition releases its first output with sample 292. From then on a
   stream's word in the output frame carries a new sample in 10 frames of every 11 on average.

In steady state each partition runs one frame per block, the XPIC adapts on every valid pair when
``xstep`` is set, and the partitions update their taps once per block when ``adapt_en`` is set.
Status bits are sticky and are cleared with ``status_clear`` after they have been loaded into the
ring.


Special cases
=============

Resets
------

RST_N resets the whole chip. It is asserted asynchronously in every domain, and each domain leaves
reset through its own ``reset_sync`` (two flops, asynchronous assertion, release on the second
rising edge of its own clock). The ring shadows, the configuration copies in the core domain and the tap
command logic are reset by RST_N alone. No port accepts a transfer while the logic behind it is in
reset. The partitions ignore ``smp_valid`` and ``err_valid`` during ``srst``, a lane writes nothing
while its rxclk domain is in reset and a ring update changes nothing while the ring domain is in
reset.

.. table:: What each reset does

   ================  ==============================  ==============================  ======================================  ===============================
   reset             asserted by                     released                        clears                                  keeps
   ================  ==============================  ==============================  ======================================  ===============================
   core domain       RST_N                           2 core edges after RST_N rises  lane readers, FIFO read sides, XPICs,   nothing
                                                                                     TX queues and frame sequencing, TXCLK
                                                                                     divider, chip configuration and status
   ``srst``          the chip's core reset, or a     4 core cycles after the chip's  partition core logic (slot counter,     configuration copies, tap
                     carrier reset one core cycle    core domain, or one core cycle  block former, sequencer, engine,        command logic, taps,
                     later                           after the carrier reset bit     multiplier, update pass, output port,   ``update_skipped``
                                                     clears                          ``block_count``)
   rxclk domain      RST_N or the lane's carrier     2 rising RXCLK edges after      capture flops, deserializer, FIFO       nothing
                     reset                           both are inactive               write pointers and their read-pointer
                                                                                     synchronizers
   ring domain       RST_N                           2 RING_CLK edges after RST_N    shadows (to their reset values),        shift registers, which have
                                                     rises                           update toggle                           no reset
   TX domain         RST_N                           2 ``tx_div_clk`` edges after    TXDATA and TXVALID registers            the queues, which are in the
                                                     the divider starts                                                      core domain
   carrier           its bit in the chip segment     when a later update clears the  its lane's rxclk domain, its FIFO read  configuration, ring, taps, TX
                                                     bit                             pointers, its lane reader and XPIC,     queues, status and the other
                                                                                     both partitions through ``srst``        carrier
   ================  ==============================  ==============================  ======================================  ===============================

**One domain alone.** Because each domain leaves reset on its own clock, a domain whose clock has
not started stays in reset while the others run. A lane in reset writes nothing, so its reader
finds the FIFOs empty and waits, its partitions stay idle and the output frames carry no new
samples of its carrier. While the ring domain is in reset, updates are ignored and the core runs
on the reset configuration. The TX domain leaves reset about 4 core cycles after the core domain,
and the core side starts its first frame only when it sees the TX domain out of reset, so no frame
is lost before the pins and the first data frame carries frame count 0. The core domain leaves reset within 2 core
cycles, before a lane can complete its first symbol (80 ns).

**Carrier reset.** A carrier reset discards the symbols in its lane's FIFOs, the samples and
blocks that its partitions hold, the outputs not yet released, errors in flight, any pending error
transform and update, and the XPIC taps and previous decisions. It keeps the configuration, the
taps and the samples already in the TX queues, which still leave. Tap commands and ring updates
sent while the carrier is in reset take effect. An update pass that is running when the carrier
reset arrives stops and leaves the taps partly updated, so assert the carrier reset only when the
lane is idle and the last update has ended, or reload the taps after it.

Minimum lengths
~~~~~~~~~~~~~~~

**RST_N.** RST_N must be low for at least 30 ns. Every flop that it clears has an asynchronous reset, so
no clock has to run while it is low, and the handshakes between domains (Gray pointers and their
synchronizers, the update toggle and its synchronizer) are cleared on both sides at once. The
pulse only has to reach every reset pin at its full width. A flop's reset pin needs about 2.1 ns
at the slow corner for a 1.26 ns slew, and the pad and the reset tree shorten a pulse by their
rise-to-fall delay difference, below 1 ns, so 30 ns leaves a wide margin. The partitions' core
logic, which ``srst`` resets synchronously, gets its clock edges from ``srst`` itself, because
``srst`` stays high for at least 6 core cycles after RST_N rises.

**Partition reset.** ``srst`` is generated by the chip and lasts at least 6 core cycles after RST_N rises, 2 for the
core domain's synchronizer and 4 more. The partitions register it at their port and reset
synchronously, so they need 2 of those cycles.

**Carrier reset.** A carrier reset must last at least 8 core cycles. Its lane's write pointers return to 0 at
once, and the jump, which is not a Gray step, has to pass the two-flop synchronizer and settle in
the core domain before the read side leaves reset. The XPIC, the lane reader and the FIFO read side
act in the cycle of the bit, and the partitions one cycle later. The ring gives at least 12 core
cycles, because updates are at least 2 RING_CLK cycles (100 ns, 13.75 core cycles) apart and both
of them cross with the same synchronizer latency, give or take one core cycle. The rxclk domain leaves reset 2 rising RXCLK edges after the bit clears, and until then its FIFOs
read as empty.


FIFO thresholds and overflow
----------------------------

``fifo_ae`` (0 to 7) holds back a lane until both FIFOs hold more than that many symbols, which
adds ``fifo_ae`` samples of delay at the pins without changing the latency at the partition.
``fifo_af`` (1 to 8) sets the level at which ``almost_full`` is flagged. When you raise ``fifo_ae``
the reader waits until the backlog builds, and when you lower it the reader drains the backlog at
its minimum interval. Restore ``fifo_ae`` to 0 before a lane stops, or the last symbols stay in the
FIFOs.

An overflow drops a whole symbol from both FIFOs, so the partner partitions lose the same sample.
The blocks of both partitions then hold one sample fewer of the lane's stream, but H and V stay
paired.

Tap commands during traffic
---------------------------

The multiply and update passes always win the tap RAM. A ring tap command uses the RAM only while
neither of them runs, so a command taken during a pass completes after it. A fill needs 256 free
cycles. The longest busy stretch is an update pass of about 520 cycles, and more than 400 free
cycles follow it before the next multiply even at the minimum sample spacing, so a fill ends
within about 800 cycles of being taken. The interface specification, section Tap commands, gives
the limit that the host relies on. A write made while traffic runs takes effect for the first
multiply that reads the bin after the write, so change taps while the lane is idle when you need a
known block boundary.

Missing errors and pair checks
------------------------------

The XPIC processes pairs only. If one partition of a carrier released an output without its
partner, which the lockstep design never does, the lone output gets no error and no soft output,
and ``pair_mismatch`` is set. That output then stays in the output store as its own error.


Floorplan
=========

The four partitions sit in a two-by-two array around a center band that runs north to south. Each
partition is one hardened block placed in its own orientation so that its sample ports face its
lane's strip and its ``eq``, ``err``, clock, reset, ring and scan ports face the band.

::

                     north: TX pads, tx_formatter
     +-----------------------------------------------------+
     | W |  u_stream0 (R0)   | center |  u_stream2 (MY)   | E |
     | s |                   |  band  |                   | s |
     | t |---- channel ------|  xpic  |---- channel ------| t |
     | r |  u_stream1 (MX)   |        |  u_stream3 (R180) | r |
     | A |                   |        |                   | B |
     |        clock entry, ring, test and reset (south)        |
     +-----------------------------------------------------+
       CORE_CLK pad at the south-west corner

The west strip holds lane A's capture, FIFOs and reader beside its pads and the east strip mirrors
it for lane B. The XPICs sit in the center band, the ``tx_formatter`` along the north edge, and the
clock entry, reset and test logic and the chip's ring segment (``u_chip_config``) along the south
edge beside the ring pads. Partitions
route Metal1 to Metal5 and block those layers, so chip signals pass only through the channels and
the band. A plain channel between partitions is at most 40 um wide.

.. table:: Die size

   ==============================================================  ===============  ===============
   item                                                            across (um)      up (um)
   ==============================================================  ===============  ===============
   partition die, two                                              2 x 1,509.6      2 x 1,466.6
   lane strips, two                                                2 x 80
   center band (XPICs, about 132,000 um2 each)                     250
   channel between partitions                                                       40
   south band and north band                                                        83 + 90
   chip core                                                       3,429            3,149
   seal ring offset, bond pad and pad cell (70 + 70 + 180), twice  640              640
   core ring gap, twice                                            70               70
   die                                                             4,140            3,858.8
   ==============================================================  ===============  ===============

.. note::

   **Pending.** The chip floorplan was first laid out on a stand-in partition of 1,490 by 1,290 um,
   which gave a die of 4.1 by 3.5 mm. The figures above follow the partition outline as fixed and
   will be confirmed by the chip floorplan.

.. table:: Pads per side

   =====  ==============================================  ======  =======  =====
   side   signal pads                                     signal  supply   slots
   =====  ==============================================  ======  =======  =====
   west   RXCLK_A (middle), RXDATA_A[4:0], RXFRAME_A      7       6        13
   east   RXCLK_B (middle), RXDATA_B[4:0], RXFRAME_B      7       6        13
   north  TXCLK (middle), TXDATA[15:0], TXVALID            18      6        24
   south  CORE_CLK (first from the south-west corner),    24      6        30
          RST_N, ring, test and scan pads
   =====  ==============================================  ======  =======  =====

Every side has two core VDD/VSS pairs and one I/O supply pair. A pad is 80 um wide, so the south
side, the fullest, needs 2,400 um of the about 3,500 um between its corners.

Partition outline
-----------------

In the R0 copy the banks sit in two rows. ``u_bank0`` and ``u_bank1`` stand along the north edge
in R0, and ``u_bank2`` and ``u_bank3`` along the south edge in MX. The SRAM masters have every
signal pin on their bottom edge, so all four face the band between the rows. The butterfly sits in
the middle of the band, where its four bank paths are equal. ``u_taps`` sits at the band's east
end in R0, 40 um from the core edge, with the multiplier and update unit beside it.

The pins are on Metal3. The sample ports are on the west edge. On the east edge ``core_clk`` is in
the middle, the ``eq`` ports above it, the ``err`` ports below it and the reset, test, scan and
ring ports around it. The supply pins are TopMetal1 straps over the whole height. After mirroring,
the four ``core_clk`` pins sit on the two edges of the center band, symmetric about the die's
center line, so the H from the band is symmetric.

The core is sized for 52% utilization of the placed design, standard cells (with scan flops, hold
cells and clock buffers) and macros over the core. The first outline came from the first synthesis
with growth factors. It measured 48.1% on the placed design at ``FFT_WIDTH`` = 11, and the core was
resized from the measured figures.

.. table:: Partition core size

   ===========================================================  ===========
   term                                                         area (um2)
   ===========================================================  ===========
   standard cells placed, with scan flops and repair buffers    585,737
   (measured, 42,298 cells)
   clock tree, about 540 buffers                                6,000
   hold cells, 750 at 16.33 um2                                 12,247
   setup and hold repair after the tree, 3%                     17,600
   SRAMs (4 x 96,267 + 70,850)                                  455,916
   placed design                                                1,077,500
   core for 52%                                                 2,072,116
   first core, 1,500.00 x 1,379.70 um (365 rows)                2,069,550
   routed design of the first core (partition run 3)            1,125,008
   core for 52% of the routed design                            2,163,477
   core chosen, 1,500.00 x 1,459.08 um (386 rows)               2,188,620
   ===========================================================  ===========

Two banks side by side take 1,406 um, so they set the width of 1,500 um, and the height follows.
The first core measured 54.4% once routed: its clock tree came to 51,000 um2 of ``sg13g2_buf_16``
against the 6,000 planned, and trees of smaller buffers saved only about 1.3 points. The core therefore
grew by 21 rows to the routed design's size, and the partition's die is 1,509.60 by 1,466.64 um. About 750 hold cells sit on the SRAM inputs,
because the macros need about 1.0 ns of input hold at the slow corner and a register beside the
macro gives about 0.33 ns.


Clocking
========

.. table:: Clocks

   ==============  ==========================================  ==========  ==================================
   clock           source                                      period      relation
   ==============  ==========================================  ==========  ==================================
   ``core_clk``    pad CORE_CLK                                7.272 ns    setup uncertainty 0.22 ns, hold
                                                                           0.05 ns
   ``rxclk_a``,    pads RXCLK_A, RXCLK_B                       20 ns       asynchronous to everything
   ``rxclk_b``
   ``ring_clk``    pad RING_CLK                                50 ns       asynchronous
   ``tx_div_clk``  divide by two, defined at its clock mux     14.545 ns   synchronous to ``core_clk``
   ``txclk``       generated on the TXCLK pin                  14.545 ns   ``tx_div_clk`` inverted
   ==============  ==========================================  ==========  ==================================

Mode ``func`` has all of these clocks. Mode ``shift`` holds TEST_MODE high and clocks every domain
from CORE_CLK at 40 ns. At the partition level the clocks are ``core_clk`` and ``ring_clk`` on the
ports of those names.

Core clock
----------

The core clock enters at the south-west corner pad, runs a buffered trunk on Metal4 and Metal5 with
a non-default rule along the south edge to the center band and up the band, and splits into an H to
the four partition clock ports on the band's edges. The chip's own flops hang on the trunk and
the H near their logic.

.. table:: Core clock insertion at the slow corner

   ===================  ==========
   segment              budget
   ===================  ==========
   pad                  0.8 ns
   trunk                1.6 ns
   H                    0.6 ns
   partition tree       2.2 ns
   total                5.2 ns
   limit                6.0 ns
   margin               0.8 ns
   ===================  ==========

Skew across the die, partition flops and SRAMs included, must stay within 0.8 ns. It is shared as
0.35 ns inside a partition and 0.45 ns between the partitions' clock ports and the chip's own
flops. The partition share allows for the gated branches of the engine. The bank-to-multiplier
paths inside the partition and the sample and error buses between partition and chip pay for every
picosecond of skew, so both levels check their share with the flat skew script at both corners.

Every partition port is registered, so a path across the boundary runs from a register on one side
to a register on the other, measured against the mean clock arrival at the registers. The chip side
gets 4.5 ns of the period and the partition the rest.

.. table:: Partition port budgets

   ============================================  ==========  ====================  ============================
   ports                                         clock       chip side             partition side
   ============================================  ==========  ====================  ============================
   ``srst``, ``smp_*``, ``err_*``, ``scan_en``,  core_clk    4.5 ns max, 0.1 ns    7.272 - 0.22 - 4.5 = 2.55 ns
   ``scan_in[1]``                                            min
   ``eq_*``, ``scan_out[1]``                     core_clk    4.5 ns max, 0 min     2.55 ns
   ``ring_din``, ``ring_update``, ``ring_dout``  ring_clk    20 ns max             29.8 ns
   ``scan_in[0]``, ``scan_out[0]``               ring_clk    4.5 ns max            the rest of 50 ns (40 ns in
                                                                                   shift)
   ============================================  ==========  ====================  ============================

The SRAM clock-to-output is about 5.3 ns at the slow corner. Every bank and tap output therefore
goes straight into a register beside the macro, which leaves about 1.1 ns of the period after the
setup uncertainty, and the wire onward gets its own cycle. The SRAM clock pins may be advanced
against their registers within the partition's skew share.

RX lanes
--------

Each lane is center-aligned DDR at 50 MHz, so a bit lasts 10 ns and data is valid from 3.0 ns
before to 3.0 ns after each RXCLK edge at the pins. Both edges capture. The capture flops stand
beside the pads with matched routes. At both corners the arrival over the lane's six inputs may
spread at most 0.4 ns at the capture flops, and the forwarded clock's insertion is at most 2.5 ns.
Each lane's test mux stands beside its RXCLK pad in its strip, which keeps the functional clock
path short.

The spread is taken for each capture edge. Each data arrival is counted against its capture flop's
own clock arrival, and the spread is the latest minus the earliest of these arrivals over the six
inputs and both data transitions, because one beat can carry a rising and a falling input. The
input pad's falling output is 0.55 to 0.68 ns slower than its rising output at the slow corner
(0.25 to 0.42 ns at fast), and no route can make up for that. The spread is never smaller than this
rise-to-fall difference, so it exceeds 0.4 ns at the slow corner with this pad. The rise-to-fall
difference is reported beside the spread and carried in the capture margin.

A capture flop sees the data edge at the pad delay plus its short route, and the clock at its
insertion. With ``Dc`` the clock insertion and ``Dd`` the data arrival, both from the pins, the
margins are

.. math::

   m_{setup} = 3.0 - (D_d - D_c) - t_{setup} - \Delta_{rf} \qquad
   m_{hold} = 3.0 + (D_d - D_c) - t_{hold} - \Delta_{rf}

in ns, where :math:`\Delta_{rf}` is the rise-to-fall difference. The clock's tree adds delay that
the data routes do not have, so hold is the tighter side, and it is tightest at the fast corner.

TX window
---------

``TXDATA`` and ``TXVALID`` are launched by the rising edge of ``tx_div_clk`` from registers beside
their pads. TXCLK is that clock inverted by a cell placed among those registers as a leaf of the
same tree, so every data transition at the pins falls on TXCLK's falling edge. The 16 mA output
pads take about 4 ns into 10 pF at the slow corner, the same for clock and data. The ±1.5 ns window
is therefore spent only on the remaining mismatch of the inverter against the registers'
clock-to-output, the leaf skew and the routes to the pads.

Crossings
---------

.. table:: Clock-domain crossings

   ====================  =======================  ==================================================
   from, to              signals                  scheme
   ====================  =======================  ==================================================
   rxclk, core           FIFO write pointer       Gray code through ``sync_2ff``, data held in the
                                                  FIFO until the pointer passes
   core, rxclk           FIFO read pointer        Gray code through ``sync_2ff``
   ring, core            configuration            update toggle through ``sync_2ff`` qualifies the
                                                  shadow copy
   core, ring            status                   quasi-static, sampled at the update edge.
                                                  ``block_count`` is in Gray code, and
                                                  ``tap_rd`` settles before ``tap_busy`` clears
   rxclk, core           lane events (overflow,   toggles through ``sync_2ff``, one per event
                         almost full, frame
                         error)
   core, rxclk           ``fifo_af``              quasi-static through ``sync_2ff``, changed only
                                                  while the lane is idle
   core, rxclk           carrier reset            ``reset_sync`` in the rxclk domain
   core, ``tx_div_clk``  frame words              synchronous, timed as a divided clock. The word
                                                  register changes on the core edges that are also
                                                  ``tx_div_clk`` rising edges
   ``tx_div_clk``, core  TX domain out of reset   start flag sampled in the core domain
   ====================  =======================  ==================================================


Power
=====

TopMetal2 and TopMetal1 carry the chip's grid from the pad ring: a ring of 10 um lines on both layers and
strap pairs of 6 um lines, each pair 5.0 um apart, since the kit's rule TM2.bR asks 5.0 um beside a
TopMetal2 line wider than 5.0 um over a run of more than 50 um. A partition has Metal1 rails,
Metal5 straps over its SRAMs to reach their Metal4 supply pins and TopMetal1 straps that carry its
supply pins. The chip connects to those from TopMetal2. Static IR drop must stay within 3% per
rail, and because the drops of the two levels add, the limit is shared as 1.0% inside a partition
and 2.0% from the pads to the partition pins.


Size
====

The plan estimated 18,000 cells per partition and 12,000 of the chip's own. The first syntheses
came out well above that, and the planned size is corrected to them. Nothing is padded or cut to
reach a size.

.. table:: Size

   ==========================  ==============  ==============================================
   level                       plan            first synthesis
   ==========================  ==============  ==============================================
   ``fde_stream``, each        18,000 cells    35,587 logic cells at ``FFT_WIDTH`` = 11
   ``jarrah_chip``, own logic  12,000 cells    18,481 cells with 80 pads
   placed in all               84,000 cells,   about 161,000 cells before placement,
                               20 SRAMs        20 SRAMs
   ==========================  ==============  ==============================================

The transform's multipliers account for most of the partition's excess and the XPICs, at 6,901
cells each, for the chip's. Counts at the width that is built come from the run table.

The flow's own synthesis (hierarchical, slow library, ABC's area script, which maps for delay) gives
more cells than the trial synthesis above, which was flattened and mapped to the typical library.
At the flow's synthesis the partition has 37,708 cells besides its five SRAMs (run 4, 29ea09f) and
the chip's own logic 29,151 cells with its 80 pads (chip run 5, 0920ce5), of which each XPIC takes
11,279. Both counts include the buffers that synthesis leaves (2,216 and 1,757).


RTL freeze
==========

The RTL is frozen as of the first full pass to GDS (commit 55eeaf3, the RTL that the first run of
``make signoff`` built). A later change to ``rtl/`` needs a reason from a report, a review finding or a
failing test, given in its commit.

The partition's outline is held as a goal of its own. Its die is 1,509.60 by 1,466.64 um
(2,214,049 um2) and its core 1,500.00 by 1,459.08 um (2,188,620 um2). The first outline of 365 rows gave 52%
for the placed design of the size table above, but the first routed partition measured 54.4%, and a tree
of smaller buffers came only to 53.0%; the outline grew by 21 rows in 0ed297f, and the chip's core by
the same two heights.

Changes after the freeze:

.. list-table::
   :header-rows: 1

   * - commit
     - change
     - reason
   * - c1ef025
     - The bank selects of ``block_former``, ``eq_port`` and ``fft_engine`` are taken only with a write,
       a pop or a result under way.
     - The four-state simulation from power-up found the 16 bank enables and masks of each partition
       unknown after reset, and the chip's gate-level bench tripped its bank port assertion from an
       all-ones start. The logic is unchanged for known registers.
   * - 29ea09f
     - ``lane_reader`` registers its comparison of both FIFO levels with ``fifo_ae``; the pop decision
       uses the levels of the cycle before.
     - Sign-off found the FIFO read side 1.31 ns (chip run 2) and 1.76 ns (chip run) short at the slow
       corner, about 20 gates from the write pointer's synchronizer through the pop decision into the
       read pointer. Pops stay 10 cycles apart, so no FIFO is read below its threshold.
   * - 688b38b, e282685
     - ``tx_formatter`` sends training frames (PRBS-15 on TXDATA) while chip segment bit 31,
       ``tx_pattern``, is set, and status bit 31 reports ``tx_pattern_on``. The change is in the
       released RTL and is laid out with the chip.
     - A functional change. The output lane gets a known pattern, so that the receiver can deskew and
       check each data pin before it takes data.
   * - cc4c367, 7c4026c
     - ``frame_count_q`` in ``tx_formatter`` advances only at the header of a data frame (enable
       ``header`` and not ``pattern_request``). The change is in the released RTL and is laid out
       with the chip.
     - A functional change. Training frames advanced the count without sending it, so a receiver that
       checks ``frame_count`` for lost frames saw a gap of n + 1 after every stretch of n training
       frames.
   * - b7db355
     - ``eq_port`` raises ``errors_done`` once the queued writes up to and including the block's last
       error (output 191) are done, or that output is passed over, instead of when its error queue is
       empty. The status field ``block_count`` reads in Gray code, and ``tap_rd`` settles one core
       cycle before ``tap_busy`` clears. The partition is laid out again with these changes.
     - Errors of the next block that queued behind a block's last error held back the update
       decision, so the update was skipped when that error came back late within the 32 cycles that
       the port allows. The ring samples status asynchronously, and a field that changed in several
       bits at the update edge could read as neither its old nor its new value. The status
       assertions of ``fde_stream`` fire on the RTL before the change in 12 of 12 bench runs.
