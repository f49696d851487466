match-13: register groups on the clock tree, and clock cells off the SRAM edges
==============================================================================

This run rebuilds the match partition from the clock tree at commit 26c2ca3,
on the placement of run match-12. Two steps are new after the tree. The 147
registers outside the clock gates are regrouped by place under buffers of
their own (``flow/lib/clock_groups.tcl``), and every cell that drives a clock
net stands at least 3.5 um from an SRAM's side (``flow/lib/ram_clock_post.tcl``).

.. code-block:: text

   Clock groups: 147 free-running registers at 376.9 ps, gated registers' mean 370.6 ps
   Clock groups: 4 early leaves delayed by one buffer
   Clock groups: 8 idle tree buffers removed
   SRAM clock: 127 clock cells moved off the SRAM edges

The first try of the stage stopped in the edge step, on an instance without
an output pin and on a box method of the wrong class. The step was then run
on a copy of the clock-tree database before the stage ran again.

.. list-table::
   :header-rows: 1

   * - Figure
     - match-12
     - match-13
   * - Register skew at SS after the tree, estimate (ps)
     - 90.6
     - 73.6
   * - Worst clock-pin slew at SS after the tree, estimate (ps)
     - 126.4
     - 48.4
   * - Global route overflow, kept
     - 6,087
     - 6,062
   * - Router violations after rounds 0 and 1
     - 37,839 and 16,927
     - 40,029 and 18,648
   * - Setup WNS at SS, sign-off (ps)
     - -51.8 (1,299 endpoints)
     - -89.9 (2,021 endpoints)
   * - Hold WNS, sign-off (ps)
     - -56.2 at SS
     - -36.1 at FF (132 endpoints)
   * - Clock slew at TT, worst (ps)
     - 178.3
     - 52.0, within 60
   * - Port registers over 40 ps from the mean at SS
     - 15, worst 45.6 ps
     - 16, worst 80.3 ps
   * - IR drop, worst rail
     - 1.0503% VDD
     - 0.685% VDD, 0.628% VSS
   * - DRC markers in rules that stock blocks keep
     - 1,910
     - 2,005
   * - LVS shorts
     - 610
     - 699

Sign-off was run whole (``make signoff-acl_match SIGNOFF_ARGS=--record``).
IR and electrical passed in full. Both were listed as failed only because
their pending rows, read at the start of the run, were no longer needed; the
rows are now removed. Slack, clocks (port skew only), routing, DRC and LVS
stay open.

.. code-block:: text

   fail setup/func/SS: -0.089907 ns, u_engine.word[5]$_SDFFE_PN0P_/QN to g_slice[11].u_write.write_data[133]$_DFF_P_/D; 2021 of 13993 endpoints miss
   fail hold/func/FF: -0.036074 ns, u_encoder.group_any_q[15]$_DFF_P_/QN to u_encoder.hit_found$_SDFF_PN0_/D; 132 of 13993 endpoints miss
   fail port_skew/func/SS/clk: 0.080267 ns (at most 0.04), u_engine.word[4]$_SDFFE_PN0P_/CLK at 0.4797, mean 0.3994
   pass drop/VDD 0.68514 % (at most 1), 4.8 mV at clkload1 (34.587, 82.35)

The register groups fix the slow clock edges and, with the clock cells off
the SRAM edges, the IR drop. They do not fix the late engine registers. A
group is fed from a tree net up to 100 um away when no nearer net brings it to
the mean, and on the estimate after the tree the engine's group sat 40.5 ps
after the mean. Extracted after routing through the congested middle strip,
the same group comes 80 ps late at SS, and the word counter launches 131 ps
after the write registers that it feeds:

.. code-block:: text

   507.88   clock network delay at u_engine.word[5]$_SDFFE_PN0P_/CLK
   376.56   clock network delay at g_slice[11].u_write.write_data[133]$_DFF_P_/CLK
   -89.91   slack (VIOLATED)

The next tree must feed the engine's groups from a net within the strip,
and weigh the feed wire as routed rather than as estimated on M5. Not run:
more detailed rounds, and the scan flush of this database.
