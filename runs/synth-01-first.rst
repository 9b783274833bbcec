.. ------------------------------------------------------------------
.. synth-01-first.rst    First synthesis of the partition
.. ------------------------------------------------------------------

=========================================
Run S1 and P1: first synthesis, partition
=========================================

The first full-size RTL (commit ``b1d0302``, ``FIT_TAPS`` = 6) was
synthesized at the IHP slow corner with the technology LEF, registers kept
with their names, and no clock gates beyond the wrappers.

.. table:: First counts

   ========  ======  ==========  =========
   Level     Cells   Logic       Registers
   ========  ======  ==========  =========
   wfc_quad  52,394  48,692      8,059
   ========  ======  ==========  =========

That is 2.9 times the estimate of 18,000 and over the size check's ceiling of
36,000 cells. The hierarchical build showed the cause:

- the template fit had 16,100 cells, with both sets of products in parallel
  and each product split into partial products over two stages,
- the channel queues had 10,100 cells, most of them enable multiplexers in
  front of 2,144 register bits,
- each coder decoded its start state from the raw parameters.

A placement of this netlist (P1) on a 1349 x 1867 um outline reached 48.75%
utilization and +1.427 ns of setup slack after repair, so timing was not the
problem.

Fixes that followed (commit ``4d102b8`` and ``c7b13cf``): the fit forms A and
B on one set of multipliers in two cycles, the coder start state is computed
once in the load port, the peak finder keeps one time and the widths, and
synthesis turns register enables into clock gates with a test pin
(``sg13g2_slgcp_1``), which the flow ties to ``scan_en``. Run S2 measured the
result.
