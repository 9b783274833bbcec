.. ------------------------------------------------------------------
.. equiv-01.rst    Equivalence of the release netlists to the RTL
.. ------------------------------------------------------------------

=======================================================
Run Y1: equivalence of the release netlists to the RTL
=======================================================

The sign-off command's rtl check of the partition passes, but proves the
next states of 5,585 of its 5,716 registers one by one and leaves 131
compare points (``g_channel[0].u_calib.smp_y`` and others of the
calibration datapath) to 64 random runs of 20,000 cycles. Run Y1 ran the
project's own equivalence job (``make equiv``) on the synthesized netlists
of release 1.0, as run G8 rebuilt them (partition ``8c3de289...``, the same
as G7's), at commit ``fa794ff``.

.. table:: Equivalence of the synthesized netlists to the RTL (run Y1)

   ========  ========================================  ===========  ======
   Level     Assumptions                               Result       Time
   ========  ========================================  ===========  ======
   wfc_quad  from two cycles of ``rst_n``, registers   equivalent   9 s
             free, four SRAMs compared at their pins
   wfc_top   from ``rst_n`` and ``presetn`` together,  equivalent   8 s
             registers free, the partitions and both
             SRAMs compared at their pins, no check
             of glitches on clocks and resets
   ========  ========================================  ===========  ======

Registers are not paired, so the proof holds every output and every macro
input of the netlist equal to the RTL's for every input sequence after
reset, and it covers the 131 compare points through the outputs that they
reach. The proof's certificate was accepted by the tool's own checker.
The sign-off command's equivalence check proves each final netlist equal
to its synthesized one register by register (5,716 of 5,716 in the
partition), so the final netlists are tied to the RTL as well. CI proves
the placed partition, with scan held off, the same way on every landing.

The proof assumes that the RTL powers up in whatever state suits it and
that an unknown value of the RTL may be any value, as equivalence checkers
do. The scan outputs and the clock-domain crossings are left to the
project's scan shift check and the sign-off crossing check.
