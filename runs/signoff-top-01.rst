.. ------------------------------------------------------------------
.. signoff-top-01.rst    First whole sign-off run of the top
.. ------------------------------------------------------------------

=====================================
Run T1: whole sign-off of the top, R1
=====================================

The whole sign-off ran on layout R1 of the top (``runs/route-top-01``),
with ``signoff run signoff/wfc_top.toml -j 6 --out build/signoff/wfc_top``,
after the partition's own whole run. R1 was built on the partition views
and GDS that the routed partition had written before that run. The
partition's database, views and GDS were written again while T1 ran, so
T1 judged the partition's newer GDS beside a top merged with the older
one.

1. Verdict
==========

The report's lines below are those of the checks that did not pass.

.. code-block:: text

   ERROR rtl          0 of 1 items passed, 13 s
           error run: yosys exited with 1: layout/final.v:80751: ERROR: Cannot add
           cell `\bank_clock_tap_0' because a signal with the same name was already created
   ERROR structure, equiv, crossings, power, ir: the same
   ERROR gatesim      10 of 11 items passed, 592 s
           error final/build: the same
   FAIL  parasitics   0 of 3 items passed, 230 s
           fail slow_1p08V_125C: 930 of 30148 loaded nets have no or partial
           parasitics (unrouted or open?): adc_cell[0], adc_cell[100], ...
   ERROR lvs          11 of 12 items passed, 1251 s
           error inside/wfc_quad: nothing shows that this macro is clean

Timing passed in both modes at every corner (slack 45 of 45 items; a
partial run on the same layout read setup +0.867 ns and hold +0.102 ns),
as did clocks, electrical, sdc, constrained, exceptions, corners,
placement, macros, grid, antenna and routing, with lock, design, size,
bench and coverage. When this record was written, drc was still in the
kit's deck with its extra rules, after 35 minutes on the 9.3 mm2 die,
and mutants had not reported, so their outcome and the verdict are not
given here.

2. Diagnosis
============

Six checks stopped at the netlist reader. The bank clock tap of stage 7
gave its buffer and the new net the same name (``bank_clock_tap_0``),
which a Verilog netlist cannot hold. The tap net is now named
``bank_clock_N``, and the netlist of R2 has no name that is both a net
and an instance.

The parasitics check found no annotation on 930 nets, exactly the two
nets around each of the 465 ADC and pass-through input ports. The
repair stage puts a second buffer ahead of every input buffer that is
held (``dont_touch``), and names it after the port, brackets and all
(``\adc_cell[0]_input8513``). Sign-off's timer does not match those
names with the SPEF, so both nets of each such buffer count as
unannotated. The floorplan of R2 holds only the output buffers and the
repeaters, and the netlist of R2 has no such buffer.

The lvs check finds no clean run for the partition's GDS, because that
file was written again after the partition's run, during T1. It needs a
partition run on the final partition GDS, and a top merged with it.

3. Not checked
==============

T1 was not repeated on R2, so the fixes above are unproven by sign-off.
The drc and mutants checks of T1 had not ended, and the levels check
cannot pass while the partition's own run fails. Flat timing across the
partition boundary is not part of the run.

Run T2: whole sign-off of the top, R3
=====================================

The flow of commit ``b8ed612`` rebuilt the top (R3), with the fixes of R2,
on the partition's routed views and GDS. After the partition's whole run Q6
had ended, the top's whole run started with ten jobs and ``--record``.

.. code-block:: text

   PASS  slack        45 of 45 items passed, 192 s
   PASS  clocks       16 of 16 items passed, 471 s
   PASS  routing      6 of 6 items passed, 726 s
   PASS  mutants      2 of 2 items passed, 1439 s
   FAIL  structure    3 of 7 items passed, 23 s
           fail loop: 97 combinational loops ... (hold12685, trig_out_data_65_port_buffer), ...
           fail unread_input: ... apb_penable
           fail drivers: 97 nets with drivers that can fight ...: trig_out_data[0], ...
   FAIL  electrical   16 of 19 items passed, 188 s
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst _16427_/Y 303.6 fF (at most 300)
           fail port_buffers: 1 ports meet logic with no buffer or pad between: presetn
   FAIL  equiv        5 of 8 items passed, 198 s
           fail outputs: 97 of 198 outputs differ from the synthesised netlist: trig_out_valid, ...
   FAIL  rtl          5 of 8 items passed, 340 s
           fail outputs: 97 of 198 outputs differ from the RTL: trig_out_valid, ...
   OPEN  power, ir    the workload fails on the final netlist at trig_out_data
   FAIL  lvs          11 of 12 items passed, 1871 s (only a stale pending row)

Lock, design, size, bench, coverage, placement, grid, antenna, corners,
macros, exceptions, constrained and sdc passed as well. The other failures
named only pending rows of T1 under which nothing failed any more
(crossings, parasitics, lvs).

Diagnosis. Every output fault comes from one naming fault of the top's port
buffers. Each output's buffer took a new net for the port and left the old
net, still named after the port, on the flop's side. The netlist that the
sign-off command writes from the DEF joined that net to the port again, so
each ``trig_out`` bit had two drivers and a loop through its hold cell, and
the outputs, the equivalence and the workload on the final netlist failed.
The flow now keeps the port's own net on the port and moves the cells to a
new net (commit ``a99905b``). ``apb_penable`` is allowed as unread with its
reason, since the APB block follows the transfer from ``apb_psel``.

The fixed flow built layout R4 (setup +0.936 ns, hold +0.097 ns by the
flow's own extraction, no router violation). A run of structure, equiv,
rtl, electrical and parasitics alone on R4 passed all five (7 of 7, 6 of 6,
6 of 6, 19 of 19, 3 of 3), which also clears the capacitance and the
``presetn`` buffer. The misses of T2 stand in ``signoff/pending`` until a
whole run on R4.
