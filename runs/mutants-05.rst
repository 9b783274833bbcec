.. ------------------------------------------------------------------
.. mutants-05.rst    Partition mutant 9 and the survivor numbers
.. ------------------------------------------------------------------

===================================================
Run M6: the partition's mutant 9 and its two counts
===================================================

Run K2, a clean clone of commit ``fc57923`` built with ``make signoff`` on
another machine, gave the partition 24 of 30 mutants caught, with mutant 9
(``g_channel[0].u_pred.map_first`` never reset) a survivor. Runs G7 and K1
gave 25 of 30 on the same RTL and the same draw, because the command replaced
mutant 9 and drew mutant 30 in its place. This run looks for a test of
mutant 9 at the partition's ports, finds the cause of the two counts, and
names the survivors by place and change.

1. The first flag of the predictor
==================================

``map_first`` is registered in the same process as ``map_valid``, on the
channel's gated clock, as ``smp_valid && smp_first``. The mutant holds the
flop's reset pin inactive, so during a reset the flag keeps its value until
the next edge of that clock, while ``map_valid`` is already 0. At that edge
both flops load from the same inputs, and the two designs agree again. A
difference therefore exists only while ``map_valid`` is low, in three cases:
from power-up to the first clock edge, from the fall of ``rst_n`` to the
next edge, and after a pulse between two edges (interface specification,
section 7.4) that cleared ``map_valid`` but not ``map_first``.

The readers of the flag are listed below. Each acts only beside a valid
flag loaded at the same edge from ``map_valid``, so the stale flag reaches
no output.

.. table:: Readers of map_first

   ============================  ==============================  ==================================
   Reader                        Use                             Enabled by
   ============================  ==============================  ==================================
   coder acc, count, bias and    start state of the event        ``map_valid``
   rescale
   coder ``param_first``         copied at every clock edge      travels beside ``param_valid``
   coder ``code_first``,         copied at every clock edge,     travel beside ``code_valid``
   ``code_bits`` and             raw sample 0 chosen
   ``code_len``
   packer fill, words, cut,      state of the packer             ``code_valid``
   credit, index and acc
   packer ``word_data``          window of the open word         used only with ``word_valid``,
                                                                 which needs ``code_valid``, or the
                                                                 close, which sends acc
   ============================  ==============================  ==================================

In the command's mutant runs the bench starts with every register at 1
(``+verilator+rand+reset+1``), so the mutant's flag starts at 1. The bench
lowers ``rst_n`` 0.5 ns after time 0, and the reset enables every channel's
clock gate, so the first edge in reset clears the flag from the reset
``smp_valid``.

2. Simulation of the mutant
===========================

The mutant was written into a copy of the RTL outside the repository, with
``map_first`` moved out of the reset branch into the clocked process of
``map_delta``. The partition's testbench passes all eleven runs on that
copy with every register starting at 0, at 1 and at random, as it does on
the RTL, so the mutant survives the bench as in the command.

A second build placed the RTL and the mutant side by side under a wrapper
with the partition's ports, which drove both from the testbench and
compared every output after each clock edge and each edge of ``rst_n``,
``q_data`` only with ``q_valid``. It also counted the falling clock edges at
which the first flags of the two copies differed. Besides the eleven runs, a
scratch case of 81 events (not committed) put a pulse of 1 ns between two
edges, 0.5, 2.0 and 3.5 ns after the rising edge, into each of the 16 cycles
after a start. It then put a one-cycle reset into each of those cycles,
followed by a start in the first cycle after ``rst_n``.

.. code-block:: text

   reset, ones:    M9 checks 59617 output_diff 0 q_data_idle_diff 0 map_first_diff 0 0 0 0 (with map_valid 0) param_first_diff 0 0 0 0 code_first_diff 0 0 0 0
   scratch, ones:  M9 checks 221561 output_diff 0 q_data_idle_diff 0 map_first_diff 3 3 3 3 (with map_valid 0) param_first_diff 216 1176 2136 3096 code_first_diff 15 15 15 15

The table below gives the outcome. In the eleven committed runs the first
flags of the two copies never differed at a falling clock edge. In the
scratch case they differed on every channel, ``map_first`` at three edges.
The mutant's flag then travelled through the coder with ``param_valid`` and
``code_valid`` low, and it stayed in ``param_first`` while the channel's
clock gate was closed, up to the channel's next clock edge. No output
differed in any run.

.. table:: Paired simulation of mutant 9

   ===============================  ======  =============  ==============
   Runs                             Start   Output checks  Outputs differ
   ===============================  ======  =============  ==============
   eleven runs of the bench         zeros   258,719        0
   eleven runs of the bench         ones    258,719        0
   scratch case, resets at starts   zeros   221,561        0
   scratch case, resets at starts   ones    221,561        0
   ===============================  ======  =============  ==============

No legal sequence at the ports makes mutant 9 change an output, and no
illegal one does either, since the argument of section 1 uses no port rule.
It gets no test and is listed with that reason.

3. The two counts
=================

A mutant that the command's proof shows to change no output is replaced.
For mutant 9 the deciding step is ABC's ``pdr`` on the spread miter
(``spread9.log``) under a CPU limit of 14 s. The logs give the times below.
Two earlier runs of the command on this machine, on the RTL before run M4,
were stopped in the same step after 11.4 and 11.6 s against a limit of 13 s,
and kept mutant 9 as a survivor. The logs of K2 were not read. Its count is
the one that this step gives when it reaches its limit, so a slower machine can
give it.

.. table:: Spread proof of mutant 9

   ====  =======  =========  ==========  ===========================
   Run   Commit   pdr time   CPU limit   Verdict of mutant 9
   ====  =======  =========  ==========  ===========================
   M4    6fca8c5  8.60 s     13 s        set aside
   G7    c872665  7.49 s     14 s        proved equivalent
   K1    1e6dd9d  8.39 s     14 s        proved equivalent
   M6    fc57923  8.25 s     14 s        proved equivalent
   M6    fc57923  7.41 s     14 s        proved equivalent, repeat
   K2    fc57923  not read   not read    survivor
   ====  =======  =========  ==========  ===========================

The partition's figure is therefore 24 or 25 of 30, depending on whether the
command replaces mutant 9. Mutant 30 then enters the count and is caught by
``feature_full``. The replacement adds mutant 30 at the end of the draw and
moves no other number. K2 numbered its survivors 6, 9, 11, 17, 19 and 28,
and G7 numbered them 6, 11, 17, 19 and 28.

4. Survivor numbers
===================

Run M4 numbered the history of cell widths 29, and runs M5, G7 and K1 number
it 28. Commit ``e400fda`` added the feature entry of each channel queue
after M4. It removed the expression ``entry[c][read_slot[c]]`` of
``wfc_qout.sv``, so M4's mutant 23 left the draw and every later mutant
moved down by one.

.. table:: Draw of M4 against that of G7, mutants 23 to 30

   ======  ============================================  ============================================
   Number  M4 (6fca8c5)                                  G7 (c872665)
   ======  ============================================  ============================================
   23      ``u_qout.read_slot[9]`` stuck at 1            ``golomb_bits[8]`` of channel 2 stuck at 0
   24      ``golomb_bits[8]`` of channel 2 stuck at 0    ``u_fit.divisor[4]`` inverted
   28      ``rescale`` of channel 3 stuck at 0           history of cell widths of channel 2 never
                                                         reset (survivor)
   29      history of cell widths of channel 2 never     ``u_qout.wins[0]`` stuck at 0
           reset (survivor)
   30      ``u_qout.wins[0]`` stuck at 0, in place of    ``read_first`` of channel 2 stuck at 0, in
           mutant 9                                      place of mutant 9
   ======  ============================================  ============================================

The survivors of the G7 draw are listed below with their place and change.

.. table:: Survivors of the G7 draw

   ======  ========================================  ==================================  ========================================
   Mutant  Place                                     Change                              Reason it changes no output
   ======  ========================================  ==================================  ========================================
   6       ``wfc_peak.sv`` line 115,                 ``smp_valid && !new_peak`` stuck    Every extra capture is overwritten by
           ``g_channel[0].u_peak.complete``          at 1, so the window completes       the window's final capture before the
                                                     while one sample is due             fit reads it.
   9       ``wfc_pred.sv`` line 94,                  never reset (a survivor in K2       Section 1.
           ``g_channel[0].u_pred.map_first``         only)
   11      ``wfc_cg.sv`` line 12, clock gate of      ``u_qctl.gate_enable[1]`` stuck at  Only runs the clock (run M3, section 1).
           channel 1                                 1 at the gate's enable
   17      ``wfc_calib.sv`` line 65,                 never reset                         Read only beside valid flags that are
           ``g_channel[3].u_calib.access_first``                                         reset.
   19      ``wfc_fit.sv`` line 186,                  bit 0 stuck at 1                    Changes only the quotient bit that is
           ``u_fit.dividend_low``                                                        dropped.
   28      ``wfc_peak.sv`` line 76,                  never reset                         Every event's first sample writes all of
           ``g_channel[2].u_peak.history_width``                                         it before a window can be captured.
   ======  ========================================  ==================================  ========================================

5. Function checks
==================

The command was run with ``--only design,bench,coverage,mutants`` and four
jobs on commit ``fc57923``, unchanged, in 170 s. Its mutant list is that of
G7, mutant for mutant. It was run again with the new pending row, with the
same outcome.

.. code-block:: text

   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        14 of 14 items passed, 22 s
   PASS  coverage     3 of 3 items passed, 22 s
   OPEN  mutants      1 of 2 items passed, 169 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)

The figures before and after are given below.

.. table:: Partition mutant figures

   ====================  =====================  =====================  ==================
   Figure                G7, K1                 K2                     M6
   ====================  =====================  =====================  ==================
   Mutants, all          25 of 30               24 of 30               25 of 30
   Mutant 9              proved equivalent      survivor               proved equivalent
   Survivors             6, 11, 17, 19, 28      6, 9, 11, 17, 19, 28   6, 11, 17, 19, 28
   Mutants, control      20 of 20               not given              20 of 20
   ====================  =====================  =====================  ==================

``wfc_quad:mutants:all`` stays in ``signoff/pending``, now with both counts
and the survivors by place and change. No test, RTL or draw was changed.

6. What was not run
===================

The logs of run K2 were not available, so its proof time is inferred and
was not seen. The paired simulation covers the eleven runs and the scratch
case, from starts of zeros and ones. Random starts were run on the mutant
alone, since the two copies' memories would start apart. Scan shift was
not simulated. It opens every clock gate, which adds clock edges and keeps
the first flags paired with their valid flags. The gate-level check and a
whole sign-off were not run.
