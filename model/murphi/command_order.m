-- Command ordering at the buffer chip

const
  REQUESTS: 5;
  GROUP: 2;
  LINK: 2;
  UPLINK: 2;
  SEQS: 4;
  WINDOW: 2;
  TRAININGS: 2;
  LOSSES: 1;
  POISON: REQUESTS + 1;

  -- rule variants, each false in the specified design
  KEEP_INTACT_COMMANDS: false;
  CLEAR_UPSTREAM_ON_RETRAIN: false;
  NO_GROUP_CLOSE: false;
  NO_FLUSH: false;
  IGNORE_RESENT_DATA: false;
  RETRAIN_DROPS_FLUSH: false;
  RELEASE_AT_COMMAND_SLOT: false;
  NO_SEQ_GUARD: false;
  NO_ANSWER_TIMEOUT: false;

  -- an answer timeout shorter than the longest answer latency
  EARLY_TIMEOUT: false;

type
  Value: 0..POISON;
  Seq: 0..SEQS-1;
  Id: 0..REQUESTS-1;
  Kind: enum { RD, WR };
  Phase: enum { RUN, RETRAIN, TRAIN };
  SlotKind: enum { S_ALIGN, S_COMMAND, S_WRITE };
  UpKind: enum { U_ALIGN, U_READ };
  Epoch: 0..TRAININGS;
  Fate: enum { F_WAITING, F_ANSWERED, F_TIMED_OUT };
  GroupIndex: 0..REQUESTS-1;
  SlotIndex: 0..GROUP;

  Request: record
    kind: Kind;
    id: Id;
    value: Value;
    data_in: boolean;
    expect: Value;
    known: boolean;
  end;

  Command: record
    kind: Kind;
    seq: Seq;
    id: Id;
    value: Value;
  end;

  Group: record
    count: 0..GROUP;
    writes: 0..GROUP;
    commands: array [0..GROUP-1] of Command;
  end;

  Slot: record
    kind: SlotKind;
    damaged: boolean;
    grouped: boolean;
    flush: boolean;
    epoch: Epoch;
    count: 0..GROUP;
    commands: array [0..GROUP-1] of Command;
    seq: Seq;
    value: Value;
  end;

  Outstanding: record
    seq: Seq;
    id: Id;
    expect: Value;
    known: boolean;
    lost: boolean;
  end;

  Answer: record
    kind: UpKind;
    seq: Seq;
    id: Id;
    value: Value;
    epoch: Epoch;
  end;

var
  -- cache
  issued: 0..REQUESTS;
  reference: Value;
  reference_known: boolean;
  fate: array [Id] of Fate;

  -- top: request queue, open group, unreleased groups
  queue: array [0..REQUESTS-1] of Request;
  queued: 0..REQUESTS;
  open: Group;
  groups: array [GroupIndex] of Group;
  closed: 0..REQUESTS;
  push_group: 0..REQUESTS;
  push_slot: SlotIndex;
  release_slot: SlotIndex;
  next_seq: Seq;
  reads: array [0..REQUESTS-1] of Outstanding;
  pending_reads: 0..REQUESTS;
  phase: Phase;
  epoch: Epoch;
  trainings: 0..TRAININGS;
  align_sent: boolean;
  tx_in_reset: boolean;
  tx_resets: 0..1;
  core_resets: 0..1;

  -- links
  link: array [0..LINK-1] of Slot;
  link_count: 0..LINK;
  uplink: array [0..UPLINK-1] of Answer;
  uplink_count: 0..UPLINK;
  losses: 0..LOSSES;

  -- buffer chip
  memory: Value;
  expected_seq: Seq;
  error_mode: boolean;
  executed_write: array [Seq] of boolean;
  repeated_write: array [Seq] of boolean;
  answers: array [0..REQUESTS-1] of Answer;
  answer_count: 0..REQUESTS;
  owe_align: boolean;
  owe_epoch: Epoch;


-- Helpers

function is_repeat(seq: Seq; next: Seq): boolean;
var distance: 0..SEQS-1;
begin
  distance := (next + SEQS - seq) % SEQS;
  return distance >= 1 & distance <= WINDOW;
end;

function unreleased(): 0..REQUESTS;
var count: 0..REQUESTS;
begin
  count := open.count;
  for g: GroupIndex do
    if g < closed then
      count := count + groups[g].count;
    end;
  end;
  return count;
end;

function group_slots(g: GroupIndex): 0..GROUP+1;
begin
  return 1 + groups[g].writes;
end;

procedure clear_open();
begin
  open.count := 0;
  open.writes := 0;
  for i: 0..GROUP-1 do
    undefine open.commands[i];
  end;
end;

procedure clear_group(g: GroupIndex);
begin
  undefine groups[g];
end;

procedure drop_link_head();
begin
  for i: 0..LINK-2 do
    if i + 1 < link_count then
      link[i] := link[i + 1];
    end;
  end;
  link_count := link_count - 1;
  undefine link[link_count];
end;

procedure push_link(slot: Slot);
begin
  link[link_count] := slot;
  link_count := link_count + 1;
end;

procedure push_uplink(answer: Answer);
begin
  uplink[uplink_count] := answer;
  uplink_count := uplink_count + 1;
end;

procedure drop_uplink_head();
begin
  for i: 0..UPLINK-2 do
    if i + 1 < uplink_count then
      uplink[i] := uplink[i + 1];
    end;
  end;
  uplink_count := uplink_count - 1;
  undefine uplink[uplink_count];
end;

procedure drop_queue_head();
begin
  for i: 0..REQUESTS-2 do
    if i + 1 < queued then
      queue[i] := queue[i + 1];
    end;
  end;
  queued := queued - 1;
  undefine queue[queued];
end;

procedure drop_read_head();
begin
  for i: 0..REQUESTS-2 do
    if i + 1 < pending_reads then
      reads[i] := reads[i + 1];
    end;
  end;
  pending_reads := pending_reads - 1;
  undefine reads[pending_reads];
end;

procedure return_head_read(timed_out: boolean);
begin
  assert fate[reads[0].id] = F_WAITING "read returned twice";
  if timed_out then
    fate[reads[0].id] := F_TIMED_OUT;
  else
    fate[reads[0].id] := F_ANSWERED;
  end;
  drop_read_head();
end;

procedure mark_answer_lost(id: Id);
begin
  for i: 0..REQUESTS-1 do
    if i < pending_reads then
      if reads[i].id = id then
        reads[i].lost := true;
      end;
    end;
  end;
end;

procedure release_head_group();
begin
  for i: 0..REQUESTS-2 do
    if i + 1 < closed then
      groups[i] := groups[i + 1];
    end;
  end;
  closed := closed - 1;
  clear_group(closed);
  push_group := push_group - 1;
  release_slot := 0;
end;

procedure damage_link();
begin
  for i: 0..LINK-1 do
    if i < link_count then
      link[i].damaged := true;
    end;
  end;
end;

procedure start_training(next_phase: Phase);
begin
  phase := next_phase;
  trainings := trainings + 1;
  epoch := trainings;
  align_sent := false;
  push_group := 0;
  push_slot := 0;
  release_slot := 0;
end;

procedure chip_execute(command: Command);
var answer: Answer;
begin
  if !is_repeat(command.seq, expected_seq) then
    expected_seq := (command.seq + 1) % SEQS;
    undefine executed_write[(command.seq + SEQS - WINDOW) % SEQS];
    undefine repeated_write[command.seq];
    if command.kind = WR then
      executed_write[command.seq] := true;
    else
      executed_write[command.seq] := false;
      answer.kind := U_READ;
      answer.seq := command.seq;
      answer.id := command.id;
      answer.value := memory;
      undefine answer.epoch;
      answers[answer_count] := answer;
      answer_count := answer_count + 1;
    end;
  elsif IGNORE_RESENT_DATA & command.kind = WR then
    repeated_write[command.seq] := true;
  end;
end;

procedure chip_flush();
begin
  for i: 0..REQUESTS-1 do
    undefine answers[i];
  end;
  answer_count := 0;
  expected_seq := 0;
  for s: Seq do
    undefine executed_write[s];
    undefine repeated_write[s];
  end;
end;


-- Start: link trained, nothing outstanding

startstate "trained"
begin
  issued := 0;
  reference := 0;
  reference_known := true;
  undefine fate;
  undefine queue;
  queued := 0;
  clear_open();
  undefine groups;
  closed := 0;
  push_group := 0;
  push_slot := 0;
  release_slot := 0;
  next_seq := 0;
  undefine reads;
  pending_reads := 0;
  phase := RUN;
  epoch := 0;
  trainings := 0;
  align_sent := false;
  tx_in_reset := false;
  tx_resets := 0;
  core_resets := 0;
  undefine link;
  link_count := 0;
  undefine uplink;
  uplink_count := 0;
  losses := 0;
  memory := 0;
  expected_seq := 0;
  error_mode := false;
  undefine executed_write;
  undefine repeated_write;
  undefine answers;
  answer_count := 0;
  owe_align := false;
  undefine owe_epoch;
end;


-- Cache requests

ruleset kind: Kind do
  rule "cache request"
    issued < REQUESTS & queued < REQUESTS & phase != TRAIN
  ==>
  var request: Request;
  begin
    request.kind := kind;
    request.data_in := false;
    if kind = WR then
      undefine request.id;
      request.value := issued + 1;
      reference := issued + 1;
      reference_known := true;
      undefine request.expect;
      undefine request.known;
    else
      undefine request.value;
      request.id := issued;
      fate[issued] := F_WAITING;
      request.expect := reference;
      request.known := reference_known;
    end;
    queue[queued] := request;
    queued := queued + 1;
    issued := issued + 1;
  end;
endruleset;

rule "cache write data"
  exists i: 0..REQUESTS-1 do
    i < queued & queue[i].kind = WR & !queue[i].data_in
  end
==>
begin
  -- beats come in write-request order
  for i: 0..REQUESTS-1 do
    if i < queued then
      if queue[i].kind = WR & !queue[i].data_in then
        queue[i].data_in := true;
        return;
      end;
    end;
  end;
end;


-- Command framing

rule "frame head request"
  phase = RUN & queued > 0 & open.count < GROUP
  & unreleased() < WINDOW
  & (NO_SEQ_GUARD | pending_reads = 0 | next_seq != reads[0].seq)
  & (queue[0].kind = WR -> queue[0].data_in)
  & (queue[0].kind = RD & !NO_GROUP_CLOSE -> open.writes = 0)
==>
var command: Command;
begin
  command.kind := queue[0].kind;
  command.seq := next_seq;
  if queue[0].kind = WR then
    undefine command.id;
    command.value := queue[0].value;
    open.writes := open.writes + 1;
  else
    command.id := queue[0].id;
    undefine command.value;
    reads[pending_reads].seq := next_seq;
    reads[pending_reads].id := queue[0].id;
    reads[pending_reads].expect := queue[0].expect;
    reads[pending_reads].known := queue[0].known;
    reads[pending_reads].lost := false;
    pending_reads := pending_reads + 1;
  end;
  open.commands[open.count] := command;
  open.count := open.count + 1;
  next_seq := (next_seq + 1) % SEQS;
  drop_queue_head();
end;

rule "close group"
  phase = RUN & open.count > 0 & closed < REQUESTS
==>
begin
  groups[closed] := open;
  closed := closed + 1;
  clear_open();
end;


-- Downstream sending

rule "send group slot"
  phase = RUN & link_count < LINK & push_group < closed
==>
var slot: Slot;
var g: GroupIndex;
var w: 0..GROUP;
begin
  g := push_group;
  slot.damaged := tx_in_reset;
  slot.grouped := true;
  undefine slot.flush;
  undefine slot.epoch;
  if push_slot = 0 then
    slot.kind := S_COMMAND;
    slot.count := groups[g].count;
    for i: 0..GROUP-1 do
      if i < groups[g].count then
        slot.commands[i].kind := groups[g].commands[i].kind;
        slot.commands[i].seq := groups[g].commands[i].seq;
        if groups[g].commands[i].kind = RD then
          slot.commands[i].id := groups[g].commands[i].id;
        else
          undefine slot.commands[i].id;
        end;
        undefine slot.commands[i].value;
      else
        undefine slot.commands[i];
      end;
    end;
    undefine slot.seq;
    undefine slot.value;
  else
    -- write slots follow the group in command order
    slot.kind := S_WRITE;
    undefine slot.count;
    undefine slot.commands;
    w := 0;
    for i: 0..GROUP-1 do
      if i < groups[g].count then
        if groups[g].commands[i].kind = WR then
          w := w + 1;
          if w = push_slot then
            slot.seq := groups[g].commands[i].seq;
            slot.value := groups[g].commands[i].value;
          end;
        end;
      end;
    end;
  end;
  push_link(slot);
  if push_slot + 1 = group_slots(g) then
    push_group := push_group + 1;
    push_slot := 0;
  else
    push_slot := push_slot + 1;
  end;
end;

rule "send align"
  phase != RUN & !align_sent & !tx_in_reset & link_count < LINK
==>
var slot: Slot;
begin
  slot.kind := S_ALIGN;
  slot.damaged := false;
  slot.grouped := false;
  slot.flush := phase = TRAIN & !NO_FLUSH;
  slot.epoch := epoch;
  undefine slot.count;
  undefine slot.commands;
  undefine slot.seq;
  undefine slot.value;
  push_link(slot);
  align_sent := true;
end;


-- Resets

rule "transmit reset asserted"
  tx_resets = 0 & !tx_in_reset
==>
begin
  tx_resets := 1;
  tx_in_reset := true;
  damage_link();
end;

rule "transmit reset released"
  tx_in_reset
==>
begin
  tx_in_reset := false;

  -- a group whose command slot left counts as released in the variant
  if RELEASE_AT_COMMAND_SLOT & closed > 0 & push_group > 0 & release_slot > 0 then
    release_head_group();
  end;

  -- resend from the first command slot not released
  if phase = TRAIN & !RETRAIN_DROPS_FLUSH then
    start_training(TRAIN);
  else
    start_training(RETRAIN);
  end;
end;

rule "core reset"
  core_resets = 0 & !tx_in_reset
==>
begin
  core_resets := 1;
  damage_link();

  -- clear the core domain; the cache loses its outstanding reads
  undefine queue;
  queued := 0;
  clear_open();
  undefine groups;
  closed := 0;
  next_seq := 0;
  undefine reads;
  pending_reads := 0;
  undefine fate;
  reference_known := false;
  start_training(TRAIN);
end;


-- Buffer chip

ruleset cut: 0..GROUP-1 do
  rule "chip receives slot"
    link_count > 0 & (cut > 0 -> link[0].damaged)
  ==>
  var slot: Slot;
  begin
    slot := link[0];
    drop_link_head();

    -- release a group once all its slots left with no reset between
    if slot.grouped & !slot.damaged & phase = RUN then
      if release_slot + 1 = group_slots(0) then
        release_head_group();
      else
        release_slot := release_slot + 1;
      end;
    end;

    switch slot.kind
    case S_ALIGN:
      if !slot.damaged then
        if slot.flush then
          chip_flush();
        end;
        error_mode := false;
        owe_align := true;
        owe_epoch := slot.epoch;
      end;
    case S_COMMAND:
      if error_mode then
        -- dropped until retrained
      elsif !slot.damaged then
        for i: 0..GROUP-1 do
          if i < slot.count then
            chip_execute(slot.commands[i]);
          end;
        end;
      else
        -- the cut slice drops command position cut on all five chips
        error_mode := true;
        if KEEP_INTACT_COMMANDS then
          for i: 0..GROUP-1 do
            if i < slot.count & i != cut then
              chip_execute(slot.commands[i]);
            end;
          end;
        end;
      end;
    case S_WRITE:
      if !error_mode then
        if isundefined(executed_write[slot.seq]) then
          error "write data without its write command";
        elsif !executed_write[slot.seq] then
          error "write data for a read command";
        elsif is_repeat(slot.seq, expected_seq) then
          if slot.damaged then
            memory := POISON;
          elsif isundefined(repeated_write[slot.seq]) then
            memory := slot.value;
          end;
        else
          error "write data ahead of its command";
        end;
      end;
    end;
  end;
endruleset;

rule "chip sends align"
  owe_align & uplink_count < UPLINK
==>
var answer: Answer;
begin
  answer.kind := U_ALIGN;
  answer.epoch := owe_epoch;
  undefine answer.seq;
  undefine answer.id;
  undefine answer.value;
  push_uplink(answer);
  owe_align := false;
  undefine owe_epoch;
end;

rule "chip sends read answer"
  !owe_align & !error_mode & answer_count > 0 & uplink_count < UPLINK
==>
begin
  push_uplink(answers[0]);
  for i: 0..REQUESTS-2 do
    if i + 1 < answer_count then
      answers[i] := answers[i + 1];
    end;
  end;
  answer_count := answer_count - 1;
  undefine answers[answer_count];
end;


-- Top receives upstream slots

rule "top receives upstream slot"
  uplink_count > 0
==>
var answer: Answer;
begin
  answer := uplink[0];
  drop_uplink_head();

  if answer.kind = U_ALIGN then
    if phase != RUN & answer.epoch = epoch & align_sent then
      phase := RUN;
    end;
  elsif phase = TRAIN | (phase = RETRAIN & CLEAR_UPSTREAM_ON_RETRAIN) then
    -- lanes armed for the ALIGN target write nothing before it
  elsif pending_reads > 0 & answer.seq = reads[0].seq then
    assert answer.id = reads[0].id "answer delivered to the wrong read";
    if reads[0].known then
      assert answer.value = reads[0].expect "read returned stale or poisoned data";
    end;
    return_head_read(false);
  elsif isundefined(fate[answer.id]) then
    error "read answer with no read outstanding";
  elsif fate[answer.id] = F_ANSWERED then
    error "read answered twice";
  elsif fate[answer.id] = F_WAITING then
    -- an answer behind a lost one is refused for its number
    if pending_reads = 0 then
      error "read answer with no read outstanding";
    elsif !reads[0].lost then
      error "read answer out of order";
    end;
    mark_answer_lost(answer.id);
  else
    -- a late answer to a read that timed out is refused for its number
  end;
end;


-- Lost answers

rule "answer slot dropped"
  losses < LOSSES & uplink_count > 0 & uplink[0].kind = U_READ
==>
begin
  losses := losses + 1;
  if !isundefined(fate[uplink[0].id]) then
    mark_answer_lost(uplink[0].id);
  end;
  drop_uplink_head();
end;

-- Time out the oldest read only once its answer is lost, which holds while
-- the limit exceeds every answer latency
rule "answer timeout"
  !NO_ANSWER_TIMEOUT & phase = RUN & !tx_in_reset & pending_reads > 0
  & (reads[0].lost | EARLY_TIMEOUT)
==>
begin
  return_head_read(true);
end;


-- Properties

invariant "quiet link holds the latest write"
  (phase = RUN & queued = 0 & open.count = 0 & closed = 0 & link_count = 0
   & reference_known & core_resets = 0)
  -> memory = reference;

invariant "every read is returned exactly once"
  (queued = 0 & pending_reads = 0)
  -> forall i: Id do isundefined(fate[i]) | fate[i] != F_WAITING end;

liveness "no read waits forever"
  pending_reads = 0;

liveness "every request completes"
  phase = RUN & issued = REQUESTS & queued = 0 & open.count = 0 & closed = 0
  & pending_reads = 0 & link_count = 0 & uplink_count = 0;
