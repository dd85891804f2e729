-- ============================================================================
-- slot_merge.m : scheduler and block messages for one channel
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Scope
-- ----------------------------------------------------------------------------
-- Every transfer is atomic. A write lands in the queue when it is accepted,
-- a merge pass (grant to write-back) is one step, and chC_merge_valid is a
-- later step of its own. Cycle timing, issue spacing, the ingress pipeline,
-- the merge grant's wait for an empty issue register and the write port are
-- left to queue_port.m. A burst is two words of one byte each, so a mask bit
-- covers a whole word, and only word 0 can arrive uncorrectable. The DRAM
-- address equals the slot and DRAM holds one fixed old burst per address, so
-- the address order rule holds by construction and an issue does not change
-- DRAM. Ordinary reads go to slot 0's address only. Old data is
-- uncorrectable as a whole burst, not per lane, and is then modelled as
-- garbled words. The scheduler is reset with the block, and DRAM data in
-- flight outlives the reset. The quiet window ends only when no read is in
-- flight, which stands for the 120-cycle read limit against the 128-cycle
-- window. Correction enables, counters and the first-error log are left out.

-- ----------------------------------------------------------------------------
-- Sizes and variants
-- ----------------------------------------------------------------------------

const
  SLOTS   : 2;
  ENTRIES : 1;
  DEPTH   : 2;
  WORDS   : 2;
  RESETS  : 1;

  -- 0 design
  -- 1 one more merge notice after chC_merge_err, no rewrite
  -- 2 old burst merged and written back even when uncorrectable
  -- 3 scheduler relies on chC_rdcmd_ready alone for merge notices
  -- 4 quiet window ends while pre-reset reads are in flight
  VARIANT : 0;

type
  slot_t         : 0..SLOTS-1;
  entry_t        : 0..ENTRIES-1;
  word_t         : 0..WORDS-1;
  depth_t        : 0..DEPTH-1;
  count_t        : 0..DEPTH;
  merges_t       : 0..SLOTS;

  -- reads in flight across a reset can exceed the FIFO
  flight_t       : 0..2*DEPTH-1;
  flight_count_t : 0..2*DEPTH;

  -- NEW is written data, OLD_0 and OLD_1 are the DRAM contents of slots 0, 1
  value_t : enum { NEW, OLD_0, OLD_1, STALE, GARBLED };
  data_t  : array [word_t] of value_t;
  flags_t : array [word_t] of boolean;

  block_slot_t : enum { FREE, FULL, MASKED, MERGING, READY, FAILED };
  sched_slot_t : enum { S_IDLE, S_WRITTEN, S_MASKED, S_MERGING, S_MERGED, S_FAILED };

  queue_word_t : record
    data   : data_t;
    poison : flags_t;
    mask   : flags_t;
  end;

  tracker_t : record
    busy   : boolean;
    landed : boolean;
    slot   : slot_t;
    old    : data_t;
    old_ue : boolean;
  end;

  notice_t : record
    merge    : boolean;
    slot     : slot_t;
    entry    : entry_t;
    no_entry : boolean;
  end;

  dram_read_t : record
    address   : slot_t;
    data      : data_t;
    pre_reset : boolean;
  end;

  pulse_t : record
    valid : boolean;
    err   : boolean;
  end;

  sched_t : record
    state   : sched_slot_t;
    new     : data_t;
    mask    : flags_t;
    poison  : flags_t;
    expect  : data_t;
    retried : boolean;
  end;

var
  -- block
  slot_state : array [slot_t] of block_slot_t;
  queue      : array [slot_t] of queue_word_t;
  tracker    : array [entry_t] of tracker_t;
  fifo       : array [depth_t] of notice_t;
  fifo_count : count_t;
  pulse      : array [slot_t] of pulse_t;
  quiet      : boolean;

  -- scheduler
  sched       : array [slot_t] of sched_t;
  merges_out  : merges_t;
  reads       : array [depth_t] of slot_t;
  reads_count : count_t;

  -- DRAM and the read path to it
  dram        : array [slot_t] of data_t;
  in_flight   : array [flight_t] of dram_read_t;
  in_flight_count : flight_count_t;
  resets_left : 0..RESETS;

-- ----------------------------------------------------------------------------
-- Functions
-- ----------------------------------------------------------------------------

function all_ones(mask : flags_t) : boolean;
begin
  return forall w : word_t do mask[w] end;
end;

function busy_entries() : merges_t;
var
  count : merges_t;
begin
  count := 0;
  for e : entry_t do
    if tracker[e].busy then
      count := count + 1;
    end;
  end;
  return count;
end;

function rdcmd_ready() : boolean;
begin
  return fifo_count < DEPTH & !quiet;
end;

procedure push_notice(merge : boolean; slot : slot_t; entry : entry_t;
                      no_entry : boolean);
begin
  fifo[fifo_count].merge := merge;
  fifo[fifo_count].slot := slot;
  if merge & !no_entry then
    fifo[fifo_count].entry := entry;
  end;
  fifo[fifo_count].no_entry := no_entry;
  fifo_count := fifo_count + 1;

  -- The DRAM reads the address when the command goes out.
  in_flight[in_flight_count].address := slot;
  in_flight[in_flight_count].data := dram[slot];
  in_flight[in_flight_count].pre_reset := false;
  in_flight_count := in_flight_count + 1;
end;

procedure pop_notice();
begin
  for i : depth_t do
    if i + 1 < fifo_count then
      fifo[i] := fifo[i + 1];
    end;
  end;
  fifo_count := fifo_count - 1;
  undefine fifo[fifo_count];
end;

procedure pop_dram_read();
begin
  for i : flight_t do
    if i + 1 < in_flight_count then
      in_flight[i] := in_flight[i + 1];
    end;
  end;
  in_flight_count := in_flight_count - 1;
  undefine in_flight[in_flight_count];
end;

procedure clear_sched_slot(s : slot_t);
begin
  undefine sched[s];
  sched[s].state := S_IDLE;
  sched[s].retried := false;
end;

procedure clear_block();
begin
  for s : slot_t do
    slot_state[s] := FREE;
    undefine queue[s];
    pulse[s].valid := false;
    pulse[s].err := false;
  end;
  for e : entry_t do
    undefine tracker[e];
    tracker[e].busy := false;
  end;
  undefine fifo;
  fifo_count := 0;
end;

procedure clear_sched();
begin
  for s : slot_t do
    clear_sched_slot(s);
  end;
  merges_out := 0;
  undefine reads;
  reads_count := 0;
end;

-- ----------------------------------------------------------------------------
-- Scheduler to block
-- ----------------------------------------------------------------------------

-- Write: mask, value and ingress error chosen per word
ruleset s : slot_t; mask : 0..3; bad : boolean do
  rule "write"
    sched[s].state = S_IDLE |
    (sched[s].state = S_FAILED & VARIANT != 1)
  ==>
  var
    word : queue_word_t;
  begin
    for w : word_t do
      word.mask[w] := ((mask >> w) & 1) = 1;
      word.poison[w] := bad & w = 0;
      word.data[w] := word.mask[w] ? NEW : STALE;
    end;

    -- A write between a failed write-back and chC_merge_valid is flagged
    -- here, although the block's own check already sees FAILED and passes it.
    if !(slot_state[s] = FREE | slot_state[s] = FAILED) | pulse[s].valid then
      error "WRITE_BUSY: slot written while it is owned";
    end;
    queue[s] := word;
    slot_state[s] := all_ones(word.mask) ? FULL : MASKED;

    -- scheduler
    sched[s].new := word.data;
    sched[s].mask := word.mask;
    sched[s].poison := word.poison;
    sched[s].retried := false;
    if all_ones(word.mask) then
      sched[s].state := S_WRITTEN;
      sched[s].expect := word.data;
    else
      sched[s].state := S_MASKED;
      undefine sched[s].expect;
    end;
  end;
end;

-- Issue
ruleset s : slot_t do
  rule "issue"
    sched[s].state = S_WRITTEN | sched[s].state = S_MERGED
  ==>
  begin
    if !(slot_state[s] = FULL | slot_state[s] = READY) then
      error "ISSUE_STATE: slot issued while not issuable";
    end;
    if isundefined(queue[s].data[0]) then
      error "issued slot holds no write";
    end;

    -- data and poison reaching DRAM
    for w : word_t do
      if queue[s].data[w] = GARBLED then
        error "uncorrectable old data reached DRAM as clean data";
      end;
      if queue[s].data[w] = STALE then
        error "masked-off byte reached DRAM without a merge";
      end;
      if queue[s].data[w] != sched[s].expect[w] then
        error "issued data is not the write merged over the old burst";
      end;
      if queue[s].poison[w] != sched[s].poison[w] then
        error "poison of a new word lost or invented";
      end;
    end;

    slot_state[s] := FREE;
    undefine queue[s];
    clear_sched_slot(s);
  end;
end;

-- Merge notice
ruleset s : slot_t do
  rule "merge notice"
    (sched[s].state = S_MASKED |
     (sched[s].state = S_FAILED & (VARIANT != 1 | !sched[s].retried))) &
    (merges_out < ENTRIES | VARIANT = 3) &
    rdcmd_ready()
  ==>
  var
    found : boolean;
    entry : entry_t;
  begin
    -- block
    if !(slot_state[s] = MASKED | slot_state[s] = FAILED) then
      error "MERGE_STATE: merge notice for a slot that is not masked";
    end;
    found := false;
    for e : entry_t do
      if !found & !tracker[e].busy then
        found := true;
        entry := e;
      end;
    end;
    if !found then
      error "MERGE_FULL: merge notice with every tracker entry busy";
    end;
    tracker[entry].busy := true;
    tracker[entry].landed := false;
    tracker[entry].slot := s;
    slot_state[s] := MERGING;
    push_notice(true, s, entry, false);

    -- scheduler
    if sched[s].state = S_FAILED then
      sched[s].retried := true;
    end;
    sched[s].state := S_MERGING;
    merges_out := merges_out + 1;
    for w : word_t do
      sched[s].expect[w] := sched[s].mask[w] ? sched[s].new[w] : dram[s][w];
    end;
  end;
end;

-- Ordinary read, of slot 0's address only
ruleset a : 0..0 do
  rule "read notice"
    rdcmd_ready() & reads_count < DEPTH
  ==>
  var
    none : entry_t;
  begin
    undefine none;
    push_notice(false, a, none, false);
    reads[reads_count] := a;
    reads_count := reads_count + 1;
  end;
end;

-- ----------------------------------------------------------------------------
-- DRAM to block
-- ----------------------------------------------------------------------------

ruleset uncorrectable : boolean do
  rule "read data"
    in_flight_count > 0
  ==>
  var
    burst : dram_read_t;
    head  : notice_t;
  begin
    burst := in_flight[0];
    pop_dram_read();

    -- stray data is dropped and counted
    if quiet | fifo_count = 0 then
      if !quiet & !burst.pre_reset then
        error "read data with no notice";
      end;
    else
      head := fifo[0];
      pop_notice();
      if burst.pre_reset then
        error "pre-reset read data paired with a later notice";
      end;
      if burst.address != head.slot then
        error "read data paired with another notice";
      end;

      if head.merge & !head.no_entry then
        alias t : tracker[head.entry] do
          if !t.busy | t.landed | t.slot != head.slot then
            error "merge data for an entry that does not expect it";
          end;
          t.landed := true;
          t.old_ue := uncorrectable;
          for w : word_t do
            t.old[w] := uncorrectable ? GARBLED : burst.data[w];
          end;
        end;
      elsif !head.merge then
        -- chC_rd_valid to the scheduler, with chC_rd_err on a bad lane
        if reads_count = 0 then
          error "chC_rd_valid with no read outstanding";
        end;
        if reads[0] != burst.address then
          error "chC_rd_valid out of order";
        end;
        for i : depth_t do
          if i + 1 < reads_count then
            reads[i] := reads[i + 1];
          end;
        end;
        reads_count := reads_count - 1;
        undefine reads[reads_count];
      end;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Block internal
-- ----------------------------------------------------------------------------

-- Merge grant through write-back
ruleset e : entry_t do
  rule "merge"
    tracker[e].busy & tracker[e].landed
  ==>
  var
    s : slot_t;
    write_back : boolean;
  begin
    s := tracker[e].slot;
    if slot_state[s] != MERGING then
      error "merge of a slot that is not merging";
    end;
    if isundefined(queue[s].data[0]) then
      error "merge reads a slot with no write";
    end;

    write_back := !tracker[e].old_ue | VARIANT = 2;
    if write_back then
      for w : word_t do
        if !queue[s].mask[w] then
          queue[s].data[w] := tracker[e].old[w];
        end;
        queue[s].mask[w] := true;
      end;
      slot_state[s] := READY;
    else
      slot_state[s] := FAILED;
    end;

    -- The entry is free at write-back, a cycle ahead of chC_merge_valid.
    undefine tracker[e];
    tracker[e].busy := false;
    pulse[s].valid := true;
    pulse[s].err := !write_back;
  end;
end;

-- ----------------------------------------------------------------------------
-- Block to scheduler
-- ----------------------------------------------------------------------------

ruleset s : slot_t do
  rule "merge valid"
    pulse[s].valid
  ==>
  begin
    if sched[s].state != S_MERGING then
      error "chC_merge_valid for a slot with no merge outstanding";
    end;
    merges_out := merges_out - 1;
    if pulse[s].err then
      sched[s].state := S_FAILED;
      undefine sched[s].expect;
    else
      sched[s].state := S_MERGED;
    end;
    pulse[s].valid := false;
    pulse[s].err := false;
  end;
end;

-- ----------------------------------------------------------------------------
-- Reset and quiet window
-- ----------------------------------------------------------------------------

rule "reset"
  resets_left > 0
==>
begin
  clear_block();
  clear_sched();
  for i : flight_t do
    if i < in_flight_count then
      in_flight[i].pre_reset := true;
    end;
  end;
  quiet := true;
  resets_left := resets_left - 1;
end;

rule "quiet window over"
  quiet & (in_flight_count = 0 | VARIANT = 4)
==>
begin
  quiet := false;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

startstate
begin
  clear_block();
  clear_sched();
  quiet := false;
  for s : slot_t do
    for w : word_t do
      dram[s][w] := s = 0 ? OLD_0 : OLD_1;
    end;
  end;
  undefine in_flight;
  in_flight_count := 0;
  resets_left := RESETS;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

-- ownership
ruleset s : slot_t do
  invariant "scheduler and block agree on the slot"
    (sched[s].state = S_IDLE    -> slot_state[s] = FREE) &
    (sched[s].state = S_WRITTEN -> slot_state[s] = FULL) &
    (sched[s].state = S_MASKED  -> slot_state[s] = MASKED) &
    (sched[s].state = S_MERGED  -> slot_state[s] = READY) &
    (sched[s].state = S_FAILED  -> slot_state[s] = FAILED) &
    (sched[s].state = S_MERGING -> (slot_state[s] = MERGING | pulse[s].valid));
end;

invariant "merge notices outstanding cover the busy entries"
  merges_out >= busy_entries();

-- deadlock: every slot can still be freed, and no DRAM data is stuck
ruleset s : slot_t do
  liveness "slot can be freed" sched[s].state = S_IDLE;
end;
