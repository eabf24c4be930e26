const
  SLOTS: 2;
  SEQS: 8;
  RUN: 2;

type
  seq_t: 0..SEQS-1;
  dist_t: -SEQS..SEQS;
  slot_t: 0..SLOTS-1;
  path_t: enum { PATH_A, PATH_B };
  run_t: 0..RUN;

  tag_t: record
    valid: boolean;
    seq: seq_t;
    reading: boolean;
  end;

  filter_t: record
    writing: boolean;
    seq: seq_t;
    run_length: run_t;
    run_last: seq_t;
    active: boolean;
  end;

var
  filter: array [path_t] of filter_t;
  window: array [path_t] of array [slot_t] of tag_t;
  synced: boolean;
  next_seq: seq_t;
  playing: boolean;
  advanced: boolean;
  drought: boolean;

function ahead(a: seq_t; b: seq_t): dist_t;
var d: dist_t;
begin
  d := (a - b + SEQS) % SEQS;
  if d >= SEQS / 2 then
    d := d - SEQS;
  endif;
  return d;
end;

function other(p: path_t): path_t;
begin
  if p = PATH_A then
    return PATH_B;
  endif;
  return PATH_A;
end;

function in_range(s: seq_t): boolean;
begin
  return ahead(s, next_seq) >= 0 & ahead(s, next_seq) < 2 * SLOTS;
end;

function holds(p: path_t; s: seq_t): boolean;
begin
  return window[p][s % SLOTS].valid
       & window[p][s % SLOTS].seq = s
       & !window[p][s % SLOTS].reading;
end;

procedure clear_tag(p: path_t; k: slot_t);
begin
  window[p][k].valid := false;
  window[p][k].reading := false;
  undefine window[p][k].seq;
end;

procedure drop_write(p: path_t);
begin
  filter[p].writing := false;
  undefine filter[p].seq;
end;

procedure advance();
begin
  next_seq := (next_seq + 1) % SEQS;
  advanced := true;
end;

procedure flush();
begin
  for p: path_t do
    for k: slot_t do
      -- the slot in play stays owned by its read until the last word is issued
      if !window[p][k].reading then
        clear_tag(p, k);
      endif;
    end;
    drop_write(p);
  end;
  synced := false;
  undefine next_seq;
end;

procedure accept(p: path_t; s: seq_t);
begin
  filter[p].writing := true;
  filter[p].seq := s;
end;

-- filter

ruleset p: path_t do
  -- the network may deliver any number next, but in a drought only numbers near next_seq and never next_seq itself
  ruleset s: seq_t do
    rule "judge packet"
      !filter[p].writing
      & !(drought & synced & (s = next_seq | ahead(s, next_seq) < -SLOTS | ahead(s, next_seq) >= 2 * SLOTS))
    ==>
    var d: dist_t;
        k: slot_t;
    begin
      advanced := false;
      k := s % SLOTS;

      if !synced then
        -- a slot still in play from before a flush is not free
        if !window[p][k].valid & !window[p][k].reading then
          accept(p, s);
        endif;
      else
        d := ahead(s, next_seq);
        if d >= 0 & d < 2 * SLOTS then
          filter[p].active := true;
          filter[p].run_length := 0;
          undefine filter[p].run_last;
          if !window[p][k].valid then
            accept(p, s);
          endif;
        elsif d >= -SLOTS & d < 0 then
          filter[p].active := true;
          filter[p].run_length := 0;
          undefine filter[p].run_last;
        else
          if filter[p].run_length > 0 & s = (filter[p].run_last + 1) % SEQS then
            if filter[p].run_length < RUN then
              filter[p].run_length := filter[p].run_length + 1;
            endif;
          else
            filter[p].run_length := 1;
          endif;
          filter[p].run_last := s;

          if filter[p].run_length = RUN & !filter[other(p)].active then
            flush();
            filter[p].run_length := 0;
            undefine filter[p].run_last;
            if !window[p][k].valid & !window[p][k].reading then
              accept(p, s);
            endif;
          endif;
        endif;
      endif;
    end;
  end;

  rule "tag write"
    filter[p].writing
  ==>
  var s: seq_t;
      k: slot_t;
  begin
    advanced := false;
    s := filter[p].seq;
    k := s % SLOTS;
    assert !window[p][k].valid "tag written over a held packet";
    filter[p].writing := false;
    undefine filter[p].seq;

    if !synced then
      synced := true;
      next_seq := s;
      window[p][k].valid := true;
      window[p][k].seq := s;
    elsif in_range(s) then
      window[p][k].valid := true;
      window[p][k].seq := s;
    endif;
  end;

  rule "path inactive"
    filter[p].active
  ==>
  begin
    advanced := false;
    filter[p].active := false;
  end;
end;

-- merge

ruleset p: path_t do
  rule "play"
    synced & !playing & holds(p, next_seq)
  ==>
  var k: slot_t;
  begin
    k := next_seq % SLOTS;
    if holds(other(p), next_seq) then
      clear_tag(other(p), k);
    endif;
    window[p][k].reading := true;
    playing := true;
    advance();
  end;
end;

ruleset p: path_t; k: slot_t do
  rule "last read"
    window[p][k].reading
  ==>
  begin
    advanced := false;
    clear_tag(p, k);
    playing := false;
  end;
end;

-- a tag ahead of next_seq may age out at any time, so any held packet ahead may trigger a loss
rule "declare lost"
  synced
  & !holds(PATH_A, next_seq) & !holds(PATH_B, next_seq)
  & exists p: path_t do exists k: slot_t do
      window[p][k].valid & !window[p][k].reading & ahead(window[p][k].seq, next_seq) > 0
    end end
==>
begin
  advance();
end;

rule "drought starts"
  !drought
==>
begin
  advanced := false;
  drought := true;
end;

startstate
begin
  for p: path_t do
    filter[p].writing := false;
    filter[p].run_length := 0;
    filter[p].active := false;
    for k: slot_t do
      window[p][k].valid := false;
      window[p][k].reading := false;
    end;
  end;
  synced := false;
  playing := false;
  advanced := false;
  drought := false;
end;

-- ownership
invariant "slot written while held or read"
  forall p: path_t do
    filter[p].writing ->
      (!window[p][filter[p].seq % SLOTS].valid & !window[p][filter[p].seq % SLOTS].reading)
  end;

invariant "read without a tag"
  forall p: path_t do forall k: slot_t do
    window[p][k].reading -> window[p][k].valid
  end end;

invariant "one packet in play"
  playing = (exists p: path_t do exists k: slot_t do window[p][k].reading end end);

-- order
invariant "held tag outside the window"
  forall p: path_t do forall k: slot_t do
    (window[p][k].valid & !window[p][k].reading) -> (synced & in_range(window[p][k].seq))
  end end;

-- deadlock
liveness "merge advances"
  advanced;
