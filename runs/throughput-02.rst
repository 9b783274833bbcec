.. ------------------------------------------------------------------
.. throughput-02.rst    Event rate with late pulses, built design
.. ------------------------------------------------------------------

=================================================
Run B2: event rate with late pulses, built design
=================================================

Run B1 (``runs/throughput-01.rst``) left the event rate with late pulses at
150.00 cycles per event, against one event every 128 cycles at 2:1 for any
waveform. Its studies changed only the start and bank-free rules of one
buffer organization. Run B2 derives the storage that a start every 128
cycles needs, changes the organization, and judges it in the testbench, at
synthesis and at placement before any routing.

1. Derivation
=============

The worst case is a late event, whose 96 data words all complete after
sample 50, followed by an early one. The late event writes its bank until
about T + 178 and is read until T + 292, so with two banks the event two
later finds its bank busy. With the first design's start rule, every queue
at most one word, the next start also waited until T + 150. A cycle model
of the queues, the assembler and the stream (``model/wfc_rate.py``), which
gives exactly the first design's 150.00 and 130.56 cycles, compared the
organizations of plan section 9.2. The least storage that meets the rate
is the organization below, which as measured here adds no partition
storage. Each channel queue later gained a ninth entry for the feature word
(268 flops a partition, ``runs/mutants-04.rst``), after these figures.

- The two output SRAMs hold four banks of 256 words. Each bank is spread
  over both SRAMs by address bit 0, so the stream and the assembler share
  both ports, and a start still needs a bank whose last read was issued.
- Feature words go into the bank, in place of 2,048 bits of registers.
- Each SRAM has a posted-write buffer of 8 words, and the stream holds its
  reads while one holds 7, so the assembler never waits.
- A start waits until every queue holds at most 3 words. The partition
  sends its deepest queue first, and the assembler serves first the
  partitions that report a queue above 3.
- The start guard is 16 cycles.
- A data word that finds its queue full cuts its channel.

The plan change was reviewed before the RTL by a reader who had only the
requirements and the changed sections (DR-37 to DR-42). The first form had
each bank in one SRAM and round-robin service, and the reader showed the
rate settling at 130.7 to 138.5 cycles once the stream fell behind, and
start delays of up to 162 cycles after a busy channel. Both were fixed in
the plan before the RTL was written.

2. Testbench
============

The testbench runs below print their own event spacing. The figures of the
first design come from its RTL at commit ``828a3d4`` run on the same cases,
and those of the new design from ``make sim`` at commit ``c27261e``, which
gave the same figures with the sky130 maps.

.. table:: Cycles per event, first design against the new one

   ==============================================  ============  ==========
   Run                                             First design  New design
   ==============================================  ============  ==========
   ``late_pulse``, exactly 2.00:1                  150.00        118.00
   ``late_early``, events 100 to 199, 2.00:1       136.24        114.12
   ``stall_gaps``, late events after a stall       150.00        118.00
   ``workload``, 2.02:1 (``bench_event_cycles``)   130.56        110.08
   ==============================================  ============  ==========

The busy events of ``late_pulse`` (channel 0 with 8 or 9 data words after
sample 50) stay under 120 cycles, where the first design took up to 162.
Every word of every run is checked against the model. The RTL's assertions
on queue overflow, on a write to a bank word not yet read, on the posted
buffers and on the bank bit of each word held in every run. Each was seen
to fire on a changed copy of the RTL (a bank reused before its last read,
posted buffers of 2 words, a wrong bank count). The full-queue cut never
acted in these runs, and acted as specified, with the truncation flag set,
on a copy of the bench that held one slice back for 80 of every 200 cycles.

3. Synthesis and placement
==========================

Both levels were synthesized and placed before any routing, and then built
to the ECO stage at commit ``c27261e``, in which the partition flow takes the
outline fixed at the RTL freeze. A first placement had shown that the flow
still sized the partition from its cell area, so that 64 um2 more cells made
the die one row taller and left the locked area range.

.. table:: Size and placed timing, first design (build of ``828a3d4``) against the new one

   ==========================================  ============  ==========
   Figure                                      First design  New design
   ==========================================  ============  ==========
   partition cells, sign-off size check        24,818        24,938
   top's own cells, sign-off size check        18,865        17,234
   top registers, synthesis                    5,278         4,817
   partition utilization, placed               49.6%         49.74%
   partition utilization, routed after ECO     52.24%        51.78%
   partition setup, placed, slow (flow)        +1.169 ns     +1.416 ns
   top setup, placed, slow (flow)              +1.492 ns     +0.984 ns
   partition setup after ECO, slow (flow)      +1.124 ns     +1.453 ns
   top setup after ECO, slow (flow)            +0.806 ns     +1.531 ns
   ==========================================  ============  ==========

The partition gained the deepest-queue choice and the cut on a full queue,
120 cells, and stays inside 50 to 54%. The top lost the feature registers
and gained the posted buffers and two more header sets. Equivalence of
both synthesized netlists to the RTL passed. Sign-off figures of the new
design are those of run G7 (``runs/signoff-04.rst``).

4. Not covered
==============

The rate of 128 cycles rests on the testbench runs and on the cycle model's
searches over random mixes, not on a proof for every waveform. The
full-queue cut is not predicted by the reference model, so no top-level run
exercises it, and the partition's own testbench checks it at the
partition's ports. The regions are 15 words, so every channel of a ROI
longer than 947 samples is cut, where the first design kept up to 1,920
bits.
