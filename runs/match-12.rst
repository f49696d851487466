match-12: the match partition rebuilt from synthesis, and the cause of its late registers
========================================================================================

This run rebuilds the match partition from synthesis at commit 89eec30, with
the chain ports buffered after the clock tree (8 of 16 had met a flip-flop
directly), slew repaired to 80% of the limit after global routing, and the
SRAM clock delay nets named apart from their buffers. It is the partition
under the top of run top-5.

.. list-table::
   :header-rows: 1

   * - Figure
     - match-11
     - match-12
   * - Global route overflow, kept
     - 6,107
     - 6,087
   * - Setup estimate after global route (ps)
     - -54.6
     - -26.2
   * - Router violations after rounds 0 and 1
     - 37,641 and 16,433
     - 37,839 and 16,927
   * - Setup WNS at SS, sign-off (ps)
     - -82.8
     - -51.8 (1,299 endpoints)
   * - Hold WNS, sign-off (ps)
     - -43.6 at FF
     - -56.2 at SS, -56.0 at FF
   * - Pins over 320 ps of slew
     - 64
     - 0
   * - Clock slew at TT, worst (ps)
     - 151.4
     - 178.3 (30 pins)
   * - Port registers over 40 ps from the mean at SS
     - 16, worst 50.4 ps
     - 15, worst 45.6 ps
   * - IR drop, worst rail
     - 1.0087% VDD
     - 1.0503% VDD, 1.0000% VSS
   * - DRC markers in rules that stock blocks keep
     - 1,693
     - 1,910
   * - LVS shorts
     - 639
     - 610

Sign-off was run whole (``make signoff-acl_match SIGNOFF_ARGS=--record``).
It ends ``SIGNOFF FAIL`` with 20 checks passed. The electrical check now
passes, and fails only because its pending row is no longer needed. Slack,
clocks, IR, routing, DRC and LVS stay open:

.. code-block:: text

   fail setup/func/SS: -0.051759 ns, upd_addr[0] to u_engine.u_rule_gate.u_icg/ENA; 1299 of 13993 endpoints miss
   fail hold/func/FF: -0.056022 ns, rst_n to u_engine.upd_busy$_SDFF_PN0_/D; 50 of 13993 endpoints miss
   fail slew/func/TT: 178.26 ps (at most 60), u_engine.clearing$_SDFFE_PN0P_/CLK; 30 of 4883 pins over
   fail drop/VDD: 1.0503 % (at most 1), 7.35 mV at delaybuf_5_clk (34.884, 128.25)

The flow's own worst path shows the late and slow register clock:

.. code-block:: text

   464.92   clock network delay (propagated)
   181.99    slew at key_valid_q$_SDFF_PN0_/CLK
   982.23   data arrival at g_slice[4].u_ram.u_macro/addr_in[4]
   208.49   clock network delay at the SRAM
   -47.75   slack (VIOLATED)

Cause of the late registers
---------------------------

The tree builder puts the 27 clock gates on one tree and the 147 registers
outside them on a tree of their own, rooted at ``clkbuf_regs_0_clk``. It
clusters sinks only on trees of 200 sinks or more, so the second tree is a
plain H-tree over the registers' bounding box, 118 by 141 um. Most of its
branch points fall on SRAMs and are pushed to the nearest SRAM edge, the
middle strip's edge at y = 93.6 um. A leaf there drove 15 registers at the
south pins (y = 4 to 8 um) with 126 ps of slew and came 48 ps after the mean.
The engine and key registers on that tree are the late ones in the setup and
hold paths above.

Two repairs were tried on this placement and dropped:

.. list-table::
   :header-rows: 1

   * - Trial
     - Result at SS
   * - Split each slow leaf in two, each half under its own buffer
     - the parent net then carried 8 BUFx12 inputs 119 um away, at 287 to 423 ps of slew
   * - The same, with a repeater halfway on every tree wire over 40 um
     - slew within 45 ps, but skew 191 ps and WNS -164 ps from the added buffers
   * - Regroup the 147 registers by place, at most 16 within 30 um under a buffer at their centre, each fed from the tree net that brings it nearest the gated registers' mean, with delay buffers on early leaves
     - skew 73.1 ps (90.6 before), worst slew 48.4 ps (126.4), port register farthest from the mean +40.1 ps (-48.4), hold at FF +6.2 ps (-44.0)

The third is ``flow/lib/clock_groups.tcl``, which run match-13 uses.

Cause of the IR drop
--------------------

The worst nodes all lie on clock buffers against the west edge of a channel
(x = 34.4 to 35.9 um), where the rails run from the SRAM edge to the first
strap in the channel: ``delaybuf_5_clk`` at 128.25 um, ``clkbuf_leaf_6_clk``
at 82.35 um and ``clkbuf_leaf_0_clk`` at 122.85 um. The delay buffers that
``flow/lib/ram_clock_post.tcl`` adds were not among them, since this tree
needed none. Run match-13 moves every cell that drives a clock net to 3.5 um
from an SRAM's side.
