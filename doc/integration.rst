Integration notes
=================

Bosna-ACL is delivered as one hard block, ``bosna_acl``, and the chip carries eight copies of it, one for each 800GbE port pipeline. A copy holds four match partitions (``acl_match``, instances ``u_match0`` to ``u_match3``), the range encoder (``acl_renc``, instance ``u_renc``), the action SRAM and the top's logic, all placed and routed inside its outline. You place each copy as a macro, feed it two clocks, two resets and its supplies through bumps above it, and reach its scan chains through its ports. The port and register behaviour is given in the interface page, and the floorplan and budgets are explained in the plan.

The block is not signed off. The figures on this page are those of the latest runs, and the section Sign-off status below says what is still open.

The tables on this page are written by ``scripts/integration_tables.py`` from the repository and the build folder. Each names the file, run folder and database hash that its figures come from, and figures in the text name their run.

Hand-off views
--------------

``make handoff-bosna_acl`` writes the block's views into ``build/handoff/bosna_acl``:

- the GDS, an abstract LEF and the netlist,
- the SDC of modes ``func`` and ``shift``,
- a Liberty timing view and a SPEF for each of the slow, typical and fast corners,
- ``manifest.txt``, with the size and sha256 of each file and the sha256 of the routed database they were written from.

Compare the manifest's database hash with the one in the tables below before you use a figure from this page with those views.

The Liberty views are written one corner a session, on the built clock tree and without the port driving cell, which keeps your drivers from being counted twice. Their arcs carry no on-chip variation for the paths inside the block: for the encoder's input ``req_tuple[56]``, the encoder's slow view gives a setup arc 17.7 ps below what flat timing of the same path gives with the 5% derates (run top-11), and the other views were not compared. Derate the arcs yourself, or time the block flat from its netlist and SPEF. The abstract obstructs each layer that the block occupies, so route around the block and not over it. The SPEF is that of the sign-off extraction where sign-off read the same database, and the flow's extraction otherwise. Until a hand-off is written, the tables read the top's outline and pins from its routed DEF, and the Outlines table names the view it read.

Outline and pins
----------------

The block's origin is its south-west corner, and it is placed in R0. Its outline is derived from the match partition. The height is that of two rows of match partitions and the 10.8 um channel between them, the width makes the die 4:3, and both are rounded up to a grid of 2.16 um and 0.432 um. The outline therefore changes whenever the match partition does. The match partition is being rebuilt on a new floorplan, and the table gives the routed outlines, the partitions' floorplans now in build and the outline that the top will take from them. Plan for the outline that the floorplan in build gives, and take the final figure from the hand-off LEF.

.. include:: integration_tables.rst
   :start-after: .. [outline]
   :end-before: .. [/outline]

The request, clock, core reset and result pins are on the west edge on M4, opposite the encoder. The APB, ``pclk``, ``presetn`` and scan pins are on the north edge on M5, over the west strip. The span of a bus counts from the south-west corner, along y on the west and east edges and along x on the north and south edges. The column Bits says whether the bit index rises or falls along the edge. The scan pins are placed without an order, and their bits mix.

.. include:: integration_tables.rst
   :start-after: .. [top pins]
   :end-before: .. [/top pins]

The partitions' pins face the top's channel and matter only inside the block. They are given for reference, because they show where the key and hit buses leave the channel.

.. include:: integration_tables.rst
   :start-after: .. [partition pins]
   :end-before: .. [/partition pins]

Clocks and resets
-----------------

``clk`` runs at 800 ps (1.25 GHz) in mode ``func`` and ``pclk`` at 10 ns, with no phase relation between them. In mode ``shift`` both run at 10 ns with ``scan_en`` high. Keep ``scan_en`` low in functional operation. Each level is timed with 24 ps of setup and 10 ps of hold uncertainty, 5% derates on cells and nets, and 10% on the SRAMs.

.. include:: integration_tables.rst
   :start-after: .. [clocks]
   :end-before: .. [/clocks]

``rst_n`` and ``presetn`` are asynchronous and active low. Each is sampled by a two-flop synchronizer in its clock domain, and a reset must last at least two cycles of that clock. The constraints bound only the path from the pin to the synchronizer's first stage and check no hold there, and you can drive either reset from any domain.

Clock latency at the pins
~~~~~~~~~~~~~~~~~~~~~~~~~

The block balances its clock tree itself. Its registers see ``clk`` at the mean arrival given below, counted from the clock pin (about 770 ps at SS in run top-7), and the port budgets count from that mean. To time the interface, treat the block's ``clk`` pin as a clock sink with that insertion delay. Your tree must then bring the edge to the pin earlier than to your registers beside the block, by that amount. The timing views give this latency as the clock tree path of the clock pin, and a tree builder or timer that reads them balances the block with the rest of the chip. ``pclk`` is treated in the same way.

The top's registers on port paths stand within 5% of the period (40 ps for ``clk``) of the mean at each corner, which lets one budget hold for every port register. The match partition's port registers stand within 27.7 ps of their mean at every corner (run match-18).

.. include:: integration_tables.rst
   :start-after: .. [latency]
   :end-before: .. [/latency]

Port budgets
------------

A budget counts from the mean clock arrival at the level's registers. The constraints take that reference from ``at_mean_arrival``, a helper of the sign-off command (its ``sdc.tcl``). Once the tree is built, it names the register clock pin nearest the mean at each corner as the reference pin of ``set_input_delay`` and ``set_output_delay``. Before the tree, it gives the plain clock.

An input budget is the time your logic may take from a register clocked at that mean to the block's pin. An output budget is the time your logic needs from the pin to a register clocked at that mean. The block keeps the rest of the period, given as Inside. A minimum of 0 ps means that an input must hold until the mean edge, and that an output can change as soon as the mean edge has passed. Each input is driven by a ``BUFx4_ASAP7_75t_L`` and each output loaded with 4 fF, and the column Sign-off limit gives what the sign-off configuration allows. The scan ports are cut in mode ``func``, and in mode ``shift`` each port has 4.5 ns of the 10 ns outside.

.. include:: integration_tables.rst
   :start-after: .. [budgets]
   :end-before: .. [/budgets]

Inside the block, each partition has one set of budgets, the same in all four match placements. The encoder's request inputs have 560 ps outside (the top's 520 ps and its input buffer), and the other partition ports have 480 ps. Each key or hit crossing is registered at the partition pin and has a full cycle across the top. The update operands are timed over two cycles in mode ``func``, which a formal proof allows (``make proof-update-hold``). None of this changes what you see at the block's pins.

.. include:: integration_tables.rst
   :start-after: .. [partition budgets]
   :end-before: .. [/partition budgets]

Power
-----

The static drop limit is 3% per rail, shared as 2% in the top grid and 1% inside each partition, because the drops add. Sign-off holds the supplies ideal at the block's bump feed points and at the partitions' M6 pins. The drop in your package, bumps and redistribution layer is therefore not in these figures and must come out of your budget. The power figures take the SRAMs' power from their typical views, with 0.64 mW added for the action SRAM to make its 4 mW, and are estimates.

.. include:: integration_tables.rst
   :start-after: .. [ir]
   :end-before: .. [/ir]

Supply bumps
~~~~~~~~~~~~

The block takes VDD and VSS through bumps directly above it, on its M9 straps. The bump sites stand on a 27 um grid centred on the die. VDD has the sites whose column and row are both even, and VSS those whose column and row are both odd. Each supply thus has a bump every 54 um, and the two supplies are offset by 27 um in x and y. Each 16 um pad is centred on a crossing of the other supply's straps and covers two M8 and two M9 straps of its own supply, and sign-off feeds each bump at those four crossings. Place your bumps exactly on these sites.

The feed points are listed under ``[power]`` in ``signoff/bosna_acl.toml``, and ``scripts/bumps.tcl`` writes that list again from the top's database. The list must be written again whenever the die or the mesh changes, and the table says when it no longer fits the die.

.. include:: integration_tables.rst
   :start-after: .. [bumps]
   :end-before: .. [/bumps]

Scan
----

The block has 40 scan chains, with one ``scan_in`` and one ``scan_out`` bit each and one ``scan_en`` for all. Chains 0 to 31 run through the match instances, chains 32 to 37 through the encoder, chain 38 through the top's ``clk`` flip-flops and chain 39 through its ``pclk`` flip-flops. Chain 39 shifts on ``pclk`` and the others on ``clk``. A chain holds the flip-flops of one clock domain, at most 700 of them.

The chains are stitched in layout, during placement, by ``flow/lib/scan_stitch.tcl``. The RTL ties ``scan_out`` low, and an RTL simulation shows no chain. The flip-flops of a domain are ordered along a snake of bands across the level, kept together by clock branch so that neighbours on a chain see almost no skew, and cut into chains of equal length within one flip-flop. Synchronizer first stages and flip-flops that drive a port are kept off the end of a chain. The last flip-flop drives ``scan_out`` in every mode, so a first stage there could pass a metastable value to the pin, and a port driver would give that net two drivers. The chain ports are buffered once the clock tree stands.

ASAP7's scan flip-flop has only an inverting output, and a chain with an odd number of flip-flops returns its input inverted, as the column Inverts shows. The scan flush check simulates each level's stitched netlist and confirms the lengths and inversions given for the routed netlist.

.. include:: integration_tables.rst
   :start-after: .. [scan]
   :end-before: .. [/scan]

SRAM models
-----------

The block holds 65 SRAMs of the platform's generated kind: 16 ``fakeram7_64x256`` slice SRAMs in each match partition and one ``fakeram_256x128`` action SRAM at the top. Each has the platform's LEF, one Liberty view at the typical corner, and a behavioural model in ``sim/`` that reads the old word before it writes, with a registered read. The typical view stands in for all three corners. The constraints therefore derate the SRAMs by 10% both ways, and the clock tree brings their clock pins early (about 40 ps in the partitions and 20 ps at the top) to meet the 50 ps of hold that the view asks on each input.

Each figure that rests on these views is an estimate:

- the SRAMs' read and write timing, and each slack through an SRAM,
- the block's power and its IR drop.

Check them again once memory views with corners are available, and do not sign the chip off on them.

.. include:: integration_tables.rst
   :start-after: .. [srams]
   :end-before: .. [/srams]

Sign-off status
---------------

The block is not signed off, and neither is the match partition. The range encoder is (SIGNOFF PASS at line rate, run renc-14). Each open item stands in ``signoff/pending`` with its figure and run, and you should read it before you rely on a figure on this page. In short, the match partition misses setup by 58.6 ps at SS on 73 write registers of slice 5, has 22 pins over the slew limit and leaves 2 router markers (run match-25). The top misses setup by 5.8 ps at SS on the update busy flag into the bridge and hold by 8.0 ps at FF on the request paths into the encoder (run top-11). Flat timing across the levels misses setup by 65.2 ps at SS on the request into the encoder's registers and hold by 6.0 ps at FF on a result output (run top-11). The top's sign-off counts the request budget from the mean of its own registers, 48.1 ps before the mean of every register that flat timing counts from, and reads the encoder's view without its inside derates. The late change to the match partition is not signed off either (run eco-6), and the block on four ECO instances misses setup by 119.3 ps at SS on the update busy flag into the bridge, hold by 8.0 ps at FF as above, and the slew and capacitance limits at the repeater that drives ``upd_op[0]`` into the instances. The tables below come from the sign-off runs of match-25, renc-14 and top-11.

In the verdict, ``open`` means that the check fails under a row of ``signoff/pending``, and ``fail`` that it fails with no row. A check whose only failing item is ``pending/*`` passes in itself, and the pending row that the run read had nothing left to cover.

.. include:: integration_tables.rst
   :start-after: .. [verdict]
   :end-before: .. [/verdict]

The worst slack of each level shows how far each is from its budgets, at the ports and inside.

.. include:: integration_tables.rst
   :start-after: .. [slack]
   :end-before: .. [/slack]

Where the figures come from
---------------------------

The tables are written by the command on the first line of ``doc/integration_tables.rst``. It reads only the repository and a build folder (``--build``, by default ``build``), and takes each level's sign-off run from ``BUILD/signoff/LEVEL`` unless ``--signoff LEVEL=FOLDER`` names another. The figures here come from the sign-off folders of runs top-11, match-25 and renc-14 in ``build/signoff``.

A figure that cannot be read is printed as not available, with the reason. With ``--strict`` the command then exits 1, and without it the command exits 0. An input that the command finds out of date is marked in the Inputs table. The command compares each routed view with the floorplan now in build, each sign-off report with the database and partition abstracts it read, the constraints with those that sign-off read, and the bump list with the die.

.. include:: integration_tables.rst
   :start-after: .. [sources]
   :end-before: .. [/sources]
