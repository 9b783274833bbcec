.. ------------------------------------------------------------------
.. handoff-04.rst    Hand-off views of release 1.0.1
.. ------------------------------------------------------------------

======================================================
Run H4: hand-off views of release 1.0.1, layouts of G7
======================================================

The views of release 1.0 (run H3) had four faults that a chip team meets on
its first timing run with them. The writer of the top's timing views left
out the exceptions written with ``-to``, the partition's timing views held
``scan_en`` at 0 and had no mode ``shift``, the top's read-back gave 18 ps
more hold margin at fast than sign-off, and the partition's register
arrival files read 57 ps before the mean that the budgets count from. Run
H4 traced each on the ``12_eco`` layouts of run G7 (commit ``c872665``),
which do not change, and rebuilt the views with ``make handoff`` and
``make handoff-check``.

1. Causes
=========

The partition's setup read back 77 ps low at slow, and the top's hold 18 ps
high at fast, because the views were timed with the router's extraction.
On the top's path of sign-off's worst hold at fast, from
``u_ldpath.cross_rdata[10]`` to the scan data pin of
``u_evctl.event_count[9]``, the read-back's launching clock arrived 54 ps
later and its capturing clock 37 ps later than in sign-off:

.. code-block:: text

   net load at fast (fF)          router   sign-off
   clknet_2_0_0_clk (shared)      206.6    151.4
   clknet_7_0_0_clk (launch)      276.9    224.6
   slack, read-back / sign-off    0.1280   0.1082

Over the top's 131 clock nets of 20 fF or more the router's extraction
reads 6.46 pF against sign-off's 6.01 pF, with single nets up to 1.5 times
sign-off's. OpenROAD's extractor, which sign-off runs, run on the final DEF
with the same rules and cut resistances, gave files equal to sign-off's
but for the header line of the date, at both levels.

The arrival file of release 1.0 gave the mean late arrival with no driving
cell on the clock pin. On the partition at slow, with the router's
extraction:

.. code-block:: text

   driving cell   early mean   late mean   midway mean
   none           1.4039       1.5943      1.4991
   sg13g2_buf_4   1.5485       1.7559      1.6522

The file's 1.5943 ns thus lay 95 ps after the midway arrival and 153 ps
short of the driver's delay, 57.9 ps before the mean of 1.6522 ns that the
budgets took. With sign-off's extraction the mean is 1.6488 ns.

The writer's warning on exceptions concerned the four bounds between
``clk`` and ``pclk``. The top's views of all three corners and both modes
were written with and without them and came out byte for byte the same,
since those bounds apply only between registers inside the block, which no
arc of a view holds, and no port path runs from one clock to the other. The
reset bounds (a maximum delay of one ``clk`` period from the pins) are not
carried by any view either. The writer keeps the false path on their hold,
and gives their recovery arcs instead.

The top's read-back timer, the router's, also read the hold of
``trig_out_data`` 52 to 140 ps lower than sign-off. OpenSTA, the timer of
sign-off, on the same views and constraints, read +0.547, +0.322 and
+0.198 ns at slow, typ and fast against sign-off's +0.546, +0.322 and
+0.198 ns.

2. Changes
==========

- ``flow/handoff/extract.tcl`` extracts each level's parasitics from the
  final DEF with OpenROAD's extractor, and writes the three corners.
- ``flow/handoff/views.tcl`` writes the timing view of each level, mode and
  corner in a session of its own, with the cell Liberty that sign-off reads
  (``flow/handoff/cell_libs.tcl``): ``func`` with ``scan_en`` and
  ``scan_mode`` free, ``shift`` with both at 1. The clk/pclk bounds are left
  out of the view's constraints, and any other exception with ``-to`` or
  ``-through`` stops it. The ``func`` session writes the arrival file with
  the constraints' driving cells: mean, earliest and latest of the midway
  arrival, and the means of the early and late arrivals.
- The partition's timing views are written for hand-off and no longer
  copied from the flow, whose views stay as the top was laid out against.
- ``make handoff-check`` runs in OpenSTA, reads the partition's view of
  the session's mode at the top, checks each mode's arcs, holds each
  arrival file's mean to its own within 1 ps, and reports the worst slack
  without the output paths beside the worst of all. New bad cases: a
  ``func`` view without ``scan_en`` arcs, an arrival file 57 ps early, and
  a misspelt bus, which stops the timer.

3. Results
==========

``make handoff HANDOFF_RUN=H4`` at the release commit ``8c11cf7``, with an
empty hand-off folder, wrote 51 files (six timing views more than H3), and
the manifest names that commit with no uncommitted change. The GDS, LEF and netlist files are byte for byte those of release 1.0.
``make handoff-check`` passed at both levels in 3 min 13 s, and
``make handoff-check-bad`` passed its ten and three broken cases.

.. table:: Read-back against sign-off, before and after (ns)

   ========  =====  ======  ================  ================  ===============
   Level     Mode   Corner  Setup, H3 / H4    Hold, H3 / H4     Sign-off
   ========  =====  ======  ================  ================  ===============
   wfc_quad  func   slow    +0.879 / +0.956   +0.352 / +0.358   +0.956 / +0.358
   wfc_quad  func   typ     +3.117 / +3.120   +0.207 / +0.209   +3.119 / +0.209
   wfc_quad  func   fast    +3.368 / +3.370   +0.110 / +0.111   +3.370 / +0.112
   wfc_top   func   slow    +0.577 / +0.593   +0.365 / +0.393   +0.593 / +0.393
   wfc_top   func   typ     +2.924 / +2.982   +0.220 / +0.216   +2.982 / +0.216
   wfc_top   func   fast    +3.430 / +3.421   +0.126 / +0.108   +3.421 / +0.108
   ========  =====  ======  ================  ================  ===============

Mode ``shift`` agrees in the same way at every corner (integration notes,
section 11.1). The arrival files agree with the read-back's means within
0.5 ps.

.. table:: Arrival files, before and after (ns)

   ========  =====  ======  ===========  ===========  ===============
   Level     Clock  Corner  H3 file      H4 file      Read-back mean
   ========  =====  ======  ===========  ===========  ===============
   wfc_quad  clk    slow    1.5943       1.6488       1.6491
   wfc_quad  clk    typ     1.0144       1.0328       1.0329
   wfc_quad  clk    fast    0.6822       0.6797       0.6794
   wfc_top   clk    slow    3.116        2.8884       2.8879
   wfc_top   pclk   slow    1.123        1.0821       1.0819
   ========  =====  ======  ===========  ===========  ===============

The partition's ``func`` views have setup and hold arcs on ``scan_en``, which
those of H3 lacked, and its ``shift`` views none on ``scan_en``, which is held
there. The top's views of both modes keep every arc of H3's.

4. Not checked
==============

The views were not read by another vendor's timer. The timing views were
checked for their ports and arcs and, at the top, as stand-ins for the
partitions, but no session times the top's own timing view against its
netlist. The hold of the pass-through outputs against the latest register
was not measured. The kit's later Liberty revision was not compared.
