.. ------------------------------------------------------------------
.. release-01.rst    Release bars on the layouts of run G5
.. ------------------------------------------------------------------

========================================
Run X1: release bars on the run G5 views
========================================

``signoff run --release`` runs every check with the release bars, under
which no item of ``signoff/pending`` may stay open. It was run on the
layouts and views of run G5 (commit ``583af01``), one level at a time, with
twelve jobs, after G5 had ended.

.. table:: Release runs

   ========  ======================================================  =======
   Level     Verdict                                                 Time
   ========  ======================================================  =======
   wfc_quad  SIGNOFF FAIL, 29 passed, failed: mutants                9 min
   wfc_top   SIGNOFF FAIL, 29 passed, failed: levels, goals          28 min
   ========  ======================================================  =======

The partition's release fails on its mutant bar alone, 25 of 30 against 26,
the open item of ``signoff/pending`` (``runs/mutants-02.rst``). Its record
check compared the run's figures with ``runs/signoff.csv`` and passed.
The top's release fails on its levels check, which follows the partition's
verdict, and on the workload's event spacing (130.56 cycles against 128),
the two open items of the top. Every other check passed at both levels,
DRC and LVS included.

Release 1.0 is therefore not marked, and no tag is set. What stops it is
the partition's mutant bar and the event rate at 2:1 with late pulses
(DR-28), both listed with their figures and causes in ``signoff/pending``.
