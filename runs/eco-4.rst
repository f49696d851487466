eco-4: the mask gates at their match registers, on the database of run match-20
================================================================================

Cause
-----

The ECO route of run eco-3 left 13,406 violations after its round 0 and
6,581 after round 1 on the database of run match-20 (a repeat of eco-3's
insertion and repair in its scratch build folder, routed with
``-droute_end_iter 1`` to write the router's report). Of the 6,581, 5,572
lay in the 10 by 40 um of the middle strip from 80 to 90 um in x and 80 to
120 um in y, at the reserve's bottom edge (93.96 um), and of the nets
the markers named, 2,876 were masked match bits, 1,346 encoder inputs and
697 match bits:

.. code-block:: text

   1269 ('Short', 'M3')
    581 ('Lef58EolKeepOut', 'M3')
    573 ('Lef58EolKeepOut', 'M5')
    537 ('Lef58EolKeepOut', 'M4')
    533 ('Short', 'M5')
   10 um tiles: 3037 (80, 90)   1288 (80, 100)   645 (80, 80)   602 (80, 110)

The insertion started each new cell at the mean of its neighbours and held
it inside the reserve. A mask gate's neighbours are its match register and
the encoder inputs it drives, all below the reserve, so all 256 gates were
held at its bottom edge and legalized into its lowest 5 um (y 94.1 to
99.2 um), and the match vector crossed that 7.9 um wide edge twice: up to
the gates and down to the encoder. The incremental global route after the
ECO's repair kept 5,079 overflow, 2,104 of it on M3 and 1,960 on M5, the
vertical layers.

Fix
---

The mask's flops, decode and clock gates stay in the reserve. Each of the
256 mask gates starts at the mean of its frozen neighbours, the match
register and the encoder inputs, and is legalized on the free sites there,
with every frozen cell held (``flow/lib/eco_insert.tcl``). Only the mask
flops' outputs then cross the reserve's edge.

Run
---

The insertion and repair stages of the ECO on the final database of run
match-20, with the changed ``flow/lib/eco_insert.tcl`` and the other ECO
scripts as committed, in a scratch build folder at four threads.

.. code-block:: text

   ECO: 658 new cells placed in the reserve
   ECO: 256 mask gates placed on free sites beside their match registers, at most 29.5 um from them
   Total           964888         50970            5.28%             1 /  8 / 357
   ECO: after hold repair, on the global route, slow: setup WNS -144.1 ps TNS -14500.0 ps, hold WNS -24.1 ps TNS -106.8 ps
   ECO: after hold repair, on the global route, fast: setup WNS 24.9 ps TNS 0.0 ps, hold WNS -25.8 ps TNS -208.7 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - gates in the reserve (eco-3 repeated)
     - gates at their registers and loads (eco-4)
   * - Global route overflow after the ECO's repair
     - 5,079 (M3 2,104, M5 1,960)
     - 357 (M3 183, M5 170)
   * - Global route demand
     - 75,771
     - 50,970
   * - Router violations after rounds 0 and 1
     - 13,406 and 6,581
     - 4,747 and 1,051
   * - Setup at SS, global route after repair
     - -116.1 ps
     - -144.1 ps
   * - Hold at FF, global route after repair
     - -25.8 ps
     - -25.8 ps

The overflow maps of the ECO's incremental global route are drawn by
``scripts/route_map.py`` from each run's ``eco_congestion.rpt``, horizontal
on the left and vertical on the right, north up, in 2 um bins, each scaled
to its own peak: with the gates in the reserve (``eco-4_overflow_before.png``,
171 a bin at most) and between their registers and loads (``eco-4_overflow.png``, 44).

.. image:: eco-4_overflow_before.png

.. image:: eco-4_overflow.png

The router's counts after each round, 0 to 14, were 4,747, 1,051, 831,
656, 576, 540, 525, 524, 523, 494, 492, 366, 253, 167 and 109; the run was
then stopped, so it has no routed database.

The run printed its gates' line in an earlier wording; the insertion now
says "between their match registers and the encoder inputs they drive".
Setup at SS stays the ECO's open item, as in run eco-2, whose worst path
ran from ``upd_op[1]`` to the update engine. On this run's repaired
database, timed with wires estimated from placement (coarser than the
global route's figure above), the worst setup paths at SS ran from
``scan_in`` ports to write registers (-147.7 ps), from ``key_valid`` to the
key clock gate (-135.4 ps) and from ``upd_op[1]`` to a mask clock gate
(-119.9 ps); the first two are frozen paths. Not run on this database: the
routed repair, the final stage, sign-off and flat timing.
