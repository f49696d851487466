top-5: the top on the routed partitions, and its first sign-off run
===================================================================

This run builds the top from synthesis to GDS on the routed partitions of
runs match-12 and renc-5 (commit 89eec30 with the fixes below), with eight
threads. The partitions' LEF, GDS and timing views were copied aside first,
so that the next partition runs could go on beside it, and the top's stages
from the clock tree on were run with ``PARTITION_BUILD`` pointing at the copy.
Sign-off ran on a copy of ``signoff/bosna_acl.toml`` that names the copied
views.

The first clock-tree stage stopped on a script fault in the new step that
keeps clock cells off the SRAM edges (a cell without an output pin, and a
method of the wrong box class). Both were fixed and the step was tried on a
copy of a partition database before the stage ran again.

.. code-block:: text

   Partition clock: trunk of 6 buffers over 6 stations, split at 404.0 um
   Partition clock: match pins 394.1 393.7 394.3 393.9 ps at SS, latency inside 415.2 ps, target 809.5 ps
   Partition clock: registers behind 16 buffers, mean 798.6 ps at SS
   Partition clock: encoder behind 3 buffers, pin 580.8 ps and 802.5 ps inside at SS

Global routing had no overflow, and the detailed router reached no
violation after eight rounds (893, 100, 48, 19, 19, 2, 2, 1, 0).

Sign-off
--------

.. code-block:: text

   fail setup/func/SS: -0.070771 ns, req_tuple[64] to u_renc/req_tuple[64]; 107 of 2165 endpoints miss
   fail hold/func/FF: -0.015354 ns, req_tag[13] to g_tag[0].tag_q[13]$_DFF_P_/D; 20 of 2112 endpoints miss
   fail slew/func/SS: 21 pins over; worst wire3374/A 0.5145 ns (at most 0.32)
   fail shorts: 10 shorts: VDD to VSS to cfg_rdata[24] to key_data[10], ...
   fail unread_input: 2 unread inputs not listed under [[allow]]: paddr[0], paddr[1]
   fail unlisted/func: 2 crossings with no [[crossing]] entry: u_apb.reset_flag_ack (pclk) to ...

The run ends ``SIGNOFF FAIL bosna_acl (not signed off): 22 passed; failed:
structure, crossings, drc, lvs, slack, electrical, levels, record`` after two
hours, most of it DRC on 491 of the die's 2,451 windows. Clocks, IR (2% top
grid), power, equivalence, the bench and gate-level simulation, mutants,
routing and the partitions' placement passed. The DRC markers in rules that
stock blocks keep lie inside the partitions' GDS, and ``levels`` and
``record`` fail because the partitions are not signed off and the top had no
recorded figures yet.

The crossing entry named the core-reset flag registers by their RTL names,
but synthesis names them after the output ports they drive
(``u_bridge.reset_flag``, ``u_apb.reset_flag_ack``), and the APB byte
address bits, which the slave does not decode, were not listed. Both are
corrected in the sign-off configuration. The shorts are the partitions'
own, seen through their pins. The slew misses are repeaters on nets of 250
to 270 um, spaced for the limit on the estimate. The hold misses sit at the
request and tag registers behind the west pins.

The request paths miss because two things add up. The extracted encoder
clock pin came 54 ps earlier against the top registers' mean than the
estimate after the tree had it (486 ps against 757 ps for the mean, where
the tree stage had 580.8 ps against 798.6 ps), and the path from a west
pin to the encoder's pin takes 104 ps at the top, where the encoder's budget
leaves it 40 ps.

.. code-block:: text

   757.31  clock network delay (propagated)
   520.00  input external delay
    51.41  req_tuple[64] (in)
    41.64  input790/Y (BUFx6f_ASAP7_75t_SL)
  1381.27  data arrival time at u_renc/req_tuple[64]
   486.23  clock network delay at u_renc/clk
   -68.91  slack (VIOLATED)

Flat timing
-----------

``scripts/flat_timing.sh`` ran on the three levels' sign-off netlists and
extracted parasitics. Its first session counted 1,522 drivers without
parasitics: dummy clock loads, two old leaves without loads in the match
partition and the two unread address inputs, none of which drives a wire.
The script now counts such drivers apart and still fails on any driver with
a load and no parasitics.

.. code-block:: text

   mode   corner setup WNS    setup TNS   hold WNS    hold TNS  unannot
   func   SS         -89.2     -71188.1      -17.8      -178.8        0
   func   FF           0.0          0.0      -19.5       -79.3        0
   shift  SS           0.0          0.0      -21.4       -21.4        0
   shift  FF           0.0          0.0       -0.5        -0.5        0

The flat setup miss is the encoder's request path above, now through the
encoder to ``u_renc/req_q[64]``. Run top-6 aims the encoder's clock 70 ps
after the registers' mean on the estimate, repairs slew to 70% of the limit
and hold with 30 ps of margin.
