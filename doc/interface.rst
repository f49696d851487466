Interface
=========

Bosna-ACL takes one lookup on every cycle of ``clk`` and returns its result eleven cycles later on the result port. It is configured over a 32-bit APB slave on its own clock ``pclk``. This page gives everything that can be seen at the ports and registers, so that a testbench can be written from it.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 800 ps
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - Core reset, active low, at least two ``clk`` cycles
   * - ``req_valid``
     - in
     - 1
     - ``clk``
     - A lookup is presented in this cycle
   * - ``req_tuple``
     - in
     - 104
     - ``clk``
     - Five-tuple {source IP 32, destination IP 32, source port 16, destination port 16, protocol 8}
   * - ``req_tag``
     - in
     - 16
     - ``clk``
     - Returned unchanged with the result
   * - ``res_valid``
     - out
     - 1
     - ``clk``
     - A result is presented in this cycle
   * - ``res_hit``
     - out
     - 1
     - ``clk``
     - Some rule hit
   * - ``res_rule``
     - out
     - 10
     - ``clk``
     - Index of the winning rule, 0 on a miss
   * - ``res_action``
     - out
     - 32
     - ``clk``
     - Action of the winning rule, or the default action on a miss
   * - ``res_tag``
     - out
     - 16
     - ``clk``
     - Tag of the lookup
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 10 ns, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - ``pclk``
     - APB reset, active low, at least two ``pclk`` cycles
   * - ``psel``, ``penable``, ``pwrite``
     - in
     - 1 each
     - ``pclk``
     - APB control
   * - ``paddr``
     - in
     - 16
     - ``pclk``
     - Byte address, bits 1 and 0 ignored
   * - ``pwdata``
     - in
     - 32
     - ``pclk``
     - Write data
   * - ``prdata``
     - out
     - 32
     - ``pclk``
     - Read data, valid with ``pready``
   * - ``pready``
     - out
     - 1
     - ``pclk``
     - Transfer completes in this cycle
   * - ``pslverr``
     - out
     - 1
     - ``pclk``
     - Transfer refused, valid with ``pready``
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable, low in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 40 each
     -
     - Scan chains, one bit a chain

``res_hit``, ``res_rule``, ``res_action`` and ``res_tag`` are meaningful only while ``res_valid`` is high. All ports are sampled or launched on the rising edge of their clock.

Lookups
-------

A lookup is presented by holding ``req_valid`` high for one cycle with its tuple and tag. There is no backpressure, and a lookup can be presented in every cycle. A lookup sampled at edge t appears on the result port in the cycle after edge t+10, eleven cycles after it was presented, with ``res_valid`` high. Results come in request order, one for each lookup, and ``res_valid`` is low in every other cycle. ``res_hit`` is low whenever ``res_valid`` is low.

The result is computed as follows.

1. The source port is compared with every enabled entry of the source range table, and the destination port with every enabled entry of the destination table. An entry hits when ``low <= port <= high``, both bounds inclusive. The codes of all hitting entries of a table are ORed into that table's port code, 8 bits for the source and 16 bits for the destination. A port that hits no entry gets code 0. Software chooses the codes by the layered range encoding of the reference *Ingredients to enhance the performance of two-stage TCAM-based packet classifiers in internet of things: greedy layering, bit auctioning and range encoding*, section 3.4.
2. The 96-bit key is {source IP 32, destination IP 32, protocol 8, source code 8, destination code 16}, so ``key[95:64]`` is the source IP and ``key[15:0]`` the destination code. Slice s (0 to 15) is ``key[6s+5:6s]``.
3. Each of the four match instances holds 256 rules. Rule r of instance i hits when, for every slice s, bit r of word ``key[6s+5:6s]`` of that instance's slice table s is set. The lowest-numbered hitting rule of an instance is its local hit.
4. Among the instances with a local hit, the one with the lowest rank wins (see ``RANK``). Equal ranks go to the lower instance number. The rule index is {instance 2, local index 8}.
5. On a hit, ``res_action`` is the action stored for that rule index. On a miss, ``res_hit`` is low, ``res_rule`` is 0 and ``res_action`` is ``DEFAULT_ACTION``.

Rule tables
-----------

Software writes the slice tables only through update operations (INSERT, DELETE, CLEAR), one instance at a time. INSERT makes rule r of the selected instance accept, in slice s, every value v with ``((v xor value_s) and mask_s) == 0``, where ``value_s`` and ``mask_s`` are bits ``[6s+5:6s]`` of the 96-bit value and mask operands laid out like the key. A mask bit of 1 compares that key bit, and a mask of all zeros accepts every key. DELETE removes rule r from every word of every slice, and CLEAR removes every rule of the instance.

Slice tables and actions are not initialized. After power-up and after every core reset, software must issue CLEAR to each instance and load the rules again before it relies on any result. A core reset that arrives during an INSERT or DELETE leaves that rule half written, and the rule can then hit keys that were never inserted.

Update operations
-----------------

An operation runs in the selected instance only in idle slots, cycles in which no lookup occupies that instance's SRAM stage, so lookups are never delayed. INSERT and DELETE read and write each of the 64 words of the instance's sixteen slice tables, and need 128 idle slots. CLEAR needs 64. The read of a word and its write-back are at least two cycles apart, and the idle slots need not be adjacent. An idle slot right after a read is not used, so with every slot idle an INSERT or DELETE keeps the busy bit set for 192 cycles, and a CLEAR, which loads its write registers first, for 65.

Software runs an operation as follows.

1. Write ``UPD_SELECT`` with the instance.
2. Write the operands ``UPD_VALUE0`` to ``UPD_VALUE2``, ``UPD_MASK0`` to ``UPD_MASK2`` and ``UPD_RULE`` (DELETE needs only ``UPD_RULE``, CLEAR none).
3. Write the opcode to ``UPD_OP``.
4. Write ``UPD_START``. The transfer completes as soon as the instance has taken the operation, and the instance's bit in ``STATUS`` is then set.
5. Poll ``STATUS`` until the bit is clear.

The instance keeps its own copy of the opcode and of the operands from the start until the operation ends, so ``UPD_OP`` and ``UPD_SELECT`` can be rewritten at once and another instance can be started while the first is busy. Operand writes and starts aimed at a busy instance complete with ``pslverr`` and change nothing. A start with opcode 0 or 4 to 7 completes with no SRAM access, and the busy bit does not rise.

.. list-table::
   :header-rows: 1

   * - ``UPD_OP``
     - Name
     - Operation
   * - 0
     - NOP
     - none
   * - 1
     - INSERT
     - rule ``UPD_RULE`` accepts the values given by value and mask
   * - 2
     - DELETE
     - rule ``UPD_RULE`` accepts nothing
   * - 3
     - CLEAR
     - no rule accepts anything
   * - 4 to 7
     - reserved
     - none

APB transfers
-------------

The slave follows APB with wait states. A transfer starts in the access phase (``psel`` and ``penable`` high) and is held with ``pready`` low until the core side has carried it out. Every register lives in the ``clk`` domain, so each transfer crosses to the core and back, and takes about five ``pclk`` cycles. An action access also waits for idle lookup slots at the action SRAM, and with no idle slot at all ``pready`` stays low until one comes. ``pslverr`` is given only for the cases named on this page, always with ``pready``. A refused write has no effect, except as given under Core reset, and a refused read returns 0.

Register map
------------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000 + 8e
     - ``SRC_BOUNDS[e]``
     - RW
     - unknown
     - [31:16] high, [15:0] low of source entry e
   * - 0x0004 + 8e
     - ``SRC_CODE[e]``
     - RW
     - enable 0
     - [31] enable, [7:0] code of source entry e
   * - 0x0400 + 8e
     - ``DST_BOUNDS[e]``
     - RW
     - unknown
     - [31:16] high, [15:0] low of destination entry e
   * - 0x0404 + 8e
     - ``DST_CODE[e]``
     - RW
     - enable 0
     - [31] enable, [15:0] code of destination entry e
   * - 0x0800
     - ``RANK``
     - RW
     - 0x0000_00E4
     - [2i+1:2i] rank of instance i
   * - 0x0804
     - ``DEFAULT_ACTION``
     - RW
     - 0
     - [31:0] action returned on a miss
   * - 0x0808, 0x080C, 0x0810
     - ``UPD_VALUE0`` to ``UPD_VALUE2``
     - W
     - unknown
     - value operand bits [31:0], [63:32], [95:64]
   * - 0x0814, 0x0818, 0x081C
     - ``UPD_MASK0`` to ``UPD_MASK2``
     - W
     - unknown
     - mask operand bits [31:0], [63:32], [95:64]
   * - 0x0820
     - ``UPD_RULE``
     - W
     - unknown
     - [7:0] local rule index
   * - 0x0824
     - ``UPD_OP``
     - RW
     - 0
     - [2:0] opcode
   * - 0x0828
     - ``UPD_SELECT``
     - RW
     - 0
     - [1:0] instance for operand writes and starts
   * - 0x082C
     - ``UPD_START``
     - W
     -
     - any write starts the selected instance
   * - 0x0830
     - ``STATUS``
     - R
     - 0
     - [3:0] busy bit of instance 0 to 3
   * - 0x1000 + 4n
     - ``ACTION[n]``
     - RW
     - unknown
     - [31:0] action of rule index n, n = 0 to 1023

The source table has 24 entries (e = 0 to 23) and the destination table 40 (e = 0 to 39). Entries beyond these, and every other address, read 0 and ignore writes, with no error. Unused bits read 0. Write-only registers read 0. The operands live in the selected instance and cannot be read back.

Order of requests that meet
---------------------------

Lookups, table writes and updates can meet on one entry, rule or word. The outcome of each case is given below. A lookup is said to see a value when the clock edge at which it reads that storage comes after the edge that wrote it.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Range table write during traffic
     - Each 32-bit write takes effect at one ``clk`` edge, so a lookup sees the old or the new word of the entry, never a mix within one word. The bounds and the code word are written separately, so software clears the enable bit before it rewrites an entry in use.
   * - ``RANK`` or ``DEFAULT_ACTION`` write during traffic
     - Takes effect at one edge. Lookups merged before it use the old value, later ones the new.
   * - INSERT or DELETE of rule r during lookups
     - Lookups are never delayed. A lookup that overlaps the operation can see rule r half written, with some words already changed and others not, and can hit or miss on r accordingly. Lookups that start after busy has cleared see the new rule in full.
   * - CLEAR during lookups
     - As for DELETE, for every rule of the instance.
   * - Action write during lookups of the same word
     - The write reads the 128-bit word holding four actions, replaces its own 32-bit lane and writes the word back, in idle slots. A lookup that reads the word before the write edge returns the old action, and one after it the new action. The other three actions of the word are never changed.
   * - Action read
     - Returns the action as of its read edge, in an idle slot.
   * - Operand write or start to a busy instance
     - ``pslverr``, no effect. The running operation uses the operands it took at its start.
   * - Start to one instance while another is busy
     - Accepted. Both operations run, each in its own instance.
   * - ``UPD_OP`` or ``UPD_SELECT`` written while an instance is busy
     - Accepted. The running operation is not affected.

Resets
------

The two clock domains have their own resets. Each is sampled by a two-flop synchronizer, so a domain enters and leaves reset two edges of its clock after its pin changes. A reset resets only control state: valid bits, the update and action engines, the bridge between the domains, the range table enable bits and the configuration registers (``RANK``, ``DEFAULT_ACTION``, ``UPD_OP``, ``UPD_SELECT``). Slice tables, actions, range bounds and codes, and operand registers keep their contents.

Core reset (``rst_n``)
  Lookups presented while the core is in reset are dropped, and no result is driven (``res_valid`` low). Results registered before the core enters reset, at the first two edges after ``rst_n`` falls, are delivered, and lookups still in the pipeline then are lost. A lookup presented at the first edge at which the core is out of reset, the third rising edge of ``clk`` with ``rst_n`` high, is carried out. An update that was running stops, its busy bit clears, and its rule is left half written (see Rule tables).

  The APB side is told of every core reset, however short and however soon after another. From the assertion of ``rst_n`` until a window after its release has passed, every transfer that the core has not yet carried out completes with ``pslverr`` and has no effect, including one that was waiting when the reset came, and no transfer raised before or during the reset is carried out after it. The window is longer after a short reset. Counted from the release of ``rst_n`` to the rising edge of ``pclk`` that begins the transfer's access phase, and for a reset that begins ten ``pclk`` cycles or more after the release of the one before, it ends between 1.16 and 1.24 ``pclk`` cycles after a reset of 40 ``clk`` cycles or more, between 4.00 and 4.08 cycles after a two-cycle reset, and between those for the lengths between, depending on the phase between the clocks. After a reset that begins within ten ``pclk`` cycles of the release of another, it ends between 1.16 and 7.0 cycles after its own release. The APB side acknowledges the indication by itself, so software learns of a core reset only from a transfer refused in this window.

  A transfer that the core had carried out before it entered reset keeps its effect on storage that the reset does not clear. It completes normally if its acknowledge had already reached the APB side, and otherwise with ``pslverr``, so a write can complete with ``pslverr`` although it took effect.

APB reset (``presetn``)
  While the APB side is in reset, ``pready`` and ``pslverr`` are low and no transfer is taken. Lookups go on with the configuration they have. A transfer whose access phase has begun when ``presetn`` is asserted is carried out whole or not at all, and is not acknowledged. A transfer may begin at once after the release. It is taken as new at its first access cycle at which the APB side is out of reset, the third rising edge of ``pclk`` with ``presetn`` high, and the core finishes any older transfer first. A core reset that begins and ends while the APB side is in reset is reported to every transfer whose access phase begins within five ``pclk`` cycles of the release of ``presetn``, and later transfers are taken. A transfer retried at once after such a refusal can therefore be refused again.

Scan
----

With ``scan_en`` high, every flip-flop is on one of 40 chains from ``scan_in[k]`` to ``scan_out[k]``, and every clock gate is open. A chain holds the flip-flops of one clock domain only, at most 700 of them. Chains 0 to 31 are in the match instances (8 each, instance i on chains 8i to 8i+7), chains 32 to 37 in the range encoder, chain 38 in the top's ``clk`` domain and chain 39 in its ``pclk`` domain. The flip-flops invert from scan input to scan output, so a chain of n flip-flops shifts out its input inverted when n is odd. ``scan_en`` must be low in functional operation.

Partition interfaces
--------------------

The two partitions are signed off on their own and placed by the top as hard blocks. Their ports are given here for integration.

.. list-table:: Range encoder ``acl_renc``
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``req_valid``, ``req_tuple``
     - in
     - 1, 104
     - The request, registered at the partition's west pins
   * - ``key_valid``, ``key_data``
     - out
     - 1, 96
     - The key, registered, two cycles after the request register
   * - ``cfg_wr``, ``cfg_rd``
     - in
     - 1 each
     - Table write and read strobes, one cycle each
   * - ``cfg_addr``
     - in
     - 9
     - {table 1 (0 source, 1 destination), entry 7, word 1}, equal to ``paddr[10:2]``
   * - ``cfg_wdata``, ``cfg_rdata``
     - in, out
     - 32 each
     - Registered at the pins. Write data, and read data valid in the second cycle after ``cfg_rd``
   * - ``clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - in, out
     - 6 chains
     - ``rst_n`` is the top's synchronized core reset

.. list-table:: Match instance ``acl_match``
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``key_valid``, ``key_data``
     - in
     - 1, 96
     - The key, registered at the partition's pins
   * - ``hit_valid``, ``hit_found``, ``hit_index``
     - out
     - 1, 1, 8
     - Local hit, registered, four cycles after the key; ``hit_found`` is 0 when ``hit_valid`` is 0
   * - ``upd_wr``, ``upd_addr``, ``upd_wdata``
     - in
     - 1, 3, 32
     - Operand write, ignored while busy: address 0 to 2 value, 3 to 5 mask, 6 rule, 7 none; ``upd_wdata`` must not change at the edge before the one that samples ``upd_wr``, because the top times it over two cycles
   * - ``upd_op``, ``upd_start``
     - in
     - 3, 1
     - Opcode, sampled at a one-cycle start pulse; a start while busy is ignored
   * - ``upd_busy``
     - out
     - 1
     - Registered, rises at the edge after an accepted INSERT, DELETE or CLEAR start and falls at the edge of its last SRAM write
   * - ``clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - in, out
     - 8 chains
     - ``rst_n`` is the top's synchronized core reset
