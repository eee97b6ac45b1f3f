-- Rebuild sequencer against live traffic

const
  REQUESTS: 3;
  QUEUE: REQUESTS + 1;
  LINK: 2;
  ANSWERS: 2;
  POISON: REQUESTS + 1;
  GARBAGE: REQUESTS + 2;
  WRONG: REQUESTS + 3;

  -- rule variants, each false in the specified design
  SEQUENCER_BYPASSES_QUEUE: false;
  CANCEL_FROM_ANSWER: false;
  CLEAR_MARK_AT_FRAMING: false;
  NO_POISON_WRITEBACK: false;
  NO_WRITE_HOLD: false;

type
  Value: 0..WRONG;
  Owner: enum { CACHE, SEQUENCER };
  Kind: enum { RD, WR, BARRIER };
  SequencerState: enum { S_IDLE, S_PLACE, S_READ, S_DATA, S_BACK, S_WAIT, S_DONE };

  Entry: record
    owner: Owner;
    kind: Kind;
    value: Value;
    data_in: boolean;
    expect: Value;
  end;

  Answer: record
    owner: Owner;
    expect: Value;
    good: Value;
    replaced: Value;
  end;

var
  -- cache
  issued: 0..REQUESTS;
  reference: Value;

  -- top
  queue: array [0..QUEUE-1] of Entry;
  queued: 0..QUEUE;
  retraining: boolean;
  force: boolean;
  sequencer: SequencerState;
  sequencer_mark: boolean;
  cancelled: boolean;
  read_value: Value;
  read_seen: Value;
  reads_in_flight: 0..QUEUE;
  reads_before_back: 0..QUEUE;

  -- command order at the chips
  link: array [0..LINK-1] of Entry;
  link_count: 0..LINK;
  answers: array [0..ANSWERS-1] of Answer;
  answer_count: 0..ANSWERS;

  -- line A in the four other channels and in the replaced one
  good: Value;
  replaced: Value;


-- Helpers

function marked(): boolean;
begin
  return retraining | force | sequencer_mark;
end;

procedure drop_queue_head();
begin
  for i: 0..QUEUE-2 do
    if i + 1 < queued then
      queue[i] := queue[i + 1];
    end;
  end;
  queued := queued - 1;
  undefine queue[queued];
end;

procedure push_queue(entry: Entry);
begin
  queue[queued] := entry;
  queued := queued + 1;
end;

procedure push_queue_head(entry: Entry);
begin
  for i: 0..QUEUE-2 do
    if QUEUE - 2 - i < queued then
      queue[QUEUE - 1 - i] := queue[QUEUE - 2 - i];
    end;
  end;
  queue[0] := entry;
  queued := queued + 1;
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

procedure drop_answer_head();
begin
  for i: 0..ANSWERS-2 do
    if i + 1 < answer_count then
      answers[i] := answers[i + 1];
    end;
  end;
  answer_count := answer_count - 1;
  undefine answers[answer_count];
end;

procedure try_clear_mark();
begin
  if sequencer = S_WAIT & reads_before_back = 0 then
    sequencer := S_DONE;
    sequencer_mark := false;
    undefine read_value;
    undefine read_seen;
    undefine cancelled;
  end;
end;


-- Start: the replaced channel is retraining and held marked by software

ruleset initial: 0..1 do
  startstate "replaced channel"
  begin
    issued := 0;
    if initial = 0 then
      reference := 0;
    else
      reference := POISON;
    end;
    undefine queue;
    queued := 0;
    retraining := true;
    force := true;
    sequencer := S_IDLE;
    sequencer_mark := false;
    undefine cancelled;
    undefine read_value;
    undefine read_seen;
    reads_in_flight := 0;
    undefine reads_before_back;
    undefine link;
    link_count := 0;
    undefine answers;
    answer_count := 0;
    good := reference;
    replaced := GARBAGE;
  end;
endruleset;


-- Software and training

rule "channel retraining ends"
  retraining
==>
begin
  retraining := false;
end;

rule "software starts rebuild"
  sequencer = S_IDLE
==>
begin
  sequencer_mark := true;
  sequencer := S_PLACE;
  cancelled := false;
end;

rule "software clears its mark"
  force & sequencer != S_IDLE
==>
begin
  force := false;
end;


-- Cache requests

ruleset kind: Kind do
  rule "cache request"
    kind != BARRIER & issued < REQUESTS & queued < QUEUE
  ==>
  var entry: Entry;
  begin
    entry.owner := CACHE;
    entry.kind := kind;
    if kind = WR then
      entry.value := issued + 1;
      entry.data_in := false;
      undefine entry.expect;
      reference := issued + 1;

      -- a write after the sequencer's read cancels its write-back
      if sequencer = S_DATA | (sequencer = S_READ & !CANCEL_FROM_ANSWER) then
        cancelled := true;
      end;
    else
      undefine entry.value;
      entry.data_in := true;
      entry.expect := reference;
    end;
    push_queue(entry);
    issued := issued + 1;
  end;
endruleset;

rule "cache write data"
  exists i: 0..QUEUE-1 do
    i < queued & !queue[i].data_in
  end
==>
begin
  for i: 0..QUEUE-1 do
    if i < queued then
      if !queue[i].data_in then
        queue[i].data_in := true;
        return;
      end;
    end;
  end;
end;


-- Rebuild sequencer

rule "sequencer issues read"
  sequencer = S_PLACE & queued < QUEUE
==>
var entry: Entry;
begin
  entry.owner := SEQUENCER;
  entry.kind := RD;
  undefine entry.value;
  entry.data_in := true;
  undefine entry.expect;
  if SEQUENCER_BYPASSES_QUEUE then
    push_queue_head(entry);
  else
    push_queue(entry);
  end;
  sequencer := S_READ;
end;

rule "sequencer issues write-back"
  sequencer = S_DATA & queued < QUEUE
==>
var entry: Entry;
begin
  entry.owner := SEQUENCER;
  if cancelled then
    -- keeps its place in the order so that the mark clears after it
    entry.kind := BARRIER;
    undefine entry.value;
  else
    entry.kind := WR;
    entry.value := read_value;
  end;
  entry.data_in := true;

  -- remember what the read saw, to check ownership at the chips
  entry.expect := read_seen;
  push_queue(entry);
  sequencer := S_BACK;
end;


-- Framing in request order; writes are held while the channel retrains

rule "frame head request"
  queued > 0 & link_count < LINK & queue[0].data_in
  & !(queue[0].kind != RD & retraining & !NO_WRITE_HOLD)
==>
begin
  if queue[0].kind = RD then
    reads_in_flight := reads_in_flight + 1;
  end;
  if queue[0].owner = SEQUENCER & queue[0].kind != RD then
    sequencer := S_WAIT;
    if CLEAR_MARK_AT_FRAMING then
      reads_before_back := 0;
    else
      reads_before_back := reads_in_flight;
    end;
  end;
  if queue[0].kind != BARRIER then
    link[link_count] := queue[0];
    link_count := link_count + 1;
  end;
  drop_queue_head();
  try_clear_mark();
end;


-- Buffer chips execute in command order

rule "chips execute command"
  link_count > 0 & (link[0].kind = RD -> answer_count < ANSWERS)
==>
var answer: Answer;
begin
  if link[0].kind = WR then
    if link[0].owner = SEQUENCER then
      assert good = link[0].expect "write-back overwrites a newer cache write";
    end;
    good := link[0].value;

    -- the retraining chip misses commands
    if !retraining then
      replaced := link[0].value;
    end;
  else
    answer.owner := link[0].owner;
    if link[0].owner = CACHE then
      answer.expect := link[0].expect;
    else
      undefine answer.expect;
    end;
    answer.good := good;
    if retraining then
      answer.replaced := GARBAGE;
    else
      answer.replaced := replaced;
    end;
    answers[answer_count] := answer;
    answer_count := answer_count + 1;
  end;
  drop_link_head();
end;


-- Read return decodes with the mark of the moment

rule "top decodes answer"
  answer_count > 0
==>
var value: Value;
var flagged: boolean;
begin
  if answers[0].good = POISON then
    flagged := true;
  elsif marked() then
    flagged := false;
  else
    flagged := answers[0].replaced != answers[0].good;
  end;
  value := answers[0].good;

  if answers[0].owner = CACHE then
    if answers[0].expect = POISON then
      assert flagged "poisoned line returned without error";
    else
      assert !flagged & value = answers[0].expect "read returned wrong data or a false error";
    end;
  else
    -- write back an uncorrectable line poisoned
    read_seen := value;
    if !flagged then
      read_value := value;
    elsif NO_POISON_WRITEBACK then
      read_value := WRONG;
    else
      read_value := POISON;
    end;
    sequencer := S_DATA;
  end;

  reads_in_flight := reads_in_flight - 1;
  if sequencer = S_WAIT & reads_before_back > 0 then
    reads_before_back := reads_before_back - 1;
  end;
  drop_answer_head();
  try_clear_mark();
end;


-- Properties

invariant "rebuilt channel matches the line once unmarked"
  (!marked() & queued = 0 & link_count = 0 & answer_count = 0)
  -> (replaced = good & good = reference);

liveness "rebuild and every request complete"
  sequencer = S_DONE & !marked() & issued = REQUESTS & queued = 0
  & link_count = 0 & answer_count = 0;
