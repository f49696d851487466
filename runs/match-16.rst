match-16: clock gates at their trees, update port at the strip
===============================================================

Run match-15 missed hold by 62.5 ps at SS on the write registers of slice 3,
setup by 87.4 ps on the update operands, and held 251 port registers more
than 40 ps from the registers' mean clock arrival. Reading its clock paths
gave one cause for the first and third. Four write clock gates stood about
41 um from the root buffer of their own gated tree, across an SRAM, and an
ICGx1 drove that wire:

.. code-block:: text

   clkbuf_leaf_6_clk/Y                              0.0763    0.2306
   g_slice[3].u_write.u_gate.u_icg/GCLK  19.2998 fF  0.1513    0.3819   (ICGx1, 0.2488 ns slew)
   clkbuf_0_g_slice[3].u_write.u_gate.gated_clk/Y   0.0897    0.4716

The write registers of the sixteen slices then arrived between 356 and
538 ps at SS, and their 4,096 pins set the registers' mean at 437 ps, while
the port registers stood at 370 to 417 ps. The update operands crossed
column 1's SRAM from the west channel's mouth to their registers at the
strip's south end, behind a hold buffer of 157 ps. Global routing repaired
setup only, and its own estimate already missed hold by 73.5 ps.

The flow was changed in three places (commit 7c47a38, design review G-1 and
G-2): each clock gate whose tree's first buffers lie over 10 um away moves
beside them after the tree is built, the update port stands at the strip's
mouth, and global routing repairs hold with ``scan_en`` held low, which sign-off
holds in mode ``func`` and which keeps the chain links timed.

Clock tree and global route
---------------------------

.. code-block:: text

   Clock: gate g_slice\[12\].u_write.u_gate.u_icg moved 39.7 um to its tree
   Clock: gate g_slice\[14\].u_write.u_gate.u_icg moved 49.9 um to its tree
   Clock: gate g_slice\[1\].u_write.u_gate.u_icg moved 35.6 um to its tree
   Clock: gate g_slice\[5\].u_write.u_gate.u_icg moved 39.9 um to its tree
   Clock: gate g_slice\[7\].u_write.u_gate.u_icg moved 16.4 um to its tree

.. list-table::
   :header-rows: 1

   * - After the tree, estimated wires, SS
     - match-15
     - match-16
   * - Register arrival, earliest to latest (ps)
     - 327.6 to 467.2
     - 329.2 to 442.7
   * - Mean arrival (ps)
     - 402.7
     - 384.7
   * - Port register farthest from the mean (ps)
     - -21.6
     - +45.1 (``u_engine.g_operand[2]``)

Global routing ended with 615 overflow (716 in run match-15). On its
estimate the setup repair took the worst slack from -123.9 ps to +0.1 ps,
and the hold repair found 566 misses (worst -109.7 ps, most on the write
registers of slices 3 and 10) and added 1,077 hold buffers. One chain link
into slice 3 kept -16.9 ps (RSZ-0064).

Detailed route and post-route repair
------------------------------------

The router went from 22,267 to 466 violations in its 13 rounds. On the
extracted wires the repair stage then read:

.. code-block:: text

   Repair: before, slow: setup WNS -25.7 ps TNS -567.3 ps, hold WNS -0.8 ps TNS -0.8 ps
   Repair: before, fast: setup WNS 104.7 ps TNS 0.0 ps, hold WNS -22.2 ps TNS -24.3 ps
   Repair: before: 67 slew and 0 capacitance violations
   Repair: 195 cells added (195 buffers and delay cells), 36 resized, 1 removed
   Repair: router violations 466 before and 310 after
   Repair: after, slow: setup WNS -31.7 ps TNS -130.3 ps, hold WNS 9.4 ps TNS 0.0 ps
   Repair: after, fast: setup WNS 102.4 ps TNS 0.0 ps, hold WNS 9.0 ps TNS 0.0 ps
   Repair: after: 32 slew and 2 capacitance violations

This is the first run of the partition in which the post-route repair was
kept: with hold repaired at global route it needed 195 buffers, against 704
in run match-15, and its route ended with fewer violations than it was given.

Sign-off
--------

Sign-off ran whole on the final database at commit 834eaed (``SIGNOFF
OPEN``, 22 checks passed, every miss listed in ``signoff/pending``):

.. list-table::
   :header-rows: 1

   * - Check
     - match-15
     - match-16
   * - Setup at SS
     - -87.4 ps, 223 endpoints
     - -31.7 ps, 16 endpoints (slice 10, ``rule_q`` to ``write_data``)
   * - Hold at SS and FF, both modes
     - -62.5 ps and -63.1 ps
     - met (+9.0 ps at FF)
   * - Port registers within 40 ps of the mean, SS and TT
     - 251 and 163 over, worst 67.0 ps
     - 19 and 14 over, worst 41.3 ps (``u_engine.word[1]``)
   * - Clock slew at TT
     - 58.2 ps
     - within 60 ps
   * - Slew and capacitance at SS
     - 82 pins, worst 394 ps
     - 32 pins, worst 640 ps, and 2 pins over capacitance (31.5 fF), all on hold buffers
   * - Router violations in the database
     - 342
     - 310
   * - DRC, markers in rules that stock blocks keep
     - 65 in 5 rules
     - 54 in 5 rules (M4, M5, M6, V4, V5 spacing)
   * - LVS shorts
     - 48
     - 53
   * - IR drop (typical SRAM view, an estimate)
     - 0.343% VDD
     - 0.438% VDD, 0.406% VSS

The router's leftovers, the DRC markers and most shorts stand in one spot of
the east channel, at 124 to 127 um across and 141 to 150 um up, where the
read pins of rows 2 and 3 of slices 12 and 14 meet, with a few at 51 to
59 um up beside slice 10. The maps below are drawn from the repair's
router report and from global routing's congestion report, as in run
match-15.

.. image:: match-16_violations.png

.. image:: match-16_overflow.png

Bench, gate-level simulation, coverage, mutants, equivalence, crossings,
IR, macros, grid and placement pass. The scan flush through all eight
chains of the routed netlist passes (``scripts/scan_flush.sh``, 4,883
flip-flops).
