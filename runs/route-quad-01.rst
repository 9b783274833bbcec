.. ------------------------------------------------------------------
.. route-quad-01.rst    Partition from placement to GDS at 9.71 ns
.. ------------------------------------------------------------------

=================================================
Runs L1 to L4: wfc_quad routed through to the GDS
=================================================

1. Runs
=======

The partition netlist of synthesis run S3 was taken from detailed placement
through the clock tree, global and detailed routing, fill and the final
database, and its GDS was merged from the final DEF with the kit's cell and
SRAM layouts. Every run used the stage scripts 7 to 11 with the slow and fast
corners loaded in one session, six threads, and the flow's own extraction
rules for the routed timing. The timing views and the abstract were written
from the final database, each corner in a session of its own.

L1 was the first routed run. Its sign-off run found two faults of the flow,
which L2 removed:

- Synthesis had driven ``scan_out[0]`` from a tie cell whose net also fed
  five registers of the fit (``u_fit.dividend_low[2:0]``,
  ``u_fit.feature_word[63:62]``). The scan stitching moved the port to the
  chain but left that net with the port's name, so a netlist written from the
  DEF joined the constant to the chain output. Sign-off saw two drivers on
  ``scan_out[0]`` and the five registers differing from the RTL. The stale net
  is now renamed when the port is moved.
- Thirteen outputs (``ld_done``, ``ld_rdata[11:0]``) were driven by their
  flops with no buffer, and the same wires fed the scan chain. Every output
  got a buffer at placement repair.

The sign-off run of L2 then showed one input, ``ld_valid``, still wired
straight to two clock gates. L3 buffered every input as well, but the port
buffering skips an input whose loads include the clock gates, which are held
as they are. L4 frees the gates for that one step and buffers such an input
by hand, the clock port aside. L4 is the run that sign-off recorded.

2. Clock tree
=============

The tree has leaf clusters of at most 8 sinks and a skew bound of 0.15 ns.
It reaches 5,436 registers behind 698 clock gates through about 1,150
buffers, with latencies of about 1.37 to 1.55 ns at the slow corner. The SRAM
clock pins were taken off the net before the tree was built, and each was
then fed by a buffer of its own from the nearest tree net that arrives at
least 0.5 ns ahead of the flops behind its read data. The arrivals of L4 by
placement estimate are given below.

.. table:: SRAM clock taps of L4, slow corner

   =======  ===============  ============  ========  ===========  =========
   Channel  Tree net         At tap (ns)   Wire um   At SRAM ns   Flops ns
   =======  ===============  ============  ========  ===========  =========
   0        clknet_2_1_0     0.595         567       1.081        1.435
   1        clknet_1_0_0     0.417         723       0.651        1.450
   2        clknet_1_0_0     0.431         973       0.661        1.446
   3        clknet_1_0_0     0.442         822       0.660        1.435
   =======  ===============  ============  ========  ===========  =========

Channel 0 came out 0.35 ns ahead rather than 0.5, because the wire to its
buffer is slower than the tap's allowance of 0.15 ns and 0.2 ns a millimetre
foresees. The same happened to one channel in L1 and L3 (0.41 and 0.35 ns),
while in L2 every SRAM was 0.56 to 0.60 ns ahead. Sign-off found no setup or
hold miss at the SRAM pins in any run.

3. Figures by stage
===================

The table gives L4. Setup is the worst over the slow and fast corners and
hold the worst over both, in mode ``func``, by placement estimates up to the
tree, global routes at stage 8 and extracted wires from stage 9. Cells are
placed instances without fillers.

.. table:: Run L4 by stage

   ==================  ======  ======  ======  ==========  ===  ===========  ======
   Stage               WNS ns  TNS ns  Hold    Overflow    DRC  Utilization  Cells
   ==================  ======  ======  ======  ==========  ===  ===========  ======
   detailed placement  +1.242  0       -       -           -    49.95%       30,008
   clock tree          +1.108  0       +0.100  -           -    51.93%       31,688
   global route        +0.945  0       +0.100  see below   -    51.97%       31,742
   detailed route      +1.095  0       +0.095  -           0    51.97%       31,743
   final               +1.095  0       +0.095  -           0    51.97%       31,743
   ==================  ======  ======  ======  ==========  ===  ===========  ======

The earlier runs ended as given below, by the same measure.

.. table:: Final figures of the earlier runs

   ===  ======  ======  ===========  ======
   Run  WNS ns  Hold    Utilization  Cells
   ===  ======  ======  ===========  ======
   L1   +1.201  +0.090  51.95%       31,689
   L2   +1.472  +0.083  52.01%       31,514
   L3   +0.971  +0.095  51.88%       31,791
   ===  ======  ======  ===========  ======

The worst setup paths of every run are in the fit's divider, for example
``u_fit.sum_second`` to ``u_fit.remainder[16]`` in L4. Their slack moved by
0.5 ns between runs with the repairs' choices, while the asynchronous reset
paths kept more than 1 ns.

Global routing ended with no overflow against the real tracks. Against the
capacity less the layer adjustments (0.65 on Metal2, 0.5 on Metal3 and 0.15
above) 37 gcell edges stayed over by 42 tracks, 0.1% of the die. Most lie
along the east mouth of the calibration channel (x about 650 to 700 um, y 350
to 550 um), where the buses of the channel 2 and 3 SRAMs turn from their pin
edges into the channel. In L1 a cut of 0.45 on Metal3 in place of 0.5 left
the same count, so the overflow is set by that mouth and not by the
adjustment. Global routing found no antenna fault in L3 and L4 (L1 and L2
needed 20 and 32 diodes, on long input wires that the port buffers now cut).
The detailed router ended with no violation and no antenna fault, and so did
its check of the final database after fill. The floorplan check passed at
52.0% utilization on a copy of the final DEF without its wires, because the
check reads the points of routed wires as pins and stops on the routed DEF
itself.

The hold repair after the tree added 475 buffers, most of them on scan chain
links at the fast corner with the margin of 0.1 ns.

4. Run times
============

On six threads the stages 7 to 11 took about 40 s together, the GDS merge
about 60 s and the three corner views 10 s. The flow from the synthesized
netlist to the views took 2.5 minutes.

5. Not checked here
===================

The flow's timing uses one extraction model and mode ``func`` alone. The
sign-off runs, with their own extraction, both modes and three corners, are
recorded beside this one.
