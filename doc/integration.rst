.. ------------------------------------------------------------------
.. integration.rst    Hooghly-WFC integration notes for the chip
.. ------------------------------------------------------------------

===================================
Hooghly-WFC integration notes
===================================

1. Design
=========

Hooghly-WFC is delivered to the chip as one hard block, ``wfc_top``, on
IHP SG13G2. It contains four hardened partitions ``wfc_quad`` (``u_quad0``
to ``u_quad3``), two output SRAMs and the top's own logic, and it runs
``clk`` at 9.71 ns and ``pclk`` at 40 ns. The ports, the registers and the
event format are specified in the interface specification
(``doc/interface.rst``) and the plan (``doc/plan.rst``), and are not
repeated here. This document gives what the chip needs to place, supply,
clock, reset and test the block, and the views that ``make handoff``
writes.

The two output SRAMs hold four banks of 256 words, each bank spread over
both SRAMs by its address bit 0 (plan, section 4.2). Each SRAM has a single
port, and a posted-write buffer of 8 words holds the assembler's writes
while the stream reads. The data words of each channel go into a region of
15 words of its event's bank. In the partitions each channel has a queue of
8 data words, with one more entry kept for its feature word. A new event
starts only once every channel queue holds at most 3 words, at least 16
cycles after the previous start, and in a bank whose last read has been
issued (plan, sections 3.8 and 4.1). In run G10 the testbench sustained one
event every 110.08 cycles on its workload (2.02:1), and every 118.00 and
114.12 cycles on its runs ``late_pulse`` and ``late_early`` (2:1), where the
specification allows at most 128, as in release 1.1.

From release 2.0 on, every register group that holds its value in most
cycles sits behind a designed clock gate (plan, sections 7.3 to 7.5), and
both levels carry spare cells (section 2.4). The ports, the register map
and the event format are those of release 1.1.

Release 2.0.1 synchronizes the APB block's out-of-reset flag a second
time in the ``pclk`` domain (interface specification, section 5.1), which
adds two flops to the top, and holds the pass-through's second stage later
in the clock tree. Its partition is that of release 2.0 bit for bit, and
its top was laid out again. Release 2.0.2 holds the answer of a clk-domain
access, its read data, error and tag, through ``rst_n`` until the ``pclk``
side has taken it (section 5), and its top was laid out again. In both, the
ports, the pin map, the outlines and the SRAMs are unchanged, and so are
the views of the partition.

The design is not signed off (section 12). The figures of the top in
section 1.1 are those of release 2.0.2: run G13 (``runs/signoff-08.rst``),
which built both levels in a fresh clone at commit ``dc7be90``, ran the
sign-off command on each and ran the project's own checks, and the runs
made on G13's databases, the hand-off views H9 and the IR drop with the
chip's feed points I6. The
figures of sections 2.4, 3, 4, 6, 7, 10, 11.1 and 12 are those of release
2.0 where they name its runs: run G10, a whole ``make signoff`` at commit
``7a17f0e`` in a fresh clone, the runs on G10's databases (the hand-off
views H7, the release bars X4, the kit's density rules D2 and the feed
points I3) and the power at a sustained rate U2 on the databases of run G9
(commit ``331c1e1``), which G10 repeated bit for bit. They hold for the
partition of release 2.0.1 as they stand, and for its top as section 1.1
gives. Layout figures come from the flow's final stage ``12_eco``. The
other sections keep the figures of release 1.1 where they name its runs
(G7 and the views of runs H3 and H4).

1.1 The top of release 2.0.2
----------------------------

The main figures of the top of release 2.0.2 are given below against those
of release 2.0.1.

.. table:: The top of release 2.0.2 (runs G13, H9 and I6) against release 2.0.1 (G12, H8 and I5)

   ============================================  ======================  ======================
   Figure                                        Release 2.0.2           Release 2.0.1
   ============================================  ======================  ======================
   Setup at slow, sign-off                       +1.312 ns               +1.822 ns
   Hold at fast, sign-off                        +0.122 ns               +0.126 ns
   Setup at slow, read-back of the views         +1.312 ns               +1.822 ns
   Hold at fast, read-back of the views          +0.122 ns               +0.126 ns
   Flat setup at slow, both levels               +0.819 ns               +0.819 ns
   Flat hold at fast, both levels                +0.047 ns               +0.064 ns
   clk mean register arrival, slow               3.287 ns                3.083 ns
   clk mean register arrival, typ                2.110 ns                2.014 ns
   clk mean register arrival, fast               1.436 ns                1.397 ns
   pclk mean register arrival, slow              0.596 ns                0.879 ns
   pclk registers and chain length               117                     117
   Power, sign-off                               85.45 mW                85.83 mW
   Power, top's own cells, top's workload        9.93 mW                 10.32 mW
   Power, whole block, top's workload            34.96 mW                35.35 mW
   IR drop, whole length fed, VDD and VSS        0.070%, 0.078%          0.069%, 0.078%
   IR drop, both ends fed, VDD and VSS           0.437%, 0.442%          0.435%, 0.442%
   IR drop, west ends alone, VDD and VSS         1.329%, 1.335%          1.305%, 1.301%
   ============================================  ======================  ======================

The clock figures are those of the views' arrival files (H9 and H8). The
top's trees were built again, and the chip balances its clocks against the
arrival files of the views that it takes (section 4). The partition's
figures of every section are unchanged. The worst setup of the top at slow
now lies on the read data of the APB handshake, from ``u_slice0.ld_done``
to ``u_ldpath.cross_rdata[7]``, and the worst hold of the flat design at
fast on ``evt_roi_len[1]``, +0.047 ns against its port budget (run C12).

2. Outline and pins
===================

2.1 Outline
-----------

The block is a rectangle, long side east-west, with its origin at the
south-west corner. The partitions stand in a row along the south edge, the
output SRAMs at the north edge and the east strip beside the row. The
outlines below are those of the LEF views (hand-off views of G7).

.. table:: Outlines

   =========  ===================  =========================================
   Level      Width x height (um)  Core inside the outline
   =========  ===================  =========================================
   wfc_top    4788.96 x 1950.48    2.40 um in from west and east, 3.78 um in
                                   from south and north
   wfc_quad   1123.68 x 1553.58    the same margins
   =========  ===================  =========================================

The macros of the top are placed as below (lower-left corners, orientation
N, run G7).

.. table:: Macros of wfc_top

   ======================  ===============================  ====================
   Instance                Master                           Location (um)
   ======================  ===============================  ====================
   u_quad0                 wfc_quad                         2.40, 30.24
   u_quad1                 wfc_quad                         1155.84, 30.24
   u_quad2                 wfc_quad                         2309.28, 30.24
   u_quad3                 wfc_quad                         3462.72, 30.24
   u_obuf.u_bank0.u_mem    RM_IHPSG13_1P_512x64_c2_bm_bist  2309.28, 1755.36
   u_obuf.u_bank1.u_mem    RM_IHPSG13_1P_512x64_c2_bm_bist  3801.92, 1755.36
   ======================  ===============================  ====================

The channels between the partitions are 29.76 um wide. The block uses
every routing layer from Metal1 to TopMetal2 over its whole outline, so its
LEF view obstructs all of them, cut back to the outline. The chip routes
nothing across the block.

2.2 Pin map of wfc_top
----------------------

The pin sides follow the plan, section 8. Pins are 0.20 x 0.72 um on the
south and north edges and 0.72 x 0.20 um on the east edge, and each reaches
the outline. Spans and pitches are taken between pin centers. Each signal
pin carries its antenna data in the LEF view (section 9.1). The table gives
the pins by group, from the flow's pin scripts and the LEF view (hand-off
views of G7).

.. table:: wfc_top pins

   ===============================  =====  ==============  ====================  ==========
   Ports                            Edge   Layers          Span (um)             Min. pitch
   ===============================  =====  ==============  ====================  ==========
   adc_sample, adc_cell, adc_valid  south  Metal2, Metal4  x 140.64 to 4380.48   0.96 um
   trig_in_data, trig_in_valid      south  Metal2, Metal4  x 1144.80 to 3458.88  0.48 um
   trig_out_data, trig_out_valid    north  Metal2, Metal4  x 1140.48 to 3455.04  0.48 um
   every other port                 east   Metal3, Metal5  y 1569.12 to 1753.08  0.84 um
   ===============================  =====  ==============  ====================  ==========

The ADC pins of channel c lie directly below the pins of its partition, so
the 16 channels follow each other west to east. Channel 0 starts at x =
140.64 um and channel 15 ends at x = 4380.48 um, and each partition's four
channels keep their order within it. The pass-through bus enters and leaves
through the three channels between the partitions, bits 0 to 31 in the west
channel (x 1126.08 to 1155.84 um), bits 32 to 63 in the middle one (x
2279.52 to 2309.28 um) and bits 64 to 95 with the valid in the east one (x
3432.96 to 3462.72 um). Each output pin lies at the north edge of the column
above its input's channel, 2 um or more inside it.

The east edge holds the clocks, resets, event start, stream, APB and scan
ports. ``clk`` is on Metal5 at y = 1664.04 um and ``pclk`` on Metal3 at
y = 1672.44 um. Four east pins lie outside the span of the table, at the
ends of the edge: ``apb_penable`` and ``scan_in[16]`` at y = 10.08 um, and
``scan_in[17]`` and ``scan_in[18]`` at y = 1939.56 um.

2.3 Partition pins
------------------

The partition's ADC pins are on its south edge in channel order, and every
other pin on its north edge, on Metal2 and Metal4 at a pitch of 0.96 um
or more. Its clock pin is on Metal4 at the middle of the north edge
(x = 562.08 um). The partition is placed only by the top, so its pins are
listed in the interface specification, section 7, and in its LEF view.

2.4 Spare cells
---------------

From release 2.0 on, both levels hold spare cells for metal-only changes
(plan, section 8). Each group holds two ``sg13g2_sdfrbpq_1``, two
``sg13g2_nand2_1``, two ``sg13g2_nor2_1``, two ``sg13g2_inv_1`` and one
``sg13g2_mux2_1``, with one ``sg13g2_tiehi`` and two ``sg13g2_tielo`` that
tie every input. The flops' clock, data and scan inputs are tied low and
their reset high, and every output is open. A cell is named
``spare_REGION_GROUP_KINDN``, for example ``spare_calibration_1_nand0``.
The groups of the final layouts are given below, each with the span of its
cells' origins (runs L13 and R14 of G10, the same layouts as G9's). The placement
stage's report ``spare_cells_6_detail.rpt`` lists every cell.

.. table:: Spare groups of the final layouts (um)

   ========  ===================  ================  ================
   Level     Group                x                 y
   ========  ===================  ================  ================
   wfc_quad  spare_calibration_0  192.5 to 213.1    472.5 to 514.1
   wfc_quad  spare_calibration_1  908.6 to 916.3    438.5 to 480.1
   wfc_quad  spare_coder0_0       621.1 to 636.0    1103.8 to 1126.4
   wfc_quad  spare_coder1_0       415.2 to 437.8    1107.5 to 1145.3
   wfc_quad  spare_coder2_0       322.6 to 343.2    1100.0 to 1122.7
   wfc_quad  spare_coder3_0       166.6 to 181.9    1179.4 to 1209.6
   wfc_quad  spare_north_0        387.8 to 416.6    1530.9 to 1546.0
   wfc_quad  spare_north_1        659.0 to 705.1    1530.9 to 1546.0
   wfc_top   spare_quad0_0        553.9 to 569.3    1663.2 to 1674.5
   wfc_top   spare_quad1_0        1708.3 to 1732.8  1667.0 to 1674.5
   wfc_top   spare_quad2_0        2836.8 to 2865.6  1633.0 to 1719.9
   wfc_top   spare_quad3_0        4020.0 to 4031.5  1670.8 to 1716.1
   wfc_top   spare_assembler_0    2124.0 to 2136.5  1738.8 to 1753.9
   wfc_top   spare_assembler_1    3784.3 to 3793.4  1701.0 to 1719.9
   wfc_top   spare_east_0         4678.6 to 4691.0  238.1 to 253.3
   wfc_top   spare_east_1         4675.2 to 4693.4  722.0 to 737.1
   wfc_top   spare_east_2         4675.2 to 4692.0  1194.5 to 1224.7
   wfc_top   spare_east_3         4685.8 to 4696.8  1678.3 to 1712.3
   ========  ===================  ================  ================

Each partition therefore holds 96 spare cells and the top 120, 504 in the
block. They are counted in the utilization and the cell counts. A change
that uses a spare flop must stitch it into a chain, and the scan check then
counts it.

3. Power
========

3.1 Supply pins
---------------

The block has one supply pair, VDD and VSS, at 1.2 V nominal. Its supply
pins are the east-west straps of its grid on TopMetal2, listed below from
the LEF view (hand-off views of G7).

.. table:: wfc_top supply pins

   ====  =========  ======  ======  =======  ========================================
   Net   Layer      Straps  Width   Pitch    Extent
   ====  =========  ======  ======  =======  ========================================
   VDD   TopMetal2  26      5.0 um  75.6 um  x 2.40 to 4786.56 um, the lowest strap
                                             (y 7.5 to 12.5 um) to x 4596.2 um
   VSS   TopMetal2  26      5.0 um  75.6 um  x 2.40 to 4786.56 um
   ====  =========  ======  ======  =======  ========================================

VDD and VSS straps alternate every 37.8 um. Below them, TopMetal1 straps
(2.2 um wide, 75.6 um pitch) bring the supply down to the Metal1 rails of
the top's cells and to the partitions. Each partition's supply pins are
its own TopMetal1 straps (15 a net, 2.2 um wide, the full height), joined
to the top's TopMetal2 by vias. The output SRAMs are joined through
Metal5 straps over their Metal4 supply pins.

3.2 Joining the chip's grid
---------------------------

TopMetal2 is the kit's top metal, so the chip joins the block's straps on
TopMetal2 itself. It can do so at the straps' west and east ends, 2.40 um
inside the outline, by wires of its own TopMetal2 that overlap each end,
and with pad or bump openings on the straps where the chip's package
allows. The LEF view obstructs TopMetal2 outside the pin shapes, so the
chip's tools must connect to the pins on their own shapes.

Note that the sign-off command fed each net over the whole length of its
TopMetal2 pins. A chip grid that joins the straps at their ends only adds
the drop along each 4.78 mm strap. Runs I1 (the ECO'd top of release 1.1)
and I3 (the top of release 2.0, layouts of G10) measured it by the sign-off
command's IR check, with the workload's power and feed points 1 um inside
the ends of every strap (``make check-feed`` and ``make check-feed-west``).
Fed at both ends, the top's drop stays within its share of 1%. Fed at the
west end alone, the top of either release exceeds that share, so the chip
must join both ends of every strap, or add openings on the straps.

.. table:: The top's static IR drop by feed

   ==============================  ================  ================  ================  ================
   Feed                            VDD, 1.1 (I1)     VSS, 1.1 (I1)     VDD, 2.0 (I3)     VSS, 2.0 (I3)
   ==============================  ================  ================  ================  ================
   whole length of each strap      0.077% (0.92 mV)  0.075% (0.91 mV)  0.071% (0.85 mV)  0.072% (0.87 mV)
   both ends of each strap         0.837% (10.0 mV)  0.642% (7.71 mV)  0.434% (5.21 mV)  0.441% (5.30 mV)
   west end of each strap alone    2.165% (26.0 mV)  1.993% (23.9 mV)  1.305% (15.7 mV)  1.301% (15.6 mV)
   ==============================  ================  ================  ================  ================

The first row is the sign-off runs T10 and T12. With both ends fed, the
worst drop of release 2.0 lies near the middle of the die (x 2284 um,
y 952 um on VDD, at a pass-through repeater), and the drops of both levels
add to 0.477% on VDD and 0.507% on VSS, within the 3% of the specification.
Fed at the west ends alone, the worst drop lies at the partition ``u_quad3``
in the east (x 4051 um, y 807 um on VDD). Release 2.0 draws less at the
top, so its drops fed at the ends are 31 to 48% below release 1.1's. I3 gave the same figures with both ends fed as
run I2 on G9's layouts.

3.3 Static IR drop
------------------

The specification allows 3% static drop per rail for the block and
divides it as 2% inside a partition and 1% in the top, since the two drops
add. That leaves no share of the 3% for the chip's grid, so the drop from
the chip's supply to the block's TopMetal2 pins falls within the chip's own
budget. The drops measured by the sign-off command at the workload's power
are given below for release 2.0 (the project's check C9 of run G10 and run
I3), with release 1.1 beside them (runs G7 and I1).

.. table:: Static IR drop

   =============================  ===========  ===========  ===========  ===========  =======
   Level                          VDD, 1.1     VSS, 1.1     VDD, 2.0     VSS, 2.0     Share
   =============================  ===========  ===========  ===========  ===========  =======
   wfc_quad                       0.057%       0.078%       0.043%       0.066%       2%
   wfc_top                        0.077%       0.075%       0.071%       0.072%       1%
   Sum                            0.134%       0.153%       0.114%       0.138%       3%
   wfc_top, ends fed              0.837%       0.642%       0.434%       0.441%       1%
   Sum, ends fed                  0.894%       0.720%       0.477%       0.507%       3%
   =============================  ===========  ===========  ===========  ===========  =======

The rows with ends fed are those of section 3.2.

4. Clocks
=========

``clk`` (9.71 ns, 103 MHz) and ``pclk`` (40 ns, 25 MHz) are asynchronous to
each other. Both run at 40 ns in mode ``shift``. The block's own clock trees
start at its ``clk`` and ``pclk`` pins and are propagated. The partitions
sit behind the top's tree, which meets each partition's clock pin early by
the partition's own insertion delay.

The table gives, for each corner, the insertion delay from the clock pin
to the earliest and the latest sink (the clock tree paths of the timing
views, at zero input slew), and the arrival at the registers behind the pin
(mean, earliest and latest), each midway between its early and late
arrival, with the pin driven by an ``sg13g2_buf_4`` as in the constraints.
The partition's figures count from its own clock pin. All figures are
from the hand-off views of release 2.0 (run H7, layouts of G10), with the
mean of release 1.1 (run H4) beside them. From release 2.0 on most
registers sit behind a clock gate (plan, section 7.4), and the arrival
counts every register, gated or not; the spare flops, whose clocks are
tied low, are left out.

.. table:: Clock insertion delay and register arrival (ns)

   ============  ======  ==============  ======================  ==================  =========  ===========
   Clock         Corner  Tree paths      Register arrival, mean  Earliest to latest  Registers  Mean, 1.1
   ============  ======  ==============  ======================  ==================  =========  ===========
   top clk       slow    1.806 to 3.127  2.956                   2.846 to 3.183      4,704      2.888
   top clk       typ     1.183 to 2.011  1.915                   1.855 to 2.045      4,704      1.867
   top clk       fast    0.833 to 1.405  1.323                   1.258 to 1.425      4,704      1.287
   top pclk      slow    1.095 to 1.201  1.182                   1.151 to 1.257      115        1.082
   top pclk      typ     0.686 to 0.765  0.742                   0.720 to 0.799      115        0.685
   top pclk      fast    0.453 to 0.517  0.490                   0.473 to 0.537      115        0.460
   wfc_quad clk  slow    0.623 to 1.704  1.666                   1.590 to 1.756      5,716      1.649
   wfc_quad clk  typ     0.407 to 1.105  1.076                   1.019 to 1.137      5,716      1.033
   wfc_quad clk  fast    0.287 to 0.767  0.741                   0.690 to 0.786      5,716      0.680
   ============  ======  ==============  ======================  ==================  =========  ===========

The top's ``clk`` registers now arrive 68 ps later at slow than in release
1.1, with the clock gates in the tree between its root and most registers,
and the partition's 17 ps later. The earliest tree path of the top's
``clk`` rose from 0.954 to 1.806 ns at slow; its cause was not traced. The
top's ``clk`` count includes the two new read registers ``read_done``.

The files ``NAME_CORNER.latency`` beside the views give the same mean,
earliest and latest arrival for each clock, and the means of the early and
the late arrivals. ``make handoff-check`` holds each file's mean to the mean
that it reads back from the views to within 1 ps.

Every port budget counts from the mean clock arrival at the block's
registers, as in the interface specification. Each mode and corner has a
hand-off SDC of its own, which names for each clock the register nearest
that corner's mean arrival as the reference pin of every budget. The
register is found with only that corner and its parasitics loaded, as
sign-off reads the constraints, so it differs between corners. The
registers of mode ``func`` are given below, with their distance from the
level's mean as read back (run H7). Mode ``shift`` takes the same registers.

.. table:: Reference registers of the hand-off SDC

   ========  =====  ======  ============================================================  ========
   Level     Clock  Corner  Register clock pin                                            Off mean
   ========  =====  ======  ============================================================  ========
   wfc_top   clk    slow    ``u_evctl.event_count[10]$_DFFE_PP0P_/CLK``                   0.4 ps
   wfc_top   clk    typ     ``u_slice2.entry[260]$_DFFE_PP_/CLK``                         0.0 ps
   wfc_top   clk    fast    ``u_slice0.entry[241]$_DFFE_PP_/CLK``                         0.0 ps
   wfc_top   pclk   slow    ``u_apb.cross_wdata[4]$_DFFE_PP_/CLK``                        0.0 ps
   wfc_top   pclk   typ     ``u_apb.cross_wdata[5]$_DFFE_PP_/CLK``                        2.3 ps
   wfc_top   pclk   fast    ``u_apb.cross_wdata[30]$_DFFE_PP_/CLK``                       1.0 ps
   wfc_quad  clk    slow    ``u_qout.entry[1984]$_DFFE_PP_/CLK``                          0.6 ps
   wfc_quad  clk    typ     ``u_qout.entry[2158]$_DFFE_PP_/CLK``                          0.3 ps
   wfc_quad  clk    fast    ``g_channel[2].u_peak.history_width[25]$_DFFE_PN0P_/CLK``     0.3 ps
   ========  =====  ======  ============================================================  ========

The ``pclk`` references at typ and fast lie 2.3 and 1.0 ps off the mean,
since no ``pclk`` register is nearer it; the check allows that, as it holds
each reference to the nearest register. Sign-off's own mean arrival at the
registers (its port skew items of run T12 and Q15) lies within 1 ps of the
means read back here, at both levels and every corner.

The chip's clock tree must therefore reach the block's ``clk`` pin earlier
than its own registers that face the block's ports, by the block's mean
register arrival at each corner (2.956 ns at slow), so that both sides of
every port path are clocked alike. The same holds for ``pclk``. The
constraints allow 0.29 ns of setup and 0.05 ns of hold uncertainty for the
skew and jitter left between the two trees. Each clock pin is driven in the
constraints by an ``sg13g2_buf_4``, and the chip's driver must be at least
as strong. The port registers of the top's ``clk`` lie up to 0.227 ns after
the mean at slow (the pass-through's ``u_trig.stage2_valid``, sign-off's
port skew item of T12), within the 0.5 ns that sign-off allows. The worst
setup slack of the top at slow (+1.590 ns in T12) is the path from the reset
synchronizer ``u_rst_clk.u_sync.sync_second`` to ``u_quad0/rst_n``.

4.1 Arrival files of release 1.0
--------------------------------

The files of release 1.0 gave the late arrival at the registers with no
driving cell on the clock pin, timed with the router's extraction. At the
partition's slow corner that read 1.594 ns, 57 ps before the mean of
1.652 ns that the budgets counted from. Run H4 traced the difference on
the layout of G7: the late arrival lies 95 ps after the midway arrival
there, and the ``sg13g2_buf_4`` of the constraints on the clock pin delays
the midway arrival by 153 ps. Sign-off's extraction moves the mean a
further 3 ps earlier, to 1.649 ns.

The top's clock tree stage did not balance against those files. The tree
builder met each partition's clock pin by the clock tree paths of the
partition's timing view, which are tables over the input slew, and the
file only entered the stage's report of partition clock arrival
(``reports/7_partition_clock.rpt``). That report put the partitions'
registers 34 to 83 ps ahead of the top's register mean at slow, on the
stage's wire estimates. Flat timing, which reads the netlists and the
sign-off parasitics of both levels, times every path across the partition
boundary with the real trees and does not use the files. In run G7 it found
the partition registers at the partition pins 83 ps ahead of the top's
registers facing them at slow (2.929 against 3.012 ns) and 33 ps ahead at
fast, and every path across the boundary met its setup and hold, with the
least hold 0.149 ns on a partition output at fast.

5. Resets and start-up
======================

``rst_n`` resets the ``clk`` domain and ``presetn`` the ``pclk`` domain.
Both are active low, assert asynchronously and are released inside the
block through two-flop synchronizers. The chip needs no synchronizer of its
own, and the constraints bound each reset to one ``clk`` period from its pin
with no hold check. The consumer of the stream must be reset with
``rst_n``. A reset of the ``clk`` domain loses every event that was started
and not yet sent whole, up to four (one for each bank), and
``m_axis_tvalid`` falls with it, also within an event and without
``m_axis_tlast`` (interface specification, section 6).

After power-up, or after any ``rst_n``, the chip's software must follow
the sequence below.

#. Release ``presetn`` and ``rst_n``. ``apb_pready`` stays low until the
   ``pclk`` domain's synchronized reset has ended. A clk-domain register
   answers only to an access whose setup cycle ends from the fifth or
   sixth ``pclk`` edge after the clk domain's synchronized reset has
   ended, and ends with ``apb_pslverr`` before that.
#. Wait for ``STATUS.LOAD_ACTIVE``. Load mode is on after ``rst_n``, so
   ``CTRL.LOAD_MODE`` reads 1.
#. Load all 16 calibration tables through CAL_ADDR and CAL_DATA, the
   template coefficients TAP_A and TAP_B, and CODER. The calibration
   words are invalid after every ``rst_n`` (plan, section 6).
#. Clear ``CTRL.LOAD_MODE``.

``evt_ready`` then rises once ``adc_valid`` has also been low on all 16
channels for 256 consecutive cycles after ``rst_n`` (the quiet guard of
the plan, section 4.1). The guard relies on the ADC rules of the interface
specification, section 3: samples only after a start was taken, and gaps of
at most 250 cycles within an event. A ``presetn`` alone leaves the ``clk``
domain, its load mode and its tables unchanged.

A clk-domain access that ``rst_n`` cuts ends with ``apb_pslverr``, or,
where its acknowledge reached the ``pclk`` side before the reset was seen,
normally with the data read before the reset (interface specification,
section 5.1). A write refused before the reset still ends with
``apb_pslverr``. The reset returns the clk domain's registers to their
reset values in any case, so software follows the sequence above again
after it.

6. Port budgets
===============

The budgets of the hand-off SDC are those of the specification. They
count from the mean register arrival of the port's clock (section 4) and
hold in both modes. The worst slack of each group over the three corners,
read back from the hand-off views of release 2.0 with each corner's own
constraints and parasitics (``make handoff-check``, run H7), is given
beside it, in mode ``func`` unless the row names ``shift``, with release
1.1's worst slack of run H4 in the last columns.

.. table:: Port budgets and slack as delivered

   ===========================================  =========  ==========  ===========  ===========  ==========  ===============  ==============
   Ports                                        Clock      Input (ns)  Output (ns)  Worst setup  Worst hold  Setup, 1.1        Hold, 1.1
   ===========================================  =========  ==========  ===========  ===========  ==========  ===============  ==============
   adc_sample, adc_cell, adc_valid              clk        4.4         -            +3.417 ns    +0.130 ns   +3.489 ns        +0.132 ns
   evt_start, evt_roi_start, evt_roi_len        clk        3.9         -            +3.873 ns    +0.151 ns   +3.656 ns        +0.170 ns
   evt_ready                                    clk        -           3.9          +4.335 ns    +0.285 ns   +3.484 ns        +0.544 ns
   m_axis_tready                                clk        3.9         -            +2.090 ns    +0.180 ns   +1.379 ns        +0.175 ns
   m_axis_tdata, m_axis_tvalid, m_axis_tlast    clk        -           3.9          +4.098 ns    +0.274 ns   +4.235 ns        +0.274 ns
   trig_in_data, trig_in_valid                  clk        5.3         -            +2.338 ns    +0.141 ns   +2.373 ns        +0.226 ns
   trig_out_data, trig_out_valid                clk        -           5.3          +2.662 ns    +0.230 ns   +3.208 ns        +0.198 ns
   apb_psel, apb_pwrite, apb_paddr, apb_pwdata  pclk       16.0        -            +17.817 ns   +0.148 ns   +17.778 ns       +0.284 ns
   apb_prdata, apb_pready, apb_pslverr          pclk       -           16.0         +20.898 ns   +0.405 ns   +20.834 ns       +0.530 ns
   scan_in, scan_out, mode func                 clk, pclk  2.0         2.0          +2.044 ns    +0.152 ns   +1.501 ns        +0.172 ns
   scan_in, scan_out, mode shift                clk, pclk  10.0        10.0         +24.334 ns   +0.152 ns   +23.791 ns       +0.172 ns
   rst_n, presetn                               none       9.71 bound  -            +9.053 ns    -           +9.016 ns        -
   ===========================================  =========  ==========  ===========  ===========  ==========  ===============  ==============

Release 1.1's APB input figures are those of E1 (run H5, section 13), and
the others those of release 1.0.1. The group figures of release 2.0 were
taken from the read-back's port rows by hand.

Every input is driven by an ``sg13g2_buf_4`` and every output sees 10 fF in
the constraints. ``scan_in[18]`` and ``scan_out[18]`` belong to ``pclk``,
the other scan bits to ``clk``. ``apb_penable`` is read by nothing, since
the APB block follows the transfer from ``apb_psel`` (APB3 makes the access
phase the cycle after setup), so it has no timing.

The resets are bounded to one ``clk`` period from their pins, with no
clock latency and no hold check (section 5). A timing view cannot carry
such a bound. The views give ``rst_n`` and ``presetn`` recovery arcs to
``clk`` and ``pclk`` instead, from every register that they reach with
``scan_mode`` free (the synchronizers and, through the bypass, every
register of the domain), and no hold arcs. The chip must bound its own
paths to these pins as the hand-off SDC does. The bounds between ``clk``
and ``pclk`` apply only between registers inside the block, so no arc of
a view holds them, and no port of the block has a path from one clock to
the other. The six timing views of the top were written with and without
those bounds and came out byte for byte the same (run H4).

The pass-through's second stage drives ``trig_out_data`` and
``trig_out_valid`` straight from its registers, against a minimum output
delay of 0 from the mean register arrival. Those registers sit at the
north ends of the channels, on branches of the top's tree that reach them
before the mean, which would leave their outputs less hold than their own
clock-to-output delay. The top's clock tree stage therefore puts a buffer
in front of the clock pins of each leaf of the stage until the stage no
longer leads the mean. In run G7 (release 1.1) that stage, on its estimate
over a trial global route, found 17 leaves of 1 to 8 registers up to 69 ps
ahead of the mean at slow and up to 33 ps ahead at fast, and with one
buffer each they lay 47 to 101 ps after the mean at slow and 14 to 62 ps
after it at fast. The stages stay on the free clock in release 2.0. Its
sign-off port skew of ``clk`` at the top is 0.227 ns at slow (0.144 ns in
release 1.1), at the pass-through's ``u_trig.stage2_valid``, within the
limit of 0.5 ns. The outputs' hold is given below, from sign-off's output
hold items of T12, whose worst path ends at ``trig_out_data[38]`` at slow
and typ and ``trig_out_data[20]`` at fast, and from the read-back of H7,
with release 1.1's sign-off figures (run G7) beside them.

.. table:: Hold of trig_out_data and trig_out_valid (ns)

   ==========================  ============  ============  ===============
   Reference of the budget     Sign-off      Read-back     Sign-off, 1.1
   ==========================  ============  ============  ===============
   Mean register, slow         +0.621        +0.622        +0.546
   Mean register, typ          +0.377        +0.377        +0.322
   Mean register, fast         +0.230        +0.230        +0.198
   Latest register, fast       not measured  not measured  not measured
   ==========================  ============  ============  ===============

The read-back of release 1.0 read these outputs 52 to 110 ps lower than
sign-off, because it ran in the router's timer, which treats a minimum
output delay from a reference register otherwise. The read-back now runs in
OpenSTA, as sign-off does (section 11.1).

7. Scan and test
================

The block has 19 scan chains, each shifting on one clock. The chain
lengths below are from the layout's chain reports of release 2.0 (runs L13
and R14 of G10), with release 1.1's beside them. The top's clk chains each gained
one flop, the read register ``read_done`` of each output SRAM that opens its
read-data gate. Spare flops are on no chain (section 2.4).

.. table:: Scan chains

   =============  ===========================  =====  ======  ===========
   scan_in bits   Chain                        Clock  Length  Release 1.1
   =============  ===========================  =====  ======  ===========
   4q + i         chain i of ``u_quadq``       clk    1,429   1,429
   16             top                          clk    2,352   2,351
   17             top                          clk    2,352   2,351
   18             top, APB block               pclk   115     115
   =============  ===========================  =====  ======  ===========

The test controls are ``scan_en`` and ``scan_mode``. In mode ``shift`` the
tester holds both at 1 and both resets inactive, and runs ``clk`` and
``pclk`` in phase at 40 ns. ``scan_en`` selects the scan path of every
flop and is the test enable of every clock gate. ``scan_mode`` bypasses the
two reset synchronizers. In functional operation both must be held at 0.
Every clock gate of release 2.0 takes ``scan_en`` as its test enable, so
every register sees every edge while shifting, and in a capture cycle each
gate follows its functional enable. The scan shift of every chain through
the final netlists of both levels passed on the layouts of release 2.0
(run C9).

8. SRAMs
========

The block contains 18 SRAM macros from library ``sg13g2_sram`` of the IHP
SG13G2 kit: 16 ``RM_IHPSG13_1P_1024x32_c2_bm_bist``, four in each partition,
and two ``RM_IHPSG13_1P_512x64_c2_bm_bist`` in the top, which hold the four
output banks. Their layouts are merged into the block's GDS. The DRC and
LVS of run G7 took them as the kit's black boxes and did not check inside
them. The chip needs the kit's views of both macros (CDL, LEF, Liberty and
Verilog), as the files ``*_srams.txt`` list.

Every macro has ``A_DLY`` tied to 1 and its byte mask ``A_BM`` tied to all
ones. All BIST pins are tied inactive, and no BIST or SRAM test port leaves
the block. The SRAMs are not on the scan chains.

9. Antennas and metal density
=============================

9.1 Antennas
------------

The flow inserted antenna diodes (``sg13g2_antennanp``), 1 in each
partition and 1,356 in the top in release 2.0 (3 and 1,261 in release
1.1), and the antenna checks of its detailed routing and of ``12_eco``
found no violation at either level, as sign-off's antenna check (run G10).
In the partition, detailed routing added the one diode. In the top, the
global route stage placed 1,344 before routing, beside every partition
input pin and every gate that a partition drives, and detailed routing
added 12. Every signal pin of the LEF views carries its partial metal
area, gate area and maximum ratios, so that the chip's router can judge
the wire that it adds at each pin. The kit's antenna deck in the stricter
form of run A1, which counts no diode reached only through a higher metal,
found no marker on the GDS of either level of release 2.0 (run A4, on the
layouts of G9), as on those of release 1.1.

9.2 Metal density
-----------------

Neither level carries metal fill, and the sign-off runs leave out the
kit's density rules. Runs D1 (release 1.1, ``runs/chip-01.rst``) and D2
(release 2.0, ``runs/signoff-06.rst``) ran them by ``make check-density``
on each level's final GDS, in which the top holds the four partitions and
both SRAMs. Every minimum density fails, as expected of a block without
fill, and no maximum is reached. The chip's fill must bring each layer up
to the kit's minimum over the block, the figures below being the global
densities that it starts from.

.. table:: Global density without fill (runs D1 and D2)

   ==========  ============  ============  ============  ============  ============
   Layer       wfc_quad 1.1  wfc_quad 2.0  wfc_top 1.1   wfc_top 2.0   Kit's limits
   ==========  ============  ============  ============  ============  ============
   Activ       34.09%        34.13%        33.28%        33.35%        35% to 55%
   GatPoly     21.85%        21.81%        23.23%        23.15%        at least 15%
   Metal1      30.51%        30.57%        28.13%        28.25%        35% to 60%
   Metal2      17.94%        17.70%        15.63%        15.49%        35% to 60%
   Metal3      20.25%        20.54%        18.36%        18.82%        35% to 60%
   Metal4      21.47%        21.22%        18.69%        18.59%        35% to 60%
   Metal5      11.31%        11.25%        11.86%        11.80%        35% to 60%
   TopMetal1   5.85%         5.85%         6.69%         6.90%         25% to 70%
   TopMetal2   0.00%         0.00%         13.31%        13.31%        25% to 70%
   ==========  ============  ============  ============  ============  ============

The window rules (at least 25% of metal and its fill in every 800 x 800 um
window) fail in the partition of release 2.0 on 6, 4, 4 and 6 windows of
Metal2 to Metal5, and in the top on 3, 42, 41, 34 and 44 windows of Metal1
to Metal5, as in release 1.1 but one more window of Metal3 at the top. The
top's figures of D2 come from the density deck's own report; the rest of
that run's DRC had not ended when these notes were written.

Fill adds coupling capacitance, which no timing figure of these notes
includes. The slack of release 2.0 at slow (+1.590 ns at the top, +1.006 ns
in the partition) and at fast (+0.116 and +0.112 ns) is the margin that it
can take.

10. Power at the workload
=========================

The sign-off command measures the power of each level on its final netlist,
with extracted parasitics, at the typical corner and with ``clk`` at
9.71 ns. The activity of every pin comes from one run of a testbench, named
``workload``, simulated without cell delays, so glitch power is left out.
``make power-breakdown`` takes the layouts, parasitics and activity of the
sign-off runs into a timing session of its own, with the power engine that
sign-off's power check runs, gives the power of every instance, and groups
it by part and by kind of cell. Each level's total agrees with its sign-off
figure to 0.0001 mW. Leakage is also given at the slow corner (1.08 V,
125 C), on the same activity.

The figures of this section are those of release 2.0, from the sign-off
runs Q15 and T12 of run G10 (commit ``7a17f0e``), broken down in run W2,
with release 1.1's beside them (runs G7 and T10, broken down in run W1).
Release 2.0 gates the clock of every register group that holds its value
in most cycles (plan, sections 7.3 to 7.5). The record of the change, with
its estimates before routing, is ``runs/power-02.rst``.

10.1 Workloads and the top's figure
-----------------------------------

The two levels are measured on different workloads, those of the
testbench of release 1.1, which release 2.0 keeps unchanged.

.. table:: Workloads of the power figures

   =================================  ========  ======  ======  =========  ==================================
   Run                                Length    Cycles  Events  adc_valid  Content
                                                                (each)
   =================================  ========  ======  ======  =========  ==================================
   top's testbench, workload          438.8 us  45,194  38      4.2%       1,114 register writes through
                                                                           APB, most of them calibration
                                                                           words, for the first 40,853
                                                                           cycles, then the events
   partition's testbench, workload    53.9 us   5,549   41      39.1%      events back to back on all four
                                                                           channels, with 300 loads
   top's testbench, ``late_early``,   110.8 us  11,416  about   56.1%      late and early events in turn,
   from ``alternating`` to                              100                back to back (section 10.4)
   ``window_end``
   =================================  ========  ======  ======  =========  ==================================

The top's figure is the power of its own cells on the top's workload plus,
for each partition, the figure of the partition's own sign-off run. The
top's power session reads the partition's typical timing view for the four
partition instances, and that view holds no power data, so the instances
add nothing there. The sign-off command then adds the partition's own
figure once for each copy, as its help on hardened blocks states, and its
report notes that each ``wfc_quad`` counts with the 18.88 mW of its own
run. The partition's power in the top's workload was measured by the
sign-off command's power check on a copy of the partition's configuration
whose bench is the top's, once for each instance. The terms are given
below.

.. table:: Terms of the top's figure, mW

   ==========================================  ======================  ===========  ======
   Term                                        Workload                Release 1.1  2.0
   ==========================================  ======================  ===========  ======
   top's own cells, output SRAMs included      top's testbench         32.21        10.18
   four partitions at their own figure         partition's testbench   93.03        75.51
   wfc_top as sign-off counts it               both                    125.24       85.70
   four partitions, u_quad0 to u_quad3         top's testbench         39.92        25.03
   wfc_top on the top's workload alone         top's testbench         72.12        35.21
   ==========================================  ======================  ===========  ======

The top's figure therefore mixes two workloads. It is neither the block's
power on the top's workload, 35.21 mW, nor its power at a sustained event
rate (section 10.4), since 90% of the top's workload loads calibration
words while the partitions are idle. The partition's own figure stands for
a partition whose four channels are busy.

10.2 Parts and groups
---------------------

The power of every instance is counted in the parts of its level. A
register, macro or named cell belongs to the module in its name, and every
clock tree buffer and clock gate to the part ``clock tree and gates``. The
flat logic cells and repair buffers that synthesis and the layout left
without a module in their names go to the part whose registers or SRAMs
they feed, shared equally among the first such cells that they reach, and
by what drives them where they feed only ports or partitions. The enable
logic of a clock gate goes to the registers behind the gate. Spare cells,
ties and port buffers without a load go to ``ports, resets and ties``,
which draws nothing but leakage.

The power of each instance falls into one of four groups.

* Clock network: the clock tree's buffers and the clock gates, whose
  switching power takes in the clock pins of registers and SRAMs, and the
  internal power that each register draws through its clock pin alone,
  found with its other pins held still.
* Registers: the rest of the registers' power.
* SRAMs: the SRAM macros.
* Combinational: every other cell, port and repair buffers included.

10.3 Power by part
------------------

The top's own cells are broken down below by part on the top's workload.

.. table:: wfc_top's own cells by part, top's workload, typical, mW

   ===================================  =============  =========  ======  =============  =======  ===========
   Part                                 Clock network  Registers  SRAMs   Combinational  Total    Release 1.1
   ===================================  =============  =========  ======  =============  =======  ===========
   partition slices                     0.252          0.038      0.000   0.061          0.351    6.603
   output SRAMs and posted writes       0.243          0.056      0.065   0.204          0.568    6.053
   event control and assembler          0.554          0.050      0.000   0.050          0.655    4.311
   stream                               0.471          0.033      0.000   0.069          0.573    2.082
   APB and load path                    0.829          0.021      0.000   0.030          0.881    0.877
   pass-through                         0.643          1.025      0.000   1.749          3.417    3.307
   ADC inputs and partition pins        0.000          0.000      0.000   0.457          0.457    0.432
   clock tree and gates                 3.280          0.000      0.000   0.000          3.280    8.542
   top's own cells                      6.272          1.223      0.065   2.620          10.182   32.207
   ===================================  =============  =========  ======  =============  =======  ===========

The top's own cells draw 62% of their power in the clock network, where
release 1.1 drew 88%. The registers of the slices and the posted-write
entries see 0.04 clock edges a cycle, the assembler's 0.13 and the
stream's 0.24, where every register of the top's ``clk`` domain saw one in
every cycle. The pass-through, which stays on the free clock (interface
specification, and finding DR-55), is now a third of the top's own power.
Leakage at the slow corner is 0.21 mW for the whole block, about 0.6% of
its power on the top's workload.

The partition is broken down below on its own workload, and for
``u_quad0`` on the top's; the other instances lie within 0.01 mW of it.

.. table:: wfc_quad by part, typical, mW

   ======================  =============  =========  =====  =============  ======  ===========  =======  ===========
   Part                    Own workload                                            Top's workload, u_quad0
   ----------------------  ------------------------------------------------------  ---------------------------------
   \                       Clock network  Registers  SRAMs  Combinational  Total   Release 1.1  Total    Release 1.1
   ======================  =============  =========  =====  =============  ======  ===========  =======  ===========
   calibration             0.537          0.565      3.318  0.470          4.891   5.648        0.230    0.585
   peak finder             0.718          0.960      0.000  0.095          1.773   1.827        0.203    0.215
   predictor               0.326          0.200      0.000  0.252          0.779   0.969        0.089    0.113
   coder                   0.721          0.149      0.000  0.155          1.025   1.165        0.120    0.140
   packer                  0.535          0.109      0.000  0.113          0.756   0.806        0.089    0.096
   template fit            0.108          0.055      0.000  0.193          0.356   1.329        0.104    0.865
   input stage (qin)       1.069          0.414      0.000  0.130          1.612   2.785        1.125    2.954
   output queues (qout)    0.379          0.430      0.000  0.264          1.073   1.915        0.467    0.579
   load port               0.213          0.061      0.000  0.064          0.339   0.440        0.214    0.334
   activity control        0.082          0.004      0.000  0.002          0.088   0.090        0.094    0.094
   clock tree and gates    6.188          0.000      0.000  0.000          6.188   6.284        3.519    4.004
   wfc_quad                10.875         2.946      3.318  1.738          18.878  23.258       6.255    9.979
   ======================  =============  =========  =====  =============  ======  ===========  =======  ===========

On its own workload the partition's channels are busy, and its channel
gates, which release 1.1 had already, are open in 57% to 65% of cycles. The
new gates take the template fit to 0.13 clock edges a cycle from 0.87, and
the input stage's 264 sample and cell registers to the cycles with
``adc_valid``. On the top's workload the clock tree and gates (3.519 mW)
and the input stage (1.125 mW) remain the largest parts of each
partition.

10.4 Power at a sustained event rate
------------------------------------

The top's bench run ``late_early`` loads the calibration words and then
sends late and early events in turn, back to back, at one event every
114.12 cycles. ``make power-sustained`` measures the top's own cells and
each partition instance on that run's activity between its MARK lines
``alternating`` (cycle 49,889) and ``window_end`` (cycle 61,305), by the
sign-off command's power check on copies of the level configurations.
This is the block's power in steady operation at its event rate.

.. table:: Power at a sustained event rate, late_early, typical, mW

   ===================================  ===========  ======
   Term                                 Release 1.1  2.0
                                        (run U1)     (run U2)
   ===================================  ===========  ======
   top's own cells                      45.616       28.645
   each partition, mean of four         26.979       23.764
   whole block                          153.533      123.702
   ===================================  ===========  ======

The block draws 123.70 mW at this rate in release 2.0, 19% less than in
release 1.1, against 51% less on the top's workload. With events back to
back the gates are open more often: the assembler's registers see 0.40
clock edges a cycle and the stream's 0.43. The output SRAMs, enabled in
97.7% of cycles, draw 11.82 mW in both releases and are the largest part of
the top's own cells, and each partition's clock tree and gates stay at
7.2 mW, since its channels are busy. The parts of both releases are given
in the record of release 2.0 (``runs/power-02.rst``, section 4). The
sign-off figures of both levels lie below the block's power at this rate.

10.5 SRAM access power
----------------------

The power engine weighs each state-dependent energy of an SRAM's clock pin
by the chance of its state, taken as the product of the duties of
``A_MEN``, ``A_WEN`` and ``A_REN`` as if they were independent. The
wrappers drive ``A_WEN`` and ``A_REN`` from the one enable, so at a clock
edge a macro is idle, reading or writing, and nothing else. The energy of
the read and write states weighted by their own duties gives the estimates
below, against the engine's weighting. The figures of the sections above
are the engine's, as sign-off computes them. Release 2.0 gives the same
figures as release 1.1 here, since the SRAMs' enables did not change.

.. table:: SRAM clock pin power, engine against the wrapper's states (run W2), mW each

   ======================  ===================  =====  =====  ======  ========
   SRAM                    Workload             Read   Write  Engine  States
   ======================  ===================  =====  =====  ======  ========
   calibration, 16         partition's          0.391  0.013  0.817   2.022
   calibration, 16         top's                0.042  0.002  0.011   0.221
   output bank, 2          top's                0.038  0.038  0.004   0.583
   ======================  ===================  =====  =====  ======  ========

By these estimates the partition's figure would be 4.82 mW higher
(23.70 mW), the top's own cells 1.16 mW higher, the top's figure as
sign-off counts it about 106.1 mW, and wfc_top on the top's workload about
39.7 mW. The read and write duties are fractions of cycles, and the
energies are the kit's typical Liberty values, so these are estimates.

10.6 Power that serves no word
------------------------------

The breakdown finds the power below spent in cycles that carry no word, or
in registers clocked while they hold their value. Release 2.0 took the
candidates of release 1.1 with the clock gates, and the rows give both
releases' figures for one partition and for the top. The rows do not
overlap.

.. table:: Power spent without a word, mW

   =========  ================================================  ===========  ======  ===========  ======
   Level      Candidate                                         Partition's          Top's workload
   ---------  ------------------------------------------------  -------------------  -------------------
   \          \                                                 Release 1.1  2.0     Release 1.1  2.0
   =========  ================================================  ===========  ======  ===========  ======
   partition  calibration SRAM enabled without a sample or      0.000        0.000   0.000        0.000
              load
   partition  calibration multipliers in gated cycles without   0.237        0.155   0.027        0.018
              a sample
   partition  registers on each channel's gate in cycles        0.496        0.268   0.066        0.034
              without a sample
   partition  channel registers on the free clock               0.000        0.000   0.000        0.000
   partition  template fit registers between fits, at most      0.715        0.108   0.782        0.075
   partition  input stage taking the ADC bus in cycles          1.123        0.001   1.928        0.003
              without a valid sample
   top        output SRAM accesses without a word               no run       no run  0.000        0.000
   top        clock pins of the posted-write entries            no run       no run  5.015        0.024
   top        clock pins of the partition slices                no run       no run  6.492        0.252
   top        clock pins of the assembler                       no run       no run  3.885        0.224
   top        clock pins of the stream                          no run       no run  1.980        0.466
   top        clock pins of the SRAM read registers             no run       no run  0.551        0.021
   top        pass-through taking the bus while                 no run       no run  1.657        1.712
              ``trig_in_valid`` is low
   =========  ================================================  ===========  ======  ===========  ======

The basis of each row in release 2.0 is given below.

* Every enabled cycle of a calibration SRAM carries a taken sample or a load
  write. The enable is high on 40.4% of cycles, with samples on 39.1% and
  writes on 1.3%, on the partition's workload.
* Each channel's gated clock runs on 56.9% to 65.3% of cycles of the
  partition's workload, while samples arrive on 39.1%. The calibration's
  access, read and sample registers now sit behind gates of their own under
  the channel gate, and 300 registers, against 612, sit directly behind the
  channel's gate. The multiplier row is the share of the logic into
  ``smp_y`` (0.428 mW in all) in gated cycles without a sample.
* No register of the channel pipelines runs on the free clock.
* The template fit's 210 registers see 0.13 clock edges a cycle, while a
  feature word leaves the fit on 3.0% of cycles. The row gives their whole
  clock pin power, an upper bound.
* The input stage's 264 sample and cell registers are clocked on 39.1% of
  cycles, the cycles with ``adc_valid``, and their input logic draws
  0.806 mW in all.
* The top's clock pin rows are the whole clock pin power of each group's
  registers, an upper bound, now at the edges that their gates pass: under
  0.01 a cycle for the posted-write entries, 0.04 for the slices and the
  read registers, 0.06 for the assembler and 0.24 for the stream.
* The pass-through takes the trigger bus in every cycle, and
  ``trig_in_valid`` is high on 49.9% of them, with new data driven in the
  others by the testbench. It stays so, since the interface specification
  gives ``trig_out_data`` as the bus of two cycles earlier in every cycle.

The largest item left at the top is the pass-through.

11. Hand-off views
==================

``make handoff`` writes the views of both levels into ``build/handoff/``
from the final databases and the committed files. The stage handed off is
``HANDOFF_STAGE`` (``12_eco``, the ECO stage), and ``HANDOFF_RUN`` must name
the sign-off run of the views, which the manifest (``manifest.txt``, with
each file's size and SHA-256 and the commit) records. ``make handoff-check``
reads each level's views back in one timing session for each mode and
corner, with only that corner's views loaded, and ``make handoff-check-bad``
runs that check on broken copies of the partition's views and the SDC
writer on broken copies of its constraints. The views of release 2.0 are
those of run H7, built by ``make handoff`` from the layouts of G10 at commit
``7a17f0e``, whose manifest names that commit and run G10, and all three
checks passed on them. The read-back leaves the spare cells' open outputs
and the spare flops' clocks, tied low, out of the parasitics and endpoint
rows; on the first views of release 2.0 (run H6, layouts of G9), the check
of the commit before failed on those two and was corrected. The views and the checks that were run on them are listed below,
for ``NAME`` ``wfc_top`` or ``wfc_quad``, ``CORNER`` ``slow``, ``typ`` or
``fast`` and ``MODE`` ``func`` or ``shift``.

.. table:: Views of each level

   ========================  ===============================  ====================================
   File                      Content                          Checked with
   ========================  ===============================  ====================================
   NAME.gds                  merged layout, SRAMs and, for    DRC and LVS by the sign-off command,
                             the top, the partitions          clean in run G10
   NAME.lef                  abstract: outline, pins as       the partition's by the top's layout
                             placed, obstructions cut to the  and sign-off, the top's by none
                             outline, supply pins             beyond its writing
   NAME_MODE_CORNER.lib      timing view of the mode and      ``make handoff-check``: every port
                             corner, with the corner's        present, with arcs in both modes
                             extracted wires                  but for the test pins held in
                                                              ``shift`` and unread inputs
   NAME_CORNER.latency       register clock arrival of each   ``make handoff-check``: mean within
                             clock (section 4)                1 ps of the read-back's
   NAME_physical.v           final netlist with fillers and   ``make handoff-check`` timing session
                             antenna diodes
   NAME.v                    final netlist without            none beyond its writing
                             physical-only cells
   NAME_CORNER.spef          extracted parasitics of the      ``make handoff-check``: every driven
                             corner                           net annotated, but for the
                                                              partitions' unconnected ``q_bank``
                                                              at the top
   NAME_MODE_CORNER.sdc      stand-alone constraints of the   ``make handoff-check``: nothing
                             mode, with the corner's          unmatched, every endpoint timed,
                             reference registers              each reference register the one
                                                              nearest the corner's mean arrival,
                                                              the top's ``rst_n`` paths into the
                                                              partitions in ``shift`` bounded by
                                                              a maximum delay only
   NAME_srams.txt            SRAM macros and their views      none
   ========================  ===============================  ====================================

The timing views of mode ``func`` are written without the case analysis on
``scan_en`` and ``scan_mode``, so that the chip keeps the arcs of the scan
enable, the scan data and the reset bypass. The partition's ``func`` views
therefore have setup and hold arcs from ``scan_en`` to its clock, and the
chip times ``scan_en`` into the four partitions from them. The views of
mode ``shift`` hold both test pins at 1 as the tester does, so those pins
have no arcs there. Each view is written in a session of its own, with
that corner's parasitics and the cell Liberty that sign-off reads, and
without the constraints' driving cells, which would count into every arc.

The project's SDC files source a file of procedures from the sign-off
command's installation, which finds the reference registers of the port
budgets. The hand-off copies are written by ``flow/handoff/sdc.tcl``, which
reads the project's SDC on the final layout with one corner and that
corner's hand-off parasitics loaded, takes the registers that it chose,
and writes a copy with the mode fixed, that file left out, the clocks
propagated and each reference register named by its clock pin. The script
fails when the copy would name other registers than the project's SDC
took. The read-back check fails when a copy's register is not the one
nearest that corner's mean arrival, to within 1 ps, with macros and
memories left out of the mean.

Each corner's SPEF is extracted from the final DEF by OpenROAD's extractor
with the kit's nominal rules and the cut resistances of the technology LEF,
as sign-off extracts it, and the capacitance is scaled through the file's
capacitance unit (``*C_UNIT``) to 1.12 pF at slow, 1 pF at typ and 0.88 pF
at fast. Those files equal sign-off's own but for their header. A reader
that ignores the capacitance unit reads nominal capacitance at every
corner. The layout stages themselves use the router's extraction, which
reads up to 1.5 times sign-off's capacitance on some of the top's clock
nets (run H4).

The partition's LEF is the flow's own, the abstract that the top was laid
out and signed off against. Its timing views are written for hand-off from
its final database. The flow's own views, which the top's layout and
sign-off read, hold ``scan_en`` at 0 and were timed with the router's
extraction. ``build/handoff/sky130/`` holds the sky130 reference synthesis
(netlist, timing report at ss, 1.60 V, 100 C and 80 MHz, area and cell
counts, and the unmapped-cell count). It is an estimate, because the sky130
SRAMs have typical timing only (``runs/sky130-reference.rst``).

11.1 Read-back against sign-off
-------------------------------

The read-back runs in OpenSTA, the timer that sign-off runs, and times the
standard cells with the open flow's copy of the kit's Liberty
(revision 0.1.3), which sign-off reads. The kit's own revision 0.1.4 gives
the pin capacitances as ranges, whose upper ends the timer takes for late
paths, so it reads setup slacks lower. That difference was not measured.

The worst slacks from the read-back and from sign-off are given below for
each level, mode and corner. Sign-off's figures are its setup and hold
items of runs Q15 and T12, which leave out the paths to output ports (those
are in section 6), and the read-back's are its worst slacks without those
paths (run H7, which gave the same figures as H6 on G9's views).

.. table:: Worst slacks, read-back against sign-off, release 2.0 (runs H7, Q15 and T12) (ns)

   ========  =====  ======  ================  ===============  ===============  ==============
   Level     Mode   Corner  Setup, read-back  Setup, sign-off  Hold, read-back  Hold, sign-off
   ========  =====  ======  ================  ===============  ===============  ==============
   wfc_quad  func   slow    +1.006            +1.006           +0.336           +0.336
   wfc_quad  func   typ     +3.034            +3.033           +0.199           +0.199
   wfc_quad  func   fast    +3.304            +3.304           +0.112           +0.112
   wfc_quad  shift  slow    +31.296           +31.296          +0.336           +0.336
   wfc_quad  shift  typ     +33.324           +33.323          +0.198           +0.199
   wfc_quad  shift  fast    +33.594           +33.594          +0.112           +0.112
   wfc_top   func   slow    +1.652            +1.590           +0.292           +0.292
   wfc_top   func   typ     +3.034            +3.034           +0.193           +0.193
   wfc_top   func   fast    +3.428            +3.428           +0.116           +0.116
   wfc_top   shift  slow    +17.817           +17.817          +0.292           +0.292
   wfc_top   shift  typ     +20.250           +20.250          +0.193           +0.193
   wfc_top   shift  fast    +21.554           +21.554          +0.116           +0.116
   ========  =====  ======  ================  ===============  ===============  ==============

Every figure but one lies within 1 ps of sign-off's. The top's setup at
slow reads 62 ps higher in the read-back. Its path, from the reset
synchronizer ``u_rst_clk.u_sync.sync_second`` to ``u_quad0/rst_n``, ends at
a partition pin, where sign-off times the partition by the flow's timing
view, written with the router's extraction, and the read-back by the
hand-off view, written with sign-off's: the setup arc of ``rst_n`` at slow
and zero input slew is 1.680 ns in the first and 1.619 ns in the second.
Sign-off's figure is therefore the lower and the one to count. In release
1.1 the worst path of each level lay inside the top, and every figure
agreed within 1 ps (run H4).

The views of release 1.0 read the
partition's setup at slow 77 ps lower and the top's hold at fast 18 ps
higher than sign-off. Run H4 traced both to the router's extraction, which
the views of release 1.0 were timed with: on the top's path of sign-off's
worst hold at fast (``u_ldpath.cross_rdata[10]`` to the scan data pin of
``u_evctl.event_count[9]``), two clock nets read 55 and 52 fF more than in
sign-off's extraction, which delays the launching clock by 54 ps and the
capturing clock by 37 ps (``runs/handoff-04.rst``).

12. Open items
==============

The items below are open at release 2.0.2, whose layouts are those of run
G13 (commit ``dc7be90``), with the views of run H9. The event rate at 2:1
is closed: the top's sign-off bench of G13 sustains one event every 110.08 cycles on
the workload, 118.00 on ``late_pulse`` and 114.12 on ``late_early``,
against at most 128, as in release 2.0.

.. table:: Open items

   ==  ===========================================  =========================================
   #   Item                                         State
   ==  ===========================================  =========================================
   1   Sign-off of both levels                      Runs Q18 and T15 gave OPEN at both
                                                    levels. The partition is open on its
                                                    mutant bar alone (item 2), with setup
                                                    +1.006 ns, hold +0.112 ns, DRC and LVS
                                                    clean and its power goal met. The top
                                                    is open on its levels check alone
                                                    (item 3), with setup +1.312 ns,
                                                    hold +0.122 ns, DRC and LVS clean,
                                                    and every electrical item and goal
                                                    passed. Every project check passed (run C12), the power targets among them.
                                                    Under the release bars (``signoff run
                                                    --release``, run X4 on release 2.0)
                                                    both levels failed on those two items
                                                    alone.
   2   Mutant bar of the partition                  25 of 30 mutants caught (83.3%, bar
                                                    85%) by the partition's own testbench
                                                    on the RTL of release 2.0, whose clock
                                                    gates moved the draw; no mutant was
                                                    proved equivalent. The control draw is
                                                    20 of 20, and lines and branches are
                                                    covered 100%. The survivors are the
                                                    five of release 1.1 that no sequence at
                                                    the partition's ports reaches (runs M3
                                                    to M6), under new numbers: the peak
                                                    window's complete flag of channel 0 one
                                                    sample early (6), the lost reset of
                                                    channel 0's predictor first flag (9),
                                                    the lost reset of channel 3's
                                                    calibration first flag (16), bit 0 of
                                                    the divider's dividend (18), and the
                                                    lost reset of channel 2's peak finder
                                                    cell widths (25). The top's draw passes
                                                    (29 of 30, bar 26).
   3   Levels check of the top                      Follows the partition's verdict, so it
                                                    stays open with item 2.
   4   Static IR drop with the chip's feed points   Fed at both ends of every TopMetal2
                                                    strap, the top of release 2.0.2 drops
                                                    0.437% on VDD and 0.442% on VSS, within
                                                    its 1% (run I6). Fed at the west ends
                                                    alone it drops 1.329% and 1.335% (2.165%
                                                    and 1.993% in release 1.1, run I1), so
                                                    the chip must join both ends (section
                                                    3.2). The chip's own grid is not
                                                    included.
   5   Metal density                                Neither level has fill. The kit's
                                                    density rules fail every minimum
                                                    density at both levels of release 2.0,
                                                    as of release 1.1 (runs D2 and D1,
                                                    section 9.2), which the chip's fill
                                                    must make up. The effect of fill on
                                                    timing was not measured.
   6   Partition netlist against its RTL            Answered. The sign-off check passed,
                                                    with 131 of 17,887 compare points left
                                                    to 64 random runs of 20,000 cycles, as
                                                    in release 1.1. The project's
                                                    equivalence job proves the synthesized
                                                    netlists of both levels equal to the
                                                    RTL at every output and macro pin after
                                                    reset (run Y4), and sign-off proves the
                                                    final netlist equal to the synthesized
                                                    one for every register.
   7   Power figures                                The top's figure adds the partitions
                                                    at their own workload to the top's
                                                    cells at the top's (section 10.1). The
                                                    SRAM clock pin power rests on the power
                                                    engine's weighting of the enables,
                                                    about 20 mW below the wrapper's states
                                                    at the top's figure (section 10.5).
                                                    Dynamic power is at the typical corner,
                                                    without glitches.
   ==  ===========================================  =========================================

13. Release 1.1 and the ECO E1
==============================

Release 1.1 is release 1.0.1 with the functional ECO E1 on the top (plan,
section 5.1). Two constants change and nothing else. Header word 1 bits 7:0
carry the event format revision 1, where release 1.0 sends 0, and the ID
register reads 0x5746_4302, where release 1.0 reads 0x5746_4301. Software
tells the block revision from the low byte of ID, and a decoder that finds 0
in the format revision takes the format of release 1.0, which differs in
that field alone.

E1 was made on the routed top of release 1.0 and changes no port, pin,
outline, placed cell or clock tree cell (run F1, ``runs/eco-e1.rst``). It
adds 15 cells, removes 8 and reroutes 56 nets, all in the APB block and the
stream output. The partition does not change, and its views in release 1.1
are those of release 1.0.1, byte for byte. ``make handoff-e1`` writes the
views of release 1.1 into ``build/handoff-e1/``, the top's from the ECO's
database, and ``make handoff-check-e1`` reads them back. Those targets and the
ECO's patches are in the repository at the commit of release 1.1
(``096ed8b``), which rebuilds it as run G8 did. From release 2.0 on, E1 is
part of the RTL, the model and the testbench, and make has no ECO stage.

The files below change for the chip. The top's abstract (``wfc_top.lef``)
and SRAM list are the same files as in release 1.0.1.

.. table:: The top's views of release 1.1 against release 1.0.1

   ==========================  ================================================
   File                        Change
   ==========================  ================================================
   wfc_top.gds                 15 cells added and 8 removed, their wires and
                               the fill around them
   wfc_top.v, _physical.v      the same cells
   wfc_top_CORNER.spef         the rerouted nets
   wfc_top_MODE_CORNER.lib     written again from the ECO's layout, the
                               setup arcs of the APB inputs up to 0.45 ns
                               longer at slow (``apb_paddr[9]``)
   wfc_top_MODE_CORNER.sdc     the reference register of ``pclk`` at fast
                               (``u_apb.apb_prdata[8]``, at the same mean)
   wfc_top_CORNER.latency      the ``pclk`` arrivals, within 0.2 ps
   ==========================  ================================================

Sign-off of E1 (run T10) gave the same worst slacks as release 1.0 in mode
``func`` at every corner, +0.593 ns setup at slow and +0.108 ns hold at fast.
The APB input paths, whose read-back logic the patch's cells load, are up to
0.43 ns slower at slow, so the worst setup slack of the APB inputs in
section 6 reads +17.346 ns in release 1.1, and in mode ``shift``, where
``clk`` runs at 40 ns, it is the level's worst. The APB outputs read
+20.797 ns setup and +0.521 ns hold, against +20.834 and +0.530 ns. The
read-back of the views of release 1.1 agrees with sign-off within 1 ps at
every mode and corner (run H5). Power, IR drop, flat timing, the other port
budgets and the clock arrivals of sections 3 to 6 hold for release 1.1
within 1 ps of the figures given there.
