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
partitions, the event control, the event assembler with its two output banks,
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
keeps the feature words in registers beside the bank. When all 16 feature words
of an event have arrived, the bank closes. The stream output reads closed
banks in event order and sends the header, the feature words and the used
data words.

2.1 Throughput
--------------

A 64-sample ROI on all 16 channels enters in 64 cycles. One event every 128
cycles is sustained at a compression ratio of 2:1 or better. The compression
ratio is 12 raw bits per sample over the bits of the data words sent, padding
included. At 2:1 a 64-sample ROI therefore gives at most 96 data words, and an
event at most 96 + 16 + 3 = 115 words.

Each bank takes one data word per cycle, and the stream sends one word per
cycle. With W data words, and the first of them reaching the bank t1 cycles
after the start, a bank is busy for at least t1 + W + 19 + W cycles, since the
header and feature words come from registers. It is free again once its last
read is issued, while its last words still pass the stream's pipeline and
buffer. At 2:1 (W = 96) the event two later finds the bank free at cycle 256
when t1 is at most 45 cycles.

The assembler also takes one word per cycle, feature words included, and a
start waits until every channel queue holds at most one word (section 4.1).
When the channels complete their words late, an event's words reach the
assembler in one burst, and the queues are low again only about t1 + W - 15
cycles after the start. This gives the same bound of t1 at most about 45
cycles.

The first data word of a channel is complete once 64 code bits have been
packed. Sample 0 takes 14 bits and every later sample at least one, so the
first word is complete with sample 50 at the latest, and t1 is then 65
cycles. An event with such a start can still be exactly 2:1, because the
13 samples after sample 50 can carry the other 320 bits of the channel's
384 (about 25 bits a sample, which escape codes give for Umax of 11 or
more). Such events, back to back, are sustained at one every 150 cycles
(run ``late_pulse``).

The rate of one event every 128 cycles is therefore met for waveforms whose
first data word is complete within about 30 samples, or that compress better
than 2:1. It is not met for every waveform at 2:1, which the requirement
asks for, and the item stays open (``signoff/pending``). Meeting it needs the
queues to hold the backlogs of two events and a bank to take a new start
before its last reads, and the queues do not fit in the partition's fixed
outline. The workload of section 10 gives 130.6 cycles per event at 2.02:1,
with six events of the latest kind at the end of its figure window
(``runs/throughput-01.rst``). The channel queues hold the backlog while data
words arrive faster than one word per cycle.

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

   allowed(i) = min(30, 5 + floor((i + 1) / 16))

data words once the code of its sample i (from 0) has been packed. This credit
keeps every channel queue from overflowing at any input timing, and makes the
cut a function of the data alone. When a completed word would make the
channel's count of data words exceed allowed(i), where i is the sample whose
code completed it or the last sample for the padded word, the channel is cut. That word and every later data word of the
channel in this event are dropped, and the truncation flag is set.

A 64-sample ROI in which every sample after the first codes to at most 8 bits
is kept whole, since its code then takes at most 14 + 63 x 8 = 518 bits, or 9
words with padding, and never runs ahead of the credit. Over long ROIs the
credit allows 4 bits per sample, and the region of 30 words ends every
channel at 1920 bits.

3.8 Channel queues and partition output
---------------------------------------

Each channel has a queue of 8 words. Each entry holds a 64-bit word, the bank,
a last flag (set on the feature word, which is always the channel's last word
of the event) and the truncation flag. The partition output takes the head
words of the four queues in round-robin order and sends one word per cycle
on its word port, tagged with the channel. The port is credit based, because
every partition input is registered at its pin (interface specification,
section 7). The feature word of a channel is
queued after its last data word.

A partition reports ``q_busy`` from the arrival of an event until every
channel has closed its ROI, flushed its packer and queued its feature word.
The event control starts an event only when no partition is busy and every
queue holds at most one word (``q_low``). Section 9.2 shows that a queue then
never holds more than 8 words. Overflow is an assertion in the RTL and never a
silent loss.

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
   Output buffer          wfc_obuf     two 512x64 banks (ping-pong)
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
- at least 10 cycles have passed since the last start was taken, and no
  partition is busy (``q_busy``) with it,
- a bank is free (closed and completely read, or never used),
- every channel queue holds at most one word,
- after a reset of the clk domain, ``adc_valid`` has been low on every
  channel for 256 consecutive cycles at least once.

``evt_ready`` falls in the cycle after a start is taken. The 10-cycle guard
covers the round trip from the event control to the farthest partition and
back. The quiet guard after reset lets an ADC that was not reset finish the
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

Events take banks 0, 1, 0, 1 and so on from reset. The event number counts
events taken since the clk domain's reset, from 0, and wraps at 16 bits.

4.2 Event assembler and output buffer
-------------------------------------

The assembler takes one word per cycle from the four slices in round-robin
order. A data word is written at once into its bank at address 30 c + j, where
c is the channel and j the word's number within the channel (from 0, j < 30).
A feature word is kept in the bank's own register for channel c. Each bank
also has registers for the word counts, the truncation mask, the event
number, ROI start and length and the coder parameters of its event, from which
the stream forms the header. A bank closes in the cycle after the 16th feature
word of its event has arrived.

4.3 Stream output
-----------------

The stream output reads closed banks in event order. It sends the three
header words and the 16 feature words from the bank's registers, and then for
each channel in order its data words from the SRAM, so an event has 19 plus
the sum of the word counts words.
``m_axis_tlast`` marks its last word. A bank is free once its last word has
been read from it (section 2.1). AXI4-Stream rules apply, so
``m_axis_tdata`` and ``m_axis_tlast`` hold while ``m_axis_tvalid`` is high
and ``m_axis_tready`` is low.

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

Every event starts with three header words, followed by one feature word per
channel and then each channel's data words. Bit 63 is sent first in the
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
   1       7:0     8      0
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

A decoder recovers every channel from the event alone. The header gives the
coder parameters, each channel's word count and truncation flag, and the
feature word gives the number of samples. A truncated channel decodes into
the samples whose codes lie wholly inside the words sent. A channel closed by
timeout decodes into its N samples, and its N below the ROI length shows
where it ended.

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
   wfc_ram_obuf  output banks                2      RM_IHPSG13_1P_512x64_c2_bm_bist
   ============  ==========================  =====  ================================

Both wrappers have one read or write port with a read latency of one cycle
(data in the cycle after the address). On sky130 each calibration memory maps
to four ``sky130_sram_1kbyte_1rw1r_8x1024_8`` and each bank to two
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
clears it. The output banks need no such rule, because no word written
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

``clk`` and ``pclk`` are asynchronous. The crossings are listed below.

.. table:: Crossings

   ========================  ======================  =========================
   Crossing                  Scheme                  Bound
   ========================  ======================  =========================
   APB request to clk        four-phase handshake,   one clk period on the
                             held data and tag       held data and request
   clk acknowledge to pclk   four-phase handshake,   one clk period
                             held read data and tag
   clk out-of-reset to pclk  two-flop synchronizer,  one clk period
                             cleared by rst_n
   rst_n, presetn            reset synchronizers     asynchronous assert
   ========================  ======================  =========================

Every request carries a tag bit that toggles from one request to the next,
and the acknowledge returns the tag of the request it answers. The pclk side
takes only an acknowledge with its own tag, and raises a new request only
once the acknowledge is low. The clk side answers a request only if it is
still high with the same tag when the access is done, so a request withdrawn
by a reset of the pclk domain is never answered as the next one. The
out-of-reset synchronizer in the pclk domain is cleared asynchronously by
``rst_n`` itself, so even a pulse of ``rst_n`` shorter than a ``pclk`` period
is seen on the pclk side.

7.1 Resets
----------

``rst_n`` resets the clk domain and ``presetn`` the pclk domain. Both assert
asynchronously and are released through a two-flop synchronizer, which
``scan_mode`` bypasses. A reset of one domain alone returns that domain to
idle without a false transfer on the other side.

While the clk domain is in reset, ``evt_ready``, ``m_axis_tvalid`` and
``trig_out_valid`` are low, samples are ignored, and the pclk side ends every
access to clk-domain registers at once with ``apb_pslverr``. The reset turns
load mode on, so no event is taken until software has reloaded the
calibration memories and cleared ``CTRL.LOAD_MODE`` (section 6). An event
cut by ``rst_n`` is lost. Its late samples end before the next start can be
taken, because of the quiet guard of section 4.1. The stream's consumer must
be reset with ``rst_n``. After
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
runs both at 40 ns with ``scan_en`` and ``scan_mode`` at 1. Every channel's
pipeline from calibration to packer is clocked through its own ``wfc_cg``,
enabled while the channel is open or still has samples or bits in flight,
and for a load-port access to its calibration memory, whose read register
is behind the same gate.
Each output bank's SRAM clock goes through its own ``wfc_cg``, enabled in
cycles with an access to it. The clock gates' test enable is ``scan_en``.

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
  slices, the assembler and the two output banks. One bank sits at the north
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

The partition's outline follows from its synthesized cell area. That area
grows by 30% for scan, the clock tree and repair, and must fill 52% of the
core less the four SRAMs. The aspect ratio is 1.38, and the calibration
channel is 150 um wide. The die holds the four partitions, the three
channels, a 24 um south strip, a 200 um east strip and a north band of
170 um under the banks. That band was first 110 um, and global routing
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

An event starts only when the previous event has left every channel
pipeline and every queue holds at most one word. The credit of section 3.7
then lets a channel queue at most 5 data words above a rate of one word every
16 samples. The round-robin of the partition output and of the assembler
serves every non-empty channel at least once in 16 assembler cycles, and the
assembler writes data words only, so nothing else takes its cycles. With the
one old word, the 5 words of credit, the feature word and one word of
rounding, a queue holds at most 8 words.

The backlogs of two events therefore never add up. Even when two events are
started as closely as ``evt_ready`` allows, the second one opens only after
every channel has queued the first one's feature word and every queue has
drained to one word, so the queues are sized for one ROI.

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
18,000. The channel queues (2,144 bits of register) and the four coders and
packers hold most of it, and no value of ``FIT_TAPS`` removes them. The top's
own logic is about 21,000 cells, not 12,000, since each bank keeps its 16
feature words in registers (DR-15). Both stay under the size check's
ceilings.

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
