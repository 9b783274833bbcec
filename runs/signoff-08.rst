.. ------------------------------------------------------------------
.. signoff-08.rst    Held response of the APB handshake, release 2.0.2
.. ------------------------------------------------------------------

=============================================================================
Runs V2 to V5, N3 and G13: the held response of the APB handshake, 2.0.2
=============================================================================

Release 2.0.1 cleared the answer of a clk-domain access with ``rst_n``,
while the ``pclk`` side could still take it. Commit ``70cce56`` holds the
answer through ``rst_n``, ``e545277`` adds a directed bench that fails on
release 2.0.1, ``780b736`` lists the one new crossing and makes the
handshake entry's reason true of the RTL, and ``dc7be90`` states the rule
in the plan. Run G13 lays out both levels again from an empty build folder.

1. Cause
========

``u_ldpath`` in ``rtl/wfc_ldpath.sv`` cleared ``cross_ack_tag``,
``cross_error`` and ``cross_rdata`` in its reset branch, under the clk
domain's synchronized reset, whose assertion follows the ``rst_n`` pin at
once. ``u_apb`` takes them in the ``pclk`` domain behind its synchronized
acknowledge: the tag and the error into ``response_tag`` and
``response_error`` while ``ack_sync`` is high, and the read data into
``apb_prdata`` in its waiting branch. It takes the clk domain as out of
reset until its out-of-reset flag, synchronized twice, has fallen, which
is two or three ``pclk`` edges after ``rst_n``. When ``rst_n`` fell after
the acknowledge had reached the ``pclk`` side and before these registers
had taken the answer, they took the cleared values. Where the request's
tag was 0, the reset value of ``cross_ack_tag``, the cleared tag matched,
and the access ended without ``apb_pslverr``: a read with data 0, and a
refused write as a normal end. Where the tag was 1, it did not match, and
the access ended with ``apb_pslverr``, which is correct. Requests
alternate their tags, so every second request was open to it.

The sign-off configuration listed these three registers under a qualified
crossing entry whose reason, held while the acknowledge is high, was not
true of them while ``rst_n`` could clear them. The crossing check reads the
structure, not the data's stability, so it could not show the fault; the
top's testbench does not let ``rst_n`` fall during a waiting access at
this point.

2. Fix
======

``cross_rdata`` and ``cross_error`` have no reset and change only in the
states ``LOAD_TAKE`` and ``LOAD_WAIT``, while the request is high and the
acknowledge low. ``cross_ack_tag`` changes only when a request is taken.
The ``pclk`` side also reads the tag before each request, to give the next
request the other tag, so it holds through a reset of either domain alone,
and is cleared asynchronously only by ``rst_n`` and ``presetn`` together,
through the OR of the two domains' synchronized resets, which gives it a
known value after power-up. While the clk domain is in reset no request is
taken, so the tag's next state is its value, and the release of that clear
from the ``pclk`` domain changes nothing. ``u_ldpath`` has the input
``pclk_rst_n`` for it.

The new path from ``u_rst_pclk`` to the tag's clear pin is a crossing,
listed with scheme ``other`` and that reason for mode ``func``. The
qualified entry's reason now says that the fields change only while the
request is high and the acknowledge low, and hold through ``rst_n``. The
rules of the interface specification, sections 5.1 and 6, stand, and no
figure of those sections or of the plan, section 7.1, moves: the ``pclk``
side sees the reset at the edges of release 2.0.1, and the bench's
longest access is 7 ``pclk`` cycles, within the 8 that the interface
specification, section 5, gives a clk-domain register at the rated clocks.

3. The APB reset bench (V2, V3)
===============================

``tb/wfc_apb_reset_tb.sv`` (``make sim-apb-reset``, which ``make sim`` and
CI run) drives the top at its rated clock periods in the simulator's
four-state run. Each trial writes CODER with ``0x0001D9C8``, reaches the
wanted tag parity with STATUS reads, and starts a CODER read, or a CODER
write with gamma0 0, which is out of range and refused. ``rst_n`` falls at
one offset from 5 ns before the access's setup edge to 360 ns after it,
in 2.5 ns steps, for a reset of 200 ns and for a pulse of 12 ns: 147
offsets, two kinds, two parities, two lengths, 1,176 trials, and one
reference access of each kind and parity without a reset. The read must
end with ``apb_pslverr`` or with ``0x0001D9C8``, and the refused write
with ``apb_pslverr``. The bench names the parity by the number of
requests since ``presetn``: after an odd number the request carries tag
0.

V2 ran the bench of ``e545277`` on the RTL of release 2.0.1 (``f614aed``):
it failed 64 trials, all of odd parity, the refused write with ``rst_n``
falling 80.0 to 117.5 ns after the setup edge and the read at 160.0 to
197.5 ns, with either length.

.. code-block:: text

   FAILED refused write odd long +80.0 ns: refused CODER write ends with apb_pslverr 0
   FAILED read odd long +160.0 ns: CODER read ends with apb_pslverr 0, apb_prdata 00000000
   SUMMARY read even: 164 with apb_pslverr, 130 normal (long 82/65, pulse 82/65)
   SUMMARY read odd: 132 with apb_pslverr, 162 normal (long 66/81, pulse 66/81)
   SUMMARY refused write even: 294 with apb_pslverr, 0 normal (long 147/0, pulse 147/0)
   SUMMARY refused write odd: 262 with apb_pslverr, 32 normal (long 131/16, pulse 131/16)
   SUMMARY 1176 of 1176 trials and 4 of 4 references run, longest access 8 pclk cycles
   BENCH FAIL

V3 is ``make sim`` on ``dc7be90``, whose RTL is that of ``70cce56``: the
bench passed every trial, and the top's 12 runs, ``reset_clk`` and
``reset_apb`` among them, and the partition's 11 passed.

.. code-block:: text

   SUMMARY read even: 132 with apb_pslverr, 162 normal (long 66/81, pulse 66/81)
   SUMMARY read odd: 132 with apb_pslverr, 162 normal (long 66/81, pulse 66/81)
   SUMMARY refused write even: 294 with apb_pslverr, 0 normal (long 147/0, pulse 147/0)
   SUMMARY refused write odd: 294 with apb_pslverr, 0 normal (long 147/0, pulse 147/0)
   SUMMARY 1176 of 1176 trials and 4 of 4 references run, longest access 7 pclk cycles

Both parities now end alike. ``make sim-sky130`` passed its 23 runs on the
same commit, and ``make sim-lockstep`` compared 46 runs with every gate
open and found them equal. ``make lint`` passed on ``70cce56``.

Commit ``3d1658a``, after G13, adds a monitor to the bench. At every clk
edge it compares ``cross_rdata``, ``cross_error`` and ``cross_ack_tag``
with their values at the edge before. The read data and error may change
only after an edge in ``LOAD_TAKE`` or ``LOAD_WAIT`` with ``cross_ack``
low, and the tag only after an edge with ``take`` high or while both
synchronized resets were low. V4 is ``make sim`` on ``3d1658a``, whose RTL
is G13's: every run passed, and the monitor judged every change without a
broken rule. V5 ran that bench on the RTL of ``f614aed``, where the monitor
found 2,725 broken rules.

.. code-block:: text

   V4  SUMMARY held answer: 7364 changes of cross_rdata, 1052 of cross_error and 6982 of cross_ack_tag judged, 0 broke the rules
   V5  SUMMARY held answer: 9059 changes of cross_rdata, 1020 of cross_error and 6948 of cross_ack_tag judged, 2725 broke the rules
   V5  FAILED held answer at 1820.625 ns (reference read odd): cross_rdata 0001d9c8 -> 00000000 after state 0, cross_ack 0
   V5  FAILED held answer at 13035.675 ns (read odd long -5.0 ns): cross_ack_tag 1 -> 0 after take 0, without both resets low

Weaknesses of the bench: the clk phase against ``pclk`` is fixed, so the
offsets sample the clk edges at one phase only; only the gamma0 refusal
and only the CODER register are tried; only ``rst_n`` is cut, not
``presetn``; the tag parity is reached by counting requests, not read
from the design. The monitor samples at clk edges, so it misses a change
that returns to its value within a clk period, a clear of a value that is
already 0, and an asynchronous change in a period whose edge allowed one;
it allows the tag's change if both resets were low at any time in that
period; and it does not check that the request is still high in
``LOAD_TAKE`` and ``LOAD_WAIT``. A ``presetn`` during ``LOAD_WAIT``
withdraws the request while the read data can still change, with the pclk
side in reset; the bench does not cut ``presetn``.

4. The crossing check before and after the entry (N3)
=====================================================

N3 ran ``signoff run --only crossings`` with the configuration of
``70cce56``, which does not list the tag's new clear, on the routed top of
G13:

.. code-block:: text

   FAIL  crossings    10 of 11 items passed, 14 s
         fail unlisted/func: 1 crossings with no [[crossing]] entry:
         u_rst_pclk.u_sync.sync_second (pclk) to u_ldpath.cross_ack_tag (clk).

With the entry (``780b736``), the crossing check of the top's sign-off run
T15 passed (section 5).

5. Run G13, commit ``dc7be90``
==============================

G13 is a whole ``make signoff`` of ``dc7be90`` in a fresh clone with an
empty build folder, from 00:16 to 01:33 (77 minutes, of which the top's
DRC 39). The partition's synthesized netlist, final DEF, GDS, LEF and slow
timing view have the SHA-256 of G10's and G11's (``a057bbbc``,
``8ac4ac6d``, ``0dd84939``, ``ee813288``, ``6235bd29``), and its sign-off
run Q18 gave the verdict and figures of Q17. The top's synthesized netlist
starts ``9675739a`` (G11: ``5bf6727e``), its final DEF ``da935204`` and its
GDS ``79765ca6``. The flow's final stage ``12_eco`` of the top (R17) gave
+1.644 ns of setup at slow and +0.100 ns of hold, with 139,204 instances.

.. code-block:: text

   SIGNOFF OPEN wfc_quad (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN wfc_top (not signed off): 29 passed; open: levels; not applicable: frozen, rebuilt, faults, record
   PASS  crossings    12 of 12 items passed, 66 s
         note: listed with a reason, and not verified: other/rst_n, other/u_rst_pclk.u_sync.sync_second
   scan_shift_quad    verdict      PASS  SCAN SHIFT PASS
   scan_shift_top     verdict      PASS  SCAN SHIFT PASS
   control_x_rtl      verdict      PASS  CONTROL X PASS
   control_x_netlist  verdict      PASS  CONTROL X PASS
   flat_timing        verdict      PASS  FLAT TIMING PASS
   targets            verdict      PASS  TARGETS PASS
   power_targets      verdict      PASS  POWER TARGETS PASS
   SIGN-OFF SUMMARY OPEN

The partition stays open on its mutant bar (25 of 30, 26 needed) and the
top on its levels check, which follows it, as in release 2.0.1. The
command lists the tag's clear as not verified. Its reason rests on the RTL:
``take`` is ``state == LOAD_IDLE && req_sync && armed``, and ``armed`` is
cleared by the clk domain's reset, so no request is taken while it lasts.
The bench's monitor of ``3d1658a`` checks the tag's rule in every trial
(section 3).

.. table:: Main figures of the top, G13 against G12 (release 2.0.1)

   ===============================  ================  ================
   Figure                           G13               G12
   ===============================  ================  ================
   Setup at slow, sign-off          +1.312 ns         +1.822 ns
   Hold at fast, sign-off           +0.122 ns         +0.126 ns
   Power, sign-off                  85.45 mW          85.83 mW
   Top's own cells, sign-off size   17,541            17,480
   Flat setup at slow               +0.819 ns         +0.819 ns
   Flat hold at fast                +0.047 ns         +0.064 ns
   Top's own cells (mW)             9.93              10.32
   Whole block (mW)                 34.96             35.35
   Mutants, top's draw              29 of 30          29 of 30
   Coverage, lines and branches     99.9%, 98.8%      99.9%, 98.8%
   Event spacing, workload          110.08 cycles     110.08 cycles
   IR drop, top, VDD and VSS        0.070%, 0.078%    0.069%, 0.078%
   ===============================  ================  ================

The worst setup path of the top at slow now ends at the read data of the
answer: from ``u_slice0.ld_done`` to ``u_ldpath.cross_rdata[7]``, through
the read mask's logic and long wires (a slew of 1.25 ns at the output of
an ``sg13g2_a22oi_1`` driving 95 fF), at +1.312 ns. The register lost its
reset and gained a load enable with the fix, and was placed again; its
path was not traced further, since it meets the clock with 1.3 ns to
spare. The worst hold of the flat design at fast lies on
``evt_roi_len[1]`` into ``u_evctl.roi_len_in[1]``, +0.047 ns, against the
port budget's mean. The event spacing on ``late_pulse`` and
``late_early`` is 118.00 and 114.12 cycles, and the compression ratio of
the workload window 2.02, as in G12. The figures that T15 and Q18 recorded
are in ``runs/signoff.csv``.

6. Runs on G13's databases
==========================

* Y4: ``make equiv`` on G13's synthesized netlists: EQUIVALENT (exit 0) at
  both levels.
* H9: ``make handoff HANDOFF_RUN=G13`` wrote the views of both levels, with
  the sky130 reference synthesis (113,330 instances, no unmapped cell,
  +0.159 ns by synthesis's layout estimate at 80 MHz); the manifest names
  51 files, commit ``dc7be90`` and stage ``12_eco``. ``make
  handoff-check`` passed at both levels (HANDOFF CHECK PASS), every
  arrival file within 0.2 ps of the mean read back; the 1.1 ps excess of
  H8 on the top's clk at slow did not recur, and its cause stays untraced.
  ``make handoff-check-bad`` passed.
* A7: ``make check-antenna`` on both GDS: 31 rules and no marker of the
  stricter antenna deck at either level.
* I6: ``make check-feed`` and ``make check-feed-west``: with both ends of
  every strap fed, 0.437% on VDD and 0.442% on VSS; with the west ends
  alone, 1.329% and 1.335%, over the top's 1%, as in I5.
* W4: the breakdown that the project's check ``power_targets`` reads, part
  of G13: the top's own cells 9.933 mW and the whole block 34.958 mW on
  the top's workload.

.. code-block:: text

   func slow latency clk   pass  wfc_top_slow.latency 3.2865 ns, read-back mean 3.2863 ns, +0.2 ps
   func slow latency pclk  pass  wfc_top_slow.latency 0.5955 ns, read-back mean 0.5956 ns, -0.1 ps
   HANDOFF CHECK PASS
   pass drop/VDD: 0.437 % (at most 1), 5.24 mV at pass_repeater129 (2283.82, 952.068)
   pass drop/VSS: 0.44225 % (at most 1), 5.31 mV at pass_repeater140 (2302.92, 955.963)
   fail drop/VDD: 1.3287 % (at most 1), 15.9 mV at clkbuf_6_1_0_clk (4616.23, 726.2)
   fail drop/VSS: 1.3348 % (at most 1), 16 mV at clkbuf_6_1_0_clk (4615.9, 729.111)

The views' arrival files give the top's mean register arrival of ``clk``
as 3.287, 2.110 and 1.436 ns at slow, typ and fast (H8: 3.083, 2.014 and
1.397), and of ``pclk`` 0.596, 0.374 and 0.245 ns.

7. Not run
==========

The release bars, the kit's density rules and the power at a sustained
event rate were not run on release 2.0.2; those of release 2.0 (X4, D2,
U2) stand in the README with their runs. No ECO was needed, and none was
made. The crossing check was not run on release 2.0.1's layout with the
configuration of ``780b736``, and the bench was not run on gate-level
netlists.
