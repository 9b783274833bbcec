.. ------------------------------------------------------------------
.. synth-02-fit-taps.rst    Partition size against FIT_TAPS
.. ------------------------------------------------------------------

====================================
Run S2: partition size and FIT_TAPS
====================================

The reworked partition was synthesized for every accepted ``FIT_TAPS``, each
from a copy of the package with that value, at the IHP slow corner. The
counts below are totals, with and without clock-gate inference, and the first
RTL's counts for comparison.

.. table:: Partition cells

   ========  =========  ==========  ===============
   FIT_TAPS  First RTL  Reworked    Reworked, gates
   ========  =========  ==========  ===============
   4         45,685     34,077      25,829
   5         48,866     35,873      27,122
   6         52,259     37,604      28,307
   7         55,534     39,180      29,731
   8         58,704     40,941      30,808
   ========  =========  ==========  ===============

Every build met 9.71 ns by the tool's layout estimate, the closest at
``FIT_TAPS`` = 8 with 6 ps to spare. The value nearest 18,000 cells is 4, so
``FIT_TAPS`` is 4, and the planned partition size is corrected to about
26,000 cells in the plan (section 9.3). Without clock gates every value but 4
and 5 would leave too little room under the ceiling for the tree and repair.

The testbench passed at every value, with the cases regenerated from the
model for each.

Not checked here: the size check of the sign-off command on these netlists
(it was run at ``FIT_TAPS`` = 6 only, 35,595 logic cells, pass).
