.. ------------------------------------------------------------------
.. antenna-01.rst    Stricter antenna deck on the final GDS
.. ------------------------------------------------------------------

==============================================
Run A1: stricter antenna deck on the final GDS
==============================================

The partition's abstract carries no antenna data, so the router and the
sign-off command do not see the gates behind a partition's input pins
from the top. The kit's antenna deck also counts a net as protected when a
diode reaches it only through a higher metal. ``make check-antenna`` runs a
copy of the kit's deck, made at run time, in which a net counts as
protected only by a diode of its own, on the final GDS of both levels, and
``scripts/antenna_summary.py`` counts its markers. A ratio up to 220
against the limit of 200 may stand, with its count. The deck had been run
on the top's GDS of run G1 only.

.. table:: Markers of the stricter deck

   ===========================  =========  =======  ========  =========
   GDS                          Level      Rules    Markers   Run time
   ===========================  =========  =======  ========  =========
   flow build of ``54a0ee8``    wfc_quad   31       0         9 min
   flow build of ``54a0ee8``    wfc_top    31       0         23 min
   run G3 (``ce70a1d``)         wfc_quad   31       0         8 min
   run G3 (``ce70a1d``)         wfc_top    31       0         25 min
   run G5 (``583af01``)         wfc_quad   31       0         9 min
   run G5 (``583af01``)         wfc_top    31       0         23 min
   ===========================  =========  =======  ========  =========

Each run used one core. No marker was found at either level, so no ratio
between 200 and 220 needs to stand. The GDS of run G5 is the one handed
off.
