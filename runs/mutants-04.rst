.. ------------------------------------------------------------------
.. mutants-04.rst    Partition bench on the changed event organization
.. ------------------------------------------------------------------

=====================================================
Run M4: the partition's bench on the four-bank design
=====================================================

Run M3 checked the partition at its ports under the first event
organization. The plan and the RTL have since changed: ``q_low`` holds up to
three words, the partition output sends its deepest queue first, the top
serves first the partitions whose ``q_low`` is low, the start guard is 16
cycles, the region is 15 words, and a data word that finds its queue full
cuts its channel. Against those changes the bench failed four of its nine
runs, on cases made for a region of 30 words and on ``q_low`` judged at one
word. This run brings the bench and its cases to the new
rules, adds the runs ``queue_cut`` and ``feature_full``, and repeats the
function checks on the same draw.

1. Bench changes
================

The bench takes ``QUEUE_LOW``, ``QUEUE_DEPTH``, ``SLICE_DEPTH``,
``START_GUARD`` and ``QUADS`` from ``wfc_pkg``, and the generator reads
``QUEUE_DEPTH`` and ``QUEUE_LOW`` from the same file. Interface
specification section 7 was rewritten to the rules below, and the bench
checks them as written there.

- Starts come at least ``START_GUARD`` cycles apart.
- The bench serves its slice as the top does. A served word's credit is on
  ``q_credit`` two cycles later, a partition whose ``q_low`` was low is
  served in at least one of every four cycles in which the slice holds a
  word, and while ``q_low`` is high the bench may hold its four words for up
  to 96 cycles. Mode 2 serves only when it must.
- Once every word is queued, each word must come from a channel with the
  most words left, ties taken in turn after ``q_chan``.
- A channel cut by a full queue must send a prefix of the model's data
  words, at least ``QUEUE_DEPTH`` - ``QUEUE_LOW`` = 5 of them, and then the
  model's feature word with ``q_trunc`` set. The events in which such a cut
  may happen are marked in the ``.exp`` file, and the order and ``q_low``
  checks wait while one of their words is due.

Each new check was seen to fail once. A copy of ``wfc_qout`` with plain
round-robin order failed runs ``workload``, ``truncation`` and ``loads`` on
the order check, and a copy of ``wfc_pack`` whose full-queue drop leaves
the channel uncut failed ``queue_cut`` on the prefix check.

2. Full-queue cut
=================

Run ``queue_cut`` reaches the cut with legal port behaviour. Its late
bursts put up to 9 data words on a channel in the last 14 samples (first
data word with sample 50, worse than 2:1), back to back, so that each start
finds up to three words of the event before in each queue, under the
slowest legal drain and then under the random and full-rate drains. The
queues reach 8 words and 25 channels of its 17 events are cut, each after 5
to 8 data words, each a prefix of the model with the truncation flag, while
every other channel is exact. Three of four late events at exactly 2:1 (6
data words on each channel) lose the padded word of channel 3 under the
slowest drain. The sparse random drain (mode 3) cuts 7 channels, and the
other random drain and the full rate cut none.

.. code-block:: text

   CUT event 1 channel 0 after 6 of 9 data words, cycle 1687
   CUT event 3 channel 3 after 5 of 8 data words, cycle 2023
   CUT event 8 channel 3 after 5 of 6 data words, cycle 3066
   wfc_quad_tb: 25 channels cut by a full queue
   BENCH PASS

3. Feature word into a full queue
=================================

Run ``feature_full`` fails. Its first two events are late bursts better than
2:1, sent back to back under the slowest legal drain: 7, 5, 3 and 7 data
words on the four channels, then 6, 7, 5 and 5. The second event starts
with three words of the first in every queue, and the bench holds the four
words of the slice while ``q_low`` is high. About 57
cycles after the start its data words begin to arrive, and about 17 cycles
later all four queues hold 8 words. The partition then gets one credit in
four cycles, and the tied queues take it in turn, channels 2 and 3 first.
Channel 0's feature word, the first that the fit gives, arrives about 81
cycles after the start while its queue still holds 8 words.

.. code-block:: text

   %Error: wfc_qout.sv:237: Assertion failed in wfc_quad_tb.dut.u_qout.unnamedblk11: 'assert' failed.

Without the assertion, as the sign-off command's mutant check runs the RTL,
the feature word overwrites the oldest word of the queue, here the last data
word of the first event, and the bench finds that channel one word short and
followed by a feature word without its flag:

.. code-block:: text

   feature_full: cycle 1537: event 0 channel 0 sent 6 of its 7 data words without the truncation flag

The plan's argument (sections 3.8 and 9.2) that a full queue is its
partition's deepest and is served once in four cycles holds for a single
deepest queue only. With k queues tied at 8 words, each gets one word in
4k cycles, and the feature word comes about 10 cycles after the channel's
last data word. The RTL is not changed here, so the run stays in as a
listed miss.

The case needs the top to hold the partition's credits while its ``q_low``
is high, which the interface specification allows without a bound. The
table below gives the outcome against that hold, with the bench otherwise
unchanged.

.. table:: Outcome against the hold while q_low is high (mode 2)

   ==============  =======================  ==========================
   Hold (cycles)   queue_cut                feature_full
   ==============  =======================  ==========================
   4               no cut, run fails        pass, no cut
   16              feature word, full       pass, no cut
   32              feature word, full       pass, 4 channels cut
   64              pass, 25 channels cut    feature word, full
   96 (the bench)  pass, 25 channels cut    feature word, full
   ==============  =======================  ==========================

A bench that started each event four cycles later, as the top's ready path
does, found the feature word in a full queue in both runs. A bench that
served one word in four cycles whatever ``q_low`` showed reached neither the
cut nor the full queue. The top's own arbitration was tried with scratch
cases of the top's bench, not committed: three sequences with the same
bursts on all 16 channels and 12 random mixes of up to 36 data words a
partition, 15 in all, passed without a cut.

4. Function checks
==================

The command was run with ``--only design,bench,coverage,mutants`` and four
jobs on commit ``6fca8c5``, in 34 s. Bench fails on ``feature_full``, so the
coverage and mutant checks cannot run, and all three stand in
``signoff/pending``:

.. code-block:: text

   OPEN  coverage     1 of 2 items passed, 21 s
           error run: run test=feature_full of wfc_quad_tb does not pass
   OPEN  bench        13 of 14 items passed, 21 s
           fail run/test=feature_full: %Error: wfc_qout.sv:237: Assertion failed
   OPEN  mutants      0 of 1 items passed, 30 s
           error run: with no mutant on, run test=feature_full of wfc_quad_tb does not pass

The same checks were then run on a copy of the same commit whose design
file leaves ``feature_full`` out, in 163 s. That copy is a measurement and
was not committed.

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 21 s
   OPEN  mutants      1 of 2 items passed, 162 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)

The figures before and after are given below. The ten passing runs
simulate 125,603 cycles in 0.64 s together.

.. table:: Partition function checks

   ====================  ===========  =========================
   Figure                M3           M4
   ====================  ===========  =========================
   Runs                  9            11 (10 without the miss)
   Runs passing          9            10
   Lines covered         100%         100% (without the miss)
   Branches covered      100%         100% (without the miss)
   Mutants, all          25 of 30     25 of 30 (without the miss)
   Mutants, control      20 of 20     20 of 20 (without the miss)
   ====================  ===========  =========================

Mutant 9 of the draw, the lost reset of the predictor's first flag, is now
set aside by the command's rule, and mutant 30 replaces it. Mutant 30 (a
queue never chosen as the deepest) and control mutant 107 of the same
choice are caught by ``queue_cut``.

5. Survivors
============

No survivor changes an output of the partition under its port rules, so
none gets a new test. Mutants 6, 11, 17 and 19 are those of run M3, whose
record gives the reading of 11. Mutant 29 is new in the draw.

.. table:: Survivors without a test

   ======  ====================================  =============================================
   Mutant  Change                                Reason it changes no output
   ======  ====================================  =============================================
   6       peak window complete flag fires       Every extra capture is overwritten by the
           without a sample while one is due     window's final capture before the fit reads it.
   11      channel 1 clock gate held open        Run M3, section 1.
   17      first-sample flag of channel 3's      Read only beside valid flags that are reset.
           calibration without reset
   19      bit 0 of the divider's dividend       Changes only the quotient bit that is dropped.
   29      channel 2's history of cell widths    Every event's first sample clears or writes
           without reset                         all of it, and no window is captured before
                                                 a sample.
   ======  ====================================  =============================================

The draw stays at 25 of 30 against the bar of 26, so
``wfc_quad:mutants:all`` stays in ``signoff/pending`` with these figures.

6. Other runs and what was not run
==================================

``make sim`` stops at the partition's bench on ``feature_full``. The top's
twelve runs were then run by hand with the same binary and plusargs, and
all pass in 12.3 s. ``make sim-quad-sky130`` passes ten of eleven runs and
fails ``feature_full`` in the same way. The top was run with
``--only design,bench``: both pass, with 110.08 cycles per event and a
compression ratio of 2.02 on the workload.

The run ``queue_cut`` marks all its events as ones that a full queue may
cut, so it makes no order or ``q_low`` check. The gate-level check was not
run, and no layout or whole sign-off was run.

7. Fix and repeat (run M5)
==========================

Commit ``e400fda`` gives each channel queue a ninth entry that only the
feature word takes. Data words still cut their channel at 8 words, so every
top-level case gives the same stream, and no word is pushed into a queue
of 9, which an assertion checks. All eleven runs of the partition's bench
and all twelve of the top's then pass in ``make sim``. The command was run
again with ``--only design,bench,coverage,mutants`` and eight jobs on that
commit, with the pending rows of the miss still in place, so the bench,
coverage and mutant checks each failed on a row under which nothing failed
any more. Those rows were then removed.

.. table:: Partition function checks after the fix

   ====================  =========================
   Figure                M5
   ====================  =========================
   Runs passing          11 of 11
   Lines covered         100%
   Branches covered      100%
   Mutants, all          25 of 30 (bar 26)
   Mutants, control      20 of 20
   ====================  =========================

The five survivors are those of section 5. The history of cell widths
without reset is mutant 28 in this draw, on channel 2 as before.
