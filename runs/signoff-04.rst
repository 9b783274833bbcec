.. ------------------------------------------------------------------
.. signoff-04.rst    make signoff with four banks and the partition bench
.. ------------------------------------------------------------------

==============================================================
Runs G6 and G7: make signoff with four banks and its own bench
==============================================================

Both runs are whole ``make signoff`` runs, each in a fresh clone with an
empty build folder. They carry the four-bank event organization
(``runs/throughput-02.rst``), the partition's own testbench
(``runs/mutants-04.rst``), hold met at the clock tree and global route
(``runs/hold-01.rst``) and the hand-off views of each corner
(``runs/handoff-02.rst``).

1. Run G6
=========

Run G6 was made at commit ``8654393``. The partition's run failed one item
of its clock check, and was otherwise OPEN on its mutant bar alone:

.. code-block:: text

   FAIL  clocks       9 of 10 items passed, 172 s
         fail port_skew/func/slow_1p08V_125C/clk: 0.52636 ns (at most 0.5),
         g_channel[1].u_peak.peak_value[1]$_DFFE_PN0P_/CLK at 2.216, mean 1.689;
         6 of 1414 port registers over
   SIGNOFF FAIL wfc_quad (not signed off): 27 passed; failed: clocks; open: mutants

The registers of channel 1 came about 0.45 ns after the register mean, where
run G5 had a port skew of 0.142 ns. The clock tree stage taps the four SRAM
clock pins from the tree after it is built, each through a buffer of its
own fed from the nearest tree net that is early enough. In G6 all four taps
took the net of one leaf buffer of size 2, which also fed channel 1's clock
gate. The four tap buffers and their wires of 420 to 590 um slowed that
buffer to 0.47 ns, and the whole gated branch of channel 1 followed:

.. code-block:: text

   clkbuf_0__00160_             sg13g2_buf_8     out 1.2851 in 1.1358
   g_channel\[1\].u_gate.u_cell sg13g2_slgcp_1   out 1.1348 in 0.8255
   clkbuf_leaf_1_clk            sg13g2_buf_2     out 0.8143 in 0.3451
   clkbuf_0_clk                 sg13g2_buf_8     out 0.3276 in 0.1045

The driver of each tapped net now gets the size of a strong buffer (commit
``c872665``). On the same netlist the SRAMs' capture flops then came within
0.04 ns of each other at the clock tree stage, no leaf of the tree stood
more than 0.15 ns after the mean, and sign-off's clock check on the routed
partition passed with a port skew of 0.141 ns.

The top's run was stopped once the cause was known, so that the fix could
go into the next run. Every check that had reported by then passed: lock,
design, size, structure, bench, placement, antenna, grid, crossings,
parasitics, electrical, slack, corners, equiv, coverage, macros, gatesim,
rtl, clocks, exceptions, constrained, power, sdc and routing. Its mutant,
IR drop, LVS and DRC checks had not reported, and the top wrote no figures.
The project's checks were not run.

2. Run G7
=========

Run G7 was made at commit ``c872665`` in a fresh clone. Its layouts are L11
(partition) and R12 (top), its sign-off runs Q13 and T9, and the project's
checks C6. The make run took 94 minutes, the top's DRC 61 of them.

.. code-block:: text

   SIGNOFF OPEN wfc_quad (not signed off): 28 passed; open: mutants
   SIGNOFF OPEN wfc_top (not signed off): 29 passed; open: levels
   scan_shift_quad    verdict      PASS  SCAN SHIFT PASS
   scan_shift_top     verdict      PASS  SCAN SHIFT PASS
   control_x_rtl      verdict      PASS  CONTROL X PASS
   control_x_netlist  verdict      PASS  CONTROL X PASS
   flat_timing        verdict      PASS  FLAT TIMING PASS
   targets            verdict      PASS  TARGETS PASS
   SIGN-OFF SUMMARY OPEN

The partition is OPEN on its mutant bar alone, 25 of 30 against 26 with the
same five survivors as run M5, and the top on its levels check, which
follows the partition's verdict. The top's goals check passed on the
workload's 110.08 cycles per event at 2.02:1, so the event rate item is
closed. Every other check of both levels passed, DRC and LVS included. The
stricter antenna deck found no marker on either GDS (run A2).

.. code-block:: text

   PASS  wfc_quad  31 rules, 0 markers, 0 up to 220, 0 over it or without a ratio
   PASS  wfc_top   31 rules, 0 markers, 0 up to 220, 0 over it or without a ratio

.. table:: Figures of run G7 against run G5

   =====================================  ==============  ==============  ==============  ==============
   Figure                                 Q11 (G5)        Q13 (G7)        T7 (G5)         T9 (G7)
   =====================================  ==============  ==============  ==============  ==============
   Setup slack, slow, func                +1.348 ns       +0.956 ns       +1.043 ns       +0.593 ns
   Hold slack, fast                       +0.133 ns       +0.112 ns       +0.147 ns       +0.108 ns
   Port skew, slow                        0.142 ns        0.141 ns        -               0.144 ns
   Cells (size check)                     24,818          25,493          18,865          17,154
   Static IR drop, worst rail             0.061%          0.078%          0.126%          0.077%
   DRC, LVS                               clean           clean           clean           clean
   Power, own workload, typical           10.29 mW        23.26 mW        76.9 mW         125.2 mW
   Mutants caught, all                    25 of 30        25 of 30        29 of 30        29 of 30
   Mutants caught, control                20 of 20        20 of 20        17 of 20        17 of 20
   Event spacing, workload                130.56          -               130.56          110.08
   =====================================  ==============  ==============  ==============  ==============

The partition's power now comes from its own testbench's workload run, in
which all four channels carry back-to-back events, where G5 took it from
the top's bench. The top's power rose with the feature words and headers
that now pass through the SRAMs. Neither figure has a limit.

The project's checks give the figures below.

.. table:: Project checks of run G7 (C6)

   ===================================  ==============================================
   Check                                Result
   ===================================  ==============================================
   Partition utilization, routed        53.55% (50 to 54)
   Channels between partitions          29.76 um each (at most 30)
   Outline                              4788.96 x 1950.48 um, 2.455:1
   IR drop, both levels                 0.134% VDD, 0.153% VSS (at most 3%)
   Flat timing, func                    setup +0.538 ns at slow, hold +0.057 ns at fast
   Scan shift                           every chain of both levels, exact length
   Control outputs after reset          no unknown value, RTL and netlist
   ===================================  ==============================================

The partition's utilization rose from 52.24% to 53.55% with the ninth entry
of each channel queue (run M5) and the deepest-queue choice, inside the
fixed outline.
