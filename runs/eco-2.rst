eco-2: the rule-valid mask on the routed database of run match-15
==================================================================

The ECO stages ran unchanged on the final database of run match-15, whose
reserve now stands across the middle strip just above the middle
(80.1 to 90.9 um by 94.0 to 126.9 um), in one ``make eco-abstract-acl_match``
on four threads at commit 403cad1.

.. code-block:: text

   ECO: reserved area 357.5 um2 in 1 blockages, (80.082 93.960) to (90.936 126.900)
   Count: cells added                        1020
   Count: cells removed                      1
   Count: cells changed                      17
   Count: cells moved                        8
   Count:   added, mask flop                 256
   Count:   added, mask gate                 256
   Count: frozen cells moved or removed      0.03% (limit 10%)

The ECO route's three rounds route the 1,316 nets without wires and keep
every other wire. They ended with 11,474 router violations, against the
frozen database's 342, most of them on the mask's nets in the strip around
the reserve, where the match vector and the priority encoder meet.

The layout sign-off of the ECO database (``make eco-signoff-acl_match``,
groups frozen, placement, routing and slack) kept outline and pins
unchanged, and left routing and slack open:

.. list-table::
   :header-rows: 1

   * - Figure
     - eco-1 (on match-13)
     - eco-2 (on match-15)
   * - Router violations
     - 32,443
     - 11,474
   * - Setup at SS
     - -114.7 ps (rst_n to a mask flip-flop)
     - -154.4 ps (upd_op[1] to the engine's read flag)
   * - Hold at SS and FF
     - -37.5 ps and -37.7 ps
     - -98.4 ps and -84.7 ps, on the frozen write registers
   * - Frozen cells moved or removed
     - 0.07%
     - 0.03%

The hold misses are the frozen database's own, grown by the ECO's hold
repair, which cut the frozen misses from its work. The top was then built on
the four ECO instances by merging the top's GDS of run top-8 again with the
ECO partition's (``make eco-final-bosna_acl``). Its sign-off, limited to
placement, routing, slack, clocks, electrical, LVS, macros, levels and IR
(``SIGNOFF FAIL``, 5 passed), read setup -54.2 ps at SS from the core reset
synchronizer to ``u_match2/rst_n``, which now also loads the mask
flip-flops, the frozen top's hold misses (-19.5 ps at FF), one VDD-to-VSS
short inside the ECO partitions' GDS, and the ECO partition without a whole
sign-off run of its own. Flat timing with the four ECO instances:

.. code-block:: text

   flat_timing: summary func   SS     propagated     -111.6     -18172.9      -97.4     -56775.6        0  FAIL
   flat_timing: summary func   FF     propagated        0.0          0.0      -83.9     -62538.6        0  FAIL
   flat_timing: summary shift  SS     propagated        0.0          0.0      -98.2       -301.6        0  FAIL

Not run: the ECO's bench, coverage and mutants at this commit (they ran at
8e625d1 on the same patches), the ECO partition's DRC, LVS and whole
sign-off, and the ECO top's DRC, bench and mutants.
