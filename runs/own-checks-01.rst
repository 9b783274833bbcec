.. ------------------------------------------------------------------
.. own-checks-01.rst    The project's own checks on the routed levels
.. ------------------------------------------------------------------

============================================
Run C1: the project's checks of both levels
============================================

The project's own checks (plan, section 11) were run on the routed partition
of L4 and on the routed top. Scan shift and the four-state run used the top
of R3 (commit ``b8ed612``), the targets the top of R2. Flat timing ran once,
on an earlier top layout with the parasitics of a partial sign-off run, since
it needs the top's whole sign-off run for its parasitics.

.. table:: Results

   =================  ======  ===========================================================
   Check              Result  Figure
   =================  ======  ===========================================================
   scan_shift_quad    pass    4 chains of 1,359 flops, each pattern exactly on time
   scan_shift_top     pass    19 chains: 16 of 1,359 through the partitions, 2 of 2,584
                              on clk, 1 of 115 on pclk; 27,027 scan flops, none plain
   control_x_rtl      pass    no unknown control output after reset
   control_x_netlist  pass    the same on the final netlists of both levels
   targets            open    utilization 51.97%, channels 29.76 um, aspect 2.455:1,
                              97 bits through exactly 2 stages; the IR sum needs the
                              top's sign-off report
   flat_timing        open    setup +0.598 ns; register-to-register hold +0.076 ns
                              (fast); port hold -0.056 ns at ``trig_out_data`` (fast)
   =================  ======  ===========================================================

The port-hold miss of flat timing is no path between the levels. Read flat,
the mean clock arrival that the port budgets count from takes in the
partitions' registers, whose clock arrives 0.2 to 0.5 ns later than the top's
own, so the reference moves into a partition. The top's own sign-off counts
only its own registers. Every path into and out of the partitions, and every
ADC path, has positive slack in both modes.

Each check was seen to fail on broken inputs (``tests/*_bad.sh``): a flop
taken out of a chain, a reset removed from a control output, a tenth of the
clock period, one net without parasitics, a widened channel, a die 1.5 times
taller, and an IR sum of 3.5%.

Not run here: flat timing and the IR sum on the final top, which wait for its
whole sign-off run.
