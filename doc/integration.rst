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

The design is not signed off (section 12). Figures marked "flow build"
come from the flow build of commit ``ee61fb1``, whose final reports
give the figures of layouts L6 and R7, and from the hand-off views
written from it. Figures of
the sign-off command come from run G2 (commit ``1ae54e1``), whose runs are
Q8 (partition), T4 (top) and C4 (project checks), as recorded in
``runs/signoff-02.rst``.

2. Outline and pins
===================

2.1 Outline
-----------

The block is a rectangle, long side east-west, with its origin at the
south-west corner. The partitions stand in a row along the south edge, the
output banks at the north edge and the east strip beside the row. The
outlines below are those of the LEF views (flow build).

.. table:: Outlines

   =========  ===================  =========================================
   Level      Width x height (um)  Core inside the outline
   =========  ===================  =========================================
   wfc_top    4788.96 x 1950.48    2.40 um in from west and east, 3.78 um in
                                   from south and north
   wfc_quad   1123.68 x 1553.58    the same margins
   =========  ===================  =========================================

The macros of the top are placed as below (lower-left corners, orientation
N).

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
the pins by group, from the flow's pin scripts and the LEF view (flow
build).

.. table:: wfc_top pins

   ===============================  =====  ==============  ====================  ==========
   Ports                            Edge   Layers          Span (um)             Min. pitch
   ===============================  =====  ==============  ====================  ==========
   adc_sample, adc_cell, adc_valid  south  Metal2, Metal4  x 262.56 to 4379.52   0.48 um
   trig_in_data, trig_in_valid      south  Metal2, Metal4  x 1144.80 to 3458.88  0.48 um
   trig_out_data, trig_out_valid    north  Metal2, Metal4  x 1140.48 to 3455.04  0.48 um
   every other port                 east   Metal3, Metal5  y 1576.68 to 1754.76  0.84 um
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
ports. ``clk`` is on Metal3 at y = 1672.44 um and ``pclk`` on Metal3 at
y = 1675.80 um. Four east pins lie outside the span of the table, at the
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
the LEF view (flow build).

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

.. table:: Static IR drop, run G2

   =============================  ===========  ===========  =======
   Level                          VDD          VSS          Share
   =============================  ===========  ===========  =======
   wfc_quad (run Q8)              0.068%       0.063%       2%
   wfc_top (run T4)               0.095%       0.086%       1%
   Sum (run C4)                   0.163%       0.148%       3%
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
figures count from its own clock pin (flow build).

.. table:: Clock insertion delay and register arrival (ns)

   ============  ======  ==============  ======================  ==================  =========
   Clock         Corner  Tree paths      Register arrival, mean  Earliest to latest  Registers
   ============  ======  ==============  ======================  ==================  =========
   top clk       slow    0.910 to 2.645  2.656                   2.565 to 2.777      5,163
   top clk       typ     0.613 to 1.766  1.778                   1.711 to 1.854      5,163
   top clk       fast    0.439 to 1.264  1.269                   1.216 to 1.327      5,163
   top pclk      slow    0.759 to 0.801  0.829                   0.821 to 0.841      115
   top pclk      typ     0.482 to 0.511  0.529                   0.522 to 0.536      115
   top pclk      fast    0.328 to 0.349  0.362                   0.358 to 0.367      115
   wfc_quad clk  slow    0.321 to 1.496  1.445                   1.343 to 1.571      5,440
   wfc_quad clk  typ     0.223 to 0.961  0.936                   0.866 to 1.010      5,440
   wfc_quad clk  fast    0.167 to 0.666  0.643                   0.595 to 0.699      5,440
   ============  ======  ==============  ======================  ==================  =========

Every port budget counts from the mean clock arrival at the block's
registers, as in the interface specification. The hand-off SDC names the
register whose arrival lies nearest that mean at every corner as the
reference pin of each budget. Those registers are given below.

.. table:: Reference registers of the hand-off SDC (flow build)

   ========  =====  =========================================  ========================
   Level     Clock  Register clock pin                         Arrival slow, typ, fast
   ========  =====  =========================================  ========================
   wfc_top   clk    ``u_asm.feature[0][783]$_DFFE_PP_/CLK``    2.559, 1.693, 1.193 ns
   wfc_top   pclk   ``u_apb.cross_cell[13]$_DFFE_PP_/CLK``     0.919, 0.583, 0.391 ns
   wfc_quad  clk    ``u_qout.entry[818]$_DFFE_PP_/CLK``        1.549, 0.991, 0.668 ns
   ========  =====  =========================================  ========================

The chip's clock tree must therefore reach the block's ``clk`` pin earlier
than its own registers that face the block's ports, by the block's mean
register arrival at each corner (2.656 ns at slow), so that both sides of
every port path are clocked alike. The same holds for ``pclk``. The
constraints allow 0.29 ns of setup and 0.05 ns of hold uncertainty for the
skew and jitter left between the two trees. Each clock pin is driven in the
constraints by an ``sg13g2_buf_4``, and the chip's driver must be at least
as strong. The top's timing views give a shortest ``clk`` period of 8.19 ns
at slow.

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
hold in both modes. The worst slack of each group, read back from the
hand-off views (``make handoff-check``, flow build, the worst of the three
corners with the flow's extraction), is given beside it, in mode ``func``
unless the row names ``shift``.

.. table:: Port budgets and slack as delivered

   ===========================================  =========  ==========  ===========  ===========  ==========
   Ports                                        Clock      Input (ns)  Output (ns)  Worst setup  Worst hold
   ===========================================  =========  ==========  ===========  ===========  ==========
   adc_sample, adc_cell, adc_valid              clk        4.4         -            +3.216 ns    +0.136 ns
   evt_start, evt_roi_start, evt_roi_len        clk        3.9         -            +3.377 ns    +0.293 ns
   evt_ready                                    clk        -           3.9          +3.328 ns    +0.510 ns
   m_axis_tready                                clk        3.9         -            +1.651 ns    +0.323 ns
   m_axis_tdata, m_axis_tvalid, m_axis_tlast    clk        -           3.9          +4.520 ns    +0.098 ns
   trig_in_data, trig_in_valid                  clk        5.3         -            +1.131 ns    +0.456 ns
   trig_out_data, trig_out_valid                clk        -           5.3          +3.099 ns    +0.057 ns
   apb_psel, apb_pwrite, apb_paddr, apb_pwdata  pclk       16.0        -            +17.165 ns   +0.166 ns
   apb_prdata, apb_pready, apb_pslverr          pclk       -           16.0         +22.487 ns   +0.174 ns
   scan_in, scan_out, mode func                 clk, pclk  2.0         2.0          +1.800 ns    +0.108 ns
   scan_in, scan_out, mode shift                clk, pclk  10.0        10.0         +24.090 ns   +0.108 ns
   rst_n, presetn                               none       9.71 bound  -            +9.080 ns    -
   ===========================================  =========  ==========  ===========  ===========  ==========

Every input is driven by an ``sg13g2_buf_4`` and every output sees 10 fF in
the constraints. ``scan_in[18]`` and ``scan_out[18]`` belong to ``pclk``,
the other scan bits to ``clk``. ``apb_penable`` is read by nothing, since
the APB block follows the transfer from ``apb_psel`` (APB3 makes the access
phase the cycle after setup), so it has no timing.

7. Scan and test
================

The block has 19 scan chains, each shifting on one clock. The chain
lengths below are from the layout's chain reports (flow build).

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
The scan shift of every chain through the final netlists passed in run C4.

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

The flow inserted antenna diodes (``sg13g2_antennanp``) where routing
needed them, 11 in each partition and 1,317 in the top, and its final
antenna check found no violation at either level (flow build). Every
signal pin of the LEF views carries its partial metal area, gate area and
maximum ratios, so that the chip's router can judge the wire that it adds
at each pin. In run G1 the kit's antenna deck, run on the top's GDS in a
stricter form that counts no diode reached only through a higher metal,
gave no marker.

10. Power at the workload
=========================

The sign-off command measured the power below on the final netlists with
extracted parasitics, at the typical corner, while the testbench's
workload ran at 9.71 ns. The top's figure counts each partition at its own
run's figure.

.. table:: Power, run G2

   ========  ===========  =======
   Level     Power        Run
   ========  ===========  =======
   wfc_quad  9.97 mW      Q8
   wfc_top   75.2 mW      T4
   ========  ===========  =======

11. Hand-off views
==================

``make handoff`` writes the views of both levels into ``build/handoff/``
from the final databases and the committed files. The stage handed off is
``HANDOFF_STAGE`` (``11_final`` until an ECO stage exists), and
``HANDOFF_RUN`` must name the sign-off run of the views, which the
manifest (``manifest.txt``, with each file's size and SHA-256 and the
commit) records. ``make handoff-check`` reads each level's views back in
one timing session for each mode, with all three corners, and
``make handoff-check-bad`` runs that check on broken copies of the
partition's views and the SDC writer on broken copies of its constraints. The views and the checks that were run on them are
listed below, for ``NAME`` ``wfc_top`` or ``wfc_quad``.

.. table:: Views of each level

   ========================  ===============================  ====================================
   File                      Content                          Checked with
   ========================  ===============================  ====================================
   NAME.gds                  merged layout, SRAMs and, for    DRC and LVS by the sign-off command
                             the top, the partitions          in run G2, not on the flow build
   NAME.lef                  abstract: outline, pins as       the partition's by the top's layout
                             placed, obstructions cut to the  and sign-off; the top's read once by
                             outline, supply pins             the layout tool
   NAME_CORNER.lib           timing view at slow, typ and     ``make handoff-check``: every port
                             fast, with extracted wires       present at each corner, with arcs
   NAME_CORNER.latency       register clock arrival beside    none beyond its writing
                             each view
   NAME_physical.v           final netlist with fillers and   ``make handoff-check`` timing session
                             antenna diodes
   NAME.v                    final netlist without            none beyond its writing
                             physical-only cells
   NAME_CORNER.spef          extracted parasitics, one per    ``make handoff-check``: every driven
                             corner                           net annotated
   NAME_MODE.sdc             stand-alone constraints of       ``make handoff-check``: nothing
                             ``func`` and ``shift``           unmatched, every endpoint timed
                                                              but four (section 12)
   NAME_srams.txt            SRAM macros and their views      none
   ========================  ===============================  ====================================

The project's SDC files source a file of procedures from the sign-off
command's installation, which finds the reference registers of the port
budgets. The hand-off copies are written by ``flow/handoff/sdc.tcl``, which
reads the project's SDC on the final layout at all three corners, takes the
registers that it chose, and writes a copy with the mode fixed, that file
left out, the clocks propagated and each reference register named by its
clock pin. The script fails when the copy would name other registers than
the project's SDC took.

The partition's LEF, Liberty, latency and SPEF files are the flow's own,
the views that the top was laid out and signed off against, and
``make handoff`` refuses a view older than the database handed off. The
top's timing views are written from its final database with its func
constraints, without the case analysis on ``scan_en`` and ``scan_mode``,
so that the chip keeps the arcs of its scan and reset-bypass pins. Each
corner's view is written in a session of its own, with the extracted
wires read back. ``build/handoff/sky130/`` holds the sky130 reference
synthesis (netlist, timing report at ss, 1.60 V, 100 C and 80 MHz, area and
cell counts, and the unmapped-cell count). It is an estimate, because the
sky130 SRAMs have typical timing only (``runs/sky130-reference.rst``).

12. Open items
==============

The items below are open at the flow build of commit ``ee61fb1``.

.. table:: Open items

   ==  ===========================================  =========================================
   #   Item                                         State
   ==  ===========================================  =========================================
   1   Sign-off of both levels                      Run G2 gave OPEN for the partition (its
                                                    mutant bar) and FAIL for the top (two
                                                    buffers over 300 fF), and the ECO stage
                                                    that would mend the top is not written.
                                                    The flow build has no sign-off run.
   2   Reset paths into the partitions in mode      The read-back check fails at the top:
       ``shift``                                    with the partitions read by their timing
                                                    views, the paths from ``rst_n`` to the
                                                    four partitions' ``rst_n`` pins are
                                                    unconstrained. The project's own SDC
                                                    gives the same. Flat timing times them
                                                    inside the partitions.
   3   Static IR drop with the chip's feed points   Not measured (section 3.2).
   4   Corners of the hand-off parasitics           The flow's extraction has one set of
                                                    rules, so the SPEF files of the three
                                                    corners hold the same wires. Sign-off
                                                    extracts with maximum RC at slow and
                                                    minimum RC at fast.
   5   Crossings in the timing views                The writer of the views leaves out
                                                    exceptions with ``-through`` or ``-to``,
                                                    so the bounds between ``clk`` and
                                                    ``pclk`` may be timed too tightly there.
   6   ``scan_en`` in the partition's timing view   The flow writes the partition's views
                                                    with ``scan_en`` held at 0, so they have
                                                    no arc on it. At the top the scan enable
                                                    into the partitions is timed only by
                                                    flat timing.
   7   Partition views after an ECO                 The partition's views are written from
                                                    ``11_final`` only. An ECO stage of the
                                                    partition must write them from its own
                                                    database, or ``make handoff`` stops.
   ==  ===========================================  =========================================
