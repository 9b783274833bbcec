.. ------------------------------------------------------------------
.. hold-01.rst    Hold repair at the clock tree and routing stages
.. ------------------------------------------------------------------

========================================================
Run E2: hold repair at the clock tree and routing stages
========================================================

In run G5 the ECO stage on the routed database added 948 hold buffers in
the partition, and in a rebuild of the same commit 232 in the top, although
only 4 partition and 2 top endpoints were under the hold margin of 0.10 ns
when it started. Hold is meant to be met at the clock tree and global-route
stages, with the ECO stage left to repair what detailed routing changes.
Run E2 rebuilt both levels of commit ``828a3d4`` with four threads, found two
causes, and rebuilt them with the fixes of commit ``943d669``.

1. Causes
=========

The ECO stage times on extracted wires, and there the hold repair also raises
endpoints that already meet the margin. The same repair on the same partition
database, run four ways, added the buffers below.

.. table:: Hold buffers added by one repair of the routed partition

   =============================================  ===============
   Repair                                         Buffers added
   =============================================  ===============
   extracted wires, as in G5                      948
   extracted wires, endpoints under margin only   5
   placement estimates                            3
   global-route estimates                         7
   =============================================  ===============

712 of the 948 went to endpoints that already had 0.10 to 0.15 ns, 557 of
them scan inputs. The hold repair now keeps to the endpoints under the
margin at every stage (``tools/README.rst`` names the option).

The clock-tree stage also repaired on other wire values than the later
stages. It reads the constraints again once the tree is built, and that
loaded the platform's wire values over the extraction rules. Timed with the
rules, its partition database had 79 endpoints under the margin at fast, which
global route then repaired. The stage now sets the rules again after the
constraints.

Two other causes were looked for and not found. No endpoint is under the
margin at slow at any stage. Per endpoint, the routed extraction gives hold a
median 2 ps above the global-route estimate, and the flow's extraction is
within a few ps of sign-off's at the registers' data pins.

2. Results
==========

The table gives the endpoints under the margin at fast at each stage, now
written into every stage report from the clock tree on.

.. table:: Endpoints under 0.10 ns of hold at fast

   ============================  ==============  =============  =========  ========
   Stage                         Partition, G5   Partition, E2  Top, G5    Top, E2
   ============================  ==============  =============  =========  ========
   clock tree, end               0 (131)         0              0          0
   first global route            153             159            16         33
   global route, end             0               0              0          0
   detailed route, final         4               24             2          20
   ECO, end                      0               0              0          0
   ============================  ==============  =============  =========  ========

The G5 count in brackets is that of the clock tree stage timed with the
extraction rules. The ECO stage writes its changes into
``reports/12_eco_changes.rpt``.

.. table:: ECO stage changes

   ===============================  =============  =============  =========  ========
   Step                             Partition, G5  Partition, E2  Top, G5    Top, E2
   ===============================  =============  =============  =========  ========
   hold buffers added / resized     948 / 103      24 / 2         232 / 54   16 / 7
   design repair added / resized    0 / 2          0 / 3          7 / 6      2 / 6
   setup repair                     none           none           none       none
   port buffers restored            0              0              1          1
   cells legalized                  1,043          29             288        32
   ===============================  =============  =============  =========  ========

The sign-off command ran ``--only slack,electrical,clocks,parasitics`` on both
layouts of each level, and every check passed.

.. table:: Sign-off slacks and size (ns)

   =========================  =============  =============  =========  ========
   Figure                     Partition, G5  Partition, E2  Top, G5    Top, E2
   =========================  =============  =============  =========  ========
   setup, slow                +1.348         +1.391         +0.610     +0.846
   hold, fast                 +0.133         +0.111         +0.144     +0.090
   hold, slow                 +0.399         +0.330         +0.414     +0.282
   clock skew                 0.262          0.245          0.313      0.377
   cells, no fillers          32,367         31,267         30,737     29,122
   utilization                52.24%         51.48%         -          -
   =========================  =============  =============  =========  ========

The top's G5 column is the four-thread rebuild of commit ``828a3d4``, whose
setup differs from the whole run G5 (+1.043 ns). ``make check-flat`` passed
on both, with the worst hold between registers of the flat design at
+0.077 ns in E2.

3. Open and not run
===================

The top's worst hold at sign-off is now +0.090 ns at an output bank's data
input, where the flow reads +0.104 ns. The flow times the fast corner on
the slow corner's extraction, so its clock paths are longer and it credits
about 34 ps more common clock path than sign-off does at the SRAM inputs.
A fast-corner extraction in the flow would close that gap. Port hold in the
flow reads 50 to 100 ps below sign-off, because the reference register of
the port budgets is chosen on estimated wires in the clock tree stage and
without wires in the later ones. Detailed routing moved top hold by up to
70 ps against the global-route estimate, so the ECO stage repairs 20
endpoints there.

Not run on these layouts: DRC, LVS, antennas, routing, IR drop, power, the
scan shift and control checks and the hand-off views. The whole run G7
covers them.
