.. ------------------------------------------------------------------
.. route-quad-01.rst    Partition from placement to GDS at 9.71 ns
.. ------------------------------------------------------------------

===========================================
Runs L1 and L2: wfc_quad routed to the GDS
===========================================

1. Runs
=======

The partition netlist of synthesis run S3 was taken from detailed placement
through the clock tree, global and detailed routing, fill and the final
database, and its GDS was merged from the final DEF with the kit's cell and
SRAM layouts. Both runs used the stage scripts 7 to 11 with the slow and fast
corners loaded in one session, six threads, and the flow's own extraction
rules for the routed timing.

L1 was the first routed run. Its sign-off run found two faults of the flow,
which L2 removes:

- Synthesis had driven ``scan_out[0]`` from a tie cell whose net also fed
  five registers of the fit (``u_fit.dividend_low[2:0]``,
  ``u_fit.feature_word[63:62]``). The scan stitching moved the port to the
  chain but left that net with the port's name, so a netlist written from the
  DEF joined the constant to the chain output. Sign-off saw two drivers on
  ``scan_out[0]`` and the five registers differing from the RTL. The stale net
  is now renamed when the port is moved.
- Fourteen outputs (``ld_done``, ``ld_rdata[11:0]``, ``q_quiet``) were driven
  by their flops with no buffer, and the same wires fed the scan chain. Every
  output now gets a buffer at placement repair.

2. Clock tree
=============

The tree has leaf clusters of at most 8 sinks and a skew bound of 0.15 ns.
It reaches 5,436 registers behind 698 clock gates through about 1,150
buffers, with latencies of 1.37 to 1.48 ns at the slow corner. The SRAM
clock pins were taken off the net before the tree was built, and each was
then fed by a buffer of its own from the nearest tree net that arrives at
least 0.5 ns ahead of the flops behind its read data. The arrivals by
placement estimate are given below.

.. table:: SRAM clock taps, slow corner

   =======  ===============  ============  ========  ===========  =========
   Channel  Tree net         At tap (ns)   Wire um   At SRAM ns   Flops ns
   =======  ===============  ============  ========  ===========  =========
   0        clknet_2_1_0     0.692         421       1.031        1.441
   1        clknet_1_0_0     0.477         955       0.744        1.443
   2        clknet_1_0_0     0.483         839       0.753        1.494
   3        clknet_1_0_0     0.490         688       0.747        1.492
   =======  ===============  ============  ========  ===========  =========

Channel 0 is 0.41 ns ahead rather than 0.5, because the wire to its buffer
was longer than the tap's allowance foresaw. Sign-off found no hold or setup
miss at the SRAM pins.

3. Figures by stage
===================

The table gives L2. Setup is the worst over the slow and fast corners and
hold the worst over both, in mode ``func``, by placement estimates up to the
tree, global routes at stage 8 and extracted wires from stage 9. Cells are
placed instances without fillers.

.. table:: Run L2 by stage

   ==================  ======  ======  ======  ==========  ===  ===========  ======
   Stage               WNS ns  TNS ns  Hold    Overflow    DRC  Utilization  Cells
   ==================  ======  ======  ======  ==========  ===  ===========  ======
   detailed placement  +1.249  0       -       -           -    49.85%       29,839
   clock tree          +1.405  0       +0.100  -           -    51.88%       31,398
   global route        +1.437  0       +0.100  see below   -    52.01%       31,511
   detailed route      +1.472  0       +0.083  -           0    52.01%       31,514
   final               +1.472  0       +0.083  -           0    52.01%       31,514
   ==================  ======  ======  ======  ==========  ===  ===========  ======

Global routing ended with no overflow against the real tracks. Against the
capacity less the layer adjustments (0.65 on Metal2, 0.5 on Metal3 and 0.15
above) about 40 gcell edges were over by 51 tracks, 0.1% of the die. They lie
at the west corner of the channel 2 SRAM's pin edge (near 700, 400 um), where
its read data and address buses turn into the calibration channel. A cut of
0.45 on Metal3 left the same count, so the overflow is local to that corner
and not set by the adjustment. The detailed router ended with no violation
and no antenna fault after 20 diodes at global route, and the floorplan
check passed on the final DEF at 51.9% utilization.

The hold repair after the tree added 512 buffers, most of them on scan chain
links at the fast corner with the margin of 0.1 ns. The worst setup path is
the fit's divider (``u_fit.remainder``). L1 had the same figures within
0.3 ns of setup (+1.201 ns final, hold +0.090 ns, 31,689 cells, 51.95%).

4. Run times
============

On six threads the stages 7 to 11 took about 40 s together, the GDS merge
about 60 s and the three corner views 10 s. The whole flow from the netlist
to the views took 2.5 minutes.

5. Not checked here
===================

The flow's timing uses one extraction model. Sign-off's own extraction,
corners and modes are in the record of its run. Mode ``shift`` was not timed
by the flow.
