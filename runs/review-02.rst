.. ------------------------------------------------------------------
.. review-02.rst    Second review cases: tests, fixes and figures
.. ------------------------------------------------------------------

=========================================
Run V1: second review cases on frozen RTL
=========================================

Five cases were raised against the specification after the RTL freeze.
Each got a directed testbench case or check, run first on the RTL of
commit 6067c5f. The runs below decided the three RTL changes that followed
(DR-25 to DR-27 in the review table). The other two cases did not hold.
A channel closed by timeout is shown by its sample count N in the feature
word, which the decoder already used, and two events started as closely as
``evt_ready`` allows cannot add their backlogs, because the second waits for
``q_busy`` and ``q_low``.

1. Failures on the frozen RTL
=============================

The new cases were run on the frozen RTL with a copy of the testbench that
kept the old reset value of load mode and the old 32-cycle guard, so that
the cases could reach the hazards. The lines below are from that run.

.. code-block:: text

   reset_clk  start taken in cycle 106507 while the ADC schedule of channel 0
              still plays (148 entries left)
   reset_clk  event 8 word 3: expected 0000000000008021, got 0000000000001021
   timeout    start taken in cycle 34693 while the ADC schedule of channel 3
              still plays (143 entries left)
   timeout    event 5 word 6: expected 0011413f0d828080, got 0000000000003019

With the committed testbench every run stopped at once on the frozen RTL,
with ``evt_ready is 1 while CTRL.LOAD_MODE is set``. In the timeout case
the old rule took the next start 294 cycles after the first one, while the
timed-out channel's ADC was still sending until cycle 436.

2. Throughput at 2:1
====================

The workload's figure window was tuned from 2.46:1 to 2.03:1. The stream
freed a bank in the second cycle after its last word had been transferred.
It now frees it when its last read is issued, four cycles earlier. The
pedestal-first sets below were made by a temporary change of the generator
(every pulse moved late in the ROI) and are not committed.

.. table:: Cycles per event in the figure window

   ======================================  ======  ===========  ==========
   Workload                                Ratio   Frozen RTL   Now
   ======================================  ======  ===========  ==========
   committed workload                      2.03    127.84       126.16
   pulses at samples 44 to 58 (temporary)  2.02    128.26 (1)   127.74
   pulses at samples 54 to 63 (temporary)  2.06    -            124.74
   ======================================  ======  ===========  ==========

(1) A similar set of pulse positions and noise, not the same draw.

The rate still depends on how soon each channel completes its first data
word (plan, section 2.1). The margin left at 2:1 is small, about two cycles
per event on these sets.

3. After the changes
====================

All ten runs pass on the IHP and the sky130 maps (``make sim`` and
``make sim-sky130``), and the model's tests and the case consistency check
pass. The partition and the top were laid out again on the new RTL
(partition setup +1.461 ns, hold +0.089 ns by the flow's own final report);
the sign-off figures are in the next run of the table.
