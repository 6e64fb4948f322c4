==================================
Jarrah-FDE interface specification
==================================

Jarrah-FDE is seen through four groups of pads. Lane A enters on the west edge and lane B on the
east edge, each as a forwarded clock with a DDR bus from its ADC front end. The output lane leaves
on the north edge. The core clock, reset, configuration ring and test pads sit on the south edge.
Inside the chip the same equalizer partition, ``fde_stream``, is placed four times, and its ports
are specified here as well because the partition is verified and signed off on its own.

Every signal pad is a plain input or output through an IHP pad cell, ``sg13g2_IOPadIn`` for inputs
and ``sg13g2_IOPadOut16mA`` for outputs.


Chip pads
=========

.. table:: Pads of ``jarrah_chip``

   ===============  ===  =====  ==============  ===============================================
   pad              dir  width  clock           meaning
   ===============  ===  =====  ==============  ===============================================
   CORE_CLK         in   1      (clock)         core clock, 137.5 MHz, and the scan shift clock
   RST_N            in   1      asynchronous    chip reset, active low
   RXCLK_A          in   1      (clock)         lane A forwarded clock, 50 MHz
   RXDATA_A         in   5      RXCLK_A, DDR    lane A data beats
   RXFRAME_A        in   1      RXCLK_A, DDR    high on beat 0 of each lane A symbol
   RXCLK_B          in   1      (clock)         lane B forwarded clock, 50 MHz
   RXDATA_B         in   5      RXCLK_B, DDR    lane B data beats
   RXFRAME_B        in   1      RXCLK_B, DDR    high on beat 0 of each lane B symbol
   TXCLK            out  1      (clock)         output lane clock, CORE_CLK/2 (68.75 MHz)
   TXDATA           out  16     TXCLK           output lane words
   TXVALID          out  1      TXCLK           high on the header word of each frame
   RING_CLK         in   1      (clock)         ring clock, up to 20 MHz
   RING_DIN         in   1      RING_CLK        ring serial input
   RING_UPDATE      in   1      RING_CLK        high for one edge to update the ring
   RING_DOUT        out  1      RING_CLK        ring serial output
   TEST_MODE        in   1      static          clocks every domain from CORE_CLK
   SCAN_EN          in   1      CORE_CLK        shifts the scan chains
   SCAN_IN          in   8      CORE_CLK        scan chain inputs
   SCAN_OUT         out  8      CORE_CLK        scan chain outputs
   ===============  ===  =====  ==============  ===============================================

The RX clocks, the ring clock and the core clock are asynchronous to one another. Hold TEST_MODE and
SCAN_EN low in functional operation. SCAN_OUT is held low while SCAN_EN is low, so the scan outputs stay
quiet in functional operation and in the capture cycles of a scan test. In test mode the lanes capture
both beats on the rising edge of CORE_CLK.


Partition ports
===============

.. table:: Ports of ``fde_stream``

   ===============  ===  ==========  ============  ====================================================
   port             dir  width       clock         meaning
   ===============  ===  ==========  ============  ====================================================
   ``core_clk``     in   1           (clock)       core clock
   ``ring_clk``     in   1           (clock)       ring clock
   ``rst_n``        in   1           asynchronous  chip reset, active low
   ``srst``         in   1           core          core logic reset, active high
   ``test_mode``    in   1           static        test clocking and reset bypass
   ``scan_en``      in   1           core          scan shift
   ``scan_in``      in   2           core          scan chain inputs
   ``scan_out``     out  2           core          scan chain outputs
   ``smp_valid``    in   1           core          one-cycle pulse per input sample
   ``smp_i``,       in   10, 10      core          sample I and Q, two's complement
   ``smp_q``
   ``eq_valid``     out  1           core          one-cycle pulse per output sample
   ``eq_i``,        out  8, 8        core          equalized I and Q
   ``eq_q``
   ``err_valid``    in   1           core          one pulse per output sample, returning its error
   ``err_i``,       in   8, 8        core          error I and Q
   ``err_q``
   ``ring_din``     in   1           ring          ring serial input
   ``ring_update``  in   1           ring          ring update
   ``ring_dout``    out  1           ring          ring serial output
   ===============  ===  ==========  ============  ====================================================

Every port except ``ring_din`` and ``ring_update`` is registered at the boundary, so an input goes
into a flop first and an output comes from a flop. ``ring_din`` feeds the first flop of the
partition's ring segment and ``ring_update`` its load select directly, so a partition segment is
exactly 72 bits long and every segment updates on the same RING_CLK edge. ``srst`` resets the core logic only. The configuration copies, the tap command logic
and the ring are reset by ``rst_n`` alone.

Port timing
-----------

The sample, output and error ports follow these rules, counted in core cycles at the port.

* ``smp_valid`` pulses are at least 10 cycles apart (nominally 11). ``smp_i`` and ``smp_q`` are
  valid in the cycle of the pulse.
* Output sample ``k`` (0 to 191) of block ``n`` is released with ``eq_valid`` exactly 3 cycles
  after the ``smp_valid`` of sample number :math:`192(n+1) + 100 + k` arrives at the port, with
  samples counted from 1 after the end of ``srst``. ``eq_valid`` stays low until the first output
  of block 0, which goes with sample 292.
* Each ``eq_valid`` is answered by one ``err_valid`` at most 32 cycles later, in order. The
  partition writes each error over the oldest released output that has no error yet. An output
  without an error 34 cycles after its ``eq_valid`` is passed over. An output waits from its
  ``eq_valid`` until its ``err_valid`` arrives or it is passed over, and an ``err_valid`` while
  no output waits is ignored.
* During ``srst`` the partition ignores ``smp_valid`` and ``err_valid``, and holds ``eq_valid``
  low from the third cycle of ``srst`` on. An output due in its first two cycles is still
  released. A pulse in the first cycle after ``srst`` ends is accepted.

The two partitions of a carrier receive the same ``smp_valid`` and ``srst`` in the same cycle, so
they release their outputs in the same cycle.


Lane format and timing
======================

A lane symbol is eight beats of five bits on RXDATA, one beat per RXCLK edge, so a symbol lasts
four RXCLK cycles (80 ns). Beat 0 is captured on a rising edge of RXCLK and beat 1 on the following
falling edge.

.. table:: Beats of a lane symbol

   ====  ===========  ========
   beat  RXDATA[4:0]  RXFRAME
   ====  ===========  ========
   0     I_H[9:5]     1
   1     I_H[4:0]     0
   2     Q_H[9:5]     0
   3     Q_H[4:0]     0
   4     I_V[9:5]     0
   5     I_V[4:0]     0
   6     Q_V[9:5]     0
   7     Q_V[4:0]     0
   ====  ===========  ========

The samples are 10-bit two's complement. Data and frame are valid from 3.0 ns before to 3.0 ns
after each RXCLK edge at the pins, so they change only between 3.0 ns after one edge and 3.0 ns
before the next. A lane that has nothing to send holds RXFRAME low. The lane aligns on RXFRAME. A
RXFRAME on a falling edge aborts the symbol in progress, and a RXFRAME on a rising edge within a
symbol starts a new symbol there. Both set ``frame_error``, and the aborted symbol is not written.

A complete symbol is written as one entry into each FIFO of the lane's pair, ``{I[9:0], Q[9:0]}`` of
H into the H FIFO and of V into the V FIFO. Both entries are written, or neither when either FIFO is
full, and then the symbol is dropped and ``fifo_overflow`` is set.


Output lane format and timing
=============================

A frame is five TXCLK cycles, a header word followed by one word per stream.

.. table:: Words of an output frame

   ====  ===============================================  =======
   word  TXDATA[15:0]                                     TXVALID
   ====  ===============================================  =======
   0     ``{frame_count[11:0], new[3:0]}``                1
   1     stream 0 ``{I[7:0], Q[7:0]}``                    0
   2     stream 1 ``{I[7:0], Q[7:0]}``                    0
   3     stream 2 ``{I[7:0], Q[7:0]}``                    0
   4     stream 3 ``{I[7:0], Q[7:0]}``                    0
   ====  ===============================================  =======

Frames follow one another without a gap from the end of reset, whether or not there are samples to
send. ``new[s]`` is 1 when the word of stream ``s`` carries a new soft sample, and that word is zero
otherwise. ``frame_count`` numbers the data frames. It is 0 in the first data frame after reset and one
more in each data frame after that, modulo 4,096, so a receiver can count lost frames from it. Training
frames (next section) do not advance it. Soft samples are two's complement and lie within ±127. Each
stream has a queue of two samples in the core domain. A soft sample leaves in the first frame whose
header comes after the XPIC hands it over, 9 core cycles after its ``eq_valid``, so the two streams
of a carrier always carry their samples in the same frame. A sample that finds its queue full is
dropped and ``tx_queue_overflow`` of its stream is set.

Every transition of TXDATA and TXVALID falls within ±1.5 ns of TXCLK's falling edge at the pins
with 10 pF loads. A receiver that samples on TXCLK's rising edge therefore sees data stable for at
least 7.27 - 1.5 = 5.77 ns before and after that edge. TXCLK runs whenever the core clock is out
of reset.


Training frames
---------------

Training frames let a receiver deskew and check each TXDATA pin before it takes data. While
``tx_pattern`` (bit 31 of the chip segment) is set, every frame is a training frame. It keeps the
five-word rhythm and TXVALID on word 0 only, and all five words carry a PRBS-15 sequence in place of
the header and the samples.

.. table:: Words of a training frame

   ====  ========================================  =======
   word  TXDATA[15:0]                              TXVALID
   ====  ========================================  =======
   0     next 16 bits of the PRBS-15 sequence      1
   1-4   next 16 bits of the PRBS-15 sequence      0
   ====  ========================================  =======

The sequence has the polynomial x^15 + x^14 + 1 and a period of 32,767 bits. It is generated by a
15-bit register ``s`` that starts from the seed 0x7FFF (all ones) at the first training frame after
data frames or after RST_N. Each bit is ``s[14] XOR s[13]``, and it is shifted in at the bottom
(``s <= {s[13:0], bit}``). A word takes 16 bits, the first one on TXDATA[15] and the last on
TXDATA[0], and training frames that follow one another continue the sequence. The first training
frame therefore carries these words.

.. table:: First training frame

   ====  ============
   word  TXDATA
   ====  ============
   0     0x0002
   1     0x000C
   2     0x0028
   3     0x00F0
   4     0x0220
   ====  ============

The next frame starts with 0x0CC0. Word ``k`` of a stretch of training frames, counted from 0 at the
header of the first one, carries bits :math:`16k` to :math:`16k+15` of the sequence, so TXDATA[i]
carries bit :math:`16k + 15 - i`. Because 16 is a power of two and the period is odd, each pin on
its own carries the same sequence (each bit is the XOR of the pin's bits 14 and 15 words before),
at its own phase. TXDATA[i] in word ``k`` equals TXDATA[i+1] in word ``k + 2048``, so each pin runs
2,048 bits ahead of the pin above it. A receiver can therefore lock a PRBS-15 checker on each pin
alone and find the skew between pins from their phases.

The setting is taken by the core domain 3 to 4 core cycles after the update edge that writes it
(section Protocol). The next frame that starts is of the new kind. A switch in either direction
therefore falls on a frame start, and never inside a frame, at most 14 core cycles (102 ns) after
the update edge.

* Training frames neither send ``frame_count`` nor advance it. The first data frame after any number
  of training frames carries the last data frame's count plus one, modulo 4,096, so data frames are
  numbered without a gap across training. A stretch of training frames that starts after data frame
  4,095 is followed by data frame 0. The first data frame after RST_N carries 0 whether or not training
  frames come first, which they do when the core domain takes a ``tx_pattern`` of 1 before the TX domain
  leaves reset.
* The partitions and XPICs keep running. Samples that are still queued when the first training frame
  starts, and samples that reach the lane while training frames are sent, are discarded without
  setting ``tx_queue_overflow``. The queues are empty at the first data frame, so its ``new[3:0]`` is
  0, and the samples that arrive from its start on are sent as usual.
* ``tx_pattern_on`` (status bit 31) is 1 from the start of the first training frame to the start of
  the first data frame. It is not sticky.
* Every transfer writes bit 31. Keep it set in every image for as long as training is wanted,
  including transfers that assert a carrier reset or ``status_clear``.

Status is loaded at the update edge, before the setting of the same update acts, and is shifted out
in the next transfer. With whole transfers, which are 321 RING_CLK cycles apart, you read the
following.

.. table:: ``tx_pattern_on`` as the host reads it

   ==========================================  ===============================================
   status loaded by                            ``tx_pattern_on``
   ==========================================  ===============================================
   the update that sets or clears              the old value
   ``tx_pattern``
   the next update                             the new value, so the host sees it in the
                                               second transfer after the one that wrote it
   an update after RST_N                       0 until a transfer sets ``tx_pattern`` again
   ==========================================  ===============================================

An update that comes up to 15 core cycles after the one that changed ``tx_pattern``, which only an
update without a whole image can do, loads either value. ``status_clear`` and a carrier reset do
not change ``tx_pattern_on``.


Configuration ring
==================

The ring is a shift register of 320 bits, the chip segment of 32 bits followed by four partition
segments of 72 bits in the order ``u_stream1``, ``u_stream0``, ``u_stream2``, ``u_stream3``. The
bit positions of every field and the reset values are given in the ring map of the Jarrah-FDE
specification.

Protocol
--------

RING_DIN and RING_UPDATE are sampled on the rising edge of RING_CLK. The host drives them at most
20 ns after a rising edge. RING_DOUT changes after a rising edge and is valid 20 ns before the
next.

* **Shift.** On a rising edge with RING_UPDATE low every segment shifts one bit toward RING_DOUT
  (``sr <= {din, sr[N-1:1]}``). The least significant bit leaves a segment first, and RING_DOUT
  comes from a flop.
* **Update.** On a rising edge with RING_UPDATE high every segment copies its shift register into
  its shadow registers and loads its status into the shift register in place of shifting.
* **Transfer.** To write the ring you shift 320 bits, the bit for bit 0 of ``u_stream3`` first and
  the bit for bit 31 of the chip segment last, and then give one update edge. A transfer takes 321
  RING_CLK cycles, 16.05 us at 20 MHz.
* **Read.** The bits that leave on RING_DOUT during a transfer are the status loaded at the
  previous update. Bit ``i`` of the 320-bit image is seen on RING_DOUT before the ``i``-th shift
  edge of the transfer.
* **Spacing.** Leave at least 2 RING_CLK cycles between update edges, and let CORE_CLK give at least
  5 rising edges after an update edge, with RST_N high, before the next one. An update edge that comes
  sooner, for example while CORE_CLK stands, is merged with the one before it: the core domain copies
  the later image once or not at all, and a tap command in the earlier image is lost.
* **Whole images only.** Shift a full 320-bit image before every update. An update without it
  would copy the status that the previous update loaded into the configuration.

The core domain takes the new configuration 3 to 4 core cycles after the update edge, when the
update toggle has crossed through its synchronizer. An update edge that comes while CORE_CLK stands
finds the toggle settled when CORE_CLK starts, so every segment takes that configuration on the same
core edge; one that comes while the core domain is still in reset because CORE_CLK has not started
since RST_N rose is taken in the same way once the domain has left reset, and every partition leaves
it on the same core edge (Jarrah-FDE specification, section Resets). The shift registers have no
reset, so RING_CLK may start at any time after RST_N, and the first transfer reads undefined status.
While the ring domain is in reset an update edge changes nothing.

Chip segment fields
-------------------

.. table:: Chip segment, written fields

   ===================================  =====  ====================================================
   field                                width  meaning
   ===================================  =====  ====================================================
   ``carrier_reset_a``, ``_b``          1      holds the carrier in reset while set
   ``fifo_ae_a``, ``_b``                4      almost-empty threshold. The reader pops when both
                                               FIFOs hold more entries than this (0 to 7).
                                               Values of 8 and above stop the lane
   ``fifo_af_a``, ``_b``                4      almost-full threshold. A write that brings a FIFO to
                                               this level or above sets ``almost_full`` (1 to 8).
                                               0 flags every write and values above 8 none
   ``qam_a``, ``_b``                    2      slicer constellation (0 QPSK, 1 16-QAM, 2 64-QAM,
                                               3 256-QAM)
   ``xstep_a``, ``_b``                  4      XPIC adaptation step. 0 freezes the XPIC taps
   ``status_clear``                     1      clears the sticky status bits after this update has
                                               loaded them
   ``tx_pattern``                       1      sends training frames on the output lane while set
                                               (0 after RST_N)
   ===================================  =====  ====================================================

.. table:: Chip segment, status fields

   ===================================  ================================================
   field                                set when
   ===================================  ================================================
   ``fifo_overflow_a``, ``_b``          the lane dropped a symbol (sticky)
   ``almost_full_a``, ``_b``            a write reached ``fifo_af`` (sticky)
   ``frame_error_a``, ``_b``            RXFRAME came at a beat other than 0 (sticky)
   ``tx_queue_overflow[3:0]``           a stream's TX queue dropped a sample (sticky)
   ``pair_mismatch_a``, ``_b``          one partner released an output without the other
                                        (sticky). The lone output gets no error and no
                                        soft output
   ``tx_pattern_on``                    the output lane sends training frames (not
                                        sticky)
   ===================================  ================================================

Partition segment fields
------------------------

.. table:: Partition segment, written fields

   =====================  =====  ==================================================================
   field                  width  meaning
   =====================  =====  ==================================================================
   ``adapt_en``           1      runs the error transform and the tap update once per block
   ``mu_shift``           5      LMS step as a right shift (0 to 31)
   ``status_clear``       1      clears ``update_skipped`` after this update has loaded it
   ``tap_cmd``            2      tap command taken at this update (0 none, 1 write, 2 read, 3 fill)
   ``tap_bin``            8      bin of a write or read
   ``tap_wr_i``           24     I of the tap to write or fill, value ``T/2^20``
   ``tap_wr_q``           24     Q of the tap to write or fill
   =====================  =====  ==================================================================

.. table:: Partition segment, status fields

   =====================  ===================================================================
   field                  meaning
   =====================  ===================================================================
   ``update_skipped``     an error transform and update did not fit and were skipped (sticky,
                          cleared by ``status_clear`` and RST_N only)
   ``tap_busy``           a tap command is in progress
   ``block_count[7:0]``   frames started since the end of ``srst``, wrapping, as the Gray code
                          ``n XOR (n >> 1)`` of the count ``n``. You convert it back to binary
   ``tap_rd_i``           I of the tap read by the last read command, valid once ``tap_busy``
                          reads 0
   ``tap_rd_q``           Q of the tap read by the last read command, valid once ``tap_busy``
                          reads 0
   =====================  ===================================================================

Status fields are sampled at the update edge as quasi-static values, so a field that changes
within a few core cycles of that edge can show its old or its new value. To keep this true of the
wider fields, ``block_count`` changes in one bit per frame (Gray code) and ``tap_rd`` settles at
least one core cycle before ``tap_busy`` clears. While ``tap_busy`` reads 1, the bits of ``tap_rd``
may be in transition. ``status_clear`` acts when the configuration is taken. A sticky event in the
cycle of the clear is kept, but one between the update edge and the clear, up to 6 core cycles, is
cleared without being reported. Sticky bits are cleared only by ``status_clear`` and RST_N. The
events of a lane are not recorded while its carrier is in reset.

When settings take effect
-------------------------

.. table:: Effect of a new setting

   =============================  ===============================================================
   setting                        takes effect
   =============================  ===============================================================
   ``carrier_reset``              in the cycle in which the configuration is taken for the FIFO
                                  read sides, the lane reader and the XPIC, one cycle later for
                                  both partitions, and at once for the lane's rxclk domain, which
                                  leaves reset 2 rising RXCLK edges after the bit is cleared. A
                                  symbol whose beat 0 comes on a later rising edge is received
   ``fifo_ae``                    at the reader's pop decision two cycles later
   ``fifo_af``                    2 rising RXCLK edges after the configuration is taken. It
                                  crosses as a quasi-static value, so change it only while the
                                  lane is idle
   ``qam``, ``xstep``             in the next cycle for every stage of the XPIC pipeline. A pair
                                  that is in the pipeline (14 cycles) at that moment can use
                                  both values, so change them while the carrier is idle when
                                  exact results matter
   ``adapt_en``                   sampled when the last error of a block has been written, which
                                  decides whether that block's error transform and update run
   ``mu_shift``                   sampled when an update pass starts, and kept for the pass
   ``tap_cmd``                    taken when the configuration is taken
   ``tx_pattern``                 at the first frame start after the configuration is taken
   =============================  ===============================================================


Tap commands
============

A partition takes a tap command when it takes a configuration whose ``tap_cmd`` is not zero. Every
update with a non-zero ``tap_cmd`` starts a command, so the host clears ``tap_cmd`` in the next
transfer unless it wants the command again. Tap bin ``k`` lives at tap RAM address
``digitrev4(k)``, which the command computes itself.

.. table:: Tap commands

   ===  =======  ====================================================================
   cmd  name     action
   ===  =======  ====================================================================
   0    none     nothing
   1    write    writes ``(tap_wr_i, tap_wr_q)`` to bin ``tap_bin``
   2    read     reads bin ``tap_bin`` into ``tap_rd_i`` and ``tap_rd_q``
   3    fill     writes ``(tap_wr_i, tap_wr_q)`` to all 256 bins, in the order of their tap
                 RAM addresses
   ===  =======  ====================================================================

A command completes within 2,400 core cycles (17.5 us) of being taken, and ``tap_busy`` is set
until it does. A read therefore takes three transfers. The first carries the read command. The
second, sent after the command has completed, loads ``tap_rd`` into the status at its update, and
the third shifts it out. You can poll ``tap_busy`` with transfers that carry ``tap_cmd`` = 0.
The status loaded by the update that carries a command still shows ``tap_busy`` and ``tap_rd`` as
they were before the command. Commands are served during ``srst`` and during a carrier reset, when
the engine is idle. Tap content is undefined after power-up and after RST_N until it is loaded.


Where requests meet
===================

.. table:: Outcomes of meeting requests

   ===========================  ==============================  ================================================
   resource                     requests                        outcome
   ===========================  ==============================  ================================================
   tap RAM                      tap command against the         the multiply and update passes win. A command
                                multiply and update passes      uses the tap RAM only while neither runs, so
                                                                one taken during a pass completes after it,
                                                                within the 2,400 cycles above
   tap command logic            new command while one is busy   the new command replaces the busy one, whose
                                                                remaining work is not done. The host waits
                                                                for ``tap_busy`` to clear
   configuration                ring update against the core's  the new value takes effect at the point
                                use of a setting                given in the effect table
   output store word            error write against output      never the same word. Each word is read once,
                                read                            the odd sample waits in a register, and an
                                                                error is written only after its word has
                                                                been read
   bank ports                   engine against block former,    the block former, output reads and error
                                output reads and errors         writes use the service slot, one cycle in
                                                                eight on each port
   FIFO pair                    symbol write while a FIFO is    neither FIFO is written, the symbol is
                                full                            dropped and ``fifo_overflow`` is set
   FIFO pair                    pop while a FIFO holds no more  the reader waits. Both FIFOs are always
                                than ``fifo_ae``                popped together
   TX queue                     sample while the queue holds    the new sample is dropped and
                                two                             ``tx_queue_overflow`` is set
   carrier                      carrier reset against traffic   lost are the lane's FIFO contents, the symbol
                                                                being received, the partitions' samples,
                                                                blocks and outputs not yet released, errors
                                                                in flight, pending error transforms and
                                                                updates, and the XPIC taps and decisions.
                                                                Kept are the configuration, the ring, the
                                                                taps, the TX queues and the other carrier
   ring                         update against a status change  the status is sampled at the update edge and
                                                                either value can appear
   sticky status bit            event against ``status_clear``  the event is kept if it falls in the cycle of
                                                                the clear, and lost if it falls between the
                                                                update edge and the clear
   partition ports              transfer during ``srst``        ignored, and accepted from the first cycle
                                                                after ``srst`` ends
   output lane frame            ``tx_pattern`` change against   the frame ends as it started, and the next
                                a frame in progress             frame is of the new kind
   output lane frame            ``tx_pattern`` set, then        one or two training frames, because updates
                                cleared at the minimum update   at least 2 RING_CLK cycles (13.75 core cycles)
                                spacing                         apart reach the core domain more than one
                                                                frame (10 core cycles) apart
   TX queue                     sample during training frames   the sample is discarded and
                                                                ``tx_queue_overflow`` is not set
   ``tx_pattern``               RST_N during training           cleared. TXVALID and TXDATA are low during
                                                                the reset, and data frames follow from
                                                                ``frame_count`` 0 until a transfer sets it
   ``tx_pattern``               carrier reset during training   kept when the image keeps bit 31 set, and the
                                                                training frames go on
   sticky status bit            ``status_clear`` during         the sticky bits are cleared and
                                training                        ``tx_pattern_on`` stays 1
   ===========================  ==============================  ================================================

The order of two requests that this table does not list is free, because they use different
resources.


Reset at the pins
=================

RST_N is asynchronous and active low. Its minimum length and what each reset clears are given in
the Jarrah-FDE specification, section Resets. While any part of the chip is in reset the pins
behave as follows.

.. table:: Pins in reset

   ===================  =============================================================================
   pins                 in reset
   ===================  =============================================================================
   RXDATA, RXFRAME      ignored while the lane's rxclk domain is in reset. A symbol that starts while
                        the reset releases may be dropped whole, and the next one is received
   TXDATA, TXVALID      TXVALID low and TXDATA zero while the TX domain is in reset. The first frame
                        after it carries ``frame_count`` 0, or is a training frame when the core
                        domain has taken a ``tx_pattern`` of 1 by then (for example from an update
                        while CORE_CLK stood after RST_N), and the first data frame then carries 0
   RING_DIN, RING_DOUT  shifting goes on, because the shift registers have no reset
   RING_UPDATE          ignored while the ring domain is in reset
   ===================  =============================================================================
