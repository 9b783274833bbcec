.. ------------------------------------------------------------------
.. rebuild-01.rst    Release 1.0 rebuilt from a clean checkout
.. ------------------------------------------------------------------

==================================================
Run K1: release 1.0 rebuilt from a clean checkout
==================================================

Run K1 checks release 1.0 as a new user would. A fresh clone of the
release commit ``1e6dd9d`` (tag ``v1.0``), with an empty build folder, ran
``make signoff``, then ``make handoff HANDOFF_RUN=K1`` and ``make
handoff-check``, one after the other, from the committed files and the
installed tools alone. The three took 97 minutes together.

.. code-block:: text

   SIGNOFF OPEN wfc_quad (not signed off): 28 passed; open: mutants
   SIGNOFF OPEN wfc_top (not signed off): 29 passed; open: levels
   SIGN-OFF SUMMARY OPEN
   manifest: 45 files, commit 1e6dd9d
   HANDOFF CHECK PASS

Both levels and every view were rebuilt bit for bit as in run G7 (commit
``c872665``), whose figures the README gives. The synthesized netlists, the
final DEF and the GDS of both levels have the same SHA-256 as those of G7,
and so do all 45 files of the hand-off manifest. Every project check passed
again.

.. table:: Figures of K1 against G7

   ========  ========================  =========  =========
   Level     Figure                    G7         K1
   ========  ========================  =========  =========
   wfc_quad  setup slack, slow         +0.956 ns  +0.956 ns
   wfc_quad  hold slack, fast          +0.112 ns  +0.112 ns
   wfc_quad  cells, size check         25,493     25,493
   wfc_quad  static IR drop            0.078%     0.078%
   wfc_quad  mutants caught            25 of 30   25 of 30
   wfc_top   setup slack, slow         +0.593 ns  +0.593 ns
   wfc_top   hold slack, fast          +0.108 ns  +0.108 ns
   wfc_top   cells, size check         17,154     17,154
   wfc_top   static IR drop            0.077%     0.077%
   wfc_top   event spacing, workload   110.08     110.08
   ========  ========================  =========  =========

The sign-off runs wrote the same figures into the clone's
``runs/signoff.csv`` as the committed file holds. The release bars were not
run again on these views, since they are identical to those of run X2.
