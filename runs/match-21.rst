match-21 and match-22: port registers brought to the mean before routing
=========================================================================

Run match-20's sign-off failed on port-register skew (the key registers
67.6 ps ahead of the registers' mean at SS), setup at the key clock gate's
enable (-8.2 ps), and hold and slew that its post-route repair would have
mended, had its reroute not ended with 274 router violations. That repair
had delayed 187 port registers under 18 leaves and then needed 202 hold
buffers, most of them among the write registers in the channels.

Measured on run match-20's own databases, with the flow's estimates, the
port registers stood as far from the mean before routing as after it. The
mean is set by the 4,096 write registers, whose gated trees run through the
crowded channels and come later on every better estimate, while the port
registers' trees near the pins do not.

.. code-block:: text

   registers' mean and port registers against it, SS      tree (est.)   global route (est.)   extracted (sign-off)
   mean                                                   405.4 ps      449.4 ps              404.5 ps
   key registers                                          -42 ps        -80 ps                -65 ps
   control registers (upd_busy, hit_valid, ...)           -40 ps        -83 ps                -64 ps

The tree's and the global route's figures were read by a short read-only
script on run match-20's ``4_cts.odb`` and ``5_1_grt.odb`` (not kept in the
repository), without the flow's clock wire estimate, so they compare with
each other and not with the flow's own log.

The fix
-------

The port registers' clocks are now brought to the mean before detailed
routing, where the routed repair only finishes the job (commit 9c94401):

* After the tree and its repair, every port register earlier than the mean
  gets a buffer in front of its leaf, or in front of its clock gate's clock
  pin where every register behind the gate is on a port path, for up to
  three rounds, followed by a repair of the hold misses this makes. A
  delayed gate also gives its enable the later clock that its input budget
  needs.
* On the global route, after the slew repair, the same for port registers
  more than 10 ps early, each round legalized and routed incrementally.
* After the global route's hold repair, the misses it leaves are mended one
  buffer at a time (``RSZ-0064`` had left 10 scan inputs up to 23.8 ps short).
* M2 obstructions 45 nm wide along every SRAM pin edge, to keep the via pads
  that the router left 13 nm from column 1's SRAMs away.
* The floorplan check now holds an M5 track across every SRAM pin (W-3).

Run match-21 (commit 9c94401, make in the main build folder)
------------------------------------------------------------

.. code-block:: text

   Clock: clk: 170 port registers more than 0 ps ahead of the mean of 372.7 ps delayed, under 9 leaves and 1 clock gates
   Clock: clk: 96 port registers more than 0 ps ahead of the mean of 373.7 ps delayed, under 0 leaves and 1 clock gates
   Clock: clk   slow   port register farthest from the mean (ps)     +34.2 u_engine.g_operand[1].operand_q[10]$_DFF_P_
   Clock: clk: 259 port registers more than 10 ps ahead of the mean of 441.3 ps delayed, under 10 leaves and 5 clock gates
   Clock: clk: 98 port registers more than 10 ps ahead of the mean of 442.4 ps delayed, under 2 leaves and 3 clock gates
   Clock: clk: 10 port registers more than 10 ps ahead of the mean of 442.9 ps delayed, under 1 leaves and 0 clock gates
   Hold: 12 buffers before 4 endpoints still missing hold, 4 of them met

On the global route every port register stood within -8.9 and +11.3 ps of
the mean (443.0 ps), and global routing kept 68 overflow (M5 50, M6 10, M4
7, M3 1; 115 in run match-20), wirelength 522,353 um. But setup at SS
missed on 64 endpoints, worst -66.8 ps from ``upd_wdata[17]`` to
``u_engine.g_operand[5].operand_q[17]``, through two ``HB4xp67`` hold cells
from the tree's repair and a ``BUFx2`` from the global route's, where the
setup repair had left only ``scan_out[1]`` at -9.8 ps. Its worst path on the global route, read after the stage with the flow's
estimate by a read-only script:

.. code-block:: text

                           480.00  881.80 v input external delay
      1    4.50   21.03    8.14  889.94 v upd_wdata[17] (in)
      1    4.46   25.77   34.16  924.10 v hold9193/Y (BUFx2_ASAP7_75t_L)
      1    4.91   83.38  116.04 1040.14 v hold7929/Y (HB4xp67_ASAP7_75t_L)
      3    6.05   34.84   54.53 1094.67 v input5030/Y (BUFx2_ASAP7_75t_L)
      3    3.28   60.79  108.56 1203.24 v hold7930/Y (HB4xp67_ASAP7_75t_L)
                  60.82    0.71 1203.94 v u_engine.g_operand[5].operand_q[17]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                         382.74 1182.74   clock network delay (propagated)
                                 -66.82   slack (VIOLATED)

The global route's overflow map is ``match-21_overflow.png`` (made by
``scripts/route_map.py`` from the stage's ``congestion.rpt``), and the
placement, the same as run match-20's, is ``acl_match_place.png``. A review of the
change (design review, P-1 to P-4) found the cause: the port delays still
counted from the register that the constraints chose at the tree, which on
the global route stood 36.5 ps ahead of the mean, so repair saw the inputs'
hold 32 ps worse than it is and filled them with hold cells. It also found
that the leaf search missed two operand gates, whose net names carry
escapes that the timer's do not.

Detailed routing of run match-21 went from 25,626 violations after its
first round to 8,081, 504 (round 8), 82 (round 15), 11 (round 22) and 10
from round 27, rising to 13 in rounds 41 to 45. At round 50 all 10 were
shorts or spacing against the new M2
obstructions, at via pads 2 nm inside them and 46 nm from the SRAMs, and
none was of the kind that run match-20 kept (M2 spacing to column 1's
SRAMs). The run was stopped in round 51, so it has no routed database,
sign-off or layout picture, because its global route was the one with the
stale port reference and run match-22 needed the machine. The routed repair
now removes the obstructions and leaves the markers against them out of its
count (commit d0436c9).

.. code-block:: text

   violation type: Short
       srcs: obstruction:  net:g_slice\[8\].u_ram.read_data\[147\]
       bbox = (123.1500, 34.5060) - (123.1520, 34.5240) on Layer M2

Run match-22 (commit ca8dcd8, scratch build folder, four threads)
-----------------------------------------------------------------

The constraints are now read again after each stage's delays, and the leaf
is found through the register's database pin. On match-21's placement, with
the tree and the global route run again at four threads in a scratch build
folder:

.. code-block:: text

   Clock: clk: 170 port registers more than 0 ps ahead of the mean of 372.7 ps delayed, under 1 leaves and 3 clock gates
   Clock: clk: 259 port registers more than 10 ps ahead of the mean of 429.4 ps delayed, under 2 leaves and 7 clock gates
   Clock: clk: 30 port registers more than 10 ps ahead of the mean of 430.3 ps delayed, under 2 leaves and 2 clock gates
   Hold: 0 buffers before 0 endpoints still missing hold, 0 of them met

.. list-table::
   :header-rows: 1

   * - Global route, estimate, SS setup and FF hold with scan_en low
     - match-20
     - match-21
     - match-22
   * - Setup, worst and endpoints missing
     - -21.5 ps (key gate enable)
     - -66.8 ps, 64
     - -1.3 ps, 6 (write registers)
   * - Hold at FF, endpoints missing
     - scan inputs, -23.8 ps (flow report, SS)
     - 0
     - 3 (``wd_in``)
   * - Port registers against the mean
     - not measured this way
     - -8.9 to +11.3 ps
     - -8.9 to +13.2 ps
   * - Reference of the port delays
     - ``g_slice[11].u_write.rule_q[7]``
     - ``g_slice[11].u_write.rule_q[7]``
     - ``g_slice[3].u_write.write_data[96]``

The match-22 figures were read with the flow's own estimate by the same
read-only scripts, and the hold at FF on three SRAM write-data pins was not
looked into further.
