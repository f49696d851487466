// Core side of the APB crossing and register decode
module acl_bridge (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         transfer_req,
  input  logic [15:2]  hold_addr,
  input  logic [31:0]  hold_wdata,
  input  logic         hold_write,
  output logic         transfer_ack,
  output logic [31:0]  reply_data,
  output logic         reply_error,

  output logic         reset_flag,
  input  logic         reset_flag_ack,

  output logic         cfg_wr,
  output logic         cfg_rd,
  output logic [8:0]   cfg_addr,
  output logic [31:0]  cfg_wdata,
  input  logic [31:0]  cfg_rdata,

  output logic [3:0]   upd_wr,
  output logic [2:0]   upd_addr,
  output logic [31:0]  upd_wdata,
  output logic [2:0]   upd_op,
  output logic [3:0]   upd_start,
  input  logic [3:0]   upd_busy,

  output logic [7:0]   rank,
  output logic [31:0]  default_action,

  output logic         action_start,
  output logic         action_write,
  output logic [9:0]   action_index,
  output logic [31:0]  action_wdata,
  input  logic         action_done,
  input  logic [31:0]  action_rdata
);

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    TABLE_STROBE,
    TABLE_WAIT,
    TABLE_DATA,
    ACTION,
    ACKNOWLEDGE
  } state_t;

  state_t      state_q;
  state_t      state_next;
  logic        req_sync;
  logic        flag_ack_sync;
  logic        flag_q;
  logic        pending_q;
  logic        ack_q;
  logic        dropped_q;
  logic        accept;
  logic        copy_clk;
  logic [15:2] addr_q;
  logic [31:0] wdata_q;
  logic        write_q;
  logic        decoding;
  logic [3:0]  word;
  logic        table_select;
  logic        control_select;
  logic        action_select;
  logic        operand_select;
  logic        start_select;
  logic [1:0]  select_q;
  logic        selected_busy;
  logic        refused;
  logic        control_write;
  logic        update_allowed;
  logic [31:0] control_data;
  logic        done;
  logic [31:0] done_data;
  logic        reply_clk;
  logic        cfg_wr_q;
  logic        cfg_rd_q;
  logic [2:0]  upd_addr_q;
  logic [3:0]  upd_wr_q;
  logic [3:0]  upd_start_q;
  logic        rank_write;
  logic        rank_clk;
  logic [7:0]  rank_q;
  logic        default_write;
  logic        default_clk;
  logic [31:0] default_q;
  logic        op_write;
  logic        op_clk;
  logic [2:0]  op_q;
  logic        select_write;
  logic        select_clk;

  // Synchronize the APB side
  acl_sync u_req_sync (
    .clk (clk),
    .d   (transfer_req),
    .q   (req_sync)
  );

  acl_sync u_flag_ack_sync (
    .clk (clk),
    .d   (reset_flag_ack),
    .q   (flag_ack_sync)
  );

  // Copy the held transfer on acceptance
  assign accept = (state_q == IDLE) & req_sync & ~pending_q;

  acl_clock_gate u_copy_gate (
    .clk       (clk),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    addr_q <= hold_addr;
    wdata_q <= hold_wdata;
    write_q <= hold_write;
  end

  // Decode the address
  assign decoding = (state_q == DECODE);
  assign word = addr_q[5:2];
  assign table_select = (addr_q[15:11] == 5'd0);
  assign control_select = (addr_q[15:6] == 10'h020);
  assign action_select = (addr_q[15:12] == 4'h1);
  assign operand_select = control_select & (word >= 4'd2) & (word <= 4'd8);
  assign start_select = control_select & (word == 4'd11);

  // Refuse updates to a busy instance
  assign selected_busy = upd_busy[select_q];
  assign refused = write_q & (operand_select | start_select) & selected_busy;
  assign control_write = decoding & control_select & write_q;
  assign update_allowed = decoding & write_q & ~selected_busy;

  // Read the control registers
  always_comb begin
    case (word)
      4'd0:    control_data = {24'd0, rank_q};
      4'd1:    control_data = default_q;
      4'd9:    control_data = {29'd0, op_q};
      4'd10:   control_data = {30'd0, select_q};
      4'd12:   control_data = {28'd0, upd_busy};
      default: control_data = 32'd0;
    endcase
  end

  // Finish the transfer
  always_comb begin
    case (state_q)
      DECODE: begin
        done = ~table_select & ~action_select;
        done_data = (control_select & ~write_q) ? control_data : 32'd0;
      end
      TABLE_DATA: begin
        done = 1'b1;
        done_data = cfg_rdata;
      end
      ACTION: begin
        done = action_done;
        done_data = action_rdata;
      end
      default: begin
        done = 1'b0;
        done_data = 32'd0;
      end
    endcase
  end

  acl_clock_gate u_reply_gate (
    .clk       (clk),
    .enable    (done),
    .scan_en   (scan_en),
    .gated_clk (reply_clk)
  );

  always_ff @(posedge reply_clk) begin
    reply_data <= done_data;
    reply_error <= decoding & refused;
  end

  // Choose the next state
  always_comb begin
    state_next = state_q;
    case (state_q)
      IDLE: begin
        if (accept) begin
          state_next = DECODE;
        end
      end
      DECODE: begin
        if (table_select) begin
          state_next = TABLE_STROBE;
        end else begin
          state_next = ACTION;
        end
      end
      TABLE_STROBE: begin
        state_next = TABLE_WAIT;
      end
      TABLE_WAIT: begin
        state_next = TABLE_DATA;
      end
      ACKNOWLEDGE: begin
        if (!req_sync) begin
          state_next = IDLE;
        end
      end
      default: begin
      end
    endcase

    // Leave on completion, acknowledged unless the request fell
    if (done) begin
      if (dropped_q | ~req_sync) begin
        state_next = IDLE;
      end else begin
        state_next = ACKNOWLEDGE;
      end
    end
  end

  // Register the state, the acknowledge and a request that fell early
  // A request that falls before its acknowledge was cut by an APB reset. The
  // transfer still finishes, but is not acknowledged.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= IDLE;
      ack_q <= 1'b0;
      dropped_q <= 1'b0;
    end else begin
      state_q <= state_next;
      ack_q <= (state_next == ACKNOWLEDGE);
      dropped_q <= ~accept & (dropped_q | ~req_sync);
    end
  end

  // Report the core reset to the APB side
  // A reset that comes while the acknowledge of an earlier flag is still high
  // raises the flag only once that acknowledge has fallen, so only the APB
  // side's answer to this flag can clear it. A flag still high from an
  // earlier reset stays high. The core takes no transfer until the flag has
  // cleared, and it clears only with the request seen low, so a request
  // raised before or during the reset is never taken after it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_q <= 1'b1;
      flag_q <= flag_q | ~flag_ack_sync;
    end else if (pending_q & ~flag_ack_sync) begin
      flag_q <= 1'b1;
    end else if (pending_q & flag_q & flag_ack_sync & ~req_sync) begin
      pending_q <= 1'b0;
      flag_q <= 1'b0;
    end
  end

  // Strobe the range tables
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_wr_q <= 1'b0;
      cfg_rd_q <= 1'b0;
    end else begin
      cfg_wr_q <= decoding & table_select & write_q;
      cfg_rd_q <= decoding & table_select & ~write_q;
    end
  end

  // Send operand writes and starts
  always_ff @(posedge clk) begin
    upd_addr_q <= 3'(word - 4'd2);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upd_wr_q <= 4'd0;
      upd_start_q <= 4'd0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        upd_wr_q[i] <= update_allowed & operand_select & (select_q == 2'(i));
        upd_start_q[i] <= update_allowed & start_select & (select_q == 2'(i));
      end
    end
  end

  // Write RANK
  assign rank_write = control_write & (word == 4'd0);

  acl_clock_gate u_rank_gate (
    .clk       (clk),
    .enable    (rank_write | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (rank_clk)
  );

  always_ff @(posedge rank_clk) begin
    if (!rst_n) begin
      rank_q <= 8'hE4;
    end else begin
      rank_q <= wdata_q[7:0];
    end
  end

  // Write DEFAULT_ACTION
  assign default_write = control_write & (word == 4'd1);

  acl_clock_gate u_default_gate (
    .clk       (clk),
    .enable    (default_write | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (default_clk)
  );

  always_ff @(posedge default_clk) begin
    if (!rst_n) begin
      default_q <= 32'd0;
    end else begin
      default_q <= wdata_q;
    end
  end

  // Write UPD_OP
  assign op_write = control_write & (word == 4'd9);

  acl_clock_gate u_op_gate (
    .clk       (clk),
    .enable    (op_write | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (op_clk)
  );

  always_ff @(posedge op_clk) begin
    if (!rst_n) begin
      op_q <= 3'd0;
    end else begin
      op_q <= wdata_q[2:0];
    end
  end

  // Write UPD_SELECT
  assign select_write = control_write & (word == 4'd10);

  acl_clock_gate u_select_gate (
    .clk       (clk),
    .enable    (select_write | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (select_clk)
  );

  always_ff @(posedge select_clk) begin
    if (!rst_n) begin
      select_q <= 2'd0;
    end else begin
      select_q <= wdata_q[1:0];
    end
  end

  // Drive the outputs
  assign transfer_ack = ack_q;
  assign reset_flag = flag_q;
  assign cfg_wr = cfg_wr_q;
  assign cfg_rd = cfg_rd_q;
  assign cfg_addr = addr_q[10:2];
  assign cfg_wdata = wdata_q;
  assign upd_wr = upd_wr_q;
  assign upd_addr = upd_addr_q;
  assign upd_wdata = wdata_q;
  assign upd_op = op_q;
  assign upd_start = upd_start_q;
  assign rank = rank_q;
  assign default_action = default_q;
  assign action_start = decoding & action_select;
  assign action_write = write_q;
  assign action_index = addr_q[11:2];
  assign action_wdata = wdata_q;

endmodule
