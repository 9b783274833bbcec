.. ------------------------------------------------------------------
.. design_review.rst    Review findings and their coverage
.. ------------------------------------------------------------------

==========================
Hooghly-WFC review findings
==========================

1. Findings
===========

The plan was reviewed against the requirements before design work began, by
readers who had no part in it. Each finding below was shown with a failing
case and fixed in the plan. The table gives the case, its severity, the fix
and the testbench run or flow run that covers it. Testbench runs are named
after their ``+test`` plusarg, and model tests are in ``model/test_model.py``.

.. table:: Review findings

   =====  ========  =============================================  ====================================  ==========================================
   ID     Severity  Failing case                                   Fix                                   Covered by
   =====  ========  =============================================  ====================================  ==========================================
   DR-01  high      A second start one cycle after the first       ``evt_ready`` waits until every       Runs ``workload`` and ``random``
                    replaced the first event's ROI length in the   channel has received or closed the    (back-to-back starts, lengths differ),
                    partitions.                                    previous ROI. Every word carries its  every word checked against the model.
                                                                   bank.
   DR-02  high      A channel of 350 code bits padded to 6 words   The header holds ROI start and        Model test of the decoder on every
                    decoded into a 65th sample, and a cut channel  length, coder parameters, word        generated event, truncated ones
                    could not be found.                            counts and the truncation mask. The   included. The bench checks every
                                                                   feature word holds the sample count.  header word.
   DR-03  high      A sample 10 counts below its offset decoded    Signed 14-bit calibrated samples,     Run ``calibration`` (samples below
                    as +10, and 4000 - 300 at gain 1.2 overflowed  gain in unsigned Q1.11 with rounding  offset, gains near 2) and the model's
                    12 bits.                                       half up (plan, section 3.2).          lossless round trip.
   DR-04  medium    Load mode and status crossed clocks outside    Clk-domain state lives in the clk     Sign-off crossing check at both levels.
                    any listed crossing, and ``evt_ready`` could   domain and is reached only through    Run ``load_mode`` sets and clears load
                    go metastable.                                 the handshake.                        mode during traffic.
   DR-05  medium    The fit time used one cell width for an        time = 64 t[m] + (f w[m]) >> 2 with   Model tests with unequal widths, a
                    offset that spans another cell, and A = 0      the window's own times. A <= 0 or     pedestal event and noise-only channels.
                    gave 0/0.                                      tau outside the window gives no fit.  Run ``calibration`` matches them.
   DR-06  high      At 1.6:1 every channel of a 64-sample event    Per-channel credit of 5 words plus    Run ``truncation`` (8 bits per sample
                    was cut by an unsized FIFO.                    one per 16 samples, 30-word region,   kept whole, an incompressible event cut
                                                                   8-word channel queues (plan, 3.7).    exactly as the model predicts).
   DR-07  high      A ``rst_n`` pulse in mid-ROI misframed every   A sample is taken only at the next    Run ``reset_clk`` (reset in mid-ROI and
                    later event.                                   expected cell index.                  mid-stream, a start in the first cycle
                                                                                                         after, later events exact).
   DR-08  high      The pclk side could not see a clk-domain       Synchronized out-of-reset flag to     Runs ``reset_clk`` (APB during a long
                    reset, so APB hung.                            pclk, ``apb_pslverr`` at once, load   ``rst_n``) and ``reset_apb`` (access
                                                                   mode only in the clk domain.          in the first pclk cycle after reset).
   DR-09  medium    The fit window reached outside the ROI, and    Window clamped inside the ROI. A ROI  Run ``roi_lengths`` (lengths 1 and
                    a ROI shorter than ``FIT_TAPS`` never closed   shorter than ``FIT_TAPS`` gives no    ``FIT_TAPS`` - 1, peaks on the first
                    its window.                                    fit.                                  and last sample).
   DR-10  high      Two banks could not sustain an event every     The compression ratio counts padded   Run ``workload``: ``FIGURE
                    128 cycles once padding was counted.           data words, so 2:1 means at most 115  event_cycles`` and ``FIGURE
                                                                   words per event.                      compression_ratio`` against the goals.
   DR-11  high      The partition outline could not hold the      Outline sized from the first          First synthesis counts for each
                    units at 52%.                                  synthesis. ``FIT_TAPS`` set nearest   ``FIT_TAPS`` in ``runs/``, and the
                                                                   18,000 cells.                         utilization check at placement.
   DR-12  medium    "Twice the estimate" read as 36,000 cells     Ceilings stated as 1.5 times the      Size check of each level's sign-off run.
                    against a check of 1.5 times the plan.         planned sizes (36,000 and 24,000).
   DR-13  medium    Both banks at the east end left 109 um for    One bank above ``u_quad2`` and one    Top placement picture, global-route
                    the east-end units and blocked channel 3.      above ``u_quad3``, an east strip.     overflow and the floorplan check.
   =====  ========  =============================================  ====================================  ==========================================

2. Review of the specification
==============================

The specification was reviewed in the same way before the RTL was built on
it, by a reader who had no part in it and got only the requirements and the
specification. The findings below were fixed in the plan and the interface
specification.

.. table:: Specification findings

   =====  ========  =============================================  ====================================  ==========================================
   ID     Severity  Failing case                                   Fix                                   Covered by
   =====  ========  =============================================  ====================================  ==========================================
   DR-14  high      Two 16-sample events back to back, the first   An event starts only after the last   Run ``truncation`` (short incompressible
                    flat then escapes, overflowed an 8-word queue  one has left every channel pipeline  events back to back), queue overflow
                    before its words had reached the queues.       (``q_busy``), and with ``q_low``.     assertion in the RTL.
   DR-15  high      A pedestal-then-pulse event at exactly 2:1     Feature words and header kept in      Run ``workload`` figures. The rate is
                    kept its bank busy for 231 cycles after its    registers, so the bank holds data     stated with its condition on t1 in the
                    first data word, against 256 for two events.   words only (busy t1 + 2W + 19).       plan, section 2.1.
   DR-16  high      A ``rst_n`` pulse shorter than a pclk period   The pclk-side out-of-reset            Run ``reset_clk`` (short ``rst_n``
                    was never seen by the pclk side, and APB hung. synchronizer is cleared by ``rst_n``. pulse during an APB access).
   DR-17  medium    ``presetn`` during a clk-side access let its   Request tag that toggles, answered    Run ``reset_apb`` (``presetn`` during a
                    late acknowledge complete the next access.     only with the same tag.               CAL_DATA access, then a CODER write
                                                                                                         read back).
   DR-18  medium    CODER reset value did not match its fields.    0x0001_2531.                          Run ``load_mode`` reads CODER after
                                                                                                         reset.
   DR-19  medium    Word numbering from 0 let a channel's 31st     Cut when the count of data words      Run ``truncation`` (long ROI at the
                    word overwrite the next channel's region.      would exceed allowed(i).              30-word region).
   DR-20  medium    Late samples of an event lost to ``rst_n``     After a clk reset no start is taken   Run ``reset_clk`` (the ADC schedule
                    matched the cell sequence of the next event.   until ``adc_valid`` has been low for  plays on across the reset).
                                                                   32 cycles.
   DR-21  medium    Event-start latency to each partition was      ``ev_start`` on every partition's     Every run (sample 0 on the pins two
                    not given, so sample 0 could miss the event.   pins at T + 3, samples from T + 2.    cycles after the start).
   DR-22  medium    A second start could be taken before the       10-cycle guard after each start.      Runs ``workload`` and ``roi_lengths``
                    first had reached the partitions.                                                    (ROI length 0).
   DR-23  medium    The next event's samples could overwrite a     Covered by DR-14: the next start      Run ``workload``.
                    peak window before the fit had read it.        waits for every feature word.
   DR-24  low       ``trig_in_valid`` just after reset was not     Dropped while the clk domain is in    Bench check of the pass-through across
                    specified.                                     reset, synchronizer cycles included.  ``rst_n``.
   =====  ========  =============================================  ====================================  ==========================================

3. Changes after review
=======================

The channel queues of a partition are four queues of 8 words sharing one
output port, where the reviewed plan had one pooled FIFO. The credit of each
channel makes the truncation a function of the data alone, so the model
predicts it at any input timing. The partition's word port uses credits
instead of a ready signal, because every partition input is registered at
its pin. The feature words and the header are held in registers beside each
bank (DR-15).
