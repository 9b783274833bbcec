.. ------------------------------------------------------------------
.. handoff-02.rst    Hand-off views of each corner against sign-off
.. ------------------------------------------------------------------

======================================================
Run H2: hand-off views of each corner against sign-off
======================================================

Run H1 read the hand-off views of G5 back and found the top's pass-through
outputs with hold misses at fast (-0.102 ns) and typical (-0.032 ns), and
the partition's setup 0.22 ns below sign-off. Run H2 rebuilt both levels of
commit ``828a3d4`` with three threads as a baseline, changed how the views
are written, and rebuilt them at commit ``dcdf63c``. Sign-off ran
``--only slack`` on the partition and ``--only slack,clocks,electrical`` on
the top of each build, and every check passed.

1. Causes and fixes
===================

Each corner's parasitics are now extracted as sign-off extracts them: vias
at the cut resistances of the technology LEF, the kit's nominal rules, and
the capacitance scaled by 1.12 at slow and 0.88 at fast through the SPEF's
capacitance unit. The partition's timing views, which the top is laid out
and signed off against, are written with their own corner's wires. The
hand-off constraints are one SDC for each mode and corner, each written
with that corner alone loaded, so each names the reference register nearest
that corner's register mean. The read-back runs one session a mode and
corner, and fails if a reference register is not the one nearest the mean.

The pass-through's second stage sits at the north ends of the channels, on
tree branches whose leaves the tree reaches about 0.1 ns before the mean,
while the long trunks to the first stage in the south strip are the latest.
Its outputs have a minimum output delay of 0 against the mean, so an early
second stage leaves the north pins less hold than their own
clock-to-output delay. The clock tree stage now puts buffers in front of
the second stage's clock pins, judged on a trial global route, until no
flop of it leads the register mean. 19 buffers were added. The second stage
moved from 27 to 69 ps before the mean at slow to between 10 ps before and
195 ps after it, and the port skew is 0.195 ns against its limit of 0.5 ns.

2. Results
==========

The table gives the worst slacks of mode ``func`` from the read-back and
from sign-off on the same layout, before and after.

.. table:: Read-back against sign-off, mode func (ns)

   ========  ======  ===============  ===============  ===============  ===============
   Level     Corner  Setup, before    Setup, after     Hold, before     Hold, after
   ========  ======  ===============  ===============  ===============  ===============
   wfc_quad  slow    1.124 / 1.348    1.281 / 1.348    0.386 / 0.399    0.400 / 0.399
   wfc_quad  typ     2.768 / 2.806    2.804 / 2.806    0.226 / 0.241    0.242 / 0.241
   wfc_quad  fast    3.141 / 3.193    3.192 / 3.193    0.129 / 0.133    0.134 / 0.133
   wfc_top   slow    0.854 / 0.610    0.420 / 0.437    0.311 / 0.414    0.402 / 0.412
   wfc_top   typ     2.253 / 2.285    2.197 / 2.187    0.174 / 0.246    0.181 / 0.241
   wfc_top   fast    2.885 / 2.922    2.867 / 2.858    0.094 / 0.144    0.136 / 0.135
   ========  ======  ===============  ===============  ===============  ===============

Each cell is read-back / sign-off. The hold of ``trig_out`` in sign-off
rose from 0.487, 0.290 and 0.171 ns to 0.541, 0.323 and 0.200 ns at slow,
typical and fast. Mode ``shift`` gives the same holds, and its top setups
read 82, 44 and 26 ps below sign-off at slow, typical and fast.

3. Differences left
===================

Three causes remain, each measured by timing the same views outside the
project. With sign-off's own SPEF in place of the hand-off SPEF every figure
of both levels and modes agreed within 3.4 ps, so the extraction tool gives
the partition's 67 ps of setup at slow. The slow reference register of
``clk`` lies 24.8 ps before the mean under sign-off's extraction, which
gives the top's 10 ps of hold at slow. For a minimum output delay the
router's timer takes the reference register's late arrival and credits the
common clock path, where sign-off takes the early arrival, which gives the
top's 60 ps of hold at typical on ``trig_out_data[9]``. An open timer reads
+0.242 ns there from the hand-off views, within 1 ps of sign-off.

The flow and the partition's timing views use the kit's cell Liberty, whose
pin capacitances are ranges, while sign-off uses an earlier copy of the
same library. The views are therefore slightly pessimistic.

4. Not run
==========

The top's sign-off setup fell from +0.610 ns on the baseline build to
+0.437 ns after the change, on the same stream path in both, and the cause
was not traced. DRC, LVS, IR drop, the scan and control checks and the
stricter antenna deck were not run on these builds. Run G7 covers them on
the design of DR-33.
