-- Link messages between a sending end and a receiving end

-- LINK_FAULT selects a known-bad variant for the failure demonstration (0 is the design):
-- 1 control CRC not checked, 2 frames released at ack, 3 commit restored from the tx copy
-- after a core reset, 4 RESYNC sent before the commit crossing drains, 5 restart keeps the
-- receive FIFO, 6 a RESYNC from a later restart of the partner is not told apart.
const
  SEQUENCE_SPACE : 4;
  WINDOW : 2;
  FRAME_LIMIT : 0;
  IDENTITY_SPACE : 8;
  FORWARD_DEPTH : 1;
  REVERSE_DEPTH : 1;
  FIFO_DEPTH : 2;
  PAUSE_MARK : 1;
  RESET_BUDGET : 1;
  ROUND_SPACE : 4;
  LINK_FAULT : 0;
  CORRUPTION : true;
  POWER_ON : false;
  POWER_ON_GUARD : true;
  CHECK_LIVENESS : true;

type
  sequence_t : 0..SEQUENCE_SPACE-1;
  identity_t : 0..IDENTITY_SPACE-1;
  epoch_t : 0..RESET_BUDGET;
  window_t : 0..WINDOW;
  round_t : 0..ROUND_SPACE-1;
  beat_kind_t : enum { START_BEAT, PAYLOAD_BEAT, END_BEAT, IDLE_BEAT, RESYNC_BEAT };

  -- Beats from the sender: frames and RESYNC
  forward_beat_t : record
    kind : beat_kind_t;
    sequence : sequence_t;
    identity : identity_t;
    epoch : epoch_t;
    heard : boolean;
    echo : sequence_t;
    round : round_t;
    echo_round : round_t;
    up : boolean;
  end;

  -- Beats from the receiver: control fields and RESYNC
  reverse_beat_t : record
    kind : beat_kind_t;
    ack_valid : boolean;
    ack : sequence_t;
    nak_valid : boolean;
    nak : sequence_t;
    pause : boolean;
    commit : sequence_t;
    expected : sequence_t;
    heard : boolean;
    round : round_t;
    echo_round : round_t;
    up : boolean;
  end;

  forward_channel_t : record
    count : 0..FORWARD_DEPTH;
    beats : array [0..FORWARD_DEPTH-1] of forward_beat_t;
  end;

  reverse_channel_t : record
    count : 0..REVERSE_DEPTH;
    beats : array [0..REVERSE_DEPTH-1] of reverse_beat_t;
  end;

  sender_t : record
    -- restart handshake
    up : boolean;
    heard : boolean;
    confirmed : boolean;
    owe_reply : boolean;
    round : round_t;
    partner_round : round_t;
    partner_expected : sequence_t;
    -- scheduler tables: frames base .. base+held-1 are held until commit
    fresh : boolean;
    base : sequence_t;
    held : window_t;
    acked : window_t;
    sent : window_t;
    base_identity : identity_t;
    epoch : epoch_t;
    -- link_tx
    pause : boolean;
    position : 0..3;
    frame_identity : identity_t;
  end;

  fifo_entry_t : record
    identity : identity_t;
    epoch : epoch_t;
    last : boolean;
    failed : boolean;
  end;

  receiver_t : record
    -- restart handshake
    up : boolean;
    heard : boolean;
    confirmed : boolean;
    owe_reply : boolean;
    round : round_t;
    partner_round : round_t;
    -- link_rx
    expected : sequence_t;
    announced : sequence_t;
    ack_valid : boolean;
    nak_valid : boolean;
    open : boolean;
    bad : boolean;
    wrote : boolean;
    holding : boolean;
    payload_count : 0..2;
    frame_identity : identity_t;
    frame_epoch : epoch_t;
    -- receive FIFO, one entry reserved for a closing beat
    level : 0..FIFO_DEPTH;
    fifo : array [0..FIFO_DEPTH-1] of fifo_entry_t;
    -- core and tx copies of the commit
    commit : sequence_t;
    commit_tx : sequence_t;
    close_owed : boolean;
  end;

  -- What the m_axis sink has seen
  sink_t : record
    open : boolean;
    beats : 0..2;
    identity : identity_t;
    epoch : epoch_t;
    next_identity : identity_t;
    delivered_epoch : epoch_t;
    repeats : boolean;
  end;

var
  sender : sender_t;
  receiver : receiver_t;
  sink : sink_t;
  to_receiver : forward_channel_t;
  to_sender : reverse_channel_t;
  faults_on : boolean;
  resets_left : 0..RESET_BUDGET;

-- Sequence arithmetic

function advance(s : sequence_t; n : 0..SEQUENCE_SPACE) : sequence_t;
begin
  return (s + n) % SEQUENCE_SPACE;
end;

function distance(from_sequence : sequence_t; to_sequence : sequence_t) : 0..SEQUENCE_SPACE-1;
begin
  return (to_sequence + SEQUENCE_SPACE - from_sequence) % SEQUENCE_SPACE;
end;

function delivered(identity : identity_t; epoch : epoch_t) : boolean;
var gap : 0..IDENTITY_SPACE-1;
begin
  if sink.delivered_epoch != epoch then
    return sink.delivered_epoch > epoch;
  end;
  gap := (sink.next_identity + IDENTITY_SPACE - identity) % IDENTITY_SPACE;
  return gap >= 1 & gap <= IDENTITY_SPACE / 2;
end;

-- Channels

procedure send_forward(beat : forward_beat_t);
begin
  assert to_receiver.count < FORWARD_DEPTH "forward channel full";
  to_receiver.beats[to_receiver.count] := beat;
  to_receiver.count := to_receiver.count + 1;
end;

procedure drop_forward();
begin
  for i : 0..FORWARD_DEPTH-1 do
    if i + 1 < FORWARD_DEPTH then
      to_receiver.beats[i] := to_receiver.beats[i + 1];
    end;
  end;
  undefine to_receiver.beats[FORWARD_DEPTH - 1];
  to_receiver.count := to_receiver.count - 1;
end;

procedure send_reverse(beat : reverse_beat_t);
begin
  assert to_sender.count < REVERSE_DEPTH "reverse channel full";
  to_sender.beats[to_sender.count] := beat;
  to_sender.count := to_sender.count + 1;
end;

procedure drop_reverse();
begin
  for i : 0..REVERSE_DEPTH-1 do
    if i + 1 < REVERSE_DEPTH then
      to_sender.beats[i] := to_sender.beats[i + 1];
    end;
  end;
  undefine to_sender.beats[REVERSE_DEPTH - 1];
  to_sender.count := to_sender.count - 1;
end;

-- Sender tables

procedure release(count : window_t);
begin
  for i : 0..WINDOW-1 do
    if i < count & LINK_FAULT != 2 then
      assert delivered((sender.base_identity + i) % IDENTITY_SPACE, sender.epoch)
        "frame released before the partner delivered it";
    end;
  end;
  sender.base := advance(sender.base, count);
  sender.base_identity := (sender.base_identity + count) % IDENTITY_SPACE;
  sender.held := sender.held - count;
  if sender.acked > count then
    sender.acked := sender.acked - count;
  else
    sender.acked := 0;
  end;
  if sender.sent > count then
    sender.sent := sender.sent - count;
  else
    sender.sent := 0;
  end;
end;

procedure sender_restart();
begin
  sender.up := false;
  sender.heard := false;
  sender.confirmed := false;
  sender.owe_reply := false;
  sender.round := (sender.round + 1) % ROUND_SPACE;
  undefine sender.partner_round;
  undefine sender.partner_expected;
  sender.pause := false;
  sender.position := 0;
  undefine sender.frame_identity;
end;

procedure sender_resume();
var offset : 0..SEQUENCE_SPACE-1;
begin
  if sender.fresh then
    sender.base := sender.partner_expected;
    sender.fresh := false;
  else
    offset := distance(sender.base, sender.partner_expected);
    if offset <= sender.held then
      release(offset);
    elsif POWER_ON then
      -- renumber after the partner lost its commit
      sender.base := sender.partner_expected;
    else
      error "partner expects a frame the sender no longer holds";
    end;
  end;
  sender.acked := 0;
  sender.sent := 0;
  sender.up := true;
end;

procedure sender_take_control(beat : reverse_beat_t; take_nak : boolean);
var offset : 0..SEQUENCE_SPACE-1;
begin
  sender.pause := beat.pause;

  -- commit releases frames
  if LINK_FAULT != 2 then
    offset := distance(advance(sender.base, SEQUENCE_SPACE - 1), beat.commit);
    if offset > sender.held then
      error "commit of a frame never sent";
    end;
    release(offset);
  end;

  -- cumulative ack
  if beat.ack_valid then
    offset := distance(advance(sender.base, SEQUENCE_SPACE - 1), beat.ack);
    if offset > sender.held then
      error "ack of a frame never sent";
    end;
    if LINK_FAULT = 2 then
      release(offset);
    elsif offset > sender.acked then
      sender.acked := offset;
    end;
  end;

  -- go back on NAK unless a replay from there has just started
  if beat.nak_valid then
    offset := distance(sender.base, beat.nak);
    if offset < sender.acked | offset > sender.held then
      error "nak outside the window";
    end;
    if take_nak then
      sender.sent := offset;
    end;
  end;
end;

procedure sender_receive(beat : reverse_beat_t; take_nak : boolean);
var newer : boolean;
var take : boolean;
begin
  if beat.kind = RESYNC_BEAT then
    -- The channel keeps beats in order and the partner's expected sequence is fixed for its
    -- round, so a round or expected sequence other than the recorded one is a later restart
    -- of the partner.
    newer := false;
    if sender.heard & LINK_FAULT != 6 then
      newer := beat.round != sender.partner_round | beat.expected != sender.partner_expected;
    end;
    take := !beat.heard | beat.echo_round = sender.round | newer;

    if sender.up then
      if beat.up then
        -- never answered
      elsif !beat.heard | beat.echo_round != sender.round | newer then
        sender_restart();
        if take then
          sender.heard := true;
          sender.partner_round := beat.round;
          sender.partner_expected := beat.expected;
        end;
      else
        sender.owe_reply := true;
      end;
    elsif take then
      sender.heard := true;
      sender.partner_round := beat.round;
      sender.partner_expected := beat.expected;
      if beat.heard & beat.echo_round = sender.round then
        sender.confirmed := true;
        sender_resume();
      end;
    end;
  elsif beat.kind = IDLE_BEAT then
    if sender.up then
      sender_take_control(beat, take_nak);
    end;
  else
    error "receiver sent a frame beat";
  end;
end;

-- Receiver

procedure fifo_push(last : boolean; failed : boolean);
begin
  receiver.fifo[receiver.level].identity := receiver.frame_identity;
  receiver.fifo[receiver.level].epoch := receiver.frame_epoch;
  receiver.fifo[receiver.level].last := last;
  receiver.fifo[receiver.level].failed := failed;
  receiver.level := receiver.level + 1;
  receiver.wrote := true;
end;

procedure fifo_flush();
begin
  receiver.level := 0;
  for i : 0..FIFO_DEPTH-1 do
    undefine receiver.fifo[i];
  end;
end;

procedure clear_frame();
begin
  receiver.open := false;
  receiver.bad := false;
  receiver.wrote := false;
  receiver.holding := false;
  receiver.payload_count := 0;
  undefine receiver.frame_identity;
  undefine receiver.frame_epoch;
end;

-- Close the open frame with its held beat. Returns true when the frame reached the FIFO whole.
function close_frame(failed : boolean) : boolean;
var complete : boolean;
begin
  complete := false;
  if receiver.holding then
    if receiver.level < FIFO_DEPTH then
      fifo_push(true, failed);
      complete := !failed;
    else
      assert !receiver.wrote "reserved entry taken by another frame";
    end;
  end;
  clear_frame();
  return complete;
end;

procedure receiver_restart();
begin
  receiver.up := false;
  receiver.heard := false;
  receiver.confirmed := false;
  receiver.owe_reply := false;
  receiver.round := (receiver.round + 1) % ROUND_SPACE;
  undefine receiver.partner_round;
  undefine receiver.expected;
  undefine receiver.announced;
  receiver.ack_valid := false;
  receiver.nak_valid := false;
  clear_frame();
  if LINK_FAULT != 5 then
    fifo_flush();
    if sink.open then
      receiver.close_owed := true;
    end;
  end;
end;

procedure receiver_frame_beat(beat : forward_beat_t; corrupted : boolean);
var accepted : boolean;
begin
  if beat.kind = START_BEAT & !corrupted then
    if receiver.open then
      accepted := close_frame(true);
      receiver.nak_valid := true;
    end;
    if beat.sequence = receiver.expected then
      receiver.open := true;
      receiver.frame_identity := beat.identity;
      receiver.frame_epoch := beat.epoch;
    elsif distance(receiver.expected, beat.sequence) <= SEQUENCE_SPACE / 2 then
      receiver.nak_valid := true;
    end;
  elsif !receiver.open then
    -- outside a frame: dropped
  elsif beat.kind = PAYLOAD_BEAT then
    if corrupted | beat.identity != receiver.frame_identity | beat.epoch != receiver.frame_epoch
       | receiver.payload_count = 2 then
      receiver.bad := true;
    end;
    if receiver.payload_count < 2 then
      receiver.payload_count := receiver.payload_count + 1;
    end;
    if !receiver.holding then
      receiver.holding := true;
    elsif receiver.level < FIFO_DEPTH - 1 then
      fifo_push(false, false);
    else
      -- receive FIFO full: close with the reserved entry, NAK
      accepted := close_frame(true);
      receiver.nak_valid := true;
    end;
  elsif beat.kind = END_BEAT & !corrupted then
    if beat.identity != receiver.frame_identity | beat.epoch != receiver.frame_epoch
       | receiver.payload_count != 2 then
      receiver.bad := true;
    end;
    accepted := close_frame(receiver.bad);
    if accepted then
      receiver.expected := advance(receiver.expected, 1);
      receiver.ack_valid := true;
      receiver.nak_valid := false;
    else
      receiver.nak_valid := true;
    end;
  else
    -- bad control CRC inside a frame
    receiver.bad := true;
  end;
end;

procedure receiver_receive(beat : forward_beat_t; corrupted : boolean);
var newer : boolean;
var take : boolean;
begin
  if beat.kind = RESYNC_BEAT then
    -- The sender's own expected sequence is not modelled, so only the round tells.
    newer := false;
    if receiver.heard & LINK_FAULT != 6 then
      newer := beat.round != receiver.partner_round;
    end;
    take := !beat.heard | beat.echo_round = receiver.round | newer;

    if corrupted then
      if receiver.open then
        receiver.bad := true;
      end;
    elsif receiver.up then
      if beat.up then
        -- never answered
      elsif !beat.heard | beat.echo_round != receiver.round | newer then
        receiver_restart();
        if take then
          receiver.heard := true;
          receiver.partner_round := beat.round;
        end;
      else
        receiver.owe_reply := true;
      end;
    elsif take then
      receiver.heard := true;
      receiver.partner_round := beat.round;

      -- confirmed only once RESYNC beats are going out
      if beat.heard & beat.echo_round = receiver.round & beat.echo = advance(receiver.commit_tx, 1)
         & (receiver.commit_tx = receiver.commit | LINK_FAULT = 4) then
        receiver.confirmed := true;
        receiver.expected := beat.echo;
        receiver.announced := beat.echo;
        receiver.up := true;
      end;
    end;
  elsif beat.kind = IDLE_BEAT then
    error "sender idle beats are not modelled";
  elsif receiver.up then
    receiver_frame_beat(beat, corrupted);
  end;
end;

-- Start state: link up, nothing sent

startstate "link up"
  undefine sender;
  sender.up := true;
  sender.heard := true;
  sender.confirmed := true;
  sender.owe_reply := false;
  sender.round := 0;
  sender.partner_round := 0;
  sender.partner_expected := 1;
  sender.fresh := false;
  sender.base := 1;
  sender.held := 0;
  sender.acked := 0;
  sender.sent := 0;
  sender.base_identity := 0;
  sender.epoch := 0;
  sender.pause := false;
  sender.position := 0;

  undefine receiver;
  receiver.up := true;
  receiver.heard := true;
  receiver.confirmed := true;
  receiver.owe_reply := false;
  receiver.round := 0;
  receiver.partner_round := 0;
  receiver.expected := 1;
  receiver.announced := 1;
  receiver.ack_valid := false;
  receiver.nak_valid := false;
  clear_frame();
  fifo_flush();
  receiver.commit := 0;
  receiver.commit_tx := 0;
  receiver.close_owed := false;

  undefine sink;
  sink.open := false;
  sink.next_identity := 0;
  sink.delivered_epoch := 0;
  sink.repeats := false;

  undefine to_receiver;
  to_receiver.count := 0;
  undefine to_sender;
  to_sender.count := 0;
  faults_on := true;
  resets_left := RESET_BUDGET;
end;

-- Sender: scheduler

-- FRAME_LIMIT, if not 0, bounds the frames of each epoch
rule "sender new frame"
  sender.up & sender.held < WINDOW
  & (FRAME_LIMIT = 0 | sender.base_identity + sender.held < FRAME_LIMIT)
==>
begin
  sender.held := sender.held + 1;
end;

rule "sender replay timeout"
  sender.up & sender.acked < sender.held
==>
begin
  sender.sent := sender.acked;
end;

-- Sender: link_tx

rule "sender start beat"
  sender.up & sender.position = 0 & sender.sent < sender.held & to_receiver.count < FORWARD_DEPTH
==>
var beat : forward_beat_t;
begin
  sender.frame_identity := (sender.base_identity + sender.sent) % IDENTITY_SPACE;
  undefine beat;
  beat.kind := START_BEAT;
  beat.sequence := advance(sender.base, sender.sent);
  sender.sent := sender.sent + 1;
  sender.position := 1;
  beat.identity := sender.frame_identity;
  beat.epoch := sender.epoch;
  send_forward(beat);
end;

rule "sender payload beat"
  sender.up & (sender.position = 1 | sender.position = 2) & !sender.pause
  & to_receiver.count < FORWARD_DEPTH
==>
var beat : forward_beat_t;
begin
  sender.position := sender.position + 1;
  undefine beat;
  beat.kind := PAYLOAD_BEAT;
  beat.identity := sender.frame_identity;
  beat.epoch := sender.epoch;
  send_forward(beat);
end;

rule "sender end beat"
  sender.up & sender.position = 3 & to_receiver.count < FORWARD_DEPTH
==>
var beat : forward_beat_t;
begin
  undefine beat;
  beat.kind := END_BEAT;
  beat.identity := sender.frame_identity;
  beat.epoch := sender.epoch;
  send_forward(beat);
  sender.position := 0;
  undefine sender.frame_identity;
end;

rule "sender resync beat"
  (!sender.up | (sender.owe_reply & sender.position = 0)) & to_receiver.count < FORWARD_DEPTH
==>
var beat : forward_beat_t;
begin
  undefine beat;
  beat.kind := RESYNC_BEAT;
  beat.heard := sender.heard;
  beat.round := sender.round;
  if sender.heard then
    beat.echo := sender.partner_expected;
    beat.echo_round := sender.partner_round;
  end;
  beat.up := sender.up;
  sender.owe_reply := false;
  send_forward(beat);
end;

-- Sender: link_rx

-- The replay guard is left open: a NAK may be taken or ignored at any time
ruleset take_nak : boolean do
  rule "sender receives beat"
    to_sender.count > 0 & (take_nak | to_sender.beats[0].kind = IDLE_BEAT & to_sender.beats[0].nak_valid)
  ==>
  var beat : reverse_beat_t;
  begin
    beat := to_sender.beats[0];
    drop_reverse();
    sender_receive(beat, take_nak);
  end;
end;

rule "reverse beat lost"
  faults_on & to_sender.count > 0
==>
begin
  drop_reverse();
end;

-- A corrupted beat fails its control CRC and is ignored
rule "reverse beat corrupted"
  faults_on & CORRUPTION & to_sender.count > 0 & LINK_FAULT != 1
==>
begin
  drop_reverse();
end;

ruleset garbled_ack : sequence_t; garbled_commit : sequence_t do
  rule "reverse beat corrupted, control fields used"
    faults_on & CORRUPTION & to_sender.count > 0 & LINK_FAULT = 1
    & to_sender.beats[0].kind = IDLE_BEAT
  ==>
  var beat : reverse_beat_t;
  begin
    beat := to_sender.beats[0];
    drop_reverse();
    beat.ack_valid := true;
    beat.ack := garbled_ack;
    beat.commit := garbled_commit;
    sender_receive(beat, true);
  end;
end;

-- Receiver: link_rx

rule "receiver receives beat"
  to_receiver.count > 0
==>
var beat : forward_beat_t;
begin
  beat := to_receiver.beats[0];
  drop_forward();
  receiver_receive(beat, false);
end;

rule "forward beat corrupted"
  faults_on & CORRUPTION & to_receiver.count > 0
==>
var beat : forward_beat_t;
begin
  beat := to_receiver.beats[0];
  drop_forward();
  receiver_receive(beat, true);
end;

rule "forward beat lost"
  faults_on & to_receiver.count > 0
==>
begin
  drop_forward();
end;

-- Receiver: link_tx

rule "receiver idle beat"
  (receiver.up | receiver.commit_tx != receiver.commit | LINK_FAULT = 4)
  & to_sender.count < REVERSE_DEPTH
==>
var beat : reverse_beat_t;
begin
  undefine beat;
  beat.kind := IDLE_BEAT;
  beat.ack_valid := receiver.ack_valid;
  if receiver.ack_valid then
    beat.ack := advance(receiver.expected, SEQUENCE_SPACE - 1);
  end;
  beat.nak_valid := receiver.nak_valid;
  if receiver.nak_valid then
    beat.nak := receiver.expected;
  end;
  beat.pause := receiver.level >= PAUSE_MARK;
  beat.commit := receiver.commit_tx;
  send_reverse(beat);
end;

-- RESYNC carries commit + 1 only once the core commit has crossed to tx, and an answer
-- while up carries the same value as the round's first RESYNC
rule "receiver resync beat"
  ((!receiver.up & (receiver.commit_tx = receiver.commit | LINK_FAULT = 4))
   | receiver.owe_reply)
  & to_sender.count < REVERSE_DEPTH
==>
var beat : reverse_beat_t;
begin
  undefine beat;
  beat.kind := RESYNC_BEAT;
  if receiver.up then
    beat.expected := receiver.announced;
  else
    beat.expected := advance(receiver.commit_tx, 1);
  end;
  beat.heard := receiver.heard;
  beat.round := receiver.round;
  if receiver.heard then
    beat.echo_round := receiver.partner_round;
  end;
  beat.up := receiver.up;
  receiver.owe_reply := false;
  send_reverse(beat);
end;

rule "receiver commit crosses to tx"
  receiver.commit_tx != receiver.commit
==>
begin
  receiver.commit_tx := receiver.commit;
end;

-- Receiver: core and m_axis

rule "receiver m_axis closing beat"
  receiver.close_owed
==>
begin
  receiver.close_owed := false;
  sink.open := false;
  undefine sink.beats;
  undefine sink.identity;
  undefine sink.epoch;
end;

rule "receiver m_axis beat"
  !receiver.close_owed & receiver.level > 0
==>
var head : fifo_entry_t;
var repeat : boolean;
begin
  head := receiver.fifo[0];
  for i : 0..FIFO_DEPTH-2 do
    receiver.fifo[i] := receiver.fifo[i + 1];
  end;
  undefine receiver.fifo[FIFO_DEPTH - 1];
  receiver.level := receiver.level - 1;

  if !head.last then
    if !sink.open then
      sink.open := true;
      sink.beats := 1;
      sink.identity := head.identity;
      sink.epoch := head.epoch;
    elsif sink.identity != head.identity | sink.epoch != head.epoch then
      error "packet merged into an unterminated one";
    elsif sink.beats < 2 then
      sink.beats := sink.beats + 1;
    end;
  elsif head.failed then
    sink.open := false;
    undefine sink.beats;
    undefine sink.identity;
    undefine sink.epoch;
  else
    if !sink.open | sink.beats != 1 | sink.identity != head.identity | sink.epoch != head.epoch then
      error "packet is not exactly one frame";
    end;

    -- exactly once, in order, none lost unless the sender's core was reset
    -- After a power-on of the receiver, frames delivered before it may come again.
    repeat := false;
    if head.epoch = sink.delivered_epoch then
      if sink.repeats & delivered(head.identity, head.epoch) then
        repeat := true;
      elsif head.identity != sink.next_identity then
        error "frame delivered twice, out of order or lost";
      end;
    elsif head.epoch > sink.delivered_epoch then
      if head.identity != 0 then
        error "frame of a new epoch lost";
      end;
      sink.delivered_epoch := head.epoch;
    else
      error "frame of an old epoch after a newer one";
    end;
    if !repeat then
      sink.next_identity := (head.identity + 1) % IDENTITY_SPACE;
      sink.repeats := false;
    end;
    receiver.commit := advance(receiver.commit, 1);
    sink.open := false;
    undefine sink.beats;
    undefine sink.identity;
    undefine sink.epoch;
  end;
end;

-- Domain resets

procedure sender_core_reset();
begin
  sender.epoch := sender.epoch + 1;
  sender.fresh := true;
  undefine sender.base;
  sender.held := 0;
  sender.acked := 0;
  sender.sent := 0;
  sender.base_identity := 0;
  sender_restart();
end;

rule "sender core reset"
  faults_on & resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  sender_core_reset();
end;

-- tx and rx resets at the sender have the same effect here
rule "sender tx or rx reset"
  faults_on & resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  sender_restart();
end;

rule "receiver core reset"
  faults_on & resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  if LINK_FAULT = 3 then
    receiver.commit := receiver.commit_tx;
  end;
  receiver_restart();
  fifo_flush();
  receiver.close_owed := true;
end;

rule "receiver tx reset"
  faults_on & resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  receiver.commit_tx := receiver.commit;
  receiver_restart();
end;

rule "receiver rx reset"
  faults_on & resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  receiver_restart();
  fifo_flush();
  if sink.open then
    receiver.close_owed := true;
  end;
end;

-- A core and tx reset together, as at a power-on, clears the round and, at the receiver,
-- the commit. Because it can repeat the round and expected sequence of the last handshake,
-- POWER_ON_GUARD holds it back until both ends are up and no RESYNC is on the line or owed.
function link_settled() : boolean;
begin
  if !sender.up | !receiver.up | sender.owe_reply | receiver.owe_reply then
    return false;
  end;
  for i : 0..FORWARD_DEPTH-1 do
    if i < to_receiver.count then
      if to_receiver.beats[i].kind = RESYNC_BEAT then
        return false;
      end;
    end;
  end;
  for i : 0..REVERSE_DEPTH-1 do
    if i < to_sender.count then
      if to_sender.beats[i].kind = RESYNC_BEAT then
        return false;
      end;
    end;
  end;
  return true;
end;

rule "sender power-on"
  POWER_ON & faults_on & resets_left > 0 & (!POWER_ON_GUARD | link_settled())
==>
begin
  resets_left := resets_left - 1;
  sender.round := 0;
  sender_core_reset();
end;

rule "receiver power-on"
  POWER_ON & faults_on & resets_left > 0 & (!POWER_ON_GUARD | link_settled())
==>
begin
  resets_left := resets_left - 1;
  receiver.round := 0;
  receiver.commit := 0;
  receiver.commit_tx := 0;
  receiver_restart();
  fifo_flush();
  receiver.close_owed := true;
  sink.repeats := true;
end;

rule "channel stops failing"
  faults_on
==>
begin
  faults_on := false;
end;

-- Properties

invariant "window never exceeded"
  sender.held <= WINDOW & sender.acked <= sender.held & sender.sent <= sender.held;

liveness "every frame sent is committed once faults stop"
  !CHECK_LIVENESS | faults_on | (sender.up & receiver.up & sender.held = 0);
