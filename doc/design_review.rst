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
     - Per-channel credit of 5 words plus one per 16 samples, region of 30 words (15 since DR-33), 8-word channel queues (plan, 3.7).
     - Run ``truncation`` (8 bits per sample kept whole, an incompressible event cut exactly as the model predicts).
   * - DR-07
     - high
     - A ``rst_n`` pulse in mid-ROI misframed every later event.
     - A sample is taken only at the next expected cell index.
     - Run ``reset_clk`` (reset in mid-ROI and mid-stream, a start in the first cycle after, later events exact).
   * - DR-08
     - high
     - The pclk side could not see a clk-domain reset, so APB hung.
     - Synchronized out-of-reset flag to pclk, ``apb_pslverr`` while the clk domain is in reset, load mode only in the clk domain.
     - Runs ``reset_clk`` (APB during a long ``rst_n``) and ``reset_apb`` (access in the first pclk cycle after reset), and the bench of ``make sim-apb-reset`` (``rst_n`` falling in 2.5 ns steps across a CODER read and a refused CODER write, with both tags).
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
     - Runs ``truncation`` and ``roi_lengths`` (long ROIs at the region of 15 words since DR-33).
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
followed are below. DR-28 was left open at the time and was answered by DR-33
(section 5), which closed it in run G7.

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
     - Answered by DR-33. The late words of an event reached the assembler in one burst, and a start waited until every channel queue held at most one word, so the bound lay in the queue rule as much as in the banks. Three changes to that organization were studied without reaching a safe design (``runs/throughput-01.rst``). The four-bank organization of DR-33 replaced it.
     - Run ``late_pulse``: 150.0 cycles at 2.00:1 before, 118.00 after DR-33. Run G7: the top's goals check passed at 110.08 cycles per event on the workload (``runs/signoff-04.rst``).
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

5. Review of closure, second round
==================================

The repository at run G5 was reviewed again by a reader who had no part in
it, from the files alone. The findings and what followed are below.

.. list-table:: Findings of the second closure review
   :header-rows: 1
   :widths: 6 8 30 28 28

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-33
     - high
     - Run ``late_pulse`` (exactly 2:1, first data words with sample 50) gave 150.00 cycles per event and the workload 130.56, against one event every 128 cycles for any waveform. The studies of DR-28 varied the rules of one buffer organization only.
     - The output buffer holds four banks of 256 words, each spread over both SRAMs, with posted writes, the feature words in the banks, a start threshold of 3 words, the deepest queue sent first and full partitions served first (plan, sections 2.1, 4.2 and 9.2). The plan change was reviewed again before the RTL (DR-37 to DR-42), and each channel queue later gained an entry for the feature word (DR-43).
     - Runs ``late_pulse`` (118.00), ``late_early`` (114.12 over events 100 to 199), ``stall_gaps`` (118.00 after a short stall) and ``workload`` (110.08), and the partition's placed utilization and slack (``runs/throughput-02.rst``). Run G7: the top's goals check passed at 110.08 cycles per event (``runs/signoff-04.rst``).
   * - DR-34
     - high
     - The partition's mutant check caught 25 of 30 against 26, and the record did not say which output mutant 11 (a channel clock gate held open) changes, or under which inputs.
     - The counterexample was read: the proof's difference is the clock gate's enable pin itself, and the first difference at a port (``ld_rdata``) needs a load request before the previous one is done and read data that change without a read, which the ports never give. The partition got its own sign-off testbench at its ports, with every output checked in every cycle as interface section 7 now defines it. That bench found a feature word pushed into a full queue (DR-43).
     - Runs M3 to M5 (``runs/mutants-03.rst``, ``runs/mutants-04.rst``): 25 of 30 and 20 of 20 with 100% coverage. The five survivors change no output under the port rules and stay listed in ``signoff/pending``.
   * - DR-35
     - medium
     - Read back with the hand-off SDC and SPEF, the top showed hold -0.102 ns at fast on ``trig_out_data``, and the partition's setup read 0.22 ns below sign-off.
     - Each corner's parasitics are extracted as sign-off extracts them, for the partition's timing views too, and the hand-off constraints are one SDC for each mode and corner with that corner's reference register. The pass-through's second stage is clocked no earlier than the register mean.
     - Run H2 (``runs/handoff-02.rst``): read-back within 1 ps of sign-off at fast, the remaining differences measured. The read-back of the views of run G7 (``runs/handoff-03.rst``).
   * - DR-36
     - low
     - The ECO stage added 948 partition and 232 top hold buffers, where 4 and 2 endpoints were under the margin.
     - Hold repair keeps to endpoints under the margin at every stage, and the clock tree stage repairs on the same wire values as the later stages. The ECO stage writes its changes into a report.
     - Run E2 (``runs/hold-01.rst``): 24 partition and 16 top hold buffers in the ECO stage.

6. Review of the changed event organization
===========================================

The plan change of DR-33 was given, with the requirements alone, to a
reader who had no part in it. The reader worked the late, early, busy and
stalled cases through it cycle by cycle with a model of their own.

.. list-table:: Findings on the changed event organization
   :header-rows: 1
   :widths: 6 8 30 28 28

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-37
     - high
     - With each bank in one SRAM, once the stream fell behind (one 24 to 28 cycle stall, or a run of early events), late event j wrote the SRAM from which the stream read event j - 2, took 47 of its cycles, and the spacing settled at 130.7 to 138.5 cycles.
     - Each bank is spread over both SRAMs by address bit 0, so the stream and the assembler share both ports. Posted-write buffers of 8 words with the stream holding its reads at 7 (plan, section 9.2).
     - Runs ``late_early`` (208 events, figure over events 100 to 199) and ``stall_gaps`` (16 late events after a 28-cycle stall).
   * - DR-38
     - high
     - A late event whose channel 0 sends 8 data words (9 in the worst case) held partition 0 above the start threshold until T + 134 to T + 162 with round-robin service.
     - Each partition sends its deepest queue first, and the assembler serves first the partitions that report a queue above the threshold.
     - Run ``late_pulse``, whose 64 busy and late events outside the figure window stay under 120 cycles.
   * - DR-39
     - high
     - As written, the 10-cycle start guard was shorter than a ``q_busy`` that may rise 8 cycles after the start reaches a partition, so a second start could be taken during the first event's ROI.
     - The RTL's latency is stated (``q_busy`` seen by the event control in T + 6), and the guard is 16 cycles.
     - The testbench checks that ``evt_ready`` stays low for 15 cycles after every start.
   * - DR-40
     - medium
     - The interface specification did not say what a reset of the clk domain does to the stream while four closed events wait.
     - A row in the interface specification, section 6: ``m_axis_tvalid`` falls without ``m_axis_tlast``, the held events are lost, and the next event is number 0.
     - Run ``reset_clk`` (``reset_held_events``).
   * - DR-41
     - low
     - Section 3.7 called every ROI longer than 946 samples cut, where 947 one-bit samples fill exactly 15 words and are kept.
     - Corrected to 947.
     - Model tests of the 947 and 948 sample boundary, and run ``roi_lengths``.
   * - DR-42
     - high
     - Found while answering DR-38: the credit bounds a channel's words since the start, not a burst after a late first word, so in events worse than 2:1 with many channels sending 9 words in the last samples a queue of 8 overflowed in the cycle model. The first design had the same gap.
     - A data word that finds its queue full cuts its channel at a word boundary with the truncation flag set, and an assertion checks that the feature word never finds its queue full (plan, sections 3.7 and 9.2).
     - Run ``queue_cut`` of the partition's testbench: 25 channels cut, each a prefix of the model's channel with its flag.
   * - DR-43
     - high
     - Found by the partition's testbench (run ``feature_full``): when all four queues of a partition are full they are served in turn, each once in 16 cycles, and a feature word came while its queue still held 8 data words. Without assertions it overwrote a queued data word.
     - Each queue has a ninth entry that only the feature word takes. Data words still cut their channel at 8 words.
     - Run ``feature_full`` (runs M4 and M5).

7. Review of release 1.0
========================

Release 1.0 (commit ``fc57923``, figures of run G7) was reviewed by a reader
who had no part in it, from the files alone, with one ``make signoff`` from
a clean checkout of that commit on another machine (run K2). The layouts of
both levels did not change for these findings.

.. list-table:: Findings on release 1.0
   :header-rows: 1
   :widths: 6 8 30 28 28

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-44
     - medium
     - A chip timing run on the views of release 1.0: the writer of the top's timing views left out the exceptions written with ``-to``, the partition's views held ``scan_en`` at 0 and had no mode ``shift``, the top's read-back gave 18 ps more hold margin at fast than sign-off, and the partition's arrival files read 57 ps before the mean that the budgets count from.
     - Traced: the 18 ps and the partition's 77 ps of setup at slow came from the router's extraction, and the 57 ps from the arrival file's late arrival without the driving cell. The views are now extracted as sign-off extracts them, written for each mode and corner with ``scan_en`` timed in ``func``, the clk/pclk bounds left out of the views' constraints (the views are byte for byte the same without them), and the arrival files give the mean as the budgets count it. The read-back runs in OpenSTA.
     - Run H4 (``runs/handoff-04.rst``): read-back within 1 ps of sign-off at every level, mode and corner, arrival files within 0.5 ps of the read-back's means, ``make handoff-check-bad`` with new cases.
   * - DR-45
     - medium
     - The top's workload power rose from 76.9 mW (G5) to 125.2 mW (G7) with one sentence of cause, and the chip's power budget had no figure by part.
     - Power by hierarchy and by group at typical, leakage at slow, with the partitions' share and the rise between G5 and G7 accounted for, in the integration notes. Candidates for a later power job are listed with their figures.
     - Run W1 (``runs/power-01.rst``): the breakdown's totals against the sign-off figures of G7.
   * - DR-46
     - low
     - The README called release 1.0 the commit tagged ``v1.0``, which a clone does not show, section 3 of this table still called DR-28 open, and the pending row and the integration notes numbered the survivor of the peak finder's cell widths 28 where the mutant record gave 29.
     - The README names the release commits. DR-28 is marked answered by DR-33. Survivors are named by number, place and change, and the 29 of run M4 is explained by the draw of commit ``e400fda``.
     - This table, the README, ``signoff/pending`` and run M6 (``runs/mutants-05.rst``).
   * - DR-47
     - medium
     - Run K2 counted 24 of 30 partition mutants, where G7 and K1 counted 25, because the command's time-limited proof settled mutant 9 (``g_channel[0].u_pred.map_first`` never reset) on this machine and not on the other.
     - Mutant 9 was examined for a test at the partition's ports: it differs only while ``map_valid`` is low, and every reader takes it only beside that flag, so no sequence reaches an output. The figure is given as 24 or 25 of 30 with both runs named.
     - Run M6 (``runs/mutants-05.rst``): 25 of 30, mutant 9 proved equivalent in 7.4 to 8.4 s against a limit of 14 s; side-by-side runs of the design and the mutant with no output differing.

8. Review of release 1.1 and the clock gating change
====================================================

The power breakdown of release 1.1 (run W1) was reviewed by a reader who had
no part in it, and its findings led to release 2.0. The plan's change for
release 2.0 (plan, sections 7.3 to 7.5 and the spare cells of section 8) was
then reviewed before the RTL by a second reader, who had only the
requirements, the plan and the interface specification and hunted for
failures of the gates.

.. list-table:: Findings on release 1.1
   :header-rows: 1
   :widths: 6 8 30 28 28

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-48
     - high
     - The top's workload: synthesis gated 55 register bits, all on ``pclk``, and none of the 2,972 bits on ``clk``, and 88% of the top's own 32.21 mW was clock network. The clock pins of the posted-write entries drew 5.0 mW, the slices 6.5, the assembler 3.9 and the stream 2.0 while no word moved.
     - Designed clock gates per register group with enables known in the cycle or a cycle ahead (plan, section 7.4), 64 at the top, in release 2.0.
     - Power targets in the sign-off goals and the project's power check (runs Q15, T12 and W2 of G10, ``runs/power-02.rst``), the gate monitors in every RTL run (``make sim``) and the lockstep check with every gate forced open (``make sim-lockstep``).
   * - DR-49
     - medium
     - The partition's input stage took the ADC bus in every cycle (1.12 mW on its workload, 1.93 on the top's), the fit's 210 registers had no enable, and the calibration multipliers and channel registers ran in gated cycles without a sample.
     - 30 gates in the partition: the input stage, the load port, the fit and the calibration stages behind the channel gates.
     - As DR-48.
   * - DR-50
     - medium
     - Neither power figure said what the block draws at a sustained event rate, since the top's workload is 90% loading and the top's figure counts the partition's own workload four times.
     - The breakdown is also made from the activity of the bench's run ``late_early``, before and after the change (``make power-sustained``).
     - Runs U1 (release 1.1's layouts) and U2 (release 2.0's), ``runs/power-02.rst``: 153.53 and 123.70 mW.
   * - DR-51
     - low
     - The base layer held no spare cells, so every functional change needed every layer, as E1 did.
     - Spare groups by region at both levels, placed by the flow after the chains (plan, section 8).
     - The floorplan check's spare rows at placement, the placed count and the scan check, which leaves them out by name.

.. list-table:: Findings on the clock gating plan
   :header-rows: 1
   :widths: 6 8 30 28 28

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-52
     - high
     - A calibration read-back in load mode: the channel gate opens for the load access, but the new read gate of ``ram_word`` opened only with ``access_valid``, which is low in load mode, so ``ld_rdata`` returned a stale or unknown word.
     - The read gate also opens on ``cal_capture[c]``, the cycle in which the load port's word is on the macro's pins. The same fault was found when the RTL was written, where the partition's runs ``loads`` and ``calibration`` failed with the plan's enable.
     - Partition runs ``loads`` and ``calibration``, the top's run ``calibration``, the gate monitor's read gate condition and the lockstep check.
   * - DR-53
     - high
     - Spare flops that are not scan flops and sit on no chain make the scan checks fail: every register must be a scan flop and the chain lengths must add up to the register count.
     - Spare flops are scan flops with their scan inputs tied, on no chain, and the scan and floorplan checks leave them out by name, checking that their clocks are tied low.
     - ``make check-scan`` and ``make flow-check`` on the layouts of release 2.0 (run C9), the hand-off read-back (runs H6 and H7), and the broken inputs of ``tests/scan_shift_bad.sh`` and ``tests/check_floorplan_bad.sh`` (a spare counted as a register, a spare clocked, a group missing, an input untied).
   * - DR-54
     - medium
     - The partition's utilization was 53.55% of a band of 50 to 54%, and the change adds about 0.2 points of gates and spares before any new clock tree or repair.
     - The area is measured on the first layout of release 2.0, and the partition's spare groups are cut if it passes 54%.
     - The target check on the routed partition: 53.90% in run C9, so no group was cut.
   * - DR-55
     - low
     - The pass-through's reason cited the interface specification for ``trig_out_data`` in every cycle, which its port table does not state in those words.
     - The locked testbench checks ``trig_out_data`` against the bus of two cycles earlier in every cycle, which is the released behaviour, so the stages stay on the free clock. The interface specification now says so.
     - The top's testbench, every run.
   * - DR-56
     - low
     - The W1 figures in the plan's tables are whole parts' clock power, so they overstate what the named groups save, and the targets rest on the leaf nets of the tree as well.
     - Each change is judged by a power estimate at the clock tree stage before routing (``make power-estimate``).
     - Runs P4 (estimates) and W2 (the breakdown of the sign-off runs), ``runs/power-02.rst``.
   * - DR-57
     - low
     - Read as prefixes, the stream's stage groups would take ``a_valid`` behind the gate that ``issue`` opens, and a held valid would push the same word again.
     - The tables list data registers only, and every valid flag, pointer, count and state register stays on the free clock.
     - The top's testbench and the lockstep check.
   * - DR-58
     - low
     - More enables come from pins than the plan said: ``ev_start`` and ``ld_valid`` in the partition, and the partition pins at the slices.
     - Stated in section 7.4. Synthesis put the worst of them, the ADC valid, 3.6 ns inside the gate's setup with ideal clocks.
     - The sign-off timing of both levels, where a gate's enable pin is an endpoint.
   * - DR-59
     - low
     - The port skew check allows more than the ADC inputs' 0.13 ns of hold margin at fast, so a late gated branch could pass it and fail hold.
     - Flat timing from the ADC ports to the partition's pin registers at fast.
     - ``make check-flat`` on the layouts of release 2.0 (run C9): ADC hold at fast +0.086 to +0.122 ns over the four partitions.
   * - DR-60
     - low
     - Section 7.5 quoted the partition's register arrival of run G2, 1.445 ns.
     - The figure is given with the run that made it, for release 2.0 in the integration notes.
     - The hand-off check of the arrival files (runs H6 and H7; integration notes, section 4).
   * - DR-61
     - low
     - Spare cells serve no function, where the requirements ask that every cell serve one.
     - Their written reason is in the plan, section 8: they serve the later metal-only change for which they are kept.
     - None; a document decision.
   * - DR-62
     - medium
     - A gate monitor that recomputes each enable from the plan's own tables cannot find a fault in the tables, such as DR-52.
     - Every run of both testbenches is also made with every clock gate forced open, and the ports are compared cycle by cycle wherever the interface specification defines them.
     - ``make sim-lockstep`` and its broken inputs.
