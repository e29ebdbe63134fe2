// ============================================================================
// pac_link.sv: request and response crossings, flits and credits
// ============================================================================

module pac_link (
  input  logic         cclk,
  input  logic         cclk_rst_n,
  input  logic         req_valid,
  output logic         req_ready,
  input  logic [5:0]   req_tag,
  input  logic [47:0]  req_handle,
  output logic         rsp_valid,
  output logic [127:0] rsp_flit,
  input  logic         rsp_pop,
  output logic         link_reset,
  input  logic         lclk,
  input  logic         lclk_rst_n,
  output logic         ltx_valid,
  output logic [127:0] ltx_flit,
  input  logic         ltx_credit,
  input  logic         lrx_valid,
  input  logic [127:0] lrx_flit,
  output logic         lrx_credit,
  input  logic         scan_en
);

  // ==========================================================================
  // Constants and helpers
  // ==========================================================================

  localparam int         REQ_SLOTS     = 4;
  localparam int         RSP_DEPTH     = 64;
  localparam logic [3:0] TYPE_REQUEST  = 4'h1;
  localparam logic [3:0] TYPE_RESPONSE = 4'h2;
  localparam logic [2:0] LAST_DATA     = 3'd4;

  function automatic logic [6:0] gray_of(input logic [6:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [6:0] binary_of(input logic [6:0] gray);
    logic [6:0] binary;
    binary[6] = gray[6];
    for (int position = 5; position >= 0; position--) begin
      binary[position] = binary[position + 1] ^ gray[position];
    end
    return binary;
  endfunction

  function automatic logic [2:0] short_gray_of(input logic [2:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [2:0] short_binary_of(input logic [2:0] gray);
    return {gray[2], gray[2] ^ gray[1], gray[2] ^ gray[1] ^ gray[0]};
  endfunction

  // ==========================================================================
  // Gray pointers that cross
  // ==========================================================================

  logic [2:0] req_write_gray;
  logic [2:0] req_read_gray;
  logic [6:0] rsp_write_gray;
  logic [6:0] rsp_read_gray;

  // ==========================================================================
  // Crossing reset, cclk half
  // ==========================================================================

  typedef enum logic [1:0] {
    RUNNING   = 2'b00,
    WAIT_IDLE = 2'b01,
    WAIT_ACK  = 2'b10,
    CLEARING  = 2'b11
  } cross_state_t;

  cross_state_t cross_state;
  logic [1:0]   clear_count;
  logic         crossing_reset;
  logic         lclk_rst_n_cclk;
  logic         flush_ack;
  logic         flush_ack_cclk;
  logic         reset_request;
  logic         cclk_quiet;
  logic         core_reset;

  pac_sync #(.WIDTH(2)) u_cclk_control_sync (
    .clk      (cclk),
    .async_in ({lclk_rst_n, flush_ack}),
    .sync_out ({lclk_rst_n_cclk, flush_ack_cclk})
  );

  assign link_reset     = !lclk_rst_n_cclk;
  assign reset_request  = !cclk_rst_n || link_reset;
  assign crossing_reset = cross_state[1];
  assign cclk_quiet     = reset_request || (cross_state != RUNNING);

  // The cclk half freezes at once but clears its pointers only after the
  // lclk half acknowledges that it is in reset, and the acknowledgement of
  // the previous flush must have dropped first. Neither side then ever sees
  // the other's pointers jump while it is running.
  always_ff @(posedge cclk) begin
    case (cross_state)
      RUNNING: begin
        if (reset_request)
          cross_state <= WAIT_IDLE;
      end
      WAIT_IDLE: begin
        if (!flush_ack_cclk)
          cross_state <= WAIT_ACK;
      end
      WAIT_ACK: begin
        if (flush_ack_cclk)
          cross_state <= CLEARING;
      end
      CLEARING: begin
        if (clear_count == 2'd3 && !reset_request)
          cross_state <= RUNNING;
      end
      // There is no reset: an unknown state at power-up starts a flush.
      default: begin
        cross_state <= WAIT_IDLE;
      end
    endcase
  end

  // Cleared pointers are held for four cycles so that their Gray values
  // settle in the lclk synchronizers before lclk leaves reset.
  always_ff @(posedge cclk) begin
    if (cross_state != CLEARING)
      clear_count <= 2'd0;
    else if (clear_count != 2'd3)
      clear_count <= clear_count + 2'd1;
  end

  // Core reset is held until the crossing is clearing. The lclk half then
  // sees the crossing reset before the core reset ends, so no waiting
  // request can leave between the epoch step and the flush.
  always_ff @(posedge cclk) begin
    core_reset <= !cclk_rst_n || (core_reset && cross_state != CLEARING);
  end

  // ==========================================================================
  // Request FIFO, cclk write side
  // ==========================================================================

  logic [2:0]  req_write_bin;
  logic [2:0]  req_write_next;
  logic [2:0]  req_read_gray_cclk;
  logic [2:0]  req_read_bin_cclk;
  logic [2:0]  req_count_next;
  logic        req_ready_q;
  logic        req_write;
  logic [53:0] req_entry [REQ_SLOTS];

  assign req_ready = req_ready_q && !cclk_quiet;
  assign req_write = req_valid && req_ready;

  assign req_write_next    = req_write_bin + {2'b00, req_write};
  assign req_read_bin_cclk = short_binary_of(req_read_gray_cclk);
  assign req_count_next    = req_write_next - req_read_bin_cclk;

  always_ff @(posedge cclk) begin
    if (cross_state == CLEARING) begin
      req_write_bin  <= 3'd0;
      req_write_gray <= 3'd0;
    end else begin
      req_write_bin  <= req_write_next;
      req_write_gray <= short_gray_of(req_write_next);
    end
  end

  always_ff @(posedge cclk) begin
    req_ready_q <= (req_count_next != 3'(REQ_SLOTS));
  end

  // Entry storage
  for (genvar slot = 0; slot < REQ_SLOTS; slot++) begin : g_req_slot
    logic        slot_clk;
    logic        slot_load;
    logic [53:0] slot_data;

    assign slot_load = req_write && (req_write_bin[1:0] == 2'(slot));

    pac_clock_gate u_gate (
      .clk         (cclk),
      .enable      (slot_load),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_data <= {req_tag, req_handle};
    end

    assign req_entry[slot] = slot_data;
  end

  pac_sync #(.WIDTH(3)) u_req_read_sync (
    .clk      (cclk),
    .async_in (req_read_gray),
    .sync_out (req_read_gray_cclk)
  );

  // ==========================================================================
  // Crossing reset, lclk half
  // ==========================================================================

  logic crossing_reset_lclk;
  logic core_reset_lclk;
  logic core_reset_lclk_last;
  logic lclk_half_reset;
  logic [1:0] epoch;

  pac_sync #(.WIDTH(2)) u_lclk_control_sync (
    .clk      (lclk),
    .async_in ({crossing_reset, core_reset}),
    .sync_out ({crossing_reset_lclk, core_reset_lclk})
  );

  assign lclk_half_reset = !lclk_rst_n || crossing_reset_lclk;

  always_ff @(posedge lclk) begin
    flush_ack <= crossing_reset_lclk;
  end

  // Epoch
  always_ff @(posedge lclk) begin
    core_reset_lclk_last <= core_reset_lclk;
    if (!lclk_rst_n)
      epoch <= 2'd0;
    else if (core_reset_lclk && !core_reset_lclk_last)
      epoch <= epoch + 2'd1;
  end

  // ==========================================================================
  // Request FIFO, lclk read side and transmit
  // ==========================================================================

  logic [2:0]  req_write_gray_lclk;
  logic [2:0]  req_read_bin;
  logic [2:0]  req_read_next;
  logic [1:0]  credit_grant;
  logic [7:0]  tx_credits;
  logic        send;
  logic        ltx_valid_q;
  logic        ltx_clk;
  logic [53:0] send_entry;
  logic [1:0]  ltx_epoch_q;
  logic [5:0]  ltx_tag_q;
  logic [47:0] ltx_handle_q;

  pac_sync #(.WIDTH(3)) u_req_write_sync (
    .clk      (lclk),
    .async_in (req_write_gray),
    .sync_out (req_write_gray_lclk)
  );

  // Send also waits for the core reset, which steps the epoch. The two
  // bits cross in separate flip-flops, so either can arrive first.
  assign send = !lclk_half_reset && !core_reset_lclk && (tx_credits != 8'd0)
                && (req_read_gray != req_write_gray_lclk);

  assign req_read_next = req_read_bin + {2'b00, send};
  assign send_entry    = req_entry[req_read_bin[1:0]];

  always_ff @(posedge lclk) begin
    if (crossing_reset_lclk) begin
      req_read_bin  <= 3'd0;
      req_read_gray <= 3'd0;
    end else begin
      req_read_bin  <= req_read_next;
      req_read_gray <= short_gray_of(req_read_next);
    end
  end

  // Transmit credits
  // Grants pass a pipeline without reset, as deep as the reset synchronizer,
  // so a grant sampled on the first edges after lclk_rst_n rises is counted
  // once the synchronized reset ends.
  always_ff @(posedge lclk) begin
    credit_grant <= {credit_grant[0], ltx_credit};
  end

  always_ff @(posedge lclk) begin
    if (!lclk_rst_n)
      tx_credits <= 8'd0;
    else
      tx_credits <= tx_credits + {7'd0, credit_grant[1]} - {7'd0, send};
  end

  // Request flit
  always_ff @(posedge lclk) begin
    ltx_valid_q <= send;
  end

  pac_clock_gate u_ltx_gate (
    .clk         (lclk),
    .enable      (send),
    .test_enable (scan_en),
    .gated_clk   (ltx_clk)
  );

  always_ff @(posedge ltx_clk) begin
    ltx_epoch_q  <= epoch;
    ltx_tag_q    <= send_entry[53:48];
    ltx_handle_q <= send_entry[47:0];
  end

  assign ltx_valid = ltx_valid_q;
  assign ltx_flit  = {TYPE_REQUEST, ltx_epoch_q, ltx_tag_q, 68'd0, ltx_handle_q};

  // ==========================================================================
  // Receive framing and drop
  // ==========================================================================

  logic         rx_valid_q;
  logic [127:0] rx_flit_q;
  logic [2:0]   frame_count;
  logic         frame_drop;
  logic         at_header;
  logic         header_type_ok;
  logic         header_epoch_ok;
  logic         rx_accept;

  always_ff @(posedge lclk) begin
    if (!lclk_rst_n)
      rx_valid_q <= 1'b0;
    else
      rx_valid_q <= lrx_valid;
    rx_flit_q <= lrx_flit;
  end

  assign at_header       = (frame_count == 3'd0);
  assign header_type_ok  = (rx_flit_q[127:124] == TYPE_RESPONSE);
  assign header_epoch_ok = (rx_flit_q[123:122] == epoch);

  always_comb begin
    if (!rx_valid_q || lclk_half_reset)
      rx_accept = 1'b0;
    else if (at_header)
      rx_accept = header_type_ok && header_epoch_ok;
    else
      rx_accept = !frame_drop;
  end

  // A response that meets the lclk half in reset is dropped to its end,
  // even when the reset is over before its last flit.
  always_ff @(posedge lclk) begin
    if (!lclk_rst_n) begin
      frame_count <= 3'd0;
      frame_drop  <= 1'b0;
    end else if (rx_valid_q && at_header) begin
      if (header_type_ok) begin
        frame_count <= 3'd1;
        frame_drop  <= !header_epoch_ok || lclk_half_reset;
      end
    end else begin
      if (rx_valid_q)
        frame_count <= (frame_count == LAST_DATA) ? 3'd0 : frame_count + 3'd1;
      if (lclk_half_reset && !at_header)
        frame_drop <= 1'b1;
    end
  end

  // ==========================================================================
  // Response FIFO, lclk write side
  // ==========================================================================

  logic [6:0] rsp_write_bin;
  logic [6:0] rsp_write_next;

  assign rsp_write_next = rsp_write_bin + {6'd0, rx_accept};

  always_ff @(posedge lclk) begin
    if (crossing_reset_lclk) begin
      rsp_write_bin  <= 7'd0;
      rsp_write_gray <= 7'd0;
    end else begin
      rsp_write_bin  <= rsp_write_next;
      rsp_write_gray <= gray_of(rsp_write_next);
    end
  end

  // ==========================================================================
  // Receive credits
  // ==========================================================================

  logic [6:0] rsp_read_gray_lclk;
  logic [6:0] rsp_read_bin_lclk;
  logic [6:0] link_credits;
  logic [6:0] rsp_held;
  logic [7:0] credit_total;
  logic       credit_return;
  logic       lrx_credit_q;

  pac_sync #(.WIDTH(7)) u_rsp_read_sync (
    .clk      (lclk),
    .async_in (rsp_read_gray),
    .sync_out (rsp_read_gray_lclk)
  );

  always_ff @(posedge lclk) begin
    rsp_read_bin_lclk <= binary_of(rsp_read_gray_lclk);
  end

  // The link credit count is taken down when a flit leaves the input
  // register, so it also covers the flit held there.
  assign rsp_held      = lclk_half_reset ? 7'd0 : rsp_write_bin - rsp_read_bin_lclk;
  assign credit_total  = {1'b0, link_credits} + {1'b0, rsp_held};
  assign credit_return = credit_total < 8'(RSP_DEPTH);

  always_ff @(posedge lclk) begin
    if (!lclk_rst_n) begin
      link_credits <= 7'd0;
      lrx_credit_q <= 1'b0;
    end else begin
      link_credits <= link_credits + {6'd0, credit_return} - {6'd0, rx_valid_q};
      lrx_credit_q <= credit_return;
    end
  end

  assign lrx_credit = lrx_credit_q;

  // ==========================================================================
  // Response FIFO storage
  // ==========================================================================

  logic [6:0]  rsp_read_bin;
  logic [6:0]  rsp_read_next;
  logic        rsp_read;
  logic [63:0] rsp_data_lo;
  logic [63:0] rsp_data_hi;

  pac_rf_64x64 u_rsp_lo (
    .write_clk     (lclk),
    .write_enable  (rx_accept),
    .write_address (rsp_write_bin[5:0]),
    .write_data    (rx_flit_q[63:0]),
    .write_mask    ({64{1'b1}}),
    .read_clk      (cclk),
    .read_enable   (rsp_read),
    .read_address  (rsp_read_bin[5:0]),
    .read_data     (rsp_data_lo)
  );

  pac_rf_64x64 u_rsp_hi (
    .write_clk     (lclk),
    .write_enable  (rx_accept),
    .write_address (rsp_write_bin[5:0]),
    .write_data    (rx_flit_q[127:64]),
    .write_mask    ({64{1'b1}}),
    .read_clk      (cclk),
    .read_enable   (rsp_read),
    .read_address  (rsp_read_bin[5:0]),
    .read_data     (rsp_data_hi)
  );

  // ==========================================================================
  // Response FIFO, cclk read stage
  // ==========================================================================

  logic [6:0]   rsp_write_gray_cclk;
  logic         rsp_available;
  logic         read_data_valid;
  logic         rsp_valid_q;
  logic         rsp_take;
  logic         output_load;
  logic         rsp_clk;
  logic [127:0] rsp_flit_q;

  pac_sync #(.WIDTH(7)) u_rsp_write_sync (
    .clk      (cclk),
    .async_in (rsp_write_gray),
    .sync_out (rsp_write_gray_cclk)
  );

  // The register file holds its read data while its read port is idle, so
  // it serves as the first of two output stages.
  assign rsp_valid     = rsp_valid_q && !cclk_quiet;
  assign rsp_take      = rsp_valid && rsp_pop;
  assign rsp_available = (rsp_read_gray != rsp_write_gray_cclk);
  assign output_load   = !cclk_quiet && read_data_valid && (!rsp_valid_q || rsp_take);
  assign rsp_read      = !cclk_quiet && rsp_available && (!read_data_valid || output_load);
  assign rsp_read_next = rsp_read_bin + {6'd0, rsp_read};

  always_ff @(posedge cclk) begin
    if (cross_state == CLEARING) begin
      rsp_read_bin  <= 7'd0;
      rsp_read_gray <= 7'd0;
    end else begin
      rsp_read_bin  <= rsp_read_next;
      rsp_read_gray <= gray_of(rsp_read_next);
    end
  end

  always_ff @(posedge cclk) begin
    if (cclk_quiet) begin
      read_data_valid <= 1'b0;
      rsp_valid_q     <= 1'b0;
    end else begin
      read_data_valid <= rsp_read || (read_data_valid && !output_load);
      rsp_valid_q     <= output_load || (rsp_valid_q && !rsp_take);
    end
  end

  pac_clock_gate u_rsp_gate (
    .clk         (cclk),
    .enable      (output_load),
    .test_enable (scan_en),
    .gated_clk   (rsp_clk)
  );

  always_ff @(posedge rsp_clk) begin
    rsp_flit_q <= {rsp_data_hi, rsp_data_lo};
  end

  assign rsp_flit = rsp_flit_q;

endmodule
