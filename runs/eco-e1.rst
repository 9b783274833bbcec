.. ------------------------------------------------------------------
.. eco-e1.rst    Functional ECO E1 on the routed top
.. ------------------------------------------------------------------

=====================================================
Runs F1 and T10: functional ECO E1 on the routed top
=====================================================

E1 puts the event format revision (1) into header word 1 bits 7:0 and the
block revision 2 into the ID register (plan, section 5.1). The frozen RTL,
model, testbench, cases and flow scripts did not change. Run F1 made E1 with
``make eco-e1`` at commit ``8cc90df`` on the routed top of release 1.0 (the
``12_eco`` database of run G7, which run K1 rebuilt bit for bit from a clean
checkout). Run T10 is the sign-off of E1 (``signoff run signoff/wfc_top.toml
-D variant=e1 -D suffix=-e1 --record``), C7 the project's checks on the
ECO'd top (``make check-e1``) and A3 the stricter antenna deck on its GDS
(``make check-antenna-e1``), all in the same build folder.

1. The patch
============

The patched RTL was synthesized as the frozen RTL was, against the same
partition abstract: 19,153 cells against 19,128. Of the 11,131 register,
macro and clock gate inputs and output ports, 4,023 had a cone whose
structure differs between the two syntheses, because synthesis rebuilt the
APB address decode that many cones share. z3 found three whose function
differs:

.. code-block:: text

   changed u_apb.apb_prdata[0]$_DFFE_PP0P_ D
   changed u_apb.apb_prdata[1]$_DFFE_PP0P_ D
   changed u_axis.c_word[0]$_DFF_P_ D

The new cones hold 57 cells and the routed database's cones of the same
inputs 74, with 188 nets between them. Those counts, derived before the
ECO stage ran, are the bounds of the frozen goals (replacing the cones
whole). Every net of a new cone that some net of the database already
carries, as z3 decided, was reused: ``c_word[0]`` takes an existing net of
the database (``_04408_``) and needs no cell, and the two ``apb_prdata``
bits need 14 new cells.

2. The stage
============

``flow/eco/apply.tcl`` read the release's top database, added the 14 cells,
moved the three register inputs onto the patch's nets, and swept the 8 cells
that then drove nothing: six gates of the old read-back logic of
``apb_prdata[1:0]``, and the buffer and the tie cell that gave ``c_word[0]``
its constant 0. The new cells started at the
middle of the cells they connect to and were legalized into free sites with
every other cell locked. Design repair added one buffer on
``u_apb.waiting``, whose register then drove nine loads against the fan-out
limit of 8. Hold repair found no endpoint under its margin. The nets whose
pins changed were routed again, and the router moved the wires of 5
neighbouring nets to make way. Routing ended with no violation and no
antenna fault, and the fill was put back. The stage took 7 s, and the whole
of ``make eco-e1`` (patched copy, synthesis, patch, stage and GDS merge)
6 min 56 s, most of it the GDS merge. The sign-off run T10 took 49 min 54 s
with 12 jobs, the DRC deck alone 49 min 48 s with the other checks beside
it, and the project's checks 42 s.

.. table:: Changes of the ECO stage, as sign-off counts them (run T10)

   ================  =====  ===========  ======================================
   Figure            Count  Goal         Content
   ================  =====  ===========  ======================================
   cells_added       15     at most 57   14 cells of the patch, 1 buffer
   cells_removed     8      at most 74   the swept cells, listed in the frozen
                                         table's except with their reason
   cells_resized     0      -
   cells_moved       0      at most 0
   nets_rerouted     56     at most 188  15 new, 8 removed, 28 with changed
                                         pins, 5 neighbours moved by the router
   ================  =====  ===========  ======================================

The frozen check kept ports, pins, pin order, outline, placement and clock
tree: 0 changes in each, the placement's 8 removals allowed by name.

3. Sign-off
===========

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 202 s
   PASS  equiv        6 of 6 items passed, 130 s
   PASS  lvs          11 of 11 items passed, 1166 s
   PASS  drc          3 of 3 items passed, 2988 s
   OPEN  levels       0 of 1 items passed, 0 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF OPEN wfc_top-e1 (not signed off): 30 passed; open: levels; not applicable: rebuilt, faults, record

The levels check follows the partition's run, which is open on its mutant
bar, as for the release. The bench ran the patched testbench on the
patched RTL and its regenerated cases: 110.08 cycles per event and 2.02:1,
mutants 29 of 30 and control 17 of 20, coverage passed. The equivalence
check proved the ECO's netlist equal to the patched RTL's synthesis. Power
reads 125.24 mW, as for the release.

.. table:: Worst slacks before (run T9) and after (run T10), ns

   =====  ======  ===============  ===============  ===============  ===============
   Mode   Corner  Setup, T9        Setup, T10       Hold, T9         Hold, T10
   =====  ======  ===============  ===============  ===============  ===============
   func   slow    +0.593           +0.593           +0.393           +0.393
   func   typ     +2.982           +2.982           +0.216           +0.216
   func   fast    +3.421           +3.421           +0.108           +0.108
   shift  slow    +17.778          +17.346          +0.393           +0.393
   shift  typ     +20.193          +19.935          +0.216           +0.216
   shift  fast    +21.547          +21.395          +0.108           +0.108
   =====  ======  ===============  ===============  ===============  ===============

The APB input paths lost slack in both modes, but only in mode ``shift``,
where ``clk`` runs at 40 ns too, are they the worst paths. The patch's cells
take two more loads on the APB address decode net ``_02074_``, which the
paths of every ``apb_prdata`` bit pass, and with its new wires those paths
are up to 0.43 ns slower at slow. The worst, from ``apb_paddr[9]`` to
``apb_prdata[20]``, keeps 17.3 ns of its 40 ns period against the 16 ns
budget outside.

The project's checks on the ECO'd top (run C7) passed: the scan shift of
every chain, the control outputs after reset on the patched RTL and the
netlists, flat timing with both levels' sign-off parasitics (+0.538 ns
setup at slow, +0.057 ns hold at fast, as for the release) and the targets
(IR drop 0.134% VDD and 0.153% VSS over both levels). The stricter antenna
deck found no marker in the ECO'd GDS (run A3).

4. Not run
==========

A whole ``make signoff`` from a clean checkout, which now builds both
levels, applies E1 and runs all three configurations and every check, was
not run after E1 was added: F1, T10, C7 and A3 ran on the databases of G7,
and the partition's and the top's sign-off runs were not repeated. The sky130
bench and the partition's bench were not run on the patched copy, since E1
changes only the top's logic. The patched bench's new checks were each
seen to fail on RTL with only one of the two changes, and on an ID that
answers late or needs the clk domain.
