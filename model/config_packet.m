-- Configuration packets through link and core resets

const
  PACKETS: 3;
  MAX_LENGTH: 3;
  FIFO_WORDS: 8;
  LINK_RESETS: 2;
  CORE_RESETS: 1;

  -- Flush words that the sender may send after its last packet, MAX_LENGTH
  -- + 1 so that they reach the check position of a header in its last word.
  FLUSH_WORDS: 4;

  -- Resynchronisation after a failed packet: 10 hunts again from the word
  -- after its check word (release 1.0), 11 reads its data words and check
  -- word again (release 1.1).
  RELEASE: 11;

  -- Bad rules of the negative runs, 0 in the model itself:
  -- 1 a link reset also clears the issuing stage, 2 a packet is issued
  -- without its check, 3 the commit follows one write early, 4 a link reset
  -- leaves the receiving stage as it was, 7 a failed packet found among held
  -- words holds its header again. Runs 5 and 6 have no bad rule of their own:
  -- 5 sets RELEASE to 10 and 6 sets FLUSH_WORDS one short.
  FAULT: 0;

type
  packet_t: 0..PACKETS-1;
  register_t: 0..MAX_LENGTH-1;
  value_t: 0..PACKETS;
  length_t: 0..MAX_LENGTH;
  slot_t: 0..MAX_LENGTH-1;
  kind_t: enum { HEADER, DATA, CHECK, FLUSH };
  fate_t: enum { UNSENT, SENDING, SENT, ABANDONED, PASSED, COMMITTED, BAD, DAMAGED, SWALLOWED };
  receive_t: enum { HUNT, TAKE_DATA, TAKE_CHECK };
  source_t: enum { LINK, BUFFER, HELD_CHECK };

  word_t: record
    kind: kind_t;
    packet: packet_t;
    index: slot_t;
    good: boolean;
  end;

  -- The model keeps its own flag of a word read as a check word beside the
  -- decoder's mark, so that a fault in the mark is seen.
  entry_t: record
    word: word_t;
    mark: boolean;
    checked: boolean;
  end;

var
  -- link side: the sender and the configuration FIFO
  sending: 0..PACKETS;
  position: 0..MAX_LENGTH+1;
  sending_good: boolean;
  cut: boolean;
  flushed: 0..FLUSH_WORDS;
  fifo_count: 0..FIFO_WORDS;
  fifo: array [0..FIFO_WORDS-1] of word_t;
  link_resets: 0..LINK_RESETS;
  core_resets: 0..CORE_RESETS;

  -- receiving stage
  receive: receive_t;
  receive_packet: packet_t;
  receive_false: boolean;
  receive_clean: boolean;
  receive_nested: boolean;
  receive_length: length_t;
  received: length_t;

  -- buffer of both stages, entry 0 at the bottom, and the held words
  buffer: array [slot_t] of entry_t;
  held_words: length_t;
  held_check: word_t;
  check_held: boolean;
  align: 0..MAX_LENGTH-1;

  -- issuing stage
  busy: boolean;
  issue_packet: packet_t;
  step: length_t;

  -- tile registers, and the shadows that whole packets give
  staging: array [register_t] of value_t;
  shadow: array [register_t] of value_t;
  reference: array [register_t] of value_t;
  fate: array [packet_t] of fate_t;

  -- packet 1 sent after packet 0 was abandoned, with no reset since
  resend_watch: boolean;
  resend_header_checked: boolean;

-- packet 0 writes every register, packet 1 the second and packet 2 the first two
function address(p: packet_t): register_t;
begin
  if p = 1 then
    return 1;
  else
    return 0;
  endif;
end;

function length(p: packet_t): length_t;
begin
  if p = 0 then
    return MAX_LENGTH;
  else
    return p;
  endif;
end;

-- Release 1.1 rotates the buffer once for every entry in each issue.
function issue_steps(p: packet_t): length_t;
begin
  if RELEASE = 11 then
    return MAX_LENGTH;
  else
    return length(p);
  endif;
end;

function first_write(p: packet_t): length_t;
begin
  return issue_steps(p) - length(p);
end;

procedure rotate();
var bottom: entry_t;
begin
  bottom := buffer[0];
  for i: 0..MAX_LENGTH-2 do
    buffer[i] := buffer[i + 1];
  endfor;
  buffer[MAX_LENGTH-1] := bottom;
end;

procedure shift_in(w: word_t; mark: boolean; checked: boolean);
begin
  for i: 0..MAX_LENGTH-2 do
    buffer[i] := buffer[i + 1];
  endfor;
  buffer[MAX_LENGTH-1].word := w;
  buffer[MAX_LENGTH-1].mark := mark;
  buffer[MAX_LENGTH-1].checked := checked;
end;

procedure clear_receive();
begin
  receive := HUNT;
  undefine receive_packet;
  undefine receive_false;
  undefine receive_clean;
  undefine receive_nested;
  undefine receive_length;
  undefine received;
end;

-- Entries that no stage reads again are undefined, so that they do not split
-- the state space.
procedure clear_held();
begin
  held_words := 0;
  check_held := false;
  undefine held_check;
  align := 0;
  for i: slot_t do
    if !busy | isundefined(buffer[i].word.kind) then
      undefine buffer[i];
    elsif buffer[i].word.kind != DATA | buffer[i].word.packet != issue_packet then
      undefine buffer[i];
    endif;
  endfor;
end;

procedure clear_fifo();
begin
  fifo_count := 0;
  undefine fifo;
end;

-- A reset loses a packet whose words had not all passed the receiving stage.
procedure reset_damages(core: boolean);
begin
  cut := position > 0;
  flushed := 0;
  resend_watch := false;
  for p: packet_t do
    if fate[p] = SENDING | fate[p] = SENT | (core & fate[p] = PASSED) then
      fate[p] := DAMAGED;
    endif;
  endfor;
end;

procedure defaults();
begin
  for r: register_t do
    staging[r] := PACKETS;
    shadow[r] := PACKETS;
    reference[r] := PACKETS;
  endfor;
end;

procedure start();
begin
  sending := 0;
  position := 0;
  undefine sending_good;
  cut := false;
  flushed := 0;
  clear_fifo();
  link_resets := 0;
  core_resets := 0;
  clear_receive();
  busy := false;
  undefine issue_packet;
  undefine step;
  clear_held();
  defaults();
  for p: packet_t do
    fate[p] := UNSENT;
  endfor;
  resend_watch := false;
  resend_header_checked := false;
end;

function resting(): boolean;
begin
  return fifo_count = 0 & !busy & held_words = 0 & !check_held & align = 0
    & (receive = HUNT | receive_false | fate[receive_packet] = ABANDONED);
end;

startstate "reset"
  start();
end;

-- sender
ruleset good: boolean do
  rule "sender sends a header"
    sending < PACKETS & position = 0 & fifo_count < FIFO_WORDS
  ==>
  begin
    fifo[fifo_count].kind := HEADER;
    fifo[fifo_count].packet := sending;
    fifo_count := fifo_count + 1;
    sending_good := good;
    fate[sending] := good ? SENDING : BAD;
    position := 1;
    cut := false;
  end;
end;

rule "sender sends a data word"
  sending < PACKETS & position >= 1 & position <= length(sending) & fifo_count < FIFO_WORDS
==>
begin
  fifo[fifo_count].kind := DATA;
  fifo[fifo_count].packet := sending;
  fifo[fifo_count].index := position - 1;
  fifo_count := fifo_count + 1;
  position := position + 1;
  cut := false;
end;

rule "sender sends the check word"
  sending < PACKETS & position = length(sending) + 1 & fifo_count < FIFO_WORDS
==>
begin
  fifo[fifo_count].kind := CHECK;
  fifo[fifo_count].packet := sending;
  fifo[fifo_count].good := sending_good;
  fifo_count := fifo_count + 1;
  if fate[sending] = SENDING then
    fate[sending] := SENT;
  endif;
  sending := sending + 1;
  position := 0;
  undefine sending_good;
  cut := false;
end;

-- The sender can give up packet 0 after its header and any of its data
-- words, before its check word, and go on with packet 1.
rule "sender abandons its packet"
  sending = 0 & position >= 1 & position <= length(0) + 1 & fate[0] = SENDING
==>
begin
  fate[0] := ABANDONED;
  resend_watch := true;
  sending := 1;
  position := 0;
  undefine sending_good;
  cut := false;
end;

-- words that cannot be a header, after the last packet
rule "sender sends a flush word"
  sending = PACKETS & flushed < FLUSH_WORDS & fifo_count < FIFO_WORDS
==>
begin
  fifo[fifo_count].kind := FLUSH;
  fifo_count := fifo_count + 1;
  flushed := flushed + 1;
end;

-- After a reset the sender may start its packet again or go on where it was.
rule "sender starts its packet again"
  cut
==>
begin
  cut := false;
  position := 0;
  undefine sending_good;
end;

-- resets, each emptying the FIFO through the handshake
rule "link reset"
  link_resets < LINK_RESETS
==>
begin
  cover "a link reset while a checked packet is issued" busy & step > 0;
  cover "a link reset while held words are read" held_words > 0 | check_held | align > 0;
  link_resets := link_resets + 1;
  clear_fifo();
  if FAULT = 1 & busy then
    busy := false;
    undefine issue_packet;
    undefine step;
  endif;
  if FAULT != 4 then
    clear_receive();
    clear_held();
  endif;
  reset_damages(false);
end;

rule "core reset"
  core_resets < CORE_RESETS
==>
begin
  cover "a core reset while a checked packet is issued" busy & step > 0;
  cover "a core reset while held words are read" held_words > 0 | check_held | align > 0;
  core_resets := core_resets + 1;
  clear_fifo();
  clear_receive();
  busy := false;
  undefine issue_packet;
  undefine step;
  clear_held();
  defaults();
  reset_damages(true);
end;

-- Receiving stage, which reads the held words, then the held check word,
-- then the link. It takes no word while the issuing stage is busy or the
-- held words are being aligned.
ruleset header_like: boolean; false_length: 1..MAX_LENGTH do
  rule "receiving stage takes a word"
    !busy & align = 0 & (held_words > 0 | check_held | fifo_count > 0)
  ==>
  var
    w: word_t;
    source: source_t;
    marked: boolean;
    checked: boolean;
    passed: boolean;
  begin
    -- pick the source
    if held_words > 0 then
      source := BUFFER;
      w := buffer[0].word;
      marked := buffer[0].mark;
      checked := buffer[0].checked;
    elsif check_held then
      source := HELD_CHECK;
      w := held_check;
      marked := true;
      checked := true;
    else
      source := LINK;
      w := fifo[0];
      marked := false;
      checked := false;
      for i: 0..FIFO_WORDS-2 do
        fifo[i] := fifo[i + 1];
      endfor;
      undefine fifo[FIFO_WORDS-1];
      fifo_count := fifo_count - 1;
    endif;

    -- Release 1.0 loses a header that arrives inside another packet, and
    -- release 1.1 one that is read as a check word.
    if w.kind = HEADER & receive != HUNT then
      if !receive_false & fate[receive_packet] != ABANDONED then
        error "a header is taken as a word of a packet that a reset cut";
      endif;
      if RELEASE = 10 | receive = TAKE_CHECK then
        if fate[w.packet] = SENDING | fate[w.packet] = SENT then
          fate[w.packet] := SWALLOWED;
        endif;
      endif;
      if receive = TAKE_CHECK & w.packet = 1 then
        resend_header_checked := true;
        cover "the header of a packet sent after an abandoned one is read as a check word" resend_watch;
      endif;
    endif;

    switch receive
    case HUNT:
      cover "a held check word that forms a header is discarded while hunting" marked & header_like & w.kind != FLUSH;
      if !marked & (w.kind = HEADER | (header_like & w.kind != FLUSH)) then
        if checked then
          error "a packet opens on a word that was read as a check word";
        endif;

        -- a data or check word whose bits form a valid header opens a false packet
        receive := TAKE_DATA;
        receive_packet := w.packet;
        receive_false := w.kind != HEADER;
        receive_clean := w.kind = HEADER;
        receive_nested := source != LINK;
        receive_length := w.kind = HEADER ? length(w.packet) : false_length;
        received := 0;
      endif;
      if source = BUFFER then
        rotate();
        if FAULT != 7 | receive = HUNT then
          undefine buffer[MAX_LENGTH-1];
        endif;
        held_words := held_words - 1;
      elsif source = HELD_CHECK then
        check_held := false;
        undefine held_check;
      endif;

    case TAKE_DATA:
      if w.kind != DATA | w.packet != receive_packet | w.index != received then
        receive_clean := false;
      endif;
      if RELEASE = 11 then
        cover "a packet found among held words takes the held check word as data" receive_nested & source = HELD_CHECK;
        cover "a packet found among held words takes data words from the link" receive_nested & source = LINK;
        if source = BUFFER then
          rotate();
          held_words := held_words - 1;
        elsif source = HELD_CHECK then
          shift_in(w, true, true);
          check_held := false;
          undefine held_check;
        else
          shift_in(w, false, false);
        endif;
      endif;
      received := received + 1;
      if received = receive_length then
        receive := TAKE_CHECK;
      endif;

    case TAKE_CHECK:
      passed := (receive_clean & w.kind = CHECK & w.packet = receive_packet & w.good) | (FAULT = 2 & !receive_false);
      if passed then
        if busy then
          error "a packet passes its check while the issuing stage is busy";
        endif;
        if fate[receive_packet] = SENT then
          fate[receive_packet] := PASSED;
        endif;
        busy := true;
        issue_packet := receive_packet;
        step := 0;

        -- A check word from the buffer stays at the bottom during the issue
        -- and is rotated away after the commit.
        if RELEASE = 11 then
          cover "a packet found among held words passes" receive_nested;
          cover "a packet passes with held words still to be read" source = BUFFER & (held_words > 1 | check_held);
          -- Held buffer words after a passing packet need four entries, so
          -- this cover and the next but one hold trivially below that size.
          cover "under four entries, or a packet passes with held buffer words still to be read" MAX_LENGTH < 4 | (source = BUFFER & held_words > 1);
          if source = BUFFER then
            held_words := held_words - 1;
            undefine buffer[0];
            align := 1;
          elsif source = HELD_CHECK then
            check_held := false;
            undefine held_check;
          endif;
        endif;

      -- Release 1.1 holds the failed packet's data words and check word in
      -- front of the held words still to be read.
      elsif RELEASE = 11 then
        cover "a packet found among held words fails on a held data word" receive_nested & source = BUFFER;
        cover "a packet found among held words fails on the held check word" receive_nested & source = HELD_CHECK;
        cover "a packet found among held words fails on a link word" receive_nested & source = LINK;
        cover "a packet of the longest length fails" received = MAX_LENGTH;
        cover "under four entries, or a packet found among held words fails with held buffer words after it" MAX_LENGTH < 4 | (source = BUFFER & held_words > 1);
        if source = BUFFER then
          rotate();
          buffer[MAX_LENGTH-1].mark := true;
          buffer[MAX_LENGTH-1].checked := true;
          held_words := held_words + received;
          align := MAX_LENGTH - 1 - received;
        elsif source = HELD_CHECK then
          held_words := received;
          align := MAX_LENGTH - received;
        else
          held_check := w;
          check_held := true;
          held_words := received;
          align := MAX_LENGTH - received;
        endif;
        if FAULT = 7 & receive_nested & align > 0 then
          held_words := held_words + 1;
          align := align - 1;
        endif;
      endif;
      clear_receive();
    endswitch;
  end;
end;

rule "receiving stage aligns the held words"
  !busy & align > 0
==>
begin
  rotate();
  align := align - 1;
end;

-- Issuing stage: in release 1.1 it rotates the buffer once per entry and
-- writes the packet's data words as they pass the bottom, then commits.
rule "issuing stage steps"
  busy & step < issue_steps(issue_packet) - (FAULT = 3 ? 1 : 0)
==>
begin
  if step >= first_write(issue_packet) then
    if fate[issue_packet] != PASSED then
      error "a write of a packet that did not pass its check";
    endif;
    if RELEASE = 11 then
      if isundefined(buffer[0].word.kind) then
        error "the issuing stage writes a word other than its packet's data word";
      elsif buffer[0].word.kind != DATA | buffer[0].word.packet != issue_packet | buffer[0].word.index != step - first_write(issue_packet) then
        error "the issuing stage writes a word other than its packet's data word";
      endif;
    endif;
    staging[address(issue_packet) + step - first_write(issue_packet)] := issue_packet;
  endif;
  if RELEASE = 11 then
    rotate();
    if step >= first_write(issue_packet) then
      undefine buffer[MAX_LENGTH-1];
    endif;
  endif;
  step := step + 1;
end;

rule "issuing stage commits"
  busy & step = issue_steps(issue_packet) - (FAULT = 3 ? 1 : 0)
==>
begin
  cover "a packet sent after an abandoned one is committed" resend_watch & issue_packet = 1;
  for r: register_t do
    if r >= address(issue_packet) & r < address(issue_packet) + length(issue_packet) then
      reference[r] := issue_packet;
    endif;
  endfor;
  shadow := staging;
  if shadow != reference then
    error "the commit applies part of a packet";
  endif;
  fate[issue_packet] := COMMITTED;
  busy := false;
  undefine issue_packet;
  undefine step;
end;

-- Once quiet, every packet sent whole must have been issued. The receiving
-- stage can wait inside a false or abandoned packet for words that never
-- come, and in release 1.1 a header that it holds then waits with it.
rule "sender and decoder are done"
  sending = PACKETS & resting()
==>
begin
  if resend_watch & receive = HUNT & !resend_header_checked & (fate[1] = SENT | fate[1] = SWALLOWED) then
    error "a packet sent whole after an abandoned one is not committed";
  endif;
  if flushed = FLUSH_WORDS & receive != HUNT then
    error "the flush words leave the receiving stage inside a packet";
  endif;
  for p: packet_t do
    if fate[p] = SENDING | fate[p] = PASSED | (fate[p] = SENT & (receive = HUNT | RELEASE = 10)) then
      error "a packet sent whole is neither issued nor lost to a reset";
    endif;
  endfor;
  start();
end;

invariant "the shadows hold whole packets"
  shadow = reference;

liveness "the sender and the decoder finish"
  sending = PACKETS & resting();

liveness "the receiving stage takes another word from the link"
  !busy & align = 0 & held_words = 0 & !check_held & (fifo_count > 0 | sending = PACKETS);

cover "a false header swallows a packet sent whole"
  exists p: packet_t do fate[p] = SWALLOWED end;

cover "every packet is committed"
  forall p: packet_t do fate[p] = COMMITTED end;

cover "a packet is discarded at its check"
  exists p: packet_t do fate[p] = BAD end & receive = HUNT;
