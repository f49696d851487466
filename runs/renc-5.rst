renc-5: the encoder sized for its real growth, with buffered chain ports
=======================================================================

This run rebuilds the encoder from synthesis at commit 89eec30. Two changes
came from run renc-4. The outline now allows 1% of growth in placement instead
of 8%, since renc-4 grew by 0.9% and ended 5.7 points under the 58% start. The
chain ports are now buffered after the clock tree. The flow buffers every port
before global placement, but the chain ports are stitched only after it, so
they were still free at that point. This, and not buffer removal in setup
repair as renc-4 supposed, is why six scan outputs met their last flip-flop
directly.

.. code-block:: text

   Outline: growth allowed for placement             1.01
   Outline: outline (um)                             108.864 x 41.040
   Placement: utilization of the area beside the macros     0.561
   Scan: 11 scan ports buffered

.. list-table::
   :header-rows: 1

   * - Figure
     - renc-4
     - renc-5
   * - Outline (um)
     - 110.6 x 43.2
     - 108.9 x 41.0
   * - Utilization at placement, core less macros
     - 52.3%
     - 56.1%
   * - Router violations after round 0 (seven threads)
     - 11,304 in 51 min
     - 11,600 in 23 min
   * - Setup WNS at SS, sign-off (ps)
     - -23.2 (6 endpoints)
     - -30.6 (8 endpoints)
   * - Hold WNS, sign-off (ps)
     - +7.6
     - +8.4
   * - Pins over 320 ps of slew
     - 6 (scan outputs without buffer)
     - 6 (scan links, worst 381.4 ps on an SI pin)
   * - DRC markers in rules that stock blocks keep
     - 678
     - 693
   * - LVS shorts
     - 359
     - 379
   * - IR drop, worst rail
     - 0.30% VSS
     - 0.34% VSS
   * - Power on the workload
     - 3.41 mW
     - 3.44 mW

The router's round 0 took half the time of renc-4 at the same count, mostly
end-of-line keep-out on M2:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   EOL                  0    521      0    159      0    145      0     38      0      1
   Metal Spacing       44    240      0    821      0    632      0    118      0     29
   Short                0    700     53    364     11    478     16     79      7     46
   eolKeepOut           0   2907      0    541      0    683      0    165      0      6

Sign-off was run whole (``make signoff-acl_renc SIGNOFF_ARGS=--record``). It
ends ``SIGNOFF OPEN`` with 21 checks passed. Clocks pass with the port
registers within 9.7 ps of the mean at SS and 42.5 ps of clock slew at TT.
Open are slack, electrical, routing (8,319 items in the check), DRC and LVS.

.. code-block:: text

   fail setup/func/SS: -0.030565 ns (at least 0), cfg_addr_q[5]$_DFF_P_/QN to cfg_rdata[8]$_DFF_P_/D; 8 of 6845 endpoints miss
   fail slew/func/SS: 6 pins over; worst u_src_table.g_entry[5].u_entry.bounds[16]$_DFF_P_/SI 0.3814 ns (at most 0.32)
   ir    drop/VSS 0.34271 % (at most 1), 2.4 mV at output3629 (108.081, 31.86)

The setup miss and the slow scan links were both repaired to the bare limit
before routing, with no margin. Run renc-6 repairs with 20 ps of setup margin
and to 80% of the slew limit, and lets the router run three rounds.
