// ============================================================================
// pac_intake.sv: intake buffer, handle sequencer, lookup stages 2 and 3
// ============================================================================

module pac_intake (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Primitive port
  input  logic        prim_valid,
  output logic        prim_ready,
  input  logic [47:0] prim_handle0,
  input  logic [47:0] prim_handle1,
  input  logic [47:0] prim_handle2,
  input  logic [15:0] prim_id,

  // Issue control
  input  logic        sweep_active,
  input  logic        issue_block,
  input  logic [3:0]  tag_write_busy,

  // Tag read, stage 2
  output logic [3:0]  tag_read,
  output logic [5:0]  tag_read_set,

  // Lookup in stage 3
  output logic        lookup_valid,
  output logic [47:0] lookup_handle,
  output logic [7:0]  lookup_index,
  output logic [1:0]  lookup_vertex,
  output logic [15:0] lookup_id,

  // Queue write from stage 4
  input  logic        queue_write,
  input  logic [6:0]  queue_write_entry,
  input  logic [1:0]  queue_write_vertex,
  input  logic [15:0] queue_write_reference,
  input  logic [15:0] queue_write_id,

  // Queue read from the assembler
  input  logic        queue_read,
  input  logic [6:0]  queue_read_entry,
  output logic [63:0] queue_read_data
);

  function automatic logic [7:0] fold(input logic [47:0] handle);
    return handle[7:0] ^ handle[15:8] ^ handle[23:16] ^ handle[31:24] ^ handle[39:32] ^ handle[47:40];
  endfunction

  // --------------------------------------------------------------------------
  // Intake buffer
  // --------------------------------------------------------------------------

  logic         accept;
  logic [1:0]   slot_valid;
  logic [1:0]   slot_valid_next;
  logic         write_slot;
  logic         read_slot;
  logic [1:0]   vertex_count;
  logic [1:0]   slot_clk;
  logic [1:0][159:0] slot_data;

  assign accept = prim_valid & prim_ready;

  for (genvar slot = 0; slot < 2; slot++) begin : gen_slot
    logic [159:0] data;

    pac_clock_gate u_gate (
      .clk         (clk),
      .enable      (accept && write_slot == 1'(slot)),
      .test_enable (scan_en),
      .gated_clk   (slot_clk[slot])
    );

    always_ff @(posedge slot_clk[slot]) begin
      data <= {prim_id, prim_handle2, prim_handle1, prim_handle0};
    end

    assign slot_data[slot] = data;
  end

  // --------------------------------------------------------------------------
  // Stage 2: handle select and issue
  // --------------------------------------------------------------------------

  logic         replay_valid;
  logic [47:0]  replay_handle;
  logic [7:0]   replay_index;
  logic [1:0]   replay_vertex;
  logic [15:0]  replay_id;

  logic [159:0] intake_data;
  logic         intake_valid;
  logic [47:0]  intake_handle;

  logic         candidate_valid;
  logic [47:0]  candidate_handle;
  logic [7:0]   candidate_index;
  logic [1:0]   candidate_vertex;
  logic [15:0]  candidate_id;
  logic         issue;
  logic         issue_intake;
  logic         slot_release;

  assign intake_data  = slot_data[read_slot];
  assign intake_valid = slot_valid[read_slot];

  always_comb begin
    case (vertex_count)
      2'd0:    intake_handle = intake_data[47:0];
      2'd1:    intake_handle = intake_data[95:48];
      default: intake_handle = intake_data[143:96];
    endcase
  end

  // Replay goes first to keep lookups in order
  assign candidate_valid  = replay_valid | intake_valid;
  assign candidate_handle = replay_valid ? replay_handle : intake_handle;
  assign candidate_index  = replay_valid ? replay_index  : fold(intake_handle);
  assign candidate_vertex = replay_valid ? replay_vertex : vertex_count;
  assign candidate_id     = replay_valid ? replay_id     : intake_data[159:144];

  assign issue = candidate_valid && !issue_block && !sweep_active &&
                 !tag_write_busy[candidate_index[1:0]];
  assign issue_intake = issue && !replay_valid;
  assign slot_release = issue_intake && vertex_count == 2'd2;

  for (genvar bank = 0; bank < 4; bank++) begin : gen_tag_read
    assign tag_read[bank] = issue && candidate_index[1:0] == bank[1:0];
  end

  assign tag_read_set = candidate_index[7:2];

  // Buffer pointers and ready
  always_comb begin
    slot_valid_next = slot_valid;
    if (slot_release)
      slot_valid_next[read_slot] = 1'b0;
    if (accept)
      slot_valid_next[write_slot] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid   <= 2'b00;
      write_slot   <= 1'b0;
      read_slot    <= 1'b0;
      vertex_count <= 2'd0;
      prim_ready   <= 1'b0;
    end else begin
      slot_valid <= slot_valid_next;
      prim_ready <= !sweep_active && !(&slot_valid_next);
      if (accept)
        write_slot <= !write_slot;
      if (slot_release) begin
        read_slot    <= !read_slot;
        vertex_count <= 2'd0;
      end else if (issue_intake) begin
        vertex_count <= vertex_count + 2'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stage 3 register and replay register
  // --------------------------------------------------------------------------

  // A stage-3 lookup behind a blocking lookup in stage 4 is parked in the
  // replay register, because the tag RAM output is not kept for it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
      replay_valid <= 1'b0;
    end else begin
      lookup_valid <= issue;
      replay_valid <= (lookup_valid && issue_block) || (replay_valid && !issue);
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      lookup_handle <= candidate_handle;
      lookup_index  <= candidate_index;
      lookup_vertex <= candidate_vertex;
      lookup_id     <= candidate_id;
    end
    if (lookup_valid) begin
      replay_handle <= lookup_handle;
      replay_index  <= lookup_index;
      replay_vertex <= lookup_vertex;
      replay_id     <= lookup_id;
    end
  end

  // --------------------------------------------------------------------------
  // Primitive queue
  // --------------------------------------------------------------------------

  logic [63:0] queue_write_data;
  logic [63:0] queue_write_mask;

  assign queue_write_data = {queue_write_reference, queue_write_reference,
                             queue_write_reference, queue_write_id};
  assign queue_write_mask = {{16{queue_write_vertex == 2'd2}},
                             {16{queue_write_vertex == 2'd1}},
                             {16{queue_write_vertex == 2'd0}},
                             {16{queue_write_vertex == 2'd0}}};

  pac_rf_128x64 u_queue (
    .write_clk     (clk),
    .write_enable  (queue_write),
    .write_address (queue_write_entry),
    .write_data    (queue_write_data),
    .write_mask    (queue_write_mask),
    .read_clk      (clk),
    .read_enable   (queue_read),
    .read_address  (queue_read_entry),
    .read_data     (queue_read_data)
  );

endmodule
