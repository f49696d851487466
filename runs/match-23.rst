match-23: the port-register clock work in make, to detailed routing
====================================================================

``make -k -j3 signoff`` in the main build folder at commit 15522e7, stopped
in detailed routing at round 53, so there is no routed database, repair or
sign-off from it. The
match partition's stages ran again from the clock tree, since the flow had
changed after commit 9c94401 (runs match-21 and match-22); synthesis,
floorplan and placement were taken as built (match-21's placement). The
encoder's repair, final and view stages ran again on renc-9's routed
database, since the shared repair script had changed, and its sign-off
repeated SIGNOFF PASS, 28 checks passed.

Clock tree
----------

.. code-block:: text

   Clock: clk: 170 port registers more than 0 ps ahead of the mean of 372.7 ps delayed, under 1 leaves and 3 clock gates
   Clock: clk: 96 port registers more than 0 ps ahead of the mean of 373.6 ps delayed, under 0 leaves and 1 clock gates
   Clock: clk: 0 port registers more than 0 ps ahead of the mean of 374.0 ps delayed, under 0 leaves and 0 clock gates
   clk   slow   port register farthest from the mean (ps)     +34.3 u_engine.g_operand[1].operand_q[10]$_DFF_P_
   clk   fast   port register farthest from the mean (ps)     +13.5 u_engine.g_operand[1].operand_q[10]$_DFF_P_

As in run match-22 at four threads, the tree delayed 3 clock gates and then 1.

Global route
------------

.. code-block:: text

   Total           1792431        776593           43.33%             2 /  5 / 86
   [INFO GRT-0018] Total wirelength: 516842 um
   Clock: clk: 259 port registers more than 10 ps ahead of the mean of 429.4 ps delayed, under 2 leaves and 7 clock gates
   Clock: clk: 30 port registers more than 10 ps ahead of the mean of 430.3 ps delayed, under 2 leaves and 2 clock gates
   Clock: clk: 0 port registers more than 10 ps ahead of the mean of 430.5 ps delayed, under 0 leaves and 0 clock gates
   [INFO RSZ-0032] Inserted 187 hold buffers.
   Hold: 0 buffers before 0 endpoints still missing hold, 0 of them met
   worst slack max -1.26
   worst slack min -8.60
   tns max -3.51

Overflow 86 (68 in match-21, 115 in match-20), setup -1.3 ps at SS with
-3.5 ps of TNS, as in run match-22. The hold figure (-8.6 ps) is read after
the last legalization, which moved cells up to 17 um; the hold repair
before it had left no miss.

The overflow map below is drawn by ``scripts/route_map.py`` from the global
route's ``congestion.rpt`` (2 um bins, 2 a bin at most). The flow's log of
this stage prints no worst path, and none was read for this record.

.. image:: match-23_overflow.png

Detailed route
--------------

The router's counts after each round:

.. code-block:: text

   26991 9279 9047 2974 1559 1199 835 731 656 628 471 368 344 286 167 92 81 81 37 34 34
   16 16 16 16 17 17 16 16 16 ... (16 from round 21 on)

Of the 16 left from round 21, read from the router's report of round 40,
14 lie against the M2 obstructions along the SRAM pin edges, which the
routed repair removes with their markers, and 2 are real: M4 spacing and
end-of-line spacing between ``g_slice[5].u_ram.read_data[177]`` and its SRAM
at the pin edge of column 1 (x 47.945 to 47.952 um). Match-20's 4 violations
stood at the same edge, on M2.

Column 1 and column 3 face their pins west, at x 47.952 and 137.808 um.
The nearest M3 track outside each of those edges stands 27 nm from it (M3
tracks at 9 + 36k nm), against 23 nm for columns 0 and 2, whose pins face
east; the router's via pads on that last track are what the M2
obstructions keep away. A fix at the floorplan, such as the columns'
offset against the M3 grid, has not been tried.

The router's rounds slowed from about 3 minutes each near round 40 to 15
minutes each past round 50, with its count unchanged. From the commit that
records this run the match partition's router stops after round 30
(``route_args_acl_match`` in the Makefile): its count stood still from
round 28 to 64 in run match-20, from round 27 to 51 in run match-21 and
from round 21 to 53 here.
