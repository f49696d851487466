// Match partition busy guard testbench
module acl_match_busy_tb;

  localparam int HIT_LATENCY = 4;
  localparam int BUSY_LIMIT = 2000;
  localparam int MAX_CYCLES = 20000;

  localparam logic [2:0] INSERT = 3'd1;
  localparam logic [2:0] DELETE = 3'd2;
  localparam logic [2:0] CLEAR = 3'd3;

  localparam logic [7:0] FIRST_RULE = 8'd5;
  localparam logic [7:0] SECOND_RULE = 8'd200;
  localparam logic [7:0] STRAY_RULE = 8'd9;

  // Ports
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;
  logic        key_valid = 1'b0;
  logic [95:0] key_data = '0;
  logic        hit_valid;
  logic        hit_found;
  logic [7:0]  hit_index;
  logic        upd_wr = 1'b0;
  logic [2:0]  upd_addr = '0;
  logic [31:0] upd_wdata = '0;
  logic [2:0]  upd_op = '0;
  logic        upd_start = 1'b0;
  logic        upd_busy;

  acl_match dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .key_valid (key_valid),
    .key_data  (key_data),
    .hit_valid (hit_valid),
    .hit_found (hit_found),
    .hit_index (hit_index),
    .upd_wr    (upd_wr),
    .upd_addr  (upd_addr),
    .upd_wdata (upd_wdata),
    .upd_op    (upd_op),
    .upd_start (upd_start),
    .upd_busy  (upd_busy)
  );

  real    clk_period = 0.8;
  longint cycle = 0;
  int     errors = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
  end

  initial begin
    #0.001;
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > MAX_CYCLES) begin
      $display("BENCH FAIL: watchdog expired after %0d cycles", cycle);
      $fatal(1, "bench stopped");
    end
  end

  function automatic void fail(input string message);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, message);
  endfunction

  // Keys whose slices all lie above the first words an update reaches
  function automatic logic [95:0] slice_key(input int base, input int step);
    logic [95:0] key;
    for (int s = 0; s < 16; s++) begin
      key[6*s+:6] = 6'(base + step * s);
    end
    return key;
  endfunction

  logic [95:0] first_key;
  logic [95:0] second_key;
  logic [95:0] stray_key;

  task automatic write_operand(input logic [2:0] address, input logic [31:0] data);
    @(negedge clk);
    upd_wr = 1'b1;
    upd_addr = address;
    upd_wdata = data;
    @(negedge clk);
    upd_wr = 1'b0;
  endtask

  task automatic load_operands(input logic [95:0] value, input logic [95:0] mask, input logic [7:0] rule);
    for (int word = 0; word < 3; word++) begin
      write_operand(3'(word), value[32*word+:32]);
      write_operand(3'(word + 3), mask[32*word+:32]);
    end
    write_operand(3'd6, {24'd0, rule});
  endtask

  task automatic start(input logic [2:0] opcode);
    @(negedge clk);
    upd_op = opcode;
    upd_start = 1'b1;
    @(negedge clk);
    upd_start = 1'b0;
    upd_op = 3'd0;
  endtask

  task automatic wait_idle(input string name);
    int waited;
    waited = 0;
    while (upd_busy) begin
      @(negedge clk);
      waited++;
      if (waited > BUSY_LIMIT) begin
        $display("BENCH FAIL: %s still busy after %0d cycles", name, waited);
        $fatal(1, "bench stopped");
      end
    end
  endtask

  // Present one key and check the local hit in its cycle
  task automatic lookup(input logic [95:0] key, input logic found, input logic [7:0] index, input string name);
    @(negedge clk);
    key_valid = 1'b1;
    key_data = key;
    repeat (HIT_LATENCY) begin
      @(negedge clk);
      key_valid = 1'b0;
      key_data = '0;
      if (hit_valid) begin
        fail($sformatf("%s: hit_valid early", name));
      end
    end
    @(negedge clk);
    if (!hit_valid) begin
      fail($sformatf("%s: no hit_valid %0d cycles after the key", name, HIT_LATENCY));
    end else if (hit_found != found || (found && hit_index != index)) begin
      fail($sformatf("%s: found %0b index %0d, expected found %0b index %0d", name, hit_found, hit_index,
                     found, index));
    end
  endtask

  task automatic check_busy_rises(input string name);
    if (!upd_busy) begin
      fail($sformatf("%s: upd_busy low after an accepted start", name));
    end
  endtask

  initial begin
    first_key = slice_key(40, 1);
    second_key = slice_key(63, -1);
    stray_key = ~first_key;

    // Reset
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // Clear the tables and load the second rule
    start(CLEAR);
    check_busy_rises("CLEAR");
    wait_idle("CLEAR");
    load_operands(second_key, '1, SECOND_RULE);
    start(INSERT);
    check_busy_rises("INSERT of the second rule");
    wait_idle("INSERT of the second rule");
    lookup(second_key, 1'b1, SECOND_RULE, "second rule after its INSERT");
    $display("Step 0 done at cycle %0d: %0d errors", cycle, errors);

    // Insert the first rule, then rewrite every operand and start a CLEAR while it runs
    load_operands(first_key, '1, FIRST_RULE);
    start(INSERT);
    check_busy_rises("INSERT of the first rule");
    load_operands(stray_key, '0, STRAY_RULE);
    start(CLEAR);
    if (!upd_busy) begin
      fail("INSERT finished before the refused accesses, so they were not made while busy");
    end
    wait_idle("INSERT of the first rule");
    lookup(first_key, 1'b1, FIRST_RULE, "first rule after refused operands and CLEAR");
    lookup(second_key, 1'b1, SECOND_RULE, "second rule after a refused CLEAR");
    lookup(stray_key, 1'b0, 8'd0, "key of the refused operands");
    $display("Step 1 done at cycle %0d: %0d errors", cycle, errors);

    // Delete the first rule by its held number, then rewrite the rule and start an INSERT while it runs
    start(DELETE);
    check_busy_rises("DELETE of the first rule");
    write_operand(3'd6, {24'd0, SECOND_RULE});
    start(INSERT);
    if (!upd_busy) begin
      fail("DELETE finished before the refused accesses, so they were not made while busy");
    end
    wait_idle("DELETE of the first rule");
    lookup(first_key, 1'b0, 8'd0, "first rule after its DELETE and a refused INSERT");
    lookup(second_key, 1'b1, SECOND_RULE, "second rule after a refused rule write");
    $display("Step 2 done at cycle %0d: %0d errors", cycle, errors);

    // Start again with the held operands, which still name the first rule
    start(INSERT);
    check_busy_rises("INSERT with held operands");
    wait_idle("INSERT with held operands");
    lookup(first_key, 1'b1, FIRST_RULE, "first rule inserted again from held operands");
    lookup(stray_key, 1'b0, 8'd0, "key of the refused operands after the new INSERT");
    $display("Step 3 done at cycle %0d: %0d errors", cycle, errors);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
