-- address a lies in channel a, so a two-piece burst splits at the granule
-- boundary into one piece on each channel

const
  -- 0: reads, 1: writes, 2: exclusive access
  SCENARIO: 0;

  PORTS: 2;
  ADDRS: 2;
  IDS: 2;
  TRACKER: 2;
  BURSTS: 2;
  PIECES: 2;

  -- design rules, each false only to reproduce its counterexample
  SAME_ID_HOLD: true;
  XREAD_WAITS_FOR_WRITES: true;
  XWRITE_BLOCKS_WRITES: true;
  XPASS_CLEARS_OTHERS: true;
  XFAIL_CLEARS_OWN_ONLY: true;

type
  port_t: 0..PORTS-1;
  addr_t: 0..ADDRS-1;
  id_t: 0..IDS-1;
  index_t: 0..TRACKER-1;
  queue_count_t: 0..TRACKER;
  tag_t: 0..BURSTS-1;
  burst_count_t: 0..BURSTS;
  piece_t: 0..PIECES-1;
  pieces_t: 0..PIECES;
  value_t: 0..PORTS;
  writes_t: 0..PORTS*TRACKER;
  dir_t: enum {RD, WR};
  resp_t: enum {OKAY, EXOKAY, SLVERR, DECERR};
  xstate_t: enum {X_IDLE, X_READING, X_RESERVED, X_WRITING};

  -- accepted burst as the partition holds it (order queue, tracker pointers,
  -- reassembly slots or B merge)
  burst_t: record
    id: id_t;
    pieces: pieces_t;
    base: addr_t;
    excl: boolean;
    split: pieces_t;
    done: array[piece_t] of boolean;
    index: array[piece_t] of index_t;
    data: array[piece_t] of value_t;
    resp: array[piece_t] of resp_t;
    xseen: boolean;
    xpass: boolean;
    sent: pieces_t;
  end;

  -- what the initiator expects, filled in by the channel as it serves pieces
  expect_t: record
    id: id_t;
    pieces: pieces_t;
    base: addr_t;
    excl: boolean;
    performed: array[piece_t] of boolean;
    data: array[piece_t] of value_t;
    resp: array[piece_t] of resp_t;
    xpass: boolean;
    beats: pieces_t;
  end;

  entry_t: record
    valid: boolean;
    id: id_t;
    addr: addr_t;
    excl: boolean;
    tag: tag_t;
    piece: piece_t;
  end;

  request_t: record
    index: index_t;
    id: id_t;
    addr: addr_t;
    excl: boolean;
    tag: tag_t;
    piece: piece_t;
  end;

  queue_t: record
    count: queue_count_t;
    slot: array[index_t] of request_t;
  end;

  held_t: record
    valid: boolean;
    addr: addr_t;
    excl: boolean;
    strobes: boolean;
    tag: tag_t;
    piece: piece_t;
  end;

  order_t: record
    count: burst_count_t;
    tag: array[tag_t] of tag_t;
  end;

  reservation_t: record
    valid: boolean;
    id: id_t;
    addr: addr_t;
  end;

  xcheck_t: record
    state: xstate_t;
    addr: addr_t;
    clean: boolean;
    hit: boolean;
  end;

var
  memory: array[addr_t] of value_t;
  order: array[port_t] of array[dir_t] of order_t;
  expect: array[port_t] of array[dir_t] of array[tag_t] of expect_t;
  burst: array[port_t] of array[dir_t] of array[tag_t] of burst_t;
  tracker: array[port_t] of array[dir_t] of array[index_t] of entry_t;
  queue: array[port_t] of array[dir_t] of array[addr_t] of queue_t;
  held: array[port_t] of array[dir_t] of array[index_t] of held_t;
  writes: array[addr_t] of writes_t;
  locked: array[addr_t] of boolean;
  lock_port: array[addr_t] of port_t;
  lock_index: array[addr_t] of index_t;
  reservation: array[port_t] of reservation_t;
  xcheck: array[port_t] of xcheck_t;

function piece_addr(base: addr_t; piece: piece_t): addr_t;
begin
  return (base + piece) % ADDRS;
end;

function worse(a: resp_t; b: resp_t): resp_t;
begin
  if a = DECERR | b = DECERR then
    return DECERR;
  elsif a = SLVERR | b = SLVERR then
    return SLVERR;
  else
    return OKAY;
  end;
end;

-- in the read and write scenarios port 0 issues every plain kind of burst
-- in that direction with two ids (a read split only from address 0, so that
-- B merge alone sees both orders of SLVERR and DECERR), and port 1 writes
-- single pieces one at a time; in the exclusive scenario both ports run exclusive pairs of id 0
-- and plain single-piece writes, all to address 0
function may_issue(p: port_t; d: dir_t; id: id_t; pieces: pieces_t; base: addr_t; excl: boolean): boolean;
begin
  if pieces = 2 & base != 0 & d = RD then
    return false;
  end;
  if pieces = 0 & (base != 0 | excl) then
    return false;
  end;
  if excl & (pieces != 1 | id != 0) then
    return false;
  end;
  if SCENARIO = 2 then
    return id = 0 & pieces = 1 & base = 0 & (excl | d = WR);
  end;
  if p = 1 then
    return id = 0 & pieces = 1 & d = WR & !excl;
  end;
  return !excl & (d = RD) = (SCENARIO = 0);
end;

function burst_limit(p: port_t): burst_count_t;
begin
  if SCENARIO != 2 & p = 1 then
    return 1;
  end;
  return BURSTS;
end;

function may_error(p: port_t): boolean;
begin
  return SCENARIO != 2 & p = 0;
end;

-- checker's own ranking, kept apart from the merge above
function severity(r: resp_t): 0..2;
begin
  switch r
    case DECERR: return 2;
    case SLVERR: return 1;
    else return 0;
  end;
end;

function tag_used(p: port_t; d: dir_t; t: tag_t): boolean;
begin
  for k: tag_t do
    if k < order[p][d].count then
      if order[p][d].tag[k] = t then
        return true;
      end;
    end;
  end;
  return false;
end;

function position(p: port_t; d: dir_t; t: tag_t): tag_t;
begin
  for k: tag_t do
    if k < order[p][d].count then
      if order[p][d].tag[k] = t then
        return k;
      end;
    end;
  end;
  error "tag not in the order queue";
end;

-- the oldest accepted burst of this id
function oldest_of_id(p: port_t; d: dir_t; id: id_t): tag_t;
begin
  for k: tag_t do
    if k < order[p][d].count then
      if expect[p][d][order[p][d].tag[k]].id = id then
        return order[p][d].tag[k];
      end;
    end;
  end;
  error "response for an id with nothing outstanding";
end;

function xread_waiting(a: addr_t): boolean;
begin
  for p: port_t do
    if queue[p][RD][a].count > 0 then
      if queue[p][RD][a].slot[0].excl then
        return true;
      end;
    end;
  end;
  return false;
end;

function hold(p: port_t; d: dir_t; id: id_t; a: addr_t): boolean;
begin
  for i: index_t do
    if tracker[p][d][i].valid then
      if tracker[p][d][i].id = id & tracker[p][d][i].addr = a then
        return true;
      end;
    end;
  end;
  return false;
end;

function next_tag(p: port_t; d: dir_t): tag_t;
begin
  for k: tag_t do
    if k < order[p][d].count then
      if burst[p][d][order[p][d].tag[k]].split < burst[p][d][order[p][d].tag[k]].pieces then
        return order[p][d].tag[k];
      end;
    end;
  end;
  error "no piece left to split";
end;

function can_split(p: port_t; d: dir_t): boolean;
var t: tag_t;
begin
  if !exists k: tag_t do
       k < order[p][d].count
       & burst[p][d][order[p][d].tag[k]].split < burst[p][d][order[p][d].tag[k]].pieces
     end then
    return false;
  end;
  if forall i: index_t do tracker[p][d][i].valid end then
    return false;
  end;
  t := next_tag(p, d);
  return !(SAME_ID_HOLD
           & hold(p, d, burst[p][d][t].id, piece_addr(burst[p][d][t].base, burst[p][d][t].split)));
end;

function held_writes(a: addr_t): writes_t;
var n: writes_t;
begin
  n := 0;
  for p: port_t do
    for i: index_t do
      if held[p][WR][i].valid then
        if held[p][WR][i].addr = a then
          n := n + 1;
        end;
      end;
    end;
  end;
  return n;
end;

procedure clear_entry(var e: entry_t);
begin
  e.valid := false;
  undefine e.id;
  undefine e.addr;
  undefine e.excl;
  undefine e.tag;
  undefine e.piece;
end;

procedure pop_queue(var q: queue_t);
begin
  for k: index_t do
    if k + 1 < q.count then
      q.slot[k] := q.slot[k + 1];
    end;
  end;
  q.count := q.count - 1;
  undefine q.slot[q.count];
end;

procedure pop_order(p: port_t; d: dir_t);
var t: tag_t;
begin
  t := order[p][d].tag[0];
  for k: tag_t do
    if k + 1 < order[p][d].count then
      order[p][d].tag[k] := order[p][d].tag[k + 1];
    end;
  end;
  order[p][d].count := order[p][d].count - 1;
  undefine order[p][d].tag[order[p][d].count];
  undefine burst[p][d][t];
  undefine expect[p][d][t];
end;

-- every older piece of this port, direction and id at the same address is done
procedure check_order(p: port_t; d: dir_t; t: tag_t; a: addr_t);
var n: tag_t;
begin
  n := position(p, d, t);
  for k: tag_t do
    if k < n then
      alias e: expect[p][d][order[p][d].tag[k]] do
        if e.id = expect[p][d][t].id then
          for m: piece_t do
            if m < e.pieces then
              if piece_addr(e.base, m) = a then
                assert e.performed[m] "same-id pieces to one address performed out of order";
              end;
            end;
          end;
        end;
      end;
    end;
  end;
end;

procedure reserve(p: port_t; id: id_t; a: addr_t);
begin
  reservation[p].valid := true;
  reservation[p].id := id;
  reservation[p].addr := a;
end;

procedure unreserve(p: port_t);
begin
  reservation[p].valid := false;
  undefine reservation[p].id;
  undefine reservation[p].addr;
end;

procedure clear_overlapping(a: addr_t);
begin
  for q: port_t do
    if reservation[q].valid then
      if reservation[q].addr = a then
        unreserve(q);
      end;
    end;
  end;
end;

-- checker: a granted write that will change memory counts against every open
-- exclusive sequence on its address but the writer's own passed one
procedure note_write(a: addr_t; writer: port_t; passed: boolean);
begin
  for q: port_t do
    if xcheck[q].state != X_IDLE & !(passed & q = writer) then
      if xcheck[q].addr = a then
        xcheck[q].hit := true;
      end;
    end;
  end;
end;

startstate
begin
  for a: addr_t do
    memory[a] := 0;
    writes[a] := 0;
    locked[a] := false;
    undefine lock_port[a];
    undefine lock_index[a];
  end;
  for p: port_t do
    for d: dir_t do
      order[p][d].count := 0;
      undefine order[p][d].tag;
      undefine expect[p][d];
      undefine burst[p][d];
      for i: index_t do
        clear_entry(tracker[p][d][i]);
        held[p][d][i].valid := false;
        undefine held[p][d][i].addr;
        undefine held[p][d][i].excl;
        undefine held[p][d][i].strobes;
        undefine held[p][d][i].tag;
        undefine held[p][d][i].piece;
      end;
      for a: addr_t do
        queue[p][d][a].count := 0;
        undefine queue[p][d][a].slot;
      end;
    end;
    unreserve(p);
    xcheck[p].state := X_IDLE;
    undefine xcheck[p].addr;
    undefine xcheck[p].clean;
    undefine xcheck[p].hit;
  end;
end;

-- initiator issues a burst and the port accepts it
ruleset p: port_t; d: dir_t; id: id_t; pieces: pieces_t; base: addr_t; excl: boolean do
  rule "accept burst"
    may_issue(p, d, id, pieces, base, excl)
    & order[p][d].count < burst_limit(p)
    & (excl & d = RD -> xcheck[p].state = X_IDLE | xcheck[p].state = X_RESERVED)
    & (excl & d = WR -> xcheck[p].state = X_RESERVED)
  ==>
  var t: tag_t;
  begin
    t := 0;
    while tag_used(p, d, t) do
      t := t + 1;
    end;
    order[p][d].tag[order[p][d].count] := t;
    order[p][d].count := order[p][d].count + 1;

    burst[p][d][t].id := id;
    burst[p][d][t].pieces := pieces;
    burst[p][d][t].base := base;
    burst[p][d][t].excl := excl;
    burst[p][d][t].split := 0;
    burst[p][d][t].sent := 0;
    if d = WR & excl then
      burst[p][d][t].xseen := false;
    end;

    expect[p][d][t].id := id;
    expect[p][d][t].pieces := pieces;
    expect[p][d][t].base := base;
    expect[p][d][t].excl := excl;
    expect[p][d][t].beats := 0;
    for k: piece_t do
      if k < pieces then
        expect[p][d][t].performed[k] := false;
      end;
    end;

    if excl & d = RD then
      xcheck[p].state := X_READING;
      xcheck[p].addr := base;
      xcheck[p].hit := false;
      undefine xcheck[p].clean;
    elsif excl then
      xcheck[p].state := X_WRITING;
    end;
  end;
end;

-- splitter: next piece of the oldest burst that has one left
ruleset p: port_t; d: dir_t do
  rule "split piece"
    can_split(p, d)
  ==>
  var t: tag_t; m: piece_t; a: addr_t; i: index_t;
  begin
    t := next_tag(p, d);
    m := burst[p][d][t].split;
    a := piece_addr(burst[p][d][t].base, m);

    i := 0;
    while tracker[p][d][i].valid do
      i := i + 1;
    end;
    tracker[p][d][i].valid := true;
    tracker[p][d][i].id := burst[p][d][t].id;
    tracker[p][d][i].addr := a;
    tracker[p][d][i].excl := burst[p][d][t].excl;
    tracker[p][d][i].tag := t;
    tracker[p][d][i].piece := m;

    burst[p][d][t].index[m] := i;
    burst[p][d][t].done[m] := false;
    burst[p][d][t].split := m + 1;

    alias q: queue[p][d][a] do
      assert q.count < TRACKER "issue queue overflow";
      q.slot[q.count].index := i;
      q.slot[q.count].id := burst[p][d][t].id;
      q.slot[q.count].addr := a;
      q.slot[q.count].excl := burst[p][d][t].excl;
      q.slot[q.count].tag := t;
      q.slot[q.count].piece := m;
      q.count := q.count + 1;
    end;
  end;
end;

-- channel arbiters at the spine
ruleset p: port_t; a: addr_t do
  rule "grant read"
    queue[p][RD][a].count > 0
    & (queue[p][RD][a].slot[0].excl -> (!XREAD_WAITS_FOR_WRITES | writes[a] = 0))
  ==>
  var r: request_t;
  begin
    r := queue[p][RD][a].slot[0];
    pop_queue(queue[p][RD][a]);
    assert !held[p][RD][r.index].valid "channel-side read id already outstanding";
    held[p][RD][r.index].valid := true;
    held[p][RD][r.index].addr := a;
    held[p][RD][r.index].excl := r.excl;
    held[p][RD][r.index].tag := r.tag;
    held[p][RD][r.index].piece := r.piece;
    if r.excl then
      reserve(p, r.id, a);
      xcheck[p].hit := false;
    end;
  end;

  rule "grant write"
    queue[p][WR][a].count > 0
    & !xread_waiting(a)
    & (!XWRITE_BLOCKS_WRITES | !locked[a])
  ==>
  var r: request_t; pass: boolean;
  begin
    r := queue[p][WR][a].slot[0];
    pop_queue(queue[p][WR][a]);
    assert !held[p][WR][r.index].valid "channel-side write id already outstanding";

    pass := false;
    if r.excl then
      if reservation[p].valid then
        pass := reservation[p].id = r.id & reservation[p].addr = a;
      end;
      if pass then
        if XPASS_CLEARS_OTHERS then
          clear_overlapping(a);
        else
          unreserve(p);
        end;
        note_write(a, p, true);
        locked[a] := true;
        lock_port[a] := p;
        lock_index[a] := r.index;
      else
        assert xcheck[p].hit | xcheck[p].addr != a "exclusive write failed with no write between";
        if XFAIL_CLEARS_OWN_ONLY then
          if reservation[p].valid then
            if reservation[p].id = r.id then
              unreserve(p);
            end;
          end;
        else
          clear_overlapping(a);
        end;
      end;

      -- spn_x reaches the partition at the grant, ahead of any B
      alias b: burst[p][WR][r.tag] do
        assert b.excl & !b.xseen "exclusive result for a piece that expects none";
        b.xseen := true;
        b.xpass := pass;
      end;
      expect[p][WR][r.tag].xpass := pass;
    else
      clear_overlapping(a);
      note_write(a, p, false);
    end;

    held[p][WR][r.index].valid := true;
    held[p][WR][r.index].addr := a;
    held[p][WR][r.index].excl := r.excl;
    held[p][WR][r.index].strobes := !r.excl | pass;
    held[p][WR][r.index].tag := r.tag;
    held[p][WR][r.index].piece := r.piece;
    writes[a] := writes[a] + 1;
  end;
end;

-- R or B of one piece reaches the partition
procedure piece_response(p: port_t; d: dir_t; i: index_t; data: value_t; resp: resp_t);
var t: tag_t; m: piece_t;
begin
  assert tracker[p][d][i].valid "response for a free tracker entry";
  t := tracker[p][d][i].tag;
  m := tracker[p][d][i].piece;
  alias b: burst[p][d][t] do
    assert tag_used(p, d, t) & m < b.split "response for a piece not issued";
    assert b.index[m] = i & !b.done[m] "response for a piece already answered";
    if d = WR & b.excl then
      assert b.xseen "B of an exclusive write before its result";
    end;
    b.done[m] := true;
    b.resp[m] := resp;
    if d = RD then
      b.data[m] := data;
    end;
    undefine b.index[m];
  end;
  clear_entry(tracker[p][d][i]);
end;

-- channel controller serves any held request and its response goes back at
-- once; channel a may answer a plain piece with an error (SLVERR on channel
-- 0, DECERR on channel 1)
ruleset p: port_t; d: dir_t; i: index_t; error_resp: boolean do
  rule "channel serves"
    held[p][d][i].valid
    & (error_resp -> (may_error(p) & !held[p][d][i].excl))
  ==>
  var a: addr_t; t: tag_t; m: piece_t; resp: resp_t; data: value_t;
  begin
    a := held[p][d][i].addr;
    t := held[p][d][i].tag;
    m := held[p][d][i].piece;
    if !error_resp then
      resp := OKAY;
    elsif a = 0 then
      resp := SLVERR;
    else
      resp := DECERR;
    end;

    check_order(p, d, t, a);
    expect[p][d][t].performed[m] := true;
    expect[p][d][t].resp[m] := resp;

    if d = RD then
      data := memory[a];
      expect[p][d][t].data[m] := data;
      if held[p][d][i].excl then
        assert xcheck[p].state = X_READING "exclusive read with no sequence open";
        xcheck[p].clean := true;
      end;
    else
      data := 0;
      if held[p][d][i].strobes then
        memory[a] := p + 1;
        for q: port_t do
          if q != p & xcheck[q].state != X_IDLE then
            if xcheck[q].addr = a & !isundefined(xcheck[q].clean) then
              xcheck[q].clean := false;
            end;
          end;
        end;
        if held[p][d][i].excl then
          assert xcheck[p].addr = a & xcheck[p].clean "passed exclusive write is not atomic";
        end;
      end;
      writes[a] := writes[a] - 1;
      if locked[a] then
        if lock_port[a] = p & lock_index[a] = i then
          locked[a] := false;
          undefine lock_port[a];
          undefine lock_index[a];
        end;
      end;
    end;

    held[p][d][i].valid := false;
    undefine held[p][d][i].addr;
    undefine held[p][d][i].excl;
    undefine held[p][d][i].strobes;
    undefine held[p][d][i].tag;
    undefine held[p][d][i].piece;
    piece_response(p, d, i, data, resp);
  end;
end;

-- R beat to the initiator from the head of the order queue
ruleset p: port_t do
  rule "return read beat"
    order[p][RD].count > 0
    & (burst[p][RD][order[p][RD].tag[0]].pieces = 0
       | (burst[p][RD][order[p][RD].tag[0]].sent < burst[p][RD][order[p][RD].tag[0]].split
          & burst[p][RD][order[p][RD].tag[0]].done[burst[p][RD][order[p][RD].tag[0]].sent]))
  ==>
  var t: tag_t; data: value_t; resp: resp_t; last: boolean; u: tag_t; k: pieces_t;
  begin
    t := order[p][RD].tag[0];
    alias b: burst[p][RD][t] do
      if b.pieces = 0 then
        data := 0;
        resp := SLVERR;
        last := true;
      else
        data := b.data[b.sent];
        resp := b.resp[b.sent];
        if b.excl & resp = OKAY then
          resp := EXOKAY;
        end;
        undefine b.data[b.sent];
        undefine b.resp[b.sent];
        undefine b.done[b.sent];
        b.sent := b.sent + 1;
        last := b.sent = b.pieces;
      end;
    end;

    -- initiator checks the beat against its own record
    u := oldest_of_id(p, RD, burst[p][RD][t].id);
    alias e: expect[p][RD][u] do
      k := e.beats;
      if e.pieces = 0 then
        assert resp = SLVERR & data = 0 & last "4 KB read not answered SLVERR in its place";
      else
        assert k < e.pieces "more R beats than the burst has";
        assert e.performed[k] "R beat before its piece was served";
        assert data = e.data[k] "R data from the wrong piece or burst";
        if e.excl then
          assert resp = (e.resp[k] = OKAY ? EXOKAY : e.resp[k]) "wrong exclusive read response";
        else
          assert resp = e.resp[k] "wrong R response";
        end;
        assert last = (k + 1 = e.pieces) "wrong RLAST";
      end;
      e.beats := k + 1;
    end;

    if last then
      assert u = t "read burst answered ahead of an older one of its id";
      if burst[p][RD][t].excl then
        assert xcheck[p].state = X_READING "exclusive read data with no sequence open";
        xcheck[p].state := X_RESERVED;
      end;
      pop_order(p, RD);
    end;
  end;

  rule "return write response"
    order[p][WR].count > 0
    & burst[p][WR][order[p][WR].tag[0]].split = burst[p][WR][order[p][WR].tag[0]].pieces
    & forall k: piece_t do
        k < burst[p][WR][order[p][WR].tag[0]].pieces -> burst[p][WR][order[p][WR].tag[0]].done[k]
      end
  ==>
  var t: tag_t; resp: resp_t; want: resp_t; u: tag_t;
  begin
    t := order[p][WR].tag[0];
    alias b: burst[p][WR][t] do
      if b.pieces = 0 then
        resp := SLVERR;
      else
        resp := OKAY;
        for k: piece_t do
          if k < b.pieces then
            resp := worse(resp, b.resp[k]);
          end;
        end;
        if b.excl then
          assert b.xseen "exclusive B with no result";
          if b.xpass & resp = OKAY then
            resp := EXOKAY;
          end;
        end;
      end;
    end;

    u := oldest_of_id(p, WR, burst[p][WR][t].id);
    assert u = t "write burst answered ahead of an older one of its id";
    alias e: expect[p][WR][u] do
      if e.pieces = 0 then
        want := SLVERR;
      else
        want := OKAY;
        for k: piece_t do
          if k < e.pieces then
            assert e.performed[k] "B before a piece was served";
            if severity(e.resp[k]) > severity(want) then
              want := e.resp[k];
            end;
          end;
        end;
        if e.excl & e.xpass & want = OKAY then
          want := EXOKAY;
        end;
      end;
      assert resp = want "B response is not the worst of its pieces";
      if e.excl then
        assert xcheck[p].state = X_WRITING "exclusive B with no sequence open";
        xcheck[p].state := X_IDLE;
        undefine xcheck[p].addr;
        undefine xcheck[p].clean;
        undefine xcheck[p].hit;
      end;
    end;
    pop_order(p, WR);
  end;
end;

-- ownership: each tracker entry belongs to exactly one issued piece and sits
-- in exactly one place (issue queue or channel)
function queued(p: port_t; d: dir_t; i: index_t): 0..1;
begin
  for a: addr_t do
    for k: index_t do
      if k < queue[p][d][a].count then
        if queue[p][d][a].slot[k].index = i then
          return 1;
        end;
      end;
    end;
  end;
  return 0;
end;

invariant "tracker ownership"
  forall p: port_t do forall d: dir_t do forall i: index_t do
    tracker[p][d][i].valid
    -> (burst[p][d][tracker[p][d][i].tag].index[tracker[p][d][i].piece] = i
        & (held[p][d][i].valid ? 1 : 0) + queued(p, d, i) = 1)
  end end end;

invariant "no channel request without an owner"
  forall p: port_t do forall d: dir_t do forall i: index_t do
    held[p][d][i].valid -> tracker[p][d][i].valid
  end end end;

invariant "write count matches the channel"
  forall a: addr_t do
    writes[a] = held_writes(a)
  end;

-- progress
liveness "every accepted burst can be answered"
  forall p: port_t do forall d: dir_t do order[p][d].count = 0 end end;

liveness "port 0 can pass an exclusive write"
  SCENARIO != 2 | exists t: tag_t do
    tag_used(0, WR, t) & burst[0][WR][t].excl & burst[0][WR][t].xseen & burst[0][WR][t].xpass
  end;

liveness "port 1 can pass an exclusive write"
  SCENARIO != 2 | exists t: tag_t do
    tag_used(1, WR, t) & burst[1][WR][t].excl & burst[1][WR][t].xseen & burst[1][WR][t].xpass
  end;
