.. ------------------------------------------------------------------
.. signoff-quad-01.rst    Whole sign-off runs of the routed partition
.. ------------------------------------------------------------------

==============================================
Sign-off of wfc_quad on the routed layouts
==============================================

1. Runs
=======

The whole sign-off of ``signoff/wfc_quad.toml`` ran on the final DEF and the
merged GDS of layout runs L1 and L4 (see the record of the routed partition),
with six jobs. The run on L1 took 37 minutes. The run on L2 was stopped
after seven minutes, once the electrical check had named ``ld_valid``, and
the run on L3 after one minute, when its final DEF showed that input still
unbuffered. Only their lines up to then were read. The run on L4 was made with ``--record``
and wrote the partition's row of ``runs/signoff.csv``.

2. Run on L1
============

Its verdict and the lines of every failing item are quoted below.

.. code-block:: text

   FAIL  structure    4 of 6 items passed, 27 s
           fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": scan_mode
           fail drivers: 1 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[0]
   FAIL  electrical   18 of 19 items passed, 206 s
           fail port_buffers: 14 ports meet logic with no buffer or pad between: ld_done, ld_rdata[0], ld_rdata[10], ld_rdata[11], ld_rdata[1] and 9 more
   FAIL  equiv        5 of 6 items passed, 530 s
           fail registers: 5 of 5436 registers' next states differ from the synthesised netlist: u_fit.dividend_low[0], u_fit.dividend_low[1], u_fit.dividend_low[2], u_fit.feature_word[62], u_fit.feature_word[63]
   FAIL  rtl          5 of 6 items passed, 743 s
           fail registers: 5 of 5436 registers' next states differ from the RTL: u_fit.dividend_low[0], u_fit.dividend_low[1], u_fit.dividend_low[2], u_fit.feature_word[62], u_fit.feature_word[63]
   FAIL  gatesim      0 of 20 items passed, 958 s
           fail synth/test=workload: fails from seed2: %Error: wfc_tb.sv:197: Assertion failed in wfc_tb.fail: workload: cycle 1, 4.855 ns: evt_ready is 1 with the clk domain in reset (edge 0 after rst_n rose)
           (the same line for every test, on the synthesized and the final netlist)
   FAIL  mutants      1 of 2 items passed, 1610 s
           fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for wfc_quad: run once with --record, and commit it
   SIGNOFF FAIL wfc_quad (not signed off): 22 passed; failed: mutants, gatesim, equiv, rtl, structure, electrical, record

Slack (42 items), clocks, electrical limits apart from the port buffers,
routing, antennas, the grid, IR drop, LVS and DRC with the extra rules passed.
Setup slack was +1.367 ns and hold slack +0.088 ns over both modes and the
three corners.

3. Diagnosis and fixes
======================

The faults of the layout had two causes.

- ``drivers``, ``equiv`` and ``rtl`` came from one net. Synthesis tied
  ``scan_out[0]`` low and read the same tie net at five registers of the fit.
  When the scan stitching gave the port to the chain, that net kept the name
  ``scan_out[0]``, and the netlist that sign-off writes from the DEF joined it
  to the port. The five registers then took the chain output in place of 0,
  and the port had two drivers. The stitching now renames the net it leaves
  behind (from L2 on).
- ``port_buffers`` named 13 outputs driven straight by their flops, whose
  wires also fed the scan chain, and the input ``ld_valid``, which reaches two
  clock gates. Placement repair now buffers every port (L2 the outputs, L3
  the inputs). The port buffering passes over an input into the held clock
  gates, so L4 buffers such an input itself.

The other failures are not in the layout, and stand in ``signoff/pending``.

- ``unread_input``: ``scan_mode`` is a partition port that no logic reads,
  because the reset bypass is in the top.
- ``gatesim``: every test fails from the random start of seed 2 alone, on the
  synthesized netlist as on the final one, at the first clock edge. The flop
  that shows it, ``evt_ready`` of the event control, is in the top RTL and is
  reset through the reset synchronizer. The RTL runs of the testbench pass.
- ``mutants``: six survivors, which the testbench's owners follow up.

4. Run on L4
============

The run took 33 minutes. Its verdict and failing items are quoted below.

.. code-block:: text

   FAIL  structure    5 of 6 items passed, 26 s
           fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": scan_mode
   FAIL  gatesim      0 of 20 items passed, 979 s
           fail synth/test=workload: fails from seed2: %Error: wfc_tb.sv:197: Assertion failed in wfc_tb.fail: workload: cycle 1, 4.855 ns: evt_ready is 1 with the clk domain in reset (edge 0 after rst_n rose)
           (the same line for every test, on the synthesized and the final netlist)
   OPEN  mutants      1 of 2 items passed, 1550 s
           fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL wfc_quad (not signed off): 25 passed; failed: gatesim, structure; open: mutants

Every check of the layout passed: equivalence with the synthesized netlist and
the RTL, structure apart from the unread port, placement, grid, antennas,
routing with no router violation, electrical limits and port buffers, slack
in both modes at three corners, clocks, power, IR drop, LVS, and DRC with
the extra rules. The main figures are given below.

.. table:: Sign-off figures of L4

   =================================  ==========
   Figure                             Value
   =================================  ==========
   setup slack, func slow             +1.352 ns
   setup slack, shift slow            +31.642 ns
   hold slack, func and shift fast    +0.102 ns
   hold slack, func slow              +0.337 ns
   clock latency, slow                1.523 ns
   clock skew (timer's, gates in)     0.506 ns
   port register skew                 0.350 ns
   clock slew                         69 ps
   power, workload at typical         9.83 mW
   IR drop                            0.06%
   placed cells                       31,739
   wire length                        1.82 m
   router and DRC violations          0
   =================================  ==========

The gatesim lines were read from the bench of the time. A later run of
gatesim alone, with the bench that judges the power-up reset from the second
clock edge, still failed all 20 runs from seed 2 on both netlists, now first
at the bank assertion of ``wfc_obuf`` in the top RTL at the first clock edge.
``signoff/pending`` gives that cause. The rows for ``structure`` and
``gatesim`` were added there after the recorded run, beside the one for
``mutants``, and no whole run has been made with them since.

5. Run after the fixes
======================

The top RTL's assertions were then held off in reset (commit ``36d8239``),
and ``scan_mode`` was allowed as an unread partition input with its reason.
A run of ``structure`` and ``gatesim`` alone passed both (7 of 7 and 20 of
20). The whole run was then made again on the L4 layout and its merged GDS,
at commit ``b8ed612``, in 33 minutes with six jobs.

.. code-block:: text

   PASS  structure    7 of 7 items passed, 24 s
   PASS  equiv        6 of 6 items passed, 124 s
   PASS  slack        42 of 42 items passed, 204 s
   PASS  rtl          7 of 7 items passed, 676 s
   PASS  lvs          10 of 10 items passed, 696 s
   PASS  gatesim      20 of 20 items passed, 915 s
   OPEN  mutants      1 of 2 items passed, 1577 s
   PASS  drc          3 of 3 items passed, 1988 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF OPEN wfc_quad (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, goals, faults

Every check but the mutants passes, and its figures lie within 2% of the
recorded row. The mutant bar stays open under its row in
``signoff/pending`` (``runs/mutants-01.rst``).

6. Not checked
==============

After the recorded run the flow was run again with a reworded comment, and
the final DEF came out byte for byte the same. The GDS was then merged again
from it without time stamps. DRC and LVS were not run on that file. Density
was not checked by the decks. Hold and setup across the partition's boundary
are left to the top's flat timing.
