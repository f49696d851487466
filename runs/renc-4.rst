renc-4: a squarer encoder, and a first routed database
======================================================

In renc-3 the encoder was a strip 165.9 by 28.1 um, and its global route loaded the horizontal layers far more than the vertical ones. With the stitched chains and the clock-tree scripts of match-9, the same strip routes globally with no overflow but with this usage:

.. code-block:: text

   M2               71232         50484           70.87%             0 /  0 /  0
   M3              144838         75057           51.82%             0 /  0 /  0
   M4              137654         85276           61.95%             0 /  0 /  0
   M5              129584         18339           14.15%             0 /  0 /  0
   M6               87000         47596           54.71%             0 /  0 /  0

The outline is now derived at an aspect ratio of 0.35 and 56% utilization, two points under the 58% start and within the 3 points that the floorplan check allows. The block comes to 110.6 by 43.2 um (core 109.7 by 42.1 um), and the request pins spread over a 43 um west edge.

.. list-table::
   :header-rows: 1

   * - Figure
     - Strip (renc-3 settings, 4 threads)
     - Squarer outline (this run)
   * - Outline (um)
     - 165.9 x 28.1
     - 110.6 x 43.2
   * - Utilization before placement, with growth
     - 0.576
     - 0.558
   * - Global route wire (um)
     - 194,159
     - 180,519
   * - Usage M2 / M4 / M6
     - 71% / 62% / 55%
     - 66% / 54% / 42%
   * - Violations after the first detailed pass
     - 11,892 (a 2 h pass with one site of padding)
     - 11,304 (51 min on seven threads, 4 h 25 min of processor time)

The squarer outline shortens the wire and unloads the horizontal layers, but the detailed router's first pass leaves as many violations as before, most of them on M2 at the cells' pins:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   CutSpcTbl            0      0      0      0    246      0    224      0     35      0
   EOL                  0    480      0    142      0    132      0     35      0      0
   Metal Spacing       34    245      0    933      0    658      0    113      0     36
   Recheck              7   1116      0    733      0    261      0     58      0     10
   Short                0    666     43    326      9    527     10     82      5     38
   eolKeepOut           0   2730      0    482      0    723      0    165      0      0

So congestion does not set the router's pace here. The record of renc-3 called the grid's 5.4 um strap pitch twice the platform's. That was wrong: the platform's own M1, M2, M5 and M6 grid uses the same 5.4 um pitch, so the grid is not the difference either.

A first try set to end after round 3 (``DETAILED_ROUTE_END_ITERATION`` 3, which counts from round 0) was stopped by hand during round 1, at 7,241 violations after 54 minutes of it, because it would have ended hours after the others. The first pass of the flow now stops after round 0, and antenna repair after routing is left out, because the platform has no antenna diode and each repair round reruns the router. This gives a routed database and a GDS with violations, on which the sign-off runs.

At placement the squarer block holds 13,458 cells without taps and ties at 52.3% of its core, against 57.6% for the strip in renc-2. The outline allows placement 8% of growth, which the strip needed for timing repair and this block did not, so the first placement ends 5.7 points under the 58% start, outside the 3 points that the plan allows there. The routed block reaches 55.9%. The next outline is derived with less growth.

The flow's final report on the extracted parasitics gives -23.2 ps of setup at SS (TNS -58.0 ps) and +7.8 ps of hold at FF, with no slew or capacitance violation.

Sign-off was run whole on this database (``make signoff-acl_renc SIGNOFF_ARGS=--record``, which also wrote the encoder's rows of ``runs/signoff.csv``). It ends ``SIGNOFF FAIL`` with 21 checks passed, among them equivalence, gate-level simulation, clocks, power and IR, and five failed:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - slack
     - setup -23.2 ps at SS, ``cfg_addr_q[6]`` to ``cfg_rdata[4]``, 6 of 6,845 endpoints; hold met at every corner
   * - electrical
     - 6 scan outputs reach a flip-flop with no buffer between
   * - routing, drc, lvs
     - 11,304 router violations, 678 DRC markers in 11 rules that stock blocks do not break (on 36 of 60 windows), 359 shorts (among them VDD to VSS)

.. code-block:: text

   ir    drop/VDD  0.23371 % (at most 1), 1.64 mV at delaybuf_6_clk (89.964, 32.67)
   ir    drop/VSS  0.30014 % (at most 1), 2.1 mV at clkbuf_leaf_11_clk (90.882, 32.94)
   power total     3.412 mW on the run test=workload, mode func, corner TT
   clocks          port registers within 10.7 ps of the mean at SS, worst clock slew 34.8 ps at TT

Placement buffers every port, so the scan outputs most likely lost their buffers to the buffer removal of setup repair, which sees the chain links timed at speed. That is not confirmed yet. Not checked here: the layout after more rounds of detailed routing, and the top on this view.
