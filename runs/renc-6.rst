renc-6: repair margins and three detailed rounds for the encoder
================================================================

This run rebuilds the encoder from synthesis at commit 26c2ca3 with the two
changes that run renc-5 asked for: repair aims at 20 ps of setup margin and
at 80% of the slew limit (``SETUP_SLACK_MARGIN`` and ``SLEW_MARGIN`` 20), and
the detailed router runs rounds 0 to 2 (``DETAILED_ROUTE_END_ITERATION`` 2).
It ran on six threads beside the match partition and the top, so its rounds
took about twice as long as alone (two hours for the three).

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 11437.
   [INFO DRT-0199]   Number of violations = 2823.
   [INFO DRT-0199]   Number of violations = 2441.

The clock-tree stage later counted as changed, because the list of clock
scripts had grown by one that the encoder does not read. The make that
followed repeated the encoder's tree and global route on eight threads
before it was stopped. The tree came out identical (same database checksum),
the global route did not, since its repair depends on the thread count. The
routed database is the one routed from the six-thread global route, and the
stages were stamped as current.

.. list-table::
   :header-rows: 1

   * - Figure
     - renc-5
     - renc-6
   * - Router violations after the last round
     - 11,600 (round 0)
     - 2,441 (round 2)
   * - Setup WNS at SS, sign-off (ps)
     - -30.6 (8 endpoints)
     - -29.8 (6 endpoints)
   * - Hold WNS, sign-off (ps)
     - +8.4
     - +8.0
   * - Pins over 320 ps of slew
     - 6
     - 0
   * - DRC markers in rules that stock blocks keep
     - 693
     - 209
   * - LVS shorts
     - 379
     - 100
   * - IR drop, worst rail
     - 0.34% VSS
     - 0.35% VDD
   * - Clock slew at TT, port skew at SS
     - 42.5 ps, 9.7 ps
     - 53.8 ps, 11.6 ps

Sign-off was run whole (``make signoff-acl_renc SIGNOFF_ARGS=--record``) and
ends ``SIGNOFF OPEN`` with 22 checks passed. Electrical now passes. Slack,
routing (2,045 items in the check), DRC and LVS stay open.

The setup margin did not reach the configuration read-back. Its worst path
runs from the address register through the entry decode and a buffer tree to
the read-data register, and a BUFx2 with nine loads takes 158 ps of it:

.. code-block:: text

   0.5445 v place5608/Y (BUFx10_ASAP7_75t_L)   fanout 52
   0.7021 v place5607/Y (BUFx2_ASAP7_75t_L)    fanout 9
   0.9820   data arrival time at cfg_rdata[0]$_DFF_P_/D
   -0.0298  slack (VIOLATED)

That cell is the first candidate for a sizing change by ECO on the routed
database. Not run: more detailed rounds, the scan flush of this database
(the flush of run renc-4 passed).
