.. ------------------------------------------------------------------
.. plan.rst    Hooghly-WFC specification and implementation plan
.. ------------------------------------------------------------------

=======================================
Hooghly-WFC waveform feature compressor
=======================================

1. Design
=========

Hooghly-WFC takes the 16 ADC channels of a switched-capacitor readout chip
for Cherenkov telescope cameras. It calibrates every sample, finds a peak
amplitude and time for each channel, and compresses each channel's region of
interest (ROI) losslessly into one event on a 64-bit AXI4-Stream. The block is
built on IHP SG13G2 and runs at 103 MHz (9.71 ns) at the slow corner
(1.08 V, 125 C). A 25 MHz APB3 port, asynchronous to the main clock, loads the
calibration tables, the template coefficients and the coder parameters.

The design has two levels. The partition ``wfc_quad`` serves four channels. It
is hardened once and placed four times as ``u_quad0`` to ``u_quad3``, where
``u_quadq`` serves channels 4q to 4q+3. The top ``wfc_top`` holds the four
partitions, the event control, the event assembler with its two output SRAMs,
the stream output, the APB block, the load path and the pass-through stages of
the trigger bus.

The ports and registers of both levels are given in the interface
specification (``doc/interface.rst``). This document gives the function, the
event format, the clocking and the physical plan.

2. Event flow
=============

An event begins when ``evt_start`` is taken, in a cycle with ``evt_ready``
high. The event control gives it the next event number and a free output bank
and broadcasts ROI start, ROI length and bank to the partitions. Every channel
then takes the ROI samples, calibrates them, tracks the peak, predicts, maps and
codes each sample, and packs the codes into 64-bit data words. After the ROI
the template fit gives each channel's feature word. The words go through the
channel queues, the partition output and the slices to the assembler. It
writes each data word into its channel's fixed region of the event's bank and
each feature word into the bank's feature area. When all 16 feature words of
an event have been written, the bank closes. The stream output reads closed
banks in event order and sends the header, the feature words and the used
data words.

2.1 Throughput
--------------

A 64-sample ROI on all 16 channels enters in 64 cycles. One event every 128
cycles is sustained at a compression ratio of 2:1 or better, for any
waveform. The compression ratio is 12 raw bits per sample over the bits of
the data words sent, padding included. At 2:1 a 64-sample ROI therefore gives
at most 96 data words, and an event at most 96 + 16 + 3 = 115 words. The
stream sends one word per cycle, so events at exactly 2:1 can never follow
each other faster than every 115 cycles.

The first data word of a channel is complete once 64 code bits have been
packed. Sample 0 takes 14 bits and every later sample at least one, so the
first word is complete with sample 50 at the latest. Such a channel can
still give exactly 2:1, because samples 51 to 63 can carry the other 320 of
its 384 bits (escape codes, with Umax of 11 or more). At the other extreme
the first word is complete with sample 2, and the credit of section 3.7
lets five words out as soon as the codes fill them (by sample 13 with Umax
of 11). Run ``late_pulse`` sends events of the
first kind back to back.

The table below gives the timing of one such late event on all 16 channels,
in cycles after the cycle T in which its start is taken on the pins
(section 4.1). It comes from a trace of the RTL at commit ``828a3d4``.

.. table:: One late event at exactly 2:1

   ==========================================  ===================
   Step                                        Cycle
   ==========================================  ===================
   samples on the pins                         T + 2 to T + 65
   data words queued, every channel            T + 61, 64, 66, 68,
                                               71 and 75
   feature words queued                        T + 85 to T + 97
   first data word written to its bank         T + 67
   deepest channel queue, 5 words              T + 75
   every channel queue at most 3 words         T + 114
   every channel queue at most 1 word          T + 146
   bank closed                                 T + 178
   last read of the bank issued                T + 292
   ==========================================  ===================

All 96 data words and 16 feature words of the event reach the assembler
within about 36 cycles, and it takes one word a cycle. The words of the next
event may therefore enter the queues while the late event still fills them,
and its bank may be needed while the late event is still being read. Two
rules of the first design bound the rate here: a start waited until every
queue held at most one word (T + 150), and a bank was taken only once its
last read was issued, 292 cycles after its start. Each gives more than 128
cycles per event.

The design therefore starts an event once every queue holds at most three
words (section 3.8) and divides the two SRAMs into four banks (section 4.2),
so that a bank is needed again four events later. Each bank is spread over
both SRAMs by its address bit 0, so the stream's reads alternate between the
SRAMs and the assembler's writes use the cycles that the reads leave free.
A partition sends its deepest queue first, and the assembler serves first
the partitions that hold a queue above three words, so one busy channel
does not hold back the next start (section 9.2).

The expected cycles per event are given below. They are estimates of the
cycle model ``model/wfc_rate.py``, which follows the RTL's latencies and
gives exactly the figures that the testbench measured on the first design
(150.00 and 130.56) and on study B of run B1 (144.09 and 129.56). The mixed
sequences use the late event of ``late_pulse`` and an event at exactly 2:1
whose first five words come as early as the credit allows. A busy event is
the late event with 8 or 9 data words in channel 0 and fewer in channels 5
and 9, still at exactly 2:1. Runs of 200 events or more are given over
events 100 to 199, so that the start-up does not hide a rate that settles
higher.

.. table:: Cycles per event at 2:1 (estimate, model/wfc_rate.py)

   =========================================  ============  ==========
   Sequence                                   First design  Four banks
   =========================================  ============  ==========
   late_pulse (12 late events)                150.00        118.00
   workload (26 events, 2.02:1)               130.56        110.04
   late x 200                                 150.00        118.00
   late, early x 100                          147.03        115.03
   late, early, early x 70                    136.33        114.34
   early x 30, then late x 200                150.00        118.00
   busy (8 words) and late x 100              160.10        119.26
   busy (9 words) and late x 100              162.12        119.52
   late x 200, one stall of 24 to 60 cycles   -             118.00
   150 random sequences of 200 events, worst  -             115.08
   =========================================  ============  ==========

The stall row is the worst over stall lengths of 24 to 60 cycles of
``m_axis_tready``, each placed at 32 points within one event. The random
sequences mix late events with first words at samples 2 to 50 and early
events, per event or per channel.

The testbench measures the built design with the runs of section 10. In run
G7 (``runs/signoff-04.rst``) they gave 118.00 cycles per event on
``late_pulse``, 114.12 on ``late_early`` (late and early events, the
figure over events 100 to 199 of 208), 118.00 on ``stall_gaps`` after a
28-cycle stall of the stream, and 110.08 on the workload.

3. Partition units
==================

Each channel is a pipeline that takes at most one sample per cycle. The units
of one partition are listed below in data-flow order.

.. table:: Partition units

   =================  ==========  ==========================================
   Unit               Module      Function
   =================  ==========  ==========================================
   Input stage        wfc_qin     pin registers, cell-index check, ROI count
                                  and timeout, drop counter
   Calibration (x4)   wfc_calib   SRAM read, offset subtract, gain multiply
   Peak finder (x4)   wfc_peak    time base, running maximum, fit window
   Template fit       wfc_fit     shared products, divider, feature word
   Predictor (x4)     wfc_pred    second-order prediction, mapped residual
   Coder (x4)         wfc_coder   sample-adaptive Golomb power-of-two code
   Packer (x4)        wfc_pack    64-bit words, credit and truncation
   Partition output   wfc_qout    four channel queues, one output port
   Load port          wfc_qload   SRAM and register loads, read-back
   =================  ==========  ==========================================

3.1 Input stage
---------------

The ADC pins of every channel (``adc_sample``, ``adc_cell``, ``adc_valid``)
are registered at the partition's south edge. A channel is open from the
event's arrival until it has taken ROI length samples, or until 256
consecutive cycles have passed without a taken sample, counted from the
channel's opening (timeout). A channel that gets no sample therefore closes
about 256 cycles after the start with N = 0, and the exact closing cycle is
free within 256 to 264 cycles. A sample is
taken only when its channel is open, ``adc_valid`` is high and its cell index
equals (ROI start + n) mod 1024, where n is the number of samples already taken
in this event. Every other sample with ``adc_valid`` high, including every
sample of a closed channel, is dropped and counted
in the partition's 16-bit drop counter, which wraps.

A channel closed by timeout sends its codes and feature word like any other.
Its feature word gives the samples taken N, which is then below the ROI
length in the header, and its truncation bit stays clear because every word
it sent is complete. A decoder stops at N. The ADC may still be sending the
channel's later samples, each of which is dropped because its cell index runs
ahead of the expected one. Such a sample could match the cells of the next
event, so a partition in which a channel closed by timeout reports
``q_busy`` until ``adc_valid`` has been low on its four channels for 256
consecutive cycles. The interface specification, section 3, bounds the ADC's
gaps to 250 cycles, so the partition's inputs are then free of the old event.

A sample that is on the pins two or more cycles after the cycle in which
``evt_start`` was taken at the top is checked against the new event. The
partition keeps enough delay on the sample path for this.

An ROI length of 0 gives an event with no samples. An ROI length above 1024 is
taken as 1024. The header records the length as taken.

3.2 Calibration
---------------

Each channel has one 1024x32 calibration SRAM, addressed by the cell index.
Its word holds the offset in bits 31 to 20 (unsigned), the gain in bits 19 to 8
(unsigned Q1.11) and the cell width in bits 7 to 0 (unsigned). For a raw sample
x the calibrated sample is::

   y = ((x - offset) * gain + 1024) >>> 11

with arithmetic shift, so the result is rounded half up. The result always lies
within -8188 to +8188 and is carried as a signed 14-bit sample (dynamic range
D = 14). The cell width w passes on with the sample.

3.3 Time base and peak finder
-----------------------------

Sample n of the ROI (n from 0) has the calibrated time t[n], the sum of the
cell widths of samples 0 to n-1, so t[0] = 0. The peak index p is the index of
the first sample that holds the largest calibrated value (signed compare).

The fit window has ``FIT_TAPS`` = T samples. With P = floor((T - 1) / 2) its
first sample is::

   m0 = min(max(p - P, 0), N - T)

where N is the number of samples taken. For N >= T the window is therefore
always inside the ROI. For N < T no window is formed and there is no fit. For
N = 0 the peak index is 0. The peak finder keeps the window's samples y and
widths w and the time t[m0] of its first sample, captured while the ROI
passes, so that nothing is read again. The fit rebuilds t[m] from t[m0] and
the widths.

3.4 Template fit
----------------

One fit unit serves the four channels of a partition. The coefficients a[k]
and b[k] (k from 0 to T - 1) are signed 12-bit values, common to all channels.
For each channel the fit computes::

   A = sum of a[k] * y[m0 + k],  B = sum of b[k] * y[m0 + k]

exactly. One set of T multipliers forms the T products of A in one cycle and
those of B in the next, so a channel takes two cycles and the four channels of
a partition are done within 30 cycles of the last close. A channel has a fit
when
N >= T, A > 0, B >= 0 and B < T * A. Then::

   q = floor(256 * B / A)      (0 <= q < 256 T)
   m = m0 + (q >> 8),  f = q mod 256
   time = 64 * t[m] + ((f * w[m]) >> 2)

and the amplitude is A >>> 11 (arithmetic shift). Without a fit, amplitude and
time are 0 and the no-fit flag is set. The amplitude fits 18 signed bits and
the time 24 unsigned bits (t[m] < 2^18).

3.5 Predictor and mapper
------------------------

Each channel is coded as a single-band image of one row, following the
lossless mode of CCSDS 123.0-B-2, Low-Complexity Lossless and Near-Lossless
Multispectral and Hyperspectral Image Compression (mapped quantizer index,
sample-adaptive entropy coder and output bit order). Its spectral predictor is
not used. The predicted sample is::

   s(0) = 0,  s(1) = y[0],  s(n) = clip(2 y[n-1] - y[n-2]) for n >= 2

where clip limits to -8192 to +8191. With the residual d = y[n] - s(n) and
theta = min(s(n) + 8192, 8191 - s(n)), the mapped residual is::

   delta = |d| + theta   if |d| > theta
   delta = 2 d           if 0 <= d <= theta
   delta = 2 |d| - 1     if -theta <= d < 0

This is the standard's mapping with an even double-resolution prediction
(2 s(n)). The mapped residual lies within 0 to 16383.

3.6 Adaptive coder
------------------

The coder parameters are the initial count exponent gamma0 (1 to 8), the
accumulator constant K (0 to 12), the rescaling counter size gamma* (from
max(4, gamma0 + 1) to 11) and the unary length limit Umax (8 to 32). They are
equal for all channels. For each channel and event the coder state starts at::

   G = 2^gamma0,  S = floor((3 * 2^(K+6) - 49) * G / 128)

Sample 0 is written as delta in 14 bits, most significant bit first, and leaves
the state unchanged. Every later sample is coded with::

   k = 0                     if 2 G > S + floor(49 G / 128)
   k = the largest i <= 12 with G * 2^i <= S + floor(49 G / 128), otherwise

as floor(delta / 2^k) zeros, a one and the k low bits of delta, when
floor(delta / 2^k) < Umax, and otherwise as Umax zeros followed by delta in 14
bits. After samples 1 to N-2 the state is updated with that sample's delta::

   if G < 2^gamma* - 1:  S = S + delta,  G = G + 1
   otherwise:            S = floor((S + delta + 1) / 2),  G = floor((G + 1) / 2)

The last sample's delta is never added, as in the standard, where the update
for sample t uses the residual of sample t-1. The update of S and G is the only
one-cycle loop of the design. The code parameter k is computed from the
registered S and G, outside the loop. A code is at most Umax + 14 = 46 bits
long.

3.7 Packer and truncation
-------------------------

Each channel's codes are packed most significant bit first into 64-bit data
words. The first code bit of an event goes to bit 63 of the channel's first
data word. After the last sample the last word is filled with zeros. A channel
with no samples sends no data words, and a code that ends exactly on a word
boundary gets no padded word.

A channel may send at most::

   allowed(i) = min(15, 5 + floor((i + 1) / 16))

data words once the code of its sample i (from 0) has been packed. The
credit bounds a channel's words since the start of its event, which keeps
every queue within 8 words while the channel sends at its credit, and makes
the cut a function of the data alone. When a completed word would make the
channel's count of data words exceed allowed(i), where i is the sample whose
code completed it or the last sample for the padded word, the channel is
cut. That word and every later data word of the channel in this event are
dropped, and the truncation flag is set.

A data word that completes while its channel queue holds 8 words also cuts
the channel in the same way. The credit does not bound a burst that follows
a late first word (section 9.2), and this rule turns what would be an
overflow of the queue into a flagged cut at a word boundary. It never acts
on the top-level runs of section 10, where no queue holds more than 7
words. It can act at 2:1 when the top drains a partition at the slowest
rate that the interface specification allows, as the partition's own
testbench does. Where it acts, the cut depends on the timing of the other
channels and of the credits, so the reference model does not predict it,
and the decoded channel is a prefix of the model's with the truncation flag
set.

A 64-sample ROI in which every sample after the first codes to at most 8 bits
is kept whole, since its code then takes at most 14 + 63 x 8 = 518 bits, or 9
words with padding, and never runs ahead of the credit. Over longer ROIs the
credit allows 4 bits per sample up to sample 159, and the region of 15 words
of section 4.2 ends every channel at 960 bits. A ROI of 947 samples with
one-bit codes takes 14 + 946 = 960 bits, exactly 15 words, and is kept
whole. A channel of a ROI longer than 947 samples is always cut.

3.8 Channel queues and partition output
---------------------------------------

Each channel has a queue of 9 entries, 8 for data words and one kept for
the feature word. Each entry holds a 64-bit word, the bank
bit, a last flag (set on the feature word, which is always the channel's last
word of the event) and the truncation flag. The bank bit is the lowest bit of
the event's bank (section 4.2). The partition output sends one word per
cycle on its word port, tagged with the channel, from the queue that holds
the most words. Queues of equal fill are taken in round-robin order from the
channel served last. The port is credit based, because every
partition input is registered at its pin (interface specification, section
7). The feature word of a channel is queued after its last data word.

A partition reports ``q_busy`` from the arrival of an event until every
channel has closed its ROI, flushed its packer and queued its feature word.
It reports ``q_low`` while every channel queue holds at most three words. The
event control starts an event only when no partition is busy and every
partition reports ``q_low``, and the assembler also uses ``q_low`` to serve
the fuller partitions first. Section 9.2 gives the queue bound. A data word
never enters a full queue, since it cuts its channel instead (section 3.7).
The feature word is always taken, and an RTL assertion checks that it never
finds its queue full.

3.9 Load port
-------------

The load port of a partition writes and reads its four calibration SRAMs, its
copy of the template coefficients and coder parameters, and reads its drop
counter. Calibration SRAMs are written and read only while the load path has
load mode active, which also means that every channel is closed and every
pipeline is empty, so a load never shares a cycle with a sample read.

4. Top units
============

.. table:: Top units

   =====================  ===========  =====================================
   Unit                   Module       Function
   =====================  ===========  =====================================
   Event control          wfc_evctl    takes starts, numbers events, gives
                                       banks, drives ``evt_ready``
   Partition slices (x4)  wfc_slice    register slice on each partition bus
   Event assembler        wfc_asm      bank writes, counts, header, close
   Output buffer          wfc_obuf     two 512x64 SRAMs, four banks
   Stream output          wfc_axis     reads closed banks, AXI4-Stream
   APB block              wfc_apb      APB3 decode, pclk side of crossings
   Load path              wfc_ldpath   clk side, load mode, status counters
   Pass-through           wfc_trig     two register stages
   Reset synchronizers    wfc_rstsync  one per clock domain
   =====================  ===========  =====================================

4.1 Event control
-----------------

``evt_ready`` is high only when every condition below holds:

- the clk domain is out of reset and load mode is off,
- at least 16 cycles have passed since the last start was taken, and no
  partition is busy (``q_busy``) with it,
- the next bank in turn is free (never used since reset, or its last read
  was issued, section 4.3),
- every channel queue holds at most three words (``q_low`` of every
  partition),
- after a reset of the clk domain, ``adc_valid`` has been low on every
  channel for 256 consecutive cycles at least once.

``evt_ready`` falls in the cycle after a start is taken. The guard
(``START_GUARD``) covers the round trip from the event control to the
partitions and back, during which ``q_busy`` does not yet show the new
event. In the RTL ``ev_start`` is on the partition pins in cycle T + 3, the
partition's pin flop opens the event in T + 4, and ``q_busy`` leaves its flop
in T + 5. The slice registers it, so the event control sees it in T + 6. A
start taken in T + 1 loads a guard of G cycles, which holds ``evt_ready``
low while the busy flags are read in T + 2 to T + 1 + G, so G must be at
least 4. The guard is 16 cycles, which still covers a ``q_busy`` that rises
14 cycles after ``ev_start``. It costs no rate at 64-sample ROIs, which keep
``q_busy`` high for more than 70 cycles. Its counter needs 5 bits.

The quiet guard after reset lets an ADC that was not reset finish the
samples of a lost event before a new event could take them, since the ADC
runs on without ``rst_n``. It is longer than the ADC's longest gap of 250
cycles (interface specification, section 3), so a pause of the ADC cannot
end it early. After a reset load mode is also on (section 7.2), so the first
start waits for software as well.

The start reaches every partition with the same latency. ``ev_start`` is on
the pins of all four partitions in cycle T + 3, where T is the cycle in which
``evt_start`` and ``evt_ready`` were high on the top's pins. The ADC pins pass
the top without a register, so a partition must take a sample that is on its
own pins in cycle T + 2 or later into the new event.

Events take banks 0, 1, 2, 3, 0 and so on from reset. The partitions get
the lowest bit of the bank with the start (``ev_bank``). The event number
counts events taken since the clk domain's reset, from 0, and wraps at 16
bits.

4.2 Event assembler and output buffer
-------------------------------------

The two 512x64 SRAMs of the output buffer hold four banks of 256 words. Each
bank is spread over both SRAMs by its address bit 0. Word a of bank b (a
from 0 to 255) lies in SRAM a[0] at address {b[1:0], a[7:1]}, so each SRAM
holds 128 words of every bank, and consecutive words of a bank lie in
different SRAMs. The words of a bank are placed as below. The credit of
section 3.7 keeps j below 15.

.. table:: Bank layout

   =========  =============  ==============================================
   Address    Words          Content
   =========  =============  ==============================================
   15 c + j   240            data word j of channel c (j < 15)
   240 + c    16             feature word of channel c
   =========  =============  ==============================================

Each bank has registers for the event number, ROI start and length and the
coder parameters of its event, written at its start, and for the 16 word
counts, the word total and the truncation mask, from which the stream forms
the three header words. They are cleared only by the next start on the bank,
so the stream reads them for as long as it reads the bank.

The assembler takes one word per cycle from the four slices, data and
feature words alike, and never waits. Slices whose partition reports
``q_low`` low (a queue above three words, as registered by the slice) are
served first, and the slices of each group are taken in round-robin order
from the slice served last. The bank of a word is
known from its channel: the assembler counts each channel's feature words
modulo 4 from reset, and the count is the bank of the channel's next word,
because every channel sends exactly one feature word per event and all of
its words in event order. The partition's bank bit must equal the lowest bit
of that count, which the RTL asserts. A word then goes to the posted-write
buffer of its bank's SRAM with its address.

Each SRAM has one port and a posted-write buffer of 8 words
(``POST_DEPTH``), each entry a 64-bit word, a 9-bit address and a flag on
the 16th feature word of an event, written and emptied in order. In every
cycle the port takes the stream's read if one was issued to this SRAM in
the cycle before, and otherwise writes the oldest posted word, in the cycle
that word enters the buffer if the buffer was empty. The stream issues no
read to an SRAM whose buffer holds 7 or more words (``POST_HOLD``, section
4.3). Section 9.2 derives both values.

The words of an event pass through both buffers, so the flagged word alone
does not close the bank. When the flagged word enters its buffer, the other
buffer's fill is copied into a count, which falls with each word that the
other buffer writes. The bank closes in the cycle after both the flagged
word has been written and the count is zero. By then every word of its
event has been written.

A start takes a bank only once its last read was issued, so no word is ever
written to an address that still holds an unread word of an earlier event.
The RTL asserts this for every SRAM write, against the stream's read
position.

4.3 Stream output
-----------------

The stream output reads closed banks in event order. It sends the three
header words from the bank's registers, and then from the SRAM the feature
words of channels 0 to 15 in turn and the data words of channels 0 to 15,
each channel's in code order, so an event has 19 plus the sum of
the word counts words. ``m_axis_tlast`` marks its last word. AXI4-Stream
rules apply, so ``m_axis_tdata`` and ``m_axis_tlast`` hold while
``m_axis_tvalid`` is high and ``m_axis_tready`` is low.

The stream issues one read per cycle while its word buffer has room. Each
read goes to the SRAM given by bit 0 of the word's bank address. It issues
no read to an SRAM whose posted-write buffer holds 7 or more words, and
then loses that cycle. It uses the word counts of the bank it reads from the bank's own
registers. A bank is free from the cycle after its last read was issued.

4.4 Pass-through
----------------

``trig_out_data`` and ``trig_out_valid`` follow ``trig_in_data`` and
``trig_in_valid`` by exactly two ``clk`` cycles. Stage one sits at the south
mouth of the channels between the partitions and stage two near the north
edge. While the clk domain is in reset (``rst_n`` low and the two cycles of
the synchronizer after it rises) ``trig_out_valid`` is low, and
``trig_in_valid`` sampled in that time is dropped. The data bits have no
reset.

5. Event format
===============

Every event starts with three header words, followed by the feature words
of channels 0 to 15 in turn and then the data words of channels 0 to 15,
each channel's in code order. Bit 63 is sent first in the
sense of the code bit order.

.. table:: Header word 0

   ======  =====  ================================================
   Bits    Width  Field
   ======  =====  ================================================
   63:56   8      marker, 0xA5
   55:40   16     event number
   39:30   10     ROI start cell
   29:19   11     ROI length as taken (0 to 1024)
   18:15   4      gamma0
   14:11   4      K
   10:7    4      gamma*
   6:1     6      Umax
   0       1      0
   ======  =====  ================================================

.. table:: Header words 1 and 2

   ======  ======  =====  ==============================================
   Word    Bits    Width  Field
   ======  ======  =====  ==============================================
   1       63:48   16     truncation mask, bit c for channel c
   1       47:8    40     word counts of channels 0 to 7, 5 bits each,
                          channel 0 in bits 47:43
   1       7:0     8      event format revision, 1
   2       63:24   40     word counts of channels 8 to 15, channel 8 in
                          bits 63:59
   2       23:15   9      words in the event, header included
   2       14:0    15     0
   ======  ======  =====  ==============================================

.. table:: Feature word

   ======  =====  ================================================
   Bits    Width  Field
   ======  =====  ================================================
   63:46   18     amplitude, signed (0 without a fit)
   45:22   24     time in 1/64 of a width unit (0 without a fit)
   21:12   10     peak index p within the ROI
   11:1    11     samples taken N (0 to 1024)
   0       1      no-fit flag
   ======  =====  ================================================

The format revision was added by the functional ECO E1 (section 5.1). A
decoder recovers every channel from the event alone. The header gives the
coder parameters, each channel's word count and truncation flag, and the
feature word gives the number of samples. A truncated channel decodes into
the samples whose codes lie wholly inside the words sent. A channel closed by
timeout decodes into its N samples, and its N below the ROI length shows
where it ended.

5.1 Revision E1
---------------

Release 1.1 is release 1.0 with the functional ECO E1, which changes two
constants and nothing else. Header word 1 bits 7:0, which were 0, carry the
event format revision, 1 for the format above. The ID register reads
0x5746_4302, where release 1.0 reads 0x5746_4301, and its low byte is the
block revision. A decoder that finds 0 in the format revision takes the
format of release 1.0, which differs from this one in that field alone, and
rejects any value above 1. The partitions do not change. From release 2.0
on, E1 is part of the RTL itself, with the same ID and format revision.

6. Memories and wrappers
========================

Every SRAM, clock gate, clock buffer and synchronizer is instantiated through
a wrapper. Its body is chosen per kit at build time from ``rtl/ihp/`` or
``rtl/sky130/``.

.. table:: Memories

   ============  ==========================  =====  ================================
   Wrapper       Use                         Count  IHP macro
   ============  ==========================  =====  ================================
   wfc_ram_cal   calibration, one a channel  16     RM_IHPSG13_1P_1024x32_c2_bm_bist
   wfc_ram_obuf  output buffer               2      RM_IHPSG13_1P_512x64_c2_bm_bist
   ============  ==========================  =====  ================================

Both wrappers have one read or write port with a read latency of one cycle
(data in the cycle after the address). On sky130 each calibration memory maps
to four ``sky130_sram_1kbyte_1rw1r_8x1024_8`` and each output SRAM to two
``sky130_sram_2kbyte_1rw1r_32x512_8``. Those macros give read data after the
falling edge, so the sky130 wrappers keep the one-cycle latency with
half-cycle reads.

At the slow corner the IHP macros give read data 7.3 ns (1024x32) and 6.5 ns
(512x64) after the clock. Each read-data bit goes straight into a flop with no
logic. ``A_DLY`` is tied to 1 and the BIST pins are tied inactive.

The asynchronous assertion of ``rst_n`` clears the registers that drive a
memory's enables, address and data up to the macro's hold time (0.85 to
0.99 ns at slow) after the clock edge that started an access. Such an access
can damage the word that it addresses or another one. The calibration
memories are therefore taken as invalid after every reset of the clk domain.
Load mode is on after ``rst_n`` (section 7.2), and software reloads the
calibration words, the coefficients and the coder parameters before it
clears it. The output SRAMs need no such rule, because no word written
before a reset is read after it.

The other
wrappers are ``wfc_cg`` (clock gate with test enable, IHP ``sg13g2_slgcp_1``),
``wfc_clkbuf`` (clock buffer) and ``wfc_sync`` (two-flop synchronizer).

7. Clocks, resets and modes
===========================

.. table:: Clocks

   =====  ======  ==========================================
   Clock  Period  Use
   =====  ======  ==========================================
   clk    9.71    data path, load path, stream, pass-through
   pclk   40      APB block
   =====  ======  ==========================================

``clk`` and ``pclk`` are asynchronous. ``pclk`` may be stopped between
transfers, and ``clk`` while the block is idle and no clk-domain access is in
progress. The crossings are listed below.

.. table:: Crossings

   ========================  ======================  =========================
   Crossing                  Scheme                  Bound
   ========================  ======================  =========================
   APB request to clk        four-phase handshake,   one clk period on the
                             held data and tag       held data and request
   clk acknowledge to pclk   four-phase handshake,   one clk period
                             held read data and tag
   clk out-of-reset to pclk  two-flop synchronizers  one clk period
                             in series, the first
                             cleared by rst_n
   rst_n, presetn            reset synchronizers     asynchronous assert
   ========================  ======================  =========================

Every request carries a tag bit that toggles from one request to the next,
and the acknowledge returns the tag of the request it answers. The pclk side
takes only an acknowledge with its own tag, and raises a new request only
once the acknowledge is low. The clk side answers a request only if it is
still high with the same tag when the access is done, so a request withdrawn
by a reset of the pclk domain is never answered as the next one. The
acknowledge's read data, error and tag change only while a request is high
and its acknowledge low, and keep their values through ``rst_n``, because the
pclk side takes them for up to three of its edges after the acknowledge has
fallen, also when ``rst_n`` has cleared it. The tag is cleared only while
both domains are in reset, which gives it a known value after power-up. The
out-of-reset synchronizer in the pclk domain is cleared asynchronously by
``rst_n`` itself, so even a pulse of ``rst_n`` shorter than a ``pclk`` period
is seen on the pclk side. That clear falls at any time against ``pclk``, so
the flag passes a second synchronizer, without reset, before the transfer
logic reads it. Every register of a transfer then takes the same value of it
at the same edge.

7.1 Resets
----------

``rst_n`` resets the clk domain and ``presetn`` the pclk domain. Both assert
asynchronously and are released through a two-flop synchronizer, which
``scan_mode`` bypasses. A reset of one domain alone returns that domain to
idle without a false transfer on the other side.

While the clk domain is in reset, ``evt_ready``, ``m_axis_tvalid`` and
``trig_out_valid`` are low and samples are ignored. From the third or fourth
``pclk`` edge after ``rst_n`` falls until it sees the clk domain out of reset
again, the pclk side ends every access to clk-domain registers with
``apb_pslverr``. An access whose acknowledge reaches the pclk side before
then completes normally, with the data read before the reset (interface
specification, section 5.1). The reset turns
load mode on, so no event is taken until software has reloaded the
calibration memories and cleared ``CTRL.LOAD_MODE`` (section 6). An event
cut by ``rst_n`` is lost. Its late samples end before the next start can be
taken, because of the quiet guard of section 4.1. A reset also drops every
event held in the four banks, and the one being sent ends without
``m_axis_tlast`` (interface specification, section 6). The stream's
consumer is therefore reset with ``rst_n``. A consumer that is not reset
can find the first header after the reset by its marker and event number 0,
but a data word can carry the same 24 bits, so that search is only a
fallback. After
``rst_n`` the clk side takes a request only once it has seen the request
low, so a request that was pending across the reset is never carried out.

While the pclk domain is in reset, ``apb_pready`` is low. A request that has
already reached the clk side is completed there and then dropped.

7.2 Load mode
-------------

Load mode is set and cleared by ``CTRL.LOAD_MODE``, which lives in the clk
domain. It is on after ``rst_n`` and unchanged by ``presetn``. When it is
set, the event in progress completes normally and no new start is taken.
Load mode becomes active (``STATUS.LOAD_ACTIVE``) once every channel is
closed, every pipeline, queue and fit is empty, and every bank has been
closed. Calibration, coefficient and coder loads are taken only while
load mode is active, so one event is never coded under two settings.

7.3 Modes and clock gating
--------------------------

Mode ``func`` runs ``clk`` at 9.71 ns and ``pclk`` at 40 ns. Mode ``shift``
runs both at 40 ns with ``scan_en`` and ``scan_mode`` at 1. Every clock gate
is a ``wfc_cg``, whose test enable is ``scan_en``, so every register behind a
gate sees every edge while shifting, and a gate follows its functional
enable in the capture cycle.

Every channel's pipeline from calibration to packer is clocked through its
own ``wfc_cg`` (``gclk[c]``), enabled while the channel is open or still has
samples or bits in flight, and for a load-port access to its calibration
memory, whose read register is behind the same gate. Each output SRAM's
clock goes through its own ``wfc_cg``, enabled in cycles with an access to
it. From release 2.0 on, the register groups of section 7.4 have gates of
their own.

7.4 Clock gates by register group
---------------------------------

Release 1.1 clocked most registers in every cycle. Synthesis gated only
registers whose enable it found early enough, which at the top were 55 bits
of the ``pclk`` domain and none of the 2,972 bits of ``clk``, and the clock
network drew 88% of the top's own power and 54% of the partition's
(integration notes, section 10). Release 2.0 puts each group below behind a
gate of its own.

A group's gate enable is high in every cycle at whose closing edge a
register of the group takes a new value. Where a register keeps its own
enable, the gate enable contains it, so the register's function does not
change and the gate only removes edges in which it would hold. Where a group
had no enable, the gate enable is the condition under which its value is
read one or more cycles later, and in other cycles the group holds its old
value instead of taking a value that nothing reads. Every enable below is a
register output or a shallow function of registers, except those taken from
a pin in the cycle of the pin register's capture: ``adc_valid``, ``ev_start``
and ``ld_valid`` in the partition, and the partition pins ``q_valid`` and
``ld_done`` at the top's slices. Each of those comes from a flop of the
neighbouring level or meets the ADC budget, and nothing earlier is known. At the slow corner each gate's enable must meet the gate's setup,
taken at the gate's clock pin, which lies ahead of its registers in the
tree.

The gates are placed by the registers that they drive, and the clock tree
takes each gate's clock pin as a sink of the free tree and balances its
gated branch against the free registers beside it. Port registers keep the
clock arrival that the port budgets count from. At the top no port register
is gated. In the partition the data registers behind the ADC, event and load
pins are, and their branches are balanced to the partition's other pin
registers, which the sign-off port skew check judges. The ADC inputs had
0.13 ns of hold margin at fast in release 1.1, so the flat timing check
judges the gated branch there too.

The partition's groups are given below. Bits are for one partition, and the
power is the clock pin power that W1 gives for the group's registers at
typical (integration notes, section 10.6), on the partition's own workload
and on the top's.

.. table:: Clock gates of the partition

   =========================  ==============================  ====  ==============================  =========  ============
   Gate                       Registers                       Bits  Enable, known in cycle t        Clock      W1 (mW)
   =========================  ==============================  ====  ==============================  =========  ============
   u_qin, pin gate c          pin_sample[c], pin_cell[c]      88    ``adc_valid[c]``, the pin, t    clk        1.12 / 1.93
   u_qin, check gate c        check_sample[c], check_cell[c]  88    pin_valid[c], register          clk        (with the
   u_qin, take gate c         take_sample[c], take_cell[c]    88    check_valid[c], register        clk        row above)
   u_qin, event gate          pin_roi_start, pin_roi_len,     22    ``ev_start``, the pin           clk        (same)
                              pin_bank
   u_qload, load gate         pin_write, pin_wdata            33    ``ld_valid``, the pin           clk        0.34 (part)
   u_fit, sum gate            sum_a                           28    sum_valid, register             clk        0.72 / 0.78
   u_fit, divider gate        remainder, dividend_low,        81    sum_second or rounds_left not   clk        (with the
                              quotient, divisor, divide_*           0, registers                               row above)
   u_fit, result gate         result_channel, result_amp,     19    rounds_left equal to 1          clk        (same)
                              result_fit
   u_fit, feature gate        feature_channel, feature_word   66    result_valid, register          clk        (same)
   u_calib c, access gate     access_sample                   48    take_valid[c], register         gclk[c]    0.24 + 0.50
   u_calib c, read gate       read_sample, ram_word           176   access_valid or cal_capture[c]  gclk[c]    / 0.03 + 0.07
   u_calib c, sample gate     smp_y, smp_w                    88    read_valid, register            gclk[c]    (part)
   =========================  ==============================  ====  ==============================  =========  ============

The check and take gates open on a valid sample whether or not the
channel takes it, which contains every cycle in which ``take_sample`` is
read. The read gate also opens in the cycle after every load-port access
to the channel's calibration memory (``cal_capture[c]`` from the load port),
since ``ram_word`` is also the load port's read register and takes the word
of a read there. Writes open it too, as they open the channel gate, which
costs power only in load mode. The divider holds between fits, where it stepped on in release 1.1;
its quotient is read only in the cycle after its last round, which the gate
contains. The calibration gates sit behind the channel's gate, so each
opens only while both are open.

The top's groups are given below, on the top's workload.

.. table:: Clock gates of the top

   ===========================  ==============================  =======  ===============================  ============
   Gate                         Registers                       Bits     Enable, known in cycle t         W1 (mW)
   ===========================  ==============================  =======  ===============================  ============
   u_slice q, event gate        quad_ev_roi_start, _len, _bank  4x22     ev_start, register               6.49 for
   u_slice q, load gate         quad_ld_write, _kind, _addr,    4x47     ld_valid, register               the four
                                _wdata                                                                    slices
   u_slice q, read-data gate    ld_rdata                        4x32     quad_ld_done, partition pin
   u_slice q, entry gate i      entry[i], i = 0 to 3            16x69    quad_q_valid and write_ptr = i,
                                                                         pin and register
   u_asm, word gate             word, word_channel,             71       word_pop not 0, register         3.89
                                word_bank_low, word_feature,
                                word_cut
   u_asm, write gate            wr_sram, wr_addr, wr_data       74       word_valid, register             (with the
   u_asm, channel gate          channel_words, channel_bank     96       word_valid, register             row above)
   u_asm, header gate b         event_number, roi_start,        4x55     ev_start and ev_bank = b,
                                roi_len, event_coder of bank b           registers
   u_asm, count gate b          word_count, feature_seen,       4x105    word_valid and bank = b, or
                                trunc_mask, total of bank b              ev_start and ev_bank = b
   u_obuf, entry gate s, i      entry[s][i], 8 slots a buffer   16x73    arrive[s] and write_slot[s] =    5.02
                                                                         i, registers
   u_obuf, read-data gate s     rd_data s                       2x64     read[s] one cycle earlier, a     0.55
                                                                         new register
   u_axis, stage gates a, b, c  data registers of the read      17, 7,   issue, a_valid, b_valid          1.98
                                pipeline's stages a, b, c       67
   u_axis, entry gate i         entry[i] of the output FIFO     4x65     push and write_ptr = i
   ===========================  ==============================  =======  ===============================  ============

The entry gates of the slices and of the posted writes open for every word
that arrives at their slot, which contains the cycles in which the slot is
written. The bank ``bank`` of the count gates is ``channel_bank`` indexed
by the word register's channel. The read-data gate of an output SRAM opens
in the cycle after a read of that SRAM, in which the word is on its pins.

Each gated clock is a net named after its gate in the module that holds
it, with one bit for each channel, slot or bank where the gate repeats:
``pin_gclk[c]``, ``check_gclk[c]``, ``take_gclk[c]`` and ``event_gclk`` in
``wfc_qin``, ``load_gclk`` in ``wfc_qload``, ``sum_gclk``, ``divide_gclk``,
``result_gclk`` and ``feature_gclk`` in ``wfc_fit``, ``access_gclk``,
``read_gclk`` and ``sample_gclk`` in ``wfc_calib``, ``event_gclk``,
``load_gclk``, ``rdata_gclk`` and ``entry_gclk[i]`` in ``wfc_slice``,
``word_gclk``, ``write_gclk``, ``channel_gclk``, ``header_gclk[b]`` and
``count_gclk[b]`` in ``wfc_asm``, ``entry_gclk[s][i]`` and ``rdata_gclk[s]``
in ``wfc_obuf``, whose new register ``read_done[s]`` holds the read of the
cycle before, and ``a_gclk``, ``b_gclk``, ``c_gclk`` and ``entry_gclk[i]``
in ``wfc_axis``. Every module with a gate has the input ``scan_en`` for its
test enable.

Every valid flag, pointer, count and state register stays on the free
clock, so no gate holds a flag that its own enable or a later stage's
depends on. The registers below also stay on the free clock. The
pass-through's stages take
the trigger bus in every cycle, since ``trig_out_data`` shows the bus of two
cycles earlier whether or not its valid is high (interface specification,
section 2), and its 1.66 mW stays. The stream's port registers
(``m_axis_*``), ``evt_ready``, the event control and the load path are
port registers or small. The ``pclk`` domain keeps the gates that
synthesis infers.

The new enables are checked in RTL simulation by a gate monitor of each
level, which recomputes each gate's enable from the named signals of the
tables above and fails when the gated clock runs in a cycle without its
condition or stays still in a cycle with it. Power is measured on the
locked workloads, and also on the run ``late_early`` of the top's
testbench, which sustains one event every 114 cycles.

7.5 Clock tree and scan
-----------------------

The top's clock tree is balanced against the partitions' own. Each
partition's timing view is written with its extracted wires, and beside it
the mean clock arrival at its registers behind its clock pin (1.445 ns at
slow in run G2). The top's tree meets the partition's clock pin early by
the view's clock tree paths, and its report gives the partition's register
arrival against the mean of the top's own registers.

Each partition has four scan chains, and the top has two ``clk`` chains and
one ``pclk`` chain. No chain mixes clocks or ends on a synchronizer's first
stage. The partitions' chains have their own top ports (interface
specification, section 2).

8. Floorplan
============

The die is a rectangle of about 2.5:1, long side east-west. It was first
estimated at 4.5 mm by 1.78 mm and is sized from synthesis, as below.

- South row. The four partitions, ``u_quad0`` at the west, separated by three
  channels of at most 30 um. A strip of at least 20 um along the south edge
  holds the ADC port buffers. Each partition sits above its own four channels.
- North band. It spans the width above the partitions and holds the partition
  slices, the assembler and the two output SRAMs. One sits at the north
  edge above ``u_quad2``, flush with its west side, and one above ``u_quad3``,
  flush with its east side, each with its pins facing south to the assembler.
  The column above each channel stays clear for the pass-through.
- East strip. About 200 um wide and the full height, east of ``u_quad3``. It
  holds event control, the stream output, the APB block, the load path and the
  buffers of the east-edge pins.
- Channels. They carry the pass-through bus only, its bits split over the
  three channels in bit order west to east (32, 32 and 33 with the valid).
  Stage one sits at each channel's south mouth and stage two near the north
  edge above the channel. Each channel and the column above it is a
  placement region of the bus alone, with three rows of repeaters about
  440 um apart.

The partition's outline was sized at the RTL freeze from its synthesized
cell area. That area grows by 30% for scan, the clock tree and repair, and
must fill 52% of the core less the four SRAMs. The flow now takes the fixed
outline of the table below and reports the utilization that the netlist is
expected to reach in it. The aspect ratio is 1.38, and the calibration
channel is 150 um wide. The die holds the four partitions, the three
channels, a 24 um south strip, a 200 um east strip and a north band of
170 um under the SRAMs. That band was first 110 um, and global routing
overflowed there by 29,000 tracks (``runs/route-top-01.rst``).

The outlines below are fixed at the RTL freeze of commit ``36d8239``. After
the freeze an RTL change needs a reason from a report, a review finding or a
failing test, given in its commit message.

.. table:: Outlines at RTL freeze

   =========  ===================  ====================  =====================================
   Level      Width x height (um)  Area (um2)            Basis
   =========  ===================  ====================  =====================================
   wfc_quad   1123.68 x 1553.58    1,745,727             52.0% utilization routed (run L4)
   wfc_top    4788.96 x 1950.48    9,340,771             2.46:1, four partitions in a row
   =========  ===================  ====================  =====================================

The partition's four SRAMs form two
facing pairs. The lower pair is mirrored (pins up) and the upper pair is not
(pins down), so all pins face a calibration channel between the pairs, which
holds the four calibration pipelines. The input registers are on a south
strip. The feature and coding units fill the north region, each channel's
coder kept compact in one place. ADC pins are on the partition's south edge in
channel order. Every other pin is on the north edge, with the clock pin at its
middle.

Partitions route signals on Metal1 to Metal5, with their grid on Metal5 and
TopMetal1 and their supply pins on TopMetal1. Metal5 straps cross every SRAM's
Metal4 supply pins. The top routes signals up to TopMetal1 and puts its grid on
TopMetal2, joined to the partitions' TopMetal1 pins. The static IR-drop limit
of 3% per rail is shared as 2% inside a partition and 1% in the top.

Spare cells. From release 2.0 on, both levels carry spare cells for later
metal-only changes. They are placed in groups after global placement by a
script that finds each region by query, with every input tied, every output
open and the flops' clock pins tied low, so that they draw no clock power.
They count in the utilization and in the cell counts. The spare flops are
scan flops, so that a change that uses one can stitch it into a chain, and
until then they are on no chain. The scan shift check finds them by their
name and leaves them out of its register count. The requirements ask that
every cell serve the function, and spares serve the later change for which
they are kept, which is their written reason. Each group holds the
cells below, the kinds that a fix of control logic needs.

.. table:: Spare cell group

   ===================  =====
   Cell                 Count
   ===================  =====
   sg13g2_sdfrbpq_1     2
   sg13g2_nand2_1       2
   sg13g2_nor2_1        2
   sg13g2_inv_1         2
   sg13g2_mux2_1        1
   ===================  =====

The partition has eight groups, one in each channel's coding region, two in
the calibration channel and two by the north pins. The top has ten, one
above each partition, two in the assembler strip and four in the east strip.
The integration notes list every spare with its place.

9. Budgets
==========

9.1 Partition boundary
----------------------

Every partition input is registered near its pin, and every partition output
comes from a flop. The boundary paths are split between the levels as below.
A top share counts from the top's port or flop to the partition pin.

.. table:: Partition boundary budgets (ns, at 9.71 ns)

   ==================  ===========  ===============  =================
   Path                Top share    Partition        Partition SDC
   ==================  ===========  ===============  =================
   adc_* pin to flop   4.4 + 1.2    3.8 less setup   input delay 5.6
   top flop to input   4.0          5.4 less setup   input delay 4.0
   output to top flop  4.0          5.4              output delay 4.0
   ==================  ===========  ===============  =================

The ADC path is timed flat at sign-off. Its top share of 1.2 ns covers the
port buffer in the south strip and at most 400 um of wire to the partition's
south pins. The other paths are flop to flop, and 4.0 ns covers a slice flop's
clock-to-output and up to 1.5 mm of buffered wire.

9.2 Queue sizing
----------------

The channel queues are sized from the slowest service they can see and the
fastest arrival the credit allows. Cycles are counted from the cycle T in
which a start is taken on the pins (section 4.1), and Q = 3 is the queue
threshold of the start rule.

Service. The assembler takes one word in every cycle in which a slice holds
one, and it never waits, since a word always finds room in its SRAM's
posted-write buffer (section 4.2). It serves first the slices of partitions
whose ``q_low`` is low, in turn among them, so a partition with a queue
above Q gets at least one word in every 4 cycles, from the second cycle
after its ``q_low`` fell. Each served word returns a credit, and the
partition then sends from its deepest queue, ties in turn. A queue at its
partition's deepest level therefore gets at least one of every 4 sends, and
at least one word in every 16 cycles, which is the service of the first
design's round-robin. A queue below that level is bounded by the deepest
one. A partition whose queues all hold at most Q words may wait behind the
others for as long as they stay above Q.

Arrival. The start in cycle T was taken only because every queue held at
most Q words in cycle T - 5 and every channel had queued the feature word
of the event before. From T - 5 on, a queue only loses the old words. The
code of sample i is packed in cycle T + 11 + i, since the sample is on the
pins in cycle T + 2 + i at the earliest. The first data word needs sample 2,
and by cycle T + 11 + i the channel has queued at most allowed(i) words
(section 3.7).

Bound of the credit phase. While a channel sends at its credit from the
start, the queue has sent at least floor((16 + i) / 16) words since T - 5
in cycle T + 11 + i, so it holds at most::

   Q + allowed(i) - floor((16 + i) / 16)  <=  Q + 5

words, with the bound reached where i + 1 is a multiple of 16. The table
below follows a channel at its credit after a start at the threshold, with
its three old words served as slowly as possible.

.. table:: One queue at its credit after a start at the threshold

   ==========  =======  ==========  =============  ===========
   Cycle       Sample   Words sent  Words queued   Queue holds
                        since T-5   (old and new)  at most
   ==========  =======  ==========  =============  ===========
   T - 5       -        0           3 + 0          3
   T + 13      2        1           3 + 1          3
   T + 18      7        1           3 + 5          7
   T + 26      15       1           3 + 6          8
   T + 42      31       2           3 + 7          8
   T + 74      63       4           3 + 9          8
   T + 85      feature  5           3 + 10         8
   ==========  =======  ==========  =============  ===========

Late bursts. The credit bounds the words a channel has queued since the
start, not the words it queues at once. A channel that sends nothing until
sample 50 has a credit of 8 words there, and may queue 8 or 9 words in the
last 13 samples while its queue gets one word in 4 to 16 cycles. No bound
of the queue follows from the credit then, and it rests on the data rate
of the event and on the cycle model. At 2:1 an event has at most 96 data
words, so only a few channels can burst at once. The cycle model found at
most 7 words in any queue over the sequences of section 2.1, the busy
events, four busy channels in one partition with 9 words each
(``--busy``), 200 random runs at 2:1 or better under random back-pressure
(``--bound 200 --at-rate``) and the stream patterns below. Round-robin in
the partition and at the assembler reached 8 in the busy cases. Below 2:1,
events in which many channels send 9 words each in the last samples filled
a queue to 9 words (``--bound 200``). The credit argument does not depend on
the arbitration, so the first design's rules have the same gap, and a
queue of 8 words would overflow for some waveforms worse than 2:1. A deeper
queue does not close it, since over a longer ROI the credit reaches 15
words, and a credit that also limited the burst after an idle start would
cut channels of events at 2:1. A data word that finds 8 words in its queue
therefore cuts its channel (section 3.7), so no word is lost without the
truncation flag. The feature word comes about 10 cycles after the
channel's last data word (table above). When all four queues of a
partition are full they are served in turn, each once in 16 cycles, so the
feature word can find its queue still holding 8 data words (run
``feature_full`` of the partition's testbench). Each queue therefore has a
ninth entry that only the feature word takes, and an RTL assertion checks
that no word is pushed into a queue of 9.

Threshold. The threshold sets how soon a late event lets the next start in.
The late event of section 2.1 holds at most 3 words in every queue from
T + 114, so the next start is taken at T + 118. At a threshold of 2 that
start comes at T + 134, and run ``late_pulse`` would give 134 cycles per
event.

Busy channel. A late event at 2:1 whose channel 0 sends 8 data words (and
channels 5 and 9 five) holds partition 0 at 30 words. With round-robin in
the partition and at the assembler, channel 0 got every sixteenth word, and
the next start came at T + 135 (9 words: T + 151). Sending the deepest
queue first and serving the full partition first bring it to T + 120 and
T + 121 in the cycle model.

Late event, then early event. The early event starts at T + 118, and its
channels queue five words each between T + 131 and T + 136, while the late
event's last words still leave. The cycle model gives a deepest queue of 7
words in that burst and 115.03 cycles per event over events 100 to 199 of
the pair repeated.

Banks. A bank is busy from its start to its last read, 292 cycles for the
late event, and is needed again four events later. Once the stream falls
behind, starts are paced by the release of banks, so the rate holds only if
the stream then reads at one word a cycle. With a bank in one SRAM this
failed: the stream read event j - 2 from the SRAM that the late event j
wrote, lost about 47 cycles to its writes, and the spacing settled at 130.67
cycles (late, early, early) and 138.29 (30 early events, then late ones).
Spreading every bank over both SRAMs gives the stream and the assembler
one port each on average, and the rate of section 2.1 holds over long runs
and after a stall.

Posted writes. A read issued in cycle t takes the port in t + 1, and the
hold is taken from the buffer's fill register. A buffer that holds
``POST_HOLD`` - 1 words in t can take one word in t and one in t + 1 while
both cycles read, so it holds ``POST_HOLD`` + 1 words at most, and from then
on it writes in every cycle because no read was issued. ``POST_DEPTH`` is
therefore ``POST_HOLD`` + 1. The hold itself sets how often the stream gives
way. The assembler's writes come in runs to one SRAM, because the slices are
served in turn and the same word of channels 4 apart lies in the same SRAM,
and while the stream reads at one word a cycle the buffer grows by one word
every second cycle of such a run. With a hold of 15 words the buffer held
at most 7 words over the sequences of section 2.1 (``--hold``). The hold is
set at 7 words with 8 entries, the smallest at which the stream lost almost
no cycles there. Lower holds give way too often, as the table below shows
over those sequences with the stream always ready.

.. table:: Hold of the posted writes against the rate (cycle model)

   ======  =====  ============  ===========  ============
   Hold    Depth  Late x 200    Worst        Cycles lost
   ======  =====  ============  ===========  ============
   3       4      137.00        137.33       27,061
   4       5      124.00        124.33       10,478
   6       7      118.00        119.52       259
   7       8      118.00        119.52       3
   15      16     118.00        119.52       0
   ======  =====  ============  ===========  ============

Back-pressure. When the stream stops, the assembler still takes one word a
cycle, since the SRAM ports are then free for writes. A start needs a bank
whose last read was issued, so at most four events are held and no word
reaches an unread address. The assembler never waits for the stream, and the
stream waits only for closes, so there is no deadlock. The cycle model ran
every sequence with the stream ready in 4 of 7 cycles and with stalls of 400
cycles in every 1,200, and no queue held more than 8 words, no buffer more
than 8 and no word was overwritten.

Comparison. The organizations below were compared in the cycle model over
events 100 to 199. Flops are counted against the first design. Study C of
run B1 (two banks, a bank reused while words are unread) is made safe only
by holding each write to an unread word, and under back-pressure a held
channel then keeps its whole event in its queue, at least 3 + 9 + 1 = 13
words for a 64-sample ROI and 19 for a longer one.

.. table:: Organizations compared (cycles per event from model/wfc_rate.py)

   ======================================  =====  ======  ===========  ===========  ========
   Organization                            Queue  Flops   Late, early  Early x 30,  Workload
                                           words  top     and early    then late
   ======================================  =====  ======  ===========  ===========  ========
   First design                            8      0       136.33       150.00       130.56
   Study C with a write hold               13     +80     -            -            -
   Four sets of feature registers          8      +2,430  124.67       129.38       116.04
   Feature word held in its queue          8      +380    124.67       129.40       118.04
   Features in the bank                    8      -1,660  135.33       145.32       125.52
   As above, 16 posted writes a bank SRAM  8      +730    130.67       138.29       119.88
   Interleaved banks, hold 3 of 4          8      -1,050  137.33       137.00       116.64
   Interleaved banks, hold 7 of 8          8      -450    114.34       118.00       110.04
   ======================================  =====  ======  ===========  ===========  ========

The last row is the chosen organization, with the partition sending its
deepest queue first and the assembler serving full partitions first. The
two rows above it use the same arbitration. Four register sets of feature
words would add about 6,000 cells and take the top over its ceiling of
24,000 cells. The chosen organization removes about 450 flops from the top,
and the posted-write buffers are placed with the assembler between the two
SRAMs. Each partition later gained 268 flops, the feature entry of each
queue, after its own testbench found a feature word meeting a full queue
(section 9.2). The table counts the top's flops and that entry of each
partition.

.. table:: Storage of the chosen organization against the first design

   =================================================  ===========
   Item                                               Flops
   =================================================  ===========
   feature registers, 2 x 16 x 64                     -2,048
   posted-write buffers, 2 x 8 x (64 + 9 + 1)         +1,184
   buffer pointers and fills, 2 x (3 + 3 + 4)         +20
   close counts of the buffers, 2 x 4                 +8
   header fields of banks 2 and 3, 2 x 160            +320
   feature-seen masks of banks 2 and 3, 2 x 16        +32
   feature counts of the channels, 16 x 2             +32
   feature entry of each channel queue, 4 x 67        +268 a partition
   =================================================  ===========

The 160 header bits of a bank are the event number (16), ROI start (10) and
length (11), the coder parameters (18), 16 word counts of 5 bits, the
truncation mask (16) and the word total (9). The feature-seen mask marks the
channels whose feature word has arrived, from which the 16th is found.


9.3 Size and utilization
------------------------

Utilization is the placed standard-cell area (no fill or decap) over the core
area less the SRAM footprints. It is 52% in the partitions at the routed
database, with 50 to 54 accepted, and the project's own script measures it.
The planned sizes are 24,000 cells for the partition and 16,000 for the top's
own logic, so the size check's ceilings are 36,000 and 24,000 cells.

The requirements estimate the partition at 18,000 cells and the top at
12,000, with ``FIT_TAPS`` set within 4 to 8 to come nearest. The synthesis
runs of ``runs/`` gave the partition counts below (IHP slow corner, with
clock gates inferred). Each tap adds one multiplier to the fit and one sample
to each of the four windows.

.. table:: Partition cells against FIT_TAPS

   ========  ======
   FIT_TAPS  Cells
   ========  ======
   4         25,829
   5         27,122
   6         28,307
   7         29,731
   8         30,808
   ========  ======

``FIT_TAPS`` is therefore 4, and the partition is about 26,000 cells, not
18,000. The channel queues (2,412 bits of register) and the four coders and
packers hold most of it, and no value of ``FIT_TAPS`` removes them. The top's
own logic is about 21,000 cells, not 12,000, since each bank kept its 16
feature words in registers (DR-15). Section 4.2 moves them into the banks and
adds the posted-write buffers, about 450 flops fewer in all (section 9.2).
Both stay under the size check's ceilings.

10. Verification
================

A Python reference model (``model/``) gives, bit for bit, the event stream for
any input, and its decoder recovers every channel from the event alone. The
top-level testbench (``tb/``) is written from this specification and checks
every event word against the model's stream. Its workload run prints
``FIGURE event_cycles N``, the mean cycles between taken event starts over at
least 16 back-to-back 64-sample events, and ``FIGURE compression_ratio R`` as
defined in section 2.1. The goals are at most 128 and at least 2.0. The
same testbench runs with the sky130 maps.

The partition has a testbench of its own at its ports, which is its sign-off
bench. It drives the event start, the ADC inputs, the load port and the word
port with its credits as the top does, and checks every word with its tags
against the model, channel by channel, and every output in every cycle as the
interface specification, section 7, defines it. Its cases come from the same
model. The top's testbench also runs the partitions where they stand.

The rate of section 2.1 is measured by runs of at least 200 events of the
late, mixed and busy sequences, with the figure taken over events 100 to
199, and by ``late_pulse`` after one stall of the stream. A queue that is
full cuts its channel (section 3.7). The partition's own testbench reaches
that rule by holding back the credits of its word port, and checks that
each channel so cut is a prefix of the model's channel with the truncation
flag set.

10.1 Clock gate checks
----------------------

Each gate of section 7.4 is checked in RTL simulation by a monitor of its
level, which ``make sim`` and ``make sim-sky130`` attach to the top's and
the partition's testbenches. The monitor forms the gate's condition from
the registers and pins that the tables of section 7.4 name, never from the
gate's own enable. It samples the condition at the rising edge of ``clk``
and counts the rising edges of the gated clock from one falling edge of
``clk`` to the next. A cycle is judged when ``scan_en`` is low and the
``rst_n`` of the gate's module was high at that rising edge and did not fall
during the cycle. The cycles of a reset are not judged, because a gated
register with an asynchronous reset needs no edge there, but the first cycle
after the release is. In a judged cycle the gated clock must rise exactly
once if the condition held and not at all otherwise. The calibration gates
take the channel's gated clock, so their edge is due only where that clock
also rose, and a condition with the channel clock stopped fails as well.

Each monitor prints one line for each gate at the end of a run, with the
cycles judged, the cycles with the condition, the gated edges and the missed
and extra edges. ``make sim`` adds these up over the runs of each level and
fails when the condition of a gate never held. ``make sim-gates-bad`` runs
copies of the RTL in which one gate enable is tied high or low, or a channel
gate is shut, and passes only when the monitor stops each of them.

A monitor that recomputes each enable from the tables cannot find a fault
in the tables themselves. ``make sim-lockstep`` therefore runs every case of
both testbenches twice, once with every clock gate forced open, and compares
the ports cycle by cycle wherever this specification and the interface
specification define them.

11. Sign-off
============

Both levels are judged by the sign-off command, configured in ``signoff/``
for ``wfc_quad`` and ``wfc_top``. The project's own checks cover what that
command does not measure: scan shift, unknown control outputs after reset,
timing across the hierarchy, and the targets of sections 8 and 9 that it has
no check for. They run on the final databases of both levels.

11.1 Sign-off run
-----------------

``make signoff`` is the only way the sign-off figures are made. It removes the
build folders of synthesis, layout, sign-off and the checks, and rebuilds both
levels from the sources. The partition is synthesized and laid out to its
final database and GDS, and its abstract and timing views are written. The top
is then synthesized and laid out against those views, in a make run of its
own. The sign-off command runs on the partition and then on the top, one at a
time, because the top's run needs the partition's pass on the same GDS. The
project's checks follow, and the run ends with a table of every check of both
levels and of the project.

The design is signed off when both levels give SIGNOFF PASS and every project
check passes. A check that cannot run, because a file, a report section or a
tool is missing, fails. A project check that misses stands in
``signoff/pending`` under its name, which has no colon, with its figure and
cause. The project checks are listed below.

.. table:: Project checks

   =================  ================  ==========================================
   Name               Target            Passes when
   =================  ================  ==========================================
   scan_shift_quad    check-scan        every chain of the partition shifts
                                        exactly its length (11.2)
   scan_shift_top     check-scan        every chain of the top, through the
                                        partition netlists, shifts exactly its
                                        length (11.2)
   control_x_rtl      check-control-x   no control output of the RTL is unknown
                                        after reset (11.3)
   control_x_netlist  check-control-x   the same for the final netlists (11.3)
   flat_timing        check-flat        no setup or hold slack is negative in
                                        the flat design (11.4)
   targets            check-targets     every target of 11.5 holds
   =================  ================  ==========================================

``make check-bad-inputs`` runs each check on copies of its inputs that are
broken on purpose (``tests/*_bad.sh``) and expects the failure. It needs the
final databases and is run after ``make signoff``.

11.2 Scan shift
---------------

The final netlists are simulated in four states with delay-free cell models
written from the slow Liberty, the kit's SRAM models and the testbench's model
of the clock gate. ``scan_mode`` and ``scan_en`` are held at 1, the resets are
inactive, every functional input is 0, and ``clk`` and ``pclk`` run in phase
at 40 ns. Each chain gets its own pseudo-random sequence. The chain lengths are
taken from the layout's chain report. A chain passes when the 64 bits that
follow its length arrive at its ``scan_out`` exactly that many edges after
they were applied. Every register of a netlist must be a scan flop, and the
lengths of its chains must add up to their number. The chains are listed
below.

.. table:: Scan chains

   ========  ==========  =====  ====================================
   Level     scan_in     Clock  Registers
   ========  ==========  =====  ====================================
   wfc_quad  0 to 3      clk    the partition's four chains
   wfc_top   4q + i      clk    chain i of ``u_quadq``
   wfc_top   16, 17      clk    the top's own clk registers
   wfc_top   18          pclk   the APB block's registers
   ========  ==========  =====  ====================================

11.3 Control outputs after reset
--------------------------------

A testbench of its own runs the RTL, and the final netlists of both levels, in
four states. Registers and SRAM words start unknown. ``rst_n`` and
``presetn`` fall 1 ns and 2 ns after time 0, so that every asynchronous reset
sees an edge, and rise after 20 ``clk`` cycles and 4 ``pclk`` cycles later.
The testbench then reads ID and STATUS, sets load mode, writes the calibration
words of cells 0 to 7 on every channel, clears load mode, sends one word
through the pass-through and one event of 8 samples on every channel, and
takes the event from the stream. The calibration words are written first,
because an unwritten SRAM word is unknown and would reach the word counts.

The outputs below are sampled at every falling edge of their clock, from the
first cycle of reset to the end of the run, and none may be unknown.

.. table:: Control outputs

   ================  =====
   Output            Clock
   ================  =====
   evt_ready         clk
   m_axis_tvalid     clk
   m_axis_tlast      clk
   trig_out_valid    clk
   apb_pready        pclk
   apb_pslverr       pclk
   ================  =====

11.4 Flat timing
----------------

The final netlists of the top and the partition are linked as one design
that keeps its hierarchy. The parasitics that the sign-off run extracted at
each level are read, the partition's at each of ``u_quad0`` to ``u_quad3``.
The top's constraints are read for each mode, with clocks propagated. Modes
``func`` and ``shift`` are each timed at the slow corner (1.08 V, 125 C,
maximum RC) and the fast corner (1.32 V, -40 C, minimum RC).

The layout keeps a port's name on the net ahead of that port's buffer, and the
netlist writer renames that net. Each net of the parasitics therefore takes
the name that the netlist gives the pins it connects, so that no net is left
without parasitics or given another's.

The check fails on a negative setup or hold slack anywhere in the flat design,
and on any loaded net without parasitics. The worst slack is also given for
paths between registers alone. For each partition it reports the worst
register paths into and out of its pins and the worst path from the ADC ports
to its pin registers. It also reports the clock arrival at the partition's pin
registers, at the top's registers that face them and at the registers of the
top's ports, with the spread of each group. These clock figures are reported
only, since each level's clocks are judged by its sign-off run.

11.5 Targets outside the sign-off command
-----------------------------------------

The targets below are measured on the final databases. The drop of each
supply rail is the sum of the worst static drops that the two sign-off runs
give for it, since the partition's drop adds to the top's.

.. table:: Targets measured by the project

   =====================  ===========================================  ===============
   Target                 Measured                                     Limit
   =====================  ===========================================  ===============
   Utilization            standard-cell area without fill and decap    section 9.3
                          over the core less the SRAMs, final
                          partition
   Channel width          gap between neighbouring partitions,         section 8
                          final top
   Outline                die width over height, final top             2.3 to 2.7
   Pass-through latency   register stages through data inputs from     section 4.4
                          each bit of ``trig_in_*`` to the same bit
                          of ``trig_out_*``, final top netlist
   Static IR drop         partition drop plus top drop, each rail      section 8
   =====================  ===========================================  ===============
