match-20: wider channels keep the write registers beside their SRAMs
=====================================================================

Run match-19 left every router violation, DRC marker and short at the read
pin bands of column 2. Its placement was read for where each slice's write
registers stand, by a short read-only script on the placed database that
counts the write registers by the column, channel or strip they lie in (not
kept in the repository). The outer columns' registers all stood in their channels,
but 685 of the 2,048 registers of the inner columns (slices 1, 3, 5 and 7 in
column 1, 8, 10, 12 and 14 in column 2) stood in the middle strip, behind
their own SRAM. Each of them takes its read bit from the pin band in the
channel and returns its write bit to it, so about 1,400 bits crossed the
two inner columns on M6, the only free horizontal layer over an SRAM, right
where those columns' own read pins come out. The global route's overflow
(615) lay in the same places: horizontal at the inner columns' pin edges
(129 and 149) and vertical in the channels.

.. code-block:: text

   SPILL write regs by region: chW 1697 strip 685 chE 1714                      (match-19, 3_place.odb)
   SPILL area by region: strip 943.8 chE 1425.1 chW 1422.2

The placer's target density did not explain it. At 0.85 and 0.92 instead of
0.70, on the same floorplan, 595 and 576 registers stayed in the strip and
the global route kept 596 and 783 overflow. Nor did the timing-driven or
routability-driven modes (775 and 661 in the strip with either one off).
The strip's own logic filled only 35% of it, and the channels were placed
to 60%, so the strip was the nearest free space for any cell of an inner
column that the channel's pin bands could not hold.

The fix
-------

The channels widen from 13.2 to 14.7 um at the same outline, which narrows
the strip from 11.7 to 8.7 um (``CHANNEL_WIDTH`` and the strip's minimum in
``outline.tcl``, now 8.0 um). The clock and scan pins and the straps then
leave no 41 free M5 tracks in a row at the strip's mouth, so the update
port's operands take a pin group of their own. A trial at 15.5 um channels left a 7.1 um strip whose mouth could not
hold the operands' 32 pins at all (``PPL-0086``), and it showed that the
reserve's blockage could be cut at a tap cell lying on its edge, which the
reserve script now compares with half a site to spare.

The run was made from the commit's own scripts in a scratch build folder,
stage by stage with the flow's commands, on match-19's synthesis. The
floorplan written at commit 66a06fa is identical to the run's, and ``.ci/run``
on a clean clone of 6f5654b, which synthesizes afresh, placed every cell
exactly where this run did.

.. list-table::
   :header-rows: 1

   * - Figure
     - match-19 (13.2 um)
     - match-20 (14.7 um)
   * - Inner columns' write registers in the strip
     - 685
     - 290
   * - Cell area placed in the strip (um2)
     - 944
     - 553
   * - Global route overflow (M2 to M6)
     - 615 (8, 134, 71, 184, 218)
     - 115 (0, 3, 5, 89, 18)
   * - Global route wirelength (um)
     - 546,413
     - 523,969
   * - Setup and hold after the global route's repair, SS (ps)
     - -15.2 and -64.4
     - -21.5 and -23.8
   * - Router violations after round 6
     - 1,385
     - 317
   * - Router violations after round 12
     - 466
     - 94

The overflow maps below are drawn by ``scripts/route_map.py`` from each
run's congestion report, horizontal on the left and vertical on the right,
north up, in 2 um bins (``match-19_overflow.png`` at 16 a bin at most,
``match-20_overflow.png`` at 3).

.. image:: match-19_overflow.png

.. image:: match-20_overflow.png

The router
----------

The router ran to its own end (64 rounds) on eight threads in 1 hour 20
minutes and left 4 violations:

.. code-block:: text

   0th 25324, 1st 8392, 3rd 2098, 6th 317, 9th 167, 12th 94, 14th 30, 18th 14, 21st 6, 28th to 60th 4
   violation type: Metal Spacing
       srcs: inst:g_slice\[7\].u_ram.u_macro net:g_slice\[7\].u_ram.read_data\[12\]
       bbox = (47.9390, 146.2500) - (47.9520, 146.2680) on Layer M2

All four are M2 wires of column 1's read nets 13 nm outside that column's
pin edge (x = 47.952 um), against the SRAM's own shapes, at slices 3, 5 and 7.

The post-route repair
---------------------

On the extracted wires of the routed database the repair found setup -13.0
ps at SS (the key clock gate's enable, as in run match-19) and hold -23.2 ps
at FF, and 15 slew misses against 67 in run match-19. It added 238 buffers,
most of them hold buffers on scan paths between write registers, and delayed
the tree leaves of 187 port registers that stood over 30 ps ahead of the mean.
Its reroute of the 483 changed nets did not converge, and the stage dropped it
as it is written to:

.. code-block:: text

   Repair: before, slow: setup WNS -13.0 ps TNS -24.1 ps, hold WNS 5.6 ps TNS 0.0 ps
   Repair: before, fast: setup WNS 78.7 ps TNS 0.0 ps, hold WNS -23.2 ps TNS -56.8 ps
   Repair: 238 cells added (238 buffers and delay cells), 4 resized, 1 removed
   Repair: router violations 4 before and 274 after
   Repair: DROPPED, the repair left 274 router violations, more than the 4 of its input, which goes on unrepaired (5_4_repair_failed.odb kept)

The 274 lie in the write registers' clusters of the west channel (x 30 to 45
um, y 20 to 40 and 135 to 165 um) and beside column 2's pins, on M2 and M3
shorts and spacing among read words, the write registers' select lines and
new hold buffers (``HB4xp67``) on scan inputs. Where the router had room for
the route stage's wires, it found none for those cells' pins once the
buffers were dropped in.

Sign-off
--------

The final stage took the unrepaired routed database, and ``signoff run
signoff/acl_match.toml --record`` ran on it in the same scratch folder:

.. code-block:: text

   SIGNOFF FAIL acl_match (not signed off): 21 passed; failed: drc, lvs, clocks; open: routing, slack, electrical
   fail pending/*: nothing fails under the pending row acl_match:drc: remove the row
   fail pending/*: nothing fails under the pending row acl_match:lvs: remove the row
   fail port_skew/func/SS/clk: 0.06765 ns (at most 0.04), key_q[55]$_DFF_P_/CLK at 0.3368, mean 0.4045; 179 of 323 port registers over
   fail setup/func/SS: -0.008198 ns (at least 0), key_valid to u_key_gate.u_icg/ENA; 1 of 13993 endpoints miss
   fail hold/func/FF: -0.023156 ns (at least 0), u_encoder.hit_index[1]$_DFF_P_/QN to g_slice[9].u_write.write_data[255]$_DFF_P_/SI; 10 of 13993 endpoints miss
   fail slew/func/SS: 15 pins over; worst _35769_/Y 0.3768 ns (at most 0.32)
   pass drop/VDD 0.52743 % (at most 1), 3.69 mV at clkbuf_2_3_0_clk_regs (47.142, 94.23)
   pass drop/VSS 0.975 % (at most 1), 6.83 mV at clkbuf_1_1_0_clk_regs (47.142, 93.96)

DRC (in the rules that stock blocks keep) and LVS are clean for the first
time, so their pending rows go. The port-register skew, the hold misses and
the slew pins are what the dropped repair would have mended, since it
delays the leaves of port registers that stand over 30 ps ahead of the mean
and adds hold buffers. The key registers stand early because their clock
gate's tree is shallow, the same cause as the gate's own setup miss. The
VSS drop rose from 0.406% to 0.975% of the 1% limit, at the clock root's
buffers at column 1's pin edge in the middle of the partition (an estimate,
on the SRAM's typical view). The lock check was not applicable in the scratch
folder, which has no locked limits beside it, and ``.ci/run`` compares them.

What follows
------------

The repair needs room in the channels for its buffers, and the key clock
gate needs a later clock, for its own setup and for the key registers'
skew. Neither was tried in this run.

The late change on this database
--------------------------------

The ECO stages ran on this database in the same folder, with the frozen
stages taken as built (run eco-3). The mask's insertion stopped twice on
what the frozen repair had built. A slew buffer behind ``match_q[33]`` fed
both the encoder and, through two more buffers, the next scan input
(``FLW-0982``), so that scan input now moves back onto the match register's
own net. That left the two buffers driving nothing, with their old guides,
and the ECO route stopped on one of them (``DRT-0222``, pin ``wire7877/Y``
not visited by any guide), so buffers left without loads are now removed.
At commit 2868416 the insertion placed 914 new cells in the reserve, and on
the global route after repair setup was met at FF and hold missed by 25.8 ps
at FF. The ECO route's round 0 left 13,406 violations (12,372 on match-19's
database), and the run was ended with the session in its first round, so it
has no routed, signed-off or flat-timing figures.

.. code-block:: text

   ECO: 256 mask gates, 680 encoder inputs moved to the masked bits, 1 scan inputs moved back to the match registers, 2 buffers left without loads removed
   ECO: 914 new cells placed in the reserve
   ECO: after hold repair, on the global route, fast: setup WNS 10.7 ps TNS 0.0 ps, hold WNS -25.8 ps TNS -153.0 ps
