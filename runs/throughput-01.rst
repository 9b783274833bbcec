.. ------------------------------------------------------------------
.. throughput-01.rst    Event rate with late pulses at 2:1
.. ------------------------------------------------------------------

==========================================
Run B1: event rate with late pulses at 2:1
==========================================

The requirement asks for one event every 128 cycles at 2:1 or better, for
any waveform. The plan met it only when each channel's first data word
reached its bank within about 45 cycles of the start. Run B1 measures the
worst waveform that 2:1 allows and studies three changes of the event
control and the stream on a copy of the RTL. None of the three is in the
design.

1. Directed run
===============

Run ``late_pulse`` (``tests/gen_cases.py``) loads the coder with K = 0, so a
quiet sample codes to one bit from sample 1 on, and sends 12 events back to
back on all 16 channels. Each channel is quiet up to sample 50, so its first
data word is complete with sample 50, and samples 51 to 63 code to escapes.
The window compresses 2.00:1 (96 data words an event). The workload's
figure window now ends with six such events after its 20 camera-like ones.

A trace of the RTL on the same events gives the timing of one event below,
in cycles after the start was taken.

.. table:: One late-pulse event, RTL at commit 88a506c

   ==============================================  ======
   Step                                            Cycle
   ==============================================  ======
   first data word written to the bank (t1)        65
   every channel queue at most one word again      147
   next start taken                                150
   bank closed (last feature word)                 176
   bank's last read issued                         291
   ==============================================  ======

The words of all 16 channels reach the assembler within about 14 cycles,
and it takes one word a cycle, feature words included. The start rule
(every queue at most one word) therefore holds the next start until 147
cycles, before the banks come into it.

2. Studies
==========

Each study changed a copy of the RTL and ran the two runs below with the
committed cases. The stream keeps a copy of the word counts of the bank
it reads in studies A and C, since a new start clears the assembler's.

.. table:: Cycles per event, Verilator, seed 1

   =====  ==========================================  ===========  ==========
   Study  Change                                      late_pulse   workload
   =====  ==========================================  ===========  ==========
   none   the design                                  150.00       130.56
   A      bank free once at most 40 words are unread  150.00       fails
   B      start rule without the queue condition      144.09       129.56
   C      A and B                                     126.36       fails
   C16    as C, bank free at 16 unread words          137.27       123.00
   =====  ==========================================  ===========  ==========

Study A shows that the queue rule binds first. Study B shows that the banks
bind next, at t1 + 2W + 16 + 19 over two events. Only study C reaches 128,
and it does so by letting a start take a bank 40 words before its last read.
In the workload, whose camera-like events complete their first words much
earlier, the next event's words then reached a bank that still held unread
words, and the bench saw wrong data (event 0, word 102). With the bank freed
at 16 words, about the earliest first write of any event, the late-pulse
events stay at 137.27.

A safe form of study C must hold back any word that reaches a bank with
unread words, and, without the queue condition, the channel queues must hold
the backlogs of two events. By the sizing of plan section 9.2 that is about
four more words in each of the 16 queues, some 1,070 more flops in each
partition, or about 5 points of utilization over the 50 to 54% that the
fixed outline allows. A third output bank would need a 19th SRAM. The item
stays open with its figure of 150.0 cycles (``signoff/pending``).

3. Not run
==========

No study was synthesized or laid out, and none was run under back-pressure
of the stream.
