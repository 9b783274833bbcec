.. ------------------------------------------------------------------
.. release-03.rst    Release bars on the layouts of release 1.1
.. ------------------------------------------------------------------

================================================
Run X3: release bars on the views of release 1.1
================================================

Run X3 ran ``signoff run --release`` on the layouts of release 1.1 as run G8
had rebuilt them: the partition of G7 and the ECO'd top of F1. It ran in a
clone of commit ``3ef2993`` whose build folder was G8's, one level at a time
with ten jobs and an output folder of its own, the partition first, so that
the top's levels check read the partition's release report. The clone's
``runs/signoff.csv`` holds the figures of G7 and T10, so the record check
compared the release runs with those.

.. table:: Release runs of release 1.1

   ==========  ======================================================  =======
   Level       Verdict                                                 Time
   ==========  ======================================================  =======
   wfc_quad    SIGNOFF FAIL, 29 passed, failed: mutants                9 min
   wfc_top-e1  SIGNOFF FAIL, 31 passed, failed: levels                 19 min
   ==========  ======================================================  =======

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 354 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   SIGNOFF FAIL wfc_quad (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults
   FAIL  levels       0 of 1 items passed, 0 s
           fail wfc_quad: .../report.json says FAIL
   SIGNOFF FAIL wfc_top-e1 (not signed off): 31 passed; failed: levels; not applicable: rebuilt, faults

The partition fails on its mutant bar alone, 25 of 30 with mutant 9 proved
equivalent, as in X2, and its record check passed on 14 figures. E1 fails
on its levels check alone, which follows the partition. Every other check
of E1 passed under the release bars: the frozen table (8 removals allowed
by name), DRC without the extra rules, as the command runs a release of
over 10,000 cells, LVS, mutants, the goals on the workload's 110.08 cycles
per event, and the record check on 17 figures. Neither run checked
density (run D1, ``runs/chip-01.rst``).

Release 1.1 is thus made without sign-off, as releases 1.0 and 1.0.1 were,
on the two items of ``signoff/pending``.
