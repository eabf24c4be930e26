const
  SLOTS: 2;
  SEQS: 8;
  MACROS: 4;
  MIN_WORDS: 4;
  MAX_WORDS: 7;
  MAX_WAIT: 2;

type
  seq_t: 0..SEQS-1;
  dist_t: -SEQS..SEQS;
  slot_t: 0..SLOTS-1;
  word_t: 0..MAX_WORDS-1;
  length_t: MIN_WORDS..MAX_WORDS;
  count_t: 0..MAX_WORDS;
  wait_t: 0..MAX_WAIT;
  offset_t: 0..2*SLOTS-1;

  tag_t: record
    valid: boolean;
    seq: seq_t;
    words: length_t;
    played: boolean;
    read_done: boolean;
  end;

  access_t: record
    valid: boolean;
    slot: slot_t;
    word: word_t;
  end;

var
  -- filter
  writing: boolean;
  write_slot: slot_t;
  write_seq: seq_t;
  write_words: length_t;
  write_word: word_t;
  write_wait: wait_t;
  tag_due: boolean;

  -- window
  tags: array [slot_t] of tag_t;
  read_pins: access_t;
  write_pins: access_t;
  free_valid: boolean;
  free_slot: slot_t;

  -- merge
  next_seq: seq_t;
  reading: boolean;
  read_slot: slot_t;
  read_word: word_t;
  read_words: length_t;

  -- words of a committed packet that the macros have not yet read
  unread_from: array [slot_t] of count_t;
  unread_to: array [slot_t] of length_t;

function ahead(a: seq_t; b: seq_t): dist_t;
var d: dist_t;
begin
  d := (a - b + SEQS) % SEQS;
  if d >= SEQS / 2 then
    d := d - SEQS;
  endif;
  return d;
end;

function slot_free(k: slot_t): boolean;
begin
  return !tags[k].valid | tags[k].read_done;
end;

function holds(s: seq_t): boolean;
begin
  return tags[s % SLOTS].valid & tags[s % SLOTS].seq = s & !tags[s % SLOTS].played;
end;

function pending(k: slot_t; w: word_t): boolean;
begin
  return !isundefined(unread_from[k]) & w >= unread_from[k] & w < unread_to[k];
end;

ruleset word_ready: boolean; offset: offset_t; words: length_t;
        room: boolean; lose: boolean; flush: boolean; jump: 0..1 do
  rule "core cycle"
    -- a new packet's length and number only matter when the filter is idle
    (word_ready | (offset = 0 & words = MIN_WORDS))
    & (!writing | (offset = 0 & words = MIN_WORDS))
    & (flush | jump = 0)
  ==>
  var read_now: boolean;
      write_request: boolean;
      grant: boolean;
      tag_write: boolean;
      last_grant: boolean;
      hold: boolean;
      commit: boolean;
      declare_lost: boolean;
      last_read: boolean;
      tag_slot: slot_t;
      s: seq_t;
      k: slot_t;
  begin
    -- macro edge: pin registers loaded last cycle are executed
    if read_pins.valid then
      k := read_pins.slot;
      assert pending(k, read_pins.word) & read_pins.word = unread_from[k] "read of a word that is not next";
      unread_from[k] := unread_from[k] + 1;
      if unread_from[k] = unread_to[k] then
        undefine unread_from[k];
        undefine unread_to[k];
      endif;
    endif;
    if write_pins.valid then
      assert !(read_pins.valid & read_pins.word % MACROS = write_pins.word % MACROS) "read and write in one macro";
      assert !pending(write_pins.slot, write_pins.word) "write lands on a word still to be read";
    endif;

    -- window arbitration, the read goes first
    read_now := reading;
    last_read := reading & read_word = read_words - 1;
    write_request := writing & !tag_due & word_ready;
    grant := write_request & !(read_now & read_word % MACROS = write_word % MACROS);
    last_grant := grant & write_word = write_words - 1;
    -- the merge holds tag writes in a cycle in which next_seq may move
    hold := (!reading | last_read) & (holds(next_seq) & room | lose);
    tag_write := (last_grant | tag_due) & !hold;
    if tag_write then
      tag_slot := write_slot;
    endif;

    read_pins.valid := read_now;
    if read_now then
      read_pins.slot := read_slot;
      read_pins.word := read_word;
    else
      undefine read_pins.slot;
      undefine read_pins.word;
    endif;
    write_pins.valid := grant;
    if grant then
      write_pins.slot := write_slot;
      write_pins.word := write_word;
    else
      undefine write_pins.slot;
      undefine write_pins.word;
    endif;

    -- merge decision, on the tags as registered
    commit := (!reading | last_read) & holds(next_seq) & room;
    declare_lost := (!reading | last_read) & !holds(next_seq) & lose;

    -- filter
    if grant & last_grant & !tag_write then
      tag_due := true;
      undefine write_word;
      undefine write_wait;
    elsif grant | tag_write then
      if grant then
        write_wait := 0;
      endif;
      if tag_write then
        -- kept only while still in the window
        if ahead(write_seq, next_seq) >= 0 & ahead(write_seq, next_seq) < 2 * SLOTS then
          assert slot_free(write_slot) "tag written over a held packet";
          assert !(free_valid & free_slot = write_slot) "tag write and free in one slot";
          tags[write_slot].valid := true;
          tags[write_slot].seq := write_seq;
          tags[write_slot].words := write_words;
          tags[write_slot].played := false;
          tags[write_slot].read_done := false;
        endif;
        writing := false;
        tag_due := false;
        undefine write_slot;
        undefine write_seq;
        undefine write_words;
        undefine write_word;
        undefine write_wait;
      else
        write_word := write_word + 1;
      endif;
    elsif write_request then
      assert write_wait < MAX_WAIT "write waited too long";
      write_wait := write_wait + 1;
    elsif !writing & word_ready then
      s := (next_seq + offset) % SEQS;
      if slot_free(s % SLOTS) then
        writing := true;
        write_slot := s % SLOTS;
        write_seq := s;
        write_words := words;
        write_word := 0;
        write_wait := 0;
      endif;
    endif;

    -- free of a played slot, the cycle after its last read
    if free_valid then
      if !(tag_write & tag_slot = free_slot) then
        tags[free_slot].valid := false;
        undefine tags[free_slot].seq;
        undefine tags[free_slot].words;
        tags[free_slot].played := false;
        tags[free_slot].read_done := false;
      endif;
    endif;
    free_valid := last_read;
    if last_read then
      free_slot := read_slot;
      tags[read_slot].read_done := true;
    else
      undefine free_slot;
    endif;

    -- merge read stream
    if commit then
      k := next_seq % SLOTS;
      reading := true;
      read_slot := k;
      read_word := 0;
      read_words := tags[k].words;
      -- the tag is used up here, so a flush that brings next_seq back to it cannot replay it
      tags[k].played := true;
      assert isundefined(unread_from[k]) "committed slot still being read";
      unread_from[k] := 0;
      unread_to[k] := tags[k].words;
      next_seq := (next_seq + 1) % SEQS;
    elsif last_read then
      reading := false;
      undefine read_slot;
      undefine read_word;
      undefine read_words;
    elsif reading then
      read_word := read_word + 1;
    endif;
    if declare_lost then
      next_seq := (next_seq + 1) % SEQS;
    endif;

    -- restart: every tag but the one in play is freed and the packet being written is dropped
    if flush then
      for j: slot_t do
        if !tags[j].played then
          tags[j].valid := false;
          undefine tags[j].seq;
          undefine tags[j].words;
          tags[j].played := false;
          tags[j].read_done := false;
        endif;
      end;
      if writing then
        writing := false;
        tag_due := false;
        undefine write_slot;
        undefine write_seq;
        undefine write_words;
        undefine write_word;
        undefine write_wait;
      endif;
      next_seq := (next_seq + 2 * SLOTS + jump) % SEQS;
    endif;
  end;
end;

startstate
begin
  writing := false;
  tag_due := false;
  for k: slot_t do
    tags[k].valid := false;
    tags[k].played := false;
    tags[k].read_done := false;
  end;
  read_pins.valid := false;
  write_pins.valid := false;
  free_valid := false;
  next_seq := 0;
  reading := false;
end;

invariant "held tag outside the window"
  forall k: slot_t do
    (tags[k].valid & !tags[k].played)
      -> (ahead(tags[k].seq, next_seq) >= 0 & ahead(tags[k].seq, next_seq) < 2 * SLOTS)
  end;

invariant "filter writes a slot in use"
  writing -> (slot_free(write_slot) & isundefined(unread_from[write_slot]));
