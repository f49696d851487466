match-11: the match partition rebuilt from the tree with the clock-gate fix
==========================================================================

This run rebuilds the match partition from its clock tree after the fix of run match-10: a register moved to a nearer leaf buffer now stays below its own clock gate. The tree step moved 20 registers instead of 27, and the SRAM clocks came out between 15.8 and 50.8 ps ahead of their earliest write registers at FF, as in match-9.

Global routing kept 6,107 overflow. Setup repair on it ended at -7.8 ps on five endpoints, but after legalization and the incremental route the estimate read -54.6 ps, against -0.8 ps in match-10. Detailed routing ran the same two rounds on six threads:

.. list-table::
   :header-rows: 1

   * - Figure
     - match-10
     - match-11
   * - Router violations after round 0
     - 37,643
     - 37,641
   * - Router violations after round 1
     - 16,757
     - 16,433
   * - Setup WNS at SS, flow report (ps)
     - -39.3
     - -82.8
   * - Setup TNS at SS, flow report (ps)
     - -8,136.9
     - -37,381.4
   * - Hold WNS at FF, flow report (ps)
     - -95.3
     - -52.2
   * - Cells without fill and taps
     - 30,627
     - 30,796
   * - Utilization, core less macros
     - 0.553
     - 0.555

The flow report times the flow SDC, in which scan enable is free, on the extracted parasitics. The worst setup paths now run from the update engine's word counter to the write-data registers of slice 15:

.. code-block:: text

   453.46  clock network delay (propagated)
   603.68 ^ u_engine.word[4]$_SDFFE_PN0P_/QN (SDFHx1_ASAP7_75t_L)
   936.84 v place6689/Y (BUFx3_ASAP7_75t_L)        fanout 13
  1140.24 v place6686/Y (BUFx2_ASAP7_75t_L)        fanout 39, 203.4 ps
  1201.92   data arrival time
   361.53  clock network delay at the capture register
   -82.83  slack (VIOLATED)

Two causes stand out. The engine's word register receives its clock 92 ps after the write register, and the word decode reaches the 256 write registers of a slice through a placement buffer tree that ends in BUFx2 cells driving 39 loads each. Neither is fixed in this run. The next run must build the tree with the engine's registers at the mean and size the decode's buffer tree for its fanout before routing.

Sign-off was run whole (``make signoff-acl_match SIGNOFF_ARGS=--record``, which also wrote the partition's rows of ``runs/signoff.csv``). Equivalence with the synthesized netlist and the RTL now holds, every bench run passes on the final netlist, and power and IR could run. The partition is not signed off. These remain open:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - slack
     - setup -82.8 ps at SS (1,097 endpoints, the path above), hold -43.6 ps at FF (``rst_n`` to ``u_engine.upd_busy``, 21 endpoints)
   * - clocks
     - 151.4 ps of clock slew at TT on ``u_engine.write_request`` and 31 other pins, 16 port registers more than 40 ps from the mean at SS (worst 50.4 ps)
   * - electrical
     - 64 pins over 320 ps of slew at SS, worst the clock gates' test-enable pins at 357.6 ps, and 5 scan ports with no buffer
   * - ir
     - VDD 1.0087% (7.06 mV) against 1%, VSS within, with 58.7 mW on the workload
   * - routing, drc, lvs
     - 16,433 router violations, 1,693 DRC markers in 13 rules that stock blocks do not break (on 68 of 336 windows), 639 shorts

The slow clock edges sit on engine registers in the middle strip, the same registers that arrive late in the setup path, so the next tree must reach the engine's registers with a leaf of their own.
