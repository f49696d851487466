// APB slave, pclk side of the crossing
module acl_apb_slave (
  input  logic        pclk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [15:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  output logic        transfer_req,
  output logic [15:2] hold_addr,
  output logic [31:0] hold_wdata,
  output logic        hold_write,
  input  logic        transfer_ack,
  input  logic [31:0] reply_data,
  input  logic        reply_error,

  input  logic        reset_flag,
  output logic        reset_flag_ack
);

  logic        ack_sync;
  logic        flag_sync;
  logic        access;
  logic        hold_enable;
  logic        hold_clk;
  logic        start;
  logic        finish;
  logic        refuse;
  logic        complete;
  logic        data_clk;
  logic        req_q;
  logic        pready_q;
  logic        pslverr_q;
  logic        flag_ack_q;
  logic        flag_fresh_q;
  logic [31:0] prdata_q;

  // Synchronize the core side
  acl_sync u_ack_sync (
    .clk (pclk),
    .d   (transfer_ack),
    .q   (ack_sync)
  );

  acl_sync u_flag_sync (
    .clk (pclk),
    .d   (reset_flag),
    .q   (flag_sync)
  );

  // Hold address and data from the setup phase
  assign hold_enable = psel & ~penable & ~req_q;

  acl_clock_gate u_hold_gate (
    .clk       (pclk),
    .enable    (hold_enable),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_addr <= paddr[15:2];
    hold_wdata <= pwdata;
    hold_write <= pwrite;
  end

  // Decode the access phase
  // An acknowledge seen together with the core reset flag still completes
  // normally, because the reply registers were loaded before the reset.
  assign access = psel & penable & ~pready_q;
  assign start = access & ~req_q & ~flag_sync & ~ack_sync;
  assign finish = req_q & ack_sync;
  assign refuse = access & flag_sync & ~finish;
  assign complete = finish | refuse;

  // Run the request and completion
  // The flag synchronizer is not reset, so at the first edge after a reset it
  // still holds the flag as sampled at the reset's first edge, which the core
  // may since have cleared. The acknowledge skips that edge, because a stale
  // sample would clear a new flag before this side has seen it.
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      req_q <= 1'b0;
      pready_q <= 1'b0;
      pslverr_q <= 1'b0;
      flag_ack_q <= 1'b0;
      flag_fresh_q <= 1'b0;
    end else begin
      req_q <= start | (req_q & ~complete);
      pready_q <= complete;
      pslverr_q <= refuse | (finish & reply_error);
      flag_ack_q <= flag_sync & flag_fresh_q;
      flag_fresh_q <= 1'b1;
    end
  end

  // Capture the read data on completion
  acl_clock_gate u_data_gate (
    .clk       (pclk),
    .enable    (complete),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    prdata_q <= finish ? reply_data : 32'd0;
  end

  assign transfer_req = req_q;
  assign reset_flag_ack = flag_ack_q;
  assign pready = pready_q;
  assign pslverr = pslverr_q;
  assign prdata = prdata_q;

endmodule
