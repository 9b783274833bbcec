.. ------------------------------------------------------------------
.. mutants-01.rst    Mutant checks of both levels
.. ------------------------------------------------------------------

==============================
Run M1: mutants of both levels
==============================

The sign-off mutant check draws 30 mutants over all modules and 20 in
control logic, and the testbench must catch 26 and 14 of them. It was run
at both levels on commit ``a86e988`` and again after new tests.

.. table:: Mutants caught

   ========  ============  ===============  ===============
   Level     Draw          Before           After
   ========  ============  ===============  ===============
   wfc_top   all           28 of 30         29 of 30
   wfc_top   control       16 of 20         17 of 20
   wfc_quad  all           23 of 30         24 of 30 (fail)
   wfc_quad  control       18 of 20         20 of 20
   ========  ============  ===============  ===============

The new tests: accesses to every tap address beyond ``FIT_TAPS`` in and out
of load mode, a reset while the stream holds a word under back-pressure, a
segment with ``scan_mode`` high that checks the reset bypass (plan, section
7.1) with pulses of ``rst_n`` between two clock edges, and events with a
sample every other cycle under two coder settings, which rescale the
accumulator across gaps.

Each remaining survivor was examined. None can change an output:

- the peak finder captures a pending window once more before the correct
  capture, which always follows before the fit reads it,
- the divider's lowest quotient bit stuck at 1 gives floor((512 B + 1) / A)
  for floor(512 B / A), which differs only in the bit that is dropped
  (a search over every A below 3000 found no difference),
- two first-sample flags without reset are cleared by the first clock edge
  in reset, and every user is qualified by a reset valid flag,
- two clock-gate enables stuck open change power only,
- at the top, one term of the tap decode is redundant, since the APB side
  rejects those addresses before the clk side sees them.

The mutant proof of the sign-off command replaces a mutant that changes no
output, but it does not finish on the partition within its time, so the
partition's draw stays at 24 of 30. It is listed in ``signoff/pending``.
