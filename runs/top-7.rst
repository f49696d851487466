top-7: the top with post-route repair and two-cycle update operands
===================================================================

This run builds the top at commit fd38e19 from the netlist of run top-6, on
copies of the partitions' views, layouts and GDS of runs match-13 and renc-6
(``PARTITION_BUILD`` pointing at the copies, with the build in a scratch
folder), since neither partition had a newer routed database. Two things are
new against run top-6: the update operands are timed over two cycles
(``constraints/bosna_acl.func.sdc``, proved by ``make proof-update-hold``),
and the new repair stage runs between detailed route and the final report
(``flow/lib/repair_routed.tcl``). Sign-off ran whole on a copy of
``signoff/bosna_acl.toml`` that names the copied partition files.

The repair stage extracts the routed wires, repairs slew, setup and hold at
both corners, and routes only the changed nets again:

.. code-block:: text

   Repair: before, slow: setup WNS -169.4 ps TNS -507.8 ps, hold WNS -66.9 ps TNS -1146.9 ps
   Repair: before, fast: setup WNS 37.2 ps TNS 0.0 ps, hold WNS -49.1 ps TNS -1114.3 ps
   Repair: before: 11 slew and 0 capacitance violations
   Repair: 104 cells added (104 buffers and delay cells), 27 resized, 0 removed
   Repair: after, slow: setup WNS -170.0 ps TNS -400.9 ps, hold WNS -10.9 ps TNS -51.7 ps
   Repair: after, fast: setup WNS 38.7 ps TNS 0.0 ps, hold WNS -15.5 ps TNS -467.4 ps
   Repair: after: 0 slew and 0 capacitance violations
   Repair: router violations 0 before and 0 after

The setup figure of the flow's constraints is not a sign-off miss: there the
input delay of ``rst_n`` counts from the mean register clock (about 816 ps)
against its 800 ps bound, which sign-off times with ``set_max_delay`` alone.
The stage still spent its effort there. The flow constraints now time
``rst_n`` from the clock's source (commit 7be0400). Read again with them, the
same routed database has 646 ps to spare from ``rst_n`` to the reset
synchronizer, and the flow's worst setup is -50.4 ps, on the at-speed scan
link into ``g_tag[0].tag_q[9]``, which only the flow times.

.. code-block:: text

   fail setup/func/SS: -0.051062 ns, req_valid to g_tag[0].u_tag_gate.u_icg/ENA; 18 of 2166 endpoints miss
   fail hold/func/SS: -0.010936 ns, req_tuple[19] to u_renc/req_tuple[19]; 18 of 2113 endpoints miss
   fail hold/func/FF: -0.013404 ns, req_tuple[19] to u_renc/req_tuple[19]; 56 of 2113 endpoints miss
   fail pending/*: nothing fails under the pending row bosna_acl:electrical: remove the row
   SIGNOFF FAIL bosna_acl (not signed off): 24 passed; failed: electrical; open: drc, lvs, slack, levels

Electrical is listed as failed only because its pending row is no longer
needed; the row is removed.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-6
     - top-7
   * - Setup WNS at SS, sign-off (ps)
     - -45.6 (30 endpoints)
     - -51.1 (18 endpoints)
   * - Hold WNS, sign-off (ps)
     - -67.0 SS, -46.9 FF (tag registers)
     - -10.9 SS, -14.8 TT, -13.4 FF (encoder's request pins)
   * - Pins over 320 ps of slew
     - 13
     - 0
   * - Router violations
     - 0
     - 0
   * - IR drop, worst rail (2% share)
     - 1.03% VSS
     - 0.95%
   * - DRC markers in rules that stock blocks keep, LVS shorts
     - 2,154, 4
     - 2,154, 4 (all inside the partitions' GDS, as before)
   * - Cells, standard-cell area
     - 4,615, 693 um2
     - 4,674, 703 um2
   * - Port skew, clock slew at TT
     - 28.2 ps, 52.5 ps
     - 27.3 ps, 52.6 ps

The hold misses that remain sit on the paths from the request ports into the
encoder and at the tag registers, where each further buffer costs about as
much setup as it gains hold: the encoder's request pins have 16 ps of setup
left at SS. They come from the depth of the register tree (about 770 ps at
SS), which still has no common path with the port paths (design review,
F1-3). The setup miss into the tag line's clock gate is the same as in run
top-6.

Flat timing on these databases (``scripts/flat_timing.sh -t
build/signoff/bosna_acl_top7``), against runs top-6, match-13 and renc-6:

.. list-table::
   :header-rows: 1

   * - Session
     - top-6
     - top-7
   * - func SS setup, hold (ps)
     - -145.4, -105.4
     - -86.8 (inside the match partitions), -58.9 (request ports into the encoder)
   * - func FF hold (ps)
     - -47.6
     - -36.6 (inside the match partitions)
   * - shift SS and FF hold (ps)
     - -89.2, -38.9
     - -31.3, -17.9

Not run: the top's scan flush on this database.
