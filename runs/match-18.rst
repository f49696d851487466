match-18: the match partition from an empty build folder, with two repair rounds
================================================================================

The first ``make signoff`` from an empty build folder, at commit aee2ecd,
built the match partition with the flow of run match-16 and the post-route
repair of commit a6e3fb4: up to two rounds, the second in a session of its
own, and a BUFx4f in front of the clock pins of port registers that come
more than 30 ps ahead of the registers' mean.

Its first repair round repeated that of run match-17 line for line, and every stage up to the route repeated run match-16, which was built at
commit 7c47a38 with the same pinned thread counts: the same five clock gates
moved (16.4 to 49.9 um), the same 12 leaf buffers moved, and the detailed
router ended on the same counts:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 535.
   [INFO DRT-0199]   Number of violations = 466.

The repair on the routed database, both rounds kept:

.. code-block:: text

   Repair: before, slow: setup WNS -25.7 ps TNS -567.3 ps, hold WNS -0.8 ps TNS -0.8 ps
   Repair: clk: 28 port registers under 4 leaves more than 30 ps ahead of the mean of 464.7 ps delayed
   Repair: 207 cells added (207 buffers and delay cells), 41 resized, 2 removed, router violations 466 before and 259 after
   Repair: after, slow: setup WNS -29.2 ps TNS -94.2 ps, hold WNS 9.3 ps TNS 0.0 ps
   Repair: after: 28 slew and 2 capacitance violations
   Repair: round 2
   Repair: 3 cells added (3 buffers and delay cells), 7 resized, 1 removed, router violations 259 before and 207 after
   Repair: after, slow: setup WNS -4.9 ps TNS -5.6 ps, hold WNS 10.7 ps TNS 0.0 ps
   Repair: after, fast: setup WNS 102.9 ps TNS 0.0 ps, hold WNS 10.0 ps TNS 0.0 ps
   Repair: after: 22 slew and 0 capacitance violations

After the second round the write-data paths of slice 10 meet setup, and the
worst path is the key's valid bit into its clock gate. Sign-off ran whole in the same ``make signoff`` (``SIGNOFF
FAIL``, 22 checks passed; ``clocks`` failed only on the pending row that its
result retires, and ``record`` on the changed setup figure; a second run with ``--record``
renewed the figures and read ``SIGNOFF OPEN``, 23 checks passed, every miss
listed in ``signoff/pending``):

.. list-table::
   :header-rows: 1

   * - Check
     - match-16
     - match-18
   * - Setup at SS
     - -31.7 ps, 16 endpoints
     - -5.8 ps, 4 endpoints (``key_valid`` to the key clock gate's enable)
   * - Hold at SS and FF, both modes
     - met (+9.0 ps at FF)
     - met (+10.0 ps)
   * - Port registers within 40 ps of the mean, SS, TT and FF
     - 19 and 14 over at SS and TT, worst 41.3 ps
     - none over, worst 27.0, 27.3 and 27.7 ps
   * - Clock slew at TT
     - within 60 ps
     - 56.0 ps
   * - Slew and capacitance at SS
     - 32 pins, worst 640 ps, and 2 over capacitance
     - 22 pins, worst 379 ps (``hold9971/A``), none over capacitance
   * - Router violations in the database
     - 310
     - 207
   * - DRC, markers in rules that stock blocks keep
     - 54 in 5 rules
     - 32 in 6 rules (M4, M5, M6, V4, V5 spacing)
   * - LVS shorts
     - 53
     - 33
   * - IR drop (typical SRAM view, an estimate)
     - 0.438% VDD
     - 0.438% VDD, 0.406% VSS

Two of the slew misses are new: the inputs of two leaf buffers of slice
10's gated write tree (``clkbuf_leaf_8`` and ``clkbuf_leaf_5`` of
``g_slice[10].u_write.u_gate.gated_clk``) at 374 ps at SS and 382 ps at FF.
Their cause was not read in this run. The router's leftovers, the DRC
markers and the shorts stand where they stood in run match-16, in the east
channel at 124 to 127 um across and 141 to 150 um up, and beside slice 10.

Bench, gate-level simulation, coverage, equivalence, crossings, IR, macros,
grid and placement pass, and the scan flush through all eight chains of the
routed netlist passes.

The encoder's route of the same ``make signoff`` was still running when the
session stopped, so this build has no top and no flat timing.
