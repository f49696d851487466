top-8: the top at its new outline, on runs match-15 and renc-8
==============================================================

The top follows the match partition's outline: the height is that of two
rows of 187.9 um partitions and the 10.8 um channel, and the die is 4:3 at
515.8 by 386.6 um (199,432 um2, against 236,546 um2 in run top-7). The bumps
were generated again on this floorplan by ``scripts/bumps.tcl``, 70 VDD and
63 VSS bumps with 280 and 252 feed points, and the sign-off configurations
of the top and its ECO variant take them. The run is one
``make final-bosna_acl`` at commit ad8fa99 with the partitions' stages held
as built, since the match partition's repair stage had changed after its run.

Global routing ends with no overflow, and the detailed router reaches zero in
round 9:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 804 / 103 / 51 / 9 / 5 / 3 / 3 / 1 / 1 / 0

The post-route repair then brings the flow's hold misses from -90.5 ps at SS
and -61.7 ps at FF to -11.5 ps and -19.5 ps with 250 buffers, and routes its
changed nets clean:

.. code-block:: text

   Repair: before, slow: setup WNS -10.9 ps TNS -35.4 ps, hold WNS -90.5 ps TNS -3075.5 ps
   Repair: before, fast: setup WNS 75.0 ps TNS 0.0 ps, hold WNS -61.7 ps TNS -3200.6 ps
   Repair: after, slow: setup WNS -8.4 ps TNS -22.3 ps, hold WNS -11.5 ps TNS -43.0 ps
   Repair: after, fast: setup WNS 74.8 ps TNS 0.0 ps, hold WNS -19.5 ps TNS -1211.9 ps
   Repair: 250 cells added (250 buffers and delay cells), 2 resized, 0 removed, router violations 0 before and 0 after

Sign-off of the top on the partitions' views:

.. list-table::
   :header-rows: 1

   * - Check
     - top-7 (on match-13 and renc-6)
     - top-8 (on match-15 and renc-8)
   * - Setup at SS
     - -51.1 ps
     - -8.4 ps (encoder key to match key, 3 endpoints)
   * - Hold at SS, TT and FF
     - -10.9, -14.8 and -13.4 ps
     - -11.6, -18.1 and -19.5 ps (request into the encoder)
   * - Slew
     - met
     - 2 pins over 320 ps (373 ps worst)
   * - Routing and LVS
     - router 0, 4 shorts from the partitions
     - router 0, LVS clean
   * - IR drop on the top grid, from the bumps
     - 0.95%
     - 0.87% VDD, 0.92% VSS (against its 2%)
   * - Clocks, port registers and slew
     - pass
     - pass
   * - DRC, markers in rules that stock blocks keep
     - 2,154 in 15 rules
     - 31 in 6 rules, inside the match partitions' GDS

The top's sign-off ran whole at commit e041d46 (``SIGNOFF FAIL``, 24 checks
passed), its LVS failing only on the pending row that the clean result
retired.

Flat timing across the three levels (``scripts/flat_timing.sh``, from each
level's sign-off netlist and parasitics, all four match instances):

.. code-block:: text

   flat_timing: summary func   SS     propagated      -79.4      -3883.4      -77.2     -28342.6        0  FAIL
   flat_timing: summary func   FF     propagated        0.0          0.0      -62.6     -23256.4        0  FAIL
   flat_timing: summary shift  SS     propagated        0.0          0.0     -103.4       -304.6        0  FAIL
   flat_timing: summary shift  FF     propagated        0.0          0.0      -60.4       -342.6        0  FAIL

The worst setup path runs from the encoder's key register to a match
partition's key register (``u_renc/key_data[66]`` to ``u_match1/key_q[66]``),
and the worst hold paths from the request port into the encoder's request
register, where the top's own sign-off reads -11.6 ps, and inside the match
partitions on the write registers of slice 3, as in run match-15. The update
operands meet over their two cycles.
