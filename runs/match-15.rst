match-15: the middle strip between columns 1 and 2
===================================================

Runs match-13 and match-14 kept 6,062 and 5,294 global-route overflow, most
of it on the vertical layers (M5 2,855 and M3 1,379 in run match-14), and the
detailed router did not converge. Counting wires and tracks at the gap between
a row's read and write pin bands showed why. The 11.8 um channels carried the
512 read-to-write wires of each facing pair and, in the rows beside the
horizontal strip, the 256-bit half words of the outer rows on their way to
the strip, about 770 wires against about 470 vertical tracks on M3 and M5.

The arrangement was changed so that no half word runs to a horizontal
strip. The strip now stands between columns 1 and 2, the rows stack with no
strip between them, and rows 0 and 2 are flipped, so that rows 0 and 1, and
rows 2 and 3, put their read pins side by side (plan, Match partition). The
outline is 171.1 by 187.9 um (32,148 um2, against 32,145 before), with 13.2 um
channels and an 11.7 um strip.

Trials at global route
----------------------

Each trial was built from synthesis on a scratch copy, on four threads.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change against the arrangement
     - Global route overflow
     - Write registers in the strip
     - Outcome
   * - match-15g
     - the arrangement as above
     - 483 (M3 87, M4 51, M5 125, M6 217)
     - 662
     - kept
   * - match-15g2
     - the channel level of the AND grouped by rows, so that it stands in the strip
     - 1,914 (M4 405, M6 936)
     - not counted
     - rejected
   * - match-15g3
     - routability-driven global placement off
     - not reached
     - 646
     - stopped at placement, the placer's inflation is not the cause
   * - match-15g4
     - placement density 0.80
     - not reached
     - 652
     - stopped at placement, density is not the cause
   * - match-15g5
     - timing-driven global placement off
     - not reached
     - 776
     - stopped at placement

The registers that leave their channel belong only to the slices of
columns 1 and 2, whose backs face the strip (up to 130 of a slice's 256).
Each one costs two wires across its SRAM on M6, and its clock comes from a
tree that reaches across the SRAM too. Neither the inflation, the density
nor the timing weights moved them back, so their cause is the crowding at
the write pin bands, which the strip relieves at the price of one SRAM's
width. Fences for the channels are left untried, since repair and clock
buffers join no fence.

The global route of trial match-15g on eight threads, in the first build of
the arrangement, repeated the trial's 483 exactly.

Review fixes
------------

The arrangement's review (design review, S-1 to S-8) found key and hit pins
under M5 straps, an M5 strap pair 0.068 um from column 2's pin edge, the hit
pins 45 um from the hit registers, and the key register's clock leaves in the
strip across an SRAM from the registers, with 139 ps of clock slew at the
typical corner against 60 ps. The pins now keep off the straps, the M5 straps
start 1.74 um in, the hit pins stand at the strip's mouth, and a leaf buffer
whose registers' centre lies over 20 um away moves there after the tree.
The floorplan check holds the first two and failed on the first build.

.. code-block:: text

   after the tree, worst clock-pin slew (ps)     first build   this run
     slow                                           140.9        58.7
     typical                                        139.0        51.1
     fast                                            -           48.6
   register skew at SS (ps)                         139.5       139.6
   port register farthest from the mean at SS (ps)  -21.7       -21.6

With the straps moved, global routing ends with 716 overflow after its
repair, against 483 in the trial.

.. code-block:: text

   [INFO GRT-0096] Final congestion report:
   M2   113497    55228   48.66%   1 / 0 / 7
   M3   223616   164357   73.50%   0 / 2 / 192
   M4   218324    82999   38.02%   2 / 0 / 72
   M5   649519   273879   42.17%   0 / 2 / 287
   M6   592917   225668   38.06%   2 / 0 / 158
   Total                                  5 / 4 / 716

Detailed route
--------------

The router, stopped after round 12 by the partition's settings, fell faster
than in any earlier run of the partition:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 21540.    round 0
   [INFO DRT-0199]   Number of violations = 10241.
   [INFO DRT-0199]   Number of violations = 9960.
   [INFO DRT-0199]   Number of violations = 3582.
   [INFO DRT-0199]   Number of violations = 2453.
   [INFO DRT-0199]   Number of violations = 1833.
   [INFO DRT-0199]   Number of violations = 1214.
   [INFO DRT-0199]   Number of violations = 980.
   [INFO DRT-0199]   Number of violations = 960.
   [INFO DRT-0199]   Number of violations = 813.
   [INFO DRT-0199]   Number of violations = 518.
   [INFO DRT-0199]   Number of violations = 424.    round 11

The rounds took 2 to 5 minutes each on eight threads, against about 12 in
run match-14. The 342 markers of the router's last report (135 end-of-line
keep-outs, 88 shorts, 50 spacing) sit in a few spots by the hubs where two
rows' read pins meet, most of them in the east channel. The maps below are
drawn by ``scripts/route_map.py`` from that report, by layer (M2 to M6, then
V3 to V5), and from the global route's congestion report, in 2 um bins,
north up.

.. image:: match-15_violations.png

.. image:: match-15_overflow.png

Post-route repair and sign-off
------------------------------

On the extracted wires the routed partition missed setup by 87.9 ps and hold
by 62.5 ps at SS with the flow's constraints. The post-route repair added
704 buffers and rerouted 1,542 nets, but its router ended with 4,667
violations against the 342 it was given, so the stage dropped the repair
and passed the routed database on unrepaired:

.. code-block:: text

   Repair: before, slow: setup WNS -87.9 ps TNS -7717.1 ps, hold WNS -62.5 ps TNS -5410.0 ps
   Repair: 704 cells added (704 buffers and delay cells), 69 resized, 24 removed
   Repair: router violations 342 before and 4667 after
   Repair: DROPPED, the repair left 4667 router violations, more than the 342 of the routed database, which goes on unrepaired

Sign-off ran whole on the final database at commit 403cad1
(``SIGNOFF FAIL``, 22 checks passed):

.. list-table::
   :header-rows: 1

   * - Check
     - match-13
     - match-15
   * - Routing, router violations in the database
     - 18,522
     - 342
   * - DRC, markers in rules that stock blocks keep
     - 2,005 in 12 rules
     - 65 in 5 rules (M4, M5, M6, V4, V5 spacing)
   * - LVS shorts
     - 699
     - 48
   * - Setup at SS
     - -89.9 ps
     - -87.4 ps (update operands at the pins)
   * - Hold at SS and FF
     - -36.1 ps at FF
     - -62.5 ps and -63.1 ps (write registers of the slices beside the strip)
   * - Port registers within 40 ps of the mean at SS
     - 16 over, worst 80.3 ps
     - 251 over, worst 67.0 ps
   * - Clock slew at TT
     - within 60 ps
     - within 60 ps
   * - Slew, pins over 320 ps at SS
     - 0
     - 82, worst 394 ps (no repair)
   * - IR drop
     - 0.685% VDD
     - 0.343% VDD, 0.340% VSS (sign-off, on the M6 pins; SRAM power from the typical view, an estimate)
   * - Bench, gate-level simulation, equivalence, IR, crossings, macros, grid
     - pass
     - pass

The write registers of the strip-side slices, their clock tree reaching
across the SRAMs, and the port registers' balance against the gated write
registers are the next causes to work: the first two cost the hold, the
third the port skew and the operands' setup. The scan flush through every
chain of the routed netlist passes (``scripts/scan_flush.sh``).
