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
their read-back.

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
figures count from its own clock pin (hand-off views of G5). The delays are
longer than in the earlier builds, because the flow's vias now carry the
cut resistance of the technology LEF, as the sign-off extraction does.

.. table:: Clock insertion delay and register arrival (ns)

   ============  ======  ==============  ======================  ==================  =========
   Clock         Corner  Tree paths      Register arrival, mean  Earliest to latest  Registers
   ============  ======  ==============  ======================  ==================  =========
   top clk       slow    0.951 to 3.359  3.323                   3.138 to 3.527      5,163
   top clk       typ     0.685 to 2.311  2.265                   2.108 to 2.426      5,163
   top clk       fast    0.521 to 1.714  1.658                   1.515 to 1.800      5,163
   top pclk      slow    1.696 to 1.918  1.972                   1.956 to 2.014      115
   top pclk      typ     1.116 to 1.288  1.315                   1.279 to 1.352      115
   top pclk      fast    0.783 to 0.922  0.942                   0.898 to 0.969      115
   wfc_quad clk  slow    0.842 to 2.072  2.039                   1.941 to 2.176      5,440
   wfc_quad clk  typ     0.550 to 1.382  1.337                   1.269 to 1.451      5,440
   wfc_quad clk  fast    0.382 to 0.980  0.930                   0.878 to 1.029      5,440
   ============  ======  ==============  ======================  ==================  =========

Every port budget counts from the mean clock arrival at the block's
registers, as in the interface specification. The hand-off SDC names one
register for each clock as the reference pin of every budget at all three
corners, the register that the project's constraints take. Those registers
are given below, with their arrival and the mean arrival of the level at
slow, typ and fast, as found in the session that wrote the SDC (hand-off
views of G5).

.. table:: Reference registers of the hand-off SDC

   ========  =====  ===========================================  ===================  ===================
   Level     Clock  Register clock pin                           Arrival (ns)         Level mean (ns)
   ========  =====  ===========================================  ===================  ===================
   wfc_top   clk    ``u_slice3.quad_ld_wdata[5]$_DFF_P_/CLK``    3.264, 2.247, 1.664  3.193, 2.169, 1.581
   wfc_top   pclk   ``u_apb.cross_addr[0]$_DFFE_PP_/CLK``        1.922, 1.277, 0.909  1.921, 1.275, 0.907
   wfc_quad  clk    ``u_qout.entry[1588]$_DFFE_PP_/CLK``         1.977, 1.290, 0.893  1.976, 1.290, 0.893
   ========  =====  ===========================================  ===================  ===================

The top's ``clk`` reference is reached 0.07 to 0.08 ns after the mean at
every corner, which costs hold margin at the outputs (section 6).

The chip's clock tree must therefore reach the block's ``clk`` pin earlier
than its own registers that face the block's ports, by the block's mean
register arrival at each corner (3.323 ns at slow), so that both sides of
every port path are clocked alike. The same holds for ``pclk``. The
constraints allow 0.29 ns of setup and 0.05 ns of hold uncertainty for the
skew and jitter left between the two trees. Each clock pin is driven in the
constraints by an ``sg13g2_buf_4``, and the chip's driver must be at least
as strong. The top's timing views give a shortest ``clk`` period of 8.44 ns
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
hand-off views (``make handoff-check``, hand-off views of G5, the worst of
the three corners with the flow's extraction), is given beside it, in mode
``func`` unless the row names ``shift``.

.. table:: Port budgets and slack as delivered

   ===========================================  =========  ==========  ===========  ===========  ==========
   Ports                                        Clock      Input (ns)  Output (ns)  Worst setup  Worst hold
   ===========================================  =========  ==========  ===========  ===========  ==========
   adc_sample, adc_cell, adc_valid              clk        4.4         -            +2.763 ns    +0.300 ns
   evt_start, evt_roi_start, evt_roi_len        clk        3.9         -            +1.358 ns    +0.438 ns
   evt_ready                                    clk        -           3.9          +2.074 ns    +0.958 ns
   m_axis_tready                                clk        3.9         -            +1.076 ns    +0.461 ns
   m_axis_tdata, m_axis_tvalid, m_axis_tlast    clk        -           3.9          +4.435 ns    +0.141 ns
   trig_in_data, trig_in_valid                  clk        5.3         -            +1.089 ns    +0.494 ns
   trig_out_data, trig_out_valid                clk        -           5.3          +2.797 ns    -0.102 ns
   apb_psel, apb_pwrite, apb_paddr, apb_pwdata  pclk       16.0        -            +13.215 ns   +0.182 ns
   apb_prdata, apb_pready, apb_pslverr          pclk       -           16.0         +18.548 ns   +0.938 ns
   scan_in, scan_out, mode func                 clk, pclk  2.0         2.0          +1.588 ns    +0.327 ns
   scan_in, scan_out, mode shift                clk, pclk  10.0        10.0         +23.878 ns   +0.327 ns
   rst_n, presetn                               none       9.71 bound  -            +9.225 ns    -
   ===========================================  =========  ==========  ===========  ===========  ==========

Every input is driven by an ``sg13g2_buf_4`` and every output sees 10 fF in
the constraints. ``scan_in[18]`` and ``scan_out[18]`` belong to ``pclk``,
the other scan bits to ``clk``. ``apb_penable`` is read by nothing, since
the APB block follows the transfer from ``apb_psel`` (APB3 makes the access
phase the cycle after setup), so it has no timing.

The pass-through outputs miss hold in the read-back. ``trig_out_data[31]``
has -0.102 ns at fast and ``trig_out_data[0]`` -0.032 ns at typ, in both
modes, against +0.092 ns at slow. The read-back check only reports port
slacks, so its PASS does not cover these figures, and they are not a pass.
The hand-off SDC takes the top's ``clk`` reference register (section 4) at
every corner, and in the fast path its clock arrives at 1.766 ns, which is
0.108 ns after the mean register arrival of the fast view (1.658 ns). The
hand-off SPEF files are also the flow's single extraction (section 12,
item 7). Taken from the fast mean, the same path would have about
+0.006 ns. The sign-off command times each corner with its own reference
register and its own extraction, and its figures for the top are given in
section 12, item 1.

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
one timing session for each mode, with all three corners, and
``make handoff-check-bad`` runs that check on broken copies of the
partition's views and the SDC writer on broken copies of its constraints. The views and the checks that were run on them are
listed below, for ``NAME`` ``wfc_top`` or ``wfc_quad``.

.. table:: Views of each level

   ========================  ===============================  ====================================
   File                      Content                          Checked with
   ========================  ===============================  ====================================
   NAME.gds                  merged layout, SRAMs and, for    DRC and LVS by the sign-off command,
                             the top, the partitions          clean in runs Q11 and T7 of G5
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
                             ``func`` and ``shift``           unmatched, every endpoint timed,
                                                              the top's ``rst_n`` paths into the
                                                              partitions in ``shift`` bounded by
                                                              a maximum delay only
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
written from its ``12_eco`` database, the views that the top was laid out
and signed off against, and ``make handoff`` refuses a view older than the
database handed off. The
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

The items below are open at run G5 (commit ``583af01``).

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
   5   Hold at the pass-through outputs in the      The read-back of the hand-off views
       hand-off views                               gives -0.102 ns at fast on
                                                    ``trig_out_data[31]`` and -0.032 ns at
                                                    typ on ``trig_out_data[0]``, not a
                                                    pass. The hand-off SDC takes one
                                                    reference register for all corners,
                                                    whose fast arrival lies 0.108 ns after
                                                    the fast mean, with the flow's single
                                                    extraction (item 7). Against the fast
                                                    mean the slack is about +0.006 ns.
                                                    Sign-off judges each corner with its
                                                    own reference and extraction.
   6   Static IR drop with the chip's feed points   Not measured (section 3.2).
   7   Corners of the hand-off parasitics           The flow's extraction has one set of
                                                    rules, so the SPEF files of the three
                                                    corners hold the same wires. Sign-off
                                                    extracts with maximum RC at slow and
                                                    minimum RC at fast.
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
