renc-7: the encoder's grid at 10.8 um, and the router left to its end
=====================================================================

This run rebuilds the encoder from synthesis at commit 6099006, in one
``make final-acl_renc`` on six threads beside the match partition's run. Two
things change against run renc-6. The M5 and M6 straps stand 10.8 um apart
instead of 5.4 um, half a pitch in from each edge of the core, which halves
the via stacks from the rails to M5. The detailed router has no round limit.

The pitch comes from solving the static drop of the routed database of run
renc-6 with sign-off's power for each instance, with the grid rebuilt at each
pitch (plan, Power grid):

.. code-block:: text

   pitch 5.4 um, as built in renc-6       Worstcase IR drop: 2.46e-03 V   0.351%
   pitch 10.8 um, first strap 0.3 um in   Worstcase IR drop: 7.22e-03 V   1.03%, east edge
   pitch 10.8 um, first strap 5.4 um in   Worstcase IR drop: 4.52e-03 V   0.65% VDD
                                          Worstcase IR drop: 4.55e-03 V   0.65% VSS

At the stock offset the last strap did not fit at the east edge, and the key
registers stood 11 um from the grid. Half a pitch in from each edge, an open
rail end carries the same drop as the middle of a span fed from both sides.

Global routing ends with no overflow. The router's rounds:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 9794.   round 0, 00:23:16
   [INFO DRT-0199]   Number of violations = 2400.   round 1, 00:41:45
   [INFO DRT-0199]   Number of violations = 2294.   round 2, 00:55:32
   [INFO DRT-0199]   Number of violations = 299.    round 3, 00:34:46
   [INFO DRT-0199]   Number of violations = 135.    round 4, 00:17:33
   [INFO DRT-0199]   Number of violations = 7.      round 5, 00:11:34
   [INFO DRT-0199]   Number of violations = 4.      round 6, 00:10:33
   [INFO DRT-0199]   Number of violations = 4.      round 7, 00:04:12

Against 2,441 after three rounds in run renc-6, the router reached 4
violations in round 6. The last four are a short and a spacing miss between
two clock nets of ``u_dst_table.g_entry[11]`` on M4 and M5, and an
end-of-line keep-out on M2 between two signal nets, all near (92, 21) um.
The router then goes on towards its 64th round, and round 8 had run 13
minutes with the same four when the run was stopped, to leave time for the
records. The run has no routed database.

.. list-table::
   :header-rows: 1

   * - Figure
     - renc-6
     - renc-7
   * - Router violations, last round
     - 2,441 (round 2)
     - 4 (round 7)
   * - Placement utilization
     - 56.1%
     - 56.1%
   * - Register skew and worst port register at SS after the tree, estimate (ps)
     - 11.6 (sign-off)
     - 28.5, +15.4
   * - IR drop, worst rail
     - 0.351% VDD (sign-off)
     - 0.65% (estimate on the renc-6 database)

The grid's straps stand 0.012 um off the M5 tracks, because 5.4 um from the
core's edge is not a whole number of M5 pitches (design review, F1-2). The
next run puts them at 5.388 um and stops the router after round 10, with the
post-route repair stage to clear what it leaves. Not run: the final stage,
sign-off and the scan flush.
