.. ------------------------------------------------------------------
.. signoff-05.rst    Whole sign-off of release 1.1 from a clean clone
.. ------------------------------------------------------------------

========================================================
Run G8: whole sign-off of release 1.1 from a clean clone
========================================================

``make signoff`` ran in a fresh clone of commit ``a071523`` (release 1.1 and
its records) with an empty build folder. It rebuilt both levels of release
1.0 from the committed files, applied the ECO E1 to the top, ran the
sign-off command on the partition, the top and E1, and then the project's
checks on the release's top and on the ECO'd top. It took 127 min 53 s,
and it left ``runs/signoff.csv`` unchanged: every recorded figure equals
those of runs G7 and T10.

1. Layouts
==========

The synthesized netlists, the final DEFs and the GDS of both levels have the
same SHA-256 as those of G7, and E1's patch, synthesis, DEF and GDS the
same as those of run F1. So the release's databases rebuild bit for bit
from a clean checkout, and so does E1 on them.

.. table:: Files of G8 against G7 and F1

   ==================================  ================  ======
   File                                SHA-256 (start)   Same
   ==================================  ================  ======
   build/synth/wfc_quad/wfc_quad.v     8c3de289815041eb  yes
   build/synth/wfc_top/wfc_top.v       0980b6705445e052  yes
   build/flow/quad/12_eco.def          ef5b67cc6e2c58cd  yes
   build/flow/top/12_eco.def           3ee52d09377517bc  yes
   build/flow/quad/wfc_quad.gds        94abf74aba0fbfc2  yes
   build/flow/top/wfc_top.gds          162ac5bd877625d6  yes
   build/eco/e1/synth/wfc_top.v        b97b1976179bd833  yes
   build/eco/e1/patch.txt              9cd1f175840201e3  yes
   build/eco/e1/flow/13_e1.def         ad5a367a27867204  yes
   build/eco/e1/flow/wfc_top.gds       11967734c9d3c738  yes
   ==================================  ================  ======

2. Verdicts
===========

.. code-block:: text

   SIGNOFF OPEN wfc_quad (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN wfc_top (not signed off): 29 passed; open: levels; not applicable: frozen, rebuilt, faults, record
   SIGNOFF OPEN wfc_top-e1 (not signed off): 30 passed; open: levels; not applicable: rebuilt, faults, record
   scan_shift_quad, scan_shift_top, scan_shift_top_e1               PASS
   control_x_rtl, control_x_netlist, control_x_rtl_e1, control_x_netlist_e1  PASS
   flat_timing, flat_timing_e1, targets, targets_e1                 PASS
   SIGN-OFF SUMMARY OPEN

The partition is open on its mutant bar alone (25 of 30, mutant 9 proved
equivalent again on this machine), and both tops on the levels check alone,
which follows it. The figures are those of G7 and T10.

.. table:: Main figures of run G8

   ===========  ===========  ==========  ===========  ===================================
   Level        Setup, slow  Hold, fast  Power (mW)   Other
   ===========  ===========  ==========  ===========  ===================================
   wfc_quad     +0.956       +0.112      23.26        mutants 25 of 30, DRC 0
   wfc_top      +0.593       +0.108      125.24       mutants 29 of 30, DRC 0
   wfc_top-e1   +0.593       +0.108      125.24       cells added 15, removed 8, moved 0,
                                                      nets rerouted 56, DRC 0
   ===========  ===========  ==========  ===========  ===================================

Flat timing of the ECO'd top read +0.538 ns setup at slow and +0.057 ns hold
at fast, and the IR drop over both levels 0.134% on VDD and 0.153% on VSS,
as for the release.

3. Not run
==========

The hand-off views, the power breakdown and the stricter antenna deck are
outside ``make signoff`` and were not run in this clone. The release bars
(``signoff run --release``) were not run for release 1.1.

