// ============================================================================
// pac_scoreboard.sv: intake, attribute and export bus checks on cclk
// ============================================================================

`timescale 1ns/1ps

module pac_scoreboard (
  input  logic         cclk,
  input  logic         cclk_rst_n,
  input  logic         prim_valid,
  input  logic         prim_ready,
  input  logic [47:0]  prim_handle0,
  input  logic [47:0]  prim_handle1,
  input  logic [47:0]  prim_handle2,
  input  logic [15:0]  prim_id,
  input  logic         attr_valid,
  input  logic         attr_ready,
  input  logic [511:0] attr_data,
  input  logic [15:0]  attr_id,
  input  logic [1:0]   attr_vertex,
  input  logic         exp_in_valid,
  input  logic [511:0] exp_in_data,
  input  logic         exp_out_valid,
  input  logic [511:0] exp_out_data
);

  import pac_tb_pkg::*;

  // ==========================================================================
  // Status, read by the test
  // ==========================================================================

  int          ccycle            = 0;
  int          reset_at          = -100;
  int          release_at        = -100;
  int          ready_at          = -100;
  int          first_accept_at   = -100;
  int unsigned prims_total       = 0;
  int unsigned lines_total       = 0;
  int unsigned prims_cgen        = 0;
  int unsigned lines_cgen        = 0;
  int unsigned lines_discarded   = 0;
  int unsigned export_checked    = 0;
  int unsigned export_due        = 0;
  int unsigned export_passed     = 0;
  int unsigned export_masked     = 0;
  int unsigned stalls_checked    = 0;
  int          pending_lines     = 0;
  int          occupancy_max     = 0;
  int          last_delivery_at  = 0;
  int          stall_limit       = 20000;

  // Latency from an accepting edge to the first edge that samples
  // attr_valid high, for a primitive accepted into an empty block
  int          latency_max       = 0;
  int          latency_last      = 0;
  int unsigned latency_samples   = 0;
  bit          latency_armed     = 0;
  int          latency_accept_at = 0;
  bit [15:0]   latency_id;

  // Delivery cycle of chosen line numbers
  int unsigned mark_first        = 0;
  int unsigned mark_last         = 0;
  int          mark_first_at     = 0;
  int          mark_last_at      = 0;

  line_t       lines [$];
  bit          low_last          = 0;
  bit          powered           = 0;
  bit          ready_seen        = 0;
  bit          stall_pending     = 0;
  bit [511:0]  stall_data;
  bit [15:0]   stall_id;
  bit [1:0]    stall_vertex;

  bit          export_valid_hist [2];
  bit          export_low_hist [2];
  bit [511:0]  export_data_hist [2];
  bit [511:0]  export_out_last;
  bit          export_known      = 0;

  function automatic void note_handle(bit [47:0] handle);
    if (!last_seen_cgen.exists(handle) || last_seen_cgen[handle] != cgen) begin
      last_seen_cgen[handle] = cgen;
      seen_list.push_back(handle);
      set_lines[index_of(handle)]++;
    end
  endfunction

  always @(posedge cclk) begin
    bit low;
    bit dying;
    bit held;
    bit sweep;
    bit accept;
    bit deliver;

    ccycle++;
    low = !cclk_rst_n;
    if (low && !low_last) begin
      reset_at = ccycle;
      cgen++;
      ggen++;
      seen_list.delete();
      foreach (set_lines[i])
        set_lines[i] = 0;
      prims_cgen = 0;
      lines_cgen = 0;
      ready_seen = 0;
      latency_armed = 0;
    end
    if (!low && low_last)
      release_at = ccycle;
    low_last = low;

    // A reset reaches the outputs two or three cycles after the port.
    dying = ccycle >= reset_at && ccycle <= reset_at + 3;
    held = ccycle >= reset_at + 4 && (low || ccycle <= release_at + 3);
    sweep = ccycle >= reset_at + 4 && (low || ccycle <= release_at + SWEEP_CYCLES);
    if (ccycle == reset_at + 4) begin
      if (powered)
        lines_discarded += lines.size();
      lines.delete();
      stall_pending = 0;
      export_known = 0;
      powered = 1;
    end

    accept = prim_valid && prim_ready;
    deliver = attr_valid && attr_ready;

    // Attribute port
    if (!powered) begin
      stall_pending = 0;
    end else if (held) begin
      if (attr_valid)
        fail("attr", $sformatf("attr_valid high in cclk reset (cycle %0d)", ccycle));
      stall_pending = 0;
    end else begin
      if (stall_pending && ccycle != reset_at + 3) begin
        stalls_checked++;
        if (!attr_valid)
          fail("attr", $sformatf("attr_valid withdrawn before delivery (cycle %0d)", ccycle));
        else if (attr_data != stall_data || attr_id != stall_id || attr_vertex != stall_vertex)
          fail("attr", $sformatf("attr payload changed while stalled (cycle %0d)", ccycle));
      end
      if (latency_armed && attr_valid) begin
        latency_armed = 0;
        latency_last = ccycle - latency_accept_at;
        latency_samples++;
        if (latency_last > latency_max)
          latency_max = latency_last;
        if (attr_id != latency_id || attr_vertex != 0)
          fail("attr", "first line after an empty block is not vertex 0 of the new primitive");
      end
      if (deliver) begin
        if (lines.size() == 0)
          fail("attr", $sformatf("line id %h vertex %0d delivered with none expected (cycle %0d)",
                                 attr_id, attr_vertex, ccycle));
        else begin
          line_t expected;
          bit [511:0] line;
          expected = lines.pop_front();
          line = line_of(expected.handle);
          if (attr_id != expected.id || attr_vertex != expected.vertex)
            fail("attr", $sformatf("line id %h vertex %0d, expected id %h vertex %0d (cycle %0d)",
                                   attr_id, attr_vertex, expected.id, expected.vertex, ccycle));
          else if (attr_data != line) begin
            int word;
            word = 0;
            for (int k = 15; k >= 0; k--)
              if (attr_data[32*k +: 32] != line[32*k +: 32])
                word = k;
            fail("attr", $sformatf("data of id %h vertex %0d handle %h wrong from bits %0d up: %h, expected %h (cycle %0d)",
                                   expected.id, expected.vertex, expected.handle, 32 * word,
                                   attr_data[32*word +: 32], line[32*word +: 32], ccycle));
          end
          lines_total++;
          lines_cgen++;
          last_delivery_at = ccycle;
          if (lines_total == mark_first)
            mark_first_at = ccycle;
          if (lines_total == mark_last)
            mark_last_at = ccycle;
        end
      end
      stall_pending = attr_valid && !attr_ready;
      stall_data = attr_data;
      stall_id = attr_id;
      stall_vertex = attr_vertex;
    end

    // Intake port
    if (powered && sweep && prim_ready)
      fail("prim", $sformatf("prim_ready high in cclk reset or tag sweep (cycle %0d, %0d after release)",
                             ccycle, ccycle - release_at));
    if (powered && !low && !sweep && prim_ready && !ready_seen) begin
      ready_seen = 1;
      ready_at = ccycle;
    end
    if (powered && !low && release_at > reset_at && ccycle == release_at + SWEEP_CYCLES + 8 && !ready_seen)
      fail("prim", "prim_ready still low 8 cycles after the tag sweep");
    if (accept && powered) begin
      bit [47:0] handles [3];
      handles[0] = prim_handle0;
      handles[1] = prim_handle1;
      handles[2] = prim_handle2;
      if (dying || held) begin
        for (int v = 0; v < 3; v++)
          if (!last_seen_cgen.exists(handles[v]) || last_seen_cgen[handles[v]] + 1 < cgen)
            last_seen_cgen[handles[v]] = cgen - 1;
      end else begin
        if (lines.size() == 0 && !attr_valid) begin
          latency_armed = 1;
          latency_accept_at = ccycle;
          latency_id = prim_id;
        end
        if (prims_cgen == 0)
          first_accept_at = ccycle;
        for (int v = 0; v < 3; v++) begin
          line_t expected;
          expected.id = prim_id;
          expected.vertex = 2'(v);
          expected.handle = handles[v];
          lines.push_back(expected);
          note_handle(handles[v]);
        end
        prims_total++;
        prims_cgen++;
      end
    end
    pending_lines = lines.size();
    if ((pending_lines + 2) / 3 > occupancy_max)
      occupancy_max = (pending_lines + 2) / 3;
    if (pending_lines == 0 || deliver)
      last_delivery_at = ccycle;
    if (pending_lines > 0 && ccycle - last_delivery_at > stall_limit) begin
      fail("attr", $sformatf("no line delivered for %0d cycles with %0d expected (cycle %0d)",
                             stall_limit, pending_lines, ccycle));
      $display("BENCH FAIL");
      $finish;
    end

    // Export bus, two cycles from south to north
    if (powered)
      check_export(ccycle >= reset_at + 1 && ccycle <= reset_at + 3);
    export_valid_hist[1] = export_valid_hist[0];
    export_low_hist[1] = export_low_hist[0];
    export_data_hist[1] = export_data_hist[0];
    export_valid_hist[0] = exp_in_valid;
    export_low_hist[0] = low;
    export_data_hist[0] = exp_in_data;
    export_out_last = exp_out_data;
  end

  // A beat sampled with cclk_rst_n high is due two edges later and a beat
  // sampled with it low never appears. Over the first edges of a reset the
  // output may already be masked, because the reset takes effect two or
  // three cycles after the port.
  function automatic void check_export(bit entering);
    bit    offered;
    bit    allowed;
    bit    required;
    string beat;
    offered = export_valid_hist[1];
    allowed = offered && (entering || !export_low_hist[1]);
    required = offered && !entering && !export_low_hist[1];
    beat = (release_at > reset_at && ccycle - 2 >= release_at - 1 && ccycle - 2 <= release_at + 8)
           ? $sformatf(", beat of edge %0d after the release", ccycle - 1 - release_at) : "";
    if (required)
      export_due++;
    if (offered && !entering && export_low_hist[1])
      export_masked++;

    if (exp_out_valid && !allowed)
      fail("export", offered
           ? $sformatf("exp_out_valid high for a beat offered in cclk reset (cycle %0d%s)", ccycle, beat)
           : $sformatf("exp_out_valid high with no beat two cycles before (cycle %0d)", ccycle));
    else if (!exp_out_valid && required)
      fail("export", $sformatf("beat lost, exp_out_valid low two cycles after it (cycle %0d%s)", ccycle, beat));
    else if (exp_out_valid) begin
      if (exp_out_data != export_data_hist[1])
        fail("export", $sformatf("exp_out_data wrong (cycle %0d%s)", ccycle, beat));
      else begin
        export_checked++;
        export_passed += required;
      end
      export_known = 1;
    end else if (export_known && !offered && exp_out_data != export_out_last)
      fail("export", $sformatf("exp_out_data changed without exp_in_valid (cycle %0d)", ccycle));
  endfunction

endmodule
