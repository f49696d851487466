--- a/doc/interface.rst	2026-12-24 14:24:27.951568219 +0000
+++ b/doc/interface.rst	2026-12-24 14:24:28.210541100 +0000
@@ -126,7 +126,7 @@
 
 1. The source port is compared with every enabled entry of the source range table, and the destination port with every enabled entry of the destination table. An entry hits when ``low <= port <= high``, both bounds inclusive. The codes of all hitting entries of a table are ORed into that table's port code, 8 bits for the source and 16 bits for the destination. A port that hits no entry gets code 0. Software chooses the codes by the layered range encoding of the reference *Ingredients to enhance the performance of two-stage TCAM-based packet classifiers in internet of things: greedy layering, bit auctioning and range encoding*, section 3.4.
 2. The 96-bit key is {source IP 32, destination IP 32, protocol 8, source code 8, destination code 16}, so ``key[95:64]`` is the source IP and ``key[15:0]`` the destination code. Slice s (0 to 15) is ``key[6s+5:6s]``.
-3. Each of the four match instances holds 256 rules. Rule r of instance i hits when, for every slice s, bit r of word ``key[6s+5:6s]`` of that instance's slice table s is set. The lowest-numbered hitting rule of an instance is its local hit.
+3. Each of the four match instances holds 256 rules, each with a valid bit. Rule r of instance i hits when its valid bit is set and, for every slice s, bit r of word ``key[6s+5:6s]`` of that instance's slice table s is set. The lowest-numbered hitting rule of an instance is its local hit.
 4. Among the instances with a local hit, the one with the lowest rank wins (see ``RANK``). Equal ranks go to the lower instance number. The rule index is {instance 2, local index 8}.
 5. On a hit, ``res_action`` is the action stored for that rule index. On a miss, ``res_hit`` is low, ``res_rule`` is 0 and ``res_action`` is ``DEFAULT_ACTION``.
 
@@ -135,7 +135,39 @@
 
 Software writes the slice tables only through update operations (INSERT, DELETE, CLEAR), one instance at a time. INSERT makes rule r of the selected instance accept, in slice s, every value v with ``((v xor value_s) and mask_s) == 0``, where ``value_s`` and ``mask_s`` are bits ``[6s+5:6s]`` of the 96-bit value and mask operands laid out like the key. A mask bit of 1 compares that key bit, and a mask of all zeros accepts every key. DELETE removes rule r from every word of every slice, and CLEAR removes every rule of the instance.
 
-Slice tables and actions are not initialized. After power-up and after every core reset, software must issue CLEAR to each instance and load the rules again before it relies on any result. A core reset that arrives during an INSERT or DELETE leaves that rule half written, and the rule can then hit keys that were never inserted.
+Slice tables and actions are not initialized. After power-up and after every core reset, software must issue CLEAR to each instance, load the rules again and validate each of them before it relies on any result. A core reset that arrives during an INSERT or DELETE leaves that rule half written. The same reset clears every valid bit, so the half-written rule cannot hit until software validates it again.
+
+Rule-valid mask
+---------------
+
+Each match instance holds one valid bit for each of its 256 rules. A rule whose bit is clear never hits, whatever its slice tables hold. The lookup is encoded as if that rule accepted nothing, so the next hitting rule of the instance with its bit set becomes the local hit, and an instance with no such rule has no local hit. VALIDATE sets the bit of rule ``UPD_RULE`` and INVALIDATE clears it. INSERT, DELETE and CLEAR leave the mask unchanged.
+
+.. list-table::
+   :header-rows: 1
+
+   * - Storage
+     - Width
+     - Reset
+     - Set by
+     - Cleared by
+     - Read by
+   * - Rule-valid mask of instance i
+     - 256, bit r for local rule r
+     - 0 after a core reset, unknown after power-up until then
+     - VALIDATE with ``UPD_RULE`` = r
+     - INVALIDATE with ``UPD_RULE`` = r, core reset
+     - Every lookup, at its priority encoder (edge t+6 of a lookup sampled at edge t)
+
+The mask has no address and cannot be read back. Software sees it only through lookup results. A core reset clears every bit, so after a core reset no rule hits until software validates it again.
+
+To change a rule r that may be in use, you bracket the update with the two opcodes.
+
+1. Start INVALIDATE with ``UPD_RULE`` = r. Rule r stops hitting before the transfer completes.
+2. Start INSERT of rule r with its new value and mask, or DELETE of rule r.
+3. Poll ``STATUS`` until the instance's busy bit is clear.
+4. Start VALIDATE. ``UPD_RULE`` still holds r, because no operation changes the operands.
+
+Lookups then never see rule r half written (see Order of requests that meet). A start of VALIDATE or INVALIDATE aimed at a busy instance completes with ``pslverr`` and has no effect, so step 4 must wait for step 3. To take a rule out of service without rewriting it, INVALIDATE alone is enough, and the slice tables keep its words until a DELETE or CLEAR. To load rules after a core reset, you issue CLEAR and then INSERT and VALIDATE for each rule, since every bit is already clear.
 
 Update operations
 -----------------
@@ -145,12 +177,12 @@
 Software runs an operation as follows.
 
 1. Write ``UPD_SELECT`` with the instance.
-2. Write the operands ``UPD_VALUE0`` to ``UPD_VALUE2``, ``UPD_MASK0`` to ``UPD_MASK2`` and ``UPD_RULE`` (DELETE needs only ``UPD_RULE``, CLEAR none).
+2. Write the operands ``UPD_VALUE0`` to ``UPD_VALUE2``, ``UPD_MASK0`` to ``UPD_MASK2`` and ``UPD_RULE`` (DELETE, VALIDATE and INVALIDATE need only ``UPD_RULE``, CLEAR none).
 3. Write the opcode to ``UPD_OP``.
 4. Write ``UPD_START``. The transfer completes as soon as the instance has taken the operation, and the instance's bit in ``STATUS`` is then set.
 5. Poll ``STATUS`` until the bit is clear.
 
-The instance keeps its own copy of the opcode and of the operands from the start until the operation ends, so ``UPD_OP`` and ``UPD_SELECT`` can be rewritten at once and another instance can be started while the first is busy. Operand writes and starts aimed at a busy instance complete with ``pslverr`` and change nothing. A start with opcode 0 or 4 to 7 completes with no SRAM access, and the busy bit does not rise.
+The instance keeps its own copy of the opcode and of the operands from the start until the operation ends, so ``UPD_OP`` and ``UPD_SELECT`` can be rewritten at once and another instance can be started while the first is busy. Operand writes and starts aimed at a busy instance complete with ``pslverr`` and change nothing. A start with opcode 0 or 4 to 7 completes with no SRAM access, and the busy bit does not rise. Of these, VALIDATE and INVALIDATE change one valid bit before the ``UPD_START`` transfer completes, and the others have no effect.
 
 .. list-table::
    :header-rows: 1
@@ -170,7 +202,13 @@
    * - 3
      - CLEAR
      - no rule accepts anything
-   * - 4 to 7
+   * - 4
+     - VALIDATE
+     - rule ``UPD_RULE`` can hit (valid bit set)
+   * - 5
+     - INVALIDATE
+     - rule ``UPD_RULE`` never hits (valid bit cleared)
+   * - 6, 7
      - reserved
      - none
 
@@ -280,7 +318,15 @@
    * - INSERT or DELETE of rule r during lookups
      - Lookups are never delayed. A lookup that overlaps the operation can see rule r half written, with some words already changed and others not, and can hit or miss on r accordingly. Lookups that start after busy has cleared see the new rule in full.
    * - CLEAR during lookups
-     - As for DELETE, for every rule of the instance.
+     - As for DELETE, for every rule of the instance. The valid bits are not changed.
+   * - VALIDATE or INVALIDATE of rule r during lookups
+     - The bit changes at one ``clk`` edge W, the edge at which the instance samples the start. A lookup sampled at edge t reads the mask at edge t+6, so it sees the new bit when t+6 > W (t >= W-5) and the old bit when t <= W-6. Edge W comes after the access phase of the ``UPD_START`` transfer has begun and before the transfer completes, so lookups presented before that access phase see the old bit and lookups presented after the completion see the new one.
+   * - INVALIDATE of rule r, then INSERT or DELETE of rule r
+     - The INVALIDATE taken at edge W comes first. The operation that follows it starts at W+1 or later, and its first SRAM write is at least three edges after its start. A lookup reads a changed word only if its SRAM address edge (t+4) comes after that write, so it sees the bit clear and rule r does not hit.
+   * - INSERT or DELETE of rule r, then VALIDATE of rule r
+     - Serialized by the busy bit. A VALIDATE started while the instance is busy is refused. The last SRAM write of the operation is at the edge F at which busy falls, and a VALIDATE can be taken at edge F+1 at the earliest. No lookup reads the slice tables at F, which is an idle slot, so every lookup that sees the bit set (t+6 > F+1) reads the rule after its last write and sees it in full.
+   * - VALIDATE or INVALIDATE of rule r while an INSERT, DELETE or CLEAR of the same instance runs
+     - ``pslverr``, no effect on the mask or on the running operation.
    * - Action write during lookups of the same word
      - The write reads the 128-bit word holding four actions, replaces its own 32-bit lane and writes the word back, in idle slots. A lookup that reads the word before the write edge returns the old action, and one after it the new action. The other three actions of the word are never changed.
    * - Action read
@@ -295,10 +341,10 @@
 Resets
 ------
 
-The two clock domains have their own resets. Each is sampled by a two-flop synchronizer, so a domain enters and leaves reset two edges of its clock after its pin changes. A reset resets only control state: valid bits, the update and action engines, the bridge between the domains, the range table enable bits and the configuration registers (``RANK``, ``DEFAULT_ACTION``, ``UPD_OP``, ``UPD_SELECT``). Slice tables, actions, range bounds and codes, and operand registers keep their contents.
+The two clock domains have their own resets. Each is sampled by a two-flop synchronizer, so a domain enters and leaves reset two edges of its clock after its pin changes. A reset resets only control state: valid bits, the rule-valid masks, the update and action engines, the bridge between the domains, the range table enable bits and the configuration registers (``RANK``, ``DEFAULT_ACTION``, ``UPD_OP``, ``UPD_SELECT``). Slice tables, actions, range bounds and codes, and operand registers keep their contents.
 
 Core reset (``rst_n``)
-  Lookups presented while the core is in reset are dropped, and no result is driven (``res_valid`` low). Results registered before the core enters reset, at the first two edges after ``rst_n`` falls, are delivered, and lookups still in the pipeline then are lost. A lookup presented at the first edge at which the core is out of reset, the third rising edge of ``clk`` with ``rst_n`` high, is carried out. An update that was running stops, its busy bit clears, and its rule is left half written (see Rule tables).
+  Lookups presented while the core is in reset are dropped, and no result is driven (``res_valid`` low). Results registered before the core enters reset, at the first two edges after ``rst_n`` falls, are delivered, and lookups still in the pipeline then are lost. A lookup presented at the first edge at which the core is out of reset, the third rising edge of ``clk`` with ``rst_n`` high, is carried out. An update that was running stops, its busy bit clears, and its rule is left half written (see Rule tables). Every bit of every rule-valid mask clears, so no rule hits until software validates it again.
 
   The APB side is told of every core reset, however short and however soon after another. From the assertion of ``rst_n`` until a window after its release has passed, every transfer that the core has not yet carried out completes with ``pslverr`` and has no effect, including one that was waiting when the reset came, and no transfer raised before or during the reset is carried out after it. The window is longer after a short reset. Counted from the release of ``rst_n`` to the rising edge of ``pclk`` that begins the transfer's access phase, and for a reset that begins ten ``pclk`` cycles or more after the release of the one before, it ends between 1.16 and 1.24 ``pclk`` cycles after a reset of 40 ``clk`` cycles or more, between 4.00 and 4.08 cycles after a two-cycle reset, and between those for the lengths between, depending on the phase between the clocks. After a reset that begins within ten ``pclk`` cycles of the release of another, it ends between 1.16 and 7.0 cycles after its own release. The APB side acknowledges the indication by itself, so software learns of a core reset only from a transfer refused in this window.
 
@@ -371,7 +417,7 @@
    * - ``upd_op``, ``upd_start``
      - in
      - 3, 1
-     - Opcode, sampled at a one-cycle start pulse; a start while busy is ignored
+     - Opcode, sampled at a one-cycle start pulse; a start while busy is ignored; VALIDATE (4) and INVALIDATE (5) write the valid bit of the rule operand at the sampling edge
    * - ``upd_busy``
      - out
      - 1
@@ -380,3 +426,23 @@
      - in, out
      - 8 chains
      - ``rst_n`` is the top's synchronized core reset
+
+A VALIDATE or INVALIDATE start sampled at edge S of an idle instance writes the valid bit of the rule held in the rule operand register at S, that is ``upd_wdata[7:0]`` of the last operand write to address 6 sampled before S. An operand write sampled at S itself is not used by that start. ``upd_busy`` stays low, and a further start or operand write can follow at S+1. The mask takes effect at the instance's ports as follows.
+
+.. list-table:: Rule-valid mask at the match instance's ports
+   :header-rows: 1
+
+   * - Event
+     - Edge
+   * - VALIDATE or INVALIDATE start sampled (``upd_start`` high, ``upd_busy`` low)
+     - S
+   * - Valid bit written
+     - S
+   * - Earliest ``key_valid`` and ``key_data`` sampled at the pins that see the new bit
+     - S-2
+   * - Local hit (``hit_*``) of that key registered
+     - S+2
+   * - Latest key that sees the old bit
+     - S-3
+   * - Mask cleared by ``rst_n`` low
+     - every edge with ``rst_n`` low
--- a/doc/plan.rst	2026-12-24 14:24:27.950940922 +0000
+++ b/doc/plan.rst	2026-12-24 14:24:28.242610324 +0000
@@ -60,7 +60,7 @@
    * - 6
      - match
      - Priority encoder first stage, 16 groups of 16
-     - Group OR and 4-bit index
+     - AND with the rule-valid mask, group OR and 4-bit index
    * - 7
      - match
      - Local hit (``hit_*``)
@@ -111,9 +111,9 @@
 
 The two domains meet at one four-phase request and acknowledge handshake, with a two-flop synchronizer in each direction. Address and write data are held in ``pclk`` registers and copied into ``clk`` registers when the synchronized request arrives. Read data and the error bit are held in ``clk`` registers until the acknowledge returns. These holding registers have no reset, since each is read only after a synchronized handshake edge (a qualified crossing). A third synchronized pair carries the core-reset flag and its acknowledge.
 
-Each domain has its own reset (``rst_n``, ``presetn``). The pin is sampled by a plain two-flop synchronizer, and flip-flops are then reset synchronously, because ASAP7's scan flip-flop has no asynchronous reset. A reset must therefore last at least two cycles of its clock. Only control state is reset: valid bits, engine and handshake state, range enable bits and configuration registers. A clock gate whose flip-flops are reset has the synchronized reset ORed into its enable, and the range enable bits are kept off gated clocks. The partitions receive the synchronized core reset as a plain ``rst_n`` input.
+Each domain has its own reset (``rst_n``, ``presetn``). The pin is sampled by a plain two-flop synchronizer, and flip-flops are then reset synchronously, because ASAP7's scan flip-flop has no asynchronous reset. A reset must therefore last at least two cycles of its clock. Only control state is reset: valid bits, the rule-valid mask, engine and handshake state, range enable bits and configuration registers. A clock gate whose flip-flops are reset has the synchronized reset ORed into its enable, and the range enable bits are kept off gated clocks. The partitions receive the synchronized core reset as a plain ``rst_n`` input.
 
-Mode ``func`` runs both clocks at speed with ``scan_en`` low. Mode ``shift`` holds ``scan_en`` high and runs both clocks at 10 ns. Every flip-flop is on a chain, and a chain holds one clock domain and at most 700 flip-flops: 8 chains in each match instance, 6 in the encoder, enough for 80 table entries, and 2 in the top, one for each clock, 40 in all. Clock gates are ICG cells behind a wrapper, with the test enable on ``scan_en``. They gate the range-table entries, the write registers, the configuration registers and each pipeline stage on its valid bit.
+Mode ``func`` runs both clocks at speed with ``scan_en`` low. Mode ``shift`` holds ``scan_en`` high and runs both clocks at 10 ns. Every flip-flop is on a chain, and a chain holds one clock domain and at most 700 flip-flops: 8 chains in each match instance, 6 in the encoder, enough for 80 table entries, and 2 in the top, one for each clock, 40 in all. Clock gates are ICG cells behind a wrapper, with the test enable on ``scan_en``. They gate the range-table entries, the write registers, the configuration registers, the rule-valid mask in 16 groups of 16 bits and each pipeline stage on its valid bit.
 
 Register clock tree
 ~~~~~~~~~~~~~~~~~~~
@@ -180,7 +180,7 @@
 Late change
 -----------
 
-A 256-bit rule-valid mask is expected after sign-off as an ECO on the match partition. It adds 256 flip-flops, set and cleared by two of the reserved opcodes, and a 256-bit AND between the match vector and the priority encoder. The frozen design therefore keeps at least 60 ps of setup slack from the match vector into the priority encoder, and at least 350 um2 free in the middle strip next to the encoder. The opcode already reaches every instance and the top passes it through unchanged, so the top's RTL is not touched.
+A 256-bit rule-valid mask is added after sign-off as an ECO on the match partition. It adds 256 flip-flops, set by opcode 4 (VALIDATE) and cleared by opcode 5 (INVALIDATE) at the edge that samples the start, and a 256-bit AND between the match vector and the priority encoder. The frozen design therefore keeps at least 60 ps of setup slack from the match vector into the priority encoder, and at least 350 um2 free in the middle strip next to the encoder. The opcode already reaches every instance and the top passes it through unchanged, so the top's RTL is not touched. The mask is written in 16 groups of 16 bits, each under a clock gate opened by a start aimed at its group or by the core reset. The frozen registers and nets keep their names, and the lookup latency stays at 11 cycles.
 
 RTL freeze
 ----------
