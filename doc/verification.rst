Verification
============

The top-level testbench (``tb/bosna_acl_tb.sv``) was written from the interface page, not from the RTL. It plays vector files that ``tests/cases/gen_vectors.py`` writes from the reference model (``model/acl_model.py``), and checks every result in the exact cycle it is due: tag, hit, rule, action, and no result where none is expected. Each partition is tested where it stands, through this bench. The sign-off command runs it on the RTL, and CI runs it with mutants at every level.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
   * - ``workload``
     - Lookups back to back, then 95% valid with INSERT, DELETE, action and table writes; prints ``lookups_per_cycle`` and ``latency_cycles``, and gives the activity for power
   * - ``latency``
     - Isolated lookups, request port to result port (11 cycles)
   * - ``idle_updates``
     - INSERT, DELETE, CLEAR and action writes with every slot idle, then every slice value and every written action read back
   * - ``busy_start``
     - Operand writes and starts to a busy instance refused with ``pslverr``, a second instance started while the first is busy
   * - ``core_reset``
     - Two-cycle ``rst_n`` while an action write and a read wait under full traffic, an access in the first ``pclk`` cycle after release, reset during an INSERT followed by CLEAR and reload. Then, with lookups on every other cycle: lone resets of 40 and 2 cycles with a ``RANK`` write swept from 0 to 7 ``pclk`` cycles after the release in steps of one ``clk`` cycle, which must be refused in the first ``pclk`` cycle and prints where the window ends; a second two-cycle reset 0.08 to 5.04 ``pclk`` cycles after a first of 2 or 40 cycles, with a ``RANK`` write in the first ``pclk`` cycle after the second release (126 writes); a 25-cycle second reset 2.9 to 3.6 ``pclk`` cycles after the first, with a ``DEFAULT_ACTION`` write whose access phase begins inside it (112 writes). Each write near the second reset must end with ``pslverr`` and read back as the reset value once the window is over, and at least one refusal must come later than any refusal after a lone reset of the first's length
   * - ``apb_reset``
     - Two-cycle ``presetn`` while an action write waits under full traffic, then a ``DEFAULT_ACTION`` write and read in the first access cycle after release. Then 126 cases of a two-cycle ``presetn`` inside the end of a core reset of 85 to 90 cycles, followed 8 to 28 ``clk`` cycles later by a two-cycle core reset, with a ``DEFAULT_ACTION`` write that must end with ``pslverr`` and read back 0
   * - ``range_edges``
     - Bounds 0 and 65535, equal bounds, overlaps, disabled entries, one entry with a lookup on port 65535, table writes during traffic
   * - ``range_tables``
     - Every entry of both tables written, read back and hit, with odd low and even high bounds, then each entry narrowed to one port of the form 4n+2 and to its complement, with lookups on either side of each bound
   * - ``ranks``
     - All 16 subsets of instances hitting, tied ranks, rank changes during traffic
   * - ``rule_fill``
     - All 256 rules of every instance with keys that isolate each rule (instance 0 from the bottom up, instances 1 to 3 from the top down), each checked on its key and on a near miss in every slice, deletes and re-inserts, deletion of the rules whose two hex digits are equal, then CLEAR
   * - ``core_reset``, ``apb_reset`` at another ``pclk`` period
     - The same with a drifting phase between the clocks

Own checks
----------

The sign-off command does not trace scan chains, time the hierarchy flat or measure every target, so the project runs its own short checks for these. Each is seen to reject a spoiled input, and the Makefile keeps that spoiled run beside the real one.

.. list-table::
   :header-rows: 1

   * - Check
     - Make target
     - What it does
     - Spoiled input it rejects
   * - Floorplan and scan targets
     - ``check-floorplan-acl_match``
     - Reads the placed match partition and checks utilization, routing layers, pin edges, SRAM columns and orientations, the area kept for the late change, and walks every scan chain from ``scan_in`` to ``scan_out`` through buffers, at most 700 flip-flops each, every scan flip-flop on one chain.
     - ``check-floorplan-spoiled``: one SRAM unmirrored, ``key_valid`` moved north, one chain cut
   * - Scan flush
     - ``scan-flush-LEVEL``, ``scan-flush-placed``
     - Simulates the level's stitched netlist in Icarus with the kit's cell models (renamed at run time to the LVT and SLVT cells) and an own model of the clock gate. It holds ``scan_en`` high, shifts a 1,024-bit pattern through every chain and checks that each ``scan_out`` returns it after the chain's length, inverted for an odd length, since the scan flip-flop has only QN.
     - ``scan-flush-spoiled``: the netlist with the cut chain
   * - Four-state reset
     - ``xcheck``
     - Simulates the top's RTL in Icarus with every input known and both resets asserted, and fails if any control output (``res_valid``, ``res_hit``, ``pready``, ``pslverr``, the key valid and each match instance's ``hit_valid``, ``hit_found`` and ``upd_busy``) is X or Z in the 160 cycles after reset.
     - ``xcheck-spoiled``: the update engine's busy flag without its reset
   * - Targets
     - ``targets``
     - Utilization of each partition, the top's 4:3 outline, channels between partitions, pin edges, SLVT share at each level and the 11-cycle latency from the bench figures.
     - A top with ``req_tuple[0]`` on the south edge and a bench log with 12 cycles, run by hand
   * - Flat timing
     - ``flat-timing``
     - Reads the routed netlists of all three levels and their extracted parasitics (each match instance by its path) in OpenSTA, one session per mode and corner, and reports setup and hold in modes func and shift at SS and FF. It fails when more than 8 drivers with a load have no parasitics, and counts drivers without a load (dummy clock loads, unread inputs) apart.
     - A missing SPEF, a wrong partition netlist and a tightened clock, run by hand

   * - Update-operand proof
     - ``proof-update-hold``
     - Proves with SymbiYosys (k-induction, Yices) on the bridge alone, from any state and under any reset, that ``upd_wdata`` did not change at the edge before any edge that can load a match partition's operand register, which is what the two-cycle multicycle path through ``u_match*/upd_wdata*`` needs. A cover shows an operand load reached after a core reset. It runs in CI.
     - A bridge that raises ``upd_wr`` in the copy cycle, or copies one cycle late, run by hand
   * - Route maps
     - none, ``scripts/route_map.py``
     - Draws a router or global-route report as heat maps by layer or direction for the run records.
     - A report with no markers, run by hand

The four-state check covers reset and idle behaviour only. It makes no APB transfer, so it did not show the unknown reset flag of design review H-3, and data outputs are not checked, since data registers are not reset. The flush uses zero-delay models, so it proves connection and order, not shift timing, which the sign-off timing of mode shift covers.

Late change
-----------

The rule-valid mask is tested on the patched sources that ``make eco-source`` writes. The reference model gains the two opcodes, the mask and its clearing at a core reset, and the generator validates each rule just before it is inserted, so that the frozen lookup files stay as they were except where the specification changes them (``core_reset``). New cases in ``busy_start``, ``core_reset`` and ``rule_fill`` check a rule loaded with its bit clear under traffic, INVALIDATE while lookups hit the rule, the bracket of INVALIDATE, INSERT and VALIDATE with a start refused while busy, and a core reset with rules hitting. At the top a timed start is checked against the bounds of its APB transfer. A partition bench (``tb/acl_match_valid_tb.sv``) checks every local hit against the exact edges of the interface page. Run with ``signoff/acl_match_eco.toml`` and ``signoff/bosna_acl_eco.toml`` limited to bench, coverage and mutants: all runs pass, lines and branches are covered in full, and the mutant draws catch 30 of 30 and 20 of 20 in the partition and 29 of 30 and 20 of 20 at the top. The exact edges, the busy guard on the two opcodes and an operand written at the start's own edge are checked by the partition bench only, and at the top only one rule in each group of 16 is checked after a reset.

Known weaknesses
----------------

These are listed so that later tests can close them. None is hidden by a changed design.

- Read-back through lookups shows only the winning rule. ``rule_fill`` loads all 256 rules of every instance and checks each rule on its own key and on a near miss in each slice, but a near miss in slices 0 to 2 changes the destination port, whose code then differs in more than one slice. A read bit stuck at 1 in one of those slices can go unseen.
- Lookups that overlap a CLEAR are checked for timing only, and lookups with more than two allowed results around a half-written rule are left out.
- An APB reset during a waiting read, both resets at once, and scan mode are not exercised.
- The end of the window after a lone core reset is printed but checked only for refusal in the first ``pclk`` cycle after the release, not against the figures of the interface page.
- Around two close core resets the bench does not sweep a transfer already waiting when the second reset comes, a transfer more than one ``pclk`` cycle after the second release, or second resets other than 2 and 25 cycles. The write inside the second reset caught the faulty handshake only in a narrow band (access phase 0.30 to 0.44 ``pclk`` cycles before the second release, after a two-cycle first reset 3.1 to 3.6 cycles earlier), 6 to 8 times a run. Lookups in these steps accept either register value, so only the read-back shows a write that took effect.
- The core reset after an APB reset caught the stale flag acknowledge in about 30 of the 126 cases, for two of the six lengths of the first reset, with about one ``clk`` cycle of margin on each side. Only one register, one access time, two-cycle resets, no lookup traffic and the fixed ``pclk`` phase at 10 and 9.97 ns are tried, and the window after the second core reset is bounded only by the read-back 8 ``pclk`` cycles later.
- The check that some refusal comes only from the second of two close resets also passes on the faulty handshake, whose refusals came late enough. It was seen to fail only on vectors whose sweep never leaves the first reset's window.
- The busy guards of ``acl_match`` and the reset of the encoder's request valid bit cannot be reached through the top, which refuses a start or an operand write to a busy instance and resets its own valid chain. ``tb/acl_match_busy_tb.sv`` drives one match partition alone, starts a CLEAR and an INSERT and rewrites the operands while an update runs, and then checks the rules by lookups. The match partition's sign-off configuration runs it as an extra bench, and it catches both guard mutants. The encoder's valid bit has no such bench.

Mutant survivors
----------------

The mutant bars pass at every level. The figures are from the bench, coverage and mutant runs of each level on the RTL and bench of the core-reset handshake change, run with sign-off limited to those checks. Bench times vary with the machine's load. The match partition's configuration also runs ``tb/acl_match_busy_tb.sv`` as an extra bench, which counts in CI but not at a release. The top bench alone catches 29 of 30 and 19 of 20 there, which is what binds at a release.

.. list-table::
   :header-rows: 1

   * - Level
     - Bench time, all runs
     - All modules
     - Control logic
   * - ``bosna_acl``
     - 20.5 s
     - 29 of 30 caught, 1 set aside
     - 20 of 20 caught
   * - ``acl_match``
     - 27.8 s, and the partition bench
     - 30 of 30 caught, 1 set aside
     - 20 of 20 caught
   * - ``acl_renc``
     - 29.7 s
     - 29 of 30 caught
     - 20 of 20 caught

The survivors are:

.. list-table::
   :header-rows: 1

   * - Level
     - Mutant
     - Why it survives
   * - ``bosna_acl``
     - Clock inverted on the rule register's gate in ``u_match0``
     - The register loads the same value at the falling edge of the cycle in which it is written, half a cycle early. No rising edge samples it in between, so no output can show it.
   * - ``acl_renc``
     - ``req_valid_q`` without its reset
     - The encoder lets one key through as reset ends, and the top's own valid chain drops it.
