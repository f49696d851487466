match-14: channel rows and placement density, and the global-route trials before them
======================================================================================

The global route of run match-13 kept 6,062 overflow, 4,093 of it on M5 and
1,274 on M3, and detailed routing stopped after two rounds at 18,648
violations. The overflow lay in the west channel and over the SRAMs of
columns 0 and 1, between y 70 and 130 um, that is around the read pins of
rows 1 and 2 beside the middle strip. Reading the placement showed why:

.. code-block:: text

   slice  write registers in the channel / in the strip
     2      0 / 256
     3     47 / 209
     4     71 / 185
    10     56 / 200
    12     31 / 225
   region  cell area (um2)   channel W 1,296   channel E 1,201   strip 1,561 (581 of it write registers)

The two channels hold about 90% of the partition's cells in 62% of its free
area. Around the read pins of rows 1 and 2 the pair AND, the half AND and
the write-data logic filled the channel, and the placer moved the write
registers into the strip, from where their write data ran down to the write
pins 20 to 40 um away over the SRAMs on M5. Global routing counts 6 tracks
per 0.57 um on M5 over an SRAM against 12 in a channel.

Four changes were judged at global route, each on a scratch copy built from
the synthesis of run match-13:

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Global route overflow
     - Outcome
   * - match-14g1
     - rows 0 and 2 flipped, so each half's two rows put their read pins side by side
     - 36,009 (M5 28,774)
     - rejected: the write registers of the inner rows still went to the strip, now farther from their pins
   * - match-14g2
     - as g1, M5 and M6 straps at 10.8 um
     - 31,929
     - rejected, and the sparse grid also on IR (2.2 to 2.4%, plan, Power grid)
   * - match-14g3
     - rows 0.27 um from the SRAMs instead of 1.08 um, placement density 0.70 instead of 0.62
     - 5,294 (M5 2,855, M3 1,379)
     - kept
   * - match-14g4
     - as g3, the update engine fenced into the west end of the strip
     - not reached
     - detailed placement failed (DPL-0033, 19 engine registers outside the fence)

Run match-14 then built the partition from synthesis at commit 6099006 with
the change of g3, and its global route repeated the trial's figures exactly.
Even so, 1,235 of the 4,096 write registers stayed in the strip (1,438 in run match-13).

.. code-block:: text

   [INFO GRT-0096] Final congestion report:
   M2   113726   65161   57.30%   3 / 1 / 136
   M3   227385  157451   69.24%   1 / 7 / 1379
   M4   219076  130242   59.45%   5 / 1 / 364
   M5   653922  306050   46.80%   2 / 8 / 2855
   M6   591591  153978   26.03%   5 / 2 / 560
   Total                                 16 / 19 / 5294

The detailed router was left to run to its own end, but it did not
converge. At the higher density it started from more violations than run
match-13 (48,522 against 40,029 after round 0) and fell by less than a tenth
a round from round 3 on, about 12 minutes a round on eight threads beside the
encoder's route. It was stopped in round 6, so that the encoder and the top
could have the cores, and the run has no routed database.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 48522.
   [INFO DRT-0199]   Number of violations = 27195.
   [INFO DRT-0199]   Number of violations = 28632.
   [INFO DRT-0199]   Number of violations = 19483.
   [INFO DRT-0199]   Number of violations = 16427.
   [INFO DRT-0199]   Number of violations = 15210.

The maps below are drawn by ``scripts/route_map.py`` from the router's report
after round 5 and from the global route's congestion report, in 2 um bins,
north up. The router's violations (M2 1,690, M3 4,918, M4 3,298, M5 2,965,
M6 596, vias V2 to V5 1,743) sit where each channel meets the middle strip:
the half words of both rows arrive there from north and south, the channel's
word leaves along the strip towards the match register, and the spilled
write registers stand beside them. The global route's vertical overflow lies
in the same bands, and its horizontal overflow along the channels.

.. image:: match-14_violations.png

.. image:: match-14_overflow.png

.. list-table::
   :header-rows: 1

   * - Figure
     - match-13
     - match-14
   * - Global route overflow, kept
     - 6,062
     - 5,294
   * - Write registers placed in the strip
     - 1,438
     - 1,235
   * - Router violations after round 1
     - 18,648 (stopped)
     - 27,195
   * - Router violations after round 5
     - not run
     - 15,210 (stopped in round 6)
   * - Register skew and worst port register at SS after the tree, estimate (ps)
     - 73.6, +40.5
     - 71.2, +57.2 (``key_q[61]``)
   * - IR drop on the global-route database, estimate with the powers of match-13
     - 0.686% VDD
     - 0.50% VDD, 0.49% VSS

Not run: the final stage, sign-off and the scan flush of this partition. The
channel-to-strip junctions are the next place to work: the match register
and the final AND spread along the strip rather than at its middle, and the
half words of the outer rows carried over the SRAMs on M5 and M6 to the
strip instead of through the channel.
