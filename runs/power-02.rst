.. ------------------------------------------------------------------
.. power-02.rst    Release 2.0: designed clock gating, before and after
.. ------------------------------------------------------------------

===================================================================
Runs P4, W2, U1 and U2: power of release 2.0 against release 1.1
===================================================================

Release 2.0 gates the clock of each register group at both levels through
the clock-gate wrapper (plan, sections 7.3 to 7.5): 64 gates at the top and
30 in each partition, with the enables of the plan's tables and
``scan_en`` as every gate's test enable. It also carries spare cell groups
for metal-only changes (plan, section 8). The ports behave as in release
1.1, and the locked testbench of release 1.1 judges them. This record gives
the power of both levels by part before and after, and the timing, cells,
utilization and scan chains that came with the change.

The figures are those of the whole sign-off run G10 (commit ``7a17f0e``,
``runs/signoff-06.rst``), which repeated the run G9 (commit ``331c1e1``) bit
for bit. The runs below were made on the databases of G9:

.. table:: Runs of this record

   ====  ========  ===========================================================
   Run   Commit    What
   ====  ========  ===========================================================
   P4    331c1e1   ``make power-estimate`` at the clock tree stage, on
                   release 1.1's databases (rebuilt from ``096ed8b``) and on
                   release 2.0's (G9)
   W2    7a17f0e   ``make check-power`` in G10, the breakdown of both levels
                   on the sign-off runs Q15 and T12 and the power targets
   U1    096ed8b   ``make power-sustained`` on release 1.1's layouts, with
                   the scripts of ``331c1e1`` (see section 4)
   U2    331c1e1   ``make power-sustained`` on release 2.0's layouts (G9)
   ====  ========  ===========================================================

Release 1.1's figures are those of run G7, broken down in run W1
(``runs/power-01.rst``); its top with E1 changed no clock tree cell, and
its sign-off (run T10) gave the same 125.24 mW.

1. Power targets
================

.. table:: Power targets of release 2.0, typical corner, mW

   ==============================================  ===========  ======  ======  ======
   Target                                          Release 1.1  2.0     Limit   Result
   ==============================================  ===========  ======  ======  ======
   partition, its sign-off run (own workload)      23.26        18.88   21.5    met
   top's own cells, top's workload                 32.21        10.18   16.0    met
   top, its sign-off run as the command counts it  125.24       85.70   102     met
   whole block, top's workload                     72.12        35.21   55      met
   ==============================================  ===========  ======  ======  ======

The first and third are goals in the level configurations and pass in the
sign-off runs Q15 and T12. The second and fourth are the project's check
``power_targets`` on the breakdown W2, which ``make signoff`` runs; the
check was seen to fail on release 1.1's figures and on broken breakdowns
(``tests/power_targets_bad.sh``). The whole block on the top's workload is
the top's own 10.182 mW and the four partitions in that workload, 6.255,
6.263, 6.258 and 6.249 mW (9.979, 9.984, 9.984 and 9.968 in release 1.1).

2. The top by part
==================

The top's own cells on the top's workload, by part, with the clock network
group and the whole part. The breakdown's parts and groups are those of
the integration notes, section 10.2; the clock network takes in the clock
gates and the clock pins of the registers behind them.

.. table:: wfc_top's own cells, top's workload, typical, mW

   ===============================  ===========  ======  ===========  ======
   Part                             Clock network        Total
   -------------------------------  -------------------  -------------------
   \                                Release 1.1  2.0     Release 1.1  2.0
   ===============================  ===========  ======  ===========  ======
   partition slices                 6.492        0.252   6.603        0.351
   output SRAMs and posted writes   5.757        0.243   6.053        0.568
   event control and assembler      4.217        0.554   4.311        0.655
   stream                           1.985        0.471   2.082        0.573
   APB and load path                0.831        0.829   0.877        0.881
   pass-through                     0.646        0.643   3.307        3.417
   ADC inputs and partition pins    0.000        0.000   0.432        0.457
   clock tree and gates             8.542        3.280   8.542        3.280
   top's own cells                  28.470       6.272   32.207       10.182
   ===============================  ===========  ======  ===========  ======

The registers of the slices, the posted-write entries and the assembler
now see 0.04 to 0.13 clock edges a cycle, where they saw one in every
cycle, and the stream's 0.24. The clock tree fell from 8.54 to 3.28 mW,
as most of its leaf nets now lie behind gates that are closed. The
pass-through is on the free clock as before (DR-55), and is now the largest
part of the top's own cells: its 97 bits take the trigger bus in every
cycle, and 1.71 mW of it falls in cycles with ``trig_in_valid`` low. The
APB block is on ``pclk`` and was gated by synthesis in release 1.1 already.

3. The partition by part
========================

.. table:: wfc_quad by part, typical, mW

   ======================  ============  ======  ================  ======
   Part                    Own workload          Top's, u_quad0
   ----------------------  --------------------  ------------------------
   \                       Release 1.1   2.0     Release 1.1       2.0
   ======================  ============  ======  ================  ======
   calibration             5.648         4.891   0.585             0.230
   peak finder             1.827         1.773   0.215             0.203
   predictor               0.969         0.779   0.113             0.089
   coder                   1.165         1.025   0.140             0.120
   packer                  0.806         0.756   0.096             0.089
   template fit            1.329         0.356   0.865             0.104
   input stage (qin)       2.785         1.612   2.954             1.125
   output queues (qout)    1.915         1.073   0.579             0.467
   load port               0.440         0.339   0.334             0.214
   activity control        0.090         0.088   0.094             0.094
   clock tree and gates    6.284         6.188   4.004             3.519
   wfc_quad                23.258        18.878  9.979             6.255
   ======================  ============  ======  ================  ======

By group, on its own workload, the partition's clock network fell from
12.528 to 10.875 mW, its registers from 4.791 to 2.946, its SRAMs from
3.341 to 3.318 and its combinational cells from 2.598 to 1.738. The
template fit's registers see 0.13 clock edges a cycle where they saw 0.87,
and the input stage's 264 sample and cell registers take the ADC bus only
with ``adc_valid``. The output queues, whose RTL the change did not touch,
fell by 0.84 mW, 0.69 of it in their registers' group; the cause was not
traced. The clock tree and gates part stays near 6.2 mW on the partition's
own workload, where the channels are busy and the gates open in most
cycles.

The candidates of release 1.1 (integration notes, section 10.6) are given
below with their figures before and after.

.. table:: Power spent without a word, before and after, mW

   =========  ================================================  ===========  ======  ===========  ======
   Level      Candidate                                         Own workload         Top's workload
   ---------  ------------------------------------------------  -------------------  -------------------
   \          \                                                 Release 1.1  2.0     Release 1.1  2.0
   =========  ================================================  ===========  ======  ===========  ======
   partition  calibration multipliers in gated cycles without   0.237        0.155   0.027        0.018
              a sample
   partition  channel registers on the channel gate in cycles   0.496        0.268   0.066        0.034
              without a sample
   partition  template fit registers between fits, at most      0.715        0.108   0.782        0.075
   partition  input stage taking the ADC bus without a valid    1.123        0.001   1.928        0.003
              sample
   top        clock pins of the posted-write entries            no run       no run  5.015        0.024
   top        clock pins of the partition slices                no run       no run  6.492        0.252
   top        clock pins of the assembler                       no run       no run  3.885        0.224
   top        clock pins of the stream                          no run       no run  1.980        0.466
   top        clock pins of the SRAM read registers             no run       no run  0.551        0.021
   top        pass-through taking the bus while                 no run       no run  1.657        1.712
              ``trig_in_valid`` is low
   =========  ================================================  ===========  ======  ===========  ======

The partition's top's-workload figures are ``u_quad0``'s; the other
instances are within 0.001 mW. The rows for the calibration SRAMs enabled
without a sample, the channel registers on the free clock and the output
SRAM accesses without a word were 0.000 before and after.

4. Sustained event rate
=======================

The top's bench run ``late_early`` loads the calibration words and then
sends late and early events in turn, back to back. The power is counted
between its MARK lines ``alternating`` (cycle 49,889) and ``window_end``
(cycle 61,305), 11,416 cycles or 110.85 us, where the bench measures its
event rate (114.12 cycles an event in both releases). The top's own cells
and each partition instance are measured on the activity of that window,
by the sign-off command's power check on copies of the level
configurations whose workload is that run (``make power-sustained``).

.. table:: Power at a sustained event rate, late_early, typical, mW

   ===================================  ===========  ======
   Term                                 Release 1.1  2.0
                                        (U1)         (U2)
   ===================================  ===========  ======
   top's own cells                      45.616       28.645
   u_quad0                              27.000       23.824
   u_quad1                              26.961       23.717
   u_quad2                              26.953       23.756
   u_quad3                              27.002       23.759
   whole block                          153.533      123.702
   ===================================  ===========  ======

At the sustained rate the block draws 123.70 mW in release 2.0 against
153.53 mW in release 1.1, 19% less; on the top's workload, 90% of which
loads calibration words, the fall was 51%. With events back to back the
gates are open more often: the assembler's registers see 0.40 clock edges
a cycle, the stream's 0.43, the posted-write entries' 0.06 and the slices'
0.08. The output SRAMs, enabled in 97.7% of cycles at this rate, draw
11.82 mW in both releases and are now the largest part of the top's own
cells. The parts are given below.

.. table:: Parts at the sustained rate, late_early, typical, mW

   ==============================  ===========  ======
   Part                            Release 1.1  2.0
   ==============================  ===========  ======
   partition slices                6.709        1.048
   output SRAMs and posted writes  18.446       14.317
   event control and assembler     4.561        2.285
   stream                          2.843        1.738
   APB and load path               0.898        0.893
   pass-through                    3.309        3.418
   ADC inputs and partition pins   0.330        0.346
   clock tree and gates            8.521        4.600
   top's own cells                 45.616       28.645
   u_quad0: calibration            8.941        8.166
   u_quad0: input stage            2.753        1.896
   u_quad0: template fit           0.998        0.316
   u_quad0: clock tree and gates   7.151        7.226
   u_quad0: the other parts        7.157        6.220
   u_quad0                         27.000       23.824
   ==============================  ===========  ======

Each partition falls by about 3.2 mW at this rate, less than on either
sign-off workload, since its channels are busy and their gates open in
most cycles; its clock tree and gates stay at 7.2 mW. U2's check that
holds the top to the command's count passed (104.158 mW, the top's own
cells and four times the partition's own figure), since the partition's
report in G9 is a whole run.

Release 1.1's layouts for U1 were rebuilt in a clone of its commit
``096ed8b``, with the ECO E1 on the top, and the sustained run's targets
and the breakdown of ``331c1e1`` copied in. That clone's partition was
measured by a power check alone, not a whole sign-off run, so the top's
power check, whose figure adds each partition's figure from the
partition's sign-off report, counted the top's own cells alone there
(45.616 mW), and the breakdown's row that holds the top to the command's
count failed in U1. The own cells and each partition agree with their
power checks to 0.0001 mW. An earlier run of the same measurement, before
this record, gave the same 153.53 mW.

5. Estimates before routing
===========================

Each change was judged at the clock tree stage with ``make
power-estimate``, which takes the workload's activity on that stage's
netlist from the sign-off command's power check and estimates the wires
from the placement. Run P4 made the estimate on both releases.

.. table:: Estimate at the clock tree stage against the routed figure, mW

   =========================  ===========  ======  ===========  ======
   Level                      Estimate             Routed
   -------------------------  -------------------  -------------------
   \                          Release 1.1  2.0     Release 1.1  2.0
   =========================  ===========  ======  ===========  ======
   partition, own workload    20.64        18.23   23.26        18.88
   top's own cells, top's     28.61        9.09    32.21        10.18
   =========================  ===========  ======  ===========  ======

The estimate reads 0.6 to 3.6 mW under the routed figure, most of it in
switching power, since the placement's wire estimate lies under the
extracted wires. The
estimate of release 1.1's partition quoted when the estimate was first
committed (22.45 mW) came from a build that no longer exists and was not
reproduced; P4's figures replace it.

6. Timing, cells, utilization and scan
======================================

.. table:: Release 2.0 against release 1.1

   ======================================  ==================  ==================
   Figure                                  Release 1.1         2.0 (G10)
   ======================================  ==================  ==================
   partition setup, slow / hold, fast      +0.956 / +0.112 ns  +1.006 / +0.112 ns
   top setup, slow / hold, fast            +0.593 / +0.108 ns  +1.590 / +0.116 ns
   flat timing setup / hold                +0.538 / +0.057 ns  +0.819 / +0.086 ns
   partition cells, sign-off size check    25,493              25,770
   top's own cells, sign-off size check    17,176              17,494
   partition synthesized cells             26,589              26,756
   top synthesized cells                   19,122              19,447
   partition cell area                     626,061 um2         630,096 um2
   top cell area                           500,604 um2         522,041 um2
   partition placed instances              81,144              80,962
   top placed instances                    139,748             139,959
   partition utilization (50 to 54%)       53.55%              53.90%
   top utilization                         24.88% (1)          25.94%
   partition registers, chains             5,716, 4 x 1,429    5,716, 4 x 1,429
   top registers, clk chains               4,702, 2 x 2,351    4,704, 2 x 2,352
   top registers, pclk chain               115                 115
   partition wire length                   1.915 m             1.892 m
   top wire length                         2.998 m             3.169 m
   IR drop, both levels, VDD / VSS         0.134% / 0.153%     0.114% / 0.138%
   event spacing, workload / late_early    110.08 / 114.12     110.08 / 114.12
   compression ratio                       2.02                2.02
   partition mutants, control              25 of 30, 20 of 20  25 of 30, 20 of 20
   top mutants, control                    29 of 30, 17 of 20  30 of 30, 17 of 20
   top coverage, lines / branches          99.8% / 99.6%       99.9% / 98.8%
   ======================================  ==================  ==================

(1) Release 1.0's top, before E1, in the rebuild of ``096ed8b``; E1 added
15 cells and removed 8.

Setup improved at the top by 1.0 ns: the worst path of release 1.1, from
``u_evctl.ready_last`` to ``u_evctl.evt_ready``, no longer binds, and the
worst setup path of T12 runs from the reset synchronizer
``u_rst_clk.u_sync.sync_second`` to ``u_quad0/rst_n`` (+1.590 ns). The top's clk chains each gained one
flop, the read register ``read_done`` of each output SRAM that opens its
read-data gate. The partition holds 96 spare cells (1,655 um2 of its cell
area) and the top 120, counted in the cells, area and utilization above;
spare flops are on no chain. The partition stays in its band at 53.90%.
The top's branch coverage fell by 0.8 points, to 558 of 565, with the new
gated processes' else branches among those not reached, above its bar of
90%.

7. What failed on the way
=========================

* The partition's first sign-off run of release 2.0 found ``adc_valid``
  without parasitics: the flow's buffer on a port that feeds a clock gate
  took a name with the bus bit's brackets, which the extraction could not
  match. The buffer's name now drops the brackets (commit ``560239b``).
* The top's sign-off RTL check left memories unmapped: with one gated
  process for each element, its RTL reader took the slices' and the
  stream's word entries and the assembler's header fields as memories with
  writes on several clocks. Those are packed arrays now (``7665191``).
* The flat timing check failed on the spare cells' open outputs as drivers
  without parasitics. Outputs without a net are listed with the unread
  inputs now (``9373220``).
* The calibration read gate of the plan missed the load port's capture of a
  calibration word (DR-52); the partition's runs ``loads`` and
  ``calibration`` failed with it, and the gate opens on ``cal_capture`` too.
* Run G9 ended with SIGN-OFF SUMMARY FAIL: the summary found no verdict in
  the power target check's output, whose verdict line read
  ``power_targets PASS``. The check's verdict is ``POWER TARGETS PASS`` now
  (``e10db12``), and G10 ran on the release's commit ``7a17f0e``.
* The hand-off read-back (H6) failed on the spare cells: their open
  outputs as drivers without parasitics, since the timer gives an
  unconnected pin the net NULL, and the spare flops as unclocked
  registers. The check now lists outputs without a net, and allows an
  unclocked register only where it is a spare flop whose clock a
  ``sg13g2_tielo`` drives; its broken-input test gained a spare flop with
  its clock tied high, which fails. The views were built again from G10's
  databases in run H7 (``runs/signoff-06.rst``).
* A first whole sign-off run, a first U2 and a first start of G10 (on
  ``e10db12``) were cut off by restarts of the machine and left nothing.

8. Not checked
==============

* The lockstep check (``make sim-lockstep``) runs every case of both
  benches with the gates as designed and with every gate open, from zero
  and from random registers of one seed, with the IHP maps only; the sky130
  maps and other seeds were not run.
* The gate monitors (``tb/wfc_cg_check_*.sv``) run on the RTL only, not on
  the netlists.
* The sign-off bench's simulator warns that some top registers, such as
  ``u_asm.event_number``, have driving blocks on different clocks, where
  gated processes write parts of one register. The warnings were read and
  left as they are; the benches and the equivalence checks pass.
* The window checks of ``make power-sustained`` were tried against broken
  marks by hand only; there is no scripted test of them.
* The dynamic power is at the typical corner, with glitch power left out,
  and the SRAM clock power is the power engine's weighting, as in W1
  (integration notes, section 10.5).
* The partition's mutant bar stays open at 25 of 30 with the five
  survivors of release 1.1 (``signoff/pending``). The top's control draw
  catches 17 of 20, as in release 1.1, above its bar of 70%; its survivors
  94, 97 and 103 were not studied further, since the locked bench cannot
  change.
