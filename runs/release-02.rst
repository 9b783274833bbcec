.. ------------------------------------------------------------------
.. release-02.rst    Release bars on the layouts of run G7
.. ------------------------------------------------------------------

========================================
Run X2: release bars on the run G7 views
========================================

``signoff run --release`` runs every check with the release bars, under
which no item of ``signoff/pending`` may stay open. It was run on the
layouts and views of run G7 (commit ``c872665``) in the clone that had built
them, one level at a time, with ten jobs and an output folder of its own,
after G7 and the hand-off views had been written. The clone held the
``runs/signoff.csv`` that G7 had written, so the record check compared the
release run's figures with G7's.

.. table:: Release runs

   ========  ======================================================  =======
   Level     Verdict                                                 Time
   ========  ======================================================  =======
   wfc_quad  SIGNOFF FAIL, 29 passed, failed: mutants                12 min
   wfc_top   SIGNOFF FAIL, 30 passed, failed: levels                 24 min
   ========  ======================================================  =======

The partition's release fails on its mutant bar alone, 25 of 30 against
26, the open item of ``signoff/pending`` (``runs/mutants-04.rst``), with the
same five survivors as run G7. Its record check passed on all 14 figures.
The top's release fails on its levels check alone, which reads the
partition's release report and follows its verdict. Every other check of
the top passed, DRC, LVS, mutants (29 of 30) and the goals on the workload's
110.08 cycles per event included, and its record check passed on all 17
figures.

.. code-block:: text

   SIGNOFF FAIL wfc_quad (not signed off): 29 passed; failed: mutants
   SIGNOFF FAIL wfc_top (not signed off): 30 passed; failed: levels

Release 1.0 is made from these views, as the requirements provide for a
target that is listed with its figure and cause: the design is not signed
off, and the README says so.
