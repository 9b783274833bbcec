.. ------------------------------------------------------------------
.. sky130-reference.rst    sky130 reference synthesis at 80 MHz
.. ------------------------------------------------------------------

==================================
Run R1: sky130 reference synthesis
==================================

The whole design, ``wfc_top`` with its four partitions built flat, was
synthesized with the sky130 maps for ``sky130_fd_sc_hd`` at the ss corner
(1.60 V, 100 C) against the old part's clock of 80 MHz (12.5 ns), with
``pclk`` at 40 ns. Each calibration memory maps to four
``sky130_sram_1kbyte_1rw1r_8x1024_8`` and each output bank to two
``sky130_sram_2kbyte_1rw1r_32x512_8``, 68 macros in all. Wires are
estimated from the kit's nominal technology LEF, and all clocks are ideal,
since no layout follows. The RTL is that of commit ``4d102b8``, unchanged
at commit ``54c9be2``, where ``make synth-sky130`` made the run in about
one minute on four threads.

The constraints stretch every ``clk`` port budget and the setup
uncertainty of the main part by 12.5 / 9.71, so that the logic outside
each port keeps its share of the cycle. That gives 5.66 ns at the ADC
inputs, 5.02 ns at the event and stream ports, 6.82 ns on the pass-through
bus and 0.37 ns of uncertainty. The APB budgets of 16 ns stay, since
``pclk`` keeps its period, and so do the derates of 5%. The half-cycle
SRAM reads get 0.15 ns of uncertainty on top.

Buffer trees
============

The first build left the buffer trees of 207 nets that drive many register
data and enable pins to layout, as the main synthesis does. With no layout
behind this netlist, its path report then showed -29.3 ns, on the enable of
one partition's channel queues (2,144 register bits). Synthesis now builds
these trees itself. The table below compares the two builds.

.. table:: Builds before and after the buffer trees

   ==============  =======  ===============  ===========  ========
   Build           Cells    Layout estimate  Path report  OpenSTA
   ==============  =======  ===============  ===========  ========
   trees left out  112,232  +0.07 ns         -29.33 ns    -
   trees built     113,661  +0.171 ns        -3.908 ns    +1.30 ns
   ==============  =======  ===============  ===========  ========

Results
=======

The run writes its summary to ``build/synth/sky130/summary.txt``:

.. code-block:: text

   instances in netlist                     113661
   unmapped instances                            0
   registers                                 27027
   SRAM macros                                  68
   area um2                               15401772
   standard-cell area um2                  1254132
   worst slack, layout estimate ns           0.171
   worst slack, path report ns              -3.908
   SRAM read slack ns (estimate)             5.040
   SRAM pins over 0.04 ns                      676

The main figures are listed below. The mapping check reads the written
netlist back and finds every instance among the cells and macros of the
libraries read.

.. table:: Figures of run R1

   ===================================  =====================================
   Figure                               Value
   ===================================  =====================================
   Instances                            113,661, of which 68 SRAM macros
   Unmapped instances                   0
   Registers                            27,027
   Clock gates                          25 (18 in wrappers, 7 inferred)
   Area                                 15.40 mm2, of which 14.15 mm2 SRAM
   Standard-cell area                   1.254 mm2
   Setup slack, layout estimate         +0.171 ns (calibration product)
   Setup slack, OpenSTA, wire-load      +1.30 ns (coder accumulator)
   Setup slack, synthesis path report   -3.908 ns (template-fit divider)
   SRAM read slack (estimate)           +5.04 ns
   SRAM input slack (estimate)          +5.40 ns
   SRAM address slew                    0.68 ns worst, 676 pins over 0.04
   ===================================  =====================================

The clock counts as met by the layout estimate of synthesis, which places
the cells roughly and adds the clock tree and port buffers. The main
synthesis is judged by the same reading, and placement confirmed it there
(run S3 and P2). OpenSTA times the written netlist again with the kit's
wire-load model, and the make target fails on a negative slack in either
reading. The path report of synthesis sizes every wire by fan-out over the
whole die, 92% of which is SRAM. A trial build with the macros' area set
near zero still read -2.48 ns there, so it is kept only as a pessimistic
bound.

SRAM paths
==========

Read data leaves the macros after the falling edge and goes straight into a
flop at the next rising edge. By the typical Liberty it arrives 0.40 to
0.43 ns after the falling edge and is needed 5.47 ns after it, so the
half-cycle reads meet 12.5 ns with about 5.0 ns to spare. OpenSTA gives the
same read paths +5.08 ns (calibration) and +5.07 ns (output banks):

.. code-block:: text

   6.250    6.250   clock clk (fall edge)
   0.402    6.652 v u_obuf.u_bank0.g_half[0].u_mem/dout0[0] (sky130_sram_2kbyte_1rw1r_32x512_8)
  -0.523   11.977   inter-clock uncertainty
  -0.259   11.717   library setup time
            5.066   slack (MET)

A read could thus take about 13 times its typical time before it fails. At
the 3 ns that the kit's behavioural model gives, about 2.5 ns would
remain. The
paths into the macros have +5.40 ns on the address in synthesis, and +7.88
ns (calibration address), +9.57 ns (bank address), +8.00 ns (select and
write enable) and +11.0 ns (write data) in OpenSTA.

These figures are estimates. They rest on the following:

- the macros' Liberty exists only at 1.80 V and 25 C, typical, and no ss
  figure was scaled from it,
- its tables end at a slew of 0.04 ns, while the address pins see 0.28 to
  0.58 ns in OpenSTA (0.68 ns at worst in synthesis), beyond the
  characterized range,
- the clocks are ideal, so the clock gate in front of each bank's macros
  does not delay the launch, and no tree skew is counted beyond the
  uncertainty.

The macros set a slew limit of 0.04 ns on their address and mask pins,
which no cell of the kit meets. All 676 address pins (64 x 10 and 4 x 9)
break it, and the limit is left as a known fault of the macro model. The
mask pins are tied and have no slew.

Checks seen to fail
===================

Two bad inputs were run from copies of the script. With ``wfc_ram_obuf``
left as a black box, the mapping check found its 2 instances unmapped and
the run failed. At a period of 8 ns, the layout estimate read -1.99 ns and
OpenSTA -0.57 ns, and both steps failed.

Not checked
===========

The run does not time hold, nor recovery and removal: the synchronized
resets (5,174 loads on ``clk``) have no buffer tree yet, like the clocks.
Nine nets have a fan-out of 9 or 10 against the limit of 8. Clock trees,
placement, routing and extraction, the fast corner, scan shift and power
were not run. The netlist was neither proved equal to the RTL nor
simulated. Synthesis warned that, from power-up, it may show unknown values
where the RTL has known ones, as it did for the main synthesis of the top.

Run S4 on the RTL after review
==============================

The RTL changes of ``runs/review-02.rst`` (quiet guard, load mode after
reset, bank free at its last read) were synthesized again with
``make synth-sky130``, on the RTL of commit ``54d2eab``, in about one minute
on four threads. The clock is still met by both readings, with less margin
in the layout estimate, on a template-fit divider path.

.. table:: Runs R1 and S4

   ===================================  ===============  ===============
   Figure                               R1 (54c9be2)     S4 (54d2eab)
   ===================================  ===============  ===============
   Instances                            113,661          114,176
   Unmapped instances                   0                0
   Registers                            27,027           27,038
   Setup slack, layout estimate         +0.171 ns        +0.031 ns
   Setup slack, OpenSTA, wire-load      +1.30 ns         +1.16 ns
   Setup slack, synthesis path report   -3.908 ns        -4.333 ns
   SRAM read slack (estimate)           +5.04 ns         +5.04 ns
   SRAM input slack (estimate)          +5.40 ns         +5.54 ns
   ===================================  ===============  ===============

.. code-block:: text

   Path from u_quad3.u_fit.sum_second$_DFF_PP0_/Q to u_quad3.u_fit.remainder[22]$_DFF_P_/D:
   starts at 0.000, arrives at 11.794, is needed at 11.825, slack 0.031
