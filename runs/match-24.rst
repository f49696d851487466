match-24: the match partition from an empty build folder, routed, repaired and signed off
=========================================================================================

``make -k -j3 signoff`` from an empty build folder, on a new machine, with
the flow of commit 5a61e83; the routed repair ran again at commit 8be7c48
in ``make -k -j2 signoff-acl_match eco-signoff-acl_match``, after the
change described below. No stage input of the match partition differs
between the two commits except ``flow/lib/repair_routed.tcl``, so the run
stands for 8be7c48. The encoder was built beside it (run renc-10).

Repeatability
-------------

The clock tree, the global route and the detailed route repeated run
match-23, which was built on match-21's placement, figure for figure: the
tree's port register delays (170, then 96 registers), the global route
(overflow 86, 516,842 um, setup -1.26 ps and TNS -3.51 ps at SS, hold
-8.60 ps after the last legalization) and the router's count after each
round up to 30:

.. code-block:: text

   26991 9279 9047 2974 1559 1199 835 731 656 628 471 368 344 286 167 92
   81 81 37 34 34 16 16 16 16 17 17 16 16 16 16

The placement (53.3% beside the macros, 3,866.0 um2 of cells) was not
compared with match-21's, whose record gives no such figures. The route
stage stopped after round 30 as set (7,302 s on eight threads).
Its 16 markers are match-23's: 14 against the M2 obstructions that keep
via pads off the SRAM pin edges, and 2 real ones, M4 spacing and end of
line at column 1's pin edge (x 47.945 um, ``g_slice[5].u_ram.read_data[177]``).

Routed repair
-------------

On the extracted wires, with the M2 obstructions removed:

.. code-block:: text

   Repair: before, slow: setup WNS -58.6 ps TNS -2942.4 ps, hold WNS 1.6 ps TNS 0.0 ps
   Repair: before, fast: setup WNS 94.7 ps TNS 0.0 ps, hold WNS -0.6 ps TNS -1.1 ps
   Repair: before: 22 slew and 0 capacitance violations

The first attempt repaired hold to the flow's 10 ps margin. Its hold
repair passed the worst miss after 11 buffers and went on to 165 for the
margin, so 172 cells and 362 nets were rerouted, and the router held 253
violations from its eighth round (1,502, 250, 1,771, 490, 453, 301, 279,
260, 253, ...). Such a route is dropped by the stage, as in run match-20
(274), so the attempt was stopped and the routed repair now works to the
constraints alone, without the earlier stages' margins (commit 8be7c48).

The second attempt added 10 cells, resized 6 and removed 2, and routed 39
nets: the router went 965, 141, 123, 15, 6, 6, 1 and stayed at 1, fewer
than the 2 it was given. The extracted result was worse, and the stage
dropped it:

.. code-block:: text

   Repair: after, slow: setup WNS -109.8 ps TNS -7750.8 ps, hold WNS 1.6 ps TNS 0.0 ps
   Repair: after, fast: setup WNS 96.2 ps TNS 0.0 ps, hold WNS 2.1 ps TNS 0.0 ps
   Repair: after: 25 slew and 0 capacitance violations
   Repair: DROPPED, negative slack -7750.8 ps and 25 electrical misses after, against -2943.5 ps and 22 before; its input goes on (5_4_repair.odb kept)

The unrepaired routed database went on to the final stage.

The setup miss
--------------

All 74 setup misses are write registers of slice 5, on the insert path
from the engine's word counter. The path read on the final database with
its SPEF, and on the global route's estimate:

.. code-block:: text

   Point                               global route    extracted
   u_engine.word[0]/QN                     570.7          565.2
   place6687/Y (BUFx10, x 84.1 y 22.4)     733.2          718.7
   place6683/Y (BUFx10, x 85.0 y 171.7)    830.3          861.9
   wire7871/Y (BUFx24, 83 loads)           891.1          925.8
   place6682/Y (BUFx6f, 67 loads)         1027.1         1064.7
   write_data[255]/D                      1097.8         1155.5
   slack                                    -0.6          -58.6

The engine stands at the partition's bottom edge, beside the update pins,
and slice 5 in the second column's third row. The buffer tree takes the
signal 150 um up the middle strip on M5 to ``place6683`` near the top edge,
since the strip is the only free row space between the columns, and back
down 34 um to the channel beside slice 5. That one M5 net carries 46 ps
more on the extracted wires than on the estimate (221.7 ps of slew at
``place6683``), and the stage after ``place6682`` another 21 ps. The write
registers of slice 5 also take their clock at 340.7 ps at SS against the
engine's 429.3 ps. The repair's buffer was judged on a placement estimate
of its new nets (-4.7 ps) and came out at -109.8 ps once routed. The
detour through the top of the strip, and not the repair, is the cause to
remove; it is not mended in this run.

Sign-off
--------

``signoff run signoff/acl_match.toml -j 4`` on the final database, from
make:

.. code-block:: text

   OPEN  electrical   11 of 13 items passed, 576 s
           fail slew/func/SS: 22 pins over; worst _35738_/Y 0.3936 ns (at most 0.32), _35194_/A 0.3537 ns (at most 0.32)
   OPEN  slack        33 of 36 items passed, 580 s
           fail setup/func/SS: -0.058584 ns (at least 0), u_engine.word[0]$_SDFFE_PN0P_/QN to g_slice[5].u_write.write_data[255]$_DFF_P_/D; 73 of 13993 endpoints miss, by 2.939 ns in all
           fail hold/func/FF: -0.000551 ns (at least 0), key_q[16]$_DFF_P_/QN to g_slice[2].u_ram.u_macro/addr_in[4]; 2 of 13993 endpoints miss, by 0.001056 ns in all
   FAIL  clocks       10 of 11 items passed, 996 s
           fail pending/*: nothing fails under the pending row acl_match:clocks: remove the row
   OPEN  routing      5 of 7 items passed, 1029 s
           fail rules/Lef58SpacingEndOfLine/M4: 1 in .../routing/violations.txt: g_slice[5].u_ram.read_data[177] and inst:g_slice[5].u_ram.u_macro at 47.948 123.516 um
           fail rules/Metal_Spacing/M4: 1 in .../routing/violations.txt: g_slice[5].u_ram.read_data[177] and inst:g_slice[5].u_ram.u_macro at 47.948 123.516 um
   PASS  drc          3 of 3 items passed, 1926 s
   FAIL  record       16 of 18 items passed, 0 s
   SIGNOFF FAIL acl_match (not signed off): 24 passed; failed: clocks, record; open: routing, slack, electrical

The clock check passes: the port registers stand within 12.8 ps of their
mean at SS, 12.3 ps at TT and 17.4 ps at FF in mode func (0 of 323 over
40 ps), so the pending row is removed and design review item P-4 is
answered. The record check failed on the two slack figures, which
``signoff run --only slack --record`` renewed in ``runs/signoff.csv``.
DRC and LVS pass, as in match-20.

.. list-table::
   :header-rows: 1

   * - Figure
     - match-20
     - match-24
   * - Checks passed
     - 21
     - 24
   * - Port-register skew at SS
     - 67.6 ps
     - 12.8 ps
   * - Setup at SS
     - -8.2 ps, 1 endpoint
     - -58.6 ps, 73 endpoints
   * - Hold at FF
     - -23.2 ps, 10 endpoints
     - -0.55 ps, 2 endpoints
   * - Pins over the slew limit
     - 15
     - 22
   * - Router markers
     - 4 (router run to round 64)
     - 2 (router stopped after round 30)
   * - Routed repair
     - dropped, 274 router violations
     - dropped, setup -109.8 ps after it

Not done in this run: the path from the engine to slice 5 is not yet
mended, and the repair's estimate of the nets it adds is not yet held to
the extracted wires.
