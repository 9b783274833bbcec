.. ------------------------------------------------------------------
.. handoff-01.rst    Hand-off views of run G5 read back
.. ------------------------------------------------------------------

==========================================
Run H1: hand-off views of run G5 read back
==========================================

``make handoff`` wrote the views of both levels from the ``12_eco``
databases of run G5 into ``build/handoff/`` (37 files, 476 MB, listed with
their sizes and SHA-256 in ``manifest.txt``, which names run G5). It took
about 100 s with two threads, the sky130 reference synthesis included.
``make handoff-check`` then read each level's netlist, Liberty, SPEF and
stand-alone SDC back in one timing session a mode, with all three corners,
and ``make handoff-check-bad`` saw the check fail on broken copies.

1. Constraints and endpoints
============================

Both modes of both levels read back with no constraint that matches
nothing, no error, every driven net annotated, every port in the Liberty
views of the three corners, and no unconstrained endpoint. Two kinds of
endpoint are reported by name instead. ``apb_penable`` is read by nothing,
since the APB block takes a transfer in its setup cycle. In mode ``shift``
the reset pins of the four partitions are bounded only by the maximum
delay from ``rst_n``, through the scan reset bypass. The timer's setup
check lists such an endpoint as unconstrained, because no clocked check
reaches it, so the read-back check reports the bounded path instead:

.. code-block:: text

   shift endpoints   pass   check_setup clean, unread inputs allowed: apb_penable,
                            bounded by a maximum delay only: u_quad0/rst_n u_quad1/rst_n
                            u_quad2/rst_n u_quad3/rst_n

A first form of this run, on the layout before run G3, had given those
four pins as unconstrained, and a shift-mode input delay on the resets was
tried in their place. The sign-off constraint checks rejected it (an
asynchronous input needs a maximum delay, not a clock), so the constraints
kept the bound and the check learned to report it.

2. Slacks against sign-off
==========================

The slacks below are the worst of each corner in mode ``func``, from the
read-back and from the sign-off runs Q11 and T7 of the same layouts.

.. table:: Worst slacks, read-back against sign-off (ns)

   ========  ======  ==============  ==============  ==============  ==============
   Level     Corner  Setup, views    Setup, signoff  Hold, views     Hold, signoff
   ========  ======  ==============  ==============  ==============  ==============
   wfc_quad  slow    +1.124          +1.348          +0.386          +0.399
   wfc_quad  typ     +2.768          +2.806          +0.226          +0.241
   wfc_quad  fast    +3.141          +3.193          +0.129          +0.133
   wfc_top   slow    +1.076          +1.043          +0.092          +0.340
   wfc_top   typ     +2.186          +2.256          -0.032          +0.160
   wfc_top   fast    +2.787          +2.984          -0.102          +0.147
   ========  ======  ==============  ==============  ==============  ==============

The slacks do not agree within a few picoseconds, for two reasons. The
hand-off SPEF of each corner is the flow's one extraction, while sign-off
extracts with the rules' maximum RC at slow and minimum RC at fast. And the
hand-off SDC names one reference register for each clock, the one that the
project's constraints take, for every corner, while sign-off reads the
constraints in a session of each corner. The read-back's partition setup
at slow equals the flow's own final report (+1.124 ns), so the first cause
gives most of the partition's 0.22 ns.

At the top, the hold of ``trig_out_data[31]`` reads -0.102 ns at fast and
that of ``trig_out_data[0]`` -0.032 ns at typical. The pass-through's
second stage sits at the north edge, where the tree reaches its registers
0.24 ns before the mean at fast, and its output budget has a minimum output
delay of 0. The reference register's arrival in that check is 1.766 ns
against a mean of 1.658 ns, so the same path reads about +0.006 ns against
the mean, and sign-off, at its own extraction and reference, passed every
hold check. Both misses are listed in the integration notes, since a chip
team that times the block with the hand-off SDC alone will see them.

3. Not checked
==============

The logic netlist without physical cells, the latency files and the SRAM
lists were not read back by any tool. The top's LEF was read once by the
layout tool. The GDS handed off is the one that sign-off judged in run G5.
