top-4: the top's clock tree and a first route, on interim partition views
=========================================================================

This trial takes the top from floorplan to GDS in a scratch build, with three threads, while the partitions were still being routed. Its partition views were written by ``flow/lib/views.tcl`` from the partitions' clock-tree databases (match-9, and the encoder's tree on its earlier strip outline), with estimated parasitics, so every figure below is an estimate. The partitions' GDS were left empty in the merge. The placement of top-2 had no scan chains, so floorplan and placement were redone: chain 38 holds 565 flip-flops on ``clk`` and chain 39 holds 89 on ``pclk``.

Clock tree
----------

OpenROAD's tree builder reads a macro's insertion delay from the clock tree path arcs of its Liberty view, which ``write_timing_model`` writes from the partition's propagated tree. The stock tree with that balancing put the five partitions and twenty clock gates on one macro tree at their centroid in the west strip, drove the match pins with 195 to 302 ps of slew, and left -269 ps of setup after repair. The top now builds its tree in two parts (``flow/bosna_acl/clock_pre.tcl`` and ``clock_post.tcl``). The partitions' and the action SRAM's clock pins come off the net before the tree is built. Afterwards a trunk of BUFx12 every 100 um runs from the port round the north of the encoder and along the channel, with one leaf per match column. The register tree is then delayed until it meets the match pins' arrival plus the match view's insertion delay, and the encoder until it meets the registers' mean. The action SRAM hangs 20 ps at FF ahead of its earliest write register.

.. code-block:: text

   estimated parasitics    SS                 FF                 TT
   match pins              388.6-389.3        254.4-254.9        304.1-304.7
   encoder pin             501.9              301.5              373.5
   top regs min/mean/max   704.8/746.4/800.0  433.6/460.6/506.7  530.9/563.3/612.7
   SRAM ahead of its earliest write register at FF: 19.0 ps

Route
-----

Global routing had no overflow (170,739 um). The first detailed route left 3 violations beside ``u_match0``'s west corner, where two north-edge scan pins had been placed against the partition and routed within the spacing of its M4 obstruction. The scan pin span now stops 2 um short of the match column, and the second route ended with no violation in 34 minutes. The first extraction also missed 573 nodes, because the trunk and delay buffers had nets named like the buffers, which the SPEF reader took for pins (STA-1652). Those nets are now named apart. ``flow/lib/ram_clock_post.tcl`` names its delay stages and their nets alike in the same way and is still to be fixed.

.. code-block:: text

   setup WNS -53.4 ps SS (scan_in[38] to the chain's first flip-flop, timed at speed by the flow only)
   setup -20.2 ps SS, u_match1/upd_busy to the bridge's start register
   hold WNS -10.7 ps FF, req_tag to the tag registers (15 endpoints)
   cells 3,705 without fill and taps, SLVT 5.5%, worst static drop 0.40%
   top registers after extraction 651.5/687.3/768.2 ps at SS, about 50 ps ahead of the match partitions' internal clock

The extracted partition inputs have slow edges that neither the repair nor the timing sees, because the views carry no maximum transition and their arcs are scalars: ``key_data`` reaches 716.9 ps at the match pins (338 pins over 320 ps). A trial with ``set_max_transition 100`` on the top made the repair insert 1,834 buffers in 699 nets and brought every partition input under 100 ps.

Not run: the top on the routed partitions' views, its sign-off run, and flat timing.
