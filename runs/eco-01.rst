.. ------------------------------------------------------------------
.. eco-01.rst    Extraction correlation and the ECO stage
.. ------------------------------------------------------------------

==============================================
Run E1: extraction correlation and ECO stage
==============================================

In run G2 two top buffers drove more than their 300 fF limit at slow in
sign-off (``max_cap8585`` 340.1 fF, ``rebuffer6145`` 310.7 fF), while the
flow's own extraction had read them under it, so no stage repaired them.
Run E1 compares the two extractions on one routed layout, sets the flow
from the comparison, and adds the ECO stage ``12_eco`` on the routed
database of both levels.

1. Extraction
=============

The top was rebuilt at commit 408bb63, which gives the G2 layout again
(sign-off slack and electrical: setup +0.956 ns, hold +0.107 ns, the same
two buffers over their limit). The flow's extraction of ``11_final`` was
written as SPEF and compared with the sign-off command's slow-corner SPEF of
the same DEF by ``scripts/compare_parasitics.py``, over the 3,565 nets of
50 fF and more.

.. table:: Sign-off over flow, nets of 50 fF and more, slow corner

   ==========================  ==========  ======  ======
   Flow set-up                 Quantity    Median  Max
   ==========================  ==========  ======  ======
   as in G2                    C           1.115   1.177
   as in G2                    R           2.062   6.511
   vias at the LEF's values    C           1.115   1.177
   vias at the LEF's values    R           1.004   1.080
   ==========================  ==========  ======  ======

Two causes were found. The open flow's wire values, which the platform
script copied, set every via to a tenth of the cut resistance in the
technology LEF (Via1 to Via4 at 2 ohm against 20), and sign-off uses the
LEF's values. ``flow/platform.py`` now writes the wire values with the LEF's
cut resistances, after which the resistance of every large net agrees
within 8% and the median within 0.4%. Sign-off also times the slow corner
with the rules' capacitance raised by 12% (its SPEF's C unit is 1.12 pF),
which the flow's extraction cannot apply, so large nets read up to 18%
more capacitance in sign-off. The ECO stage therefore holds loads 20% under
their limits and slews 25% under theirs.

.. table:: Largest nets, flow with the LEF's vias against sign-off

   ==========  ========  ===========  ========  ===========
   Net         C flow    C sign-off   R flow    R sign-off
   ==========  ========  ===========  ========  ===========
   net12038    510.7 fF  568.2 fF     3926 ohm  3950 ohm
   net12011    510.3 fF  557.7 fF     1874 ohm  1888 ohm
   net2196     479.8 fF  535.6 fF     3145 ohm  3157 ohm
   net4449     471.4 fF  521.2 fF     1811 ohm  1825 ohm
   net471      460.1 fF  518.9 fF     1514 ohm  1522 ohm
   ==========  ========  ===========  ========  ===========

2. ECO stage
============

``flow/common/12_eco.tcl`` reads the final database of a level at both
corners, extracts it, and writes the electrical and timing reports before
any change. It removes the fillers, repairs slew, capacitance and fanout
with the margins above, repairs setup and hold at both corners, legalizes
only the new and resized cells (every other cell is locked meanwhile),
removes the wires of every net whose pins changed, and routes them again
globally and in detail. It then fills the rows, checks supplies, placement,
antennas, wiring and the router's rules, and writes the database, DEF,
netlist and SPEF as ``12_eco``. The GDS, the partition's views and the
sign-off runs are all taken from it, so ``make signoff`` rebuilds it.

On the G2 layout of the top the stage resized 11 cells and added 6 load
buffers, and the hold repair padded 386 endpoints that met hold narrowly,
mostly ADC paths into the partitions. The router ended with no violation,
no antenna fault and no wiring fault.

.. table:: Top, sign-off slack and electrical checks on the same layout

   ==========================  =============  ===========
   Figure                      11_final (G2)  12_eco
   ==========================  =============  ===========
   setup slack (ns)            +0.956         +0.999
   hold slack (ns)             +0.107         +0.136
   capacitance, slow           2 pins over    pass
   capacitance, typical        1 pin over     pass
   electrical items passed     15 of 19       20 of 20
   ==========================  =============  ===========

With the new via values the partition's flow gave +1.124 ns of setup at
``12_eco`` (the stage report, flow extraction) against +1.461 before, since
long nets now carry their full via resistance. Its ECO resized or added
1,043 cells, 948 of them hold pads, and utilization rose from 51.75% to
52.24%.

3. Not run
==========

The resistance and capacitance were compared per net, not per layer. The
ECO stage was judged by a whole sign-off run only in run G3.
