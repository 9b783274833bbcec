.. ------------------------------------------------------------------
.. design_review.rst    Review findings and their coverage
.. ------------------------------------------------------------------

===========================
Hooghly-WFC review findings
===========================

1. Findings
===========

The plan was reviewed against the requirements before design work began, by
readers who had no part in it. Each finding below was shown with a failing
case and fixed in the plan. The table gives the case, its severity, the fix
and the testbench run or flow run that covers it. Testbench runs are named
after their ``+test`` plusarg, and model tests are in ``model/test_model.py``.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 6 8 30 28 28

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-01
     - high
     - A second start one cycle after the first replaced the first event's ROI length in the partitions.
     - ``evt_ready`` waits until every channel has received or closed the previous ROI. Every word carries its bank.
     - Runs ``workload`` and ``random`` (back-to-back starts, lengths differ), every word checked against the model.
   * - DR-02
     - high
     - A channel of 350 code bits padded to 6 words decoded into a 65th sample, and a cut channel could not be found.
     - The header holds ROI start and length, coder parameters, word counts and the truncation mask. The feature word holds the sample count.
     - Model test of the decoder on every generated event, truncated ones included. The bench checks every header word.
   * - DR-03
     - high
     - A sample 10 counts below its offset decoded as +10, and 4000 - 300 at gain 1.2 overflowed 12 bits.
     - Signed 14-bit calibrated samples, gain in unsigned Q1.11 with rounding half up (plan, section 3.2).
     - Run ``calibration`` (samples below offset, gains near 2) and the model's lossless round trip.
   * - DR-04
     - medium
     - Load mode and status crossed clocks outside any listed crossing, and ``evt_ready`` could go metastable.
     - Clk-domain state lives in the clk domain and is reached only through the handshake.
     - Sign-off crossing check at both levels. Run ``load_mode`` sets and clears load mode during traffic.
   * - DR-05
     - medium
     - The fit time used one cell width for an offset that spans another cell, and A = 0 gave 0/0.
     - time = 64 t[m] + (f w[m]) >> 2 with the window's own times. A <= 0 or tau outside the window gives no fit.
     - Model tests with unequal widths, a pedestal event and noise-only channels. Run ``calibration`` matches them.
   * - DR-06
     - high
     - At 1.6:1 every channel of a 64-sample event was cut by an unsized FIFO.
     - Per-channel credit of 5 words plus one per 16 samples, 30-word region, 8-word channel queues (plan, 3.7).
     - Run ``truncation`` (8 bits per sample kept whole, an incompressible event cut exactly as the model predicts).
   * - DR-07
     - high
     - A ``rst_n`` pulse in mid-ROI misframed every later event.
     - A sample is taken only at the next expected cell index.
     - Run ``reset_clk`` (reset in mid-ROI and mid-stream, a start in the first cycle after, later events exact).
   * - DR-08
     - high
     - The pclk side could not see a clk-domain reset, so APB hung.
     - Synchronized out-of-reset flag to pclk, ``apb_pslverr`` at once, load mode only in the clk domain.
     - Runs ``reset_clk`` (APB during a long ``rst_n``) and ``reset_apb`` (access in the first pclk cycle after reset).
   * - DR-09
     - medium
     - The fit window reached outside the ROI, and a ROI shorter than ``FIT_TAPS`` never closed its window.
     - Window clamped inside the ROI. A ROI shorter than ``FIT_TAPS`` gives no fit.
     - Run ``roi_lengths`` (lengths 1 and ``FIT_TAPS`` - 1, peaks on the first and last sample).
   * - DR-10
     - high
     - Two banks could not sustain an event every 128 cycles once padding was counted.
     - The compression ratio counts padded data words, so 2:1 means at most 115 words per event.
     - Run ``workload``: ``FIGURE event_cycles`` and ``FIGURE compression_ratio`` against the goals.
   * - DR-11
     - high
     - The partition outline could not hold the units at 52%.
     - Outline sized from the first synthesis. ``FIT_TAPS`` set nearest 18,000 cells.
     - First synthesis counts for each ``FIT_TAPS`` in ``runs/``, and the utilization check at placement.
   * - DR-12
     - medium
     - "Twice the estimate" read as 36,000 cells against a check of 1.5 times the plan.
     - Ceilings stated as 1.5 times the planned sizes (36,000 and 24,000).
     - Size check of each level's sign-off run.
   * - DR-13
     - medium
     - Both banks at the east end left 109 um for the east-end units and blocked channel 3.
     - One bank above ``u_quad2`` and one above ``u_quad3``, an east strip.
     - Top placement picture, global-route overflow and the floorplan check.

2. Review of the specification
==============================

The specification was reviewed in the same way before the RTL was built on
it, by a reader who had no part in it and got only the requirements and the
specification. The findings below were fixed in the plan and the interface
specification.

.. list-table:: Specification findings
   :header-rows: 1
   :widths: 6 8 30 28 28

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-14
     - high
     - Two 16-sample events back to back, the first flat then escapes, overflowed an 8-word queue before its words had reached the queues.
     - An event starts only after the last one has left every channel pipeline (``q_busy``), and with ``q_low``.
     - Run ``truncation`` (short incompressible events back to back), queue overflow assertion in the RTL.
   * - DR-15
     - high
     - A pedestal-then-pulse event at exactly 2:1 kept its bank busy for 231 cycles after its first data word, against 256 for two events.
     - Feature words and header kept in registers, so the bank holds data words only (busy t1 + 2W + 19).
     - Run ``workload`` figures. The rate is stated with its condition on t1 in the plan, section 2.1.
   * - DR-16
     - high
     - A ``rst_n`` pulse shorter than a pclk period was never seen by the pclk side, and APB hung.
     - The pclk-side out-of-reset synchronizer is cleared by ``rst_n``.
     - Run ``reset_clk`` (pulses of 3 and 15 ns during a clk-domain access).
   * - DR-17
     - medium
     - ``presetn`` during a clk-side access let its late acknowledge complete the next access.
     - Request tag that toggles, answered only with the same tag.
     - Run ``reset_apb`` (``presetn`` during a CAL_DATA access, then a CODER write read back). The RTL's timing does not let the hazard arise there, so this run does not prove the tag.
   * - DR-18
     - medium
     - The CODER reset value did not match its fields.
     - 0x0001_2531.
     - Run ``load_mode`` reads CODER after reset.
   * - DR-19
     - medium
     - Word numbering from 0 let a channel's 31st word overwrite the next channel's region.
     - Cut when the count of data words would exceed allowed(i).
     - Runs ``truncation`` and ``roi_lengths`` (long ROI at the 30-word region).
   * - DR-20
     - medium
     - Late samples of an event lost to ``rst_n`` matched the cell sequence of the next event.
     - After a clk reset no start is taken until ``adc_valid`` has been low for 32 cycles, 256 since DR-25.
     - Run ``reset_clk`` (the ADC schedule plays on across the reset with the next event's cells).
   * - DR-21
     - medium
     - The event-start latency to each partition was not given, so sample 0 could miss the event.
     - ``ev_start`` on every partition's pins at T + 3, samples from T + 2.
     - Every run (sample 0 on the pins two cycles after the start).
   * - DR-22
     - medium
     - A second start could be taken before the first had reached the partitions.
     - A 10-cycle guard after each start.
     - Runs ``workload`` and ``roi_lengths`` (ROI length 0 back to back).
   * - DR-23
     - medium
     - The next event's samples could overwrite a peak window before the fit had read it.
     - Covered by DR-14: the next start waits for every feature word.
     - Run ``workload``.
   * - DR-24
     - low
     - ``trig_in_valid`` just after reset was not specified.
     - Dropped while the clk domain is in reset, synchronizer cycles included.
     - Bench check of the pass-through across ``rst_n`` in every run.
   * - DR-25
     - high
     - After a ``rst_n`` pulse in mid-ROI the ADC paused for longer than the 32-cycle quiet guard. The next event, whose ROI overlapped, was taken in the pause and took the lost event's late samples as its own. After a timeout no guard applied at all.
     - The ADC's gaps are bounded to 250 cycles. The quiet guard after reset is 256 cycles, and a partition with a timed-out channel stays busy until its ADC inputs have been quiet for 256 cycles.
     - Runs ``reset_clk`` (``reset_late_cells``) and ``timeout`` (``late_after_timeout``), and the bench's check that no start is taken within 256 quiet cycles of a reset.
   * - DR-26
     - high
     - At exactly 2:1 the workload gave 127.8 cycles per event, and with pedestal-first waveforms 128.3, because a bank stayed busy until its last word had left the stream.
     - A bank is free once the stream has issued its last read (plan, section 2.1).
     - Run ``workload``, figure window tuned to a ratio of 2.00 to 2.05 (126.2 cycles at 2.03).
   * - DR-27
     - high
     - A ``rst_n`` asserted 0.3 ns after the clock edge of a calibration write cleared the memory's enable and address inside its hold time. The write could land in another cell, and later events used the damaged word.
     - Load mode is on after ``rst_n``, so no event is taken until software has reloaded the tables and cleared it (plan, section 6).
     - Run ``reset_clk`` (``reset_load_mode``), and the bench's check that ``evt_ready`` stays low while load mode is set.

3. Review of the first full pass
================================

The repository at the first full sign-off pass (run G2) was reviewed by a
reader who had no part in it, from the files alone. The findings and what
followed are below. DR-28 is not fixed, and stays open in ``signoff/pending``.

.. list-table:: Findings of the first full pass
   :header-rows: 1
   :widths: 6 8 30 28 28

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-28
     - high
     - Section 2.1 met one event per 128 cycles only when each channel's first data word reached the bank within about 45 cycles, which narrows the requirement. With a quiet pedestal and a pulse late in the ROI at exactly 2:1 the design sustains one event per 150 cycles.
     - Open. The late words of an event reach the assembler in one burst, and a start waits until every channel queue holds at most one word, so the bound lies in the queue rule as much as in the banks. Three changes were studied without reaching a safe design (``runs/throughput-01.rst``). Section 2.1 derives the latest first word and gives the bound.
     - Run ``late_pulse`` (150.0 cycles at 2.00:1), and run ``workload``, whose figure window ends with six such events.
   * - DR-29
     - high
     - Two top buffers drove 340.1 and 310.7 fF against 300 fF at slow in sign-off, while the flow's extraction read them under the limit.
     - The flow's vias take the technology LEF's cut resistances, which the open flow's wire values had cut to a tenth. Wire capacitance at slow stays up to 18% under sign-off's, so the new ECO stage holds loads 20% and slews 25% under their limits on the routed layout of both levels.
     - ``runs/eco-01.rst`` (same routed layout before and after), and run G5, whose electrical checks passed at both levels (``runs/signoff-03.rst``).
   * - DR-30
     - high
     - The partition's mutant row in ``signoff/pending`` was marked as a fault of the sign-off command, although the command documents that a mutant whose proof is undecided stays a survivor, to be answered by a test.
     - The row gives the figure and each survivor's cause without that mark. A testbench check of the clock gating rule (plan, section 7.3) runs in ``make sim``, and each other survivor was examined for a test at the ports.
     - Partition mutant check on the same draw, run M2 on commit ``e33cd05``: 25 of 30, one short of the bar, so the row stays. The gating check fails on the clock gate mutant in all ten runs and passes on the design.
   * - DR-31
     - medium
     - The kit's stricter antenna deck had been run on one top GDS only.
     - Run on the final GDS of both levels.
     - Run A1 on the GDS of runs G3 and G5, no marker (``runs/antenna-01.rst``).
   * - DR-32
     - medium
     - The SDC sources a helper file from the sign-off command's installation, which a chip team does not have.
     - A stand-alone SDC for each mode is written for hand-off, and read back with the hand-off views.
     - ``make handoff-check`` on the views of run G5 (``runs/handoff-01.rst``).

4. Changes after review
=======================

The channel queues of a partition are four queues of 8 words sharing one
output port, where the reviewed plan had one pooled FIFO. The credit of each
channel makes the truncation a function of the data alone, so the model
predicts it at any input timing. The partition's word port uses credits
instead of a ready signal, because every partition input is registered at
its pin. The feature words and the header are held in registers beside each
bank (DR-15).
