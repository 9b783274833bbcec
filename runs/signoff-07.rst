.. ------------------------------------------------------------------
.. signoff-07.rst    Out-of-reset flag of the APB side, release 2.0.1
.. ------------------------------------------------------------------

=========================================================================
Runs N1, N2, G11 and G12: the APB side's out-of-reset flag, release 2.0.1
=========================================================================

Release 2.0 read the pclk side's out-of-reset flag as data in the cycle in
which ``rst_n`` cleared it. Commit ``24b8068`` synchronizes the flag again
before any decision reads it, and narrows the top's crossing entry for
``rst_n`` so that the crossing check finds the fault. The change was laid
out by a new run of both levels from the RTL (G11). Its top then missed the
flat timing check by 14 ps of hold, and commits ``b6405d4`` and ``3fad221``
mend the cause in the top's clock tree stage (G12).

1. Cause
========

``rst_n`` clears ``u_apb.u_sync_alive`` asynchronously, so that a pulse
shorter than a ``pclk`` period is seen on the pclk side. Its output,
``alive_sync``, went straight into ``raise`` and into the start and waiting
branches of the transfer control, which set ``apb_pready``,
``apb_pslverr``, ``apb_prdata``, ``waiting``, ``cross_req`` and
``answered``. A fall of ``rst_n`` a little before a ``pclk`` edge reaches
these registers through logic of different depth, so at that edge they can
take different values of the flag, or go metastable. A waiting access could
then end without ``apb_pslverr`` and with the previous read's word, or
clear ``waiting`` while ``cross_req`` stayed high. The clk side, after its
reset, takes a request only once it has seen it low, so in the second case
every later clk-domain access would wait for an acknowledge that never
comes. Zero-delay simulation gives every register the same value at the
same instant, so the testbench could not show it.

The sign-off configuration passed the path under the crossing entry of
``rst_n`` with scheme ``reset``, whose reason, release through the reset
synchronizer, holds for the clk domain's own synchronizer only.

2. Fix
======

The flag passes a second two-flop synchronizer, ``u_apb.u_sync_seen``,
without reset, and ``raise`` and both branches read its output
``alive_seen``. Every register of a transfer takes one value of the flag at
one edge. The pclk side now sees a fall of ``rst_n`` at the third or fourth
``pclk`` edge after it, and the clk domain out of reset from the fifth or
sixth edge after its synchronized reset ends, two edges later than before
in each case. An access whose acknowledge reaches the pclk side before the
fall is seen completes normally with the data read before the reset. The
interface specification, sections 5.1 and 6, the plan, section 7 and 7.1,
and the integration notes' start-up sequence give these figures.

The top's configuration now has two entries for ``rst_n`` in mode
``func``: scheme ``reset`` to ``u_rst_clk.*``, and scheme ``reset`` to
``u_apb.u_sync_alive.*`` with four stages, so that the two stages that
``rst_n`` clears must feed the two without reset and nothing else. An entry
of scheme ``synchroniser`` for these flops was tried first and matches
nothing, since the command takes a crossing into a clear pin only under
scheme ``reset``.

3. The crossing check before and after (N1, N2)
===============================================

N1 ran ``signoff run --only crossings`` with the configuration of
``24b8068`` on the routed top of ``0a30039``, built in a fresh clone (its
``12_eco.def`` has the SHA-256 of G10's, ``6ef536e9``). N2 ran the same on
the routed top of ``24b8068``.

.. code-block:: text

   N1  FAIL  crossings    10 of 11 items passed, 38 s
         fail reset/rst_n#2: rst_n to u_apb.u_sync_alive.sync_first: stage 2 of 4
         (u_apb.u_sync_alive.sync_second) must feed one flip-flop of its own clock and
         nothing else, and feeds u_apb.answered, u_apb.apb_prdata[0], u_apb.apb_prdata[10]
         and 89 more
   N2  PASS  crossings    11 of 11 items passed, 35 s

With only the narrowed entry, the check failed on the netlist of
``0a30039`` with the two flops unlisted; that run had the entry of scheme
``synchroniser``, which matched nothing.

4. Run G11, commit ``24b8068``
==============================

G11 is a whole ``make signoff`` of ``24b8068`` in a fresh clone with an
empty build folder (155 minutes, of which the top's DRC 73). The partition's
synthesized netlist, final DEF, GDS, LEF and slow timing view have the
SHA-256 of G10's, and its sign-off run Q17 gave the verdict and figures of
Q15. The top's synthesized netlist starts ``5bf6727e`` (G10: ``df898ed0``),
its final DEF ``d9ac5f39`` and its GDS ``7770aea0``.

.. code-block:: text

   SIGNOFF OPEN wfc_quad (not signed off): 28 passed; open: mutants; ...
   SIGNOFF OPEN wfc_top (not signed off): 29 passed; open: levels; ...
   flat_timing        func fast hold   FAIL  worst -0.014 ns over the flat design, 0.093 ns between registers
   flat_timing        shift fast hold  FAIL  worst -0.014 ns over the flat design, 0.093 ns between registers
   SIGN-OFF SUMMARY FAIL

The top's sign-off run T13 gave setup +1.770 ns at slow, hold +0.122 ns at
fast and 85.86 mW, and every other project check passed (C10). The flat
timing check failed on the hold of ``trig_out_data[24]``, ``[19]`` and
``[17]`` at fast:

.. code-block:: text

   1.29 ^ u_trig.u_stage2_ch0.out_data[24]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
   1.49 v trig_out_data[24] (out)                  data arrival time
   1.50 ^ u_quad0/u_qout.entry[1893]$_DFFE_PP_/CLK reference of the budget
  -0.01   slack (VIOLATED)

The budgets of the flat check count from the mean over every register of
the block, which the constraints find as the register nearest it, here a
partition register at 1.50 ns. Sign-off's top run reads the mean of the
top's own registers, 1.42 ns, against which these outputs keep their hold.
The clock tree stage held each leaf of the pass-through's second stage
after the top's own mean, on its estimate over a trial global route; its
last round left the four leaves of ``u_stage2_ch0`` 2.4 ps after that mean
at fast, and sign-off read them 133 ps before it. In G10 the same stage
had left more lag, and the check passed with +0.086 ns.

The top's draw of mutants changed with the RTL: 29 of 30 caught (bar 26),
with survivor 30 in ``rtl/wfc_ldpath.sv`` line 330, bit 5 of the
coefficient load's ``ld_addr`` constant inverted. The partition reads only
bits 3 to 0 of ``ld_addr`` on a coefficient load (interface specification,
section 7), so no output of the block changes, and the top's locked bench
checks the block's ports, not the partition pins. It is listed as a
weakness in the README. The control draw left the three survivors of
release 2.0.

Runs on G11's databases, before the fix: Y3, ``make equiv``, proved the
synthesized netlists of both levels equal to the RTL (EQUIVALENT, exit 0,
both levels), and G12 keeps those netlists; A5, ``make check-antenna``,
found no marker of the stricter antenna deck on either GDS; the feed runs
gave 0.433% and 0.437% with both ends fed and 1.306% and 1.302% with the
west ends alone; ``make handoff-check`` on views written without a run
name passed. These figures of G11's top are superseded by G12's and are
not in the README. A density run of G11's top was stopped when G12 began.

5. Run G12, commit ``3fad221``
==============================

The clock tree stage now counts each partition's registers in the mean,
at the partition clock pin's arrival plus the mean written beside the
partition's view of that corner (``b6405d4``). On G11's placement that
moved the target only 13 ps at fast, since the estimate puts the
partitions' registers near the top's mean, so ``3fad221`` also holds each
leaf 50 ps after the mean, against the estimate's error of 135 ps at fast
and about 150 ps of clock-to-output delay, and allows five rounds of
buffers. A first flow run with ``b6405d4`` alone was stopped after its
clock tree stage for that reason. G12 ran in G11's clone: the top's flow
from its clock tree stage at ``3fad221`` (the earlier stages and the
partition are G11's, whose sources did not change), the top's sign-off run
T14, the project's checks C11 and the breakdown W3.

.. table:: Lag of the second stage's leaves after the mean at the clock tree stage, estimate (ps)

   ================================  ==============  ==============
   Leaves                            G11, slow/fast  G12, slow/fast
   ================================  ==============  ==============
   Lowest of the buffered leaves     59.8 / 2.4      162.6 / 56.3
   Unbuffered leaves, lowest         98.1 / 45.1     104.8 / 57.7
   Rounds of buffers                 2               3
   ================================  ==============  ==============

The flat timing check, run by hand on G12's databases as soon as T14 had
written its parasitics, passed with +0.064 ns of hold at fast (G11:
-0.014 ns) and the same +0.819 ns of setup at slow.

.. code-block:: text

   signoff_wfc_quad   verdict      OPEN  SIGNOFF OPEN
   signoff_wfc_top    verdict      OPEN  SIGNOFF OPEN
   scan_shift_quad    verdict      PASS  SCAN SHIFT PASS
   scan_shift_top     verdict      PASS  SCAN SHIFT PASS
   control_x_rtl      verdict      PASS  CONTROL X PASS
   control_x_netlist  verdict      PASS  CONTROL X PASS
   flat_timing        verdict      PASS  FLAT TIMING PASS
   targets            verdict      PASS  TARGETS PASS
   power_targets      verdict      PASS  POWER TARGETS PASS
   SIGN-OFF SUMMARY OPEN

.. table:: Main figures of the top, G12 against G11 and release 2.0 (G10)

   ========================  ============  ============  ============
   Figure                    G12           G11           G10
   ========================  ============  ============  ============
   Setup at slow, sign-off   +1.822        +1.770        +1.590
   Hold at fast, sign-off    +0.126        +0.122        +0.116
   Power, sign-off (mW)      85.83         85.86         85.70
   Flat hold at fast         +0.064        -0.014        +0.086
   Top's own cells (mW)      10.32         10.35         10.18
   Whole block (mW)          35.35         35.37         35.21
   ========================  ============  ============  ============

The figures that T14 recorded are in ``runs/signoff.csv``, with Q17's for
the partition, which G11 wrote.

6. Runs on G12's databases
==========================

* H8: ``make handoff HANDOFF_RUN=G12`` wrote the views of both levels, with
  the sky130 reference synthesis (113,316 instances, no unmapped cell,
  +0.289 ns by synthesis's layout estimate at 80 MHz); the manifest names
  51 files, commit ``3fad221`` and stage ``12_eco``. ``make
  handoff-check`` passed on the partition and failed on the top on one
  item, the arrival file of ``clk`` at slow, 1.1 ps above the mean read
  back, against 1 ps allowed. Every slack of the read-back passed: the top
  at slow +1.822 ns setup, at fast +0.126 ns hold. The cause of the 0.1 ps
  excess was not traced. ``make handoff-check-bad`` passed.
* A6: ``make check-antenna`` on both GDS: no marker of the stricter antenna deck on either GDS (31 rules, 0 markers at each level).
* I5: ``make check-feed`` and ``make check-feed-west``: with both ends of
  every strap fed, 0.435% on VDD and 0.442% on VSS; with the west ends
  alone, 1.305% and 1.301%, over the top's 1%, as in I3.

.. code-block:: text

   func slow latency clk  FAIL  wfc_top_slow.latency 3.0828 ns, read-back mean 3.0817 ns, +1.1 ps
   pass drop/VDD: 0.43508 % (at most 1), 5.22 mV at pass_repeater129 (2283.82, 952.068)
   pass drop/VSS: 0.44225 % (at most 1), 5.31 mV at pass_repeater140 (2302.92, 955.963)
   fail drop/VDD: 1.3053 % (at most 1), 15.7 mV at u_quad3 (4051.02, 807.235)
   fail drop/VSS: 1.3013 % (at most 1), 15.6 mV at u_quad3 (4013.22, 806.825)

7. Not run
==========

The release bars, the kit's density rules and the power at a sustained
event rate were not run on release 2.0.1; those of release 2.0 (X4, D2, U2)
stand in the README with their runs. G12 is not a whole ``make signoff``
from an empty build folder: it restarted the top's flow at its clock tree
stage in G11's clone, whose earlier stages and partition were built from
sources that ``3fad221`` does not change. No fresh clone of ``3fad221``
was built.
