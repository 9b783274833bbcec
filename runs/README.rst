.. ------------------------------------------------------------------
.. README.rst    Table of implementation runs
.. ------------------------------------------------------------------

====
Runs
====

Every run that decided something has a record in this folder. The table
lists them in order. Slacks are setup at the slow corner (1.08 V, 125 C)
with 5% derates and 0.29 ns uncertainty, by ideal clocks and placement
estimates until a clock tree exists. Hold, overflow and DRC counts stay empty
until the run reaches the stage that gives them.

.. table:: Runs

   ===  =======  ========================  ========  ======  ======  =======  ========  ===  =============  =========================
   Run  Commit   Stage reached             Level     WNS ns  TNS ns  Hold ns  Overflow  DRC  Cells          Record
   ===  =======  ========================  ========  ======  ======  =======  ========  ===  =============  =========================
   S1   b1d0302  synthesis                 wfc_quad  -       -       -        -         -    52,394         ``synth-01-first.rst``
   P1   b1d0302  detailed placement        wfc_quad  +1.427  0       -        -         -    52,394         ``synth-01-first.rst``
   S2   c7b13cf  synthesis, FIT_TAPS 4-8   wfc_quad  -       -       -        -         -    25,829-30,808  ``synth-02-fit-taps.rst``
   S3   c7b13cf  synthesis                 wfc_quad  -1.10   -100.3  -        -         -    25,875         ``place-01.rst``
   S3   c7b13cf  synthesis                 wfc_top   -       -       -        -         -    21,146         ``place-01.rst``
   P2   9b79395  global placement          wfc_quad  -0.461  -0.945  -        -         -    28,773         ``place-01.rst``
   P2   9b79395  detailed placement        wfc_quad  +1.266  0       -        -         -    29,743         ``place-01.rst``
   P2   9b79395  global placement          wfc_top   +1.092  0       -        -         -    26,443         ``place-01.rst``
   P2   9b79395  detailed placement        wfc_top   +1.228  0       -        -         -    27,004         ``place-01.rst``
   R1   54c9be2  synthesis, sky130 80 MHz  wfc_top   +0.171  0       -        -         -    113,661        ``sky130-reference.rst``
   M1   a86e988  mutants, both levels      both      -       -       -        -         -    -              ``mutants-01.rst``
   L1   a86e988  routed, GDS               wfc_quad  +1.201  0       +0.090   51 (1)    0    31,689         ``route-quad-01.rst``
   L2   a86e988  routed, GDS               wfc_quad  +1.472  0       +0.083   38 (1)    0    31,514         ``route-quad-01.rst``
   L3   a86e988  routed, GDS               wfc_quad  +0.971  0       +0.095   42 (1)    0    31,791         ``route-quad-01.rst``
   L4   d3a451a  routed, GDS, sign-off     wfc_quad  +1.095  0       +0.095   42 (1)    0    31,743         ``signoff-quad-01.rst``
   Q6   b8ed612  sign-off of L4, OPEN      wfc_quad  +1.352  0       +0.102   -         0    31,739         ``signoff-quad-01.rst``
   R3   b8ed612  routed, GDS               wfc_top   +1.287  0       +0.088   (2)       0    139,997        ``route-top-01.rst``
   C1   b8ed612  project checks            both      -       -       -        -         -    -              ``own-checks-01.rst``
   T2   b8ed612  sign-off of R3, FAIL      wfc_top   pass    0       pass     -         -    -              ``signoff-top-01.rst``
   R4   a99905b  routed, port nets fixed   wfc_top   +0.936  0       +0.097   (2)       0    140,950        ``signoff-top-01.rst``
   V1   6067c5f  testbench, review cases   both      -       -       -        -         -    -              ``review-02.rst``
   S4   54d2eab  synthesis, sky130 80 MHz  wfc_top   +0.031  0       -        -         -    114,176        ``sky130-reference.rst``
   L5   54d2eab  routed, GDS (G1)          wfc_quad  +1.461  0       +0.089   144 (1)   0    80,545 (3)     ``signoff-02.rst``
   Q7   54d2eab  sign-off of L5, OPEN      wfc_quad  +1.469  0       +0.099   -         0    24,818 (4)     ``signoff-02.rst``
   R5   54d2eab  routed, GDS (G1)          wfc_top   +1.149  0       +0.096   -         0    139,991        ``signoff-02.rst``
   T3   54d2eab  sign-off of R5, OPEN      wfc_top   +0.397  0       +0.112   -         0    18,831 (4)     ``signoff-02.rst``
   C2   54d2eab  project checks (G1)       both      -1.341  -       -0.117   -         -    -              ``signoff-02.rst``
   R6   4876bb9  routed, corrected views   wfc_top   +1.130  0       +0.096   2338 (2)  0    139,991        ``signoff-02.rst``
   C3   4876bb9  flat timing of R6         both      +0.672  -       +0.028   -         -    -              ``signoff-02.rst``
   L6   1ae54e1  routed, GDS (G2)          wfc_quad  +1.461  0       +0.089   144 (1)   0    80,545 (3)     ``signoff-02.rst``
   Q8   1ae54e1  sign-off of L6, OPEN      wfc_quad  +1.469  0       +0.099   -         0    24,818 (4)     ``signoff-02.rst``
   R7   1ae54e1  routed, GDS (G2)          wfc_top   +1.222  0       +0.109   -         0    139,686        ``signoff-02.rst``
   T4   1ae54e1  sign-off of R7, FAIL      wfc_top   +0.956  0       +0.107   -         0    18,881 (4)     ``signoff-02.rst``
   C4   1ae54e1  project checks (G2)       both      +0.870  -       +0.044   -         -    -              ``signoff-02.rst``
   M2   e33cd05  mutants, clock gating     wfc_quad  -       -       -        -         -    -              ``mutants-02.rst``
   E1   408bb63  ECO on the R7 layout      wfc_top   +0.999  0       +0.136   -         0    139,931 (3)    ``eco-01.rst``
   B1   88a506c  testbench, late pulses    wfc_top   -       -       -        -         -    -              ``throughput-01.rst``
   L7   ce70a1d  routed, ECO, GDS (G3)     wfc_quad  +1.124  0       +0.129   -         0    81,862 (3)     ``signoff-03.rst``
   Q9   ce70a1d  sign-off of L7, OPEN      wfc_quad  +1.348  0       +0.133   -         0    24,818 (4)     ``signoff-03.rst``
   R8   ce70a1d  routed, ECO, GDS (G3)     wfc_top   +1.273  0       +0.138   -         0    140,266 (3)    ``signoff-03.rst``
   T5   ce70a1d  sign-off of R8, stopped   wfc_top   -       -       -        -         -    -              ``signoff-03.rst``
   A1   ce70a1d  stricter antenna deck     both      -       -       -        -         0    -              ``antenna-01.rst``
   L8   7e18786  routed, ECO, GDS (G4)     wfc_quad  +1.124  0       +0.129   -         0    81,862 (3)     ``signoff-03.rst``
   Q10  7e18786  sign-off of L8, OPEN      wfc_quad  +1.348  0       +0.133   -         0    24,818 (4)     ``signoff-03.rst``
   R9   7e18786  routed, ECO, GDS (G4)     wfc_top   +1.273  0       +0.138   -         0    140,265 (3)    ``signoff-03.rst``
   T6   7e18786  sign-off of R9, stopped   wfc_top   -       -       -        -         -    -              ``signoff-03.rst``
   L9   583af01  routed, ECO, GDS (G5)     wfc_quad  +1.124  0       +0.129   -         0    81,862 (3)     ``signoff-03.rst``
   Q11  583af01  sign-off of L9, OPEN      wfc_quad  +1.348  0       +0.133   -         0    24,818 (4)     ``signoff-03.rst``
   R10  583af01  routed, ECO, GDS (G5)     wfc_top   +1.273  0       +0.138   -         0    140,265 (3)    ``signoff-03.rst``
   T7   583af01  sign-off of R10, OPEN     wfc_top   +1.043  0       +0.147   -         0    18,865 (4)     ``signoff-03.rst``
   C5   583af01  project checks (G5)       both      +0.935  -       +0.024   -         -    -              ``signoff-03.rst``
   H1   583af01  hand-off views read back  both      -       -       -        -         -    -              ``handoff-01.rst``
   X1   583af01  release bars, FAIL        both      -       -       -        -         0    -              ``release-01.rst``
   E2   943d669  ECO, hold at earlier      wfc_quad  +1.391  0       +0.111   -         -    31,267 (5)     ``hold-01.rst``
   E2   943d669  ECO, hold at earlier      wfc_top   +0.846  0       +0.090   -         -    29,122 (5)     ``hold-01.rst``
   B2   c27261e  testbench, four banks     wfc_top   -       -       -        -         -    -              ``throughput-02.rst``
   B2   c27261e  detailed placement        wfc_quad  +1.416  0       -        -         -    29,773         ``throughput-02.rst``
   B2   c27261e  detailed placement        wfc_top   +0.984  0       -        -         -    24,355         ``throughput-02.rst``
   H2   dcdf63c  hand-off views, corners   both      -       -       -        -         -    -              ``handoff-02.rst``
   M3   1e696ea  own bench, mutants, OPEN  wfc_quad  -       -       -        -         -    -              ``mutants-03.rst``
   M4   6fca8c5  own bench, mutants, FAIL  wfc_quad  -       -       -        -         -    -              ``mutants-04.rst``
   M5   e400fda  own bench, mutants, OPEN  wfc_quad  -       -       -        -         -    -              ``mutants-04.rst``
   Q12  8654393  sign-off (G6), FAIL       wfc_quad  +0.937  0       +0.116   -         0    25,493 (4)     ``signoff-04.rst``
   T8   8654393  sign-off (G6), stopped    wfc_top   -       -       -        -         -    -              ``signoff-04.rst``
   L11  c872665  routed, ECO, GDS (G7)     wfc_quad  +0.856  0       +0.101   -         0    81,144 (3)     ``signoff-04.rst``
   Q13  c872665  sign-off of L11, OPEN     wfc_quad  +0.956  0       +0.112   -         0    25,493 (4)     ``signoff-04.rst``
   R12  c872665  routed, ECO, GDS (G7)     wfc_top   +0.983  0       +0.102   -         0    139,738 (3)    ``signoff-04.rst``
   T9   c872665  sign-off of R12, OPEN     wfc_top   +0.593  0       +0.108   -         0    17,154 (4)     ``signoff-04.rst``
   C6   c872665  project checks (G7)       both      +0.538  -       +0.057   -         -    -              ``signoff-04.rst``
   A2   c872665  stricter antenna deck     both      -       -       -        -         0    -              ``signoff-04.rst``
   H3   c872665  hand-off views read back  both      -       -       -        -         -    -              ``handoff-03.rst``
   X2   c872665  release bars, FAIL        both      -       -       -        -         0    -              ``release-02.rst``
   K1   1e6dd9d  clean rebuild, release    both      +0.593  0       +0.108   -         0    -              ``rebuild-01.rst``
   M6   fc57923  mutant 9, two counts      wfc_quad  -       -       -        -         -    -              ``mutants-05.rst``
   H4   8c11cf7  hand-off views, 1.0.1     both      +0.593  -       +0.108   -         -    -              ``handoff-04.rst``
   W1   0c342e6  power by part of G7       both      -       -       -        -         -    -              ``power-01.rst``
   F1   8cc90df  ECO E1 on G7's top        wfc_top   +0.977  0       +0.102   -         0    139,748 (3)    ``eco-e1.rst``
   T10  8cc90df  sign-off of E1, OPEN      wfc_top   +0.593  0       +0.108   -         0    17,176 (4)     ``eco-e1.rst``
   C7   8cc90df  project checks of E1      both      +0.538  -       +0.057   -         -    -              ``eco-e1.rst``
   A3   8cc90df  stricter antenna deck     wfc_top   -       -       -        -         0    -              ``eco-e1.rst``
   H5   096ed8b  hand-off views, 1.1       both      +0.593  -       +0.108   -         -    -              ``handoff-05.rst``
   G8   a071523  make signoff, clean, 1.1  all       +0.593  0       +0.108   -         0    -              ``signoff-05.rst``
   D1   3ef2993  density rules, 1.1        both      -       -       -        -         (6)  -              ``chip-01.rst``
   I1   3ef2993  IR fed at strap ends      wfc_top   -       -       -        -         -    -              ``chip-01.rst``
   X3   3ef2993  release bars, 1.1, FAIL   both      -       -       -        -         0    -              ``release-03.rst``
   Y1   fa794ff  equivalence to the RTL    both      -       -       -        -         -    -              ``equiv-01.rst``
   P4   331c1e1  power estimate, tree      both      -       -       -        -         -    -              ``power-02.rst``
   U1   096ed8b  power, sustained, 1.1     both      -       -       -        -         -    -              ``power-02.rst``
   G9   331c1e1  make signoff, clean, 2.0  all       +1.006  0       +0.112   -         0    -              ``signoff-06.rst``
   U2   331c1e1  power, sustained, 2.0     both      -       -       -        -         -    -              ``power-02.rst``
   H6   331c1e1  hand-off views, 2.0       both      +1.006  -       +0.112   -         -    -              ``signoff-06.rst``
   A4   331c1e1  stricter antenna deck     both      -       -       -        -         0    -              ``signoff-06.rst``
   I2   331c1e1  IR fed at strap ends      wfc_top   -       -       -        -         -    -              ``signoff-06.rst``
   L13  7a17f0e  routed, ECO, GDS (G10)    wfc_quad  +1.108  0       +0.100   -         0    80,962 (3)     ``signoff-06.rst``
   Q15  7a17f0e  sign-off of L13, OPEN     wfc_quad  +1.006  0       +0.112   -         0    25,770 (4)     ``signoff-06.rst``
   R14  7a17f0e  routed, ECO, GDS (G10)    wfc_top   +1.598  0       +0.100   -         0    139,959 (3)    ``signoff-06.rst``
   T12  7a17f0e  sign-off of R14, OPEN     wfc_top   +1.590  0       +0.116   -         0    17,494 (4)     ``signoff-06.rst``
   C9   7a17f0e  project checks (G10)      both      +0.819  -       +0.086   -         -    -              ``signoff-06.rst``
   W2   7a17f0e  power by part of G10      both      -       -       -        -         -    -              ``power-02.rst``
   G10  7a17f0e  make signoff, clean, 2.0  all       +1.006  0       +0.112   -         0    -              ``signoff-06.rst``
   Y2   331c1e1  equivalence to the RTL    both      -       -       -        -         -    -              ``signoff-06.rst``
   N1   0a30039  crossings narrowed, FAIL  wfc_top   -       -       -        -         -    -              ``signoff-07.rst``
   N2   24b8068  crossings, narrowed       wfc_top   -       -       -        -         -    -              ``signoff-07.rst``
   L14  24b8068  routed, ECO, GDS (G11)    wfc_quad  +1.108  0       +0.100   -         0    80,962 (3)     ``signoff-07.rst``
   Q17  24b8068  sign-off of L14, OPEN     wfc_quad  +1.006  0       +0.112   -         0    25,770 (4)     ``signoff-07.rst``
   R15  24b8068  routed, ECO, GDS (G11)    wfc_top   +1.857  0       +0.083   -         0    139,548 (3)    ``signoff-07.rst``
   T13  24b8068  sign-off of R15, OPEN     wfc_top   +1.770  0       +0.122   -         0    17,480 (4)     ``signoff-07.rst``
   C10  24b8068  project checks, FAIL      both      +0.819  -       -0.014   -         -    -              ``signoff-07.rst``
   G11  24b8068  make signoff clean, FAIL  all       +1.006  0       +0.112   -         0    -              ``signoff-07.rst``
   Y3   24b8068  equivalence to the RTL    both      -       -       -        -         -    -              ``signoff-07.rst``
   A5   24b8068  stricter antenna deck     both      -       -       -        -         0    -              ``signoff-07.rst``
   R16  3fad221  routed from CTS (G12)     wfc_top   +1.921  0       +0.101   -         0    139,564 (3)    ``signoff-07.rst``
   T14  3fad221  sign-off of R16, OPEN     wfc_top   +1.822  0       +0.126   -         0    17,480 (4)     ``signoff-07.rst``
   C11  3fad221  project checks (G12)      both      +0.819  -       +0.064   -         -    -              ``signoff-07.rst``
   W3   3fad221  power by part of G12      both      -       -       -        -         -    -              ``signoff-07.rst``
   G12  3fad221  top from CTS, OPEN        all       +1.006  0       +0.112   -         0    -              ``signoff-07.rst``
   H8   3fad221  hand-off views, 2.0.1     both      -       -       -        -         -    -              ``signoff-07.rst``
   A6   3fad221  stricter antenna deck     both      -       -       -        -         0    -              ``signoff-07.rst``
   I5   3fad221  IR fed at strap ends      wfc_top   -       -       -        -         -    -              ``signoff-07.rst``
   V2   f614aed  APB reset bench, FAIL     wfc_top   -       -       -        -         -    -              ``signoff-08.rst``
   V3   dc7be90  APB reset bench           wfc_top   -       -       -        -         -    -              ``signoff-08.rst``
   V4   3d1658a  APB bench, monitor        wfc_top   -       -       -        -         -    -              ``signoff-08.rst``
   V5   f614aed  monitor, 2.0.1, FAIL      wfc_top   -       -       -        -         -    -              ``signoff-08.rst``
   N3   dc7be90  crossings, old entries    wfc_top   -       -       -        -         -    -              ``signoff-08.rst``
   L15  dc7be90  routed, ECO, GDS (G13)    wfc_quad  +1.108  0       +0.100   -         0    80,962 (3)     ``signoff-08.rst``
   Q18  dc7be90  sign-off of L15, OPEN     wfc_quad  +1.006  0       +0.112   -         0    25,770 (4)     ``signoff-08.rst``
   R17  dc7be90  routed, ECO, GDS (G13)    wfc_top   +1.644  0       +0.100   -         0    139,204 (3)    ``signoff-08.rst``
   T15  dc7be90  sign-off of R17, OPEN     wfc_top   +1.312  0       +0.122   -         0    17,541 (4)     ``signoff-08.rst``
   C12  dc7be90  project checks (G13)      both      +0.819  -       +0.047   -         -    -              ``signoff-08.rst``
   W4   dc7be90  power by part of G13      both      -       -       -        -         -    -              ``signoff-08.rst``
   G13  dc7be90  make signoff clean, OPEN  all       +1.006  0       +0.112   -         0    -              ``signoff-08.rst``
   Y4   dc7be90  equivalence to the RTL    both      -       -       -        -         -    -              ``signoff-08.rst``
   H9   dc7be90  hand-off views, 2.0.2     both      -       -       -        -         -    -              ``signoff-08.rst``
   A7   dc7be90  stricter antenna deck     both      -       -       -        -         0    -              ``signoff-08.rst``
   I6   dc7be90  IR fed at strap ends      wfc_top   -       -       -        -         -    -              ``signoff-08.rst``
   H7   7a17f0e  hand-off views, 2.0       both      +1.006  -       +0.112   -         -    -              ``signoff-06.rst``
   X4   7a17f0e  release bars, 2.0, FAIL   both      -       -       -        -         0    -              ``signoff-06.rst``
   I3   7a17f0e  IR fed at strap ends      wfc_top   -       -       -        -         -    -              ``signoff-06.rst``
   D2   7a17f0e  density rules, 2.0        both      -       -       -        -         (6)  -              ``signoff-06.rst``
   ===  =======  ========================  ========  ======  ======  =======  ========  ===  =============  =========================

Cells are the synthesis tool's count for synthesis runs and placed instances
for placement runs, macros and the top's four partitions included. The
synthesis slack of S3 is the tool's own path report, by ideal clocks and
wires by fan-out before any repair. The slack of R1 is the synthesis tool's
layout estimate at the sky130 ss corner (1.60 V, 100 C), and its TNS is
OpenSTA's with the kit's wire-load model. Runs L1 to L4 give the flow's own
slacks at the final stage; their overflow (1) counts tracks over the derated
capacity of global route, 37 gcell edges at the east mouth of the
calibration channel, with none over the real tracks. L4's sign-off slacks
are +1.352 ns setup and +0.102 ns hold. Runs L1 to L3 used the flow as it
stood while the port buffering was mended, before commit d3a451a. Q6 is the
whole sign-off of the L4 layout, with the sign-off command's own extraction,
slacks and DRC count. R3 is the top rebuilt by ``make flow-top-route`` from
the committed flow, on the partition's routed views; its slacks are the
flow's own, its cells include fillers, and its overflow (2) is 450 gcell
edges short against the derated capacity, which the detailed router
closed with no violation.

Runs G1 and G2 are whole ``make signoff`` runs. The flow's slacks of L5, R5
and R6 are its own final report, and their overflow counts the gcell edges
of the last global route over the derated capacity, which detailed
routing closed. The counts of R5 and R7 were not kept. (3) counts placed instances with fillers, like
R3 and R4. (4) is the sign-off size check's count, which leaves out buffers
and ties. Q7 and T3 give the sign-off command's slacks. C2 and C3 give the
worst setup at slow and hold at fast of the flat design with the sign-off
parasitics of both levels; C3 used the top's parasitics of a sign-off run
of ``parasitics`` alone on R6. R6 and C3 re-ran the layout stages alone, on a
top netlist synthesized before the stream change of commit ``1dcb82a``.

E1 gives the sign-off command's slacks of the ECO stage on the R7 layout
(``--only slack,electrical``). Runs G3 and G4 are whole ``make signoff``
runs with the ECO stage. The flow's slacks of L7 and R8 are the ECO stage's
own final report. T5 was stopped during its DRC after its electrical check
had failed, so it recorded no figures, and so was T6 after its parasitics
check had failed. A1 counts the markers of the stricter antenna deck on
the GDS of runs G3 and G5, which found none. H1 reads the hand-off views
of G5 back, and X1 runs the release bars on them. M3 runs the partition's
design, bench, coverage and mutant checks with its own testbench, M4 and
M5 on the four-bank design before and after the feature entry of each
queue.

E2 gives the sign-off command's slacks (``--only slack,electrical,clocks,
parasitics``) of both levels rebuilt with the hold repair kept to endpoints
under the margin at every stage. (5) counts placed instances without
fillers.

G6 and G7 are whole ``make signoff`` runs in fresh clones. G6 was stopped
during the top's sign-off once the partition's clock check had failed. The
flow's slacks of L11 and R12 are the ECO stage's own final report. H3 reads
the hand-off views of G7 back, and X2 runs the release bars on them. K1
rebuilds release 1.0 from a clean checkout, bit for bit as G7. M6 runs the
partition's function checks again on the release RTL and explains why a
clean clone on another machine counted 24 mutants of 30 where G7 and K1
counted 25. H4 rebuilds the hand-off views of G7's layouts for release 1.0.1
and reads them back, with the slacks of that read-back in the table. W1
breaks the power figures of G7 down by part, and measures each partition on
the top's workload. F1 makes the functional ECO E1 on the top of G7, T10
signs it off, C7 runs the project's checks on it and A3 the stricter antenna
deck, all on the databases of G7 (``eco-e1.rst``). H5 builds the hand-off
views of release 1.1 and reads them back. G8 is a whole ``make signoff`` of
release 1.1 from a clean clone, the ECO E1 included, bit for bit as G7 and
F1.

D1 runs the sign-off command's DRC with the kit's density rules on the
final GDS of both levels of release 1.1, which have no fill. Its DRC
entry (6) marks that every rule but the density rules passed, while the
minimum densities failed on every metal and on Activ at both levels. I1
runs its IR check on the ECO'd top with the supply fed at the straps' ends,
and X3 runs the release bars on the layouts of release 1.1 as G8 rebuilt
them.

Y1 proves the synthesized netlists of both levels of release 1.0, as G8
rebuilt them, equal to the RTL with the project's own equivalence job.

Release 2.0 adds designed clock gates and spare cells (``power-02.rst``).
P4 estimates the power of both levels at the clock tree stage, on the
databases of release 1.1 (rebuilt in a clone of ``096ed8b``) and of G9. U1
and U2 measure the power on the top's bench run ``late_early`` between
two of its marks, on release 1.1's layouts (that clone, the top with E1)
and on G9's. G9 is a whole ``make signoff`` of ``331c1e1`` in a fresh clone,
which ended FAIL in its summary only, since the summary did not read the
power target check's verdict line; H6, A4 and I2 were made on its
databases. G10 is a whole ``make signoff`` of ``7a17f0e`` in a fresh clone,
bit for bit as G9: L13 and R14 give the flow's own slacks of the ECO stage,
Q15 and T12 the sign-off command's, C9 the project's checks, with the
worst setup at slow and hold at fast of flat timing, and W2 the breakdown
of Q15 and T12 that the power target check reads. H6's slacks are the
worst of its read-back over both levels. Y2 proves the synthesized netlists
of release 2.0, the same files as G10's, equal to the RTL. H7, X4, I3 and
D2 were made in G10's clone on its databases: H7 builds the hand-off views
of release 2.0 and reads them back, with the worst slacks of that read-back
over both levels, X4 runs the release bars, I3 the IR check with the supply
fed at the straps' ends, and D2 the DRC with the kit's density rules, whose
entry (6) is read as for D1.

Release 2.0.1 synchronizes the APB block's out-of-reset flag again in the
``pclk`` domain (``runs/signoff-07.rst``). N1 runs the crossing check of the
top with the narrowed configuration on the routed top of ``0a30039`` (the
same DEF as G10's), and N2 on that of ``24b8068``. G11 is a whole ``make
signoff`` of ``24b8068`` in a fresh clone, with L14 and R15 the flow's own
slacks of the ECO stage, Q17 and T13 the sign-off command's and C10 the
project's checks, which failed on the flat hold at fast. Y3 and A5 were
made on G11's databases. G12 lays the top out again in G11's clone from its
clock tree stage at ``3fad221``, with R16 the flow's slacks, T14 the
sign-off command's, C11 the project's checks and W3 the breakdown. H8, A6
and I5 were made on G12's databases.

Release 2.0.2 holds the answer of the APB handshake through ``rst_n``
(``runs/signoff-08.rst``). V2 runs the APB reset bench of ``e545277`` on
the RTL of release 2.0.1 (``f614aed``), where it fails, and V3 is ``make
sim`` on ``dc7be90``. V4 is ``make sim`` on ``3d1658a``, whose bench adds a
monitor of the answer's registers, and V5 that bench on ``f614aed``'s RTL,
where the monitor fails. N3 runs the top's crossing check with the
configuration of ``70cce56``, which lacks the entry for the tag's new
clear, on G13's routed top. G13 is a whole ``make signoff`` of ``dc7be90``
in a fresh clone, with L15 and R17 the flow's own slacks of the ECO stage,
Q18 and T15 the sign-off command's, C12 the project's checks and W4 the
breakdown. Y4, H9, A7 and I6 were made on G13's databases.
