.. ------------------------------------------------------------------
.. mutants-03.rst    Partition bench at its own ports
.. ------------------------------------------------------------------

==============================================
Run M3: the partition's bench at its own ports
==============================================

Run M2 left the partition's mutant draw at 25 of 30, one short of the bar
of 26. The sign-off proof of survivor 11 (the clock gate of channel 1 held
open) reported a difference at an output of the partition in its first
frame, and its spread check in frame 4, without naming the output or the
inputs. This run reads that counterexample, gives the partition a testbench
of its own at its ports, and repeats the check on the same draw.

1. Counterexample of survivor 11
================================

The command deletes each proof's miter when the proof ends. A repeat of the
mutant check (``--only mutants``, same draw) was watched, and
``proof11.blif``, ``spread11.blif``, ``proof.aig`` and the two JSON netlists
from which they are written were copied while they existed. ABC was rerun on
the copies with ``bmc3`` and ``write_cex``, and with ``miter -m`` to name the
output. The inputs and outputs of the miters are numbered, so they were
mapped back through the cells that read or drive them in the JSON netlists.

The proof's output in frame 0 is not a port of the partition. The proof cuts
the clock gates out, so their gated clocks are free inputs and their enable
pins are observed. The output that differs is the enable pin of channel 1's
clock gate, the mutated net itself. With ``rst_n`` high and every other
input 0, the enable register starts at 0, not at its reset value 1, while the
mutant holds the pin at 1.

The spread miter's output, ``beyond``, is an OR of difference flags over
the design's signals, so it need not be a port either, and the flag that
rises was not identified. It rises in the fourth cycle, and only after
calibration load requests. With
``ld_valid`` held low, or the load kind held at coefficient, coder or drop
counter, ABC finds no case in 12 frames. With the kind held at calibration
it gives the sequence below.

.. table:: Spread counterexample of mutant 11

   =====  ===========================================================
   Cycle  Inputs
   =====  ===========================================================
   0      ``ld_valid``, calibration request
   1      ``ld_valid`` again, a calibration request to channel 1
          (``ld_addr`` bit 10), before the first one's ``ld_done``
   2      bit 31 of channel 1's memory read data at 1, with no read of
          that memory before
   3      ``beyond`` is asserted
   =====  ===========================================================

A miter of the partition's ports alone was also rebuilt from the run's
mutated RTL, with the memories' read data as free inputs shared by both
copies, the clock gates as latches and a start of zeros. Its trace gives the
first difference at a port in the fourth cycle: two calibration reads two
cycles apart, the second to channel 1, and ``ld_rdata`` at the first read's
``ld_done`` showing channel 1's read register, which the mutant has loaded
from the free read data a cycle early (``0x8000_0000`` against 0).

Both traces need two things that cannot occur at the ports:

- A load request before the previous one's ``ld_done``, which the interface
  specification, section 7, forbids. The top's load path never sends one.
- Read data of a memory that change in a cycle that follows no read of that
  memory. The macro's read data change only after a read.

With either cause taken away, no difference was found. The rebuilt miter was
run with read data that change only in the cycle after a read of that
memory, every other input free, and separately with free read data and one
load request at a time. The bounded check found no difference in 12 cycles
in either case and stopped undecided after 15 minutes at cycle 12. With both
rules, the command's own proof options (the ABC command of
``proofs/proof11.log.cmd``) give ``No output failed in 7 frames``, the
verdict of the other four survivors, and a property-directed proof (ABC's
``pdr``) of the same miter stopped at its limit of 25 minutes with 3 of its
13 output groups proved and the rest undecided.

The argument below covers every length. Channel 1's read register loads at
every edge of the channel's gated clock. A read of its memory comes either
from a taken sample, while the channel is open and its gate is enabled, or
from a calibration request, which enables the gate in the next cycle. Either
way the register has taken the new read data by the time ``ld_rdata`` can
show it, three cycles after the request. A gate held open only loads the
same value more often. Every other register behind the gate is reset, holds
under its own valid enable, or is read only with a valid flag that is reset.
No legal sequence at the top's ports or at the partition's ports shows the
mutant.

2. Partition testbench
======================

Since the top cannot show the difference, the partition got its own bench,
``tb/wfc_quad_tb.sv``, which is now its sign-off bench, with cases from
``tests/gen_quad_cases.py`` (``tests/cases/quad/README.rst``). It checks every
word and tag per channel against the model, the round-robin order once every
word is queued, ``ld_rdata`` and the word tags while their valid is low, and
``q_busy``, ``q_idle``, ``q_low`` and ``q_quiet`` in every cycle as the
interface specification, section 7, now defines them. Writing those
definitions showed that ``q_idle`` stays high through the wait for quiet ADC
inputs after a timeout, while ``q_busy`` is high, which the interface
specification had excluded. The design follows the plan, section 7.2, on
this, and the definition was corrected.

The sign-off command was run with ``--only design,bench,coverage,mutants``
on commit ``1e696ea``, on the same draw, with two jobs, in 280 s. Its
report gives:

.. code-block:: text

   PASS  design       14 of 14 items passed, 1 s
   PASS  coverage     3 of 3 items passed, 57 s
   PASS  bench        12 of 12 items passed, 57 s
   OPEN  mutants      1 of 2 items passed, 279 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

The figures before and after are given below. Before, the coverage is that
of sign-off run Q11 and the mutant counts those of run M2. Coverage counts
the partition's RTL over the nine runs, which simulate 116,234 cycles in
0.54 s together.

.. table:: Partition sign-off bench

   ======================  =================  ================
   Figure                  Top's bench        Own bench (M3)
   ======================  =================  ================
   Runs                    11                 9
   Lines covered           100%               100%
   Branches covered        99.6%              100%
   Mutants, all            25 of 30           25 of 30 (fail)
   Mutants, control        20 of 20           20 of 20
   ======================  =================  ================

A first version of the bench missed control mutant 103 (a coder close flag
without reset). It showed only with a reset pulse between two clock edges in
the one cycle in which that flag is high, and several pulses in a row hid
it. The ``reset`` run now sweeps a single pulse across the end of a ROI, one
cycle later each time.

3. Survivors
============

The five survivors are those of run M2. Each was run in all nine runs of the
new bench, and none fails. None changes an output of the partition under
the port rules. Mutants 9 and 17 were also checked against pulses of
``rst_n`` between two edges, which the new bench applies at the partition's
own ports: their flags then travel for one cycle beside valid flags that the
pulse cleared.

.. table:: Survivors without a test

   ======  ====================================  =============================================
   Mutant  Change                                Reason it changes no output
   ======  ====================================  =============================================
   6       peak window complete flag fires       Every extra capture is overwritten by the
           without a sample while one is due     window's final capture before the fit reads it.
   9, 17   first-sample flags without reset      Read only beside valid flags that are reset.
   11      channel 1 clock gate held open        Section 1.
   19      bit 0 of the divider's dividend       Changes only the quotient bit that is dropped.
   ======  ====================================  =============================================

The draw stays at 25 of 30 against the bar of 26, so
``wfc_quad:mutants:all`` stays in ``signoff/pending`` with these figures.
The gate-level check was run alone (``--only gatesim``) on a netlist that
``make synth-quad`` wrote in this build. All nine runs pass on it from three
random starts and from all ones. Its half on the final netlist could not
run, since this build has no layout, and no whole sign-off was run.
