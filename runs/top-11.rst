top-11: the top with the mended core-reset handshake, on runs match-25 and renc-14
==================================================================================

The top built again from its netlist with the bridge and APB slave of
commit 50f36ab, on the views of runs match-25 and renc-14: ``make -k
final-bosna_acl`` at commit 7d2daac, then again from the repair stage at
commit f6bfc9e.

Flow
----

Global routing ended with no overflow (154,888 um). The detailed router's
count after rounds 0 to 11 was 1,137, 144, 67, 9, 8, 5, 5, 2, 2, 1, 1
and 0, in 12 minutes. On the extracted wires:

.. code-block:: text

   Repair: before, slow: setup WNS -13.2 ps TNS -33.4 ps, hold WNS -28.1 ps TNS -542.0 ps
   Repair: before, fast: setup WNS 94.8 ps TNS 0.0 ps, hold WNS -31.8 ps TNS -2191.2 ps
   Repair: before: 5 slew and 0 capacitance violations

The first repair stopped with DPL-0036: ``repair_design`` had put the
repeater ``wire4074`` (BUFx16f) on a long net at (197.1, 259.0) um, inside
``u_match0``, which has no rows, and no site lay within the legalizer's
default 500 sites and 100 rows. The top's repair now legalizes up to
100 um away (commit f6bfc9e). Both repair rounds were then kept:

.. list-table::
   :header-rows: 1

   * - Figure
     - before repair
     - round 1 (255 cells)
     - round 2 (9 cells)
   * - Setup at SS
     - -13.2 ps
     - -8.7 ps
     - -5.8 ps, ``u_match1`` to ``u_bridge.upd_start[3]``
   * - Hold at SS
     - -28.1 ps
     - +12.3 ps
     - +13.9 ps
   * - Hold at FF
     - -31.8 ps
     - -9.2 ps
     - -8.7 ps, ``req_tuple[46]`` into ``u_renc``
   * - Slew misses
     - 5
     - 1
     - 0

Both routes of the repair ended with no router violation. The final
stage merged the encoder's GDS with its SLVT swap. The remaining misses
are those of run top-10: the request paths into the encoder have a setup
and hold window narrower than the spread of the corners, and the update
busy flag from the match partitions reaches the bridge late at SS.

Sign-off
--------

``signoff run signoff/bosna_acl.toml --record`` on this database, with
power over the workload's lookups and each partition counted with its own
run's power (59.67 mW for each match instance, 5.288 mW for the encoder).
Equivalence, crossings (five items), electrical, clocks, routing, LVS,
bench, coverage, mutants, power and IR pass. Slack is open with the misses
above, now on the pending list:

.. code-block:: text

   setup/func/SS: -0.005768 ns, u_match1/upd_busy to u_bridge.upd_start[3]$_SDFF_PN0_/D; 2 of 2169 endpoints miss
   hold/func/FF: -0.007972 ns, req_tuple[46] to u_renc/req_tuple[46]; 55 of 2116 endpoints miss

The top grid's drop at line rate is 0.93% on VDD and 1.23% on VSS, against
its 2% share (0.92% on whole-run power in run top-8). With the match
partition's own 0.877% the worst rail comes to about 2.1% of the 3%.

Flat timing (``scripts/flat_timing.sh`` on the sign-off folders of runs
match-25, renc-14 and top-11):

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - top-9 on match-16 and renc-8
     - top-11 on match-25 and renc-14
   * - func SS, setup
     - -102.8 ps, encoder key to ``u_match1/key_q[64]``
     - -65.2 ps (TNS -17,918 ps), ``req_tuple[56]`` to ``u_renc/req_q[56]``
   * - func SS, hold
     - met
     - met
   * - func FF, hold
     - -9.7 ps
     - -6.0 ps, ``res_tag[7]`` to its port
   * - shift SS and FF
     - met
     - met

Flat, the request enters the encoder at 1,357.7 ps and passes a BUFx2, an
HB4xp67 hold cell (85 ps) and an input buffer inside it before its
register, whose clock comes 199 ps after the encoder's clock pin. The
top's sign-off on the encoder's views passes these paths (req_tuple[56]
by 4.0 ps), so the views and the flat netlist disagree on them by 69 ps.

Read again after the run, from its sign-off and flat timing reports and
one timing session on the sign-off's own databases and parasitics, with no
change to the layout, two causes account for 66 ps of it:

- The port budget's reference. Flat, the mean clock arrival is that of
  all 23,456 registers, and the register nearest it is one of
  ``u_match2``'s, at 734.0 ps (late, SS). The top's sign-off reads the
  partitions as macros, so its mean is that of the top's own 566
  registers, and the register nearest it, ``u_bridge.rank[5]``, is at
  685.9 ps: the request arrives 48.1 ps earlier there. The flat session's
  late means at SS are 687.1 ps for the top's registers, 721.2 to 737.9 ps
  for the four match instances and 766.1 ps for the encoder. The top's
  tree aims its registers at the match partitions' means as the placement
  estimates them, and on the extracted wires they stand 34 to 51 ps
  before them.
- The encoder's view carries no on-chip variation. Its slow view gives
  ``req_tuple[56]`` a falling setup arc of -54.1 ps. Flat, the same path
  has 148.9 ps of data path and 204.2 ps of early clock path inside the
  encoder and an 18.9 ps setup time, about -36.4 ps in all: the 5% derates
  on the paths inside the encoder, 17.7 ps, are missing from the view.

The hold misses at FF on the request into the encoder have setup slack at
SS to spare, 2.8 to 110 times the miss (``req_valid``: hold -6.1 ps, setup
+17.0 ps; ``req_tuple[46]``: -8.0 and +31.3 ps), but the smallest delay
the top can add, a BUFx2, gives 11 to 13 ps at FF for 29 to 36 ps at SS,
more than most of them can spare. That is why the routed repair met only
2 of the 66 endpoints.

The run ended in SIGNOFF FAIL with 26 checks passed, slack and levels
open (the match partition's own run is OPEN), and DRC failed only on its
pending row, which the clean result left with nothing to cover: the deck
ran on 406 of the die's 2,028 windows and found no marker in
a rule that stock blocks keep. That row is removed. The scan flush through
every chain of the top's routed netlist passes (``make
scan-flush-bosna_acl``). ``doc/integration_tables.rst`` is written again
from this run and those of match-25 and renc-14.
