.. ------------------------------------------------------------------
.. place-01.rst    Placement of both levels at 9.71 ns
.. ------------------------------------------------------------------

============================================
Run S3 and P2: both levels through placement
============================================

The RTL of commit ``4d102b8`` at ``FIT_TAPS`` = 4 was synthesized with clock
gates (S3) and placed at both levels with the flow of commit ``9b79395``
(P2). The top placed the partition from the abstract and slow timing view of
the placed partition.

.. table:: Synthesis (S3)

   ========  ======  ======  =========  ============
   Level     Cells   Logic   Registers  Area (um2)
   ========  ======  ======  =========  ============
   wfc_quad  25,875  24,798  5,440      467,105
   wfc_top   21,146  19,021  5,285      379,072
   ========  ======  ======  =========  ============

The synthesis path report showed -1.10 ns on the coder's code parameter
(accumulator through the threshold sum to the k search), by ideal clocks and
wires by fan-out. Its layout estimate met the clock, and placement confirmed
that.

.. table:: Placement (P2), slow corner, ideal clocks

   ========  ==================  ===========  ======  ======  ======
   Level     Stage               Utilization  WNS     TNS     Cells
   ========  ==================  ===========  ======  ======  ======
   wfc_quad  global placement    49.2%        -0.461  -0.945  28,773
   wfc_quad  detailed placement  49.8%        +1.266  0       29,743
   wfc_top   global placement    30.1%        +1.092  0       26,443
   wfc_top   detailed placement  30.5%        +1.228  0       27,004
   ========  ==================  ===========  ======  ======  ======

The partition's worst path at global placement was within 5% of the period
before repair, and repair cleared it. The worst path left after detailed
placement is the recovery of the partition reset, which reaches its 5,440
registers through a buffer tree of 3.5 ns behind a 4.0 ns input budget, with
1.5 ns to spare.

Scan: the partition has four chains of 1,359 flops on ``clk``, and the top two
``clk`` chains and one ``pclk`` chain. The floorplan check passed at both
levels, and the placed partition netlist was proved equal to the RTL with
``scan_en`` held at 0.

Not run here: clock trees, hold, routing and extraction. The slacks are
estimates by ideal clocks and placement parasitics, and the top's rest on the
partition's abstract.
