.. ------------------------------------------------------------------
.. chip-01.rst    Metal density and supply joins of release 1.1
.. ------------------------------------------------------------------

=========================================================
Runs D1 and I1: metal density and the chip's supply joins
=========================================================

The sign-off runs of release 1.1 leave two things to the chip. The DRC
runs without the kit's density rules, since the chip fills the block, and
the IR check feeds each supply over the whole length of the top's
TopMetal2 pins, where a chip grid joins the straps at their ends. Runs D1
and I1 measured both on the layouts of release 1.1 (the partition of run
G7 and the ECO'd top of run F1), as rebuilt by run G8, with the scripts
and configurations of commit ``3ef2993``. Neither changes a layout.

1. Metal density (run D1)
=========================

The sign-off command's DRC ran with ``[decks] density = true``
(``signoff/density/``) on each level's final GDS, as ``make check-density``
runs it. The kit's density deck reads the whole GDS, so the top's figures
include the four partitions and both SRAMs. Neither level has fill, and both break the
minimum densities of every metal and of Activ, while no maximum is
exceeded.

.. table:: Global density without fill (run D1)

   ==========  ===========  ===========  =================
   Layer       wfc_quad     wfc_top      Kit's limits
   ==========  ===========  ===========  =================
   Activ       34.09%       33.28%       35% to 55%
   GatPoly     21.85%       23.23%       at least 15%
   Metal1      30.51%       28.13%       35% to 60%
   Metal2      17.94%       15.63%       35% to 60%
   Metal3      20.25%       18.36%       35% to 60%
   Metal4      21.47%       18.69%       35% to 60%
   Metal5      11.31%       11.86%       35% to 60%
   TopMetal1   5.85%        6.69%        25% to 70%
   TopMetal2   0.00%        13.31%       25% to 70%
   ==========  ===========  ===========  =================

The window rules (at least 25% of metal and its fill in every 800 x 800 um
window) fail on 6, 4, 4 and 6 windows of Metal2 to Metal5 in the partition,
and on 3, 42, 40, 34 and 44 windows of Metal1 to Metal5 in the top.

.. code-block:: text

   SIGNOFF FAIL wfc_quad-density (not signed off): 0 passed; failed: drc
   SIGNOFF FAIL wfc_top-e1-density (not signed off): 0 passed; failed: drc

Every other rule of the deck passed at both levels, as in the sign-off
runs. The partition's DRC took 888 s, the top's 4001 s, of which the
density deck alone ran 3338 s on one core.

2. Supply fed at the straps' ends (run I1)
==========================================

``make check-feed`` writes a copy of the top's configuration whose
``power.sources`` place a feed point 1 um inside each end of every
TopMetal2 strap of VDD and VSS, 26 straps a net, taken from the final DEF
by ``scripts/feed_config.py``, and runs the sign-off command's IR check on
E1 with it. ``make check-feed-west`` feeds the west ends alone.

.. table:: The top's static IR drop by feed (run I1)

   ==============================  ======================  ======================
   Feed                            VDD                     VSS
   ==============================  ======================  ======================
   whole length (sign-off, T10)    0.077% (0.92 mV)        0.075% (0.91 mV)
   both ends of each strap         0.837% (10.0 mV)        0.642% (7.71 mV)
   west end of each strap alone    2.165% (26.0 mV)        1.993% (23.9 mV)
   ==============================  ======================  ======================

.. code-block:: text

   pass drop/VDD: 0.83742 % (at most 1), 10 mV at pass_clock9701 (2284.39, 1753.64)
   pass drop/VSS: 0.64242 % (at most 1), 7.71 mV at clkbuf_13_6_0_clk (2021.04, 1720.29)
   fail drop/VDD: 2.1648 % (at most 1), 26 mV at clkbuf_5_1_0_clk (4025.26, 1588.09)
   fail drop/VSS: 1.9933 % (at most 1), 23.9 mV at _19147_ (4429.44, 1651.57)

With both ends fed, the worst point lies near the middle of the straps,
and the top stays within its 1% share. The partition's own drop (0.057%
VDD, 0.078% VSS) brings both levels to 0.894% and 0.720%, within 3%. With
the west ends alone, the worst point moves to the east end and the top
exceeds its share, so the chip must join both ends of every strap or open
pads or bumps on them. The both-ends run gave the same figures twice.

3. Not run
==========

No fill was drawn, so the effect of fill on timing is unknown. The IR runs
are static, at the workload's power and the typical corner, with ideal
sources at the feed points, and leave the chip's own grid out. Current
density on the straps was not judged.
