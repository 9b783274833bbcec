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
to ``u_quad3``), two output-bank SRAMs and the top's own logic, and it runs
``clk`` at 9.71 ns and ``pclk`` at 40 ns. The ports, the registers and the
event format are specified in the interface specification
(``doc/interface.rst``) and the plan (``doc/plan.rst``), and are not
repeated here. This document gives what the chip needs to place, supply,
clock, reset and test the block, and the views that ``make handoff``
writes.

The design is not signed off (section 12). The figures are those of run
G5, a whole ``make signoff`` at commit ``583af01``. Its runs are the
partition's layout L9 and sign-off Q11, the top's layout R10 and sign-off
T7, and the project's checks C5. Layout figures come from the flow's final
stage ``12_eco``, and figures marked "hand-off views of G5" come from the
views that ``make handoff`` wrote from the final databases of G5 and from
their read-back. Figures marked "hand-off views of dcdf63c" come from the
views of both levels rebuilt at commit ``dcdf63c``, whose parasitics and
constraints are those of each corner (section 11), and from their
read-back. That build was judged only by the sign-off check ``slack`` at
both levels and by ``clocks`` and ``electrical`` at the top, all of which
passed. Its partition is G5's, and its top differs from G5's by the
pass-through clock buffers of section 6 and the placement that followed.

2. Outline and pins
===================

2.1 Outline
-----------

The block is a rectangle, long side east-west, with its origin at the
south-west corner. The partitions stand in a row along the south edge, the
output banks at the north edge and the east strip beside the row. The
outlines below are those of the LEF views (hand-off views of G5).

.. table:: Outlines

   =========  ===================  =========================================
   Level      Width x height (um)  Core inside the outline
   =========  ===================  =========================================
   wfc_top    4788.96 x 1950.48    2.40 um in from west and east, 3.78 um in
                                   from south and north
   wfc_quad   1123.68 x 1553.58    the same margins
   =========  ===================  =========================================

The macros of the top are placed as below (lower-left corners, orientation
N, layout R10).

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
pin carries its antenna data in the LEF view (section 9). The table gives
the pins by group, from the flow's pin scripts and the LEF view (hand-off
views of G5).

.. table:: wfc_top pins

   ===============================  =====  ==============  ====================  ==========
   Ports                            Edge   Layers          Span (um)             Min. pitch
   ===============================  =====  ==============  ====================  ==========
   adc_sample, adc_cell, adc_valid  south  Metal2, Metal4  x 262.56 to 4379.52   0.48 um
   trig_in_data, trig_in_valid      south  Metal2, Metal4  x 1144.80 to 3458.88  0.48 um
   trig_out_data, trig_out_valid    north  Metal2, Metal4  x 1140.48 to 3455.04  0.48 um
   every other port                 east   Metal3, Metal5  y 1577.52 to 1752.24  0.84 um
   ===============================  =====  ==============  ====================  ==========

The ADC pins of channel c lie directly below the pins of its partition, so
the 16 channels follow each other west to east. Channel 0 starts at x =
262.56 um and channel 15 ends at x = 4379.52 um, and each partition's four
channels keep their order within it. The pass-through bus enters and leaves
through the three channels between the partitions, bits 0 to 31 in the west
channel (x 1126.08 to 1155.84 um), bits 32 to 63 in the middle one (x
2279.52 to 2309.28 um) and bits 64 to 95 with the valid in the east one (x
3432.96 to 3462.72 um). Each output pin lies at the north edge of the column
above its input's channel, 2 um or more inside it.

The east edge holds the clocks, resets, event start, stream, APB and scan
ports. ``clk`` is on Metal5 at y = 1674.96 um and ``pclk`` on Metal3 at
y = 1635.48 um. Four east pins lie outside the span of the table, at the
ends of the edge: ``apb_penable`` and ``scan_in[16]`` at y = 10.08 um, and
``scan_in[17]`` and ``scan_in[18]`` at y = 1939.56 um.

2.3 Partition pins
------------------

The partition's ADC pins are on its south edge in channel order, and every
other pin on its north edge, on Metal2 and Metal4 at a pitch of 0.96 um
or more. Its clock pin is on Metal4 at the middle of the north edge
(x = 561.60 um). The partition is placed only by the top, so its pins are
listed in the interface specification, section 7, and in its LEF view.

3. Power
========

3.1 Supply pins
---------------

The block has one supply pair, VDD and VSS, at 1.2 V nominal. Its supply
pins are the east-west straps of its grid on TopMetal2, listed below from
the LEF view (hand-off views of G5).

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
to the top's TopMetal2 by vias. The output banks are joined through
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
the drop along each 4.78 mm strap, which no run has measured (section 12).

3.3 Static IR drop
------------------

The specification allows 3% static drop per rail for the block and
divides it as 2% inside a partition and 1% in the top, since the two drops
add. That leaves no share of the 3% for the chip's grid, so the drop from
the chip's supply to the block's TopMetal2 pins falls within the chip's own
budget. The drops measured by the sign-off command at the workload's power
are given below.

.. table:: Static IR drop

   =============================  ===========  ===========  =======
   Level                          VDD          VSS          Share
   =============================  ===========  ===========  =======
   wfc_quad (run Q11, G5)         0.059%       0.061%       2%
   wfc_top (run T7, G5)           0.077%       0.126%       1%
   Sum (run C5, G5)               0.136%       0.187%       3%
   =============================  ===========  ===========  =======

4. Clocks
=========

``clk`` (9.71 ns, 103 MHz) and ``pclk`` (40 ns, 25 MHz) are asynchronous to
each other. Both run at 40 ns in mode ``shift``. The block's own clock trees
start at its ``clk`` and ``pclk`` pins and are propagated. The partitions
sit behind the top's tree, which meets each partition's clock pin early by
the partition's own insertion delay.

The table gives, for each corner, the insertion delay from the clock pin
to the earliest and the latest sink (the clock tree paths of the Liberty
views, at zero input slew), and the arrival at the registers behind the pin
(mean, earliest and latest, from the files ``*.latency``). The partition's
figures count from its own clock pin (hand-off views of dcdf63c). Each
corner's view is timed with that corner's own parasitics, as sign-off
times it. The top's figures are those of its layout at dcdf63c, which is
not G5's (section 1).

.. table:: Clock insertion delay and register arrival (ns)

   ============  ======  ==============  ======================  ==================  =========
   Clock         Corner  Tree paths      Register arrival, mean  Earliest to latest  Registers
   ============  ======  ==============  ======================  ==================  =========
   top clk       slow    1.213 to 3.261  3.022                   2.934 to 3.231      5,163
   top clk       typ     0.804 to 2.132  1.946                   1.900 to 2.062      5,163
   top clk       fast    0.560 to 1.476  1.344                   1.320 to 1.410      5,163
   top pclk      slow    0.689 to 0.818  0.820                   0.807 to 0.859      115
   top pclk      typ     0.437 to 0.518  0.524                   0.513 to 0.544      115
   top pclk      fast    0.292 to 0.352  0.360                   0.355 to 0.370      115
   wfc_quad clk  slow    0.887 to 2.175  2.121                   2.021 to 2.284      5,440
   wfc_quad clk  typ     0.550 to 1.382  1.337                   1.269 to 1.451      5,440
   wfc_quad clk  fast    0.360 to 0.927  0.891                   0.838 to 0.974      5,440
   ============  ======  ==============  ======================  ==================  =========

Every port budget counts from the mean clock arrival at the block's
registers, as in the interface specification. Each mode and corner has a
hand-off SDC of its own, which names for each clock the register nearest
that corner's mean arrival as the reference pin of every budget. The
register is found with only that corner and its parasitics loaded, as
sign-off reads the constraints, so it differs between corners. The
registers of mode ``func`` are given below, with their arrival and the
mean arrival of the level, as found in the session that wrote each SDC
(hand-off views of dcdf63c). Mode ``shift`` takes the same registers.

.. table:: Reference registers of the hand-off SDC

   ========  =====  ======  =================================================  ============  ===============
   Level     Clock  Corner  Register clock pin                                 Arrival (ns)  Level mean (ns)
   ========  =====  ======  =================================================  ============  ===============
   wfc_top   clk    slow    ``u_slice0.quad_ld_wdata[15]$_DFF_P_/CLK``         2.9065        2.9066
   wfc_top   clk    typ     ``u_slice3.quad_ld_addr[8]$_DFF_P_/CLK``           1.8651        1.8651
   wfc_top   clk    fast    ``u_asm.feature[1][226]$_DFFE_PP_/CLK``            1.2820        1.2820
   wfc_top   pclk   slow    ``u_apb.cross_wdata[27]$_DFFE_PP_/CLK``            0.9352        0.9349
   wfc_top   pclk   typ     ``u_apb.apb_prdata[9]$_DFFE_PP0P_/CLK``            0.5826        0.5840
   wfc_top   pclk   fast    ``u_apb.apb_prdata[9]$_DFFE_PP0P_/CLK``            0.3862        0.3862
   wfc_quad  clk    slow    ``u_qout.entry[1095]$_DFFE_PP_/CLK``               2.0564        2.0564
   wfc_quad  clk    typ     ``g_channel[3].u_pack.acc[47]$_DFFE_PP_/CLK``      1.2897        1.2897
   wfc_quad  clk    fast    ``g_channel[1].u_coder.code_bits[8]$_DFF_P_/CLK``  0.8542        0.8542
   ========  =====  ======  =================================================  ============  ===============

These arrivals lie midway between the early and the late arrival, as the
budgets count them, while the files ``*.latency`` give the late arrival.
Sign-off picks its own registers from its own extraction, and they need
not be the same. Under sign-off's extraction the top's slow ``clk``
register above lies 24.8 ps before the mean, which moves the slack of the
budgets that count from it by up to that much (section 11.1).

The chip's clock tree must therefore reach the block's ``clk`` pin earlier
than its own registers that face the block's ports, by the block's mean
register arrival at each corner (3.022 ns at slow), so that both sides of
every port path are clocked alike. The same holds for ``pclk``. The
constraints allow 0.29 ns of setup and 0.05 ns of hold uncertainty for the
skew and jitter left between the two trees. Each clock pin is driven in the
constraints by an ``sg13g2_buf_4``, and the chip's driver must be at least
as strong. The top's timing views give a shortest ``clk`` period of 9.44 ns
at slow (hand-off views of dcdf63c), set by a path of the stream block
(``u_axis.b_index`` to ``u_axis.c_word``) that sign-off reads with 0.437 ns
of setup slack in that build.

5. Resets and start-up
======================

``rst_n`` resets the ``clk`` domain and ``presetn`` the ``pclk`` domain.
Both are active low, assert asynchronously and are released inside the
block through two-flop synchronizers. The chip needs no synchronizer of its
own, and the constraints bound each reset to one ``clk`` period from its pin
with no hold check. The consumer of the stream must be reset with
``rst_n``.

After power-up, or after any ``rst_n``, the chip's software must follow
the sequence below.

#. Release ``presetn`` and ``rst_n``. ``apb_pready`` stays low until the
   ``pclk`` domain's synchronized reset has ended. A clk-domain register
   answers only from two or three ``pclk`` cycles after the clk domain's
   synchronized reset has ended, and ends with ``apb_pslverr`` before that.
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

6. Port budgets
===============

The budgets of the hand-off SDC are those of the specification. They
count from the mean register arrival of the port's clock (section 4) and
hold in both modes. The worst slack of each group over the three corners,
read back from the hand-off views with each corner's own constraints and
parasitics (``make handoff-check``, hand-off views of dcdf63c), is given
beside it, in mode ``func`` unless the row names ``shift``.

.. table:: Port budgets and slack as delivered

   ===========================================  =========  ==========  ===========  ===========  ==========
   Ports                                        Clock      Input (ns)  Output (ns)  Worst setup  Worst hold
   ===========================================  =========  ==========  ===========  ===========  ==========
   adc_sample, adc_cell, adc_valid              clk        4.4         -            +3.061 ns    +0.169 ns
   evt_start, evt_roi_start, evt_roi_len        clk        3.9         -            +3.343 ns    +0.266 ns
   evt_ready                                    clk        -           3.9          +3.008 ns    +0.496 ns
   m_axis_tready                                clk        3.9         -            +1.685 ns    +0.298 ns
   m_axis_tdata, m_axis_tvalid, m_axis_tlast    clk        -           3.9          +3.896 ns    +0.243 ns
   trig_in_data, trig_in_valid                  clk        5.3         -            +0.963 ns    +0.501 ns
   trig_out_data, trig_out_valid                clk        -           5.3          +2.196 ns    +0.159 ns
   apb_psel, apb_pwrite, apb_paddr, apb_pwdata  pclk       16.0        -            +18.134 ns   +0.165 ns
   apb_prdata, apb_pready, apb_pslverr          pclk       -           16.0         +22.526 ns   +0.193 ns
   scan_in, scan_out, mode func                 clk, pclk  2.0         2.0          +1.489 ns    +0.187 ns
   scan_in, scan_out, mode shift                clk, pclk  10.0        10.0         +23.779 ns   +0.187 ns
   rst_n, presetn                               none       9.71 bound  -            +8.914 ns    -
   ===========================================  =========  ==========  ===========  ===========  ==========

Every input is driven by an ``sg13g2_buf_4`` and every output sees 10 fF in
the constraints. ``scan_in[18]`` and ``scan_out[18]`` belong to ``pclk``,
the other scan bits to ``clk``. ``apb_penable`` is read by nothing, since
the APB block follows the transfer from ``apb_psel`` (APB3 makes the access
phase the cycle after setup), so it has no timing.

The pass-through's second stage drives ``trig_out_data`` and
``trig_out_valid`` straight from its registers, against a minimum output
delay of 0 from the mean register arrival. Those registers sit at the
north ends of the channels, on branches of the top's tree that reached
them 21 to 69 ps before the mean at slow and 21 to 40 ps before it at fast
(in sign-off's timing of a build of ``828a3d4``), so their outputs had less
hold than their own clock-to-output delay. The top's clock tree stage now
puts a buffer in front of the clock pins of each leaf of the stage until
the stage no longer leads the mean. In sign-off of the build of dcdf63c
the stage's registers lie 10 ps before to 195 ps after the mean at slow
and 6 to 63 ps after it at fast, within the port skew limit of 0.5 ns.
The outputs' hold is given below, from sign-off's output hold items, and
in the last row for a budget counted from the latest register of ``clk``,
timed in a copy of sign-off's fast session with that register as the
reference.

.. table:: Hold of trig_out_data and trig_out_valid (ns)

   ==========================  ====================  ====================
   Reference of the budget     Build of ``828a3d4``  Build of ``dcdf63c``
   ==========================  ====================  ====================
   Mean register, slow         +0.487                +0.541
   Mean register, typ          +0.290                +0.323
   Mean register, fast         +0.171                +0.200
   Latest register, fast       +0.074                +0.140
   ==========================  ====================  ====================

The read-back takes the reference register's late clock arrival for a
minimum output delay and credits the clock path shared with the launching
register, where the sign-off timer takes the reference's early arrival, so
it reads these outputs lower, at +0.467 ns, +0.181 ns and +0.159 ns on
``trig_out_data`` at slow, typ and fast (section 11.1).

7. Scan and test
================

The block has 19 scan chains, each shifting on one clock. The chain
lengths below are from the layout's chain reports (layouts L9 and R10).

.. table:: Scan chains

   =============  ===========================  =====  ======
   scan_in bits   Chain                        Clock  Length
   =============  ===========================  =====  ======
   4q + i         chain i of ``u_quadq``       clk    1,360
   16             top                          clk    2,582
   17             top                          clk    2,581
   18             top, APB block               pclk   115
   =============  ===========================  =====  ======

The test controls are ``scan_en`` and ``scan_mode``. In mode ``shift`` the
tester holds both at 1 and both resets inactive, and runs ``clk`` and
``pclk`` in phase at 40 ns. ``scan_en`` selects the scan path of every
flop and is the test enable of every clock gate. ``scan_mode`` bypasses the
two reset synchronizers. In functional operation both must be held at 0.
The scan shift of every chain through the final netlists passed in run C5
of G5.

8. SRAMs
========

The block contains 18 SRAM macros from library ``sg13g2_sram`` of the IHP
SG13G2 kit: 16 ``RM_IHPSG13_1P_1024x32_c2_bm_bist``, four in each partition,
and two ``RM_IHPSG13_1P_512x64_c2_bm_bist`` in the top. Their layouts are
merged into the block's GDS. The chip needs the kit's views of both macros
(CDL, LEF, Liberty and Verilog), as the files ``*_srams.txt`` list.

Every macro has ``A_DLY`` tied to 1 and its byte mask ``A_BM`` tied to all
ones. All BIST pins are tied inactive, and no BIST or SRAM test port leaves
the block. The SRAMs are not on the scan chains.

9. Antennas
===========

The flow inserted antenna diodes (``sg13g2_antennanp``), 6 in each
partition and 1,309 in the top, and the antenna checks of its detailed
routing and of ``12_eco`` found no violation at either level (layouts L9
and R10). In the partition, global and detailed routing added 3 diodes
each. In the top, 1,275 diodes are placed before routing beside every
partition input pin and every gate that a partition drives, because the
partition's abstract carries no antenna data for the top's router. Routing
added 32 more and the ECO stage 2. Every signal pin of the LEF views
carries its partial metal area, gate area and maximum ratios, so that the
chip's router can judge the wire that it adds at each pin. The kit's
antenna deck in the stricter form of run A1, which
counts no diode reached only through a higher metal, found no marker on
the GDS of either level of G5, as on those of G3.

10. Power at the workload
=========================

The sign-off command measured the power below on the final netlists with
extracted parasitics, at the typical corner, while the testbench's
workload ran at 9.71 ns. The top's figure counts each partition at its own
run's figure.

.. table:: Power at the workload

   ========  ===========  ===========
   Level     Power        Run
   ========  ===========  ===========
   wfc_quad  10.29 mW     Q11 (G5)
   wfc_top   76.9 mW      T7 (G5)
   ========  ===========  ===========

11. Hand-off views
==================

``make handoff`` writes the views of both levels into ``build/handoff/``
from the final databases and the committed files. The stage handed off is
``HANDOFF_STAGE`` (``12_eco``, the ECO stage), and
``HANDOFF_RUN`` must name the sign-off run of the views, which the
manifest (``manifest.txt``, with each file's size and SHA-256 and the
commit) records. ``make handoff-check`` reads each level's views back in
one timing session for each mode and corner, with only that corner's
views loaded, and ``make handoff-check-bad`` runs that check on broken
copies of the partition's views and the SDC writer on broken copies of
its constraints. The views and the checks that were run on them are
listed below, for ``NAME`` ``wfc_top`` or ``wfc_quad``, ``CORNER`` ``slow``,
``typ`` or ``fast`` and ``MODE`` ``func`` or ``shift``.

.. table:: Views of each level

   ========================  ===============================  ====================================
   File                      Content                          Checked with
   ========================  ===============================  ====================================
   NAME.gds                  merged layout, SRAMs and, for    DRC and LVS by the sign-off command,
                             the top, the partitions          clean in runs Q11 and T7 of G5
   NAME.lef                  abstract: outline, pins as       the partition's by the top's layout
                             placed, obstructions cut to the  and sign-off; the top's read once by
                             outline, supply pins             the layout tool
   NAME_CORNER.lib           timing view of the corner, with  ``make handoff-check``: every port
                             the corner's extracted wires     present at each corner, with arcs
   NAME_CORNER.latency       register clock arrival beside    none beyond its writing
                             each view
   NAME_physical.v           final netlist with fillers and   ``make handoff-check`` timing session
                             antenna diodes
   NAME.v                    final netlist without            none beyond its writing
                             physical-only cells
   NAME_CORNER.spef          extracted parasitics of the      ``make handoff-check``: every driven
                             corner                           net annotated
   NAME_MODE_CORNER.sdc      stand-alone constraints of the   ``make handoff-check``: nothing
                             mode, with the corner's          unmatched, every endpoint timed,
                             reference registers              each reference register the one
                                                              nearest the corner's mean arrival,
                                                              the top's ``rst_n`` paths into the
                                                              partitions in ``shift`` bounded by
                                                              a maximum delay only
   NAME_srams.txt            SRAM macros and their views      none
   ========================  ===============================  ====================================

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

Each corner's SPEF is extracted as sign-off extracts it: the kit's nominal
rules, the cut resistances of the technology LEF, and the capacitance
scaled through the file's capacitance unit (``*C_UNIT``) to 1.12 pF at
slow, 1 pF at typ and 0.88 pF at fast. A reader that ignores that unit
reads nominal capacitance at every corner.

The partition's LEF, Liberty, latency and SPEF files are the flow's own,
written from its ``12_eco`` database, the views that the top was laid out
and signed off against, and ``make handoff`` refuses a view older than the
database handed off. The
top's timing views are written from its final database with its func
constraints, without the case analysis on ``scan_en`` and ``scan_mode``,
so that the chip keeps the arcs of its scan and reset-bypass pins. Each
corner's view is written in a session of its own, with that corner's
extracted wires read back. ``build/handoff/sky130/`` holds the sky130 reference
synthesis (netlist, timing report at ss, 1.60 V, 100 C and 80 MHz, area and
cell counts, and the unmapped-cell count). It is an estimate, because the
sky130 SRAMs have typical timing only (``runs/sky130-reference.rst``).

11.1 Read-back against sign-off
-------------------------------

The read-back times the standard cells with the open flow's copy of the
kit's Liberty (revision 0.1.3), which sign-off reads, taken at run time
from where that flow is installed. The kit's own revision 0.1.4 gives the
pin capacitances as ranges, whose upper ends the timer takes for late
paths, and with it the partition's worst setup slack at slow reads
0.358 ns lower. The worst slacks of mode ``func`` from the read-back and
from sign-off (checks ``slack``, ``clocks`` and ``electrical`` only) of the
build of dcdf63c are given below.

.. table:: Worst slacks of mode func, read-back against sign-off (ns)

   ========  ======  ================  ===============  ===============  ==============
   Level     Corner  Setup, read-back  Setup, sign-off  Hold, read-back  Hold, sign-off
   ========  ======  ================  ===============  ===============  ==============
   wfc_quad  slow    +1.281            +1.348           +0.400           +0.399
   wfc_quad  typ     +2.804            +2.806           +0.242           +0.241
   wfc_quad  fast    +3.192            +3.193           +0.134           +0.133
   wfc_top   slow    +0.420            +0.437           +0.402           +0.412
   wfc_top   typ     +2.197            +2.187           +0.181           +0.241
   wfc_top   fast    +2.867            +2.858           +0.136           +0.135
   ========  ======  ================  ===============  ===============  ==============

Mode ``shift`` reads the same holds. Its setup slacks at the top lie 82,
44 and 26 ps below sign-off's at slow, typ and fast, and at the partition
as in mode ``func``. The differences have three causes.

* The router's extraction reads somewhat more capacitance than
  sign-off's on the same rules. With sign-off's SPEF files read in place
  of the hand-off ones, every slack of both levels and modes comes within
  3.4 ps of sign-off's, but for the top's hold at slow.
* That hold, of the input path from ``adc_sample[131]`` into ``u_quad2``,
  counts from the slow reference register of section 4, which lies
  24.8 ps before the mean under sign-off's extraction. Sign-off reads the
  path at +0.425 ns.
* The router's timer takes a reference register's late clock arrival for
  a minimum output delay and credits the clock path shared with the
  launching register, where sign-off's timer takes the early arrival.
  That gives the top's hold at typ, on ``trig_out_data[9]``, 0.060 ns
  below sign-off's. OpenSTA reads +0.242 ns there from the same views.

12. Open items
==============

The items below are open at run G5 (commit ``583af01``), but for items 5
and 7, whose state is that of the hand-off views of dcdf63c.

.. table:: Open items

   ==  ===========================================  =========================================
   #   Item                                         State
   ==  ===========================================  =========================================
   1   Sign-off of both levels                      Run G5 gave OPEN at both levels. The
                                                    partition (Q11) is open on its mutant
                                                    bar alone (item 2), with setup
                                                    +1.348 ns, hold +0.133 ns, DRC and LVS
                                                    clean. The top (T7) is open on its
                                                    levels check (item 3) and the
                                                    workload's event spacing (item 4),
                                                    with setup +1.043 ns, hold +0.147 ns,
                                                    DRC and LVS clean, and every
                                                    electrical item passed.
   2   Mutant bar of the partition                  25 of 30 mutants caught (83.3%, bar
                                                    85%), also by the partition's own
                                                    testbench (run M3). None of the five
                                                    survivors changes an output of the
                                                    partition under its port rules. One, a
                                                    channel clock gate held open, is
                                                    caught only by the clock gating check
                                                    of ``make sim``, which the sign-off
                                                    testbench cannot run.
   3   Levels check of the top                      Follows the partition's verdict, so it
                                                    stays open with item 2.
   4   Event rate at 2:1 with late pulses           The workload gives 130.56 cycles per
       (DR-28)                                      event against at most 128, and events
                                                    whose channels complete their first
                                                    word as late as the code lengths allow
                                                    are sustained at 150.00 (run Q11 of
                                                    G5). A start waits until every
                                                    channel queue holds at most one word,
                                                    and the single-port output banks bind
                                                    next.
   5   Hold at the pass-through outputs in the      Closed. The views of G5 gave -0.102 ns
       hand-off views                               at fast, from one reference register
                                                    for all corners. Each corner's SDC now
                                                    has its own, and the second stage no
                                                    longer leads the mean. The read-back
                                                    gives +0.159 ns at fast and sign-off
                                                    +0.200 ns (section 6).
   6   Static IR drop with the chip's feed points   Not measured (section 3.2).
   7   Corners of the hand-off parasitics           Closed. Each corner's SPEF is
                                                    extracted as sign-off extracts it.
                                                    The read-back lies within a few ps of
                                                    sign-off, or differs by the figures of
                                                    section 11.1 (up to 82 ps of setup at
                                                    slow), which the router's extraction
                                                    and timer account for.
   8   Crossings in the timing views                The writer of the views leaves out
                                                    exceptions with ``-through`` or ``-to``,
                                                    so the bounds between ``clk`` and
                                                    ``pclk`` may be timed too tightly there.
   9   ``scan_en`` in the partition's timing view   The flow writes the partition's views
                                                    with ``scan_en`` held at 0, so they have
                                                    no arc on it. At the top the scan enable
                                                    into the partitions is timed only by
                                                    flat timing.
   ==  ===========================================  =========================================
