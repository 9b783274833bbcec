.. ------------------------------------------------------------------
.. interface.rst    Hooghly-WFC ports, registers and timing rules
.. ------------------------------------------------------------------

===================================
Hooghly-WFC interface specification
===================================

1. Conventions
==============

Every port is active high unless its name ends in ``_n`` or is ``presetn``.
A cycle is a ``clk`` cycle unless the ``pclk`` domain is named. All
inputs are sampled on the rising edge of their clock. Functions, the event
format and the clocking are specified in the plan (``doc/plan.rst``).

2. Top ports
============

The top ``wfc_top`` has the ports below. Budgets apply in mode ``func`` and
count from the mean clock arrival at the registers.

.. table:: wfc_top ports

   ==================  ====  =====  ======  =====  ==========================================
   Port                Dir   Width  Clock   Edge   Function
   ==================  ====  =====  ======  =====  ==========================================
   clk                 in    1      -       east   main clock, 9.71 ns
   rst_n               in    1      -       east   clk-domain reset, asynchronous assert
   pclk                in    1      -       east   APB clock, 40 ns
   presetn             in    1      -       east   pclk-domain reset, asynchronous assert
   adc_sample          in    192    clk     south  channel c in bits 12c+11:12c
   adc_cell            in    160    clk     south  channel c in bits 10c+9:10c
   adc_valid           in    16     clk     south  bit c for channel c
   evt_start           in    1      clk     east   event start, taken when evt_ready is high
   evt_roi_start       in    10     clk     east   first cell of the ROI
   evt_roi_len         in    11     clk     east   ROI length in samples
   evt_ready           out   1      clk     east   an event start can be taken
   m_axis_tdata        out   64     clk     east   stream data
   m_axis_tvalid       out   1      clk     east   stream valid
   m_axis_tlast        out   1      clk     east   last word of an event
   m_axis_tready       in    1      clk     east   stream ready
   trig_in_data        in    96     clk     south  pass-through entry
   trig_in_valid       in    1      clk     south  pass-through entry valid
   trig_out_data       out   96     clk     north  pass-through exit, two cycles later
   trig_out_valid      out   1      clk     north  pass-through exit valid
   apb_psel            in    1      pclk    east   APB3 select
   apb_penable         in    1      pclk    east   APB3 enable
   apb_pwrite          in    1      pclk    east   APB3 write
   apb_paddr           in    12     pclk    east   byte address
   apb_pwdata          in    32     pclk    east   write data
   apb_prdata          out   32     pclk    east   read data
   apb_pready          out   1      pclk    east   transfer done
   apb_pslverr         out   1      pclk    east   transfer error
   scan_en             in    1      -       east   scan shift enable
   scan_mode           in    1      -       east   scan mode (reset bypass)
   scan_in             in    19     -       east   scan chain inputs
   scan_out            out   19     -       east   scan chain outputs
   ==================  ====  =====  ======  =====  ==========================================

The scan chains are numbered as below.

.. table:: Scan chains of the top

   ======  =======================================
   Bits    Chain
   ======  =======================================
   4q+i    partition u_quadq, its chain i (0 to 3)
   16, 17  top clk chains
   18      top pclk chain
   ======  =======================================

The pass-through shows on ``trig_out_data`` and ``trig_out_valid`` exactly
what was on ``trig_in_data`` and ``trig_in_valid`` two ``clk`` cycles
earlier, in every cycle, whether or not the valid is high. Only
``trig_out_valid`` differs: a valid sampled while the clk domain is in
reset (``rst_n`` low and the two cycles of its synchronizer after it rises)
is dropped (plan, section 4.4).

The port budgets are given below. The input budgets are the largest external
delays, and output budgets the time that the outside needs after the port.

.. table:: Port budgets (ns)

   ==========================  =========  ==========
   Ports                       Input      Output
   ==========================  =========  ==========
   adc_*                       4.4        -
   evt_start, evt_roi_*        3.9        -
   evt_ready                   -          3.9
   m_axis_tready               3.9        -
   m_axis_t* (outputs)         -          3.9
   trig_in_*                   5.3        -
   trig_out_*                  -          5.3
   apb_* (pclk)                16.0       16.0
   ==========================  =========  ==========

3. Event start and ADC timing
=============================

An event start is taken in a cycle in which ``evt_start`` and ``evt_ready``
are both high. ``evt_roi_start`` and ``evt_roi_len`` are sampled in that
cycle. The ADC sends the samples of an event only after its start was taken,
and the first of them no earlier than two cycles later. A sample may be sent
in any later cycle, with gaps in ``adc_valid``, and each channel is
independent. On every channel the first sample comes within 250 cycles after
the start was taken, and each later sample of the event within 250 cycles
after the one before. A channel may send fewer samples than the ROI length,
or none, and samples with other cell indices. The bounds apply to the
samples that are sent. No channel sends more samples of an event than the
ROI length. The block relies on this bound after a reset and after
a timeout (plan, sections 3.1 and 4.1). A sample whose cell index is not the next one expected is
dropped and counted (plan, section 3.1).

4. Stream
=========

The stream follows AXI4-Stream. A word is transferred in a cycle in which
``m_axis_tvalid`` and ``m_axis_tready`` are both high. Once
``m_axis_tvalid`` is high, it stays high and ``m_axis_tdata`` and
``m_axis_tlast`` hold until the word is transferred. The words of one event
are sent in order, and events are sent in the order of their starts.

5. APB registers
================

The APB port follows APB3. A transfer has one setup cycle and one or more
access cycles, and ends in the access cycle with ``apb_pready`` high.
Registers of the pclk domain answer in the first access cycle or, when the
setup cycle fell in the pclk domain's reset, at the first ``pclk`` edge after
its synchronized reset has ended. Registers of the clk domain are reached
through the handshake and answer within 8 ``pclk`` cycles at the rated
clocks, and within 12 in the first access after a ``presetn`` that cut a
clk-domain access. Addresses are byte addresses of 32-bit registers.

.. table:: Register map

   =======  ===========  ====  ======  ========================================
   Address  Name         Type  Domain  Content
   =======  ===========  ====  ======  ========================================
   0x000    ID           RO    pclk    0x5746_4302
   0x004    CTRL         RW    clk     bit 0 LOAD_MODE
   0x008    STATUS       RO    clk     bit 0 LOAD_ACTIVE, bit 1 EVT_READY
   0x00C    CODER        RW    clk     bits 3:0 gamma0, 7:4 K, 11:8 gamma*,
                                       17:12 Umax
   0x010    EVT_COUNT    RO    clk     bits 15:0 events taken since rst_n
   0x014    TRUNC_COUNT  RO    clk     bits 15:0 channels cut since rst_n
   0x020    DROP_Q0      RO    clk     bits 15:0 samples dropped by u_quad0
   0x024    DROP_Q1      RO    clk     the same for u_quad1
   0x028    DROP_Q2      RO    clk     the same for u_quad2
   0x02C    DROP_Q3      RO    clk     the same for u_quad3
   0x030    CAL_ADDR     RW    pclk    bits 13:10 channel, 9:0 cell
   0x034    CAL_DATA     RW    clk     calibration word at CAL_ADDR
   0x100    TAP_A[k]     RW    clk     at 0x100 + 4k, bits 11:0 signed a[k]
   0x140    TAP_B[k]     RW    clk     at 0x140 + 4k, bits 11:0 signed b[k]
   =======  ===========  ====  ======  ========================================

The low byte of ID is the block revision: 1 in release 1.0, 2 from the
functional ECO E1 on (plan, section 5.1). Unused bits read as 0, and unused
bits of a write are ignored. TAP_A and
TAP_B read back as 12 bits with bits 31:12 at 0. ``apb_prdata`` is 0 in a
transfer that ends with ``apb_pslverr``. The reset
values are 0, except ID, CTRL, whose LOAD_MODE is 1 after ``rst_n``
(0x0000_0001), CODER, whose reset value sets gamma0 = 1, K = 3,
gamma* = 5 and Umax = 18 (0x0001_2531), and CAL_DATA, which reads the SRAM and
has no reset value. The counters wrap.

5.1 Access rules
----------------

- An access to a clk-domain register whose setup cycle ends while the pclk
  side does not see the clk domain out of reset ends in its first access cycle
  with ``apb_pslverr`` and has no effect. The pclk side sees the clk domain
  in reset from the third or fourth ``pclk`` edge after ``rst_n`` falls, and
  out of reset again from the fifth or sixth ``pclk`` edge after the clk
  domain's synchronized reset has ended. An access in the first ``pclk``
  cycle after ``rst_n`` rises therefore ends with ``apb_pslverr``.
  ``presetn`` does not change what the pclk side sees of the clk domain, so
  after ``presetn`` alone a clk-domain access completes normally.
- A write to CODER, TAP_A, TAP_B or CAL_DATA, and a read of CAL_DATA, while
  ``STATUS.LOAD_ACTIVE`` is 0 ends with ``apb_pslverr`` and has no effect.
- A CODER write with a field outside its range (plan, section 3.6) ends with
  ``apb_pslverr`` and has no effect.
- A write to a read-only register, and any access to an address not in the
  table (TAP_A and TAP_B hold ``FIT_TAPS`` entries each, and an address with
  bits 1:0 not 0 is not in the table), ends in its first access cycle with
  ``apb_pslverr`` and has no effect.
- Every CAL_DATA access that ends without ``apb_pslverr`` increments
  CAL_ADDR by one, from cell 1023 of a channel to cell 0 of the next, and from
  channel 15 to channel 0.
- CODER, TAP_A and TAP_B writes go to all four partitions, and the access
  ends once all four have answered. Reads of them come from ``u_quad0``.
  CAL_DATA accesses and DROP reads go to the addressed partition only.
- If the clk domain enters reset while a clk-domain access waits, the access
  ends with ``apb_pslverr`` once the pclk side sees the reset. An access
  whose acknowledge reaches the pclk side before then completes normally,
  with the data read before the reset. A write that ends with
  ``apb_pslverr`` in this way may still have been carried out.
- After ``rst_n`` load mode is on, and the calibration memories, the
  coefficients and the coder parameters must be loaded again before
  CTRL.LOAD_MODE is cleared. A calibration access cut by the reset can have
  damaged a word (plan, section 6).

6. Requests that meet
=====================

The cases below are those in which two requests can meet on one address or
resource. Each gives the outcome.

.. table:: Outcomes of meeting requests

   ==========================================  =====================================================
   Case                                        Outcome
   ==========================================  =====================================================
   Load and sample read of the same cell       Cannot meet. Loads are taken only while load mode is
                                               active, when every channel is closed. A sample on the
                                               pins then belongs to no open event, is dropped and
                                               never reads the SRAM.
   Words of two partitions at the assembler    One word is taken a cycle. Partitions whose
                                               ``q_low`` is low go first, in round-robin order among
                                               them, then the others in the same order. The others
                                               wait. The order is free, because each word has its
                                               own address.
   Words of two banks at the assembler         A partition sends each channel's words in event order,
                                               so up to four banks can be open. The assembler finds
                                               each word's bank from the count of its channel's
                                               feature words (plan, section 4.2).
   Event start in the cycle a bank frees       The bank counts as free from the cycle after its last
                                               read was issued. ``evt_ready`` can rise in that cycle
                                               at the earliest, and the new event writes the bank
                                               after the last read has taken its word.
   Stream read and posted write on one SRAM    The read is carried out and the write waits in the
                                               SRAM's posted-write buffer of 8 words. While the
                                               buffer holds 7 or more, the stream issues no read to
                                               that SRAM and the write is carried out. Each bank is
                                               spread over both SRAMs by address bit 0. A read and a
                                               write never meet on one address, because a bank is
                                               reused only after its last read.
   APB access while the clk domain is in       Ends in its first access cycle with ``apb_pslverr``,
   reset, and in its first cycle after         no effect, from the third or fourth ``pclk`` edge
                                               after ``rst_n`` falls until the pclk side sees the
                                               clk domain out of reset (section 5.1).
   APB access in the first pclk cycle after    ``apb_pready`` is low until the pclk domain's
   presetn rises                               synchronized reset has ended. The access then
                                               completes normally.
   Load mode set during an event               The event completes and is sent normally. No new start
                                               is taken. LOAD_ACTIVE rises once the block is idle.
   Load mode cleared                           ``evt_ready`` can rise in the next cycle.
   ``m_axis_tready`` low while a bank closes   The bank closes regardless. The stream holds its word,
                                               and the closed bank is sent after the bank before it.
   ``rst_n`` during an event                   The event is lost. The ADC, which is not reset, may
                                               send its late samples. They are dropped, because no
                                               event is taken until ``adc_valid`` has been low for 256
                                               cycles (plan, section 4.1). The first start after
                                               reset gets event number 0 and bank 0.
   ``rst_n`` while the stream sends or holds   ``m_axis_tvalid`` falls with the reset, also in the
   events                                      middle of an event and without ``m_axis_tlast``. Every
                                               event started and not yet sent whole is lost, up to
                                               four (one for each bank), the one being sent
                                               included. After the reset the stream starts with a
                                               header whose marker is 0xA5 and whose event number is
                                               0. A receiver that was not reset finds that header by
                                               those fields, and discards the words before it.
   ``rst_n`` during a calibration load         The access ends with ``apb_pslverr``, unless its
                                               acknowledge reaches the pclk side before the pclk side
                                               sees the reset (section 5.1). The addressed word, or
                                               another, may be damaged, so load mode is on after the
                                               reset and every table is loaded again.
   Timeout of a channel while its ADC sends    The late samples are dropped. The partition stays busy
                                               until its ADC inputs have been quiet for 256 cycles,
                                               so the next event cannot take them.
   ``rst_n`` pulse shorter than a pclk period  The pclk side sees the clk domain in reset, because
                                               its synchronizer is cleared by ``rst_n`` itself. A
                                               waiting access ends with ``apb_pslverr``, unless its
                                               acknowledge comes first (section 5.1).
   ``presetn`` while a clk-side access runs    The clk side completes the access and does not answer
                                               it, since the request has fallen. The next request has
                                               the other tag, so it is never answered by the old
                                               acknowledge.
   ==========================================  =====================================================

7. Partition ports
==================

The partition ``wfc_quad`` has the ports below. The ADC ports are on its
south edge in channel order, every other port on its north edge.

.. table:: wfc_quad ports

   ============  ====  =====  ==============================================
   Port          Dir   Width  Function
   ============  ====  =====  ==============================================
   clk           in    1      main clock
   rst_n         in    1      clk-domain reset, synchronized in the top
   scan_en       in    1      scan shift enable
   scan_mode     in    1      scan mode
   scan_in       in    4      scan chain inputs
   scan_out      out   4      scan chain outputs, defined in mode shift
   adc_sample    in    48     channel i in bits 12i+11:12i
   adc_cell      in    40     channel i in bits 10i+9:10i
   adc_valid     in    4      bit i for channel i
   ev_start      in    1      one-cycle pulse, event opens (on the pins in
                              cycle T + 3, plan section 4.1)
   ev_roi_start  in    10     ROI start cell, with ev_start
   ev_roi_len    in    11     ROI length as taken (0 to 1024), with ev_start
   ev_bank       in    1      lowest bit of the event's bank, with ev_start
   q_busy        out   1      event in progress (section 7.1)
   q_idle        out   1      every word sent and every credit back
                              (section 7.1)
   q_low         out   1      every channel queue holds at most
                              ``QUEUE_LOW`` words (section 7.1)
   q_quiet       out   1      adc_valid low on all four channels for the
                              last ``QUIET_CYCLES`` cycles (section 7.1)
   ld_valid      in    1      one-cycle load request
   ld_write      in    1      1 write, 0 read
   ld_kind       in    2      0 calibration, 1 coefficient, 2 coder, 3 status
   ld_addr       in    12     see below
   ld_wdata      in    32     write data
   ld_done       out   1      one-cycle pulse, request done
   ld_rdata      out   32     read data, with ld_done (section 7.2)
   q_valid       out   1      word sent, always taken by the top
   q_credit      in    1      one-cycle pulse, the top freed one word entry
                              (section 7.3)
   q_data        out   64     data or feature word
   q_chan        out   2      channel within the partition
   q_bank        out   1      lowest bit of the bank of the word's event
   q_last        out   1      feature word, the channel's last of the event
   q_trunc       out   1      the channel was cut (valid with q_last)
   ============  ====  =====  ==============================================

The sizes that the rules below name are parameters of ``wfc_pkg``, with the
values given here.

.. table:: Sizes of the partition's port rules

   ================  =====  ===============================================
   Parameter         Value  Use
   ================  =====  ===============================================
   ``QUEUE_DEPTH``   8      data words in each channel queue, which has one
                            more entry for the feature word
   ``QUEUE_LOW``     3      queue fill up to which ``q_low`` is high
   ``SLICE_DEPTH``   4      words of the top's slice, credits after reset
   ``START_GUARD``   16     least spacing of ``ev_start`` pulses
   ``QUADS``         4      slices that the assembler serves in turn
   ``QUIET_CYCLES``  256    quiet cycles that ``q_quiet`` waits for
   ================  =====  ===============================================

``ld_addr`` holds the channel in bits 11:10 and the cell in bits 9:0 for
calibration, bit 3 (0 for a, 1 for b) and k in bits 2:0 for a coefficient, and
0 for the coder and for the drop counter. ``ld_done`` follows ``ld_valid``
after at most 8 cycles. A new request is sent only after ``ld_done``. Every
partition output comes from a flop, and every input is registered near its
pin. The ADC pins are registered in the partition's south strip.

Because ``q_credit`` is registered at the pin, the word port uses credits
instead of a ready signal. The top's slice holds a buffer of ``SLICE_DEPTH``
words for each partition. The partition starts with ``SLICE_DEPTH`` credits
when ``rst_n`` is released, sends a word only while it holds a credit, and
gets one back with each ``q_credit`` pulse.

7.1 Events and status
---------------------

The top sends ``ev_start`` only while ``q_busy`` is low and ``q_low`` is high,
at least ``START_GUARD`` cycles after the previous ``ev_start``, and after
``rst_n`` only once ``q_quiet`` has been high (plan, section 4.1). The
partition itself takes an ``ev_start`` in any cycle out of reset, the first
cycle after ``rst_n`` rises included, since a reset leaves every channel
closed and every queue empty. The first sample of an event may be on the ADC pins one cycle before
``ev_start``.

The status outputs are defined cycle by cycle as below. A word counts as sent
in the cycle in which it is on the word port with ``q_valid`` high, and cycle
t − n is the n-th cycle before cycle t.

.. table:: Status outputs of wfc_quad

   =======  ==================================================================
   Output   Definition
   =======  ==================================================================
   q_busy   High from at most 8 cycles after ``ev_start`` until every channel
            has closed, flushed its packer and queued its feature word, and
            after a timeout also until ``q_quiet`` is high. It is low at the
            latest from the second cycle after the event's last feature word
            was sent, after a timeout from the second cycle after ``q_quiet``
            was high from then on, and whenever no event is in progress.
   q_idle   High in cycle t exactly when every word of the events started up
            to cycle t − 2 was sent by cycle t − 1 and the top had returned a
            credit for every word sent by cycle t − 1 by cycle t − 3. It does
            not wait for quiet ADC inputs after a timeout, which only
            ``q_busy`` reports.
   q_low    High when no channel queue holds more than ``QUEUE_LOW`` words.
            Seen from the ports, it is high once no channel has more than
            ``QUEUE_LOW`` words of its events left to send, and low while
            ``q_busy`` is low, no start is pending and a channel has more
            than ``QUEUE_LOW`` words left to send. Both hold within three
            cycles.
   q_quiet  High in cycle t when ``adc_valid`` was low on all four channels in
            each of the ``QUIET_CYCLES`` cycles up to t − 2. The count
            restarts after every cycle with a sample and when ``rst_n`` is
            released, so ``q_quiet`` rises in cycle ``QUIET_CYCLES`` after the
            release at the earliest and falls two cycles after a sample.
   =======  ==================================================================

7.2 Load port
-------------

Calibration accesses and coefficient and coder writes come only while
``q_idle`` is high and no event is in progress, as load mode gives them (plan,
section 7.2). Coefficient, coder and drop counter reads may come in any cycle
out of reset, the first after ``rst_n`` included. The drop counter is read
only. Coefficient writes take bits 11:0 of ``ld_wdata`` and coder writes bits
17:0. The top sends no coefficient write to a tap at or above ``FIT_TAPS`` and
no coder field outside its range.

``ld_rdata`` changes only in the cycle of ``ld_done`` and holds its value up
to the next one. It is 0 after ``rst_n``. The read data of each kind is given
below, with every other bit 0. After a write the value of ``ld_rdata`` is not
defined. A request cut by ``rst_n`` gets no ``ld_done``.

.. table:: Read data of the load port

   ===========  ==================================================================
   Kind         ``ld_rdata``
   ===========  ==================================================================
   calibration  the 32-bit word at the channel and cell of ``ld_addr``
   coefficient  a[k] or b[k] in bits 11:0, and 0 for k at or above ``FIT_TAPS``
   coder        the coder parameters in bits 17:0, laid out as the CODER register
   status       the drop counter in bits 15:0
   ===========  ==================================================================

7.3 Word port
-------------

The assembler frees one entry of a slice in each cycle in which it serves
that slice, and the slice returns the entry's credit with ``q_credit`` two
cycles later. A credit returned in cycle t can carry a word in cycle t + 2 at
the earliest. The assembler sees ``q_low`` through the slice's register, one
cycle late. It serves first the slices whose partition has ``q_low`` low, and
takes the slices of each group in turn.

While ``q_low`` is low, the top therefore serves the partition in at least
one of every ``QUADS`` consecutive cycles in which its slice holds a word and
``q_low`` was low in the cycle before. The queue sizing of the plan, section
9.2, rests on this rate. While ``q_low`` is high, the partition may wait
behind the others for as long as their ``q_low`` stays low, and no bound is
given for that wait.

The words of a channel are sent in event order, the data words in code order
and the feature word last. The partition output sends from the channel queue
that holds the most words. Of queues that hold equally many, it takes the
first in the order 0, 1, 2, 3, 0 after the channel of the last word sent,
which ``q_chan`` still shows (0 after ``rst_n``). Seen from the ports, every
word of the events started so far is queued once ``q_busy`` is low and no
start is pending, and from then on each word comes from a channel with the
most words left to send, ties taken in that order. While words are still
being made, the interleaving of channels depends on the pipeline's timing
and is free.

A data word that completes while its channel queue holds ``QUEUE_DEPTH``
words cuts the channel (plan, section 3.7). The channel then sends a prefix
of its data words and its feature word with ``q_trunc`` set. Because a start
waits for ``q_low``, at most ``QUEUE_LOW`` of those queued words belong to
earlier events, so a channel cut this way sends at least ``QUEUE_DEPTH`` -
``QUEUE_LOW`` data words of the event. The feature word is never cut, since
each queue keeps one entry beyond ``QUEUE_DEPTH`` for it. The
reference model does not predict this cut, since it depends on the timing of
the other channels and of the credits.

While ``q_valid`` is low, ``q_chan``, ``q_bank``, ``q_last`` and ``q_trunc``
hold the tags of the last word sent, and after ``rst_n`` they are 0 up to the
first word. ``q_trunc`` is 0 on data words. ``q_data`` is defined only with
``q_valid``.

7.4 Reset
---------

``rst_n`` asserts asynchronously and is released by the top's synchronizer,
whose ``scan_mode`` bypass can also pass a pulse between two clock edges. At
the clock edge that ends a cycle in which ``rst_n`` was low, every output but
``q_data`` and ``scan_out`` is 0. An event in progress is lost. Its words
already sent stay sent, and none of the rest follow. The credits return to
``SLICE_DEPTH``, and the coefficients and coder parameters to their reset
values. The calibration memories keep their contents, but an access cut by
the reset can damage a word, so the top loads them again (plan, section 6).
