-- one rule firing is one noc_clk edge; every register below takes its next
-- value from the values before the edge

const
  SLOTS: 4;
  TRACKER: 2;
  BURSTS: 2;
  BURST_BEATS: 5;
  PIECE_BEATS: 2;
  ERROR_BEATS: 2;
  LATENCY: 4;

  -- bursts the checker follows: the order queue plus one for each register
  -- between the ring and the R output
  NAMES: BURSTS + 3;
  NAME_MAX: BURSTS * BURST_BEATS + 3;

type
  slot_t: 0..SLOTS-1;
  used_t: 0..SLOTS;
  index_t: 0..TRACKER-1;
  arrive_t: 0..TRACKER;
  position_t: 0..BURSTS-1;
  count_t: 0..BURSTS;
  expect_position_t: 0..NAMES-1;
  expect_count_t: 0..NAMES;
  beats_t: 0..BURST_BEATS;
  piece_len_t: 0..PIECE_BEATS;
  age_t: 0..LATENCY;

  -- checker's name for a beat: how many beats are due at the R output
  -- before it
  name_t: 0..NAME_MAX;

  burst_t: record
    beats: beats_t;
    slverr: boolean;
    split: beats_t;
    read: beats_t;
    next: name_t;
  end;

  entry_t: record
    valid: boolean;
    base: slot_t;
    count: piece_len_t;
    beats: piece_len_t;
    next: name_t;
    returned: piece_len_t;
  end;

  capture_t: record
    valid: boolean;
    index: index_t;
    name: name_t;
  end;

  write_t: record
    valid: boolean;
    slot: slot_t;
    index: index_t;
    last: boolean;
    name: name_t;
  end;

  beat_reg_t: record
    valid: boolean;
    last: boolean;
    slverr: boolean;
    name: name_t;
  end;

  expect_t: record
    beats: beats_t;
    slverr: boolean;
  end;

var
  order: array[position_t] of burst_t;
  order_count: count_t;
  tracker: array[index_t] of entry_t;
  slot_valid: array[slot_t] of boolean;
  slot_name: array[slot_t] of name_t;
  slot_owner: array[slot_t] of name_t;
  head: slot_t;
  tail: slot_t;
  used: used_t;
  capture: capture_t;
  write: write_t;
  sram_out: beat_reg_t;
  skid: beat_reg_t;
  output: beat_reg_t;

  expect: array[expect_position_t] of expect_t;
  expect_count: expect_count_t;
  delivered: beats_t;
  pending: name_t;
  watch: boolean;
  watch_name: name_t;
  watch_age: age_t;

procedure clear_beat(var r: beat_reg_t);
begin
  r.valid := false;
  undefine r.last;
  undefine r.slverr;
  undefine r.name;
end;

procedure clear_entry(i: index_t);
begin
  tracker[i].valid := false;
  undefine tracker[i].base;
  undefine tracker[i].count;
  undefine tracker[i].beats;
  undefine tracker[i].next;
  undefine tracker[i].returned;
end;

procedure rename(var n: name_t);
begin
  if !isundefined(n) then
    assert n > 0 "beat named ahead of the one delivered";
    n := n - 1;
  end;
end;

-- checker: after a beat leaves at the R output every name moves down by one
procedure shift_names();
begin
  for s: slot_t do
    rename(slot_name[s]);
    rename(slot_owner[s]);
  end;
  for i: index_t do
    rename(tracker[i].next);
  end;
  for k: position_t do
    rename(order[k].next);
  end;
  rename(capture.name);
  rename(write.name);
  rename(sram_out.name);
  rename(skid.name);
  rename(output.name);
  rename(watch_name);
  pending := pending - 1;
end;

function split_position(): count_t;
begin
  for k: position_t do
    if k < order_count then
      if !order[k].slverr & order[k].split < order[k].beats then
        return k;
      end;
    end;
  end;
  return BURSTS;
end;

function free_entry(): arrive_t;
begin
  for i: index_t do
    if !tracker[i].valid then
      return i;
    end;
  end;
  return TRACKER;
end;

function may_split(len: piece_len_t): boolean;
var k: count_t;
begin
  if len = 0 then
    return true;
  end;
  k := split_position();
  if k = BURSTS | free_entry() = TRACKER then
    return false;
  end;
  return len <= order[k].beats - order[k].split & len <= SLOTS - used;
end;

-- bursts of one beat or of more beats than the ring holds
function may_accept(beats: beats_t; slverr: boolean): boolean;
begin
  if beats = 0 then
    return !slverr;
  end;
  if slverr then
    return order_count < BURSTS & beats <= ERROR_BEATS;
  end;
  return order_count < BURSTS & (beats = 1 | beats = BURST_BEATS);
end;

function may_return(i: arrive_t): boolean;
begin
  if i = TRACKER then
    return true;
  end;
  return tracker[i].valid & tracker[i].returned < tracker[i].beats;
end;

startstate
begin
  order_count := 0;
  undefine order;
  for i: index_t do
    clear_entry(i);
  end;
  for s: slot_t do
    slot_valid[s] := false;
  end;
  undefine slot_name;
  undefine slot_owner;
  head := 0;
  tail := 0;
  used := 0;
  capture.valid := false;
  undefine capture.index;
  undefine capture.name;
  write.valid := false;
  undefine write.slot;
  undefine write.index;
  undefine write.last;
  undefine write.name;
  clear_beat(sram_out);
  clear_beat(skid);
  clear_beat(output);
  undefine expect;
  expect_count := 0;
  delivered := 0;
  pending := 0;
  watch := false;
  undefine watch_name;
  undefine watch_age;
end;

-- inputs of one cycle: the R beat on spn_r (TRACKER for none), s_axi_rready,
-- the length of the piece the splitter cuts (0 for none) and a burst that
-- the port accepts (0 beats for none)
ruleset arrive: arrive_t; ready: boolean; piece: piece_len_t; beats: beats_t; slverr: boolean do
  rule "clock"
    may_accept(beats, slverr) & may_return(arrive) & may_split(piece)
  ==>
  var
    take: boolean;
    open: boolean;
    room: boolean;
    read_moves: boolean;
    load_skid: boolean;
    load_output: boolean;
    head_ready: boolean;
    read: boolean;
    read_slot: boolean;
    read_beat: beat_reg_t;
    next_capture: capture_t;
    next_write: write_t;
    k: count_t;
    i: index_t;
    s: slot_t;
  begin
    -- splitter reserves the piece's slots in split order, from the values
    -- before the edge
    if piece > 0 then
      k := split_position();
      i := free_entry();
      assert used + piece <= SLOTS "ring overflow";
      tracker[i].valid := true;
      tracker[i].base := tail;
      tracker[i].count := 0;
      tracker[i].beats := piece;
      tracker[i].next := order[k].next;
      tracker[i].returned := 0;
      for m: piece_len_t do
        if m < piece then
          s := (tail + m) % SLOTS;
          assert isundefined(slot_owner[s]) & !slot_valid[s] "slot reserved twice";
          slot_owner[s] := order[k].next + m;
        end;
      end;
      tail := (tail + piece) % SLOTS;
      used := used + piece;
      order[k].split := order[k].split + piece;
      if order[k].split = order[k].beats then
        undefine order[k].next;
      else
        order[k].next := order[k].next + piece;
      end;
    end;

    -- the SRAM holds its read data until the next read, so its output is
    -- the third place beside the skid and the output register; a read needs
    -- one of the three free before the edge and never looks at rready
    take := output.valid & ready;
    open := !output.valid | ready;
    room := !(sram_out.valid & skid.valid & output.valid);
    read_moves := sram_out.valid & (!skid.valid | open);
    load_skid := sram_out.valid & (skid.valid ? open : !open);
    load_output := open & (skid.valid | sram_out.valid);

    -- head of the ring, or a beat of a 4 KB error burst, which has no slot
    head_ready := false;
    read_slot := false;
    if order_count > 0 then
      if order[0].slverr then
        head_ready := true;
      else
        head_ready := slot_valid[head];
      end;
    end;
    read := head_ready & room;

    if read then
      read_beat.valid := true;
      read_beat.slverr := order[0].slverr;
      read_beat.last := order[0].read + 1 = order[0].beats;
      if order[0].slverr then
        read_beat.name := order[0].next;
      else
        read_slot := true;
        assert !(write.valid & write.slot = head) "slot read in the cycle it is written";
        read_beat.name := slot_name[head];
      end;
    end;

    if take then
      assert output.name = 0 "R beat out of order";
      assert output.last = (delivered + 1 = expect[0].beats) "wrong RLAST";
      assert output.slverr = expect[0].slverr "wrong RRESP";
      if output.last then
        for m: expect_position_t do
          if m + 1 < expect_count then
            expect[m] := expect[m + 1];
          end;
        end;
        expect_count := expect_count - 1;
        undefine expect[expect_count];
        delivered := 0;
      else
        delivered := delivered + 1;
      end;
    end;

    if load_output then
      output := (skid.valid ? skid : sram_out);
    elsif take then
      clear_beat(output);
    end;
    if load_skid then
      skid := sram_out;
    elsif skid.valid & open then
      clear_beat(skid);
    end;
    if read then
      assert !sram_out.valid | read_moves "SRAM read data lost before the output took it";
      sram_out := read_beat;
    elsif read_moves then
      clear_beat(sram_out);
    end;

    -- ring read frees the slot and moves the order queue on
    if read then
      if read_slot then
        slot_valid[head] := false;
        undefine slot_name[head];
        undefine slot_owner[head];
        head := (head + 1) % SLOTS;
        used := used - 1;
      end;
      order[0].read := order[0].read + 1;
      if order[0].slverr & order[0].read < order[0].beats then
        order[0].next := order[0].next + 1;
      end;
      if order[0].read = order[0].beats then
        for m: position_t do
          if m + 1 < order_count then
            order[m] := order[m + 1];
          end;
        end;
        order_count := order_count - 1;
        undefine order[order_count];
      end;
    end;

    -- sram write and slot valid
    if write.valid then
      assert !slot_valid[write.slot] "slot written while valid";
      assert !isundefined(slot_owner[write.slot]) "slot written that no piece owns";
      assert slot_owner[write.slot] = write.name "beat written to another beat's slot";
      slot_valid[write.slot] := true;
      slot_name[write.slot] := write.name;
      if write.last then
        clear_entry(write.index);
      end;
    end;

    -- base lookup and offset add
    next_write.valid := capture.valid;
    if capture.valid then
      i := capture.index;
      assert tracker[i].valid & tracker[i].count < tracker[i].beats "beat for no outstanding piece";
      next_write.slot := (tracker[i].base + tracker[i].count) % SLOTS;
      next_write.index := i;
      next_write.last := tracker[i].count + 1 = tracker[i].beats;
      next_write.name := capture.name;
      tracker[i].count := tracker[i].count + 1;
    else
      undefine next_write.slot;
      undefine next_write.index;
      undefine next_write.last;
      undefine next_write.name;
    end;
    write := next_write;

    -- capture of spn_r; the channel returns each piece's beats in order
    next_capture.valid := arrive != TRACKER;
    if arrive != TRACKER then
      i := arrive;
      next_capture.index := i;
      next_capture.name := tracker[i].next;
      tracker[i].returned := tracker[i].returned + 1;
      if tracker[i].returned = tracker[i].beats then
        undefine tracker[i].next;
      else
        tracker[i].next := tracker[i].next + 1;
      end;
    else
      undefine next_capture.index;
      undefine next_capture.name;
    end;
    capture := next_capture;

    -- burst accepted at the AR port
    if beats > 0 then
      order[order_count].beats := beats;
      order[order_count].slverr := slverr;
      order[order_count].split := 0;
      order[order_count].read := 0;
      order[order_count].next := pending;
      order_count := order_count + 1;
      expect[expect_count].beats := beats;
      expect[expect_count].slverr := slverr;
      expect_count := expect_count + 1;
      pending := pending + beats;
    end;

    -- latency of a beat that was next in order with nothing ahead of it
    if watch then
      if output.valid then
        if output.name = watch_name then
          watch := false;
          undefine watch_name;
          undefine watch_age;
        end;
      end;
      if watch then
        assert watch_age + 1 < LATENCY "next-in-order beat late at the R output";
        watch_age := watch_age + 1;
      end;
    end;
    if capture.valid & !sram_out.valid & !skid.valid & !output.valid then
      if capture.name = (take ? 1 : 0) then
        assert !watch "two beats next in order";
        watch := true;
        watch_name := capture.name;
        watch_age := 0;
      end;
    end;

    if take then
      shift_names();
    end;
  end;
end;

invariant "ring count"
  used = (tail + SLOTS - head) % SLOTS
  | (used = SLOTS & tail = head);

liveness "every accepted beat can reach the R output"
  expect_count = 0;
