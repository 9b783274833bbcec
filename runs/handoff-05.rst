.. ------------------------------------------------------------------
.. handoff-05.rst    Hand-off views of release 1.1
.. ------------------------------------------------------------------

=====================================
Run H5: hand-off views of release 1.1
=====================================

``make handoff-e1 HANDOFF_RUN=T10`` at the release commit ``096ed8b``, with
an empty folder, wrote the views of release 1.1 into ``build/handoff-e1/``:
the partition's from its ``12_eco`` database of G7, and the top's from the
ECO's ``13_e1`` database of run F1. The manifest names that commit with no
uncommitted change, 51 files. ``make handoff-check-e1`` then read both
levels back, one session for each mode and corner, and passed.

The partition's 23 files and the 5 sky130 reference files are byte for byte
those of release 1.0.1 (run H4). Of the top's, the abstract and the SRAM
list are the same files as in release 1.0.1, and the others are written
again from the ECO's layout (integration notes, section 13).

.. table:: The top's read-back against its sign-off run T10 (ns)

   =====  ======  ================  ===============  ===============  ==============
   Mode   Corner  Setup, read-back  Setup, sign-off  Hold, read-back  Hold, sign-off
   =====  ======  ================  ===============  ===============  ==============
   func   slow    +0.593            +0.593           +0.393           +0.393
   func   typ     +2.982            +2.982           +0.216           +0.216
   func   fast    +3.421            +3.421           +0.108           +0.108
   shift  slow    +17.346           +17.346          +0.393           +0.393
   shift  typ     +19.935           +19.935          +0.216           +0.216
   shift  fast    +21.395           +21.395          +0.108           +0.108
   =====  ======  ================  ===============  ===============  ==============

The arrival files agree with the read-back's means within 0.4 ps, and the
reference register of ``pclk`` at fast is now ``u_apb.apb_prdata[8]``, as
near the mean as that of release 1.0.1. The GDS in the folder has the same
SHA-256 as the one that run T10 signed off. The broken-view tests
(``make handoff-check-bad``) were not repeated, since the check and the
partition's views did not change since run H4.
