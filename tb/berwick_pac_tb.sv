// ============================================================================
// berwick_pac_tb.sv: self-checking top-level testbench of berwick_pac
// ============================================================================

`timescale 1ns/1ps

module berwick_pac_tb;

  import pac_tb_pkg::*;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  logic cclk = 0;
  logic lclk = 0;
  logic pclk = 0;
  logic tclk = 0;
  bit   running = 1;
  real  cclk_period = 0.943;

  initial begin
    real high;
    real low;
    if (!$value$plusargs("period_ns=%f", cclk_period))
      cclk_period = 0.943;
    high = $floor(cclk_period * 500.0 + 0.5) / 1000.0;
    low = cclk_period - high;
    while (running) begin
      #(low) cclk = 1;
      #(high) cclk = 0;
    end
  end

  initial begin
    #0.25;
    while (running) begin
      lclk = 1;
      #0.5 lclk = 0;
      #0.5;
    end
  end

  initial begin
    #1.3;
    while (running) begin
      pclk = 1;
      #5 pclk = 0;
      #5;
    end
  end

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic         cclk_rst_n = 0;
  logic         pclk_rst_n = 0;
  logic         lclk_rst_n;
  logic [25:0]  scan_out;

  logic         prim_valid = 0;
  logic         prim_ready;
  logic [47:0]  prim_handle0 = '0;
  logic [47:0]  prim_handle1 = '0;
  logic [47:0]  prim_handle2 = '0;
  logic [15:0]  prim_id = '0;

  logic         attr_valid;
  logic         attr_ready = 0;
  logic [511:0] attr_data;
  logic [15:0]  attr_id;
  logic [1:0]   attr_vertex;

  logic         ltx_valid;
  logic [127:0] ltx_flit;
  logic         ltx_credit;
  logic         lrx_valid;
  logic [127:0] lrx_flit;
  logic         lrx_credit;

  logic         apb_psel = 0;
  logic         apb_penable = 0;
  logic         apb_pwrite = 0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  logic         exp_in_valid = 0;
  logic [511:0] exp_in_data = '0;
  logic         exp_out_valid;
  logic [511:0] exp_out_data;

  berwick_pac dut (
    .cclk          (cclk),
    .cclk_rst_n    (cclk_rst_n),
    .pclk          (pclk),
    .pclk_rst_n    (pclk_rst_n),
    .tclk          (tclk),
    .lclk          (lclk),
    .lclk_rst_n    (lclk_rst_n),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (26'd0),
    .scan_out      (scan_out),
    .prim_valid    (prim_valid),
    .prim_ready    (prim_ready),
    .prim_handle0  (prim_handle0),
    .prim_handle1  (prim_handle1),
    .prim_handle2  (prim_handle2),
    .prim_id       (prim_id),
    .attr_valid    (attr_valid),
    .attr_ready    (attr_ready),
    .attr_data     (attr_data),
    .attr_id       (attr_id),
    .attr_vertex   (attr_vertex),
    .ltx_valid     (ltx_valid),
    .ltx_flit      (ltx_flit),
    .ltx_credit    (ltx_credit),
    .lrx_valid     (lrx_valid),
    .lrx_flit      (lrx_flit),
    .lrx_credit    (lrx_credit),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .exp_in_valid  (exp_in_valid),
    .exp_in_data   (exp_in_data),
    .exp_out_valid (exp_out_valid),
    .exp_out_data  (exp_out_data)
  );

  pac_link_model u_link (
    .lclk       (lclk),
    .cclk_rst_n (cclk_rst_n),
    .lclk_rst_n (lclk_rst_n),
    .ltx_valid  (ltx_valid),
    .ltx_flit   (ltx_flit),
    .ltx_credit (ltx_credit),
    .lrx_valid  (lrx_valid),
    .lrx_flit   (lrx_flit),
    .lrx_credit (lrx_credit)
  );

  pac_scoreboard u_score (
    .cclk          (cclk),
    .cclk_rst_n    (cclk_rst_n),
    .prim_valid    (prim_valid),
    .prim_ready    (prim_ready),
    .prim_handle0  (prim_handle0),
    .prim_handle1  (prim_handle1),
    .prim_handle2  (prim_handle2),
    .prim_id       (prim_id),
    .attr_valid    (attr_valid),
    .attr_ready    (attr_ready),
    .attr_data     (attr_data),
    .attr_id       (attr_id),
    .attr_vertex   (attr_vertex),
    .exp_in_valid  (exp_in_valid),
    .exp_in_data   (exp_in_data),
    .exp_out_valid (exp_out_valid),
    .exp_out_data  (exp_out_data)
  );

  // ==========================================================================
  // Run options
  // ==========================================================================

  string       test_name = "workload";
  int unsigned seed = 1;
  bit [63:0]   test_rng = 64'h0;
  bit [63:0]   drive_rng = 64'h0;
  real         watchdog_ns = 400000.0;

  // The behavioral model fills at once and keeps line copies in its queue,
  // so it has no pin hold and no fill waiting behind bank reads.
  bit          behavioral = 0;
  int          quiet_timeout = 100000;

  // ==========================================================================
  // Primitive source
  // ==========================================================================

  prim_t     prim_queue [$];
  bit        offering = 0;
  int        prim_gap_pct = 0;
  bit [15:0] next_id = 16'h0100;

  always @(posedge cclk) begin
    if (prim_valid && prim_ready)
      offering = 0;
    if (!offering && prim_queue.size() > 0 && pick(drive_rng, 100) >= prim_gap_pct) begin
      prim_t prim;
      prim = prim_queue.pop_front();
      offering = 1;
      prim_valid <= 1;
      prim_handle0 <= prim.handle[0];
      prim_handle1 <= prim.handle[1];
      prim_handle2 <= prim.handle[2];
      prim_id <= prim.id;
    end else if (!offering) begin
      prim_valid <= 0;
      prim_handle0 <= 48'(next_random(drive_rng));
      prim_handle1 <= 48'(next_random(drive_rng));
      prim_handle2 <= 48'(next_random(drive_rng));
      prim_id <= 16'(next_random(drive_rng));
    end
  end

  // ==========================================================================
  // Attribute sink
  // ==========================================================================

  int        ready_mode = 0;
  int        ready_pct = 100;
  int        stall_permille = 0;
  int        stall_max = 100;
  int        stall_left = 0;
  bit [63:0] ready_rng = 64'h0;

  always @(posedge cclk) begin
    bit ready;
    case (ready_mode)
      0: ready = 1;
      1: ready = pick(ready_rng, 100) < ready_pct;
      2: begin
        ready = 1;
        if (stall_left > 0) begin
          stall_left--;
          ready = 0;
        end else if (pick(ready_rng, 1000) < stall_permille) begin
          stall_left = 1 + int'(pick(ready_rng, stall_max));
          ready = 0;
        end else
          ready = pick(ready_rng, 100) < ready_pct;
      end
      default: ready = 0;
    endcase
    attr_ready <= ready;
  end

  // ==========================================================================
  // Export bus source
  // ==========================================================================

  int        export_pct = 30;
  bit [63:0] export_rng = 64'h0;

  always @(posedge cclk) begin
    exp_in_valid <= pick(export_rng, 100) < export_pct;
    exp_in_data <= {exp_in_data[447:0], next_random(export_rng)};
  end

  // ==========================================================================
  // cclk reset
  // ==========================================================================

  int ccount = 0;
  int creset_request = 0;
  int creset_left = 24;
  int creset_release = 0;
  int creset_count = 0;
  bit creset_midcycle = 0;

  always @(posedge cclk) begin
    ccount++;
    if (creset_left > 0) begin
      creset_left--;
      if (creset_left == 0) begin
        if (creset_midcycle)
          cclk_rst_n <= #(cclk_period / 2.0) 1'b1;
        else
          cclk_rst_n <= 1;
        creset_release = ccount + 1;
      end
    end else if (creset_request > 0) begin
      creset_left = creset_request;
      creset_request = 0;
      creset_count++;
      if (creset_midcycle)
        cclk_rst_n <= #(cclk_period / 2.0) 1'b0;
      else
        cclk_rst_n <= 0;
    end
  end

  // Port history for the APB status checks
  real core_low_at [$];
  real core_high_at [$];
  real link_low_at [$];
  real link_high_at [$];

  always @(negedge cclk_rst_n)
    if ($realtime > 0.0)
      core_low_at.push_back($realtime);
  always @(posedge cclk_rst_n)
    core_high_at.push_back($realtime);
  always @(negedge lclk_rst_n)
    if ($realtime > 0.0)
      link_low_at.push_back($realtime);
  always @(posedge lclk_rst_n)
    link_high_at.push_back($realtime);

  // 1 when the domain was busy over all of [from, to], 0 when it was idle
  // over all of it, -1 otherwise. Busy covers the reset and, for cclk, the
  // tag sweep after it.
  function automatic int domain_state(bit core, real from, real to);
    real sure_lead;
    real sure_tail;
    real maybe_tail;
    int  count;
    bit  touched;
    sure_lead = core ? 4.0 * cclk_period : 4.0;
    sure_tail = core ? 60.0 * cclk_period : 1.5;
    maybe_tail = core ? 72.0 * cclk_period : 4.0;
    count = core ? core_low_at.size() : link_low_at.size();
    touched = 0;
    for (int i = 0; i < count; i++) begin
      real start;
      real stop;
      start = core ? core_low_at[i] : link_low_at[i];
      if (core)
        stop = (i < core_high_at.size()) ? core_high_at[i] : 1.0e12;
      else
        stop = (i < link_high_at.size()) ? link_high_at[i] : 1.0e12;
      if (from >= start + sure_lead && to <= stop + sure_tail)
        return 1;
      if (to >= start && from <= stop + maybe_tail)
        touched = 1;
    end
    return touched ? -1 : 0;
  endfunction

  // ==========================================================================
  // APB master and register checks
  // ==========================================================================

  typedef enum int {APB_IDLE, APB_SETUP, APB_ACCESS} apb_phase_t;

  apb_phase_t  apb_phase = APB_IDLE;
  bit          apb_start = 0;
  bit          apb_write_request = 0;
  bit [11:0]   apb_addr_request = '0;
  bit [31:0]   apb_data_request = '0;
  int unsigned apb_done = 0;
  bit [31:0]   apb_result = '0;
  bit          apb_error = 0;
  bit          apb_aborted = 0;
  real         apb_setup_time = 0.0;
  int          apb_access_at = 0;
  int unsigned apb_checked = 0;

  int          pcount = 0;
  int          preset_request = 0;
  int          preset_left = 6;
  int          preset_at = 0;
  int          prelease_at = 0;
  bit          plow_last = 0;
  int unsigned preset_count = 0;

  bit [5:0]    config_shadow = 6'(MISS_ENTRIES);
  int unsigned limit_now = MISS_ENTRIES;

  // Snapshots for counter reads
  int unsigned snap_requests = 0;
  int unsigned snap_cgen = 0;

  function automatic int unsigned limit_of(bit [5:0] value);
    return (value == 0 || value > MISS_ENTRIES) ? MISS_ENTRIES : int'(value);
  endfunction

  function automatic void check_transfer(bit write, bit [11:0] addr, bit [31:0] wdata,
                                         bit [31:0] data, bit error, real from, real to);
    bit [9:0] word;
    string    name;
    int       state;
    word = addr[11:2];
    name = $sformatf("%s %03h", write ? "write" : "read", addr);
    apb_checked++;
    case (word)
      10'h0, 10'h1, 10'h2: begin
        if (error)
          fail("apb", $sformatf("%s: pslverr on a mapped register", name));
        else if (word == 10'h0 && !write && data != ID_VALUE)
          fail("apb", $sformatf("%s: ID %h, expected %h", name, data, ID_VALUE));
        else if (word == 10'h1 && !write && data != {26'd0, config_shadow})
          fail("apb", $sformatf("%s: CONFIG %h, expected %h", name, data, {26'd0, config_shadow}));
        else if (word == 10'h2 && !write) begin
          int core_state;
          int link_state;
          core_state = domain_state(1, from - 42.0, to);
          link_state = domain_state(0, from - 42.0, to);
          if (data[31:2] != 0)
            fail("apb", $sformatf("%s: STATUS reserved bits %h", name, data));
          if (core_state >= 0 && data[0] != core_state[0])
            fail("apb", $sformatf("%s: STATUS core_reset %0d, expected %0d", name, data[0], core_state));
          if (link_state >= 0 && data[1] != link_state[0])
            fail("apb", $sformatf("%s: STATUS link_reset %0d, expected %0d", name, data[1], link_state));
        end
        if (word == 10'h1 && write && !error) begin
          config_shadow = wdata[5:0];
          limit_now = limit_of(wdata[5:0]);
          if (limit_now > limit_bound)
            limit_bound = limit_now;
        end
      end
      10'h4, 10'h5, 10'h6, 10'h7: begin
        if (write) begin
          if (error)
            fail("apb", $sformatf("%s: pslverr on a write to a read-only register", name));
        end else begin
          state = domain_state(1, from - 42.0, to);
          if (error && data != 0)
            fail("apb", $sformatf("%s: error response reads %h, expected 0", name, data));
          if (state == 1 && !error)
            fail("apb", $sformatf("%s: counter read in cclk reset completed without error", name));
          if (state == 0 && domain_state(1, from - 50.0, to + 5.0) == 0) begin
            if (error)
              fail("apb", $sformatf("%s: pslverr on a counter read out of reset", name));
            else if (snap_cgen == cgen) begin
              if (data > 3 * u_score.prims_cgen)
                fail("apb", $sformatf("%s: count %0d above %0d lookups", name, data, 3 * u_score.prims_cgen));
              if (word == 10'h5 && !u_link.link_reset_in_cgen && data < snap_requests)
                fail("apb", $sformatf("%s: MISS_COUNT %0d below %0d requests sent", name, data, snap_requests));
              if (word == 10'h7 && data > u_link.drop_delivered)
                fail("apb", $sformatf("%s: DROP_COUNT %0d above %0d responses injected", name, data, u_link.drop_delivered));
            end
          end
        end
      end
      default: begin
        if (!error)
          fail("apb", $sformatf("%s: unmapped address completed without pslverr", name));
        if (!write && data != 0)
          fail("apb", $sformatf("%s: unmapped address reads %h", name, data));
      end
    endcase
  endfunction

  always @(posedge pclk) begin
    bit plow;
    bit plag;
    bit pheld;
    bit counter;

    pcount++;
    plow = !pclk_rst_n;
    if (plow && !plow_last)
      preset_at = pcount;
    if (!plow && plow_last)
      prelease_at = pcount;
    plow_last = plow;
    plag = plow && pcount <= preset_at + 3;
    pheld = !plag && (plow || pcount <= prelease_at + 2);
    if (pheld && apb_pready && pcount > 5)
      fail("apb", $sformatf("apb_pready high in pclk reset (pclk cycle %0d)", pcount));
    if (apb_pslverr && !apb_pready && pcount > 5)
      fail("apb", $sformatf("apb_pslverr high without apb_pready (pclk cycle %0d)", pcount));

    counter = apb_addr_request[11:2] >= 10'h4 && apb_addr_request[11:2] <= 10'h7;
    case (apb_phase)
      APB_ACCESS: begin
        if (!pheld && apb_pready) begin
          apb_result = apb_prdata;
          apb_error = apb_pslverr;
          apb_aborted = 0;
          check_transfer(apb_write_request, apb_addr_request, apb_data_request,
                         apb_prdata, apb_pslverr, apb_setup_time, $realtime);
          apb_psel <= 0;
          apb_penable <= 0;
          apb_phase = APB_IDLE;
          apb_done++;
        end else if (!plow && pcount > apb_access_at + (counter ? 10 : 16)) begin
          fail("apb", $sformatf("transfer to %03h not complete %0d pclk cycles after its access phase",
                                apb_addr_request, pcount - apb_access_at));
          apb_psel <= 0;
          apb_penable <= 0;
          apb_phase = APB_IDLE;
          apb_aborted = 1;
          apb_done++;
        end
      end
      APB_SETUP: begin
        apb_penable <= 1;
        apb_phase = APB_ACCESS;
        apb_access_at = pcount + 1;
      end
      default: begin
        if (apb_start && !plow && pcount > prelease_at + 2 && preset_left == 0 && preset_request == 0) begin
          apb_start = 0;
          apb_psel <= 1;
          apb_penable <= 0;
          apb_pwrite <= apb_write_request;
          apb_paddr <= apb_addr_request;
          apb_pwdata <= apb_data_request;
          apb_phase = APB_SETUP;
          apb_setup_time = $realtime + 10.0;
          snap_requests = u_link.requests_current;
          snap_cgen = cgen;
        end
      end
    endcase

    // pclk reset; a transfer caught by it is held through the reset and
    // dropped at its end, so the slave never sees it out of reset.
    if (preset_left > 0) begin
      preset_left--;
      if (preset_left == 0) begin
        pclk_rst_n <= 1;
        config_shadow = 6'(MISS_ENTRIES);
        limit_now = MISS_ENTRIES;
        limit_bound = MISS_ENTRIES;
        if (apb_phase != APB_IDLE) begin
          apb_psel <= 0;
          apb_penable <= 0;
          apb_phase = APB_IDLE;
          apb_aborted = 1;
          apb_done++;
        end
      end
    end else if (preset_request > 0) begin
      preset_left = preset_request;
      preset_request = 0;
      preset_count++;
      pclk_rst_n <= 0;
      limit_bound = MISS_ENTRIES;
    end
  end

  task automatic apb_read(bit [11:0] addr, output bit [31:0] data, output bit error);
    int unsigned done;
    while (!(apb_phase == APB_IDLE && !apb_start))
      @(posedge cclk);
    done = apb_done;
    apb_write_request = 0;
    apb_addr_request = addr;
    apb_start = 1;
    while (!(apb_done != done))
      @(posedge cclk);
    data = apb_result;
    error = apb_error || apb_aborted;
  endtask

  task automatic apb_write(bit [11:0] addr, bit [31:0] value, output bit error);
    int unsigned done;
    while (!(apb_phase == APB_IDLE && !apb_start))
      @(posedge cclk);
    done = apb_done;
    apb_write_request = 1;
    apb_addr_request = addr;
    apb_data_request = value;
    apb_start = 1;
    while (!(apb_done != done))
      @(posedge cclk);
    error = apb_error || apb_aborted;
  endtask

  task automatic apb_read_any(bit [11:0] addr);
    bit [31:0] value;
    bit        error;
    apb_read(addr, value, error);
  endtask

  task automatic set_limit(bit [31:0] value);
    bit error;
    apb_write(REG_CONFIG, value, error);
  endtask

  // ==========================================================================
  // Test helpers
  // ==========================================================================

  bit [47:0]   warm [256];
  int unsigned cold_count = 0;
  int unsigned counter_checks = 0;
  int unsigned count_hit = 0;
  int unsigned count_miss = 0;
  int unsigned count_merge = 0;
  int unsigned count_drop = 0;

  task automatic push(bit [47:0] handle0, bit [47:0] handle1, bit [47:0] handle2);
    prim_t prim;
    prim.handle[0] = handle0;
    prim.handle[1] = handle1;
    prim.handle[2] = handle2;
    prim.id = next_id;
    next_id++;
    prim_queue.push_back(prim);
  endtask

  function automatic bit [47:0] cold_at(bit [7:0] index);
    cold_count++;
    return handle_at({8'hC5, 32'(cold_count * 32'h9E37_79B1)}, index);
  endfunction

  function automatic bit [47:0] cold();
    return cold_at(8'(pick(test_rng, 256)));
  endfunction

  function automatic bit [47:0] any_warm();
    return warm[pick(test_rng, 256)];
  endfunction

  task automatic cycles(int count);
    repeat (count) @(posedge cclk);
  endtask

  task automatic lcycles(int count);
    repeat (count) @(posedge lclk);
  endtask

  function automatic bit quiet_now();
    return prim_queue.size() == 0 && !offering && u_score.pending_lines == 0 && u_link.idle_now &&
           creset_left == 0 && creset_request == 0 && u_score.ready_seen && u_link.reset_request == 0;
  endfunction

  task automatic wait_quiet(string where);
    int stable;
    int waited;
    stable = 0;
    waited = 0;
    while (stable < 40) begin
      @(posedge cclk);
      stable = quiet_now() ? stable + 1 : 0;
      waited++;
      if (waited > quiet_timeout) begin
        fail(where, $sformatf("block not idle after %0d cycles: %0d prims queued, %0d lines expected, %0d requests outstanding, %0d rx credits at the link, tx credits %0d",
                              waited, prim_queue.size(), u_score.pending_lines, u_link.pending_count,
                              u_link.link_credits, u_link.tx_held));
        $display("BENCH FAIL");
        $finish;
      end
    end
    limit_bound = limit_now;
  endtask

  task automatic read_counter(bit [11:0] addr, output bit [31:0] value);
    bit error;
    apb_read(addr, value, error);
    if (error)
      fail("counters", $sformatf("read of %03h failed out of reset", addr));
  endtask

  task automatic check_counters(string where);
    bit [31:0] hit;
    bit [31:0] miss;
    bit [31:0] merge;
    bit [31:0] drop;
    int unsigned lookups;
    int unsigned missing;
    read_counter(REG_HIT_COUNT, hit);
    read_counter(REG_MISS_COUNT, miss);
    read_counter(REG_MERGE_COUNT, merge);
    read_counter(REG_DROP_COUNT, drop);
    lookups = 3 * u_score.prims_cgen;
    if (hit + miss + merge != lookups)
      fail(where, $sformatf("HIT %0d + MISS %0d + MERGE %0d != %0d lookups", hit, miss, merge, lookups));
    if (!u_link.link_reset_in_cgen && miss != u_link.requests_current)
      fail(where, $sformatf("MISS_COUNT %0d, %0d requests sent", miss, u_link.requests_current));
    if (u_link.link_reset_in_cgen && miss > u_link.requests_current)
      fail(where, $sformatf("MISS_COUNT %0d above %0d requests sent", miss, u_link.requests_current));
    if (drop > u_link.drop_delivered || drop + u_link.drop_unsure < u_link.drop_delivered)
      fail(where, $sformatf("DROP_COUNT %0d, %0d counted drops injected (%0d lost to lclk resets at most)",
                            drop, u_link.drop_delivered, u_link.drop_unsure));
    missing = 0;
    foreach (seen_list[i])
      if (!last_request_cgen.exists(seen_list[i]) || last_request_cgen[seen_list[i]] != cgen) begin
        if (missing < 3)
          fail(where, $sformatf("handle %h looked up since the cclk reset but never requested", seen_list[i]));
        missing++;
      end
    count_hit = hit;
    count_miss = miss;
    count_merge = merge;
    count_drop = drop;
    counter_checks++;
    $display("counters %-16s cycle %7d: hit %0d miss %0d merge %0d drop %0d, lookups %0d, requests %0d",
             where, ccount, hit, miss, merge, drop, lookups, u_link.requests_current);
  endtask

  task automatic expect_counts(string where, int unsigned hit, int unsigned miss, int unsigned merge);
    if (count_hit != hit || count_miss != miss || count_merge != merge)
      fail(where, $sformatf("counters hit %0d miss %0d merge %0d, expected %0d %0d %0d",
                            count_hit, count_miss, count_merge, hit, miss, merge));
  endtask

  task automatic core_reset_start(int length);
    while (!(creset_left == 0 && creset_request == 0))
      @(posedge cclk);
    while (ccount < creset_release + CCLK_RESET_GAP + 1)
      @(posedge cclk);
    creset_request = length;
    while (!(creset_left > 0))
      @(posedge cclk);
  endtask

  task automatic core_reset(int length);
    core_reset_start(length);
    while (!(creset_left == 0))
      @(posedge cclk);
  endtask

  task automatic link_reset_start(int length);
    while (!(u_link.reset_left == 0 && u_link.reset_request == 0))
      @(posedge cclk);
    u_link.reset_request = length;
    while (!(u_link.reset_left > 0))
      @(posedge cclk);
  endtask

  task automatic link_reset(int length);
    link_reset_start(length);
    while (!(u_link.reset_left == 0))
      @(posedge cclk);
  endtask

  task automatic apb_reset(int length);
    while (!(preset_left == 0 && preset_request == 0))
      @(posedge cclk);
    preset_request = length;
    while (!(preset_left > 0))
      @(posedge cclk);
    while (!(preset_left == 0))
      @(posedge cclk);
  endtask

  task automatic wait_ready();
    while (!(creset_left == 0 && creset_request == 0))
      @(posedge cclk);
    cycles(4);
    while (!(u_score.ready_seen))
      @(posedge cclk);
  endtask

  task automatic start_up();
    bit [31:0] value;
    bit        error;
    while (!(cclk_rst_n && lclk_rst_n && pclk_rst_n))
      @(posedge cclk);
    wait_ready();
    while (!(u_link.idle_now))
      @(posedge cclk);
    cycles(20);
    apb_read(REG_ID, value, error);
    apb_read(REG_CONFIG, value, error);
    if (value != CONFIG_RESET)
      fail("start", $sformatf("CONFIG %h after reset", value));
    apb_read(REG_STATUS, value, error);
  endtask

  task automatic report_case(string name, string what);
    $display("CASE %s checked %s", name, what);
  endtask

  // Stops the run when the lines expected are not all delivered in time
  task automatic drain(string where, int limit);
    int waited;
    waited = 0;
    while (prim_queue.size() > 0 || offering || u_score.pending_lines > 0) begin
      @(posedge cclk);
      waited++;
      if (waited > limit) begin
        fail(where, $sformatf("%0d lines still expected after %0d cycles (cycle %0d), %0d primitives not accepted",
                              u_score.pending_lines, limit, ccount, prim_queue.size() + int'(offering)));
        $display("BENCH FAIL");
        $finish;
      end
    end
  endtask

  task automatic wait_accepted(string where, int unsigned count, int limit);
    int waited;
    waited = 0;
    while (u_score.prims_cgen < count) begin
      @(posedge cclk);
      waited++;
      if (waited > limit) begin
        fail(where, $sformatf("%0d of %0d primitives accepted after %0d cycles (cycle %0d)",
                              u_score.prims_cgen, count, limit, ccount));
        $display("BENCH FAIL");
        $finish;
      end
    end
  endtask

  function automatic int unsigned requests_of(bit [47:0] handle);
    return u_link.request_count.exists(handle) ? u_link.request_count[handle] : 0;
  endfunction

  // Queue entry of the next primitive, valid while no primitive is pending
  function automatic int tail_entry();
    return int'(u_score.prims_cgen % 128);
  endfunction

  // Pads with hit primitives until the next primitive takes queue entry
  // `entry`, then lets them drain
  task automatic queue_to(string where, int entry, bit [47:0] hit0, bit [47:0] hit1, bit [47:0] hit2);
    int count;
    count = (entry - tail_entry() + 128) % 128;
    for (int p = 0; p < count; p++)
      push(hit0, hit1, hit2);
    drain(where, 3000);
    if (tail_entry() != entry)
      fail(where, $sformatf("queue at entry %0d, expected %0d", tail_entry(), entry));
  endtask

  task automatic warm_up();
    for (int i = 0; i < 86; i++)
      push(warm[(3*i) % 256], warm[(3*i+1) % 256], warm[(3*i+2) % 256]);
    wait_quiet("warm-up");
  endtask

  // ==========================================================================
  // Test: workload
  // ==========================================================================

  real figure_hit_pct = 0.0;
  real figure_fill_interval = 0.0;
  real figure_mixed_pct = 0.0;
  int  figure_latency = 0;

  task automatic test_workload();
    int unsigned base;
    int unsigned start_cycle;
    int unsigned lines0;
    int unsigned hits0;
    int unsigned misses0;
    int unsigned merges0;
    bit [47:0]   recent [$];

    export_pct = 40;
    u_link.round_trip = 190;
    warm_up();
    check_counters("warm-up");
    expect_counts("warm-up", 2, 256, 0);

    // Hit latency from an empty block
    u_score.latency_max = 0;
    u_score.latency_samples = 0;
    for (int i = 0; i < 4; i++) begin
      push(any_warm(), any_warm(), any_warm());
      wait_quiet("latency");
    end
    if (u_score.latency_samples < 4)
      fail("latency", $sformatf("%0d latency samples", u_score.latency_samples));
    figure_latency = u_score.latency_max;
    if (figure_latency > 8)
      fail("latency", $sformatf("hit latency %0d cycles, limit 8", figure_latency));

    // All-hit stream
    check_counters("latency");
    hits0 = count_hit;
    misses0 = count_miss;
    merges0 = count_merge;
    base = u_score.lines_total;
    u_score.mark_first = base + 60;
    u_score.mark_last = base + 1140;
    for (int i = 0; i < 400; i++)
      push(any_warm(), any_warm(), any_warm());
    wait_quiet("hit stream");
    figure_hit_pct = 100.0 * real'(u_score.mark_last - u_score.mark_first) /
                     real'(u_score.mark_last_at - u_score.mark_first_at);
    check_counters("hit stream");
    expect_counts("hit stream", hits0 + 1200, misses0, merges0);
    if (figure_hit_pct < 100.0)
      fail("hit stream", $sformatf("hit throughput %0.1f lines per 100 cycles", figure_hit_pct));

    // All-miss stream, 190-cycle round trip
    base = u_score.lines_total;
    u_score.mark_first = base + 450;
    u_score.mark_last = base + 1150;
    for (int i = 0; i < 400; i++)
      push(cold(), cold(), cold());
    wait_quiet("miss stream");
    figure_fill_interval = real'(u_score.mark_last_at - u_score.mark_first_at) /
                           real'(u_score.mark_last - u_score.mark_first);
    check_counters("miss stream");
    if (figure_fill_interval > 6.0)
      fail("miss stream", $sformatf("fill interval %0.2f cycles", figure_fill_interval));
    $display("miss stream: %0d requests outstanding at most", u_link.outstanding_max);

    // Mixed stream
    u_link.jitter = 80;
    u_link.shuffle = 1;
    ready_mode = 1;
    ready_pct = 90;
    prim_gap_pct = 5;
    start_cycle = ccount;
    lines0 = u_score.lines_total;
    for (int i = 0; i < 500; i++) begin
      bit [47:0] handles [3];
      for (int v = 0; v < 3; v++) begin
        int roll;
        roll = int'(pick(test_rng, 100));
        if (roll < 45 || recent.size() == 0)
          handles[v] = any_warm();
        else if (roll < 75)
          handles[v] = recent[pick(test_rng, recent.size())];
        else begin
          handles[v] = cold();
          recent.push_back(handles[v]);
          if (recent.size() > 150)
            void'(recent.pop_front());
        end
      end
      push(handles[0], handles[1], handles[2]);
    end
    wait_quiet("mixed stream");
    figure_mixed_pct = 100.0 * real'(u_score.lines_total - lines0) / real'(u_score.last_delivery_at - (start_cycle - 0));
    check_counters("mixed stream");

    $display("FIGURE hit_throughput_pct %0.1f", figure_hit_pct);
    $display("FIGURE hit_latency_cycles %0d", figure_latency);
    $display("FIGURE miss_fill_interval_cycles %0.2f", figure_fill_interval);
    $display("FIGURE mixed_line_rate_pct %0.1f", figure_mixed_pct);
  endtask

  // ==========================================================================
  // Test: merges
  // ==========================================================================

  task automatic test_merge();
    bit [47:0] handle [40];
    bit [7:0]  index [256];
    prim_t     first [$];
    int        distinct;
    int unsigned hit0;
    int unsigned miss0;
    int unsigned merge0;

    // Distinct sets, so no fill is ever evicted
    for (int i = 0; i < 256; i++)
      index[i] = 8'(i);
    for (int i = 255; i > 0; i--) begin
      int j;
      bit [7:0] swap;
      j = int'(pick(test_rng, i + 1));
      swap = index[i];
      index[i] = index[j];
      index[j] = swap;
    end
    for (int i = 0; i < 40; i++)
      handle[i] = cold_at(index[i]);

    u_link.round_trip = 400;
    check_counters("merge start");
    hit0 = count_hit;
    miss0 = count_miss;
    merge0 = count_merge;

    // One handle two or three times in one primitive
    push(handle[0], handle[0], handle[1]);
    push(handle[2], handle[2], handle[2]);
    push(handle[3], handle[4], handle[3]);
    push(handle[5], handle[6], handle[6]);
    // One, two and three lookups apart across primitives
    push(handle[7], handle[8], handle[9]);
    push(handle[9], handle[10], handle[8]);
    push(handle[11], handle[12], handle[13]);
    push(handle[11], handle[12], handle[13]);
    push(handle[14], handle[15], handle[16]);
    push(handle[17], handle[14], handle[18]);
    push(handle[19], handle[20], handle[16]);
    // Merges into misses long pending
    for (int i = 0; i < 12; i++)
      push(handle[21 + i], handle[21 + i], handle[(i * 7) % 21]);
    distinct = 33;
    foreach (prim_queue[i])
      first.push_back(prim_queue[i]);
    wait_quiet("merge pass 1");
    check_counters("merge pass 1");
    expect_counts("merge pass 1", hit0, miss0 + distinct, merge0 + 3 * first.size() - distinct);

    // The same primitives again all hit
    foreach (first[i])
      push(first[i].handle[0], first[i].handle[1], first[i].handle[2]);
    wait_quiet("merge pass 2");
    check_counters("merge pass 2");
    expect_counts("merge pass 2", hit0 + 3 * first.size(), miss0 + distinct, merge0 + 3 * first.size() - distinct);

    // Fills racing the merges
    ready_mode = 1;
    ready_pct = 70;
    for (int r = 0; r < 6; r++) begin
      u_link.round_trip = (r == 0) ? 2 : 5 * r * r / 2;
      u_link.jitter = u_link.round_trip / 2;
      u_link.shuffle = 1;
      for (int p = 0; p < 25; p++) begin
        bit [47:0] a;
        bit [47:0] b;
        a = cold();
        b = cold();
        case (p % 5)
          0: push(a, a, b);
          1: push(a, b, a);
          2: begin push(a, b, cold()); push(b, a, cold()); end
          3: begin push(a, cold(), b); push(cold(), a, b); push(a, b, cold()); end
          default: begin push(a, b, cold()); push(cold(), cold(), cold()); push(a, cold(), b); end
        endcase
      end
      wait_quiet("merge races");
      check_counters("merge races");
    end
    ready_mode = 0;
    case_pin_sweep(0, 2);
  endtask

  // ==========================================================================
  // Directed cases: queue fence, head override and squash
  // ==========================================================================

  int fence_lead = 8;

  task automatic case_fence_order(bit [47:0] pad [8]);
    int unsigned base;
    int unsigned headers;
    int          entry;
    int          released;
    int          accepted;
    int          waited;
    bit [47:0]   line;

    u_link.round_trip = 8;
    u_link.jitter = 0;
    u_link.shuffle = 0;
    ready_mode = 0;
    wait_quiet("fence order");
    for (int r = 0; r < 8; r++) begin
      // Head held at a miss in the last entry of its quarter
      entry = ((tail_entry() / 32 + 1) * 32 + 31) % 128;
      queue_to("fence order", entry, pad[0], pad[1], pad[2]);
      line = cold_at(8'(210 + r));
      u_link.idle_pct = 100;
      base = u_score.prims_cgen;
      headers = u_link.headers_total;
      push(line, pad[3], pad[4]);

      // Hits until the tail stops at the first entry of the head's quarter
      for (int p = 0; p < 96; p++)
        push(pad[p % 8], pad[(p + 1) % 8], pad[(p + 5) % 8]);
      wait_accepted("fence order", base + 97, 2000);
      waited = 0;
      while (requests_of(line) == 0 && waited < 500) begin
        @(posedge cclk);
        waited++;
      end
      cycles(20);
      if (requests_of(line) != 1)
        fail("fence order", $sformatf("head miss %h requested %0d times", line, requests_of(line)));
      if (u_link.headers_total != headers || u_score.pending_lines != 3 * 97)
        fail("fence order", $sformatf("round %0d: %0d lines expected with the head held, %0d headers sent",
                                      r, u_score.pending_lines, u_link.headers_total - headers));

      // Response released, then two primitives that meet the fence
      u_score.mark_first = u_score.lines_total + 1;
      released = ccount;
      u_link.idle_pct = 0;
      cycles(fence_lead + 8 - r);
      if (r % 2 == 0) begin
        push(pad[6], line, pad[7]);
        push(line, line, pad[5]);
      end else begin
        push(line, pad[6], line);
        push(pad[7], pad[2], line);
      end
      wait_accepted("fence order", base + 99, 2000);
      accepted = ccount - released;
      drain("fence order", 3000);
      $display("fence order round %0d: last primitive accepted %0d cycles after the release, head line after %0d",
               r, accepted, u_score.mark_first_at - released);
    end
    wait_quiet("fence order");
    check_counters("fence order");
    report_case("lookup_queue_fence_order", "8 response releases against a full queue, order and data of 8 x 99 primitives");
  endtask

  task automatic case_head_override(bit [47:0] pad [8]);
    int offsets [3] = '{2, 17, 31};

    ready_mode = 0;
    u_link.round_trip = 30;
    u_link.jitter = 0;
    u_link.shuffle = 0;
    wait_quiet("head override");
    for (int r = 0; r < 3; r++) begin
      bit [7:0]    index;
      bit [47:0]   line [4];
      bit [47:0]   fresh;
      int          head;
      int unsigned hit0;
      int unsigned miss0;
      int unsigned merge0;

      // Four lines in the four ways of one set
      index = 8'(221 + 5 * r);
      for (int w = 0; w < 4; w++)
        line[w] = cold_at(index);
      push(line[0], line[1], line[2]);
      push(line[3], pad[0], pad[1]);
      drain("head override", 3000);

      // Two primitives pin all four ways, and the head stops after them in
      // the same quarter
      head = ((tail_entry() / 32 + 1) * 32 + offsets[r]) % 128;
      queue_to("head override", (head + 126) % 128, pad[2], pad[3], pad[4]);
      check_counters("head override");
      hit0 = count_hit;
      miss0 = count_miss;
      merge0 = count_merge;
      push(line[0], line[1], pad[5]);
      push(line[2], line[3], pad[6]);
      drain("head override", 3000);
      if (tail_entry() != head)
        fail("head override", $sformatf("head at entry %0d, expected %0d", tail_entry(), head));

      // Vertex 0 misses in the pinned set with the queue empty
      fresh = cold_at(index);
      case (r)
        0: push(fresh, pad[7], pad[0]);
        1: push(fresh, cold_at(index), line[1]);
        default: push(fresh, line[0], cold_at(index));
      endcase
      drain("head override", 2000);
      check_counters("head override");
      if (count_hit < hit0 + 6 || count_miss < miss0 + 1 || count_merge != merge0)
        fail("head override", $sformatf("round %0d: %0d hits, %0d misses, %0d merges added",
                                        r, count_hit - hit0, count_miss - miss0, count_merge - merge0));
      if (r == 0)
        expect_counts("head override", hit0 + 8, miss0 + 1, merge0);
      if (requests_of(fresh) != 1)
        fail("head override", $sformatf("vertex 0 handle %h requested %0d times", fresh, requests_of(fresh)));
    end
    report_case("lookup_head_override_vertex0", "vertex 0 misses into 3 fully pinned sets at head entries 2, 17 and 31 of a quarter");
  endtask

  task automatic case_squash_other_set(bit [47:0] pad [8]);
    u_link.round_trip = 30;
    u_link.jitter = 0;
    u_link.shuffle = 0;
    ready_mode = 0;
    for (int r = 0; r < 4; r++) begin
      bit [47:0] way [4];
      bit [47:0] head_line;
      bit [47:0] b;
      bit [47:0] c;
      bit [47:0] d;

      // A fresh quarter, so no older pin is left in bank 1 set 9
      wait_quiet("squash");
      queue_to("squash", ((tail_entry() / 32 + 1) * 32) % 128, pad[0], pad[1], pad[2]);
      for (int w = 0; w < 4; w++)
        way[w] = cold_at(8'd37);
      push(way[0], way[1], way[2]);
      push(way[3], pad[0], pad[1]);
      drain("squash", 3000);

      // Queue held by the sink or by a miss at the head
      b = cold_at(8'd20);
      c = cold_at(8'd20);
      d = cold_at(8'd37);
      head_line = cold_at(8'(240 + r));
      if (r % 2 == 0)
        ready_mode = 3;
      else begin
        u_link.idle_pct = 100;
        push(head_line, pad[2], pad[3]);
      end
      push(way[0], way[1], pad[4]);
      push(way[2], way[3], pad[5]);
      push(pad[6], b, c);
      if (r < 2)
        push(d, pad[7], way[0]);
      else
        push(pad[7], d, way[1]);
      cycles(300);
      if (requests_of(b) != 1 || requests_of(c) != 1 || (requests_of(d) != 0 && !behavioral))
        fail("squash", $sformatf("round %0d: requests b %0d, c %0d, d %0d with bank 1 set 9 pinned, expected 1, 1, 0",
                                 r, requests_of(b), requests_of(c), requests_of(d)));
      ready_mode = 0;
      u_link.idle_pct = 0;
      drain("squash", 3000);
      if (requests_of(d) != 1)
        fail("squash", $sformatf("round %0d: handle d requested %0d times", r, requests_of(d)));
    end
    wait_quiet("squash");
    check_counters("squash");
    report_case("squash_order_other_set",
                behavioral ? "b, c missing in bank 0 set 5 ahead of d in bank 1 set 9, 4 rounds, order and data"
                           : "b, c missing in bank 0 set 5 ahead of d held on pinned bank 1 set 9, 4 rounds, order and data");
  endtask

  // ==========================================================================
  // Directed cases: pinned victims and the primitive's own ways
  // ==========================================================================

  // Line a is allocated by the last entry of a quarter and merged into by
  // the first entry of the next, with the sink stopped. Once the head has
  // left the first quarter only the merge reference pins a, and four misses
  // to its set follow, so the fourth must wait for the head.
  task automatic case_pinned_victim(bit [47:0] pad [8]);
    u_link.round_trip = 40;
    u_link.jitter = 0;
    u_link.shuffle = 0;
    ready_mode = 0;
    for (int bank = 0; bank < 4; bank++) begin
      bit [7:0]  index;
      bit [47:0] a;
      bit [47:0] m [4];

      // Set 25 of each bank, untouched since the reset
      index = 8'(100 + bank);
      a = cold_at(index);
      for (int i = 0; i < 4; i++)
        m[i] = cold_at(index);
      wait_quiet("pinned victim");
      queue_to("pinned victim", tail_entry() | 31, pad[0], pad[1], pad[2]);

      ready_mode = 3;
      push(pad[3], pad[4], a);
      push(pad[5], pad[6], a);
      push(m[0], m[1], m[2]);
      push(m[3], pad[7], pad[0]);
      cycles(300);
      if (requests_of(a) != 1 || requests_of(m[2]) != 1)
        fail("pinned victim", $sformatf("bank %0d: a requested %0d times, m2 %0d times", bank, requests_of(a), requests_of(m[2])));
      if (requests_of(m[3]) != 0 && !behavioral)
        fail("pinned victim", $sformatf("bank %0d: fourth miss requested with every way of its set referenced from the queue", bank));
      ready_mode = 0;
      drain("pinned victim", 3000);
      if (requests_of(m[3]) != 1)
        fail("pinned victim", $sformatf("bank %0d: fourth miss requested %0d times", bank, requests_of(m[3])));
    end
    wait_quiet("pinned victim");
    check_counters("pinned victim");
    report_case("pin_merge_reference", "merge reference pins its line after the head leaves the allocating quarter, set 25 of banks 0 to 3");
  endtask

  // Every set of every bank, pinned from one quarter of the queue in each
  // lap. Four lines of the set are referenced with the sink stopped and the
  // head held two primitives earlier, so a miss to a fifth line must hold.
  // Lap l starts at quarter l, and set s falls in quarter (l + s / 8) % 4.
  task automatic case_pin_sweep(int first_lap, int laps);
    bit [47:0] pool [256][5];
    bit [47:0] pad [2];

    u_link.round_trip = 4;
    u_link.jitter = 0;
    u_link.shuffle = 0;
    ready_mode = 0;
    for (int index = 0; index < 256; index++)
      for (int k = 0; k < 5; k++)
        pool[index][k] = cold_at(8'(index));
    pad[0] = cold_at(8'd90);
    pad[1] = cold_at(8'd200);
    wait_quiet("pin sweep");

    for (int lap = first_lap; lap < first_lap + laps; lap++) begin
      queue_to("pin sweep", 32 * (lap % 4), pad[0], pad[0], pad[0]);
      for (int index = 0; index < 256; index++) begin
        bit [47:0]   p;
        bit [47:0]   line [4];
        bit [47:0]   extra;
        int unsigned base;
        int unsigned sent;

        p = pad[index / 8 == 90 / 8];
        extra = pool[index][lap % 5];
        for (int k = 0; k < 4; k++)
          line[k] = pool[index][(lap + 1 + k) % 5];
        sent = requests_of(extra);
        base = u_score.prims_cgen;
        ready_mode = 3;
        push(p, p, p);
        push(p, p, p);
        push(line[0], line[1], line[2]);
        push(line[3], extra, p);
        wait_accepted("pin sweep", base + 4, 200);
        cycles(30);
        if (requests_of(extra) != sent && !behavioral)
          fail("pin sweep", $sformatf("lap %0d, bank %0d set %0d: fifth line requested with all four ways referenced from quarter %0d",
                                      lap, index % 4, index / 4, ((base + 2) % 128) / 32));
        ready_mode = 0;
        drain("pin sweep", 2000);
      end
    end
    wait_quiet("pin sweep");
    check_counters("pin sweep");
    report_case("pin_table_sweep", $sformatf("laps %0d to %0d over all 256 sets, a fifth miss held by four referenced ways",
                                             first_lap, first_lap + laps - 1));
  endtask

  // A later vertex that allocates at the head must not take the way of an
  // earlier vertex of its own primitive. The set is filled with four lines
  // first, and the protected line must still hit afterwards.
  task automatic case_own_ways(bit [47:0] pad [8]);
    u_link.round_trip = 30;
    u_link.jitter = 0;
    u_link.shuffle = 0;
    ready_mode = 0;
    for (int r = 0; r < 12; r++) begin
      bit [7:0]  index;
      bit [47:0] line [4];
      bit [47:0] kept;
      bit [47:0] fresh;

      index = 8'(108 + r);
      for (int w = 0; w < 4; w++)
        line[w] = cold_at(index);
      push(line[0], line[1], line[2]);
      push(line[3], pad[0], pad[1]);
      wait_quiet("own ways");

      // Primitive alone in the queue, earlier vertex hits, later one misses
      kept = line[r % 4];
      fresh = cold_at(index);
      case (r % 3)
        0: push(kept, pad[2], fresh);
        1: push(pad[2], kept, fresh);
        default: push(kept, fresh, pad[2]);
      endcase
      wait_quiet("own ways");
      push(kept, pad[3], pad[4]);
      wait_quiet("own ways");
      if (requests_of(kept) != 1)
        fail("own ways", $sformatf("round %0d: line %h of the primitive's own vertex evicted, requested %0d times",
                                   r, kept, requests_of(kept)));
    end
    check_counters("own ways");
    report_case("victim_own_vertices", "12 allocations at the head next to a hit of the same set, the hit line kept");
  endtask

  // ==========================================================================
  // Test: lines of one set
  // ==========================================================================

  task automatic test_sets();
    bit [47:0] pad [8];
    bit [47:0] way [4];
    bit [47:0] pool [$];

    u_link.round_trip = 60;
    for (int i = 0; i < 8; i++)
      pad[i] = cold_at(8'(200 + i));
    push(pad[0], pad[1], pad[2]);
    push(pad[3], pad[4], pad[5]);
    push(pad[6], pad[7], pad[0]);
    wait_quiet("pad lines");
    case_pinned_victim(pad);
    case_own_ways(pad);

    // Back-to-back misses to one bank and set
    for (int s = 0; s < 8; s++) begin
      bit [7:0] index;
      index = 8'(s * 5);
      push(cold_at(index), cold_at(index), cold_at(index));
      push(cold_at(index), cold_at(index + 8'd4), cold_at(index));
    end
    wait_quiet("one set back to back");
    check_counters("one set");

    // The old line of a victim, one and two lookups after the allocation
    for (int r = 0; r < 12; r++) begin
      bit [7:0] index;
      index = 8'(16 + 3 * r);
      for (int w = 0; w < 4; w++)
        way[w] = cold_at(index);
      push(way[0], way[1], pad[r % 8]);
      push(way[2], way[3], pad[(r + 1) % 8]);
      wait_quiet("victim fill");
      if (r % 3 != 2)
        for (int p = 0; p < 40; p++)
          push(pad[p % 8], pad[(p + 3) % 8], pad[(p + 5) % 8]);
      push(cold_at(index), way[r % 4], way[(r + 1) % 4]);
      push(cold_at(index), way[(r + 2) % 4], way[(r + 3) % 4]);
      push(way[(r + 1) % 4], cold_at(index), way[r % 4]);
      wait_quiet("victim lookups");
    end
    check_counters("victims");

    // Five or more lines of one set within one queue quarter
    for (int r = 0; r < 6; r++) begin
      bit [7:0] index;
      bit [47:0] line [8];
      index = 8'(100 + 7 * r);
      for (int i = 0; i < 8; i++)
        line[i] = cold_at(index);
      case (r % 3)
        0: begin push(line[0], line[1], line[2]); push(line[3], line[4], pad[0]); end
        1: begin push(line[0], line[1], line[2]); push(line[3], line[4], line[5]); push(line[6], line[7], line[0]); end
        default: begin
          push(line[0], line[1], pad[1]);
          push(line[2], line[3], line[0]);
          push(line[4], line[5], line[6]);
          push(line[7], line[1], line[3]);
        end
      endcase
      if (r >= 3)
        ready_mode = 1;
      wait_quiet("five in a set");
    end
    check_counters("five in a set");

    // Random run over a few crowded sets
    for (int s = 0; s < 6; s++)
      for (int i = 0; i < 8; i++)
        pool.push_back(cold_at(8'(60 + 11 * s)));
    ready_mode = 1;
    ready_pct = 80;
    u_link.round_trip = 20;
    u_link.jitter = 150;
    u_link.shuffle = 1;
    for (int p = 0; p < 200; p++)
      push(pool[pick(test_rng, pool.size())], pool[pick(test_rng, pool.size())], pool[pick(test_rng, pool.size())]);
    wait_quiet("crowded sets");
    check_counters("crowded sets");

    case_fence_order(pad);
    case_head_override(pad);
    case_squash_other_set(pad);
    case_pin_sweep(2, 2);
  endtask

  // ==========================================================================
  // Test: full miss table, full queue and backpressure
  // ==========================================================================

  task automatic test_stress();
    int limits [6] = '{1, 2, 3, 5, 12, 40};
    bit [47:0] bank0 [8];

    u_link.round_trip = 190;
    warm_up();

    // Miss table limited through CONFIG
    foreach (limits[i]) begin
      set_limit(limits[i]);
      wait_quiet("limit");
      u_link.outstanding_max = 0;
      for (int p = 0; p < (limits[i] < 40 ? limits[i] + 3 : 60); p++)
        push(cold(), cold(), cold());
      wait_quiet("limit traffic");
      $display("miss_limit %0d: %0d requests outstanding at most", limits[i], u_link.outstanding_max);
      if (limits[i] <= 5 && u_link.outstanding_max != limits[i])
        fail("limit", $sformatf("miss_limit %0d but %0d requests outstanding at most", limits[i], u_link.outstanding_max));
    end
    for (int i = 0; i < 2; i++) begin
      bit [31:0] value;
      value = (i == 0) ? 32'd0 : 32'hFFFF_FFFF;
      set_limit(value);
      wait_quiet("limit default");
      u_link.outstanding_max = 0;
      for (int p = 0; p < 80; p++)
        push(cold(), cold(), cold());
      wait_quiet("limit default traffic");
      $display("CONFIG %h: %0d requests outstanding at most", value, u_link.outstanding_max);
      if (u_link.outstanding_max < 30)
        fail("limit", $sformatf("CONFIG %h gives only %0d requests outstanding", value, u_link.outstanding_max));
    end

    // Every entry answered once more after its line is in
    u_link.repeat_answers();
    $display("repeated responses: %0d tags", u_link.repeats.size());
    if (u_link.repeats.size() < MISS_ENTRIES)
      fail("repeats", $sformatf("only %0d of %0d tags answered before the repeats", u_link.repeats.size(), MISS_ENTRIES));
    wait_quiet("repeated responses");
    check_counters("repeated responses");

    // Limit changed while misses are outstanding
    for (int p = 0; p < 40; p++)
      push(cold(), cold(), cold());
    cycles(300);
    set_limit(4);
    cycles(300);
    set_limit(20);
    cycles(200);
    set_limit(2);
    wait_quiet("limit change");
    u_link.outstanding_max = 0;
    for (int p = 0; p < 10; p++)
      push(cold(), cold(), cold());
    wait_quiet("limit change");
    if (u_link.outstanding_max != 2)
      fail("limit", $sformatf("miss_limit 2 but %0d requests outstanding at most", u_link.outstanding_max));
    set_limit(40);
    check_counters("miss table");

    // Full queue behind a stopped sink, starting in each quarter of the
    // queue. With hits only the queue keeps 97 to 128 primitives, because
    // the tail stops short of the head's quarter. With misses the miss table
    // also stops the intake, since an entry lives until its line is read.
    for (int round = 0; round < 8; round++) begin
      int unsigned first;
      int          offset;
      bit          hits_only;
      hits_only = round >= 4;
      if (hits_only)
        warm_up();
      offset = (10 + 32 * round + 21 * ((round % 4) / 2) - int'(u_score.prims_cgen % 128) + 256) % 128;
      for (int p = 0; p < offset; p++)
        push(any_warm(), any_warm(), any_warm());
      wait_quiet("full queue");
      first = u_score.prims_cgen;
      u_score.occupancy_max = 0;
      ready_mode = 3;
      for (int p = 0; p < 200; p++)
        push(any_warm(), (round % 2 == 1 && p % 10 == 0) ? cold() : any_warm(), any_warm());
      cycles(1500);
      $display("full queue: %0d primitives held in the block, from primitive %0d since the cclk reset%s",
               u_score.occupancy_max, first, hits_only ? ", hits only" : "");
      if (u_score.occupancy_max >= 200 || prim_queue.size() == 0)
        fail("full queue", $sformatf("intake never stalled (%0d primitives held)", u_score.occupancy_max));
      else if (hits_only && u_score.occupancy_max < 97)
        fail("full queue", $sformatf("intake stalled with %0d primitives held from primitive %0d since the cclk reset (cycle %0d), the queue keeps at least 97",
                                     u_score.occupancy_max, first, ccount));
      ready_mode = 0;
      wait_quiet("full queue");
    end
    check_counters("full queue");

    // Random and long stalls of the sink
    u_link.jitter = 100;
    u_link.shuffle = 1;
    ready_mode = 1;
    ready_pct = 50;
    for (int p = 0; p < 150; p++)
      push(any_warm(), pick(test_rng, 2) ? cold() : any_warm(), any_warm());
    wait_quiet("random sink");
    ready_mode = 2;
    ready_pct = 95;
    stall_permille = 4;
    stall_max = 1500;
    for (int p = 0; p < 200; p++)
      push(any_warm(), pick(test_rng, 3) == 0 ? cold() : any_warm(), any_warm());
    wait_quiet("long stalls");
    check_counters("stalls");

    // Continuous reads of one bank while its fills wait
    ready_mode = 0;
    u_link.jitter = 0;
    u_link.round_trip = 16;
    for (int i = 0; i < 8; i++)
      bank0[i] = cold_at(8'(4 * (i + 40)));
    push(bank0[0], bank0[1], bank0[2]);
    push(bank0[3], bank0[4], bank0[5]);
    push(bank0[6], bank0[7], bank0[0]);
    wait_quiet("bank 0 lines");
    for (int pass = 0; pass < 2; pass++) begin
      for (int p = 0; p < 200; p++) begin
        bit [47:0] miss;
        miss = (p % 3 == 0) ? cold_at(8'(4 * pick(test_rng, 64))) : bank0[pick(test_rng, 8)];
        push(bank0[pick(test_rng, 8)], bank0[pick(test_rng, 8)], miss);
      end
      wait_quiet("bank contention");
      ready_mode = 1;
      ready_pct = 85;
    end
    check_counters("bank contention");

    // Starved and bursty link
    ready_mode = 0;
    u_link.round_trip = 60;
    u_link.credit_mode = 2;
    u_link.credit_cap = 1;
    for (int p = 0; p < 40; p++)
      push(cold(), any_warm(), cold());
    wait_quiet("one credit");
    u_link.credit_mode = 1;
    u_link.credit_pct = 10;
    u_link.gap_pct = 50;
    u_link.idle_pct = 30;
    for (int p = 0; p < 40; p++)
      push(cold(), cold(), any_warm());
    wait_quiet("slow link");
    u_link.credit_mode = 0;
    u_link.gap_pct = 0;
    u_link.idle_pct = 0;
    check_counters("slow link");
  endtask

  // ==========================================================================
  // Test: APB registers
  // ==========================================================================

  task automatic test_apb();
    bit [31:0] value;
    bit [31:0] saved [4];
    bit        error;
    bit [11:0] unmapped [8] = '{12'h00C, 12'h020, 12'h024, 12'h03C, 12'h100, 12'h400, 12'h800, 12'hFFC};
    bit [11:0] counters [4] = '{REG_HIT_COUNT, REG_MISS_COUNT, REG_MERGE_COUNT, REG_DROP_COUNT};

    // Reset values
    apb_read(REG_ID, value, error);
    apb_read(REG_CONFIG, value, error);
    apb_read(REG_STATUS, value, error);
    if (value != 0)
      fail("apb", $sformatf("STATUS %h out of reset", value));
    foreach (counters[i]) begin
      apb_read(counters[i], value, error);
      if (value != 0 || error)
        fail("apb", $sformatf("counter %03h reads %h after reset", counters[i], value));
    end

    // Byte lanes are ignored, unmapped addresses fail
    for (int b = 1; b < 4; b++) begin
      apb_read(REG_ID | 12'(b), value, error);
      apb_read(REG_CONFIG | 12'(b), value, error);
      apb_read(REG_STATUS | 12'(b), value, error);
    end
    foreach (unmapped[i]) begin
      apb_read(unmapped[i], value, error);
      apb_write(unmapped[i], 32'hFFFF_FFFF, error);
    end
    apb_read(REG_CONFIG, value, error);

    // CONFIG read back
    for (int v = 0; v < 64; v += 7) begin
      apb_write(REG_CONFIG, {next_random(test_rng)} << 6 | 32'(v), error);
      apb_read(REG_CONFIG, value, error);
    end
    apb_write(REG_CONFIG | 12'h2, 32'hFFFF_FFE5, error);
    apb_read(REG_CONFIG, value, error);
    apb_write(REG_CONFIG, 32'(MISS_ENTRIES), error);

    // Traffic with injected responses, counters against the scoreboard
    u_link.round_trip = 80;
    u_link.jitter = 60;
    u_link.shuffle = 1;
    u_link.bad_type_pct = 6;
    u_link.stale_pct = 6;
    u_link.bad_tag_pct = 8;
    u_link.crafted = 1;
    warm_up();
    for (int p = 0; p < 150; p++) begin
      bit [47:0] a;
      a = pick(test_rng, 2) ? cold() : any_warm();
      push(a, pick(test_rng, 2) ? a : cold(), any_warm());
      if (p % 10 == 0) begin
        apb_read(counters[pick(test_rng, 4)], value, error);
        apb_read(REG_STATUS, value, error);
      end
    end
    wait_quiet("apb traffic");
    check_counters("apb traffic");
    $display("injected responses: %0d of another type, %0d stale, %0d with a wrong tag or handle",
             u_link.injected_type, u_link.injected_stale, u_link.injected_counted);
    if (u_link.injected_counted == 0 || u_link.injected_stale == 0 || u_link.injected_type == 0)
      fail("apb", "no response of some injected kind was sent");
    u_link.bad_type_pct = 0;
    u_link.stale_pct = 0;
    u_link.bad_tag_pct = 0;

    // Writes to read-only registers change nothing
    foreach (counters[i])
      apb_read(counters[i], saved[i], error);
    apb_write(REG_ID, 32'h0, error);
    apb_write(REG_STATUS, 32'hFFFF_FFFF, error);
    foreach (counters[i])
      apb_write(counters[i], 32'h1234_5678, error);
    apb_read(REG_ID, value, error);
    foreach (counters[i]) begin
      apb_read(counters[i], value, error);
      if (value != saved[i])
        fail("apb", $sformatf("counter %03h changed from %0d to %0d by a write", counters[i], saved[i], value));
    end

    // Accesses during an lclk reset
    link_reset_start(150);
    cycles(40);
    apb_read(REG_ID, value, error);
    apb_read(REG_STATUS, value, error);
    if (!value[1])
      fail("apb", "STATUS link_reset low during an lclk reset");
    apb_write(REG_CONFIG, 32'd9, error);
    apb_read(REG_CONFIG, value, error);
    foreach (counters[i]) begin
      apb_read(counters[i], value, error);
      if (error || value != saved[i])
        fail("apb", $sformatf("counter %03h read %0d (error %0d) in lclk reset, expected %0d", counters[i], value, error, saved[i]));
    end
    while (!(u_link.reset_left == 0))
      @(posedge cclk);
    wait_quiet("after lclk reset");
    apb_write(REG_CONFIG, 32'(MISS_ENTRIES), error);

    // Accesses during a cclk reset and its tag sweep
    core_reset_start(400);
    cycles(60);
    apb_read(REG_STATUS, value, error);
    if (!value[0])
      fail("apb", "STATUS core_reset low during a cclk reset");
    apb_read(REG_ID, value, error);
    apb_write(REG_CONFIG, 32'd17, error);
    apb_read(REG_CONFIG, value, error);
    foreach (counters[i]) begin
      apb_read(counters[i], value, error);
      if (!error)
        fail("apb", $sformatf("counter %03h read without error in cclk reset", counters[i]));
    end
    while (!(creset_left == 0))
      @(posedge cclk);
    for (int i = 0; i < 8; i++)
      apb_read(counters[i % 4], value, error);
    wait_ready();
    cycles(100);
    foreach (counters[i]) begin
      apb_read(counters[i], value, error);
      if (error || value != 0)
        fail("apb", $sformatf("counter %03h reads %0d (error %0d) after cclk reset", counters[i], value, error));
    end
    apb_read(REG_STATUS, value, error);
    apb_write(REG_CONFIG, 32'(MISS_ENTRIES), error);

    // A counter read overtaken by a cclk reset
    for (int offset = 0; offset < 6; offset++) begin
      int unsigned done;
      push(cold(), any_warm(), cold());
      wait_quiet("before snapshot race");
      while (ccount < creset_release + CCLK_RESET_GAP + 1)
        @(posedge cclk);
      done = apb_done;
      fork
        apb_read_any(counters[offset % 4]);
      join_none
      while (!(apb_phase == APB_SETUP))
        @(posedge cclk);
      repeat (offset) @(posedge pclk);
      cycles(int'(pick(test_rng, 10)));
      core_reset(CCLK_RESET_MIN + offset);
      while (!(apb_done != done))
        @(posedge cclk);
      for (int k = 0; k < 14; k++)
        apb_read(counters[(offset + k) % 4], value, error);
      wait_ready();
    end

    // pclk reset with a transfer held in it and traffic running
    set_limit(2);
    wait_quiet("limit 2");
    u_link.outstanding_max = 0;
    u_link.round_trip = 190;
    u_link.jitter = 0;
    for (int p = 0; p < 40; p++)
      push(cold(), cold(), cold());
    cycles(300);
    fork
      apb_read_any(REG_ID);
    join_none
    while (!(apb_phase == APB_ACCESS || apb_phase == APB_SETUP))
      @(posedge cclk);
    preset_request = 8;
    while (!(preset_left > 0))
      @(posedge cclk);
    while (!(preset_left == 0))
      @(posedge cclk);
    u_link.outstanding_max = 0;
    cycles(2000);
    if (u_link.outstanding_max <= 2)
      fail("apb", $sformatf("default miss_limit not restored by pclk reset (%0d outstanding)", u_link.outstanding_max));
    apb_read(REG_CONFIG, value, error);
    wait_quiet("pclk reset");
    check_counters("pclk reset");

    // pclk reset in the middle of counter reads, then counters at once
    for (int round = 0; round < 6; round++) begin
      fork
        apb_read_any(counters[round % 4]);
      join_none
      while (apb_phase == APB_IDLE)
        @(posedge cclk);
      repeat (round % 3) @(posedge pclk);
      cycles(int'(pick(test_rng, 12)));
      apb_reset(PCLK_RESET_MIN + round % 2);
      foreach (counters[i])
        apb_read(counters[i], value, error);
      check_counters("pclk reset in read");
    end
    apb_read(REG_STATUS, value, error);
    apb_read(REG_CONFIG, value, error);
    check_counters("apb end");
  endtask

  // ==========================================================================
  // Directed cases: cclk reset against the link
  // ==========================================================================

  task automatic credits_back(string where, int limit);
    int waited;
    waited = 0;
    while (u_link.link_credits != RX_ROOM && waited < limit) begin
      @(posedge lclk);
      waited++;
    end
    if (u_link.link_credits != RX_ROOM)
      fail(where, $sformatf("link layer holds %0d of %0d receive credits %0d lclk cycles on (cycle %0d)",
                            u_link.link_credits, RX_ROOM, limit, u_link.lcycle));
  endtask

  task automatic wait_flit(string where, bit [47:0] handle, int index);
    int waited;
    waited = 0;
    while (!(u_link.sending && u_link.active.handle == handle && u_link.flit_index == index)) begin
      @(posedge lclk);
      waited++;
      if (waited > 3000) begin
        fail(where, $sformatf("response of %h never reached flit %0d", handle, index));
        $display("BENCH FAIL");
        $finish;
      end
    end
  endtask

  task automatic wait_request(string where, bit [47:0] handle, int unsigned count, int limit);
    int waited;
    waited = 0;
    while (requests_of(handle) < count && waited < limit) begin
      @(posedge cclk);
      waited++;
    end
    if (requests_of(handle) != count)
      fail(where, $sformatf("handle %h requested %0d times, expected %0d (cycle %0d)",
                            handle, requests_of(handle), count, ccount));
  endtask

  task automatic case_request_fifo_reset();
    int starts [3] = '{0, 6, 13};
    int presend [3] = '{3, 5, 6};

    u_link.round_trip = 400;
    u_link.jitter = 0;
    u_link.shuffle = 0;
    ready_mode = 0;
    for (int r = 0; r < 3; r++) begin
      bit [47:0]   handles [$];
      bit [47:0]   waiting [$];
      int unsigned prior [$];
      int unsigned sent;
      int unsigned base;
      int unsigned at_grace;
      int          asserted;
      int          leak_at;

      // Pointers known from an lclk reset flush, then a few requests sent
      // and the rest held for want of credits
      wait_quiet("request fifo reset");
      u_link.credit_mode = 3;
      u_link.credit_grants = 0;
      link_reset(LCLK_RESET_MIN);
      cycles(100);
      sent = u_link.requests_total;
      u_link.credit_grants = presend[r];
      for (int i = 0; i < 12; i++)
        handles.push_back(cold());
      base = u_score.prims_cgen;
      for (int p = 0; p < 4; p++)
        push(handles[3*p], handles[3*p+1], handles[3*p+2]);
      wait_accepted("request fifo reset", base + 4, 2000);
      cycles(200);
      if (u_link.requests_total - sent != presend[r])
        fail("request fifo reset", $sformatf("%0d requests for %0d credits", u_link.requests_total - sent, presend[r]));
      foreach (handles[i])
        if (requests_of(handles[i]) == 0)
          waiting.push_back(handles[i]);

      // Reset, credits every cycle from an offset after its start
      core_reset_start(CCLK_RESET_MIN);
      asserted = u_link.lcycle;
      sent = u_link.requests_total;
      lcycles(starts[r]);
      u_link.credit_mode = 0;
      while (u_link.lcycle < asserted + 16)
        @(posedge lclk);
      at_grace = u_link.requests_total;
      leak_at = u_link.last_request_at;
      wait_ready();

      // The waiting handles as new misses
      foreach (waiting[i])
        prior.push_back(requests_of(waiting[i]));
      for (int i = 0; i < waiting.size(); i += 3)
        push(waiting[i], waiting[(i + 1) % waiting.size()], waiting[(i + 2) % waiting.size()]);
      wait_accepted("request fifo reset", 1, 500);
      if (u_link.requests_total != at_grace)
        fail("request fifo reset", $sformatf("round %0d: %0d request flits between the cclk reset and the first miss after it",
                                             r, u_link.requests_total - at_grace));
      if (u_link.requests_current != 0)
        fail("request fifo reset", $sformatf("round %0d: %0d requests of the new epoch before the first miss after the reset",
                                             r, u_link.requests_current));
      drain("request fifo reset", 3000);
      foreach (waiting[i])
        if (requests_of(waiting[i]) != prior[i] + 1)
          fail("request fifo reset", $sformatf("round %0d: handle %h requested %0d times after the reset",
                                               r, waiting[i], requests_of(waiting[i]) - prior[i]));
      $display("request fifo reset round %0d: %0d requests held, %0d sent in the first 16 lclk cycles of the reset, the last %0d cycles after its start",
               r, waiting.size(), at_grace - sent, (at_grace == sent) ? 0 : leak_at - asserted);
      wait_quiet("request fifo reset");
      check_counters("request fifo reset");
    end
    report_case("link_cclk_reset_request_fifo", "3 cclk resets with 6 to 9 requests held, no flit until a new miss, one request per handle");
  endtask

  task automatic case_mid_response_reset();
    bit [47:0]   old_line;
    bit [47:0]   next_line;
    int unsigned headers;
    int          waited;

    u_link.round_trip = 40;
    u_link.jitter = 0;
    u_link.shuffle = 0;
    u_link.credit_mode = 0;
    wait_quiet("mid response");
    while (ccount < creset_release + CCLK_RESET_GAP + 1)
      @(posedge cclk);

    // Header delivered, data flits held by the link layer
    old_line = cold();
    u_link.pause_at_flit = 1;
    push(old_line, old_line, old_line);
    wait_flit("mid response", old_line, 1);
    cycles(12);
    core_reset(CCLK_RESET_MIN);
    wait_ready();

    // Old data flits after the reset, the next response right behind them
    next_line = cold();
    push(next_line, next_line, next_line);
    wait_request("mid response", next_line, 1, 500);
    while (u_link.lcycle < u_link.last_request_at + u_link.round_trip - 4)
      @(posedge lclk);
    headers = u_link.headers_total;
    u_link.pause_at_flit = -1;
    waited = 0;
    while (u_link.headers_total == headers && waited < 200) begin
      @(posedge lclk);
      waited++;
    end
    if (u_link.finished_handle != old_line || u_link.last_header_at - u_link.finished_at > 3)
      fail("mid response", $sformatf("next header at lclk cycle %0d, old data flits ended at %0d",
                                     u_link.last_header_at, u_link.finished_at));
    drain("mid response", 1000);
    credits_back("mid response", 200);
    wait_quiet("mid response");
    check_counters("mid response");
    report_case("link_cclk_reset_mid_response", "4 data flits after a cclk reset dropped with credits, next response accepted");
  endtask

  task automatic case_partial_response_credits();
    bit [47:0]   line;
    int unsigned sent;

    u_link.round_trip = 40;
    u_link.jitter = 0;
    u_link.shuffle = 0;
    wait_quiet("partial response");

    // Transmit count of exactly five credits
    u_link.credit_mode = 3;
    u_link.credit_grants = 0;
    link_reset(LCLK_RESET_MIN);
    cycles(100);
    u_link.credit_grants = 5;
    while (ccount < creset_release + CCLK_RESET_GAP + 1)
      @(posedge cclk);

    // Header and two data flits in, then cclk reset alone
    line = cold();
    u_link.pause_at_flit = 3;
    push(line, line, line);
    wait_flit("partial response", line, 3);
    cycles(12);
    core_reset_start(CCLK_RESET_MIN);
    cycles(4);
    u_link.pause_at_flit = -1;
    while (!(creset_left == 0))
      @(posedge cclk);
    wait_ready();
    if (u_link.tx_held != 4)
      fail("partial response", $sformatf("link layer counts %0d transmit credits, expected 4", u_link.tx_held));

    // Four requests on the credits kept, the fifth waits for a grant
    sent = u_link.requests_total;
    push(line, cold(), cold());
    push(cold(), line, cold());
    cycles(600);
    if (u_link.requests_total - sent != 4)
      fail("partial response", $sformatf("%0d requests sent on 4 credits kept across the cclk reset",
                                         u_link.requests_total - sent));
    u_link.credit_mode = 0;
    drain("partial response", 3000);
    if (requests_of(line) != 2)
      fail("partial response", $sformatf("handle %h requested %0d times, expected 2", line, requests_of(line)));
    credits_back("partial response", 200);

    // Same set again
    push(line, cold_at(index_of(line)), line);
    drain("partial response", 3000);
    wait_quiet("partial response");
    check_counters("partial response");
    report_case("cclk_reset_partial_response_credits", "2 data flits after a cclk reset, line refetched, receive credits back, 4 transmit credits kept");
  endtask

  // ==========================================================================
  // Test: cclk reset alone
  // ==========================================================================

  task automatic test_core_reset();
    int unsigned stale0;
    int unsigned sent;

    u_link.round_trip = 600;
    u_link.jitter = 100;
    u_link.shuffle = 1;
    warm_up();

    // Reset in mid-traffic, old responses arrive after it
    for (int round = 0; round < 3; round++) begin
      stale0 = u_link.responses_stale;
      for (int p = 0; p < 60; p++)
        push(pick(test_rng, 2) ? cold() : any_warm(), cold(), any_warm());
      cycles(150 + 100 * round);
      core_reset_start(CCLK_RESET_MIN + 12 * round);
      for (int p = 0; p < 5; p++)
        push(cold(), any_warm(), cold());
      while (!(creset_left == 0))
        @(posedge cclk);
      wait_ready();
      if (u_score.first_accept_at != u_score.ready_at)
        fail("core reset", $sformatf("first primitive accepted %0d cycles after prim_ready rose",
                                     u_score.first_accept_at - u_score.ready_at));
      wait_quiet("core reset");
      check_counters("core reset");
      if (u_link.responses_stale == stale0)
        fail("core reset", "no response of the old epoch arrived after the reset");
      warm_up();
    end

    // The transmit credits survive a cclk reset
    u_link.credit_mode = 3;
    u_link.credit_grants = 0;
    link_reset(LCLK_RESET_MIN);
    cycles(100);
    u_link.credit_grants = 7;
    push(cold(), cold(), cold());
    while (!(u_link.tx_held == 4 && u_link.credit_grants == 0))
      @(posedge cclk);
    cycles(200);
    core_reset(20);
    wait_ready();
    sent = u_link.requests_total;
    for (int p = 0; p < 4; p++)
      push(cold(), cold(), cold());
    cycles(1500);
    if (u_link.requests_total - sent != 4)
      fail("core reset", $sformatf("%0d requests sent with 4 credits held across the reset", u_link.requests_total - sent));
    u_link.credit_mode = 0;
    wait_quiet("credits kept");
    check_counters("credits kept");

    // cclk resets back to back at the minimum spacing
    stale0 = u_link.responses_stale;
    for (int r = 0; r < 6; r++) begin
      u_link.round_trip = (r % 2 == 0) ? 1400 : 60;
      u_link.jitter = (r % 2 == 0) ? 400 : 100;
      core_reset_start(CCLK_RESET_MIN);
      while (!(creset_left == 0))
        @(posedge cclk);
      for (int p = 0; p < 30; p++)
        push(any_warm(), cold(), pick(test_rng, 2) ? any_warm() : cold());
    end
    wait_quiet("back to back");
    check_counters("back to back");
    $display("back-to-back cclk resets: %0d old responses dropped", u_link.responses_stale - stale0);

    case_request_fifo_reset();
    case_mid_response_reset();
    case_partial_response_credits();
    case_export_release();
  endtask

  // ==========================================================================
  // Directed cases: export bus and transmit credits at a reset release
  // ==========================================================================

  task automatic case_export_release();
    int lengths [3];
    int pct;

    lengths = '{CCLK_RESET_MIN, 30, 17 + int'(pick(test_rng, 13))};
    pct = export_pct;
    ready_mode = 0;
    wait_quiet("export release");

    // Beats on every edge, through the reset and after it
    export_pct = 100;
    creset_midcycle = 1;
    for (int r = 0; r < 3; r++) begin
      int unsigned due0;
      int unsigned passed0;
      int unsigned masked0;
      int unsigned due;
      int unsigned passed;
      int unsigned masked;

      due0 = u_score.export_due;
      passed0 = u_score.export_passed;
      masked0 = u_score.export_masked;
      core_reset(lengths[r]);
      cycles(40);
      due = u_score.export_due - due0;
      passed = u_score.export_passed - passed0;
      masked = u_score.export_masked - masked0;
      if (passed != due)
        fail("export release", $sformatf("%0d-cycle cclk reset: %0d of %0d beats out of reset passed",
                                         lengths[r], passed, due));
      if (masked < lengths[r] - 2)
        fail("export release", $sformatf("%0d-cycle cclk reset: %0d beats offered in reset kept off the output, expected %0d",
                                         lengths[r], masked, lengths[r] - 2));
      $display("export release: %0d-cycle cclk reset, %0d beats passed, %0d offered in reset and absent",
               lengths[r], passed, masked);
    end
    creset_midcycle = 0;
    export_pct = pct;
    wait_ready();
    wait_quiet("export release");
    check_counters("export release");
    report_case("export_cclk_reset_release", "3 cclk resets of 16 to 30 cycles released between edges, beats from edge 1 on two cycles later, none from the reset");
  endtask

  task automatic case_credit_release();
    u_link.round_trip = 40;
    u_link.jitter = 0;
    u_link.shuffle = 0;
    u_link.credit_mode = 0;
    ready_mode = 0;
    u_link.reset_midcycle = 1;
    for (int k = 1; k <= 6; k++) begin
      int          length;
      int unsigned sent;
      int          waited;

      // Pool of one credit, sampled at edge k after the release
      wait_quiet("credit release");
      u_link.credit_mode = 3;
      u_link.credit_grants = 0;
      u_link.grant_edge = k;
      length = LCLK_RESET_MIN + int'(pick(test_rng, 15));
      link_reset(length);
      lcycles(k + 2);
      if (u_link.grant_edge != 0)
        fail("credit release", $sformatf("edge %0d: credit not driven", k));

      // One primitive of three misses
      wait_ready();
      sent = u_link.requests_total;
      push(cold(), cold(), cold());
      waited = 0;
      while (u_link.requests_total == sent && waited < 800) begin
        @(posedge cclk);
        waited++;
      end
      if (u_link.requests_total == sent)
        fail("credit release", $sformatf("credit sampled at edge %0d after a %0d-cycle lclk reset lost, no request in %0d cycles",
                                         k, length, waited));
      else begin
        cycles(200);
        if (u_link.requests_total - sent != 1)
          fail("credit release", $sformatf("edge %0d: %0d requests for one credit", k, u_link.requests_total - sent));
      end
      $display("credit release: edge %0d after a %0d-cycle lclk reset, %0d requests, first after %0d cycles",
               k, length, u_link.requests_total - sent, waited);

      // Remaining misses under free credits
      u_link.credit_mode = 0;
      wait_quiet("credit release");
    end
    u_link.reset_midcycle = 0;
    check_counters("credit release");
    report_case("link_credit_reset_release", "one credit at edge 1 to 6 after lclk resets of 16 to 30 cycles released between edges, request sent for each");
  endtask

  // ==========================================================================
  // Directed cases: lclk reset against responses
  // ==========================================================================

  task automatic case_response_fifo_reset();
    u_link.round_trip = 30;
    u_link.jitter = 0;
    u_link.shuffle = 0;
    u_link.credit_mode = 0;
    ready_mode = 0;
    for (int k = 0; k < 10; k++) begin
      bit [47:0]   x;
      bit [47:0]   y;
      int unsigned resets;
      int          repeats;
      int          waited;

      // One response first, so the FIFO pointers are away from zero
      wait_quiet("response fifo reset");
      push(cold(), cold(), any_warm());
      drain("response fifo reset", 2000);

      // Reset seen with flit k of the next response
      x = cold();
      y = cold();
      u_link.must_repeat.delete();
      resets = u_link.link_resets;
      u_link.header_reset_offset = k;
      push(x, y, any_warm());
      waited = 0;
      while (u_link.link_resets == resets && waited < 2000) begin
        @(posedge lclk);
        waited++;
      end
      if (u_link.link_resets == resets)
        fail("response fifo reset", $sformatf("offset %0d: no lclk reset placed", k));
      repeats = u_link.must_repeat.size();
      drain("response fifo reset", 3000);
      wait_quiet("response fifo reset");
      foreach (u_link.must_repeat[handle])
        fail("response fifo reset", $sformatf("offset %0d: handle %h not requested again after the lclk reset", k, handle));
      if (k < 4 && repeats == 0)
        fail("response fifo reset", $sformatf("offset %0d: no response cut by the reset", k));

      // Same lines again, from the cache
      push(y, x, y);
      push(x, cold_at(index_of(x)), y);
      drain("response fifo reset", 3000);
    end
    wait_quiet("response fifo reset");
    check_counters("response fifo reset");
    report_case("link_lclk_reset_response_fifo", "16-cycle lclk reset at flits 0 to 9 of a response, cut misses requested again, every line its own");
  endtask

  task automatic case_fill_wait_reset();
    int delays [2] = '{24, 90};

    u_link.round_trip = 20;
    u_link.jitter = 0;
    u_link.shuffle = 0;
    u_link.credit_mode = 0;
    ready_mode = 0;
    for (int r = 0; r < 2; r++) begin
      bit [47:0]   stream [16];
      bit [47:0]   other [3];
      bit [47:0]   line;
      bit [7:0]    index;
      int unsigned base;
      int unsigned responses;
      int          ahead;
      int          waited;

      // Lines of bank 2 for the stream, three lines of the missing line's set
      index = 8'(4 * (40 + r) + 2);
      for (int j = 0; j < 16; j++)
        stream[j] = warm[4 * j + 2];
      for (int i = 0; i < 3; i++)
        other[i] = cold_at(index);
      wait_quiet("fill wait");
      for (int j = 0; j < 6; j++)
        push(stream[(3 * j) % 16], stream[(3 * j + 1) % 16], stream[(3 * j + 2) % 16]);
      push(other[0], other[1], other[2]);
      drain("fill wait", 2000);

      // Queue of bank 2 hits ahead of the miss, sink and link held
      ready_mode = 3;
      u_link.idle_pct = 100;
      base = u_score.prims_cgen;
      for (int p = 0; p < 90; p++)
        push(stream[pick(test_rng, 16)], stream[pick(test_rng, 16)], stream[pick(test_rng, 16)]);
      line = cold_at(index);
      push(line, stream[0], stream[1]);
      wait_accepted("fill wait", base + 91, 2000);
      wait_request("fill wait", line, 1, 500);

      // Reads of bank 2 every cycle, response complete, then the lclk reset
      ready_mode = 0;
      cycles(30);
      responses = u_link.responses_real;
      u_link.idle_pct = 0;
      waited = 0;
      while (u_link.responses_real == responses && waited < 500) begin
        @(posedge lclk);
        waited++;
      end
      lcycles(delays[r]);
      ahead = u_score.pending_lines - 3;
      if (ahead < 30)
        fail("fill wait", $sformatf("only %0d lines ahead of the miss at the lclk reset", ahead));
      link_reset(LCLK_RESET_MIN);
      if (!behavioral)
        wait_request("fill wait", line, 2, 600);
      drain("fill wait", 3000);

      // New lines in the set, then every line of it read back
      push(cold_at(index), other[0], cold_at(index));
      push(other[1], line, other[2]);
      drain("fill wait", 2000);
      push(other[2], other[1], other[0]);
      push(line, line, other[0]);
      drain("fill wait", 2000);
      $display("fill wait round %0d: lclk reset %0d cycles after the response, %0d lines ahead of the miss",
               r, delays[r], ahead);
    end
    wait_quiet("fill wait");
    check_counters("fill wait");
    report_case("lclk_reset_fill_register_waiting",
                behavioral ? "2 lclk resets after a response behind bank 2 reads, refill and set read back"
                           : "2 lclk resets with a fill waiting behind bank 2 reads, line requested again, set read back");
  endtask

  // ==========================================================================
  // Test: lclk reset alone
  // ==========================================================================

  task automatic test_link_reset();
    bit [47:0] bank0 [8];
    int        held_max;
    int unsigned sent;

    u_link.shuffle = 1;
    warm_up();

    // Reset with misses outstanding
    for (int round = 0; round < 4; round++) begin
      u_link.round_trip = 100 + 80 * round;
      u_link.jitter = 200;
      for (int p = 0; p < 60; p++)
        push(cold(), pick(test_rng, 2) ? cold() : any_warm(), any_warm());
      cycles(200 + 50 * round);
      $display("lclk reset with %0d requests outstanding", u_link.outstanding_now);
      link_reset(LCLK_RESET_MIN + 10 * round);
      wait_quiet("link reset");
      check_counters("link reset");
    end

    // Reset with flits held in the response FIFO
    u_link.round_trip = 12;
    u_link.jitter = 0;
    for (int i = 0; i < 8; i++)
      bank0[i] = cold_at(8'(4 * (i + 10)));
    push(bank0[0], bank0[1], bank0[2]);
    push(bank0[3], bank0[4], bank0[5]);
    push(bank0[6], bank0[7], bank0[0]);
    wait_quiet("bank 0 lines");
    held_max = 0;
    for (int round = 0; round < 5; round++) begin
      int waited;
      for (int p = 0; p < 150; p++)
        push(bank0[pick(test_rng, 8)], cold_at(8'(4 * pick(test_rng, 64))), bank0[pick(test_rng, 8)]);
      waited = 0;
      while (RX_ROOM - u_link.link_credits < 8 + round && waited < 3000) begin
        @(posedge lclk);
        waited++;
      end
      if (RX_ROOM - u_link.link_credits > held_max)
        held_max = RX_ROOM - u_link.link_credits;
      link_reset(LCLK_RESET_MIN + round);
      wait_quiet("reset with fifo");
    end
    $display("lclk reset with up to %0d flits held in the block", held_max);
    if (held_max == 0)
      fail("link reset", "response FIFO never held a flit at the reset");
    check_counters("reset with fifo");

    // First access right after the reset
    u_link.round_trip = 50;
    for (int round = 0; round < 3; round++) begin
      link_reset(LCLK_RESET_MIN);
      push(cold(), cold(), any_warm());
      push(cold(), any_warm(), cold());
      wait_quiet("access after reset");
    end
    check_counters("access after reset");

    // No request without a credit after the reset
    u_link.credit_mode = 3;
    u_link.credit_grants = 0;
    link_reset(LCLK_RESET_MIN);
    sent = u_link.requests_total;
    for (int p = 0; p < 5; p++)
      push(cold(), cold(), cold());
    cycles(500);
    if (u_link.requests_total != sent)
      fail("link reset", "request sent with no credit granted");
    u_link.credit_grants = 2;
    cycles(500);
    if (u_link.requests_total - sent != 2)
      fail("link reset", $sformatf("%0d requests for 2 credits", u_link.requests_total - sent));
    u_link.credit_mode = 0;
    wait_quiet("credits after reset");

    // Short lclk resets in a burst
    u_link.round_trip = 40;
    u_link.jitter = 40;
    for (int p = 0; p < 80; p++)
      push(cold(), any_warm(), cold());
    for (int r = 0; r < 6; r++) begin
      lcycles(20 + int'(pick(test_rng, 60)));
      link_reset(LCLK_RESET_MIN + int'(pick(test_rng, 4)));
    end
    wait_quiet("reset burst");
    check_counters("reset burst");

    case_response_fifo_reset();
    case_fill_wait_reset();
    case_credit_release();
  endtask

  // ==========================================================================
  // Test: reset sweeps around the crossings
  // ==========================================================================

  task automatic assert_resets(int kind, int core_length, int link_length);
    if (kind == 1 || kind == 2)
      core_reset_start(core_length);
    if (kind == 0 || kind == 2)
      link_reset_start(link_length);
    while (!(creset_left == 0 && u_link.reset_left == 0))
      @(posedge cclk);
  endtask

  task automatic test_reset_sweep();
    u_link.round_trip = 40;
    warm_up();

    // Offsets around a request crossing
    for (int kind = 0; kind < 3; kind++)
      for (int offset = 0; offset < 12; offset++) begin
        int unsigned prims;
        wait_quiet("request sweep");
        if (kind != 0)
          while (ccount < creset_release + CCLK_RESET_GAP + 1)
            @(posedge cclk);
        prims = u_score.prims_total;
        push(cold(), cold(), cold());
        while (!(u_score.prims_total != prims))
          @(posedge cclk);
        lcycles(offset);
        assert_resets(kind, CCLK_RESET_MIN, LCLK_RESET_MIN);
      end
    wait_quiet("request sweep");
    check_counters("request sweep");

    // Offsets around a response crossing
    for (int kind = 0; kind < 3; kind++)
      for (int offset = -3; offset < 9; offset++) begin
        int unsigned requests;
        int          at;
        wait_quiet("response sweep");
        if (kind != 0)
          while (ccount < creset_release + CCLK_RESET_GAP + 1)
            @(posedge cclk);
        requests = u_link.requests_total;
        push(cold(), cold(), cold());
        while (!(u_link.requests_total != requests))
          @(posedge cclk);
        at = u_link.last_request_at;
        while (u_link.lcycle < at + u_link.round_trip + offset - 1)
          @(posedge lclk);
        assert_resets(kind, CCLK_RESET_MIN, LCLK_RESET_MIN);
      end
    wait_quiet("response sweep");
    check_counters("response sweep");

    // Minimum-length resets from random starts
    u_link.jitter = 100;
    u_link.shuffle = 1;
    for (int round = 0; round < 12; round++) begin
      int choice;
      for (int p = 0; p < 25; p++)
        push(pick(test_rng, 2) ? cold() : any_warm(), cold(), any_warm());
      cycles(int'(pick(test_rng, 400)));
      choice = 1 + int'(pick(test_rng, 7));
      fork
        if (choice[0]) begin
          #(real'(pick(test_rng, 20)));
          core_reset(CCLK_RESET_MIN);
        end
        if (choice[1]) begin
          #(real'(pick(test_rng, 20)));
          link_reset(LCLK_RESET_MIN);
        end
        if (choice[2]) begin
          #(real'(pick(test_rng, 20)));
          apb_reset(PCLK_RESET_MIN);
        end
      join
      wait_quiet("random resets");
      check_counters("random resets");
    end

    // All three together
    for (int round = 0; round < 3; round++) begin
      for (int p = 0; p < 25; p++)
        push(cold(), any_warm(), cold());
      cycles(100 + int'(pick(test_rng, 200)));
      while (ccount < creset_release + CCLK_RESET_GAP + 1)
        @(posedge cclk);
      fork
        core_reset(CCLK_RESET_MIN + 10 * round);
        link_reset(LCLK_RESET_MIN + 20 * round);
        apb_reset(PCLK_RESET_MIN + round);
      join
      wait_quiet("all resets");
      check_counters("all resets");
    end
  endtask

  // ==========================================================================
  // Test: random mix
  // ==========================================================================

  task automatic test_random();
    bit [47:0] hot [$];
    bit [47:0] recent [$];
    bit [31:0] value;
    bit        error;

    warm_up();
    for (int segment = 0; segment < 10; segment++) begin
      int prims;
      int hot_sets;
      int mix_cold;
      int mix_hot;

      // Knobs of this segment
      u_link.round_trip = 4 + int'(pick(test_rng, 500));
      u_link.jitter = int'(pick(test_rng, 300));
      u_link.shuffle = pick(test_rng, 2);
      u_link.gap_pct = pick(test_rng, 3) == 0 ? int'(pick(test_rng, 40)) : 0;
      u_link.idle_pct = pick(test_rng, 3) == 0 ? int'(pick(test_rng, 40)) : 0;
      u_link.credit_mode = pick(test_rng, 3) == 0 ? 1 + int'(pick(test_rng, 2)) : 0;
      u_link.credit_pct = 5 + int'(pick(test_rng, 90));
      u_link.credit_cap = 1 + int'(pick(test_rng, 8));
      u_link.bad_type_pct = int'(pick(test_rng, 5));
      u_link.stale_pct = int'(pick(test_rng, 5));
      u_link.bad_tag_pct = int'(pick(test_rng, 5));
      u_link.crafted = pick(test_rng, 2);
      ready_mode = int'(pick(test_rng, 3));
      ready_pct = 40 + int'(pick(test_rng, 61));
      stall_permille = int'(pick(test_rng, 4));
      stall_max = 50 + int'(pick(test_rng, 800));
      prim_gap_pct = pick(test_rng, 2) ? int'(pick(test_rng, 60)) : 0;
      export_pct = int'(pick(test_rng, 101));
      if (pick(test_rng, 3) == 0)
        set_limit(pick(test_rng, 4) == 0 ? 32'(next_random(test_rng)) : 32'(1 + pick(test_rng, 40)));
      hot.delete();
      hot_sets = 1 + int'(pick(test_rng, 6));
      for (int i = 0; i < 6 * hot_sets; i++)
        hot.push_back(cold_at(8'(37 * (i % hot_sets) + segment)));
      mix_cold = int'(pick(test_rng, 60));
      mix_hot = int'(pick(test_rng, 40));
      prims = 50 + int'(pick(test_rng, 100));

      for (int p = 0; p < prims; p++) begin
        bit [47:0] handles [3];
        for (int v = 0; v < 3; v++) begin
          int roll;
          roll = int'(pick(test_rng, 100));
          if (v > 0 && pick(test_rng, 8) == 0)
            handles[v] = handles[v - 1];
          else if (roll < mix_cold) begin
            handles[v] = cold();
            recent.push_back(handles[v]);
            if (recent.size() > 100)
              void'(recent.pop_front());
          end else if (roll < mix_cold + mix_hot)
            handles[v] = hot[pick(test_rng, hot.size())];
          else if (recent.size() > 0 && pick(test_rng, 2) == 0)
            handles[v] = recent[pick(test_rng, recent.size())];
          else
            handles[v] = any_warm();
        end
        push(handles[0], handles[1], handles[2]);

        // Events during the segment
        if (p % 20 == 19) begin
          int roll;
          roll = int'(pick(test_rng, 100));
          cycles(int'(pick(test_rng, 150)));
          if (roll < 8 && ccount >= creset_release + CCLK_RESET_GAP + 1)
            core_reset_start(CCLK_RESET_MIN + int'(pick(test_rng, 30)));
          else if (roll < 18)
            link_reset_start(LCLK_RESET_MIN + int'(pick(test_rng, 50)));
          else if (roll < 23)
            apb_reset(PCLK_RESET_MIN + int'(pick(test_rng, 6)));
          else if (roll < 55) begin
            bit [11:0] addr;
            addr = 12'(4 * pick(test_rng, 9));
            apb_read(addr, value, error);
          end else if (roll < 62) begin
            int mode;
            mode = ready_mode;
            for (int extra = 0; extra < 140; extra++)
              push(any_warm(), pick(test_rng, 4) == 0 ? cold() : any_warm(),
                   recent.size() > 0 ? recent[pick(test_rng, recent.size())] : any_warm());
            ready_mode = 3;
            cycles(300 + int'(pick(test_rng, 1200)));
            ready_mode = mode;
          end
        end
      end
      u_link.credit_mode = 0;
      u_link.idle_pct = 0;
      ready_mode = pick(test_rng, 2);
      wait_quiet("random segment");
      check_counters("random segment");
    end
    u_link.bad_type_pct = 0;
    u_link.stale_pct = 0;
    u_link.bad_tag_pct = 0;
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    while (running) begin
      #1000;
      if ($realtime > watchdog_ns) begin
        fail("watchdog", $sformatf("test %s still running at %0.0f ns", test_name, $realtime));
        $display("BENCH FAIL");
        $finish;
      end
    end
  end

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    behavioral = $test$plusargs("model");
    test_rng = mix64(64'(seed) ^ 64'h7E57_0000_0000_0001);
    drive_rng = mix64(64'(seed) ^ 64'hD21E_0000_0000_0002);
    ready_rng = mix64(64'(seed) ^ 64'hEADE_0000_0000_0003);
    export_rng = mix64(64'(seed) ^ 64'hE790_0000_0000_0004);
    u_link.seed = mix64(64'(seed) ^ 64'h714C_0000_0000_0005);
    for (int i = 0; i < 256; i++)
      warm[i] = handle_at({8'h3A, 32'(i * 32'h85EB_CA6B) ^ 32'(seed)}, 8'(i));
    $display("test %s seed %0d cclk %0.3f ns", test_name, seed, cclk_period);
    core_low_at.push_back(0.0);
    link_low_at.push_back(0.0);

    start_up();
    case (test_name)
      "workload":    test_workload();
      "merge":       test_merge();
      "sets":        test_sets();
      "stress":      test_stress();
      "apb":         test_apb();
      "core_reset":  test_core_reset();
      "link_reset":  test_link_reset();
      "reset_sweep": test_reset_sweep();
      "random":      test_random();
      default:       fail("bench", $sformatf("unknown test %s", test_name));
    endcase
    ready_mode = 0;
    wait_quiet("end");
    check_counters("end");

    $display("checked: %0d primitives, %0d lines, %0d discarded by cclk resets, %0d stalled cycles, %0d export beats",
             u_score.prims_total, u_score.lines_total, u_score.lines_discarded, u_score.stalls_checked,
             u_score.export_checked);
    $display("checked: %0d requests, %0d responses, %0d old-epoch responses dropped, %0d late",
             u_link.requests_checked, u_link.responses_real, u_link.responses_stale, u_link.late_responses);
    $display("checked: %0d injected (%0d type, %0d stale, %0d tag or handle), %0d APB transfers, %0d counter checks",
             u_link.injected_type + u_link.injected_stale + u_link.injected_counted, u_link.injected_type,
             u_link.injected_stale, u_link.injected_counted, apb_checked, counter_checks);
    $display("checked: %0d cclk, %0d lclk and %0d pclk resets, %0d first lines from an empty block",
             creset_count, u_link.link_resets, preset_count, u_score.latency_samples);
    $display("FIGURE cycles %0d", ccount);
    if (errors == 0)
      $display("BENCH PASS");
    else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    running = 0;
  end

endmodule
