-- ============================================================================
-- link.m: link requests, responses, credits, epoch and resets
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  ENTRIES  : 2;
  HANDLES  : 2;
  EPOCHS   : 4;
  TX_CAP   : 1;
  RX_CAP   : 2;
  DEPTH    : 2;
  POOL     : 2;

  -- 0 models the specification as written, 1 freezes a half's pointers until
  -- the other half is seen in reset
  POINTER_HANDSHAKE : 1;

type
  entry_t   : 0..ENTRIES-1;
  handle_t  : scalarset(HANDLES);
  epoch_t   : 0..EPOCHS-1;
  pointer_t : 0..2*DEPTH-1;
  slot_t    : 0..DEPTH-1;
  pool_t    : 0..POOL-1;
  tx_t      : 0..TX_CAP;
  rx_t      : 0..RX_CAP;

  entry_state_t : enum { FREE, UNREQUESTED, REQUESTED, FILLED };
  frame_t       : enum { HEADER, DATA, DROP };

  -- stale: the request was sent before a reset that made it obsolete
  message_t : record
    valid  : boolean;
    header : boolean;
    tag    : entry_t;
    handle : handle_t;
    epoch  : epoch_t;
    stale  : boolean;
  end;

  entry_rec_t : record
    state  : entry_state_t;
    handle : handle_t;
  end;

  fill_t : record
    valid  : boolean;
    entry  : entry_t;
    handle : handle_t;
    data   : handle_t;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  -- cclk domain
  entries      : array [entry_t] of entry_rec_t;
  collector    : frame_t;
  collect_tag  : entry_t;
  fill         : fill_t;
  cclk_reset   : boolean;
  lreset_seen  : boolean;
  request_wr   : pointer_t;
  request_rd_c : pointer_t;
  response_rd  : pointer_t;
  response_wr_c: pointer_t;

  -- lclk domain
  lclk_reset    : boolean;
  chalf_seen    : boolean;
  epoch         : epoch_t;
  tx_credits    : tx_t;
  tx_credit_reg : boolean;
  rx_held       : rx_t;
  framing       : frame_t;
  request_rd    : pointer_t;
  request_wr_l  : pointer_t;
  response_wr   : pointer_t;
  response_rd_l : pointer_t;

  -- crossing storage
  request_fifo  : array [slot_t] of message_t;
  response_fifo : array [slot_t] of message_t;

  -- link layer and remote side
  link_tx    : tx_t;
  link_rx    : rx_t;
  pool       : array [pool_t] of message_t;
  current    : message_t;
  data_next  : boolean;

  -- reset bookkeeping
  cclk_settled : boolean;
  lclk_settled : boolean;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function chalf_reset() : boolean;
begin
  return cclk_reset | lreset_seen;
end;

function lhalf_reset() : boolean;
begin
  return lclk_reset | chalf_seen;
end;

function distance(a : pointer_t; b : pointer_t) : 0..2*DEPTH-1;
begin
  return (a + 2*DEPTH - b) % (2*DEPTH);
end;

function pool_used() : 0..POOL;
var n : 0..POOL;
begin
  n := 0;
  for p : pool_t do
    if pool[p].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

function flits_held() : 0..DEPTH;
var n : 0..DEPTH;
begin
  n := 0;
  for s : slot_t do
    if response_fifo[s].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

procedure clear_message(var m : message_t);
begin
  m.valid := false;
  undefine m.header;
  undefine m.tag;
  undefine m.handle;
  undefine m.epoch;
  undefine m.stale;
end;

procedure clear_fill();
begin
  fill.valid := false;
  undefine fill.entry;
  undefine fill.handle;
  undefine fill.data;
end;

procedure clear_collector();
begin
  collector := HEADER;
  undefine collect_tag;
end;

procedure clear_entry(e : entry_t);
begin
  entries[e].state := FREE;
  undefine entries[e].handle;
end;

-- cclk half of the crossing
procedure clear_chalf_pointers();
begin
  request_wr := 0;
  request_rd_c := 0;
  response_rd := 0;
  response_wr_c := 0;
end;

-- lclk half of the crossing
procedure clear_lhalf_pointers();
begin
  request_rd := 0;
  request_wr_l := 0;
  response_wr := 0;
  response_rd_l := 0;
end;

procedure mark_stale();
begin
  for p : pool_t do
    if pool[p].valid then
      pool[p].stale := true;
    end;
  end;
  if current.valid then
    current.stale := true;
  end;
  for s : slot_t do
    if request_fifo[s].valid then
      request_fifo[s].stale := true;
    end;
    if response_fifo[s].valid then
      response_fifo[s].stale := true;
    end;
  end;
end;

-- both halves held in reset with cleared pointers: the crossing is flushed
procedure check_settled();
begin
  if chalf_reset() & lhalf_reset()
   & request_wr = 0 & request_rd_c = 0 & response_rd = 0 & response_wr_c = 0
   & request_rd = 0 & request_wr_l = 0 & response_wr = 0 & response_rd_l = 0 then
    for s : slot_t do
      clear_message(request_fifo[s]);
      clear_message(response_fifo[s]);
    end;
    if cclk_reset then
      cclk_settled := true;
    end;
    if lclk_reset then
      lclk_settled := true;
    end;
  end;
end;

-- a half clears its pointers on entering reset, or with the handshake only
-- once the other half is seen in reset
procedure chalf_enters();
begin
  clear_collector();
  clear_fill();
  if POINTER_HANDSHAKE = 0 | lclk_reset then
    clear_chalf_pointers();
  end;
end;

-- ----------------------------------------------------------------------------
-- Reset
-- ----------------------------------------------------------------------------

startstate
begin
  for e : entry_t do
    clear_entry(e);
  end;
  clear_collector();
  clear_fill();
  cclk_reset := false;
  lreset_seen := false;
  clear_chalf_pointers();
  lclk_reset := false;
  chalf_seen := false;
  epoch := 0;
  tx_credits := 0;
  tx_credit_reg := false;
  rx_held := 0;
  framing := HEADER;
  clear_lhalf_pointers();
  for s : slot_t do
    clear_message(request_fifo[s]);
    clear_message(response_fifo[s]);
  end;
  link_tx := 0;
  link_rx := 0;
  for p : pool_t do
    clear_message(pool[p]);
  end;
  clear_message(current);
  data_next := false;
  cclk_settled := false;
  lclk_settled := false;
end;

-- ----------------------------------------------------------------------------
-- Miss table and collector, cclk
-- ----------------------------------------------------------------------------

ruleset e : entry_t; h : handle_t do
rule "allocate"
  !cclk_reset & entries[e].state = FREE
& forall f : entry_t do
    entries[f].state = FREE | entries[f].state = FILLED | entries[f].handle != h
  end
==>
begin
  entries[e].state := UNREQUESTED;
  entries[e].handle := h;
end;
end;

ruleset e : entry_t do
rule "release"
  entries[e].state = FILLED
==>
begin
  clear_entry(e);
end;
end;

rule "pass request"
  !chalf_reset()
& distance(request_wr, request_rd_c) < DEPTH
& exists e : entry_t do entries[e].state = UNREQUESTED end
==>
var first : entry_t;
begin
  for e : entry_t do
    if entries[e].state = UNREQUESTED & isundefined(first) then
      first := e;
    end;
  end;
  alias slot : request_fifo[request_wr % DEPTH] do
    assert !slot.valid "request FIFO overwritten";
    slot.valid := true;
    slot.header := true;
    slot.tag := first;
    slot.handle := entries[first].handle;
    undefine slot.epoch;
    slot.stale := false;
  end;
  request_wr := (request_wr + 1) % (2*DEPTH);
  entries[first].state := REQUESTED;
end;

rule "collect flit"
  !chalf_reset() & !fill.valid & response_wr_c != response_rd
==>
var flit : message_t;
begin
  flit := response_fifo[response_rd % DEPTH];
  assert flit.valid "response FIFO read while empty";
  clear_message(response_fifo[response_rd % DEPTH]);
  response_rd := (response_rd + 1) % (2*DEPTH);

  if collector = HEADER then
    assert flit.header "data flit taken as a header";
    if entries[flit.tag].state = REQUESTED & entries[flit.tag].handle = flit.handle then
      assert !flit.stale "response to an obsolete request accepted";
      collector := DATA;
      collect_tag := flit.tag;
    else
      collector := DROP;
    end;
  else
    assert !flit.header "header taken as a data flit";
    if collector = DATA then
      fill.valid := true;
      fill.entry := collect_tag;
      fill.handle := entries[collect_tag].handle;
      fill.data := flit.handle;
    end;
    clear_collector();
  end;
end;

rule "write fill"
  !chalf_reset() & fill.valid
==>
begin
  assert entries[fill.entry].state = REQUESTED
       & entries[fill.entry].handle = fill.handle
       & fill.data = fill.handle
    "fill lands in a line that its entry does not own";
  entries[fill.entry].state := FILLED;
  clear_fill();
end;

-- ----------------------------------------------------------------------------
-- Resets and reset synchronizers
-- ----------------------------------------------------------------------------

-- four epochs outlast the longest response, so a reset never reuses an epoch
-- that a response in flight still carries
rule "cclk reset asserted"
  !cclk_reset
& forall p : pool_t do !pool[p].valid | pool[p].epoch != (epoch + 1) % EPOCHS end
& (!current.valid | current.epoch != (epoch + 1) % EPOCHS)
==>
begin
  cclk_reset := true;
  cclk_settled := false;
  for e : entry_t do
    clear_entry(e);
  end;
  mark_stale();
  chalf_enters();
  check_settled();
end;

rule "cclk reset released"
  cclk_reset & cclk_settled
==>
begin
  cclk_reset := false;
end;

rule "lclk reset asserted"
  !lclk_reset
==>
begin
  lclk_reset := true;
  lclk_settled := false;
  epoch := 0;
  tx_credits := 0;
  tx_credit_reg := false;
  rx_held := 0;
  framing := HEADER;
  if POINTER_HANDSHAKE = 0 | chalf_reset() then
    clear_lhalf_pointers();
  end;

  -- the link layer and remote side discard everything in flight
  link_tx := 0;
  link_rx := 0;
  for p : pool_t do
    clear_message(pool[p]);
  end;
  clear_message(current);
  data_next := false;
  check_settled();
end;

rule "lclk reset released"
  lclk_reset & lclk_settled
==>
begin
  lclk_reset := false;
end;

rule "lclk reset seen in cclk"
  lreset_seen != lclk_reset
==>
begin
  lreset_seen := lclk_reset;
  if lreset_seen then
    for e : entry_t do
      if entries[e].state = REQUESTED then
        entries[e].state := UNREQUESTED;
      end;
    end;
    chalf_enters();
  end;
  check_settled();
end;

rule "cclk half seen in lclk"
  chalf_seen != chalf_reset()
==>
begin
  chalf_seen := chalf_reset();
  if chalf_seen & !lclk_reset then
    epoch := (epoch + 1) % EPOCHS;
  end;
  if chalf_seen then
    clear_lhalf_pointers();
  end;

  -- the rest of a response in progress is dropped, even after the reset
  if chalf_seen & framing = DATA then
    framing := DROP;
  end;
  check_settled();
end;

-- with the handshake the cclk half clears once the lclk half is in reset
rule "lclk half seen in cclk"
  POINTER_HANDSHAKE = 1 & chalf_reset() & lhalf_reset()
& (request_wr != 0 | request_rd_c != 0 | response_rd != 0 | response_wr_c != 0)
==>
begin
  clear_chalf_pointers();
  check_settled();
end;

-- ----------------------------------------------------------------------------
-- Pointer synchronizers
-- ----------------------------------------------------------------------------

rule "request write pointer seen in lclk"
  !lhalf_reset() & request_wr_l != request_wr
==>
begin
  request_wr_l := request_wr;
end;

rule "request read pointer seen in cclk"
  !chalf_reset() & request_rd_c != request_rd
==>
begin
  request_rd_c := request_rd;
end;

rule "response write pointer seen in cclk"
  !chalf_reset() & response_wr_c != response_wr
==>
begin
  response_wr_c := response_wr;
end;

rule "response read pointer seen in lclk"
  !lhalf_reset() & response_rd_l != response_rd
==>
begin
  response_rd_l := response_rd;
end;

-- ----------------------------------------------------------------------------
-- Request path, lclk
-- ----------------------------------------------------------------------------

rule "link grants a transmit credit"
  !lclk_reset & !tx_credit_reg & link_tx < TX_CAP & link_tx + pool_used() < POOL
==>
begin
  link_tx := link_tx + 1;
  tx_credit_reg := true;
end;

rule "count transmit credit"
  tx_credit_reg
==>
begin
  assert tx_credits < TX_CAP "transmit credits above capacity";
  tx_credits := tx_credits + 1;
  tx_credit_reg := false;
end;

rule "send request"
  !lhalf_reset() & tx_credits > 0 & request_wr_l != request_rd
==>
var flit : message_t;
var room : pool_t;
begin
  flit := request_fifo[request_rd % DEPTH];
  assert flit.valid "request FIFO read while empty";
  clear_message(request_fifo[request_rd % DEPTH]);
  request_rd := (request_rd + 1) % (2*DEPTH);
  tx_credits := tx_credits - 1;
  assert link_tx > 0 "request sent without a credit";
  link_tx := link_tx - 1;

  for p : pool_t do
    if !pool[p].valid then
      room := p;
    end;
  end;
  assert !isundefined(room) "remote side overrun";
  pool[room] := flit;
  pool[room].epoch := epoch;
end;

-- ----------------------------------------------------------------------------
-- Response path, lclk
-- ----------------------------------------------------------------------------

ruleset p : pool_t do
rule "remote answers"
  !lclk_reset & pool[p].valid & !current.valid
==>
begin
  current := pool[p];
  clear_message(pool[p]);
  data_next := false;
end;
end;

rule "link sends a flit"
  !lclk_reset & current.valid & link_rx > 0
==>
var flit : message_t;
begin
  link_rx := link_rx - 1;
  assert rx_held > 0 "flit received without a credit";
  rx_held := rx_held - 1;

  flit := current;
  flit.header := !data_next;
  if data_next then
    clear_message(current);
    data_next := false;
  else
    data_next := true;
  end;

  -- framing and epoch check before the FIFO
  if framing = HEADER then
    assert flit.header "response framing lost";
    if lhalf_reset() | flit.epoch != epoch then
      framing := DROP;
    else
      framing := DATA;
    end;
  else
    assert !flit.header "response framing lost";
    if lhalf_reset() then
      framing := DROP;
    end;
  end;

  if framing != DROP & !lhalf_reset() then
    alias slot : response_fifo[response_wr % DEPTH] do
      assert !slot.valid "response FIFO overwritten";
      slot := flit;
    end;
    response_wr := (response_wr + 1) % (2*DEPTH);
  end;
  if !flit.header then
    framing := HEADER;
  end;
end;

rule "return a receive credit"
  !lclk_reset
& rx_held + distance(response_wr, response_rd_l) < RX_CAP
==>
begin
  rx_held := rx_held + 1;
  assert link_rx < RX_CAP "receive credits above capacity";
  link_rx := link_rx + 1;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "transmit credits match the link layer"
  lclk_reset | link_tx = tx_credits + (tx_credit_reg ? 1 : 0);

invariant "receive credits match the link layer"
  lclk_reset | link_rx = rx_held;

invariant "receive credits cover the flits held"
  chalf_reset() | lhalf_reset() | rx_held + flits_held() <= RX_CAP;

-- every requested entry has its request or response somewhere, or an lclk
-- reset is on its way to send it again
invariant "no request is lost"
  forall e : entry_t do
    entries[e].state != REQUESTED
    | lclk_reset | lreset_seen
    | (exists s : slot_t do
         request_fifo[s].valid & !request_fifo[s].stale & request_fifo[s].tag = e
       end)
    | (exists p : pool_t do pool[p].valid & !pool[p].stale & pool[p].tag = e end)
    | (current.valid & !current.stale & current.tag = e)
    | (exists s : slot_t do
         response_fifo[s].valid & !response_fifo[s].stale & response_fifo[s].tag = e
       end)
    | (collector = DATA & collect_tag = e)
    | (fill.valid & fill.entry = e)
  end;

liveness "every credit can come back"
  link_rx = RX_CAP & link_tx = TX_CAP;

liveness "every miss can be filled"
  forall e : entry_t do
    entries[e].state = FREE | entries[e].state = FILLED
  end;
