// ============================================================================
// pac_ref_model.sv: behavioral reference model of berwick_pac
// ============================================================================

`timescale 1ns/1ps

module pac_ref_model (
  input  logic         cclk,
  input  logic         cclk_rst_n,
  input  logic         pclk,
  input  logic         pclk_rst_n,
  input  logic         tclk,
  input  logic         lclk,
  input  logic         lclk_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [25:0]  scan_in,
  output logic [25:0]  scan_out,

  input  logic         prim_valid,
  output logic         prim_ready,
  input  logic [47:0]  prim_handle0,
  input  logic [47:0]  prim_handle1,
  input  logic [47:0]  prim_handle2,
  input  logic [15:0]  prim_id,

  output logic         attr_valid,
  input  logic         attr_ready,
  output logic [511:0] attr_data,
  output logic [15:0]  attr_id,
  output logic [1:0]   attr_vertex,

  output logic         ltx_valid,
  output logic [127:0] ltx_flit,
  input  logic         ltx_credit,

  input  logic         lrx_valid,
  input  logic [127:0] lrx_flit,
  output logic         lrx_credit,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         exp_in_valid,
  input  logic [511:0] exp_in_data,
  output logic         exp_out_valid,
  output logic [511:0] exp_out_data
);

  localparam int ENTRIES    = 38;
  localparam int QUEUE_SIZE = 128;
  localparam int SWEEP      = 64;

  typedef enum logic [1:0] {FREE, UNREQUESTED, REQUESTED} entry_state_t;

  typedef struct {
    bit [5:0]  tag;
    bit [47:0] handle;
  } request_t;

  typedef struct {
    bit [5:0]   tag;
    bit [47:0]  handle;
    bit [511:0] line;
  } response_t;

  typedef struct {
    bit [47:0] handle [3];
    bit [15:0] id;
  } intake_t;

  assign scan_out = '0;

  // ==========================================================================
  // Crossings shared by the three clock sides
  // ==========================================================================

  request_t  request_fifo [$];
  response_t response_fifo [$];

  bit core_reset_state = 1;
  bit core_half_reset_state = 1;
  bit core_busy_state = 1;
  bit link_reset_state = 1;
  bit [5:0] config_limit = 6'd38;

  // ==========================================================================
  // cclk side
  // ==========================================================================

  bit core_sync1, core_sync2;
  bit link_seen1, link_seen2;
  int sweep_count;

  intake_t intake [$];
  int      intake_vertex;

  bit [15:0]  queue_id     [QUEUE_SIZE];
  bit [1:0]   queue_state  [QUEUE_SIZE][3];
  bit [5:0]   queue_tag    [QUEUE_SIZE][3];
  bit [511:0] queue_line   [QUEUE_SIZE][3];
  int         queue_head, queue_tail, queue_count, queue_current;
  int         out_vertex;

  entry_state_t entry_state  [ENTRIES];
  bit [47:0]    entry_handle [ENTRIES];

  bit         cache_valid [256][4];
  bit [47:0]  cache_handle [256][4];
  bit [511:0] cache_line [256][4];
  int         cache_age [256][4];
  int         age_clock;

  int unsigned hit_count, miss_count, merge_count, drop_count;

  bit         out_valid;
  bit [511:0] out_data;
  bit [15:0]  out_id;
  bit [1:0]   out_vtx;
  bit         ready_q;
  bit         stage_valid;
  bit [511:0] stage_data;
  bit         export_valid;
  bit [511:0] export_data;

  function automatic bit [7:0] fold(bit [47:0] handle);
    return handle[47:40] ^ handle[39:32] ^ handle[31:24] ^ handle[23:16] ^ handle[15:8] ^ handle[7:0];
  endfunction

  function automatic int find_entry(bit [47:0] handle);
    for (int e = 0; e < ENTRIES; e++)
      if (entry_state[e] != FREE && entry_handle[e] == handle)
        return e;
    return -1;
  endfunction

  function automatic int find_way(bit [47:0] handle);
    bit [7:0] set;
    set = fold(handle);
    for (int w = 0; w < 4; w++)
      if (cache_valid[set][w] && cache_handle[set][w] == handle)
        return w;
    return -1;
  endfunction

  function automatic int live_entries();
    int live;
    live = 0;
    for (int e = 0; e < ENTRIES; e++)
      if (entry_state[e] != FREE)
        live++;
    return live;
  endfunction

  function automatic int limit_now();
    return (config_limit == 0 || config_limit > ENTRIES) ? ENTRIES : int'(config_limit);
  endfunction

  task automatic clear_core();
    intake.delete();
    intake_vertex = 0;
    queue_head = 0;
    queue_tail = 0;
    queue_count = 0;
    queue_current = 0;
    out_vertex = 0;
    for (int e = 0; e < ENTRIES; e++)
      entry_state[e] = FREE;
    for (int s = 0; s < 256; s++)
      for (int w = 0; w < 4; w++) begin
        cache_valid[s][w] = 0;
        cache_age[s][w] = 0;
      end
    age_clock = 0;
    hit_count = 0;
    miss_count = 0;
    merge_count = 0;
    drop_count = 0;
    out_valid = 0;
  endtask

  task automatic fill_line(bit [5:0] tag, bit [47:0] handle, bit [511:0] line);
    bit [7:0] set;
    int victim;
    set = fold(handle);
    victim = -1;
    for (int w = 0; w < 4; w++)
      if (victim < 0 && !cache_valid[set][w])
        victim = w;
    if (victim < 0) begin
      victim = 0;
      for (int w = 1; w < 4; w++)
        if (cache_age[set][w] < cache_age[set][victim])
          victim = w;
    end
    cache_valid[set][victim] = 1;
    cache_handle[set][victim] = handle;
    cache_line[set][victim] = line;
    cache_age[set][victim] = ++age_clock;
    for (int q = 0; q < QUEUE_SIZE; q++)
      for (int v = 0; v < 3; v++)
        if (queue_state[q][v] == 2'd1 && queue_tag[q][v] == tag) begin
          queue_state[q][v] = 2'd2;
          queue_line[q][v] = line;
        end
    entry_state[tag] = FREE;
  endtask

  always @(posedge cclk) begin
    bit core_reset;
    bit link_seen;
    bit half_reset;

    core_reset = !core_sync2;
    core_sync2 = core_sync1;
    core_sync1 = cclk_rst_n;
    link_seen = link_seen2;
    link_seen2 = link_seen1;
    link_seen1 = link_reset_state;
    half_reset = core_reset || link_seen;
    core_reset_state = core_reset;
    core_half_reset_state = half_reset;

    if (core_reset) begin
      clear_core();
      request_fifo.delete();
      response_fifo.delete();
      sweep_count = SWEEP;
      ready_q = 0;
      core_busy_state = 1;
    end else begin
      // Output register
      if (out_valid && attr_ready)
        out_valid = 0;
      if (!out_valid && queue_count > 0 && queue_state[queue_head][out_vertex] == 2'd2) begin
        out_valid = 1;
        out_data = queue_line[queue_head][out_vertex];
        out_id = queue_id[queue_head];
        out_vtx = 2'(out_vertex);
        queue_state[queue_head][out_vertex] = 2'd0;
        out_vertex++;
        if (out_vertex == 3) begin
          out_vertex = 0;
          queue_head = (queue_head + 1) % QUEUE_SIZE;
          queue_count--;
        end
      end

      // Link reset seen: requested entries go back to unrequested
      if (half_reset) begin
        request_fifo.delete();
        response_fifo.delete();
        for (int e = 0; e < ENTRIES; e++)
          if (entry_state[e] == REQUESTED)
            entry_state[e] = UNREQUESTED;
      end

      // Response collector
      if (!half_reset && response_fifo.size() > 0) begin
        response_t response;
        response = response_fifo.pop_front();
        if (response.tag < ENTRIES && entry_state[response.tag] == REQUESTED &&
            entry_handle[response.tag] == response.handle)
          fill_line(response.tag, response.handle, response.line);
        else
          drop_count++;
      end

      // Lookup, one vertex a cycle
      if (sweep_count == 0 && intake.size() > 0) begin
        bit [47:0] handle;
        bit        hold;
        int        entry;
        int        way;
        handle = intake[0].handle[intake_vertex];
        hold = (intake_vertex == 0 && queue_count == QUEUE_SIZE);
        if (!hold) begin
          entry = find_entry(handle);
          way = find_way(handle);
          if (entry < 0 && way < 0) begin
            if (live_entries() < limit_now()) begin
              for (int e = 0; e < ENTRIES; e++)
                if (entry < 0 && entry_state[e] == FREE)
                  entry = e;
              entry_state[entry] = UNREQUESTED;
              entry_handle[entry] = handle;
              miss_count++;
            end else
              hold = 1;
          end else if (entry >= 0)
            merge_count++;
          else
            hit_count++;
        end
        if (!hold) begin
          if (intake_vertex == 0) begin
            queue_current = queue_tail;
            queue_id[queue_tail] = intake[0].id;
            queue_tail = (queue_tail + 1) % QUEUE_SIZE;
            queue_count++;
          end
          if (entry >= 0) begin
            queue_state[queue_current][intake_vertex] = 2'd1;
            queue_tag[queue_current][intake_vertex] = 6'(entry);
          end else begin
            bit [7:0] set;
            set = fold(handle);
            queue_state[queue_current][intake_vertex] = 2'd2;
            queue_line[queue_current][intake_vertex] = cache_line[set][way];
            cache_age[set][way] = ++age_clock;
          end
          intake_vertex++;
          if (intake_vertex == 3) begin
            intake_vertex = 0;
            void'(intake.pop_front());
          end
        end
      end

      // Request issue, lowest unrequested entry first
      if (!half_reset && request_fifo.size() < 4) begin
        int entry;
        entry = -1;
        for (int e = 0; e < ENTRIES; e++)
          if (entry < 0 && entry_state[e] == UNREQUESTED)
            entry = e;
        if (entry >= 0) begin
          request_t request;
          request.tag = 6'(entry);
          request.handle = entry_handle[entry];
          request_fifo.push_back(request);
          entry_state[entry] = REQUESTED;
        end
      end

      // Intake
      if (prim_valid && ready_q) begin
        intake_t prim;
        prim.handle[0] = prim_handle0;
        prim.handle[1] = prim_handle1;
        prim.handle[2] = prim_handle2;
        prim.id = prim_id;
        intake.push_back(prim);
      end
      if (sweep_count > 0)
        sweep_count--;
      ready_q = (sweep_count == 0) && (intake.size() < 2);
      core_busy_state = (sweep_count > 0);
    end

    // Export stages, masked by the reset only at the output
    export_valid = stage_valid;
    if (stage_valid)
      export_data = stage_data;
    stage_valid = exp_in_valid;
    if (exp_in_valid)
      stage_data = exp_in_data;

    prim_ready <= ready_q;
    attr_valid <= out_valid;
    attr_data <= out_data;
    attr_id <= out_id;
    attr_vertex <= out_vtx;
    exp_out_valid <= export_valid && core_sync2;
    exp_out_data <= export_data;
  end

  // ==========================================================================
  // lclk side
  // ==========================================================================

  bit link_sync1, link_sync2;
  bit core_seen1, core_seen2, core_seen_last;
  bit half_seen1, half_seen2;
  bit [1:0] epoch;
  int tx_credits;
  bit credit_early;
  bit credit_late;
  int link_credits;
  bit rx_valid_q;
  bit [127:0] rx_flit_q;
  bit rx_in_response;
  bit rx_keep;
  int rx_count;
  response_t rx_response;

  always @(posedge lclk) begin
    bit link_reset;
    bit core_seen;
    bit half_seen;
    bit lclk_half_reset;
    int held;
    bit credit_in;

    link_reset = !link_sync2;
    link_sync2 = link_sync1;
    link_sync1 = lclk_rst_n;
    core_seen = core_seen2;
    core_seen2 = core_seen1;
    core_seen1 = core_reset_state;
    half_seen = half_seen2;
    half_seen2 = half_seen1;
    half_seen1 = core_half_reset_state;
    lclk_half_reset = link_reset || half_seen;
    link_reset_state = link_reset;

    // Grants pass two stages without reset
    credit_in = credit_late;
    credit_late = credit_early;
    credit_early = ltx_credit;

    if (link_reset) begin
      epoch = 0;
      tx_credits = 0;
      link_credits = 0;
      rx_valid_q = 0;
      rx_in_response = 0;
      rx_keep = 0;
      rx_count = 0;
      core_seen_last = 0;
      ltx_valid <= 0;
      lrx_credit <= 0;
    end else begin
      if (core_seen && !core_seen_last)
        epoch = epoch + 2'd1;
      core_seen_last = core_seen;

      // Transmit
      tx_credits += credit_in;
      if (!lclk_half_reset && tx_credits > 0 && request_fifo.size() > 0) begin
        request_t request;
        request = request_fifo.pop_front();
        tx_credits--;
        ltx_valid <= 1;
        ltx_flit <= {4'h1, epoch, request.tag, 68'd0, request.handle};
      end else
        ltx_valid <= 0;

      // Receive framing
      if (rx_valid_q) begin
        if (!rx_in_response) begin
          if (rx_flit_q[127:124] == 4'h2) begin
            rx_in_response = 1;
            rx_count = 0;
            rx_keep = !lclk_half_reset && rx_flit_q[123:122] == epoch;
            rx_response.tag = rx_flit_q[121:116];
            rx_response.handle = rx_flit_q[47:0];
          end
        end else begin
          if (lclk_half_reset)
            rx_keep = 0;
          rx_response.line[128*rx_count +: 128] = rx_flit_q;
          rx_count++;
          if (rx_count == 4) begin
            rx_in_response = 0;
            if (rx_keep)
              response_fifo.push_back(rx_response);
            rx_keep = 0;
          end
        end
      end
      if (lclk_half_reset) begin
        response_fifo.delete();
        rx_keep = 0;
      end
      rx_valid_q = lrx_valid;
      rx_flit_q = lrx_flit;
      if (lrx_valid)
        link_credits--;

      // Credit return
      held = int'(rx_valid_q) + 5 * response_fifo.size() + (rx_keep ? rx_count + 1 : 0);
      if (link_credits + held < 64) begin
        link_credits++;
        lrx_credit <= 1;
      end else
        lrx_credit <= 0;
    end
  end

  // ==========================================================================
  // pclk side
  // ==========================================================================

  bit apb_sync1, apb_sync2;
  bit busy_seen1, busy_seen2;
  bit link_status1, link_status2;
  int apb_wait;
  bit apb_ready_q;

  always @(posedge pclk) begin
    bit apb_reset;
    bit [9:0] word;

    apb_reset = !apb_sync2;
    apb_sync2 = apb_sync1;
    apb_sync1 = pclk_rst_n;
    busy_seen2 = busy_seen1;
    busy_seen1 = core_reset_state || core_busy_state;
    link_status2 = link_status1;
    link_status1 = link_reset_state;

    if (apb_reset) begin
      config_limit = 6'd38;
      apb_wait = 0;
      apb_ready_q = 0;
      apb_pready <= 0;
      apb_pslverr <= 0;
      apb_prdata <= 0;
    end else if (apb_ready_q) begin
      apb_ready_q = 0;
      apb_pready <= 0;
      apb_pslverr <= 0;
    end else if (apb_psel && apb_penable) begin
      word = apb_paddr[11:2];
      if (word >= 10'h4 && word <= 10'h7 && !apb_pwrite && apb_wait < 2)
        apb_wait++;
      else begin
        bit [31:0] data;
        bit        error;
        data = 0;
        error = 0;
        case (word)
          10'h0: data = 32'h5041_4301;
          10'h1: begin
            if (apb_pwrite)
              config_limit = apb_pwdata[5:0];
            data = {26'd0, config_limit};
          end
          10'h2: data = {30'd0, link_status2, busy_seen2};
          10'h4, 10'h5, 10'h6, 10'h7: begin
            if (!apb_pwrite) begin
              if (busy_seen2 || core_reset_state || core_busy_state)
                error = 1;
              else
                case (word)
                  10'h4: data = hit_count;
                  10'h5: data = miss_count;
                  10'h6: data = merge_count;
                  default: data = drop_count;
                endcase
            end
          end
          default: error = 1;
        endcase
        if (error)
          data = 0;
        apb_wait = 0;
        apb_ready_q = 1;
        apb_pready <= 1;
        apb_prdata <= data;
        apb_pslverr <= error;
      end
    end
  end

endmodule
