.. ------------------------------------------------------------------
.. power-01.rst    Power of run G7 by part, and the rise from G5
.. ------------------------------------------------------------------

=============================================
Run W1: power of run G7 by part, and G5 to G7
=============================================

The top's sign-off power rose from 76.9 mW in run G5 to 125.2 mW in run G7,
and the partition's from 10.29 to 23.26 mW. Run W1 broke both figures down
by part with ``make power-breakdown`` at commit ``0c342e6``, on the final
databases, the sign-off parasitics and the sign-off activity of G7 (commit
``c872665``). It also measured each of the four partitions in the top's
workload, by the sign-off command's power check on a copy of the
partition's configuration whose bench is the top's, one run for each
instance. The tables are in the integration notes, section 10.

1. The breakdown against sign-off
=================================

The breakdown's session gives every instance the power that sign-off's own
session gave it, compared instance by instance with sign-off's instance
tables of G7, so each total agrees to 0.0001 mW.

.. code-block:: text

   wfc_quad  own cells against sign-off  pass  23.2579 mW against 23.2579 mW
   wfc_top   own cells against sign-off  pass  32.2071 mW against 32.2071 mW
   wfc_top   as sign-off counts the top  pass  125.2388 mW (32.2071 own, 4 x 23.2579) against 125.2388 mW

The four runs in the top's workload gave 9.979, 9.984, 9.984 and 9.968 mW,
each matched by the breakdown to 0.0001 mW. A first session missed the
workload's activity on 319 pins of the partition, all behind the SRAMs'
read data, because the power engine carries no activity across the SRAMs'
clock-to-output arcs. The breakdown now reads copies of the macro views
with those arcs made combinational, and every pin takes the workload's
activity. Its test against broken inputs (``make power-breakdown-bad``)
caught a sign-off figure 1% high, the lost activity of one SRAM and a timer
that cannot start.

2. How the partitions enter the top's figure
============================================

The top's power session read the cells' typical Liberty, both SRAMs' and the
partition's typical timing view, which holds no power data. Its instance
table gives each of ``u_quad0`` to ``u_quad3`` 0 W, and the sign-off
command adds the figure of the partition's own run for each copy:

.. code-block:: text

   power/instances.tsv   u_quad0  wfc_quad  0.0  0.0  0.0  0.0
   report.json, power    power_mw 125.2388, macro_power_mw 93.0959 (4 x 23.2579 and the two output SRAMs)
   report.json, note     each wfc_quad counts with the 23.26 mW of its own run

So 125.24 mW is 32.21 mW of the top's own cells on the top's workload plus
4 x 23.26 mW of the partition on its own workload. The top's workload spends
40,853 of its 45,194 cycles loading calibration words, while the
partition's keeps all four channels busy. On the top's workload alone the
block draws 72.12 mW.

3. From G5 to G7
================

In G5 (commit ``583af01``) the partition's design file named the top's bench
with the instance ``dut.u_quad0``, so its figure of 10.29 mW was ``u_quad0``
in the top's workload, and the top's 76.89 mW counted it four times. From
commit ``1e696ea`` on, the partition has its own bench, and its figure is
that bench's workload. The top's workload is the same command file in both
runs (``tests/cases/workload.cmd`` is unchanged from ``583af01`` to
``c872665``). The change is accounted for below.

.. table:: The top's figure, G5 against G7, mW

   ==============================================  =======  =======  =======
   Term                                            G5       G7       Change
   ==============================================  =======  =======  =======
   top's own cells, top's workload                 35.749   32.207   -3.542
   four partitions, top's workload                 41.145   39.916   -1.229
   four partitions, own workload over the top's    0.000    53.116   +53.116
   wfc_top as sign-off counts it                   76.894   125.239  +48.345
   ==============================================  =======  =======  =======

The top's own cells in G5 are derived, 76.894 mW less 4 x 10.286 mW, by the
counting rule above. Runs G1 and G2 give 35.43 and 35.35 mW the same way.
The partitions' G5 term is four times ``u_quad0``, and the G7 term the sum
of the four instances (four times ``u_quad0`` gives 39.92 mW as well).

Nearly all of the rise, 53.12 mW, is the partition's figure moving from
the top's workload to its own. On the same workload the partitions fell by
1.23 mW and the top's own cells by 3.54 mW between G5 and G7, across the
four-bank event organization, the ninth queue entry and the layout changes.
The record of G7 put the top's rise down to the feature words and headers
that now pass through the SRAMs. The breakdown does not bear that out, since
the two output SRAMs draw 0.064 mW in G7 and the top's own cells fell.

4. What the breakdown shows
===========================

The clock network draws 54% of the partition's figure and 88% of the top's
own cells. Every register of the top's ``clk`` domain is clocked in every
cycle, since the 55 register bits that synthesis gated at the top are all in
the ``pclk`` domain. The largest candidates for a later power job are the clock pins of the
partition slices (6.49 mW), the posted-write entries (5.02 mW) and the
assembler (3.89 mW) on the top's workload, and in each partition the input
stage, which takes the ADC bus in every cycle (1.12 mW on the partition's
workload, 1.93 mW on the top's). No SRAM is enabled in a cycle without a
word, and no channel register runs on the free clock. The integration
notes, section 10.6, list every candidate with its figure.

The power engine weighs the SRAMs' state-dependent clock energy by the
product of the enable duties, as if the enables were independent. With the
wrappers' states, where a read or write implies the enable, a calibration
SRAM draws 2.022 mW on the partition's workload against the engine's
0.817 mW. By that estimate the partition's figure would be 28.08 mW and the
top's about 145.7 mW.

5. Not checked
==============

G5's layouts and activity no longer exist, so the fall of the top's own
cells (3.54 mW) and of the partitions on the top's workload (1.23 mW) could
not be split by part or between design and testbench changes, and G5's
own-cell figure rests on the counting rule, not on a measurement.

The dynamic power is at the typical corner only, with leakage also at slow
on the typical workload's activity, and glitch power is left out, as in
sign-off. Flat cells are shared equally among the first registers or SRAMs
that they feed, a convention of the breakdown (24,006 such cells in the
partition, 18,510 in the top). The input stage and pass-through figures
depend on the testbenches driving new data while their valid is low. The
SRAM estimate was not checked against a simulation that counts edges by
state. The top's own cells at a sustained event rate were not measured, as
the sign-off configurations set no window of the workload for it. The partition's runs in the
top's workload ran the power check alone, with no other check on those
configurations.
