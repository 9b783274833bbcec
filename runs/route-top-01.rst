.. ------------------------------------------------------------------
.. route-top-01.rst    Top from placement to GDS on the routed partition
.. ------------------------------------------------------------------

=========================================================
Runs R1 and R2: the top through routing and the GDS merge
=========================================================

The top was taken from the floorplan to a merged GDS with the stage
scripts 1 to 11, on the abstract and the three timing views that the
routed partition wrote. Earlier attempts, on the partition's previous
views, stopped at global routing, so no top was finished on those.

1. Changes to the top's layout
==============================

The pass-through bus now lies wholly in its channels. Each channel,
with the column above it, is an exclusive region whose group holds only
the cells of the bus. Stage one sits at the south mouth and stage two at
the north end, each flop with its port buffer, and three rows of
``sg13g2_buf_4`` repeaters cut the 1.7 mm between the stages into
segments of about 440 um. The repeaters and the segments behind them are
held, because repair had cut the segments again with buffers that only
fit outside the channel. The reset of ``stage1_valid`` follows the bus
down its channel through four buffers. Before that change, the reset
reached the south mouth round the partitions through 70 buffers and
missed recovery by 6.9 ns at detailed placement. The group is filled
behind the placer, which stops with an internal error on a group of
fixed cells. After the clock tree, the hold cells of the bus and of the
scan hops between its flops join the groups again before legalization.

The ADC and pass-through ports get their buffers in the floorplan, and
repair buffers the other ports. The ADC buffers stand in the south strip
above their pins, spread over its rows where pins lie one track apart. An ``sg13g2_antennanp`` stands beside each partition
input pin and each gate that a partition drives (1,264 cells) before
global routing.

The clock tree meets each partition clock pin early by the clock tree
path of the partition's view, and the bank clock gates leave the tree
before it is built and are tapped from it afterwards through a buffer
each. The table below gives the arrivals at the slow corner, from the
report of stage 7.

.. table:: Bank clock taps in R2 (ns, slow corner, placement wires)

   ====================  =================  =====  ==========  =============
   Bank                  Tapped net         Tap    SRAM clock  Capture flops
   ====================  =================  =====  ==========  =============
   u_obuf.u_bank0.u_mem  clknet_leaf_3_clk  1.210  1.555       2.191
   u_obuf.u_bank1.u_mem  clknet_2_1_0_clk   0.847  1.367       2.685
   ====================  =================  =====  ==========  =============

The partition's view gives a clock tree path of 0.30 to 1.52 ns at the
slow corner and 0.13 to 0.71 ns at the fast one, over its table of clock
slews.

2. Global routing
=================

With the plan's north band of 110 um, global routing ended with 29,000
tracks of overflow, nearly all of it east-west in the strip between the
partitions and the banks above ``u_quad2`` and ``u_quad3``. Every bus of
the top passes through that strip: the slices of the western partitions
to the assembler, the load and event buses, and both banks' ports. Lower
layer adjustments (0.15 on every layer) left 19,700 tracks. A strip of
170 um, which makes the die 4788.96 by 1950.48 um (2.46:1), routed, and
the global-route adjustments are 0.30 on Metal2 and Metal3 and 0.15
above. The router still reports 72 gcell edges short of free tracks,
the tightest at the south mouth of the eastern channel (164%), where
the bus, its scan hops and the clock of stage one meet.

The detailed router found no access to 142 north pins of each partition
(DRT-0073). The partition's abstract draws its obstructions to
1553.98 um, 0.4 um past its outline of 1553.58 um, over the ends of
those pins. The top now reads a run-time copy whose obstructions stop
at the outline, and sign-off is given the same copy. With it the route
closed.

3. Results
==========

A first complete run met timing but left three pins over their load
limit at sign-off's extraction (``u_obuf.u_bank0.u_mem/A_DOUT[62]`` with
73.7 fF against 64, and a repair buffer with 329 fF against 300). The
top therefore repairs loads once more before global routing, with
margins of 20% on capacitance and 10% on slew. The run with these
margins, R1, went to sign-off, which showed two faults of the flow. The
bank clock taps gave a buffer and its net the same name, which the
netlist reader refuses, and the repair step put a second buffer, named
with brackets, ahead of each held ADC and pass-through input buffer,
which left 930 nets without parasitics. R2 names the tap nets apart and
leaves the input buffers free. The figures below come from the stage
reports, at the slow corner for setup and the worse corner for hold, on
placement wires up to stage 7, global routes at stage 8 and extracted
wires from stage 9.

.. table:: Top stages, R1 and R2

   ==============  ===  =========  ===========  ======  ======  ======  ===============
   Stage           Run  Instances  Utilization  WNS     TNS     Hold    Routing
   ==============  ===  =========  ===========  ======  ======  ======  ===============
   4 place         R1   26,524     26.0%        -0.350  -0.508  -       -
   7 clock tree    R1   28,714     27.2%        +1.840  0       +0.100  -
   8 global route  R1   30,341     27.8%        +1.393  0       +0.101  86 edges short
   11 final        R1   141,948    27.8%        +1.419  0       +0.082  0 violations
   4 place         R2   26,473     26.0%        -0.387  -2.705  -       -
   7 clock tree    R2   28,339     27.2%        +0.985  0       +0.100  -
   8 global route  R2   30,235     27.8%        +0.638  0       +0.113  22 edges short
   11 final        R2   141,710    27.8%        +0.590  0       +0.096  0 violations
   ==============  ===  =========  ===========  ======  ======  ======  ===============

Utilization here is the cell area over the core less the partitions and
banks. Stage 11 counts the fillers among its instances. Each global
route left gcell edges with more wires than free tracks (R2: 11,217
tracks over the adjusted capacity, the tightest at the south mouth of
the eastern channel), and the detailed router closed them. Both final
databases have no router or antenna violation and no wiring fault, and
4.9 m of global route. Sign-off's electrical, slack and clocks checks
passed on R1 in a partial run. R2 has not been through sign-off.

The project's floorplan check fails on both layouts with 489 cells in
the channels, because it still admits only the stage flops there. The
outline of the plan's floorplan section (110 um band, 1890 um die) no
longer matches the layout.

Not run: flat timing across the partition boundary and the stricter
antenna deck on the GDS. Sign-off has a record of its own.

Run R3
======

The committed flow of commit ``b8ed612`` rebuilt the top by
``make flow-top-route``, from synthesis (the top RTL had changed only in its
assertions) on the partition's routed views and GDS. It reached the final
stage with the flow's own slacks of +1.287 ns setup and +0.088 ns hold, 27.4%
utilization, no router or antenna violation, and 139,997 instances with the
fillers. This is the layout of the top's whole sign-off run that followed.
