.. ------------------------------------------------------------------
.. signoff-02.rst    make signoff on the RTL after review, and views
.. ------------------------------------------------------------------

=================================================
Runs G1 and G2: make signoff of both levels
=================================================

``make signoff`` removed every build folder, synthesized and laid out both
levels from the sources, ran the sign-off command on the partition and then
on the top, each with ``--record -j 12``, and ran the project's checks. Run
G1 was made at commit ``54d2eab`` and took 132 minutes, 88 of them in the
top's DRC. Its layouts are L5 (partition) and R5 (top), its sign-off runs Q7
and T3, and its project checks C2.

1. Run G1
=========

Both levels were OPEN, each on one item of ``signoff/pending``, and every
other check passed. The summary's lines are below.

.. code-block:: text

   SIGNOFF OPEN wfc_quad (not signed off): 27 passed; open: mutants
   SIGNOFF OPEN wfc_top (not signed off): 29 passed; open: levels
   scan_shift_quad    verdict             PASS  SCAN SHIFT PASS
   scan_shift_top     verdict             PASS  SCAN SHIFT PASS
   control_x_rtl      verdict             PASS  CONTROL X PASS
   control_x_netlist  verdict             PASS  CONTROL X PASS
   flat_timing        func slow setup     FAIL  worst -1.341 ns over the flat design, 0.295 ns between registers
   flat_timing        func fast hold      FAIL  worst -0.117 ns over the flat design, -0.037 ns between registers
   targets            verdict             PASS  TARGETS PASS
   SIGN-OFF SUMMARY OPEN

The partition's mutant bar is a ``tool:`` row: 25 of 30 caught, where 26
are needed. The five survivors change no output by analysis, and the
sign-off command's proof does not finish on the partition. The top's
levels check follows the partition's verdict. The top's draw caught 29 of
30 mutants. The main figures of both runs are in ``runs/signoff.csv``
(written by ``--record``), and a selection is given below.

.. table:: Sign-off figures of run G1

   ==================================  ================  ================
   Figure                              Q7 (wfc_quad)     T3 (wfc_top)
   ==================================  ================  ================
   Setup slack, slow, func             +1.469 ns         +0.397 ns
   Hold slack, fast                    +0.099 ns         +0.112 ns
   Port skew, slow                     0.128 ns          0.137 ns
   Static IR drop, VDD / VSS           0.068 / 0.063%    0.079 / 0.087%
   DRC (deck, 862 rules)               clean             clean
   LVS                                 clean             clean
   Routing opens, shorts, rules        0, 0, 0           0, 0, 0
   Cells (size check)                  24,818            18,831
   Power, workload, typical            9.97 mW           75.3 mW
   Mutants caught                      25 of 30          29 of 30
   Event spacing, compression          126.16, 2.03      126.16, 2.03
   ==================================  ================  ================

The project's targets passed on the final databases: partition utilization
51.75%, channels of 29.76 um, an outline of 2.455:1, 97 bits through exactly
two register stages, and an IR-drop sum of 0.147% on VDD and 0.149% on VSS
(partition plus top).

The kit's antenna deck was also run once on the top's GDS of G1, in the
stricter form that counts no diode reached only through a higher metal
(``klayout -b -r`` on a copy of the deck made at run time, 32 minutes). It
gave no marker in any of its 30 rule categories.

2. Flat timing and the partition views
======================================

Flat timing found the partitions' registers clocked 0.67 ns after the top's
own registers at slow (3.266 against 2.596 ns) and 0.27 ns at fast. Read
flat, that gave hold misses from the slices into ``u_quad1`` and
``u_quad2``, and moved the reference of the port budgets, which then missed
on a scan input in mode ``func`` and at ``trig_out_data``.

.. code-block:: text

   Startpoint: u_slice1.quad_ev_roi_start[3]$_DFF_P_
   Endpoint: u_quad1/u_qin.pin_roi_start[3]$_DFF_P_
      1.03 ^ u_slice1.quad_ev_roi_start[3]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
      1.46 ^ u_quad1/u_qin.pin_roi_start[3]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
     -0.04   slack (VIOLATED)

The partition's views were the cause. The abstract stage extracted the
wires and wrote the SPEF, but the timer takes extracted wires only once the
SPEF is read back, so every view was written with ideal wires. Its clock
tree paths were short by about 0.35 ns at slow (the latest register 1.14
against 1.50 ns), and the top's tree, which meets a partition's clock pin
early by those paths, left the partition late. Commit ``4876bb9`` reads the
SPEF back before the view is written, and writes the mean clock arrival at
the partition's registers beside each view (1.445 ns at slow). The
partition's layout did not change. The top laid out again on those views
(run R6) has its registers and the partitions' in line, and flat timing
with parasitics extracted by the sign-off command on R6 (run C3) passes in
both modes at both corners. R6 re-ran the layout stages alone, on a top
netlist synthesized before the stream change of commit ``1dcb82a``, so its
figures show the effect of the views only. Run G2 gives those of the
current design.

.. table:: Flat timing before and after the view fix

   ===========================================  ===============  ===============
   Figure                                       C2 (R5, G1)      C3 (R6)
   ===========================================  ===============  ===============
   Partition pin registers, mean clock, slow    3.266 ns         2.946 ns
   Top registers facing them, mean clock, slow  2.596 ns         2.999 ns
   Worst setup, flat, slow                      -1.341 ns        +0.672 ns
   Worst hold, flat, fast                       -0.117 ns        +0.028 ns
   Worst hold between registers, fast           -0.037 ns        +0.077 ns
   Verdict                                      FAIL             PASS
   ===========================================  ===============  ===============

The commit also cuts the hand-off LEF's obstructions back to the outline,
which the top had done in a run-time copy. The routed DEFs of both levels
were compared before and after it and did not differ.

3. Run G2
=========

Run G2 repeated ``make signoff`` at commit ``1ae54e1``, with the corrected
partition views and the pending rows that G1 had settled, and took
135 minutes. Its layouts are L6 and R7, its sign-off runs Q8 and T4,
and its project checks C4. The partition's layout and every figure of Q8
equal those of L5 and Q7. The top was laid out again on the new views.

.. code-block:: text

   SIGNOFF OPEN wfc_quad (not signed off): 27 passed; open: mutants
   SIGNOFF FAIL wfc_top (not signed off): 28 passed; failed: electrical; open: levels
   FAIL  electrical   15 of 19 items passed, 228 s
           fail capacitance/func/slow_1p08V_125C: 2 pins over; worst max_cap8585/X
           340.1 fF (at most 300), rebuffer6145/X 310.7 fF (at most 300)
   flat_timing        verdict      PASS  FLAT TIMING PASS

Every project check passed, among them the targets with an IR-drop sum of
0.163% on VDD and 0.148% on VSS. Every check of the top but electrical
passed, levels aside. Two buffers of
R7 drive more than their limit of 300 fF at slow: ``max_cap8585``, a
``sg13g2_buf_1`` that the flow's repair put on a long wire with one load,
and ``rebuffer6145``. The flow's own extraction read both under the limit,
so no stage repaired them, while G1's layout had no such net. They are
listed in ``signoff/pending``. The fix is an ECO stage on the routed
database that upsizes every driver over its limit with a margin, which has
not been written yet.

.. table:: Top figures of runs G1 and G2

   ======================================  ===============  ===============
   Figure                                  T3 (R5, G1)      T4 (R7, G2)
   ======================================  ===============  ===============
   Setup slack, slow, func                 +0.397 ns        +0.956 ns
   Hold slack, fast                        +0.112 ns        +0.107 ns
   Port skew, clk, slow                    0.137 ns         0.101 ns
   Static IR drop, VDD / VSS               0.079 / 0.087%   0.095 / 0.086%
   Capacitance, pins over the limit        0                2 (slow)
   DRC and LVS                             clean            clean
   Mutants caught                          29 of 30         29 of 30
   Power, workload, typical                75.3 mW          75.2 mW
   Flat timing, worst setup / hold         -1.341 / -0.117  +0.870 / +0.044 ns
   Flat, partition registers, mean, slow   3.266 ns         2.907 ns
   Flat, top registers facing them, slow   2.596 ns         2.976 ns
   ======================================  ===============  ===============

Not run in G2: the stricter antenna deck, which was run on G1's top only.
