top-6: the top on the partitions of runs match-13 and renc-6
=============================================================

This run builds the top from synthesis to GDS with ``make final-bosna_acl``
on eight threads, at commit 6bf397f, on the routed partitions of runs
match-13 and renc-6. Against run top-5 it repairs slew to 70% of the limit
and hold with 30 ps of margin, and aims the encoder's clock 70 ps after the
top registers' mean on the estimate.

.. code-block:: text

   Partition clock: match pins 395.9 395.5 396.1 395.8 ps at SS, latency inside 460.6 ps, target 856.8 ps
   Partition clock: registers behind 19 buffers, mean 865.6 ps at SS
   Partition clock: encoder behind 5 buffers, pin 696.6 ps and 933.1 ps inside at SS

The match partition's view now gives 460.6 ps of internal clock latency,
45 ps more than match-12's, so the top's register tree stands behind 19
delay buffers. Global routing had no overflow and the detailed router ended
with no violation.

.. list-table::
   :header-rows: 1

   * - Figure, sign-off at SS unless marked
     - top-5
     - top-6
   * - Worst setup, request port to encoder (ps)
     - -70.8 (107 endpoints)
     - met
   * - Worst setup of the top (ps)
     - -70.8
     - -45.6, req_valid to the tag delay line's clock gate (30 endpoints)
   * - Worst hold (ps)
     - -10.7 SS, -15.4 FF
     - -67.0 SS, -46.9 FF, request ports to the tag registers
   * - Pins over 320 ps of slew
     - 21, worst 514.5 ps
     - 13, worst 439.3 ps
   * - Structure and crossings
     - fail (names)
     - pass
   * - Cells without fill and taps, SLVT share
     - 3,974, 7.7%
     - 4,615, 6.5%

Sign-off was run whole (``signoff run signoff/bosna_acl.toml -j 10 --record``,
which wrote the top's rows of ``runs/signoff.csv``). It ends ``SIGNOFF FAIL
bosna_acl (not signed off): 24 passed; failed: drc, lvs, slack, electrical,
levels``. Structure, crossings, clocks, IR (1.03% VSS against the top grid's
2%, with 246 mW on the workload), routing, power, equivalence, the bench,
gate-level simulation and mutants pass. All 2,154 DRC markers in rules that
stock blocks keep lie inside the partitions' GDS (867 in ``u_match1``, 677 in
``u_match2``, 328 in ``u_match3``, 265 in ``u_match0``, 17 in ``u_renc``),
and the 4 shorts are the partitions' own, seen through their pins.

The request paths into the encoder now meet. The hold misses grew with the
depth of the register tree. An input's delay is counted from a register's
clock arrival, and at SS the 5% derates on about 865 ps of clock path open a
window of about 85 ps between the early reference and the late capture
clock, with no common path to credit. Hold repair with 30 ps of margin on the
estimate did not cover it once extracted.

Flat timing
-----------

``scripts/flat_timing.sh`` on the sign-off netlists and parasitics of runs
top-6, match-13 and renc-6:

.. code-block:: text

   mode   corner setup WNS    setup TNS   hold WNS    hold TNS  unannot
   func   SS        -145.4    -214518.0     -105.4     -5784.7        0
   func   FF           0.0          0.0      -47.6     -2643.5        0
   shift  SS           0.0          0.0      -89.2      -162.5        0
   shift  FF           0.0          0.0      -38.9      -244.6        0

The worst flat setup runs from the bridge's operand register into the match
partitions' update engines (``u_match3/u_engine.g_operand[3].operand_q[19]``),
and the worst flat hold again ends on the tag registers. Both cross between
clock paths of about 850 ps that share only the port and the first trunk
buffers: the bridge's clock runs through the 19 delay buffers of the register
tree, the match partitions' through the trunk and their own trees. The top's
balancing against the partitions' latency is therefore the limit of this
clock plan, and the next step is to shorten the match partition's internal
latency rather than to lengthen the top's chain.

The scan flush of the routed top passes on both of its own chains (565 and
89 flip-flops).
