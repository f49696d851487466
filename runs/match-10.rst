match-10: global route kept with its overflow, and a first routed database
=========================================================================

This run takes the clock-tree database of match-9 through global and detailed routing to GDS.

The flow's own global route stage failed twice. With repair after the route, two wire buffers of the slew repair landed over an SRAM, where no row lies within the legalizer's default reach of 100 rows (match-7, DPL-0036). With that repair moved to a hook after the stage, the flow's incremental route for power recovery, which is not given ``-allow_congestion``, refused the overflow that the partition keeps on purpose:

.. code-block:: text

   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
   Error: global_route.tcl, 121 GRT-0116

The partition's global route is now a script of its own (``flow/lib/global_route_kept.tcl``): the route with its ten rounds, slew and capacitance repair, setup repair, each followed by legalization within 60 um and an incremental route allowed to end congested, then the guides and the database. A first version also repaired hold and antennas. Hold repair took 27 minutes for 1,256 misses, nearly all on scan-enable pins, which the flow frees and sign-off holds constant in each mode, and the antenna repair, with no diode in the platform, left the router's state unusable for the parasitic estimate that followed (EST-0005). Both are left out, hold having been repaired on the tree.

.. code-block:: text

   M2              115906         67448           58.19%             5 /  2 / 77
   M3              227385        164714           72.44%             1 /  6 / 1173
   M4              219076        128226           58.53%             4 /  1 / 236
   M5              653922        317289           48.52%             1 /  9 / 4086
   M6              591591        156456           26.45%             3 /  1 / 417
   Total          1807880        834133           46.14%            14 / 19 / 5989
   worst slack max -0.83
   worst slack min -114.61
   tns max -2.00

Slew repair buffered 40 nets with 86 buffers, and setup repair took the write-data paths from -156.4 ps to -0.8 ps (estimated on the global route). The hold figure is that of a scan-enable pin.

Detailed routing ran two rounds (``DETAILED_ROUTE_END_ITERATION`` 1, counted from round 0) on six threads. Round 0 took 20 minutes and left 37,643 violations, spread over every layer rather than at the cells' pins as in the encoder:

.. code-block:: text

   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   CutSpcTbl            0      0      0      0      0   1017      0   1635      0    571      0
   EOL                  0      0    417      0    697      0    661      0    399      0     45
   Metal Spacing        0      0    374      0   1665      0    848      0    471      0    154
   Recheck              4      0   3407      0   2682      0   1077      0    281      0     35
   Short                0      1   1101    106   1794     64   1494    142   2925    151    504
   eolKeepOut           0      0   2328      0   2158      0   4100      0   3726      0    606

Round 1 brought the count to 16,757 in 22 minutes, mostly end-of-line keep-out, shorts and spacing on M3 to M5. The violations were placed against the instances under them: 881 lie over an SRAM, 6,171 between cells and the rest over cells in about the same share as the cells' area (2,706 over the 4,883 scan flip-flops), so they follow the dense channels and the middle strip rather than any one cell.

The flow's final report on the extracted parasitics (``flow/lib/report_final.tcl``, the flow SDC with scan enable free):

.. code-block:: text

   cells without fill and taps              30627
   utilization, core less macros            0.553
   setup WNS, slow (ps)                     -39.3
   setup TNS, slow (ps)                     -8136.9
   hold WNS, fast (ps)                      -95.3
   max slew violations                      45

The report first crashed in OpenSTA's fanout count (``CheckFanouts::check``, a segmentation fault) and counted the SRAMs as cells. It now leaves fanout to sign-off and measures utilization over the core less the macros.

Sign-off was run whole on this database (``make signoff-acl_match``). It ends ``SIGNOFF FAIL`` with 16 checks passed and these failed:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - equiv, rtl
     - 27 of 4,883 registers' next states differ, all of them rule-copy registers (``rule_q``) of the slices' write logic
   * - gatesim, power, ir
     - every bench run fails on the final netlist with an update that never ends (``STATUS still 0000000c``), and power and IR need that workload
   * - slack
     - setup -61.6 ps at SS (``upd_addr[0]`` to the rule gate's enable, 552 endpoints), hold -33.5 ps at FF (``rst_n`` to ``u_encoder.hit_valid``, 122 endpoints)
   * - clocks
     - ``u_encoder.hit_valid`` clock pin at 76.5 ps slew (TT) and 56.7 ps from the mean (SS), 49 port registers over 40 ps at SS
   * - electrical
     - 39 pins over the 320 ps slew at SS (clock-gate enables), 5 scan ports reaching logic with no buffer
   * - routing, drc, lvs
     - 16,757 router violations, 1,932 DRC markers in 12 rules that stock blocks do not break (on 68 of 336 windows), 578 shorts (among them VDD to VSS)
   * - record
     - no row in ``runs/signoff.csv`` yet

The equivalence failure has one cause. After the tree, ``flow/lib/post_cts.tcl`` moves a register whose clock slew exceeds 50 ps to a nearer leaf buffer of the same arrival, and it moved 27 rule-copy registers to leaves below other clock gates. Those registers then load in cycles that their own gate blocks. The same registers are the likely cause of the update engine that never ends in the gate-level runs, which match-11 will show. The move now keeps a register below its own gate (it traces each leaf up through the tree's buffers to the first other cell) and moved 20 registers in the next run. Run match-11 rebuilds from the tree with that fix.
