--- a/tb/acl_match_busy_tb.sv	2026-12-24 11:12:19.919475207 +0000
+++ b/tb/acl_match_busy_tb.sv	2026-12-24 11:12:20.294814305 +0000
@@ -8,6 +8,7 @@
   localparam logic [2:0] INSERT = 3'd1;
   localparam logic [2:0] DELETE = 3'd2;
   localparam logic [2:0] CLEAR = 3'd3;
+  localparam logic [2:0] VALIDATE = 3'd4;
 
   localparam logic [7:0] FIRST_RULE = 8'd5;
   localparam logic [7:0] SECOND_RULE = 8'd200;
@@ -91,6 +92,7 @@
   logic [95:0] first_key;
   logic [95:0] second_key;
   logic [95:0] stray_key;
+  logic [7:0]  used_rules [3] = '{FIRST_RULE, SECOND_RULE, STRAY_RULE};
 
   task automatic write_operand(input logic [2:0] address, input logic [31:0] data);
     @(negedge clk);
@@ -173,6 +175,13 @@
     start(CLEAR);
     check_busy_rises("CLEAR");
     wait_idle("CLEAR");
+
+    // Validate the three rules while they are empty, so that each check below
+    // reads the slice tables as before
+    foreach (used_rules[index]) begin
+      write_operand(3'd6, {24'd0, used_rules[index]});
+      start(VALIDATE);
+    end
     load_operands(second_key, '1, SECOND_RULE);
     start(INSERT);
     check_busy_rises("INSERT of the second rule");
--- a/tb/acl_match_valid_tb.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/tb/acl_match_valid_tb.sv	2026-12-24 11:12:20.306262384 +0000
@@ -0,0 +1,489 @@
+// Match partition rule-valid mask testbench
+module acl_match_valid_tb;
+
+  localparam int HIT_LATENCY = 4;
+  localparam int SEEN_AFTER = 2;
+  localparam int BUSY_LIMIT = 4000;
+  localparam longint MAX_CYCLES = 100000;
+  localparam int ERROR_PRINT_LIMIT = 20;
+
+  localparam logic [2:0] INSERT = 3'd1;
+  localparam logic [2:0] CLEAR = 3'd3;
+  localparam logic [2:0] VALIDATE = 3'd4;
+  localparam logic [2:0] INVALIDATE = 3'd5;
+
+  // Rule contents as the bench loaded them
+  localparam logic [1:0] ACCEPTS_NONE = 2'd0;
+  localparam logic [1:0] ACCEPTS_ALL = 2'd1;
+  localparam logic [1:0] ACCEPTS_ONE = 2'd2;
+
+  // Ports
+  logic        clk = 1'b0;
+  logic        rst_n = 1'b0;
+  logic        scan_en = 1'b0;
+  logic [7:0]  scan_in = '0;
+  logic [7:0]  scan_out;
+  logic        key_valid = 1'b0;
+  logic [95:0] key_data = '0;
+  logic        hit_valid;
+  logic        hit_found;
+  logic [7:0]  hit_index;
+  logic        upd_wr = 1'b0;
+  logic [2:0]  upd_addr = '0;
+  logic [31:0] upd_wdata = '0;
+  logic [2:0]  upd_op = '0;
+  logic        upd_start = 1'b0;
+  logic        upd_busy;
+
+  acl_match dut (
+    .clk       (clk),
+    .rst_n     (rst_n),
+    .scan_en   (scan_en),
+    .scan_in   (scan_in),
+    .scan_out  (scan_out),
+    .key_valid (key_valid),
+    .key_data  (key_data),
+    .hit_valid (hit_valid),
+    .hit_found (hit_found),
+    .hit_index (hit_index),
+    .upd_wr    (upd_wr),
+    .upd_addr  (upd_addr),
+    .upd_wdata (upd_wdata),
+    .upd_op    (upd_op),
+    .upd_start (upd_start),
+    .upd_busy  (upd_busy)
+  );
+
+  real    clk_period = 0.8;
+  longint edge_count = 0;
+  int     errors = 0;
+  logic   checking = 1'b0;
+  longint lookups_checked = 0;
+  longint hits_checked = 0;
+  longint starts_taken = 0;
+
+  initial begin
+    void'($value$plusargs("period_ns=%f", clk_period));
+  end
+
+  initial begin
+    #0.001;
+    forever begin
+      #(clk_period / 2.0);
+      clk = ~clk;
+    end
+  end
+
+  function automatic void fail(input string message);
+    errors++;
+    if (errors <= ERROR_PRINT_LIMIT) begin
+      $display("ERROR at edge %0d: %s", edge_count, message);
+    end
+  endfunction
+
+  // Reference of the mask and of the keys taken at the pins
+  logic [1:0]   rule_accepts [256];
+  logic [95:0]  rule_key [256];
+  logic [255:0] mask_model = '0;
+  logic [7:0]   rule_operand = '0;
+  logic         key_taken [16];
+  logic [95:0]  key_value [16];
+  logic         expect_found [16];
+  logic [7:0]   expect_index [16];
+
+  initial begin
+    for (int index = 0; index < 256; index++) begin
+      rule_accepts[index] = ACCEPTS_NONE;
+      rule_key[index] = '0;
+    end
+    for (int index = 0; index < 16; index++) begin
+      key_taken[index] = 1'b0;
+      key_value[index] = '0;
+      expect_found[index] = 1'b0;
+      expect_index[index] = '0;
+    end
+  end
+
+  // Follow the port rules of the mask
+  // The valid bit changes at the edge that samples an idle start, from the
+  // rule operand held before that edge, and every edge with rst_n low clears
+  // the mask.
+  always @(posedge clk) begin
+    edge_count = edge_count + 1;
+    if (edge_count > MAX_CYCLES) begin
+      $display("BENCH FAIL: watchdog expired after %0d cycles", edge_count);
+      $fatal(1, "bench stopped");
+    end
+    if (!rst_n) begin
+      mask_model <= '0;
+    end else if (upd_start === 1'b1 && upd_busy === 1'b0 && upd_op == VALIDATE) begin
+      mask_model[rule_operand] <= 1'b1;
+      starts_taken++;
+    end else if (upd_start === 1'b1 && upd_busy === 1'b0 && upd_op == INVALIDATE) begin
+      mask_model[rule_operand] <= 1'b0;
+      starts_taken++;
+    end
+    if (rst_n && upd_wr && upd_busy === 1'b0 && upd_addr == 3'd6) begin
+      rule_operand <= upd_wdata[7:0];
+    end
+    key_taken[edge_count[3:0]] <= key_valid & rst_n;
+    key_value[edge_count[3:0]] <= key_data;
+  end
+
+  function automatic logic accepts(input int rule, input logic [95:0] key);
+    return rule_accepts[rule] == ACCEPTS_ALL || (rule_accepts[rule] == ACCEPTS_ONE && rule_key[rule] == key);
+  endfunction
+
+  // Predict each key from the mask two edges after it, check its hit four edges after it
+  always @(posedge clk) begin
+    longint key_edge;
+    longint hit_edge;
+    #(clk_period / 4.0);
+    key_edge = edge_count - SEEN_AFTER;
+    expect_found[key_edge[3:0]] = 1'b0;
+    expect_index[key_edge[3:0]] = '0;
+    for (int rule = 255; rule >= 0; rule--) begin
+      if (mask_model[rule] && accepts(rule, key_value[key_edge[3:0]])) begin
+        expect_found[key_edge[3:0]] = 1'b1;
+        expect_index[key_edge[3:0]] = 8'(rule);
+      end
+    end
+
+    hit_edge = edge_count - HIT_LATENCY;
+    if (checking) begin
+      if (hit_valid !== key_taken[hit_edge[3:0]]) begin
+        fail($sformatf("hit_valid %b for the key of edge %0d, expected %b", hit_valid, hit_edge,
+                       key_taken[hit_edge[3:0]]));
+      end else if (hit_valid) begin
+        lookups_checked++;
+        if (hit_found !== expect_found[hit_edge[3:0]] ||
+            (hit_found && hit_index !== expect_index[hit_edge[3:0]])) begin
+          fail($sformatf("key of edge %0d: found %b index %0d, expected found %b index %0d", hit_edge, hit_found,
+                         hit_index, expect_found[hit_edge[3:0]], expect_index[hit_edge[3:0]]));
+        end else if (hit_found) begin
+          hits_checked++;
+        end
+      end
+    end
+  end
+
+  // Drive the inputs for the next edge and wait until after it
+  task automatic tick(input logic lookup, input logic [95:0] key, input logic write = 1'b0,
+                      input logic [2:0] address = 3'd0, input logic [31:0] data = 32'd0,
+                      input logic go = 1'b0, input logic [2:0] opcode = 3'd0);
+    key_valid = lookup;
+    key_data = lookup ? key : '0;
+    upd_wr = write;
+    upd_addr = address;
+    upd_wdata = data;
+    upd_start = go;
+    upd_op = go ? opcode : 3'd0;
+    @(negedge clk);
+  endtask
+
+  task automatic idle(input int cycles);
+    repeat (cycles) tick(1'b0, '0);
+  endtask
+
+  task automatic write_rule(input logic [7:0] rule);
+    tick(1'b0, '0, 1'b1, 3'd6, {24'd0, rule});
+  endtask
+
+  task automatic load_operands(input logic [95:0] value, input logic [95:0] mask);
+    for (int word = 0; word < 3; word++) begin
+      tick(1'b0, '0, 1'b1, 3'(word), value[32*word+:32]);
+      tick(1'b0, '0, 1'b1, 3'(word + 3), mask[32*word+:32]);
+    end
+  endtask
+
+  task automatic start(input logic [2:0] opcode, input logic lookup = 1'b0, input logic [95:0] key = '0);
+    tick(lookup, key, 1'b0, 3'd0, 32'd0, 1'b1, opcode);
+  endtask
+
+  // Wait for the update with a lookup of the given key every period cycles
+  task automatic wait_idle(input string name, input int period = 0, input logic [95:0] key = '0);
+    int waited;
+    waited = 0;
+    while (upd_busy !== 1'b0) begin
+      tick(period > 0 && waited % period == 0, key);
+      waited++;
+      if (waited > BUSY_LIMIT) begin
+        $display("BENCH FAIL: %s still busy after %0d cycles", name, waited);
+        $fatal(1, "bench stopped");
+      end
+    end
+  endtask
+
+  task automatic reset_core(input logic start_during = 1'b0);
+    rst_n = 1'b0;
+    tick(1'b0, '0);
+    if (start_during) begin
+      start(VALIDATE);
+    end else begin
+      tick(1'b0, '0);
+    end
+    rst_n = 1'b1;
+  endtask
+
+  // Keys
+  logic [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;
+
+  function automatic logic [95:0] random_key();
+    logic [95:0] key;
+    for (int part = 0; part < 2; part++) begin
+      random_state ^= random_state << 13;
+      random_state ^= random_state >> 7;
+      random_state ^= random_state << 17;
+      key[48*part+:48] = random_state[47:0];
+    end
+    return key;
+  endfunction
+
+  function automatic logic [95:0] slice_key(input int base, input int step);
+    logic [95:0] key;
+    for (int s = 0; s < 16; s++) begin
+      key[6*s+:6] = 6'(base + step * s);
+    end
+    return key;
+  endfunction
+
+  task automatic lookups(input int count, input logic [95:0] key = '0, input logic fresh = 1'b1);
+    repeat (count) tick(1'b1, fresh ? random_key() : key);
+  endtask
+
+  task automatic step_done(input int step);
+    $display("Step %0d done at edge %0d: %0d lookups checked, %0d hits, %0d mask starts taken, %0d errors", step,
+             edge_count, lookups_checked, hits_checked, starts_taken, errors);
+  endtask
+
+  task automatic expect_bit(input int rule, input logic value, input string name);
+    if (mask_model[rule] !== value) begin
+      $display("BENCH FAIL: %s left the valid bit of rule %0d at %b in the bench's own model", name, rule,
+               mask_model[rule]);
+      $fatal(1, "bench stopped");
+    end
+  endtask
+
+  logic [95:0] key_a;
+  logic [95:0] key_b;
+  logic [95:0] key_c;
+  logic [95:0] key_d;
+  logic [95:0] key_e;
+  logic [95:0] key_g;
+
+  initial begin
+    key_a = slice_key(40, 1);
+    key_b = slice_key(20, 1);
+    key_c = slice_key(2, 1);
+    key_d = slice_key(60, 0);
+    key_e = slice_key(63, -1);
+    key_g = slice_key(10, 3);
+
+    // Reset, then judge every output
+    repeat (4) @(negedge clk);
+    rst_n = 1'b1;
+    @(negedge clk);
+    checking = 1'b1;
+
+    // Clear the tables, then load every rule to accept every key with its bit clear
+    start(CLEAR);
+    wait_idle("CLEAR");
+    for (int rule = 0; rule < 256; rule++) begin
+      rule_accepts[rule] = ACCEPTS_NONE;
+    end
+    load_operands('0, '0);
+    for (int rule = 0; rule < 256; rule++) begin
+      write_rule(8'(rule));
+      rule_accepts[rule] = ACCEPTS_ALL;
+      start(INSERT);
+      wait_idle("INSERT of a rule with its bit clear", 8, random_key());
+    end
+    lookups(16);
+    step_done(0);
+
+    // Validate from rule 255 down with a lookup in every cycle
+    // Each start takes the rule written at the edge before it, while the
+    // next rule is written at the start's own edge.
+    tick(1'b1, random_key(), 1'b1, 3'd6, 32'd255);
+    for (int rule = 255; rule >= 0; rule--) begin
+      tick(1'b1, random_key(), rule > 0, 3'd6, 32'(rule - 1), 1'b1, VALIDATE);
+    end
+    lookups(8);
+    expect_bit(0, 1'b1, "VALIDATE from the top down");
+    step_done(1);
+
+    // Reset with every bit set and a VALIDATE at the last edge in reset
+    idle(HIT_LATENCY + 2);
+    reset_core(1'b1);
+
+    // Write the rule and look up in the first cycle out of reset, validate three cycles later
+    tick(1'b1, random_key(), 1'b1, 3'd6, 32'd128);
+    lookups(2);
+    start(VALIDATE, 1'b1, random_key());
+    lookups(6);
+    expect_bit(128, 1'b1, "VALIDATE after a reset");
+
+    // Reset again and start with the held operand, rule 200, in the first
+    // cycle out of reset; rule 128 would win if its bit outlived the reset
+    write_rule(8'd200);
+    idle(HIT_LATENCY + 2);
+    reset_core();
+    start(VALIDATE, 1'b1, random_key());
+    lookups(3);
+    start(INVALIDATE, 1'b1, random_key());
+    lookups(6);
+    step_done(2);
+
+    // Validate every rule from the bottom up, then invalidate them in the same order
+    tick(1'b1, random_key(), 1'b1, 3'd6, 32'd0);
+    for (int rule = 0; rule < 256; rule++) begin
+      tick(1'b1, random_key(), rule < 255, 3'd6, 32'(rule + 1), 1'b1, VALIDATE);
+    end
+    tick(1'b1, random_key(), 1'b1, 3'd6, 32'd0);
+    for (int rule = 0; rule < 256; rule++) begin
+      tick(1'b1, random_key(), rule < 255, 3'd6, 32'(rule + 1), 1'b1, INVALIDATE);
+    end
+    lookups(8);
+    expect_bit(255, 1'b0, "INVALIDATE from the bottom up");
+    step_done(3);
+
+    // Set a bit for one edge only, then clear another for one edge only
+    write_rule(8'd200);
+    start(VALIDATE);
+    tick(1'b1, random_key(), 1'b1, 3'd6, 32'd50);
+    lookups(3);
+    start(VALIDATE, 1'b1, random_key());
+    start(INVALIDATE, 1'b1, random_key());
+    tick(1'b1, random_key(), 1'b1, 3'd6, 32'd200);
+    lookups(3);
+    start(INVALIDATE, 1'b1, random_key());
+    start(VALIDATE, 1'b1, random_key());
+    lookups(8);
+
+    // Start the other opcodes without SRAM access at a valid rule and at an invalid one
+    for (int opcode = 0; opcode < 8; opcode += (opcode == 0) ? 6 : 1) begin
+      start(3'(opcode), 1'b1, random_key());
+    end
+    tick(1'b1, random_key(), 1'b1, 3'd6, 32'd50);
+    for (int opcode = 0; opcode < 8; opcode += (opcode == 0) ? 6 : 1) begin
+      start(3'(opcode), 1'b1, random_key());
+    end
+    lookups(8);
+    expect_bit(200, 1'b1, "opcodes 0, 6 and 7");
+    step_done(4);
+
+    // Load a rule with its bit clear and try to validate it while the INSERT runs
+    // Let the last lookups read the old tables before the bench's copy is emptied.
+    idle(HIT_LATENCY);
+    start(CLEAR);
+    for (int rule = 0; rule < 256; rule++) begin
+      rule_accepts[rule] = ACCEPTS_NONE;
+    end
+    wait_idle("CLEAR");
+    load_operands(key_a, '1);
+    write_rule(8'd77);
+    rule_key[77] = key_a;
+    rule_accepts[77] = ACCEPTS_ONE;
+    start(INSERT, 1'b1, key_a);
+    start(VALIDATE, 1'b1, key_a);
+    repeat (40) tick(1'b0, '0);
+    start(VALIDATE, 1'b1, key_a);
+    wait_idle("INSERT of rule 77 with VALIDATE refused", 4, key_a);
+    lookups(4, key_a, 1'b0);
+    expect_bit(77, 1'b0, "VALIDATE while busy");
+    step_done(5);
+
+    // Rewrite it with VALIDATE held at every edge, so that the first idle edge takes it
+    for (int word = 0; word < 3; word++) begin
+      tick(1'b1, key_a, 1'b1, 3'(word), key_b[32*word+:32]);
+    end
+    rule_key[77] = key_b;
+    start(INSERT, 1'b1, key_b);
+    begin
+      int waited;
+      waited = 0;
+      while (!mask_model[77]) begin
+        start(VALIDATE, waited % 2 == 0, key_b);
+        waited++;
+        if (waited > BUSY_LIMIT) begin
+          $display("BENCH FAIL: VALIDATE held for %0d cycles was never taken", waited);
+          $fatal(1, "bench stopped");
+        end
+      end
+      $display("VALIDATE held through the INSERT was taken after %0d cycles", waited);
+    end
+    lookups(6, key_b, 1'b0);
+    lookups(2, key_a, 1'b0);
+    step_done(6);
+
+    // Rewrite it while valid and try to invalidate it while the INSERT runs
+    // The operand writes look up an unrelated key, because the rule's bit
+    // stays set and the bench's copy of the rule changes before the start.
+    for (int word = 0; word < 3; word++) begin
+      tick(1'b1, key_d, 1'b1, 3'(word), key_c[32*word+:32]);
+    end
+    rule_key[77] = key_c;
+    start(INSERT, 1'b1, key_d);
+    start(INVALIDATE, 1'b1, key_d);
+    wait_idle("INSERT of rule 77 with INVALIDATE refused", 3, key_d);
+    lookups(4, key_c, 1'b0);
+    lookups(2, key_b, 1'b0);
+    expect_bit(77, 1'b1, "INVALIDATE while busy");
+    step_done(7);
+
+    // Invalidate it and start the INSERT at the next edge, then validate it
+    for (int word = 0; word < 3; word++) begin
+      tick(1'b1, key_c, 1'b1, 3'(word), key_e[32*word+:32]);
+    end
+    start(INVALIDATE, 1'b1, key_c);
+    rule_key[77] = key_e;
+    start(INSERT, 1'b1, key_c);
+    begin
+      int waited;
+      waited = 0;
+      while (upd_busy !== 1'b0) begin
+        tick(waited % 2 == 0, (waited % 4 == 0) ? key_c : key_e);
+        waited++;
+        if (waited > BUSY_LIMIT) begin
+          $display("BENCH FAIL: bracketed INSERT still busy after %0d cycles", waited);
+          $fatal(1, "bench stopped");
+        end
+      end
+    end
+    start(VALIDATE, 1'b1, key_e);
+    lookups(6, key_e, 1'b0);
+    lookups(2, key_c, 1'b0);
+    step_done(8);
+
+    // Validate an empty rule and start its INSERT at the next edge
+    load_operands(key_g, '1);
+    write_rule(8'd90);
+    start(VALIDATE);
+    if (upd_busy !== 1'b0) begin
+      fail("upd_busy rose after a VALIDATE start");
+    end
+    rule_key[90] = key_g;
+    rule_accepts[90] = ACCEPTS_ONE;
+    start(INSERT, 1'b1, key_d);
+    if (upd_busy !== 1'b1) begin
+      fail("an INSERT started right after VALIDATE was not taken");
+    end
+    wait_idle("INSERT of rule 90 after VALIDATE", 3, key_d);
+    lookups(4, key_g, 1'b0);
+    lookups(2, key_e, 1'b0);
+    step_done(9);
+
+    idle(HIT_LATENCY + 2);
+    if (lookups_checked == 0 || hits_checked == 0 || hits_checked == lookups_checked) begin
+      fail($sformatf("%0d lookups checked with %0d hits, both hits and misses must be seen", lookups_checked,
+                     hits_checked));
+    end
+    if (errors == 0) begin
+      $display("BENCH PASS");
+    end else begin
+      $display("BENCH FAIL: %0d errors", errors);
+    end
+    $finish;
+  end
+
+endmodule
--- a/tb/bosna_acl_tb.sv	2026-12-24 11:12:19.919702018 +0000
+++ b/tb/bosna_acl_tb.sv	2026-12-24 11:12:20.322814304 +0000
@@ -24,6 +24,7 @@
   localparam logic [3:0] TRAFFIC_STOP = 4'h9;
   localparam logic [3:0] CORE_RESET = 4'hA;
   localparam logic [3:0] APB_RESET = 4'hB;
+  localparam logic [3:0] MASK_STEP = 4'hC;
   localparam logic [3:0] SEGMENT_END = 4'hE;
   localparam logic [3:0] FILE_END = 4'hF;
   localparam logic [3:0] UNLOADED = 4'hD;
@@ -31,7 +32,9 @@
   // Lookup record kinds
   localparam logic [3:0] LOOKUP = 4'h0;
   localparam logic [3:0] IDLE = 4'h1;
+  localparam logic [3:0] STEP = 4'h2;
 
+  localparam logic [15:0] UPD_START = 16'h082C;
   localparam logic [15:0] STATUS = 16'h0830;
   localparam logic [15:0] NO_SEGMENT = 16'hFFFF;
 
@@ -107,7 +110,7 @@
   real   clk_period = 0.8;
   real   pclk_period = 10.0;
   real   pclk_phase = 1.37;
-  longint max_cycles = 800000;
+  longint max_cycles = 1000000;
 
   initial begin
     if (!$value$plusargs("test=%s", test_name)) begin
@@ -163,8 +166,28 @@
   int           segment_start [SEGMENTS];
   int           segment_count = 0;
 
+  // Find the vectors beside the tree this bench was compiled from
+  // The bench runs from the project's root, so a patched copy of the tree
+  // would otherwise read the vectors of the frozen one.
+  function automatic string cases_folder();
+    string source;
+    int    slashes;
+    source = `__FILE__;
+    slashes = 0;
+    for (int index = source.len() - 1; index >= 0; index--) begin
+      if (source[index] == "/") begin
+        slashes++;
+        if (slashes == 2) begin
+          return {source.substr(0, index), "tests/cases"};
+        end
+      end
+    end
+    return "tests/cases";
+  endfunction
+
   task automatic load_vectors();
     string path;
+    string folder;
     int    index;
     for (index = 0; index < SCRIPT_DEPTH; index++) begin
       script[index] = {UNLOADED, 52'd0};
@@ -172,9 +195,10 @@
     for (index = 0; index < LOOKUP_DEPTH; index++) begin
       lookups[index] = {UNLOADED, 192'd0};
     end
-    path = $sformatf("tests/cases/%s_script.hex", test_name);
+    folder = cases_folder();
+    path = $sformatf("%s/%s_script.hex", folder, test_name);
     $readmemh(path, script);
-    path = $sformatf("tests/cases/%s_lookups.hex", test_name);
+    path = $sformatf("%s/%s_lookups.hex", folder, test_name);
     $readmemh(path, lookups);
 
     // Index the lookup segments and check that both files ended
@@ -205,7 +229,8 @@
       $display("BENCH FAIL: script for test %s is missing or unreadable", test_name);
       $fatal(1, "bench stopped");
     end
-    $display("Loaded test %s: %0d script records, %0d lookup segments", test_name, index, segment_count);
+    $display("Loaded test %s from %s: %0d script records, %0d lookup segments", test_name, folder, index,
+             segment_count);
   endtask
 
   // Core reset history
@@ -244,6 +269,7 @@
   // Lookup traffic and scoreboard state
   typedef struct packed {
     logic        valid;
+    logic        step;
     logic [63:0] sample_edge;
     logic [15:0] tag;
     logic [87:0] expected;
@@ -287,6 +313,83 @@
     end
   end
 
+  // Timed VALIDATE and INVALIDATE
+  // A STEP lookup expects the old valid bit before one timed start and the
+  // new bit after it. The bench cannot see the edge at which the instance
+  // takes the start, so it bounds that edge by the start's APB transfer.
+  // Lookups presented before the access phase must see the old bit, lookups
+  // presented after the completion the new one, and the results in between
+  // may change once only.
+  logic   step_open = 1'b0;
+  logic   step_armed = 1'b0;
+  logic   step_seen_new = 1'b0;
+  longint step_begin = -1;
+  longint step_end = -1;
+  longint step_old_results = 0;
+  longint step_new_results = 0;
+  longint step_last_old = -1;
+  longint step_first_new = -1;
+  int     steps_checked = 0;
+
+  function automatic void close_step();
+    if (step_open) begin
+      if (step_old_results == 0 || step_new_results == 0) begin
+        fail($sformatf("timed start %0d: %0d lookups showed the old bit and %0d the new one, both must be seen",
+                       steps_checked + 1, step_old_results, step_new_results));
+      end
+      steps_checked++;
+      step_open = 1'b0;
+      $display("Timed start %0d: access phase after edge %0d, done at edge %0d, old bit up to lookup edge %0d, new bit from %0d",
+               steps_checked, step_begin, step_end, step_last_old, step_first_new);
+    end
+  endfunction
+
+  function automatic void open_step_window();
+    close_step();
+    step_armed = 1'b0;
+    step_seen_new = 1'b0;
+    step_begin = -1;
+    step_end = -1;
+    step_old_results = 0;
+    step_new_results = 0;
+    step_last_old = -1;
+    step_first_new = -1;
+  endfunction
+
+  function automatic void check_step(input longint sample_edge, input logic old_bit, input logic new_bit);
+    if (old_bit == new_bit) begin
+      return;
+    end
+    if (old_bit) begin
+      step_old_results++;
+      step_last_old = sample_edge;
+      if (step_end >= 0 && sample_edge > step_end) begin
+        fail($sformatf("lookup sampled at edge %0d, after the timed start completed at %0d, shows the old valid bit",
+                       sample_edge, step_end));
+      end else if (step_seen_new) begin
+        fail($sformatf("lookup sampled at edge %0d shows the old valid bit after an earlier one showed the new bit",
+                       sample_edge));
+      end
+    end else begin
+      step_new_results++;
+      if (!step_seen_new) begin
+        step_first_new = sample_edge;
+      end
+      step_seen_new = 1'b1;
+      if (step_begin < 0 || sample_edge <= step_begin) begin
+        fail($sformatf("lookup sampled at edge %0d, before the access phase of the timed start, shows the new valid bit",
+                       sample_edge));
+      end
+    end
+  endfunction
+
+  // Note the edge before the access phase of the timed start
+  always @(posedge pclk) begin
+    if (step_armed && step_begin < 0 && psel && !penable && pwrite && paddr == UPD_START) begin
+      step_begin = cycle;
+    end
+  end
+
   function automatic logic result_matches(input logic [42:0] expected, input logic unknown_action);
     if (res_hit != expected[42] || res_rule != expected[41:32]) begin
       return 1'b0;
@@ -333,6 +436,16 @@
         results_checked++;
         if (res_tag != slot.tag) begin
           fail($sformatf("result tag %04h, expected %04h", res_tag, slot.tag));
+        end else if (slot.step) begin
+          if (!result_matches(slot.expected[85:43], slot.expected[86]) &&
+              !result_matches(slot.expected[42:0], slot.expected[87])) begin
+            fail($sformatf("tag %04h: hit %0b rule %03h action %08h, expected hit %0b rule %03h before the timed start or hit %0b rule %03h after it",
+                           res_tag, res_hit, res_rule, res_action, slot.expected[85], slot.expected[84:75],
+                           slot.expected[42], slot.expected[41:32]));
+          end else begin
+            check_step(sample_edge, result_matches(slot.expected[85:43], slot.expected[86]),
+                       result_matches(slot.expected[42:0], slot.expected[87]));
+          end
         end else if (!result_matches(slot.expected[85:43], slot.expected[86]) &&
                      result_matches(slot.expected[42:0], slot.expected[87])) begin
           alternatives_seen++;
@@ -382,6 +495,7 @@
     end
 
     slots[sample_edge[3:0]].valid = 1'b0;
+    slots[sample_edge[3:0]].step = 1'b0;
     slots[sample_edge[3:0]].sample_edge = sample_edge;
     if (!traffic_on) begin
       req_valid = 1'b0;
@@ -391,7 +505,7 @@
     record = lookups[traffic_pointer];
     traffic_pointer++;
     req_tuple = record[191:88];
-    if (record[195:192] == LOOKUP) begin
+    if (record[195:192] == LOOKUP || record[195:192] == STEP) begin
       if (traffic_measure && measure_first < 0) begin
         measure_first = sample_edge;
       end
@@ -403,6 +517,7 @@
       traffic_end = $realtime;
       issue_edge[next_tag] = sample_edge;
       slots[sample_edge[3:0]].valid = 1'b1;
+      slots[sample_edge[3:0]].step = record[195:192] == STEP;
       slots[sample_edge[3:0]].tag = next_tag;
       slots[sample_edge[3:0]].expected = record[87:0];
       next_tag++;
@@ -423,6 +538,7 @@
 
   task automatic start_traffic(input logic [31:0] data);
     if (!traffic_on) begin
+      open_step_window();
       traffic_segment = int'(data[15:0]);
       traffic_pointer = segment_start[data[15:0]];
       traffic_loop = data[16];
@@ -488,6 +604,10 @@
       if (pready) begin
         read_data = prdata;
         error = pslverr;
+        if (step_armed && write && address == UPD_START) begin
+          step_end = cycle;
+          step_armed = 1'b0;
+        end
         @(negedge pclk);
         psel = 1'b0;
         penable = 1'b0;
@@ -571,6 +691,7 @@
   // Core and APB resets
   task automatic pulse_core_reset(input int cycles, input logic [15:0] segment);
     longint assert_edge;
+    open_step_window();
     @(negedge clk);
     rst_n = 1'b0;
     assert_edge = cycle + 1;
@@ -999,6 +1120,13 @@
           end
           async_done = 1'b1;
         end
+        MASK_STEP: begin
+          if (step_open) begin
+            fail("second timed start in one traffic window");
+          end
+          step_open = 1'b1;
+          step_armed = 1'b1;
+        end
         SEGMENT_END: begin
           $display("Step %0d done at cycle %0d: %0d transfers, %0d lookups, %0d errors", segment, cycle,
                    transfers, lookups_issued, errors);
@@ -1041,10 +1169,14 @@
 
     run_script();
     stop_traffic();
+    close_step();
 
     $display("Lookups %0d, results checked %0d, lost in core resets %0d, alternative results %0d",
              lookups_issued, results_checked, results_lost, alternatives_seen);
     $display("APB transfers %0d, cycles %0d", transfers, cycle);
+    if (steps_checked > 0) begin
+      $display("Timed VALIDATE and INVALIDATE starts checked %0d", steps_checked);
+    end
     if (results_checked == 0) begin
       fail("no result was checked");
     end
