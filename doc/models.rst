Protocol models
===============

Two Murphi models check the parts of Scampi-RAIM where requests meet on one
line: the rebuild sequencer against live cache traffic, and the command
ordering between the top and a buffer chip. Both are message models. Every
rule is one atomic step of one agent, and the checker explores every order
of those steps, which stands in for every relative timing of the real
blocks. A message that arrives in a state that does not expect it is an
error. The models were written from the interface specification, and every
rule that they forced is now stated there (see Decisions below).

You run them with ``make model``. It needs the ``rumur`` package, compiles
each verifier with ``-O2 -mcx16`` under ``build/model``, runs it with four
threads and a limit of five minutes, and fails on an error, a time-out or a
log without ``No error found``. ``make -C model variants`` builds each model
once for every rule variant listed below, with that one rule broken, and
fails unless the checker finds the error or a violated liveness property.
``make model`` at the top runs both targets. Idle queue entries, idle record
fields and expired sequence-number entries are undefined, so that states
that differ only in dead data are stored once.

Results
-------

.. list-table::
   :header-rows: 1

   * - Model
     - Size
     - States
     - Rules fired
     - Run time
   * - ``rebuild``
     - one line, three cache requests, one rebuild, both initial line states
     - 13,073
     - 40,837
     - 0.3 s
   * - ``command_order``
     - one line, five cache requests, groups of two, sequence numbers
       modulo 4, one transmit reset, one core reset, one lost answer
     - 1,033,110
     - 3,363,074
     - 22 s
   * - ``rebuild`` at four requests
     - as above
     - 46,895
     - 156,952
     - 1.2 s

Run times are the slowest seen for the verifier alone on four threads, on
a shared machine. Compiling each verifier takes about 7 s. The four-request
run of ``rebuild`` was made once by changing ``REQUESTS`` and is not part of
``make model``. Every run found no error.

Rebuild model
-------------

The model holds one line A. The replaced chip's copy starts as garbage and
the other four chips hold the line, which starts either clean or poisoned.
The channel starts retraining and held by ``MARK_FORCE``. The agents are the
cache (up to three reads or writes of A, write data arriving late), the
software (``rebuild_go`` once at any time, then clearing ``MARK_FORCE``),
the training (ending at any time), the request queue and framing in request
order, the chips executing commands in order, and the read return, which
decodes each answer with the mark of the moment it arrives.

It checks these properties.

* Ownership: a write-back reaching the chips finds the line exactly as the
  sequencer's read saw it, so it never overwrites a newer cache write.
* Data: every cache read returns the data of the last write accepted before
  it, without ``cache_rd_error``, or reports the error when the line is
  poisoned.
* Order: the chips answer in command order by construction here, and the
  command-ordering model checks that order.
* Completion: from every state a state is reachable in which the rebuild is
  done, the mark is clear and every request has returned (a liveness
  property, which also covers deadlock).
* Once nothing is marked or in flight, the replaced chip holds the line.

It leaves out the command framing and the buffer-chip protocol (checked by
the other model, whose ordering it takes as given), other lines (a line that
no request shares cannot collide), the cycle timing of the read pipeline
(the mark is sampled once, when an answer is decoded), lane faults and resets
during the rebuild, the allocation of read-return and write-buffer lines
(the queues never fill), and the data values of the slices (a line's value
is a version number, with separate values for poisoned, garbage and wrong
data).

Command-ordering model
----------------------

The model holds one line A, the request queue, the open command group of two
positions, the unreleased groups, a downstream link two slots deep (the
transmit FIFOs), a chip, and an upstream link two slots deep. Sequence
numbers run modulo 4 with a repeat window of 2, and the top frames a command
only while at most one other is unreleased, so that the resent commands
always fall inside the window. The cache makes five requests, one more than
there are sequence numbers, so that the numbers wrap. A transmit reset
damages the slots in the link and every slot sent until the reset ends. A
damaged COMMAND slot reaches the chip with one command position cut, chosen
freely. A damaged WRITE slot stores the poison pattern. A core reset, at any
time outside a transmit reset, clears the top, damages the link and makes
the cache's expected data unknown until its next write.

One read answer is dropped on the upstream link at any time, which stands
for an answer slot that three channels failed. The top takes an answer only
when its sequence number is that of the oldest outstanding read, refuses any
other, and frames no command while its number is that of the oldest read
still waiting. Every read carries an identity that its command and answer
copy and that only the properties read. The model has no clock, so the
answer timeout is written as the premise that the limit is longer than every
answer that can still arrive: it returns the oldest read with
``cache_rd_error`` once that read's answer is lost, either dropped on the
link or refused behind a lost one. The variant ``EARLY_TIMEOUT`` lets it
fire at any time instead, and *Answer time limit* below checks the premise
against the specifications.

It checks these properties.

* No answer is delivered to the wrong read. An answer that the top takes
  is the oldest read's own.
* An answer that the top refuses belongs to a read that timed out, or to a
  read behind one whose answer was lost. Any other answer with the wrong
  sequence number, or with no read outstanding, is an error.
* Every read is returned exactly once. No read returns twice, and when the
  top holds no request, every read accepted since the last core reset has
  returned.
* Every read returns the data of the last write accepted before it, unless
  a core reset came between or it timed out.
* A WRITE slot always names a write command that the chip executed.
* When the link is quiet, the chip holds the latest accepted write.
* From every state, a state is reachable in which no read is outstanding
  (no read waits forever), and one in which every request has completed and
  the link is trained (liveness).

Note that a lost answer also costs the reads behind it. While the oldest
read waits, the top refuses every later answer, so each read answered in
that time is lost as well and times out in turn, 400 cycles after the one
before it. By the same rules, a cache that keeps reading keeps the top in
this state: each new read is answered while older ones wait, and every read
returns ``cache_rd_error``, one every 400 cycles, until the reads pause. The
bench case ``lost_answer`` (case ``M14`` below) shows it at seed 1 in
Verilator. On ``642f30c`` every line returned after the failed answer's
timeout carried ``cache_rd_error``, 47 lines, and the last of them returned
12,606 ns after the reads stopped. With the 256-cycle limit of ``10cd9cb``
the same case gave 53 lines and 7,960 ns. The model, with five requests,
shows only the start of this.

It leaves out the five chips as separate agents (one chip stands for all
five, which is exact for a transmit reset because it cuts the same lane of
every channel), ERROR slots upstream (the chip holds its answers instead),
the training's slot counts (an epoch number stands for the target count
``T``), IDLE slots, timing and credit, more than one reset of each kind,
a core reset during a transmit reset, more than one lost answer, answers
lost inside a chip, channel retraining, and the count of the timeout. The
top frames at most two unreleased commands, against 15 in the RTL, and the
ratio of window to sequence numbers, 2 to 4, is that of 16 to 32.

Answer time limit
-----------------

The ``EARLY_TIMEOUT`` variant shows that a timeout that fires while the
answer can still arrive can deliver that answer to a newer read with the
same sequence number. The limit of *Scampi-RAIM interface*, section Read
pipeline, must therefore exceed the longest answer time that the
specifications allow. The top counts that time from the COMMAND slot of the
oldest outstanding read, or from the return of the read before it if that
is later, to the cycle in which the answer is taken, and only while the link
is trained.
A read that is framed but not yet sent is not counted, so neither the slots
ahead of it nor a channel retraining that holds it behind writes add to the
count. One slot is five lane words, 5 ns or 5.625 core cycles
(specification, Throughput). Section names below are those of the
interface specification unless marked.

.. list-table::
   :header-rows: 1

   * - Term
     - Size
     - Core cycles
     - Source
   * - The chip's answer, in the upstream slot two counts after the
       command, whose downstream slot the top sends two slots after the
       COMMAND slot
     - 2 slots
     - 11.25
     - Buffer chip behaviour
   * - Round trip from the top's downstream slot to the upstream slot with
       the same count at the latest lane: the slices' transmit stages, the
       PHYs and channels both ways, the chip's own pipeline and the skew of
       the latest lane
     - at most 64 slots
     - 360.00
     - Training (a lane that has not started 64 slots after ``T`` fails)
   * - The answer slot
     - 1 slot
     - 5.63
     - Slots and commands
   * - Elastic buffer of the latest lane, at most the pop loop
     - 5.3 words
     - 5.96
     - Specification, Elastic buffer sizing
   * - Read pipeline, last word popped to the answer taken
     - cycles 1 to 6
     - 6
     - Read pipeline
   * - Sum
     -
     - 388.84
     -

The chip holds no older answer when the oldest read's command arrives,
because every older read has been answered, so its answer goes in the first
slot that the rule allows. A read behind others in its group is answered one
slot after the read before it, and its count restarts when that answer is
taken. The limit of 400 cycles leaves 11.16 cycles, two slots, over the sum.
That margin covers a lane that stops while the answer is popped, which the
stall rule (Lane down) takes out of the pop after four cycles without a
write. ``model/answer_timer.py`` adds up the same terms, and its tests check
the limit against them and against the RTL.

Once a read is sent, a channel retraining does not stop the count, and need
not. The retraining channel is marked and the other channels answer, so the
answer time is unchanged. When the retraining group leaves no live lane, its
ALIGN with ``seq_load`` drops the pending answers of every chip, and the
timeout returns the reads that were in flight, as it should. A read that
waits to be sent has no time limit. A retraining that a lane reset keeps
starting again holds writes, and the reads framed behind them, for as long
as it lasts (design review finding DR-23).

The price of the longer limit is paid after a lost answer. The reads behind
it time out one every 400 cycles instead of 256 (see the note on lost
answers above), so the top takes longer to recover.

The testbench's chip model answers in the first upstream slot two counts
after the command and adds only the lane skew, so the bench runs close to
the shortest round trip. The bench case ``retrain_hold`` (case ``M13``
below) frames a read behind ten writes while a lane reset starts the
retraining of its channel again. With the count from the read's framing and
a limit of 256 cycles, the read returned with ``cache_rd_error`` 256 cycles
after it was framed, although nothing was lost (at seed 1, at 1,050.3 ns in
Verilator on ``10cd9cb``). On ``642f30c`` it returns its data without
``cache_rd_error`` 624.3 ns (702 cycles) after it was accepted, well past
the limit, and ``make check-unit-cmd-framing`` holds a read for 692 cycles
from its framing to its answer in a 700-cycle retraining. The bench case
``drop_long`` returns a read whose answer slot was dropped 375.2 ns (422
cycles) after it was pushed. Both cases run in sign-off's bench runs, at the
end of ``test=errors`` (``drop_long``) and of ``test=reset_lane``
(``retrain_hold``), since sign-off takes at most twelve runs.
``retrain_hold`` fails when the retraining holds the read for no longer than
the answer timeout, since the case would then test nothing.

Decisions
---------

Each decision below was forced by a model and is now a rule of the interface
specification. The variant name is the switch in the model that breaks it.

.. list-table::
   :header-rows: 1

   * - Decision
     - Where in the interface specification
     - Variant
   * - A COMMAND slot with any failed frame is dropped whole.
     - Buffer chip behaviour
     - ``KEEP_INTACT_COMMANDS``
   * - A WRITE slot is stored for its write command also when the command
       was ignored as a repeat, and overwrites the poison pattern.
     - Buffer chip behaviour
     - ``IGNORE_RESENT_DATA``
   * - A group and its WRITE slots are released together, and a resend starts
       at the COMMAND slot of the first group not released.
     - Ordering rules of the top
     - ``RELEASE_AT_COMMAND_SLOT``
   * - After a transmit reset only the downstream direction is retrained, and
       the upstream lanes stay in the pop.
     - Training
     - ``CLEAR_UPSTREAM_ON_RETRAIN``
   * - A training after a core reset keeps ``flush`` until it ends, also when
       a transmit reset restarts it.
     - Training
     - ``RETRAIN_DROPS_FLUSH``
   * - A retrain request holds new commands until every outstanding read has
       returned, because arming discards answers in flight.
     - Training
     - none (follows from ``CLEAR_UPSTREAM_ON_RETRAIN``)
   * - ALIGN after a core reset carries ``flush``.
     - Buffer chip behaviour
     - ``NO_FLUSH``
   * - A group is closed before a read of a line written in it.
     - Ordering rules of the top
     - ``NO_GROUP_CLOSE``
   * - The sequencer's read takes its place in the request order like a cache
       read and never bypasses queued requests.
     - Rebuild sequencer
     - ``SEQUENCER_BYPASSES_QUEUE``
   * - The cancel window of a write-back opens when the sequencer's read takes
       its place in the request order.
     - Rebuild sequencer
     - ``CANCEL_FROM_ANSWER``
   * - A cancelled write-back keeps its place, and the sequencer's mark clears
       only after that place is framed and every earlier read has returned.
     - Rebuild sequencer
     - ``CLEAR_MARK_AT_FRAMING``
   * - An uncorrectable line is written back poisoned.
     - Rebuild sequencer
     - ``NO_POISON_WRITEBACK``
   * - Writes, the sequencer's write-backs included, are held while a channel
       retrains, and a replaced channel stays marked until its rebuild is
       done.
     - Channel retraining, Rebuild sequencer
     - ``NO_WRITE_HOLD``

Two rules came later, from the bench's lane-reset bursts, and the
command-ordering model checks them with one variant each. A third variant
breaks the premise of the timeout.

.. list-table::
   :header-rows: 1

   * - Rule
     - Where in the interface specification
     - Variant
     - Caught by
   * - A command is not framed while its sequence number is that of the
       oldest read still waiting for its answer.
     - Ordering rules of the top
     - ``NO_SEQ_GUARD``
     - answer delivered to the wrong read
   * - A read whose answer is lost returns with ``cache_rd_error`` 400
       cycles after its COMMAND slot.
     - Read pipeline
     - ``NO_ANSWER_TIMEOUT``
     - no read waits forever (liveness)
   * - The timeout fires only once the answer can no longer arrive.
     - Read pipeline, and *Answer time limit* above
     - ``EARLY_TIMEOUT``
     - answer delivered to the wrong read

The first run of the command-ordering model, written from the specification
as it then stood, failed on ``RETRAIN_DROPS_FLUSH``: a transmit reset during
the training after a core reset restarted the training without ``flush``.
The specification also had every lane armed after a transmit reset, which
is the ``CLEAR_UPSTREAM_ON_RETRAIN`` case, and released a command separately
from its WRITE slots, which is the ``RELEASE_AT_COMMAND_SLOT`` case. The
other variants are readings of rules that the specification stated loosely
or not at all.

Bench cases
-----------

Each counterexample is a testbench case. The sequences below are the
checker's traces in testbench terms. Line A is any line address, and "the
chips received" means that the slot left every transmit FIFO. ``M13`` and
``M14`` follow from *Answer time limit* and the note on lost answers rather
than from a trace. ``M14`` is left out of sign-off's bench runs, because its
3.6 s would add a fifth to the bench's time. Run it with
``+test=lost_answer``.

.. list-table::
   :header-rows: 1

   * - Case
     - Run
     - Sequence
     - Expected outcome
   * - ``M1`` group close
     - ``test=ordering``
     - Write A, then read A. All four beats of A arrive before A's command
       is framed, so both fit one group.
     - The read is framed in a later group than the write, after A's WRITE
       slot, and returns the written data.
   * - ``M2`` damaged group
     - ``test=reset_tx``
     - Two reads framed in one group. Assert ``tx_rst_n[0]`` while that
       COMMAND slot is in slice 0's transmit FIFO, then release it.
     - Every chip drops the whole slot and sends ERROR until retrained. The
       group is resent and both reads return in order with correct data.
   * - ``M3`` answers in flight
     - ``test=reset_tx``
     - Two reads framed in one group and received by the chips. Assert
       ``tx_rst_n[s]`` before the first answer has been popped, then release
       it.
     - Both reads return once, in order. The chips ignore the resent
       commands as repeats (two repeats a chip).
   * - ``M4`` flush
     - ``test=reset_core``
     - A read of A received by the chips. Assert ``core_rst_n`` before its
       answer returns. After training, read A.
     - Every downstream ALIGN after the reset carries ``flush``. No answer
       from before the reset reaches the cache. The new read returns A.
   * - ``M5`` resent data
     - ``test=reset_tx``
     - Write A alone in a group. The chips receive the COMMAND slot. Assert
       ``tx_rst_n[s]`` before the WRITE slot leaves the FIFO, then release
       it. Read A after training.
     - The chips ignore the resent command and store the resent WRITE slot.
       The read returns the written data without ``cache_rd_error``.
   * - ``M6`` reset during flush training
     - ``test=reset_core``
     - A read received by the chips. Assert ``core_rst_n``. During the
       training that follows, before the chips answer with ALIGN, assert and
       release ``tx_rst_n[s]``.
     - Training ends with ``flush`` set on every downstream ALIGN until it
       ends. The old answer never reaches the cache.
   * - ``M7`` write slot cut
     - ``test=reset_tx``
     - Write A alone in a group. After the chips have received the COMMAND
       slot, assert ``tx_rst_n[s]`` while A's WRITE slot is in slice s's
       transmit FIFO, then release it. Read A after training.
     - The chips store the poison pattern on lane s, and the resent WRITE
       slot overwrites it. The read returns the written data without
       ``cache_rd_error``.
   * - ``M8`` sequencer behind a write
     - ``test=rebuild``
     - Retrain a replaced channel. Write A with its beats held back. Start a
       rebuild of line A alone, then deliver the beats.
     - The sequencer's read of A is framed after the write and returns the
       written data. All five chips end up holding it.
   * - ``M9`` write inside the cancel window
     - ``test=rebuild``
     - Start a rebuild of line A alone. After the sequencer's read of A is
       queued and before its answer returns, write A with its beats.
     - The write-back is cancelled. A read after the rebuild returns the
       written data without ``cache_rd_error``.
   * - ``M10`` read before the write-back
     - ``test=rebuild``
     - Start a rebuild of line A alone and clear ``MARK_FORCE``. Read A
       right after the sequencer's read is queued, so that it is framed
       before the write-back.
     - The read returns A without ``cache_rd_error``. ``STATUS.mark`` and
       ``rebuild_busy`` stay set until that read has returned, and only then
       is ``IRQ_STATUS[3]`` set.
   * - ``M11`` poisoned line
     - ``test=rebuild``
     - Store A with two channels uncorrectable (poison two chips' copies of
       A). Rebuild A onto a replaced channel.
     - Reads of A after the rebuild still return ``cache_rd_error``.
   * - ``M12`` write-back during retraining
     - ``test=rebuild``
     - Set ``MARK_FORCE`` for the channel, retrain it, and write
       ``rebuild_go`` for line A before training ends. Clear ``MARK_FORCE``.
     - The write-back waits until the channel has started. After the rebuild
       the replaced chip holds A, and reads return it without error.
   * - ``M13`` read behind a held retraining
     - ``test=reset_lane`` (last case), ``test=retrain_hold``
     - Hold a lane of channel 1 in reset. Write ten lines with their data,
       then read A, so that A is framed behind writes still to be sent.
       Release the lane reset, and once channel 1 is retraining, reset the
       lane again for 300 ns.
     - A returns its data without ``cache_rd_error``. The RTL passes this
       since ``642f30c``.
   * - ``M14`` lost answer
     - ``test=lost_answer``
     - Hold channel 4 marked and read without pause. Fail the next answer
       to one line on channels 0 and 1, so that its slot is dropped.
     - That read returns with ``cache_rd_error``, and no line returns wrong
       data without it. The case prints how many lines return with
       ``cache_rd_error`` while the reads go on and after they stop.
