// ============================================================================
// pac_link_model.sv: die-to-die link layer and remote memory
// ============================================================================

`timescale 1ns/1ps

module pac_link_model (
  input  logic         lclk,
  input  logic         cclk_rst_n,
  output logic         lclk_rst_n,
  input  logic         ltx_valid,
  input  logic [127:0] ltx_flit,
  output logic         ltx_credit,
  output logic         lrx_valid,
  output logic [127:0] lrx_flit,
  input  logic         lrx_credit
);

  import pac_tb_pkg::*;

  typedef struct {
    bit [47:0] handle;
    bit [5:0]  tag;
    bit [1:0]  epoch;
    int        sent_at;
    int        due;
    bit        current;
  } request_t;

  typedef enum int {REAL, BAD_TYPE, STALE, BAD_TAG, BAD_HANDLE, REPEAT} kind_t;

  // ==========================================================================
  // Controls, written by the test
  // ==========================================================================

  int        round_trip    = 190;
  int        jitter        = 0;
  bit        shuffle       = 0;
  int        credit_mode   = 0;
  int        credit_pct    = 100;
  int        credit_cap    = TX_CREDIT_MAX;
  int        credit_grants = 0;
  int        gap_pct       = 0;
  int        idle_pct      = 0;
  int        bad_type_pct  = 0;
  int        stale_pct     = 0;
  int        bad_tag_pct   = 0;
  bit        crafted       = 0;
  int        reset_request = 0;
  int        pause_at_flit = -1;
  int        header_reset_offset = -1;
  int        header_reset_length = LCLK_RESET_MIN;
  bit        reset_midcycle = 0;
  int        grant_edge     = 0;
  bit [63:0] seed          = 64'h5DEE_CE66_D1CE_0001;

  // ==========================================================================
  // Status, read by the test
  // ==========================================================================

  int          lcycle           = 0;
  int          reset_at         = 0;
  int          release_at       = 0;
  int          tx_held          = 0;
  int          link_credits     = 0;
  int          outstanding_max  = 0;
  int          outstanding_now  = 0;
  int unsigned requests_total   = 0;
  int unsigned requests_current = 0;
  int unsigned requests_checked = 0;
  int unsigned headers_total    = 0;
  int unsigned responses_real   = 0;
  int unsigned responses_stale  = 0;
  int unsigned injected_type    = 0;
  int unsigned injected_stale   = 0;
  int unsigned injected_counted = 0;
  int unsigned late_responses   = 0;
  int unsigned link_resets      = 0;
  int unsigned drop_delivered   = 0;
  int unsigned drop_unsure      = 0;
  int          pending_count    = 0;
  bit          idle_now         = 0;
  int unsigned last_request_at  = 0;
  int unsigned last_header_at   = 0;
  int unsigned my_cgen          = 0;
  bit          link_reset_in_cgen = 0;
  bit          sending          = 0;
  int          finished_at      = -100;
  bit [47:0]   finished_handle;
  int          header_reset_due = -1;
  int          release_driven_at = -1000;

  // Requests per handle, and current-epoch misses that an lclk reset left
  // without their line, removed again by their next request
  int unsigned request_count [bit [47:0]];
  bit          must_repeat [bit [47:0]];

  // Handle of the last current-epoch response for each tag, and responses
  // queued to be sent once more
  bit [47:0]   answered [bit [5:0]];
  request_t    repeats [$];

  request_t pending [$];
  request_t active;
  kind_t    active_kind;
  bit [127:0] flits [5];
  int       flit_count;
  int       flit_index;
  int       drop_recent [$];

  // Epochs a new request may carry, one bit each. Two are allowed after an
  // lclk reset that overlaps a cclk reset, because the advance may fall
  // inside the lclk reset. The first request then fixes it.
  bit [3:0] epoch_now        = 4'b0001;
  bit [3:0] epoch_old        = 4'b0000;
  int       epoch_old_until  = 0;
  bit       port_low_last    = 0;
  bit       core_low_last    = 0;
  int       core_reset_at    = -1000;
  int       core_release_at  = 0;
  int       reset_left       = 24;
  bit       grant_driven     = 0;
  bit       overlap          = 1;
  bit       release_check    = 0;
  int       release_credits  = 0;

  initial begin
    lclk_rst_n = 0;
    ltx_credit = 0;
    lrx_valid  = 0;
    lrx_flit   = '0;
  end

  function automatic bit [3:0] rotate(bit [3:0] mask);
    return {mask[2:0], mask[3]};
  endfunction

  function automatic bit single(bit [3:0] mask);
    return mask == 4'b0001 || mask == 4'b0010 || mask == 4'b0100 || mask == 4'b1000;
  endfunction

  function automatic bit [1:0] epoch_value(bit [3:0] mask);
    for (int e = 0; e < 4; e++)
      if (mask[e])
        return 2'(e);
    return 2'd0;
  endfunction

  function automatic bit [127:0] junk();
    return {next_random(seed), next_random(seed)};
  endfunction

  function automatic int current_outstanding();
    int count;
    count = 0;
    foreach (pending[i])
      if (pending[i].current)
        count++;
    if (sending && active_kind == REAL && active.current)
      count++;
    return count;
  endfunction

  // ==========================================================================
  // Reset observation
  // ==========================================================================

  task automatic link_reset_seen();
    reset_at = lcycle;
    release_check = 0;
    ggen++;
    link_resets++;
    link_reset_in_cgen = 1;
    foreach (pending[i])
      if (pending[i].current)
        must_repeat[pending[i].handle] = 1;
    if (sending && active_kind == REAL && active.current)
      must_repeat[active.handle] = 1;
    pending.delete();
    answered.delete();
    repeats.delete();
    sending = 0;
    tx_held = 0;
    link_credits = 0;
    overlap = !cclk_rst_n || (lcycle - core_reset_at < 24);
    epoch_now = overlap ? 4'b0011 : 4'b0001;
    epoch_old = 4'b0000;
    foreach (drop_recent[i])
      if (lcycle - drop_recent[i] < 300)
        drop_unsure++;
    drop_recent.delete();
  endtask

  task automatic core_reset_seen(bit link_low);
    core_reset_at = lcycle;
    my_cgen++;
    requests_current = 0;
    link_reset_in_cgen = 0;
    must_repeat.delete();
    drop_delivered = 0;
    drop_unsure = 0;
    drop_recent.delete();
    foreach (pending[i])
      pending[i].current = 0;
    active.current = 0;
    answered.delete();
    repeats.delete();
    epoch_old = epoch_now;
    epoch_old_until = lcycle + 16;
    if (link_low || lcycle <= release_at + 12) begin
      epoch_now = epoch_now | rotate(epoch_now);
      overlap = 1;
    end else
      epoch_now = rotate(epoch_now);
  endtask

  // ==========================================================================
  // Request checks
  // ==========================================================================

  task automatic take_request(bit [127:0] flit);
    request_t request;
    bit       is_new;
    bit       is_old;
    int       count;
    string    text;

    requests_total++;
    last_request_at = lcycle;
    if (request_count.exists(flit[47:0]))
      request_count[flit[47:0]]++;
    else
      request_count[flit[47:0]] = 1;
    request.handle = flit[47:0];
    request.tag = flit[121:116];
    request.epoch = flit[123:122];
    request.sent_at = lcycle;
    request.due = lcycle + round_trip + int'(pick(seed, jitter + 1));

    if (tx_held == 0)
      fail("link", "ltx_valid high without a credit held");
    else
      tx_held--;
    if (flit[127:124] != 4'h1)
      fail("link", $sformatf("request type %h, expected 1", flit[127:124]));
    if (flit[115:48] != '0)
      fail("link", $sformatf("request bits 115:48 not zero (%h)", flit[115:48]));
    if (request.tag >= MISS_ENTRIES)
      fail("link", $sformatf("request tag %0d beyond the miss table", request.tag));

    is_new = epoch_now[request.epoch];
    is_old = !is_new && lcycle <= epoch_old_until && epoch_old[request.epoch];
    if (!is_new && !is_old)
      fail("link", $sformatf("request epoch %0d, expected one of %b (cycle %0d)", request.epoch, epoch_now, lcycle));
    if (is_new)
      epoch_now = 4'b0001 << request.epoch;
    request.current = is_new;

    foreach (pending[i])
      if (pending[i].epoch == request.epoch) begin
        if (pending[i].handle == request.handle)
          fail("link", $sformatf("second outstanding request for handle %h in epoch %0d", request.handle, request.epoch));
        if (pending[i].tag == request.tag)
          fail("link", $sformatf("tag %0d already outstanding in epoch %0d", request.tag, request.epoch));
      end
    if (sending && active_kind == REAL && active.epoch == request.epoch) begin
      if (active.handle == request.handle)
        fail("link", $sformatf("request for handle %h while its response is being sent", request.handle));
      if (active.tag == request.tag)
        fail("link", $sformatf("tag %0d reused while its response is being sent", request.tag));
    end

    if (!last_seen_cgen.exists(request.handle) ||
        (last_seen_cgen[request.handle] != cgen && last_seen_cgen[request.handle] + 1 != cgen))
      fail("link", $sformatf("request for handle %h that no current primitive holds", request.handle));

    if (is_new) begin
      if (fetched_ggen.exists(request.handle) && fetched_ggen[request.handle] == ggen &&
          set_lines[index_of(request.handle)] <= 2)
        fail("link", $sformatf("handle %h fetched again although its set holds %0d lines",
                               request.handle, set_lines[index_of(request.handle)]));
      count = current_outstanding() + 1;
      if (count > int'(limit_bound))
        fail("link", $sformatf("%0d requests outstanding, limit %0d", count, limit_bound));
      if (count > outstanding_max)
        outstanding_max = count;
      requests_current++;
      last_request_cgen[request.handle] = my_cgen;
      must_repeat.delete(request.handle);
    end
    requests_checked++;
    pending.push_back(request);
  endtask

  // ==========================================================================
  // Responses
  // ==========================================================================

  task automatic load_real(request_t request);
    bit [511:0] line;
    line = line_of(request.handle);
    flits[0] = {4'h2, request.epoch, request.tag, 68'd0, request.handle};
    for (int k = 0; k < 4; k++)
      flits[k+1] = line[128*k +: 128];
    flit_count = 5;
  endtask

  function automatic bit [127:0] decoy();
    bit [127:0] flit;
    flit = junk();
    if (crafted && pending.size() > 0) begin
      request_t target;
      target = pending[pick(seed, pending.size())];
      flit = {4'h2, target.epoch, target.tag, 68'd0, target.handle};
    end
    return flit;
  endfunction

  // Every tag answered in this epoch is answered again, with junk data. The
  // test calls this only while no request is outstanding, so each of them
  // names an entry that awaits no line and must be dropped and counted.
  function automatic void repeat_answers();
    foreach (answered[tag]) begin
      request_t again;
      again.tag = tag;
      again.handle = answered[tag];
      repeats.push_back(again);
    end
  endfunction

  task automatic start_response();
    int  due [$];
    int  chosen;
    int  roll;
    bit  stable;

    // Injected drops wait for a known epoch and a settled block, so that each
    // one is counted exactly once.
    stable = single(epoch_now) && cclk_rst_n && lcycle > core_release_at + 150 &&
             lcycle > release_at + 100 && core_reset_at < core_release_at;

    // Repeated responses
    if (repeats.size() > 0 && stable) begin
      request_t again;
      again = repeats.pop_front();
      flits[0] = {4'h2, epoch_value(epoch_now), again.tag, 68'd0, again.handle};
      for (int k = 1; k < 5; k++)
        flits[k] = junk();
      flit_count = 5;
      active_kind = REPEAT;
      flit_index = 0;
      sending = 1;
      return;
    end

    foreach (pending[i])
      if (pending[i].due <= lcycle + 1)
        due.push_back(i);
    if (due.size() == 0)
      return;
    if (pick(seed, 100) < idle_pct)
      return;
    roll = int'(pick(seed, 100));
    if (roll < bad_type_pct) begin
      flits[0] = junk();
      while (flits[0][127:124] == 4'h2)
        flits[0][127:124] = 4'(pick(seed, 16));
      flit_count = 1;
      active_kind = BAD_TYPE;
      injected_type++;
    end else if (stable && roll < bad_type_pct + stale_pct) begin
      request_t target;
      target = pending[due[pick(seed, due.size())]];
      // Two or three epochs back, never the one a cclk reset may move to next
      target.epoch = epoch_value(epoch_now) + 2'(2 + pick(seed, 2));
      load_real(target);
      flits[0][123:122] = target.epoch;
      for (int k = 1; k < 5; k++)
        flits[k] = decoy();
      active_kind = STALE;
      injected_stale++;
    end else if (stable && roll < bad_type_pct + stale_pct + bad_tag_pct) begin
      request_t target;
      target.epoch = epoch_value(epoch_now);
      if (pick(seed, 2) == 0 || pending.size() == 0) begin
        target.tag = 6'(MISS_ENTRIES + pick(seed, 64 - MISS_ENTRIES));
        target.handle = next_random(seed);
        active_kind = BAD_TAG;
      end else begin
        request_t real_request;
        real_request = pending[due[pick(seed, due.size())]];
        target.tag = real_request.tag;
        target.handle = real_request.handle ^ (48'h1 << pick(seed, 48));
        active_kind = BAD_HANDLE;
      end
      flits[0] = {4'h2, target.epoch, target.tag, 68'd0, target.handle};
      for (int k = 1; k < 5; k++)
        flits[k] = decoy();
      flit_count = 5;
      injected_counted++;
    end else begin
      chosen = due[0];
      if (shuffle)
        chosen = due[pick(seed, due.size())];
      else
        foreach (due[i])
          if (pending[due[i]].due < pending[chosen].due)
            chosen = due[i];
      active = pending[chosen];
      pending.delete(chosen);
      load_real(active);
      active_kind = REAL;
      if (lcycle + 1 - active.sent_at > 2048)
        late_responses++;
    end
    flit_index = 0;
    sending = 1;
  endtask

  task automatic finish_response();
    sending = 0;
    finished_at = lcycle;
    finished_handle = active.handle;
    case (active_kind)
      REAL: begin
        if (active.current) begin
          fetched_ggen[active.handle] = ggen;
          answered[active.tag] = active.handle;
          responses_real++;
        end else
          responses_stale++;
      end
      BAD_TAG, BAD_HANDLE, REPEAT: begin
        drop_delivered++;
        drop_recent.push_back(lcycle);
        if (drop_recent.size() > 64)
          void'(drop_recent.pop_front());
      end
      default: ;
    endcase
  endtask

  function automatic bit idle();
    return pending.size() == 0 && repeats.size() == 0 && !sending && link_credits == RX_ROOM && lclk_rst_n &&
           reset_left == 0 && lcycle > release_at + 80;
  endfunction

  // ==========================================================================
  // Per-cycle link layer
  // ==========================================================================

  always @(posedge lclk) begin
    bit port_low;
    bit core_low;
    bit lag;
    bit held;
    bit next_low;
    bit drive_valid;
    bit [127:0] drive_flit;
    bit grant;

    lcycle++;
    port_low = !lclk_rst_n;
    core_low = !cclk_rst_n;

    if (port_low && !port_low_last)
      link_reset_seen();
    if (!port_low && port_low_last) begin
      release_at = lcycle;
      release_credits = 0;
      release_check = !overlap && cclk_rst_n;
    end
    port_low_last = port_low;

    if (core_low && !core_low_last)
      core_reset_seen(port_low);
    if (!core_low && core_low_last)
      core_release_at = lcycle;
    core_low_last = core_low;
    if (core_low && (port_low || lcycle <= release_at + 76))
      release_check = 0;

    // Monitor
    lag = port_low && lcycle <= reset_at + 3;
    held = !lag && (port_low || lcycle <= release_at + 2);
    if (held) begin
      if (ltx_valid)
        fail("link", $sformatf("ltx_valid high in lclk reset (cycle %0d)", lcycle));
      if (lrx_credit)
        fail("link", $sformatf("lrx_credit high in lclk reset (cycle %0d)", lcycle));
    end else if (!lag) begin
      // The request path is flushed in a cclk reset, and no lookup runs
      // until the tag sweep after it is over.
      if (ltx_valid && core_reset_at > core_release_at && lcycle > core_reset_at + 16)
        fail("link", $sformatf("request sent in cclk reset (cycle %0d)", lcycle));
      if (ltx_valid && core_release_at > core_reset_at && lcycle <= core_release_at + 60)
        fail("link", $sformatf("request sent %0d cycles after a cclk reset", lcycle - core_release_at));
      if (ltx_valid)
        take_request(ltx_flit);
      if (lrx_credit) begin
        link_credits++;
        release_credits++;
        if (link_credits > RX_ROOM)
          fail("link", $sformatf("link layer holds %0d receive credits", link_credits));
      end
    end
    if (grant_driven && !port_low)
      tx_held++;
    if (release_check && lcycle == release_at + 11 && release_credits == 0)
      fail("link", "no receive credit within 8 cycles of the lclk reset");
    if (release_check && lcycle == release_at + 76) begin
      if (release_credits < RX_ROOM)
        fail("link", $sformatf("%0d receive credits after the lclk reset, expected 64", release_credits));
      release_check = 0;
    end
    outstanding_now = current_outstanding();
    pending_count = pending.size();
    idle_now = idle();

    // Link reset for the next cycle
    if (reset_left > 0) begin
      reset_left--;
      if (reset_left == 0) begin
        release_driven_at = lcycle;
        if (reset_midcycle)
          lclk_rst_n <= #(0.5) 1'b1;
        else
          lclk_rst_n <= 1;
      end
    end else if (reset_request > 0) begin
      reset_left = reset_request;
      reset_request = 0;
      if (reset_midcycle)
        lclk_rst_n <= #(0.5) 1'b0;
      else
        lclk_rst_n <= 0;
    end
    next_low = reset_left > 0;

    // Drive
    drive_valid = 0;
    drive_flit = junk();
    grant = 0;
    if (!next_low && !port_low) begin
      if (!sending)
        start_response();
      if (sending && link_credits > 0 && flit_index != pause_at_flit &&
          !(flit_index > 0 && pick(seed, 100) < gap_pct)) begin
        drive_valid = 1;
        drive_flit = flits[flit_index];
        if (flit_index == 0 && active_kind != BAD_TYPE) begin
          headers_total++;
          last_header_at = lcycle + 1;
        end
        if (flit_index == 0 && active_kind == REAL && header_reset_offset >= 0) begin
          header_reset_due = lcycle + header_reset_offset;
          header_reset_offset = -1;
        end
        link_credits--;
        flit_index++;
        if (flit_index == flit_count)
          finish_response();
      end
      if (lcycle >= release_at + 8 && tx_held < TX_CREDIT_MAX)
        case (credit_mode)
          0: grant = 1;
          1: grant = pick(seed, 100) < credit_pct;
          2: grant = tx_held < credit_cap;
          default: begin
            grant = credit_grants > 0;
            if (grant)
              credit_grants--;
          end
        endcase
    end

    // One credit sampled at edge grant_edge after the release. For edge 1 it
    // is driven while the port is still low, because the release falls
    // inside the cycle that ends at that edge.
    if (grant_edge > 0 && reset_left == 0 && lcycle == release_driven_at + grant_edge - 1) begin
      grant = 1;
      grant_edge = 0;
    end

    // Link reset placed against a response header; the block sees it
    // together with the flit driven in this cycle.
    if (header_reset_due == lcycle && reset_left == 0) begin
      header_reset_due = -1;
      reset_left = header_reset_length;
      lclk_rst_n <= 0;
      grant = 0;
    end

    grant_driven = grant;
    lrx_valid <= drive_valid;
    lrx_flit <= drive_flit;
    ltx_credit <= grant;
  end

endmodule
