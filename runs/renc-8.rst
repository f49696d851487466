renc-8: the encoder's grid on the M5 tracks, routed to zero violations
======================================================================

This run rebuilds the encoder from synthesis, in one ``make abstract-acl_renc``
on six threads beside the match partition's runs, with the M5 straps at
5.388 um from the core's edge, on the M5 track grid (design review, F1-2),
and the detailed router stopped after round 10. Global routing ends with no
overflow. The router reached zero in round 9:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 10226.   round 0
   [INFO DRT-0199]   Number of violations = 2439.
   [INFO DRT-0199]   Number of violations = 2328.
   [INFO DRT-0199]   Number of violations = 355.
   [INFO DRT-0199]   Number of violations = 159.
   [INFO DRT-0199]   Number of violations = 124.
   [INFO DRT-0199]   Number of violations = 53.
   [INFO DRT-0199]   Number of violations = 26.
   [INFO DRT-0199]   Number of violations = 26.
   [INFO DRT-0199]   Number of violations = 0.      round 9

The rounds took 10 to 43 minutes each, the last one the longest. On the
extracted wires the routed block met setup and hold at both corners with the
flow's constraints, with no slew or capacitance miss:

.. code-block:: text

   Repair: before, slow: setup WNS 5.3 ps TNS 0.0 ps, hold WNS 32.2 ps TNS 0.0 ps
   Repair: before, fast: setup WNS 116.8 ps TNS 0.0 ps, hold WNS 9.2 ps TNS 0.0 ps
   Repair: before: 0 slew and 0 capacitance violations

The first repair attempt still added 16 buffers for the setup margin of
20 ps and gave the clean route 1,267 violations in the router's first round
on the 35 changed nets. It was stopped, and the repair stage now passes on a
routed database that meets its constraints without changes, as this one
did.

.. list-table::
   :header-rows: 1

   * - Figure
     - renc-6
     - renc-8
   * - Router violations in the database
     - 2,441
     - 0
   * - LVS shorts
     - 100
     - 0
   * - Setup at SS (sign-off)
     - -29.8 ps
     - met

The scan flush through every chain of the routed netlist passes
(``scripts/scan_flush.sh``).
