.. ------------------------------------------------------------------
.. signoff-06.rst    Whole sign-off of release 2.0 from a clean clone
.. ------------------------------------------------------------------

=====================================================================
Runs G9 and G10: whole sign-off of release 2.0 from a clean clone
=====================================================================

``make signoff`` ran twice in a fresh clone with an empty build folder: G9
on commit ``331c1e1``, and G10 on commit ``7a17f0e``, the commit of release
2.0. The commits between them change the power target check's verdict line,
the sign-off summary's reading of it and the check's test (``e10db12``), the
hand-off read-back check and its test (``08b0b86``) and the tools notes
(``7a17f0e``); no layout depends on them. Each run rebuilt both levels of
release 2.0 from the committed files, ran the sign-off command on the
partition and the top, and then the project's checks. G9 took 102 minutes
and G10 145 minutes (wall clock, of which the top's DRC 80 minutes, against
53 in G9). A first start of G10, on ``e10db12``, was cut off by a restart of
the machine during the top's DRC and left nothing.

G9 ended with SIGN-OFF SUMMARY FAIL, on one row: the summary found no
verdict in the power target check's output, whose last line read
``power_targets PASS`` where the summary reads a project check's verdict
in capitals. Both sign-off runs, every other project check and the power
targets themselves had passed in G9 with the figures below. The check's
verdict line is ``POWER TARGETS PASS`` from ``e10db12`` on, its broken-input
test now fails on a last line that is no verdict, and G10 ran the whole
sign-off again.

1. Layouts
==========

The synthesized netlists, the final DEFs and the GDS of both levels, and
the partition's abstract and timing view that the top reads, have the same
SHA-256 in G9 and G10.

.. table:: Files of G10 against G9

   ==================================  ================  ======
   File                                SHA-256 (start)   Same
   ==================================  ================  ======
   build/synth/wfc_quad/wfc_quad.v     a057bbbc8531fe58  yes
   build/synth/wfc_top/wfc_top.v       df898ed04bc6096e  yes
   build/flow/quad/12_eco.def          8ac4ac6d63d2bacd  yes
   build/flow/top/12_eco.def           6ef536e914136e74  yes
   build/flow/quad/wfc_quad.gds        0dd849390bf7a79f  yes
   build/flow/top/wfc_top.gds          b2059fc94ad892d2  yes
   build/flow/quad/wfc_quad.lef        ee8132881a659b64  yes
   build/flow/quad/wfc_quad_slow.lib   6235bd29f58172b1  yes
   ==================================  ================  ======

2. Verdicts
===========

.. code-block:: text

   SIGNOFF OPEN wfc_quad (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN wfc_top (not signed off): 29 passed; open: levels; not applicable: frozen, rebuilt, faults, record
   scan_shift_quad    verdict      PASS  SCAN SHIFT PASS
   scan_shift_top     verdict      PASS  SCAN SHIFT PASS
   control_x_rtl      verdict      PASS  CONTROL X PASS
   control_x_netlist  verdict      PASS  CONTROL X PASS
   flat_timing        verdict      PASS  FLAT TIMING PASS
   targets            verdict      PASS  TARGETS PASS
   power_targets      verdict      PASS  POWER TARGETS PASS
   SIGN-OFF SUMMARY OPEN

The partition is open on its mutant bar alone (25 of 30, with the five
survivors of ``signoff/pending``), and the top on its levels check alone,
which follows it. G9's sign-off runs gave the same verdicts and the same
figures.

.. table:: Main figures of run G10, against release 1.1 (run G8)

   ===========  ==================  ==================  ===========  =================================
   Level        Setup, slow         Hold, fast          Power (mW)   Other
   ===========  ==================  ==================  ===========  =================================
   wfc_quad     +1.006 (+0.956)     +0.112 (+0.112)     18.88        mutants 25 of 30, control 20 of
                                                        (23.26)      20, coverage 100% and 100%, DRC 0
   wfc_top      +1.590 (+0.593)     +0.116 (+0.108)     85.70        mutants 30 of 30, control 17 of
                                                        (125.24)     20, coverage 99.9% and 98.8%,
                                                                     DRC 0, 110.08 cycles, 2.02:1
   ===========  ==================  ==================  ===========  =================================

The power goals of both configurations passed (at most 21.5 and 102 mW).
The project's checks of G10 (run C9) passed: scan shift of every chain at
both levels, control outputs known after reset in the RTL and the netlist,
flat timing (+0.819 ns setup at slow, +0.086 ns hold at fast, the ADC inputs'
hold at fast +0.086 to +0.122 ns over the four partitions), the targets
(partition utilization 53.90%, spare groups and ties at both levels,
channels 29.76 um, outline 2.455:1, the pass-through's two stages on 97
bits, IR drop over both levels 0.114% on VDD and 0.138% on VSS) and the
power targets of the breakdown W2 (the top's own cells 10.182 mW, the whole
block on the top's workload 35.208 mW). The figures that the sign-off runs
recorded are in ``runs/signoff.csv``, which G10 rewrote with release 2.0's
values; the rows of the retired configuration of E1 were removed by hand.

3. Hand-off views of release 2.0 (run H7)
=========================================

H7 ran in G10's clone after its sign-off, on G10's databases: ``make
handoff HANDOFF_RUN=G10`` wrote the views of both levels and the sky130
reference synthesis, ``make handoff-check`` read them back, and ``make
handoff-check-bad`` ran the check on broken copies of the partition's views
and the SDC writer on broken copies of its constraints. All three passed.
The sky130 synthesis gave 113,962 instances, no unmapped cell and
+0.278 ns by synthesis's layout estimate at 80 MHz. The read-back gave the
same worst slacks as H6 at every level, mode and corner (integration
notes, section 11.1): within 1 ps of sign-off but the top's setup at slow,
62 ps higher, on the path into the partition pin ``rst_n``. The manifest
names commit ``7a17f0e`` and run G10; it was written again after the
clone's ``runs/signoff.csv``, which the sign-off runs had rewritten, was
restored, since the first one noted uncommitted changes.

.. code-block:: text

   HANDOFF CHECK PASS (wfc_quad), HANDOFF CHECK PASS (wfc_top)
   handoff_check_bad.sh: TEST PASS
   handoff_sdc_bad.sh: TEST PASS
   manifest: 51 files, commit 7a17f0e, run G10, stage 12_eco

4. Runs on the databases of G9
==============================

These runs were made in G9's clone after its sign-off, on the same files
as G10's.

* H6: ``make handoff HANDOFF_RUN=G9`` wrote the views of both levels, with
  the sky130 reference synthesis (113,962 instances, no unmapped cell,
  +0.278 ns by synthesis's layout estimate at 80 MHz). ``make
  handoff-check`` first failed on them, at every mode and corner, on the
  spare cells: 72 drivers without parasitics in the partition (the spare
  cells' open outputs) and 16 unclocked registers (the spare flops). With
  the check of release 2.0, which lists outputs without a net and allows an
  unclocked register only where it is a spare flop whose clock a
  ``sg13g2_tielo`` drives, both levels pass. The read-back agrees with
  sign-off within 1 ps at every level, mode and corner but the top's setup
  at slow, 62 ps higher, on the path into the partition pin ``rst_n``
  (integration notes, section 11.1). The check's broken inputs
  (``tests/handoff_check_bad.sh``, with a new case, a spare flop's clock
  tied high) and the SDC writer's (``tests/handoff_sdc_bad.sh``) pass.
* A4: ``make check-antenna`` found no marker of the stricter antenna deck
  on either GDS.
* I2: ``make check-feed`` gave 0.434% on VDD and 0.441% on VSS with the
  top's straps fed at both ends (0.837% and 0.642% on release 1.1, run I1).
* U2: ``make power-sustained`` (``runs/power-02.rst``, section 4).
* Y2: ``make equiv`` proved the synthesized netlists of both levels equal
  to the RTL after reset, with registers free (partition from two cycles of
  ``rst_n``, the top from ``rst_n`` and ``presetn`` together), and the
  proof's certificates were accepted by the tool's checker.

.. code-block:: text

   HANDOFF CHECK PASS (wfc_quad), HANDOFF CHECK PASS (wfc_top)
   PASS  wfc_quad  31 rules, 0 markers, 0 up to 220, 0 over it or without a ratio
   PASS  wfc_top   31 rules, 0 markers, 0 up to 220, 0 over it or without a ratio
   pass drop/VDD: 0.434 % (at most 1), 5.21 mV at pass_repeater129 (2283.82, 952.068)
   pass drop/VSS: 0.44133 % (at most 1), 5.3 mV at pass_repeater140 (2302.92, 955.963)

5. Release bars, density and the chip's feed points (X4, D2, I3)
================================================================

These runs were made in G10's clone after its sign-off and H7, on G10's
databases, with the scripts of ``7a17f0e``.

X4 ran ``signoff run --release`` on each level, the partition first, one
level at a time with eight jobs. The partition's run wrote its report into
the folder of the partition's sign-off run, which the top's levels check
reads, after a copy of G10's reports had been kept. The clone's
``runs/signoff.csv`` held G10's figures, so the record check compared the
release runs with those.

.. table:: Release runs of release 2.0 (run X4)

   ==========  ======================================================  =======
   Level       Verdict                                                 Time
   ==========  ======================================================  =======
   wfc_quad    SIGNOFF FAIL, 29 passed, failed: mutants                20 min
   wfc_top     SIGNOFF FAIL, 30 passed, failed: levels                 48 min
   ==========  ======================================================  =======

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 738 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent); see ... [open: ...]
   PASS  record       14 of 14 items passed, 0 s
   SIGNOFF FAIL wfc_quad (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults
   PASS  mutants      2 of 2 items passed, 2498 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail wfc_quad: build/signoff/wfc_quad/report.json says FAIL [open: ...]
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL wfc_top (not signed off): 30 passed; failed: levels; not applicable: frozen, rebuilt, faults

Under the release bars, where nothing may be open, the partition fails on
its mutant bar alone and the top on its levels check alone, the two items
of ``signoff/pending``, as in run X3 on release 1.1. Every other check
passed at both levels, the record checks on 14 and 17 figures among them.
The partition's equivalence check passed with 135 of its 17,887 compare
points left to random cycles, where G10's left 131, since the command's
proofs are limited in time.
Release 2.0 is thus made without sign-off, as the releases before it.

D2 ran ``make check-density``: the sign-off command's DRC with the kit's
density rules on each level's final GDS, which has no fill.

The partition breaks every minimum density, of every metal and of Activ,
and reaches no maximum, as in run D1 on release 1.1; every other rule of
the deck passed (integration notes, section 9.2, for the global
densities). Its window rules fail on 6, 4, 4 and 6 windows of Metal2 to
Metal5. Its DRC took 3,431 s with three jobs, beside the top's run. In the
top the density deck ended after 6,982 s on one core (D1's: 3,338 s), with
the same result: every minimum density fails, no maximum is reached, and
the window rules fail on 3, 42, 41, 34 and 44 windows of Metal1 to Metal5
(3, 42, 40, 34 and 44 in D1). The top's run had not ended its other DRC
decks when this record was written, so it gave no verdict here.

.. code-block:: text

   FAIL  drc          3 of 15 items passed, 3431 s
   SIGNOFF FAIL wfc_quad-density (not signed off): 0 passed; failed: drc

I3 ran ``make check-feed`` and ``make check-feed-west`` on the top: the
sign-off command's IR check with the supply fed 1 um inside both ends, or
the west end alone, of every TopMetal2 strap (integration notes, section
3.2). Fed at both ends, the top drops as in I2 on G9's layouts; fed at the
west ends alone, it breaks its 1%, as release 1.1 did (2.165% and 1.993%,
run I1), so the chip must join both ends.

.. code-block:: text

   pass drop/VDD: 0.434 % (at most 1), 5.21 mV at pass_repeater129 (2283.82, 952.068)
   pass drop/VSS: 0.44133 % (at most 1), 5.3 mV at pass_repeater140 (2302.92, 955.963)
   fail drop/VDD: 1.3045 % (at most 1), 15.7 mV at u_quad3 (4051.02, 807.235)
   fail drop/VSS: 1.3008 % (at most 1), 15.6 mV at u_quad3 (4013.22, 806.825)

A first pair of feed runs was made while X4's partition run had emptied the
partition's report folder. The top's IR check then counted each partition
at 0 W, without a note, and read 0.185% and 0.138% with both ends fed and
0.395% and 0.347% with the west ends alone. Those figures were dropped and
the runs made again once the partition's report was back. From ``8f4184a``
on, the feed targets stop where the partition's report holds no power
figure, and were seen to stop on a missing report.

6. Not run
==========

The top's drop with the chip's own grid, and timing with fill, were not
run, and the top's D2 run was left running past its density deck. The stricter antenna deck (A4) and the equivalence proof (Y2) ran on
G9's files, which G10 rebuilt bit for bit, and were not repeated on G10's.
