// Match partition
module acl_match (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  input  logic        key_valid,
  input  logic [95:0] key_data,

  output logic        hit_valid,
  output logic        hit_found,
  output logic [7:0]  hit_index,

  input  logic        upd_wr,
  input  logic [2:0]  upd_addr,
  input  logic [31:0] upd_wdata,
  input  logic [2:0]  upd_op,
  input  logic        upd_start,
  output logic        upd_busy
);

  logic                key_clk;
  logic [95:0]         key_q;
  logic                key_valid_q;
  logic                ram_valid_q;
  logic [5:0]          word;
  logic                write_request;
  logic                write_load;
  logic [7:0]          rule;
  logic                clearing;
  logic [15:0]         slice_bit;
  logic                ram_write;
  logic [15:0][255:0]  read_word;
  (* keep *) logic [7:0][255:0] pair_match;
  (* keep *) logic [3:0][255:0] half_match;
  (* keep *) logic [1:0][255:0] channel_match;
  logic [255:0]        match;
  logic                match_clk;
  logic [255:0]        match_q;
  logic                match_valid_q;

  // Tie scan out low, the chains are stitched in layout
  assign scan_out = 8'd0;

  // Register the key at the pins
  acl_clock_gate u_key_gate (
    .clk       (clk),
    .enable    (key_valid),
    .scan_en   (scan_en),
    .gated_clk (key_clk)
  );

  always_ff @(posedge key_clk) begin
    key_q <= key_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      key_valid_q <= 1'b0;
      ram_valid_q <= 1'b0;
    end else begin
      key_valid_q <= key_valid;
      ram_valid_q <= key_valid_q;
    end
  end

  // Run updates in idle slots
  acl_match_engine u_engine (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .upd_wr        (upd_wr),
    .upd_addr      (upd_addr),
    .upd_wdata     (upd_wdata),
    .upd_op        (upd_op),
    .upd_start     (upd_start),
    .upd_busy      (upd_busy),
    .idle          (~key_valid_q),
    .word          (word),
    .write_request (write_request),
    .write_load    (write_load),
    .rule          (rule),
    .clearing      (clearing),
    .slice_bit     (slice_bit)
  );

  assign ram_write = write_request & ~key_valid_q;

  // Slice SRAMs and their write registers
  for (genvar s = 0; s < 16; s++) begin : g_slice
    logic [5:0]   address;
    logic [255:0] write_data;

    assign address = key_valid_q ? key_q[6*s+5:6*s] : word;

    acl_match_write u_write (
      .clk        (clk),
      .scan_en    (scan_en),
      .load       (write_load),
      .rule       (rule),
      .clearing   (clearing),
      .new_bit    (slice_bit[s]),
      .read_data  (read_word[s]),
      .write_data (write_data)
    );

    acl_slice_ram u_ram (
      .clk          (clk),
      .address      (address),
      .write_enable (ram_write),
      .write_data   (write_data),
      .read_data    (read_word[s])
    );
  end

  // AND the sixteen read words as a tree that follows the floorplan
  // Slices 2p and 2p+1 face each other across a channel, slices 0 to 7 stand
  // in the west channel and 8 to 15 in the east one, and rows 0 and 1, like
  // rows 2 and 3, put their read pins side by side. Each level joins
  // neighbours, so the pairs and half channels form where two rows meet, and
  // the two channels meet only in the middle strip. The levels are kept, because
  // synthesis would otherwise re-associate the AND with no regard for the SRAMs.
  for (genvar p = 0; p < 8; p++) begin : g_pair
    assign pair_match[p] = read_word[2*p] & read_word[2*p+1];
  end

  for (genvar h = 0; h < 4; h++) begin : g_half
    assign half_match[h] = pair_match[2*h] & pair_match[2*h+1];
  end

  for (genvar c = 0; c < 2; c++) begin : g_channel
    assign channel_match[c] = half_match[2*c] & half_match[2*c+1];
  end

  assign match = channel_match[0] & channel_match[1];

  acl_clock_gate u_match_gate (
    .clk       (clk),
    .enable    (ram_valid_q),
    .scan_en   (scan_en),
    .gated_clk (match_clk)
  );

  always_ff @(posedge match_clk) begin
    match_q <= match;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      match_valid_q <= 1'b0;
    end else begin
      match_valid_q <= ram_valid_q;
    end
  end

  // Encode the lowest rule hit
  acl_match_encoder u_encoder (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .match_valid (match_valid_q),
    .match       (match_q),
    .hit_valid   (hit_valid),
    .hit_found   (hit_found),
    .hit_index   (hit_index)
  );

endmodule
