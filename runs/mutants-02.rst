.. ------------------------------------------------------------------
.. mutants-02.rst    Surviving mutants of the partition
.. ------------------------------------------------------------------

==========================================
Run M2: surviving mutants of the partition
==========================================

The partition's sign-off mutant check (signoff 1.6d, the default draw) was
run on commit ``ee61fb1`` before any change, and again with the new
testbench check on commit ``e33cd05``. Each run took about 220 s with four
jobs. The draw is the one of the pending row, so the five survivors are the
same mutants. The report of the first run gives:

.. code-block:: text

   fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
   note: survivor 6 (all): rtl/wfc_peak.sv:115: 'smp_valid && !new_peak' stuck at 1
         in 'smp_valid && !new_peak && (ahead == AHEAD_BITS'(1))', in the logic of
         g_channel[0].u_peak.complete
   note: survivor 9 (all): rtl/wfc_pred.sv:94: g_channel[0].u_pred.map_first is never reset
   note: survivor 11 (all): rtl/ihp/wfc_cg.sv:12: u_qctl.gate_enable[1] stuck at 1 at
         pin GATE of g_channel[1].u_gate.u_cell
   note: survivor 17 (all): rtl/wfc_calib.sv:65: g_channel[3].u_calib.access_first is never reset
   note: survivor 19 (all): rtl/wfc_fit.sv:186: bit 0 of the value after 'if (sum_second) begin'
         stuck at 1, in the logic of u_fit.dividend_low

The figures before and after are given below.

.. table:: Partition mutants caught

   ========  ============  ===============  ===============
   Level     Draw          Before           After
   ========  ============  ===============  ===============
   wfc_quad  all           25 of 30         25 of 30 (fail)
   wfc_quad  control       20 of 20         20 of 20
   ========  ============  ===============  ===============

1. Clock gating check
=====================

The plan, section 7.3, enables a channel's pipeline clock only while the
channel is open or still has samples or bits in flight. A testbench check of
this rule now runs in ``make sim`` and ``make sim-sky130``. It counts the
rising edges of each channel's gated clock in all four partitions, and fails
the run on any edge once the channel has been idle for 16 cycles. Idle means
that the partition is out of reset and not busy (``q_busy`` low, so every
channel has closed, flushed its packer and queued its feature word), with no
event start and no load of the channel's calibration memory, whose read
register is clocked through the channel's gate. The 16 cycles cover the 8
cycles by which ``q_busy`` may follow ``ev_start``.

The check watches clocks inside the partitions. A trial reference from the
sign-off testbench into a partition failed the sign-off design check
(``fail bench/inside``), so the check sits in a wrapper, ``wfc_gate_tb``,
which only the ``make`` runs build. The sign-off runs still take ``wfc_tb``
alone, and so they do not catch mutant 11. The wrapper was also tried as an
extra bench of the partition's sign-off configuration. Its design and bench
checks passed, but the mutant runs build the RTL as the command reads it,
where the partition's internal names differ, and the wrapper did not build
there (``Can't find definition of 'gclk'``), so it cannot count either.

The wrapper was built from the sign-off run's own sources, mutated partition
included, and each of the ten runs was repeated with that run's plusargs and
mutant 11 on. Every run fails, each first with:

.. code-block:: text

   u_quad0 channel 1: gated clock ran at 378.690 ns while the channel was idle

With no mutant on, the same build passes ``load_mode`` and ``workload``. ``make sim`` and ``make sim-sky130``
pass all ten runs, and each channel is idle and checked for about 24,000
cycles in ``load_mode`` and 458,000 in ``reset_clk``, with no edge.

2. Other survivors
==================

The other four survivors were run in all ten runs with the gating check
included, and none fails. Each was examined against the specification, and
none changes an output that it defines, so no test at the ports can catch
them. The proof of the sign-off command stops at its frame limit on all four
(``No output failed in 7 frames``), and leaves them as survivors. For mutant
11 the proof, which starts from zeros and cuts the memories out, reports a
difference in its first frame, which the testbench does not see at the
ports.

.. table:: Survivors without a test

   ======  ===============================  ===============================================
   Mutant  Change                           Reason it changes no output
   ======  ===============================  ===============================================
   6       peak window complete flag        A pending window ends only with the sample
           fires in a cycle without a       that completes it, a new maximum that restarts
           sample while one sample is due   it, or the close, and each of these captures
                                            the window after the extra copy. After the
                                            close the history holds until the fit has read
                                            the window.
   9, 17   reset of a first-sample flag     The channel clock runs during reset, so the
           lost (predictor, calibration)    flag takes its input's reset value at the first
                                            edge. Only a pulse of ``rst_n`` between two
                                            edges with ``scan_mode`` high leaves it set,
                                            and then it travels beside a valid flag that
                                            was reset. Every reader gates it with that
                                            valid flag.
   19      bit 0 of the divider's           The quotient becomes floor((512 B + 1) / A)
           dividend stuck at 1              for floor(512 B / A). The two differ only where
                                            A divides 512 B + 1, and then A and the larger
                                            quotient are odd, so both give the same q once
                                            the lowest bit is dropped.
   ======  ===============================  ===============================================

3. Result
=========

The partition's draw stays at 25 of 30, one short of the bar of 26. The bar
allows four survivors, and this draw holds five mutants that change no
output of the partition. The row ``wfc_quad:mutants:all`` of
``signoff/pending`` now gives this figure and cause. It no longer marks the
item as a fault of the sign-off command, since the command documents that a
mutant whose proof is undecided stays a survivor. The top's ``levels`` row
follows it.

The sign-off testbench is unchanged, so its gate-level runs and the
coverage check were not repeated. The gating check is not part of CI, which
runs the sign-off testbench only.
