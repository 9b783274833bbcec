.. ------------------------------------------------------------------
.. signoff-03.rst    make signoff with the ECO stage
.. ------------------------------------------------------------------

=================================================
Runs G3 and G4: make signoff with the ECO stage
=================================================

Both runs are whole ``make signoff`` runs from empty build folders, with
the ECO stage ``12_eco`` at both levels (``runs/eco-01.rst``), the vias at
the technology LEF's resistance, the late-pulse events in the testbench
(``runs/throughput-01.rst``) and the clock gating check in ``make sim``
(``runs/mutants-02.rst``).

1. Run G3
=========

Run G3 was made at commit ``ce70a1d``. Its layouts are L7 (partition) and
R8 (top), and its sign-off runs Q9 and T5. The partition's run ended OPEN
on its mutant bar alone, with every other check passed. The top's run
failed one item of its electrical check, and was stopped during its DRC,
after every other check had reported, so that the fix could go into the
next run at once. The project's checks were not run.

.. code-block:: text

   SIGNOFF OPEN wfc_quad (not signed off): 28 passed; open: mutants
   FAIL  electrical   18 of 19 items passed, 156 s
         fail port_buffers: 1 ports meet logic with no buffer or pad between: presetn

The flow's timing repair at the clock tree stage rebuilds buffer chains,
and there it took out the buffer that stood between ``presetn`` and the
pclk reset synchronizer and its scan bypass mux, since the partitions'
reset paths had become the worst ones once the vias carried their full
resistance. Nothing after that stage put a buffer back. The ECO stage now
gives such a port a buffer of its own again after its repairs (commit
``465b7f2``). On a copy of R8's ``11_final`` it buffered ``presetn``,
``scan_mode`` and two APB inputs whose buffers its own repair had taken
out.

Every other check of the top that reported passed: lock, design, size,
bench, structure, placement, grid, antenna, crossings, parasitics, slack,
corners, equiv, macros, coverage, exceptions, clocks, constrained,
gatesim, rtl, sdc, power, routing, IR drop, mutants (29 of 30) and LVS of
the ECO layout. The stricter antenna deck found no marker on either GDS
(run A1).

.. table:: Figures of run G3

   ==================================  ================  ================
   Figure                              Q9 (wfc_quad)     T5 (wfc_top)
   ==================================  ================  ================
   Setup slack, slow, func             +1.348 ns         not recorded
   Hold slack, fast                    +0.133 ns         not recorded
   Static IR drop                      0.061%            passed
   DRC                                 clean             stopped
   LVS                                 clean             clean
   Cells (size check)                  24,818            passed
   Power, workload, typical            10.29 mW          passed
   Mutants caught                      25 of 30          29 of 30
   Event spacing, compression          130.56, 2.02      130.56, 2.02
   ==================================  ================  ================

The top's figures are written only at the end of its run, so the stopped
run left none. The flow's own final figures of R8 were +1.273 ns setup
and +0.138 ns hold after the ECO stage, against +1.273 ns and +0.087 ns at
``11_final``.

2. Run G4
=========

Run G4 was made at commit ``7e18786``, with the port buffers restored by
the ECO stage. Its layouts are L8 and R9. The partition's run Q10 gave the
same result as Q9, OPEN on its mutant bar alone with the same figures, since
nothing of the partition had changed. The ECO stage of the top buffered
``presetn``, ``scan_mode``, ``apb_pwrite`` and ``apb_paddr[4]`` again, and
the top's electrical check passed, but its parasitics check failed:

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed, 135 s
         fail slow_1p08V_125C: 2 of 29848 loaded nets have no or partial parasitics
         (unrouted or open?): apb_paddr[4], apb_paddr_4__eco_buffered13124

Both nets were routed in the DEF. The new buffer of ``apb_paddr[4]`` had
kept the bus bit's brackets in its instance name
(``apb_paddr[4]_eco_input13539``), which the names of the extracted
parasitics did not match, while the other three buffers, named without
brackets, were read in full. The ECO stage now names the restored buffers
from the port's name with every character other than letters, digits and
underscores replaced (commit ``b7cee6e``). The top's run T6 was stopped
after its first checks, all of which but this one had passed.

3. Run G5
=========

Run G5 was made at commit ``583af01`` and took 93 minutes, 55 of them
in the top's DRC. Its layouts are L9 (partition) and R10 (top), its
sign-off runs Q11 and T7, and its project checks C5. The ECO stage of the
top buffered ``presetn``, ``scan_mode``, ``apb_pwrite`` and
``apb_paddr[4]`` again, now under names without brackets, resized or added
525 cells in all, and routed 57 nets again with no violation. The
summary's lines are below.

.. code-block:: text

   SIGNOFF OPEN wfc_quad (not signed off): 28 passed; open: mutants
   SIGNOFF OPEN wfc_top (not signed off): 28 passed; open: levels, goals
   scan_shift_quad    verdict      PASS  SCAN SHIFT PASS
   scan_shift_top     verdict      PASS  SCAN SHIFT PASS
   control_x_rtl      verdict      PASS  CONTROL X PASS
   control_x_netlist  verdict      PASS  CONTROL X PASS
   flat_timing        verdict      PASS  FLAT TIMING PASS
   targets            verdict      PASS  TARGETS PASS
   SIGN-OFF SUMMARY OPEN

The partition is OPEN on its mutant bar alone (25 of 30), and the top on
its levels check, which follows the partition, and on the event spacing of
the workload (130.56 cycles against 128), both listed in
``signoff/pending``. Every other check passed at both levels, DRC and LVS
included, and every project check passed.

.. table:: Sign-off figures of run G5

   ==================================  ================  ================
   Figure                              Q11 (wfc_quad)    T7 (wfc_top)
   ==================================  ================  ================
   Setup slack, slow, func             +1.348 ns         +1.043 ns
   Hold slack, fast                    +0.133 ns         +0.147 ns
   Static IR drop, VDD / VSS           0.059 / 0.061%    0.077 / 0.126%
   DRC, LVS                            clean             clean
   Cells (size check)                  24,818            18,865
   Power, workload, typical            10.29 mW          76.9 mW
   Mutants caught, all / control       25 of 30, 20/20   29 of 30, 17/20
   Event spacing, compression          130.56, 2.02      130.56, 2.02
   ==================================  ================  ================

Against G2 the partition's setup slack fell from +1.469 to +1.348 ns and
its clock insertion grew, because the flow's vias now carry the
technology LEF's resistance, which sign-off had always used
(``runs/eco-01.rst``). Its hold slack rose from +0.099 to +0.133 ns with the
ECO stage's hold pads.

.. table:: Project checks of run G5 (C5)

   ===========================  ==========================================
   Check                        Result
   ===========================  ==========================================
   Scan shift, partition        pass, 4 chains, 5,440 scan flops
   Scan shift, top              pass, 19 chains with the partitions', 27,038
   Control outputs, RTL         pass, none unknown after reset
   Control outputs, netlists    pass, none unknown after reset
   Flat timing, setup at slow   +0.935 ns
   Flat timing, hold at fast    +0.024 ns
   Partition utilization        52.24% (50 to 54)
   Channels                     29.76 um each (at most 30)
   Outline                      4788.96 x 1950.48 um, 2.455:1
   Pass-through                 97 bits, each through exactly 2 stages
   IR drop, both levels         0.136% VDD, 0.187% VSS (at most 3)
   ===========================  ==========================================
