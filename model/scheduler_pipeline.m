-- Scheduler, lane read pipeline and completion tracker, one rule firing per core cycle

-- PIPELINE_FAULT selects a known-bad variant for the failure demonstration (0 is the design):
-- 1 coefficient set loaded without waiting for its reads in flight, 2 slots freed at ack,
-- 3 data replay reads a word that ingest has not written yet.
const
  SOURCES : 2;
  SLOTS : 3;
  WORDS : 2;
  ENTRIES : 3;
  WINDOW : 5;
  LABELS : 4;
  PIPELINE_FAULT : 0;
  CHECK_LIVENESS : true;

type
  bank_t : 0..SOURCES-1;
  slot_t : 0..SLOTS-1;
  word_t : 0..WORDS-1;
  entry_t : 0..ENTRIES-1;
  set_t : 0..1;
  label_t : 0..LABELS-1;
  offset_t : 0..WINDOW;

  -- Lane read request as it moves down the pipeline
  read_t : record
    pass : boolean;
    label : label_t;
    set : set_t;
    sources : 1..SOURCES;
    slot : array [bank_t] of slot_t;
    bank : bank_t;
    word : word_t;
    frame : 0..WINDOW-1;
  end;

  -- Stripe table
  stripe_t : record
    valid : boolean;
    label : label_t;
    sources : 1..SOURCES;
    slot : array [bank_t] of slot_t;
    complete : boolean;
    pass_started : boolean;
  end;

  -- Replay table, indexed by sequence offset from the last commit
  replay_t : record
    entry : entry_t;
    delta : boolean;
    source : bank_t;
  end;

var
  -- banks: which stripe's word each location holds
  bank_data : array [bank_t] of array [slot_t] of array [word_t] of label_t;
  slot_free : array [bank_t] of array [slot_t] of boolean;

  -- lane pipeline: stages 1 to 3 after the scheduler's request register
  stage_busy : array [1..3] of boolean;
  stage : array [1..3] of read_t;
  coefficient : array [set_t] of array [bank_t] of label_t;
  load_busy : boolean;
  load_set : set_t;
  load_source : bank_t;
  load_label : label_t;
  write_busy : boolean;
  write_bank : bank_t;
  write_slot : slot_t;
  write_word : word_t;
  write_label : label_t;

  -- scheduler
  stripes : array [entry_t] of stripe_t;
  replay : array [0..WINDOW-1] of replay_t;
  acked : offset_t;
  cursor : offset_t;
  next_frame : offset_t;
  frame_busy : boolean;
  frame_word : 0..WORDS;
  frame_loaded : 0..SOURCES;
  frame_set : set_t;
  set_owner : array [set_t] of entry_t;
  gap : 0..2;

  -- ingest
  ingest_busy : boolean;
  ingest_entry : entry_t;
  ingest_source : bank_t;
  ingest_word : 0..WORDS;
  ingest_open : boolean;
  next_label : label_t;

  -- completion tracker
  next_completion : label_t;

-- Helpers

function read_in_flight(s : set_t) : boolean;
begin
  for i : 1..3 do
    if stage_busy[i] & stage[i].pass & stage[i].set = s then
      return true;
    end;
  end;
  return false;
end;

-- A frame leaves for the partner only after its last read has passed the lane
function frame_in_lane(offset : offset_t) : boolean;
begin
  for i : 1..3 do
    if stage_busy[i] & stage[i].frame <= offset then
      return true;
    end;
  end;
  return false;
end;

function word_written(e : entry_t; b : bank_t; w : word_t) : boolean;
begin
  if !ingest_open then
    return true;
  end;
  if ingest_entry != e | ingest_source != b then
    return true;
  end;
  return ingest_word > w;
end;

procedure free_stripe(e : entry_t);
begin
  for b : bank_t do
    if b < stripes[e].sources then
      slot_free[b][stripes[e].slot[b]] := true;
      undefine bank_data[b][stripes[e].slot[b]];
    end;
  end;
  for s : set_t do
    if !isundefined(set_owner[s]) then
      if set_owner[s] = e then
        undefine set_owner[s];
      end;
    end;
  end;
  undefine stripes[e];
  stripes[e].valid := false;
end;

-- Commit of the oldest frame: releases its replay row, and the stripe after its delta frame
procedure commit_frame();
var row : replay_t;
begin
  row := replay[0];
  if row.delta & stripes[row.entry].valid then
    if stripes[row.entry].label != next_completion then
      error "tags returned out of stripe order";
    end;
    next_completion := (next_completion + 1) % LABELS;
    if PIPELINE_FAULT != 2 then
      free_stripe(row.entry);
    end;
  end;
  for i : 0..WINDOW-2 do
    replay[i] := replay[i + 1];
  end;
  undefine replay[WINDOW - 1];
  for i : 1..3 do
    if stage_busy[i] then
      assert stage[i].frame > 0 "frame committed with a read in the lane";
      stage[i].frame := stage[i].frame - 1;
    end;
  end;
  if acked > 0 then
    acked := acked - 1;
  end;
  cursor := cursor - 1;
  next_frame := next_frame - 1;
end;

function oldest_complete() : 0..ENTRIES;
var found : 0..ENTRIES;
var best : label_t;
begin
  found := ENTRIES;
  for e : entry_t do
    if stripes[e].valid & stripes[e].complete & !stripes[e].pass_started then
      if found = ENTRIES then
        found := e;
        best := stripes[e].label;
      elsif (stripes[e].label + LABELS - next_completion) % LABELS
            < (best + LABELS - next_completion) % LABELS then
        found := e;
        best := stripes[e].label;
      end;
    end;
  end;
  return found;
end;

startstate "empty"
  for b : bank_t do
    for s : slot_t do
      undefine bank_data[b][s];
      slot_free[b][s] := true;
    end;
  end;
  for i : 1..3 do
    stage_busy[i] := false;
    undefine stage[i];
  end;
  undefine coefficient;
  load_busy := false;
  undefine load_set;
  undefine load_source;
  undefine load_label;
  write_busy := false;
  undefine write_bank;
  undefine write_slot;
  undefine write_word;
  undefine write_label;
  for e : entry_t do
    undefine stripes[e];
    stripes[e].valid := false;
  end;
  undefine replay;
  acked := 0;
  cursor := 0;
  next_frame := 0;
  frame_busy := false;
  frame_word := 0;
  frame_loaded := 0;
  undefine frame_set;
  undefine set_owner;
  gap := 0;
  ingest_busy := false;
  ingest_open := false;
  undefine ingest_entry;
  undefine ingest_source;
  ingest_word := 0;
  next_label := 0;
  next_completion := 0;
end;

-- One core cycle. The host may offer a beat (beat) and may close the stripe after this
-- segment (last).
ruleset beat : boolean; last : boolean do
  rule "core cycle"
    beat | !last
  ==>
  var issue : boolean;
  var request : read_t;
  var load : boolean;
  var row : replay_t;
  var e : 0..ENTRIES;
  var chosen : 0..2;
  var slot : 0..SLOTS;
  begin
    -- Edge 4: P, Q and R registers use the coefficients of the set the read carries
    if stage_busy[3] & stage[3].pass then
      for b : bank_t do
        if b < stage[3].sources then
          if isundefined(coefficient[stage[3].set][b]) then
            error "pass read used a coefficient set never loaded";
          elsif coefficient[stage[3].set][b] != stage[3].label then
            error "pass read used another stripe's coefficients";
          end;
        end;
      end;
    end;

    -- Edge 2: SRAM read of the slots the request carries
    if stage_busy[1] then
      for b : bank_t do
        if (stage[1].pass & b < stage[1].sources) | (!stage[1].pass & b = stage[1].bank) then
          if isundefined(bank_data[b][stage[1].slot[b]][stage[1].word]) then
            error "read of a word never written";
          elsif bank_data[b][stage[1].slot[b]][stage[1].word] != stage[1].label then
            error "read of a slot that holds another stripe";
          end;
        end;
      end;
      if write_busy then
        error "write in a read cycle";
      end;
    end;

    -- Edge 2: coefficient and bank writes from the lane request register
    if load_busy then
      coefficient[load_set][load_source] := load_label;
    end;
    if write_busy then
      if !isundefined(bank_data[write_bank][write_slot][write_word]) then
        if bank_data[write_bank][write_slot][write_word] != write_label then
          error "slot reused before its stripe was committed";
        end;
      end;
      bank_data[write_bank][write_slot][write_word] := write_label;
    end;

    -- Pipeline shift
    stage_busy[3] := stage_busy[2];
    stage[3] := stage[2];
    stage_busy[2] := stage_busy[1];
    stage[2] := stage[1];
    stage_busy[1] := false;
    undefine stage[1];
    load_busy := false;
    undefine load_set;
    undefine load_source;
    undefine load_label;
    write_busy := false;
    undefine write_bank;
    undefine write_slot;
    undefine write_word;
    undefine write_label;

    -- Scheduler: pick the next frame
    issue := false;
    load := false;
    if !frame_busy then
      if cursor < next_frame then
        frame_busy := true;
      else
        e := oldest_complete();
        if e < ENTRIES & next_frame < WINDOW then
          stripes[e].pass_started := true;
          replay[next_frame].entry := e;
          replay[next_frame].delta := true;
          next_frame := next_frame + 1;
          frame_busy := true;
        end;
      end;
      if frame_busy then
        frame_word := 0;
        frame_loaded := SOURCES;
        undefine frame_set;
        row := replay[cursor];
        if row.delta then
          frame_loaded := 0;
          for s : set_t do
            if !isundefined(set_owner[s]) then
              if set_owner[s] = row.entry then
                frame_set := s;
                frame_loaded := SOURCES;
              end;
            end;
          end;
        end;
      end;
    end;

    -- Scheduler: coefficient loads, then reads
    if frame_busy then
      row := replay[cursor];
      if frame_loaded < SOURCES then
        if isundefined(frame_set) then
          -- take a set with no pass read in flight, an unowned one first
          chosen := 2;
          for s : set_t do
            if isundefined(set_owner[s]) & (PIPELINE_FAULT = 1 | !read_in_flight(s)) then
              chosen := s;
            end;
          end;
          for s : set_t do
            if chosen = 2 & (PIPELINE_FAULT = 1 | !read_in_flight(s)) then
              chosen := s;
            end;
          end;
          if chosen < 2 then
            frame_set := chosen;
            undefine set_owner[chosen];
          end;
        end;
        if !isundefined(frame_set) & (PIPELINE_FAULT = 1 | !read_in_flight(frame_set)) then
          load := true;
          load_busy := true;
          load_set := frame_set;
          load_source := frame_loaded;
          load_label := stripes[row.entry].label;
          frame_loaded := frame_loaded + 1;
          if frame_loaded = SOURCES then
            set_owner[frame_set] := row.entry;
          end;
        end;
      elsif gap = 0 & (row.delta | PIPELINE_FAULT = 3
                       | word_written(row.entry, row.source, frame_word)) then
        issue := true;
        undefine request;
        request.pass := row.delta;
        request.label := stripes[row.entry].label;
        request.word := frame_word;
        request.frame := cursor;
        request.sources := stripes[row.entry].sources;
        for b : bank_t do
          if b < stripes[row.entry].sources then
            request.slot[b] := stripes[row.entry].slot[b];
          end;
        end;
        if row.delta then
          request.set := frame_set;
          gap := 2;
        else
          request.bank := row.source;
        end;
        stage_busy[1] := true;
        stage[1] := request;
        frame_word := frame_word + 1;
        if frame_word = WORDS then
          frame_busy := false;
          frame_word := 0;
          frame_loaded := 0;
          undefine frame_set;
          cursor := cursor + 1;
        end;
      elsif gap > 0 then
        gap := gap - 1;
      end;
    elsif gap > 0 then
      gap := gap - 1;
    end;

    -- Ingest: a segment's first beat takes a slot and sends its data frame; no write in a read cycle
    if beat & !issue then
      if !ingest_busy then
        -- open a stripe
        e := ENTRIES;
        for f : entry_t do
          if e = ENTRIES & !stripes[f].valid then
            e := f;
          end;
        end;
        if e < ENTRIES then
          ingest_busy := true;
          ingest_entry := e;
          ingest_source := 0;
          stripes[e].valid := true;
          stripes[e].label := next_label;
          stripes[e].sources := 1;
          stripes[e].complete := false;
          stripes[e].pass_started := false;
          next_label := (next_label + 1) % LABELS;
        end;
      end;
      if ingest_busy & !ingest_open & cursor = next_frame & next_frame < WINDOW then
        slot := SLOTS;
        for s : slot_t do
          if slot = SLOTS & slot_free[ingest_source][s] then
            slot := s;
          end;
        end;
        if slot < SLOTS then
          slot_free[ingest_source][slot] := false;
          stripes[ingest_entry].slot[ingest_source] := slot;
          stripes[ingest_entry].sources := ingest_source + 1;
          ingest_open := true;
          ingest_word := 0;
          replay[next_frame].entry := ingest_entry;
          replay[next_frame].delta := false;
          replay[next_frame].source := ingest_source;
          next_frame := next_frame + 1;
          cursor := cursor + 1;
        end;
      end;
      if ingest_open then
        write_busy := true;
        write_bank := ingest_source;
        write_slot := stripes[ingest_entry].slot[ingest_source];
        write_word := ingest_word;
        write_label := stripes[ingest_entry].label;
        ingest_word := ingest_word + 1;
        if ingest_word = WORDS then
          ingest_open := false;
          ingest_word := 0;
          if last | ingest_source = SOURCES - 1 then
            stripes[ingest_entry].complete := true;
            ingest_busy := false;
            undefine ingest_entry;
            undefine ingest_source;
          else
            ingest_source := ingest_source + 1;
          end;
        end;
      end;
    end;
  end;
end;

-- Link events from the partner, between cycles

rule "ack"
  acked < cursor & !frame_in_lane(acked)
==>
begin
  acked := acked + 1;
  if PIPELINE_FAULT = 2 & replay[acked - 1].delta then
    if stripes[replay[acked - 1].entry].valid then
      free_stripe(replay[acked - 1].entry);
    end;
  end;
end;

rule "commit"
  acked > 0
==>
begin
  commit_frame();
end;

-- NAK or replay timeout: go back to a frame after the last ack
ruleset back : 0..WINDOW-1 do
  rule "go back"
    back >= acked & back < cursor
  ==>
  begin
    cursor := back;
    frame_busy := false;
    frame_word := 0;
    frame_loaded := 0;
    undefine frame_set;
  end;
end;

-- Properties

invariant "window"
  acked <= cursor & cursor <= next_frame & next_frame <= WINDOW;

liveness "every stripe completes"
  !CHECK_LIVENESS | (next_frame = 0 & !ingest_busy);
