.. ------------------------------------------------------------------
.. handoff-03.rst    Hand-off views of run G7 read back
.. ------------------------------------------------------------------

==========================================
Run H3: hand-off views of run G7 read back
==========================================

``make handoff HANDOFF_RUN=G7`` wrote the views of both levels from the
``12_eco`` databases of run G7 (commit ``c872665``) into
``build/handoff/``: 45 files, 457 MB, listed with their sizes and SHA-256 in
``manifest.txt``, with the sky130 reference synthesis repeated on the
current RTL. The manifest notes uncommitted changes, which were the
``runs/signoff.csv`` that the sign-off runs of G7 had just written.
``make handoff-check`` then read every level back, one session for each
mode and corner.

1. Fault found and fixed
========================

The first read-back failed the parasitics row of the top in every session:

.. code-block:: text

   func slow parasitics   FAIL   4 drivers without parasitics (first u_quad0/q_bank), 0 partly

The four-bank assembler reads the partitions' bank tag only in an RTL
assertion, so synthesis leaves ``u_quadN/q_bank`` unconnected at the top,
and an unconnected net has nothing to extract. The check now lists an output
of a hardened block that nothing reads beside an input that nothing reads
(commit ``f22a169``), and a new broken case that drops one driven net from
the slow parasitics sees the row fail. With that change both levels read
back clean: no constraint that matches nothing, no unconstrained endpoint,
every driven net annotated, each reference register the nearest to its
corner's mean, and every port in the timing views of the three corners.

2. Slacks against sign-off
==========================

The table gives the worst slacks of each mode and corner from the read-back
and from the sign-off runs Q13 and T9 of the same layouts.

.. table:: Read-back against sign-off, run G7 (ns, read-back / sign-off)

   ========  =====  ======  ===============  ===============
   Level     Mode   Corner  Setup            Hold
   ========  =====  ======  ===============  ===============
   wfc_quad  func   slow    0.879 / 0.956    0.352 / 0.358
   wfc_quad  func   typ     3.117 / 3.119    0.207 / 0.209
   wfc_quad  func   fast    3.368 / 3.370    0.110 / 0.112
   wfc_quad  shift  slow    31.170 / 31.246  0.352 / 0.358
   wfc_top   func   slow    0.577 / 0.593    0.365 / 0.393
   wfc_top   func   typ     2.924 / 2.982    0.220 / 0.216
   wfc_top   func   fast    3.430 / 3.421    0.126 / 0.108
   wfc_top   shift  slow    17.729 / 17.778  0.365 / 0.393
   ========  =====  ======  ===============  ===============

The partition agrees within 2 ps at typical and fast. Its setup at slow
reads 77 ps below sign-off, which is the difference between the two
extraction tools that run H2 measured (67 ps on that layout). The top
differs by up to 58 ps of setup at typical and 28 ps of hold at slow, and
its hold at fast reads 18 ps above sign-off. Run H2 traced such differences
at the top to the extraction tool, to the choice of the reference register
under each extraction, and to how the two timers count a minimum output
delay against the reference register's arrival. They were not traced again
for G7, so the top's figures here are explained by those causes but not
each measured. Every slack of the views is positive, and sign-off's is the
one that judges the layout.

3. Not checked
==============

The logic netlist without physical cells, the latency files and the SRAM
lists were not read back by any tool. The GDS handed off is the one that
sign-off judged in run G7.
