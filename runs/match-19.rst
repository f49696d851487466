match-19: the match partition again from an empty build folder, and the router let run on
==========================================================================================

The machine came without its build folder once more, so ``make -j3
signoff`` started from an empty one at commit 3b8762a. Every stage of the
match partition repeated run match-18 exactly, with the thread counts
pinned: global routing kept the same 615 overflow, the detailed router
stopped after its 13th round on the same count, and both repair rounds read
as before.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 535.
   [INFO DRT-0199]   Number of violations = 466.
   Repair: 207 cells added (207 buffers and delay cells), 41 resized, 2 removed
   Repair: 3 cells added (3 buffers and delay cells), 7 resized, 1 removed, router violations 259 before and 207 after
   Repair: after, slow: setup WNS -4.9 ps TNS -5.6 ps, hold WNS 10.7 ps TNS 0.0 ps

Sign-off ran whole in the same make and ended ``SIGNOFF OPEN acl_match (not
signed off): 24 passed; open: routing, drc, lvs, slack, electrical``. Every
figure matched those that run match-18 recorded, so ``record`` passed: setup
-5.8 ps at SS (``key_valid`` to ``u_key_gate.u_icg/ENA``, 4 endpoints), hold
+10.0 ps, 207 router violations, 32 DRC markers, 33 shorts, 22 slew pins and
0.438% IR drop (typical SRAM view, an estimate). The layout picture drawn
from this run's final report is pixel for pixel that of run match-18, so
``runs/acl_match_route.png`` stands for both.

Where the markers stand
-----------------------

The database was read for the SRAM places and the M5 straps. Every marker
and short lies in the read pin bands of column 2 (slices 10, 12 and 14),
whose pins face the east channel at x = 124.564 um. The nearest strap pair
stands 1.32 um east of that edge (VSS at 125.88 um, VDD at 126.07 um), and
its via stacks drop to the rails of every row in the channel. The M4
spacing markers sit on that strap's x, and the M5 ones on the pin edge:

.. code-block:: text

   fail rule/M4.S.1: 2 of 'Min. vertical spacing between M4 : 24nm' at (125.94, 149.03), (125.94, 149.02)
   fail rule/M4.S.2: 4 of 'Min. horizontal spacing between M4 : 40nm' at (124.77, 143.92), (124.74, 143.92), (124.62, 57.76) and 1 more
   fail rule/M5.S.2: 10 of 'Min. vertical spacing between M5 : 40nm' at (124.57, 145.51), (124.67, 145.24), ...

Every M4 track of a read band carries a pin, so the pins that meet a via
stack's M4 landing must turn within 1.3 um of the edge. The other three pin
edges have a strap pair 0.82 to 1.25 um away and no marker, so the stacks
alone do not explain why column 2 is the one that fails. Nothing was changed
for it in this run.

The router let run to its own end
---------------------------------

The route stage stops the router after round 12 (``DETAILED_ROUTE_END_ITERATION``
in the partition's settings), and the repair's routes stop there too. As a
trial, the route stage's database (466 violations) was routed again in a
session of its own on four threads, with no end round. Rounds 0 to 2 find no
net without wires and change nothing. The router sets each round's costs by
the round's number, so the trial's rounds 3 to 12 run the route stage's
last rounds again, and from round 13 on it runs what the route stage never
reached:

.. list-table::
   :header-rows: 1

   * - Round of the trial
     - 0 to 2
     - 3
     - 6
     - 9
     - 12
     - 13
     - 15
     - 18
     - 19
     - 21
     - 22
   * - Router violations
     - 466
     - 440
     - 389
     - 372
     - 347
     - 261
     - 196
     - 144
     - 117
     - 62
     - 44

The count falls by a few each round up to round 12 and then much faster,
as the router's own schedule changes how it rips up and what it charges
(from round 21 its log names them guides tiles rounds). The flow had never
let the router reach those rounds. The trial was still running when this
record was written, in round 23 at about 10 minutes a round on four threads
beside two other runs, so whether it ends at zero is not known.

The trial ran on until that session ended. Its log reads 43 violations at
rounds 24 to 27, 21 at round 28 (the first stubborn tiles round), 20 at
round 31 and 18 at rounds 32 to 34, and it was stopped in round 35, about
three and a half hours after it started. Left to itself, the router gets
close to zero only slowly, and the markers stay at column 2.

What follows
------------

The route stage now lets the router run to its own end,
and the repair stage's routes too. This changes the partition's settings,
so the whole partition is built again and its sign-off figures are
recorded anew. The via stacks beside the read pin bands are the next thing
to measure if markers stay at column 2.
