eco-1: the rule-valid mask on the routed match partition
========================================================

This run takes the late change as an ECO on the routed database of run
match-13, the best routed match partition so far, at commit 8e625d1
(``make eco-final-acl_match``, four threads, in ``build/acl_match_eco``). The
patched RTL is synthesized with the frozen partition's settings, the mask's
cells are copied from that netlist into the frozen database and placed in
the area reserved beside the priority encoder with every frozen cell held,
and the changed nets are routed again.

Synthesis folded the 256 AND gates into the encoder's first-stage gates, so
the script copies the 256 mask flip-flops (swapped to the scan flop), the 16
clock gates and the 370 gates in front of them, and builds the mask itself
as 256 OR gates of the two inverted outputs, which is the inverted masked bit
that the frozen encoder already reads. Equivalence of the result to the new
netlist has not been run. The mask flip-flops join chains 1, 6 and 7, whose
lengths become 611, 696 and 695, with the scan ports unchanged.

.. code-block:: text

   Added 1,034 (256 scan flops, 16 clock gates, 256 mask gates, 386 other mask cells, 120 repair buffers)
   Removed 13, resized 11, moved 8: 0.07% of the frozen cells, against 10%
   [INFO DRT-0199]   Number of violations = 71161.
   [INFO DRT-0199]   Number of violations = 54998.
   [INFO DRT-0199]   Number of violations = 52272.
   [INFO DRT-0199]   Number of violations = 46016.

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - match-13
     - eco-1
   * - Router violations (check)
     - 18,522
     - 32,443
   * - Setup at SS
     - -89.9 ps, 2,021 endpoints
     - -114.7 ps, 2,597 endpoints (``rst_n`` to a mask flop)
   * - Hold at SS and FF
     - -2.3 ps, -36.1 ps
     - -37.5 ps (``upd_op[0]`` to a mask flop), -37.7 ps
   * - Frozen check, placement check
     - 
     - pass, pass

Sign-off ran the groups frozen, placement, routing and slack only
(``signoff run signoff/acl_match_eco.toml --only frozen,placement,routing,slack``):
frozen and placement pass, routing and slack fail. The incremental global
route did not finish on this database, so the block is routed globally in
full after repair. Of the router's markers, 13,895 touch a mask net: the 512
mask wires run from the match register at x 59 to 76 um to the reserve at
x 116 to 157 um. The mask's port paths miss setup and hold on the same
endpoints, since the reserve stands about 200 um from the update pins and a
VALIDATE must be written at the edge that samples the start.

The ECO inherits the frozen database's unfinished route, so its figures say
little about the change alone. Next: the OR gates beside the match register,
an input buffer of the mask's own on the update ports, and the run repeated
on the final frozen database. Not run: the logic checks, DRC, LVS, IR, power,
the scan flush of the ECO netlist and the top with four ECO instances.
