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
