// Update write data hold check
module bridge_update_hold (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         transfer_req,
  input  logic [15:2]  hold_addr,
  input  logic [31:0]  hold_wdata,
  input  logic         hold_write,
  input  logic         reset_flag_ack,
  input  logic [31:0]  cfg_rdata,
  input  logic [3:0]   upd_busy,
  input  logic         action_done,
  input  logic [31:0]  action_rdata
);

  logic [3:0]  upd_wr;
  logic [31:0] upd_wdata;
  logic        started = 1'b0;
  logic [31:0] previous_wdata;
  logic        reset_seen = 1'b0;

  // Tie scan_en low, as the functional constraints do
  // With scan_en high every clock gate is open, so the copy register loads at
  // every edge and the check does not apply.
  acl_bridge u_bridge (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .transfer_req   (transfer_req),
    .hold_addr      (hold_addr),
    .hold_wdata     (hold_wdata),
    .hold_write     (hold_write),
    .transfer_ack   (),
    .reply_data     (),
    .reply_error    (),
    .reset_flag     (),
    .reset_flag_ack (reset_flag_ack),
    .cfg_wr         (),
    .cfg_rd         (),
    .cfg_addr       (),
    .cfg_wdata      (),
    .cfg_rdata      (cfg_rdata),
    .upd_wr         (upd_wr),
    .upd_addr       (),
    .upd_wdata      (upd_wdata),
    .upd_op         (),
    .upd_start      (),
    .upd_busy       (upd_busy),
    .rank           (),
    .default_action (),
    .action_start   (),
    .action_write   (),
    .action_index   (),
    .action_wdata   (),
    .action_done    (action_done),
    .action_rdata   (action_rdata)
  );

  // Keep the write data of the previous edge
  always_ff @(posedge clk) begin
    started <= 1'b1;
    previous_wdata <= upd_wdata;
  end

  // Check the write data at every edge that can load an operand
  // An operand register loads upd_wdata only at an edge with upd_wr high
  // before it, and the data it loads must not have been launched at the edge
  // before, because those paths are timed over two cycles.
  always_ff @(posedge clk) begin
    if (started && |upd_wr) begin
      assert (upd_wdata == previous_wdata);
    end
  end

  // Hold the check between edges as well
  // The clock is free and can stop for any number of steps, so induction
  // needs the check in every step, not only at the edges.
  always_comb begin
    if (started && |upd_wr) begin
      assert (upd_wdata == previous_wdata);
    end
  end

  // Reach an operand write after a core reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_seen) begin
      cover (|upd_wr);
    end
  end

endmodule
