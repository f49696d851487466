eco-6: the rule-valid mask ECO on run match-25, signed off with power at line rate
==================================================================================

The ECO stages on the final database of run match-25, in the main build
folder at four threads: insertion, repair and detailed route with the
scripts of commit 50f36ab, then the routed repair, final stage and sign-off
(``make -k eco-signoff-acl_match eco-abstract-acl_match``) at commit
f41ac0d. The sign-off configuration takes power over the workload's
lookups only (19,061.6 to 39,397.6 ns of the patched bench's run).

Route
-----

The insertion, repair and global route repeat run eco-5 (setup -119.4 ps at
SS on the global route). The ECO route ran its 30 rounds to the end:

.. code-block:: text

   4729 1090 888 759 659 620 600 598 598 590 491 335 254 127 123 52 31
   31 21 21 15 15 11 11 11 13 11 11 10 10 10

On the extracted wires the routed database misses setup and hold on the
mask registers:

.. code-block:: text

   Repair: before, slow: setup WNS -203.7 ps TNS -4053.9 ps, hold WNS -113.8 ps TNS -13403.3 ps
   Repair: before, fast: setup WNS 47.2 ps TNS 0.0 ps, hold WNS -90.8 ps TNS -14599.8 ps
   Repair: before: 80 slew and 1 capacitance violations

The routed repair added 489 hold buffers and delay cells and rerouted 876
nets. Its first attempt had no round limit, and its router stood at 7,417,
3,981, 3,557, 3,314, 3,219 and 3,211 violations after rounds 0 to 5, with
rounds of 12 to 17 minutes. It was stopped there, and the ECO's routed
repair now ends its router after round 5 (commit f41ac0d). The second
attempt ended at 3,180, more than the 10 it was given, so the stage dropped
the repair and passed the routed database on unrepaired. Of the frozen
cells 0.07% moved or were removed (limit 10%).

Sign-off
--------

SIGNOFF FAIL, 24 checks passed. Power and IR pass at line rate:

.. code-block:: text

   drop/VDD 0.47171 % (at most 1), 3.3 mV at clkbuf_2_3_0_clk_regs (47.142, 94.23)
   drop/VSS 0.92971 % (at most 1), 6.51 mV at clkbuf_1_1_0_clk_regs (47.142, 93.96)

.. list-table::
   :header-rows: 1

   * - Figure
     - match-25, frozen
     - eco-6
   * - Power at line rate
     - 59.7 mW
     - 59.7 mW (55.9 mW in the SRAMs)
   * - Worst drop, VSS
     - 0.877%
     - 0.930%, at the same clock buffer
   * - Setup at SS
     - -58.6 ps
     - -203.7 ps, ``u_valid.g_group[4].valid_q[13]`` to ``u_encoder.group_index_q[16]``, 109 endpoints
   * - Hold at SS and FF
     - met at SS, -0.55 ps at FF
     - -112.2 and -96.0 ps, ``rst_n`` to the mask registers, 256 and 288 endpoints
   * - Port registers at SS
     - within 12.8 ps of the mean
     - 256 of 579 over 40 ps, the mask registers up to 180.2 ps after the mean
   * - Router markers
     - 2
     - 10: 4 M2 spacing at SRAM pin edges, 3 M3 spacing and 3 M3 shorts between the supply and mask nets at x 82.8 to 83.0 um
   * - Slew over 320 ps at SS
     - 22 pins
     - 80 pins, worst ``u_valid.g_group[4].mask[13]/B`` at 805 ps

The SRAM power comes from the typical view, so power and drop are
estimates. DRC, equivalence, the frozen check, the bench at gate level,
coverage and mutants pass. LVS fails on the short above, and the record
check fails because ``runs/signoff.csv`` still holds the figures of run
eco-2.

The mask registers clock about 180 ps after the partition's mean at SS,
which explains both misses: the late capture clock breaks hold from the
core reset, and the late launch takes the setup budget of the mask into
the priority encoder. The inserted registers join the clock tree on a late
branch, which the ECO's insertion does not balance yet. Not run on this
database: the scan flush and the hand-off views. The picture
``runs/acl_match_eco_route.png`` is this run's final layout.

Top on the ECO instances
------------------------

``make eco-final-bosna_acl`` copied run top-11's routed database and
merged this run's GDS into it, and ``signoff run
signoff/bosna_acl_eco.toml`` passed equivalence, crossings, clocks,
routing, IR and mutants. Setup misses by 119.3 ps at SS from
``u_match1/upd_busy`` to ``u_bridge.upd_start[3]`` (15 endpoints, -5.8 ps
on the frozen views), hold by 8.0 ps at FF on the request into the encoder
as in the frozen top, and 10 pins exceed the slew limit at SS (worst
``place2479/Y``, 397 ps). LVS failed only because its pending row no longer
applied. The row is removed. Its DRC was still running when that
session ended, so the run gave no verdict.

The same sign-off ran again whole, with no input of the layout changed:
``make eco-signoff-bosna_acl`` on four cores at commit 3192c92, then
``signoff run signoff/bosna_acl_eco.toml -j 8 --record`` at commit
521a49d, since the first gave SIGNOFF FAIL only for want of a row in
``runs/signoff.csv``. Both runs give the figures above, and also pass
LVS, and DRC on 406 of the die's 2,028 windows (the deck took 7,127 s on
four cores and 4,435 s on eight). The drop at line rate is 0.93% on VDD
and 1.23% on VSS, and power 252.0 mW. The slew misses and the one
capacitance miss (``place2479/Y``, 95.1 fF against 92.2 at FF) are at
the top's repeater that drives ``upd_op[0]`` into the four instances: that pin presents 38.9 fF in the
ECO partition's fast view, against 1.1 fF in the frozen partition's that
the top's repair sized the repeater for, since the ECO's mask logic puts
a CKINVDCx20 inverter (``u_valid._45751_``) on the pin itself. The recorded
run ends in SIGNOFF OPEN with 26 checks passed: slack, electrical and
levels are open on their pending rows (the ECO partition itself is not
signed off), and no check fails:

.. code-block:: text

   OPEN  electrical   9 of 13 items passed
   OPEN  slack        33 of 36 items passed
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed, 4435 s
   OPEN  levels       1 of 2 items passed
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN bosna_acl_eco (not signed off): 26 passed; open: slack, electrical, levels

Flat timing of this hierarchy (``scripts/flat_timing.sh -t
build/signoff/bosna_acl_eco -m build/signoff/acl_match_eco -r
build/signoff/acl_renc -o build/flat_timing_eco``, the script that
``make eco-flat-timing`` runs, on the sign-off folders of the first of
those runs, eco-6 and renc-14):

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Result
   * - func SS, setup
     - -270.4 ps (TNS -37,099 ps), ``u_bridge.upd_op[0]`` to
       ``u_match3/u_engine.read_q``: ``place2479`` drives 89.9 fF with
       291 ps of slew, 675 ps at the instance's first cell, an HB4xp67
       that then takes 219 ps
   * - func SS, hold
     - met
   * - func FF, hold
     - -36.5 ps (TNS -8,411 ps), ``u_match2/match_q[125]`` to
       ``u_match2/u_valid.g_group[0].valid_q[10]``, a mask register on
       the late clock branch
   * - shift SS and FF
     - met

The match instances' late mean arrival at SS rises from 721.2 to 737.9 ps
in the frozen hierarchy to 742.1 to 758.8 ps, with their latest register
at up to 953.2 ps, against 822.9 ps before.
