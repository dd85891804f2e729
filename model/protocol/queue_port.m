-- ============================================================================
-- queue_port.m : queue ports, merge loop and tracker, cycle by cycle
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Scope
-- ----------------------------------------------------------------------------
-- One step is one clock cycle. SRAM contents are tags (written by ingress or
-- by a merge write-back), not data, and every old burst is correctable, so a
-- merge always writes back. All DRAM reads are merge reads, and read data
-- never crosses a reset because reset also drops the reads in flight and the
-- quiet window is not modelled (slot_merge.m covers both). A reset is one
-- cycle that clears every valid bit and state register, and the readies are
-- high again in the next cycle. The scheduler answers chC_merge_valid no
-- earlier than the next cycle. Drain stages after the queue read, counters
-- and the first-error log are left out.

-- ----------------------------------------------------------------------------
-- Sizes and variants
-- ----------------------------------------------------------------------------

const
  SLOTS     : 3;
  ENTRIES   : 2;
  DEPTH     : 2;
  RESETS    : 1;

  -- Queue write-back stage after the grant: 5 in the design. 4 is the
  -- write-back timing of design review finding DR-5 and must fail.
  WRITEBACK : 5;

  -- Cycles from write acceptance to the earliest issue of an unmasked slot
  ISSUE_AGE : 4;

type
  slot_t    : 0..SLOTS-1;
  entry_t   : 0..ENTRIES-1;
  depth_t   : 0..DEPTH-1;
  count_t   : 0..DEPTH;
  ingress_t : 1..4;
  merge_t   : 1..WRITEBACK;
  return_t  : 2..4;
  age_t     : 0..ISSUE_AGE;

  content_t    : enum { INGRESS, MERGED };
  block_slot_t : enum { FREE, FULL, MASKED, MERGING, READY };
  sched_slot_t : enum { S_IDLE, S_WRITTEN, S_MASKED, S_MERGING, S_MERGED };

  write_t : record
    valid  : boolean;
    slot   : slot_t;
    masked : boolean;
  end;

  slot_event_t : record
    valid : boolean;
    slot  : slot_t;
  end;

  merge_stage_t : record
    valid : boolean;
    slot  : slot_t;
    entry : entry_t;
  end;

  notice_t : record
    slot     : slot_t;
    entry    : entry_t;
    no_entry : boolean;
  end;

  return_stage_t : record
    valid    : boolean;
    entry    : entry_t;
    no_entry : boolean;
  end;

  tracker_t : record
    busy    : boolean;
    landed  : boolean;
    granted : boolean;
    slot    : slot_t;
  end;

  sched_t : record
    state : sched_slot_t;
    age   : age_t;
  end;

var
  -- ingress and issue
  wr_ready     : boolean;
  ingress      : array [ingress_t] of write_t;
  issue_reg    : slot_event_t;

  -- slot state, one cycle behind the pins
  slot_state   : array [slot_t] of block_slot_t;
  write_event  : write_t;
  issue_event  : slot_event_t;
  notice_event : slot_event_t;

  -- queue and merge-buffer contents
  content      : array [slot_t] of content_t;
  content_mask : array [slot_t] of boolean;
  buffer_full  : array [entry_t] of boolean;

  -- merge loop
  merge        : array [merge_t] of merge_stage_t;
  merge_valid  : slot_event_t;
  tracker      : array [entry_t] of tracker_t;

  -- read-command FIFO and read return
  fifo         : array [depth_t] of notice_t;
  fifo_count   : count_t;
  second_half  : boolean;
  read_return  : array [return_t] of return_stage_t;

  -- scheduler and DRAM
  sched         : array [slot_t] of sched_t;
  merges_out    : 0..ENTRIES;
  issued_last   : boolean;
  reads_waiting : count_t;
  resets_left   : 0..RESETS;

-- ----------------------------------------------------------------------------
-- Functions
-- ----------------------------------------------------------------------------

procedure clear_write(var w : write_t);
begin
  undefine w;
  w.valid := false;
end;

procedure clear_event(var e : slot_event_t);
begin
  undefine e;
  e.valid := false;
end;

procedure clear_all();
begin
  wr_ready := true;
  for k : ingress_t do
    clear_write(ingress[k]);
  end;
  clear_event(issue_reg);

  for s : slot_t do
    slot_state[s] := FREE;
    undefine content[s];
    undefine content_mask[s];
    undefine sched[s];
    sched[s].state := S_IDLE;
  end;
  clear_write(write_event);
  clear_event(issue_event);
  clear_event(notice_event);

  for e : entry_t do
    undefine buffer_full[e];
    undefine tracker[e];
    tracker[e].busy := false;
  end;
  for k : merge_t do
    undefine merge[k];
    merge[k].valid := false;
  end;
  clear_event(merge_valid);

  undefine fifo;
  fifo_count := 0;
  second_half := false;
  for k : return_t do
    undefine read_return[k];
    read_return[k].valid := false;
  end;

  merges_out := 0;
  issued_last := false;
  reads_waiting := 0;
end;

-- ----------------------------------------------------------------------------
-- One clock cycle
-- ----------------------------------------------------------------------------
-- wr_slot, issue_slot and notice_slot equal SLOTS for no transfer.

ruleset wr_slot : 0..SLOTS; wr_masked : boolean;
        issue_slot : 0..SLOTS; notice_slot : 0..SLOTS;
        first_half : boolean do
  rule "cycle"
    -- scheduler obligations
    (wr_slot = SLOTS ->
       !wr_masked) &
    (wr_slot < SLOTS ->
       wr_ready & sched[wr_slot].state = S_IDLE) &
    (issue_slot < SLOTS ->
       !issued_last &
       ((sched[issue_slot].state = S_WRITTEN & sched[issue_slot].age = ISSUE_AGE) |
        sched[issue_slot].state = S_MERGED)) &
    (notice_slot < SLOTS ->
       fifo_count < DEPTH & merges_out < ENTRIES &
       sched[notice_slot].state = S_MASKED) &
    (first_half ->
       reads_waiting > 0 & !second_half)
  ==>
  var
    read_valid   : boolean;
    read_slot    : slot_t;
    grant        : boolean;
    grant_entry  : entry_t;
    write_valid  : boolean;
    write_slot   : slot_t;
    buffer_write : boolean;
    buffer_entry : entry_t;
    new_state    : array [slot_t] of block_slot_t;
    free_entry   : boolean;
    notice_entry : entry_t;
    wb           : merge_stage_t;
    head         : notice_t;
    pulse        : slot_event_t;
  begin
    pulse := merge_valid;

    -- Queue read port
    read_valid := false;
    grant := false;
    if issue_reg.valid then
      read_valid := true;
      read_slot := issue_reg.slot;
    else
      for e : entry_t do
        if !grant & tracker[e].busy & tracker[e].landed & !tracker[e].granted then
          grant := true;
          grant_entry := e;
        end;
      end;
      if grant then
        read_valid := true;
        read_slot := tracker[grant_entry].slot;
      end;
    end;

    -- Queue write port
    wb := merge[WRITEBACK];
    write_valid := false;
    if wb.valid then
      write_valid := true;
      write_slot := wb.slot;
    end;
    if ingress[4].valid then
      if wb.valid then
        error "ingress burst lost to a merge write-back";
      end;
      write_valid := true;
      write_slot := ingress[4].slot;
    end;

    if read_valid & write_valid & read_slot = write_slot then
      error "queue read and write of one slot in one cycle";
    end;

    -- What the read finds
    if issue_reg.valid then
      if isundefined(content[read_slot]) then
        error "issue reads a slot that holds no write";
      end;
      if content[read_slot] = INGRESS & content_mask[read_slot] then
        error "issue reads a masked slot before its merge";
      end;
    elsif grant then
      if isundefined(content[read_slot]) then
        error "merge reads a slot whose write has not landed";
      end;
      if content[read_slot] != INGRESS | !content_mask[read_slot] then
        error "merge reads a slot that holds no masked write";
      end;
      if isundefined(buffer_full[grant_entry]) then
        error "merge reads a buffer entry before its write was sampled";
      end;
    end;

    -- Merge buffer write and read
    buffer_write := false;
    if read_return[4].valid & !read_return[4].no_entry then
      buffer_write := true;
      buffer_entry := read_return[4].entry;
    end;
    if buffer_write then
      if !tracker[buffer_entry].busy | tracker[buffer_entry].landed then
        error "read data for a tracker entry that does not expect it";
      end;
    end;
    if buffer_write & grant & buffer_entry = grant_entry then
      error "merge buffer read and write of one entry in one cycle";
    end;

    -- Slot state: completion, then issue, write and notice
    for s : slot_t do
      new_state[s] := slot_state[s];
    end;
    if wb.valid then
      new_state[wb.slot] := READY;
    end;
    if issue_event.valid then
      alias s : issue_event.slot do
        if !(slot_state[s] = FULL | slot_state[s] = READY) then
          error "ISSUE_STATE: issue of a slot that is not issuable";
        end;
        for k : ingress_t do
          if k >= 2 & ingress[k].valid & ingress[k].slot = s then
            error "ISSUE_STATE: issue within 4 cycles of the write";
          end;
        end;
        new_state[s] := FREE;
      end;
    end;
    if write_event.valid then
      alias s : write_event.slot do
        if slot_state[s] != FREE then
          error "WRITE_BUSY: write to a slot that is not free";
        end;
        new_state[s] := write_event.masked ? MASKED : FULL;
      end;
    end;
    if notice_event.valid then
      alias s : notice_event.slot do
        if slot_state[s] != MASKED then
          error "MERGE_STATE: merge notice for a slot that is not masked";
        end;
        new_state[s] := MERGING;
      end;
    end;

    -- Tracker entry for this cycle's notice
    free_entry := false;
    if notice_slot < SLOTS then
      for e : entry_t do
        if !free_entry & !tracker[e].busy then
          free_entry := true;
          notice_entry := e;
        end;
      end;
      if !free_entry then
        error "MERGE_FULL: merge notice with every tracker entry busy";
      end;
    end;
    if issue_slot < SLOTS & issue_reg.valid then
      error "ISSUE_SPACING: issues in consecutive cycles";
    end;

    -- ------------------------------------------------------------------
    -- Registers at the end of the cycle
    -- ------------------------------------------------------------------

    -- SRAM contents
    if buffer_write then
      buffer_full[buffer_entry] := true;
    end;
    if wb.valid then
      content[wb.slot] := MERGED;
      content_mask[wb.slot] := false;
    elsif ingress[4].valid then
      content[ingress[4].slot] := INGRESS;
      content_mask[ingress[4].slot] := ingress[4].masked;
    end;
    if issue_reg.valid then
      undefine content[issue_reg.slot];
      undefine content_mask[issue_reg.slot];
    end;

    -- tracker
    if wb.valid then
      undefine tracker[wb.entry];
      tracker[wb.entry].busy := false;
      undefine buffer_full[wb.entry];
    end;
    if grant then
      tracker[grant_entry].granted := true;
    end;
    if buffer_write then
      tracker[buffer_entry].landed := true;
    end;
    if notice_slot < SLOTS then
      tracker[notice_entry].busy := true;
      tracker[notice_entry].landed := false;
      tracker[notice_entry].granted := false;
      tracker[notice_entry].slot := notice_slot;
    end;

    -- merge loop and chC_merge_valid
    clear_event(merge_valid);
    if wb.valid then
      merge_valid.valid := true;
      merge_valid.slot := wb.slot;
    end;
    for k := WRITEBACK to 2 by -1 do
      merge[k] := merge[k - 1];
    end;
    undefine merge[1];
    merge[1].valid := grant;
    if grant then
      merge[1].slot := read_slot;
      merge[1].entry := grant_entry;
    end;
    wr_ready := !grant;

    -- read return: pop on the second half, buffer write four cycles on
    for k := 4 to 3 by -1 do
      read_return[k] := read_return[k - 1];
    end;
    undefine read_return[2];
    read_return[2].valid := false;
    if second_half then
      if fifo_count = 0 then
        error "read data with the read-command FIFO empty";
      end;
      head := fifo[0];
      for i : depth_t do
        if i + 1 < fifo_count then
          fifo[i] := fifo[i + 1];
        end;
      end;
      fifo_count := fifo_count - 1;
      undefine fifo[fifo_count];
      read_return[2].valid := true;
      read_return[2].entry := head.entry;
      read_return[2].no_entry := head.no_entry;
    end;
    if first_half & fifo_count = 0 then
      error "STRAY: first half of a burst with no notice";
    end;
    second_half := first_half;
    if notice_slot < SLOTS then
      fifo[fifo_count].slot := notice_slot;
      fifo[fifo_count].entry := notice_entry;
      fifo[fifo_count].no_entry := false;
      fifo_count := fifo_count + 1;
    end;

    -- ingress pipeline and issue register
    for k := 4 to 2 by -1 do
      ingress[k] := ingress[k - 1];
    end;
    clear_write(ingress[1]);
    if wr_slot < SLOTS then
      ingress[1].valid := true;
      ingress[1].slot := wr_slot;
      ingress[1].masked := wr_masked;
    end;
    clear_event(issue_reg);
    if issue_slot < SLOTS then
      issue_reg.valid := true;
      issue_reg.slot := issue_slot;
    end;

    -- slot state and the events for the next cycle
    slot_state := new_state;
    clear_write(write_event);
    if wr_slot < SLOTS then
      write_event := ingress[1];
    end;
    issue_event := issue_reg;
    clear_event(notice_event);
    if notice_slot < SLOTS then
      notice_event.valid := true;
      notice_event.slot := notice_slot;
    end;

    -- scheduler
    for s : slot_t do
      if sched[s].state = S_WRITTEN & sched[s].age < ISSUE_AGE then
        sched[s].age := sched[s].age + 1;
      end;
    end;
    if pulse.valid then
      alias s : pulse.slot do
        if sched[s].state != S_MERGING then
          error "chC_merge_valid for a slot with no merge outstanding";
        end;
        sched[s].state := S_MERGED;
        merges_out := merges_out - 1;
      end;
    end;
    if issue_slot < SLOTS then
      undefine sched[issue_slot];
      sched[issue_slot].state := S_IDLE;
    end;
    if wr_slot < SLOTS then
      if wr_masked then
        sched[wr_slot].state := S_MASKED;
      else
        -- age is 1 in the cycle after acceptance
        sched[wr_slot].state := S_WRITTEN;
        sched[wr_slot].age := 1;
      end;
    end;
    if notice_slot < SLOTS then
      sched[notice_slot].state := S_MERGING;
      merges_out := merges_out + 1;
      reads_waiting := reads_waiting + 1;
    end;
    if first_half then
      reads_waiting := reads_waiting - 1;
    end;
    issued_last := issue_slot < SLOTS;
  end;
end;

-- ----------------------------------------------------------------------------
-- Reset
-- ----------------------------------------------------------------------------

rule "reset"
  resets_left > 0
==>
begin
  clear_all();
  resets_left := resets_left - 1;
end;

startstate
begin
  clear_all();
  resets_left := RESETS;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

ruleset s : slot_t do
  liveness "slot can be freed" sched[s].state = S_IDLE;
end;
