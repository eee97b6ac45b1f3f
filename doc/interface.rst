Scampi-RAIM interface
=====================

Scampi-RAIM is the RAIM data path between a mainframe cache and five buffer
chips. A 256-byte line is striped over four data channels and one XOR parity
channel, each an eight-lane 16 Gb/s link. This document gives everything that
is seen at the ports and registers of ``raim_top`` and of the ``raim_slice``
partition, with the numbers that a testbench or a buffer-chip model needs.
Each rule is stated once. Where two requests can meet on one line, slot or
resource, the outcome is stated, or the order is stated to be free.

Top-level ports
---------------

Lane ``i = 5s + c`` is lane ``s`` of channel ``c``. Channels 0 to 3 carry
data and channel 4 carries parity. Slice ``s`` serves lane ``s`` of all five
channels.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 1.125 GHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``rx_clk``
     - in
     - 40
     -
     - Recovered lane clock of lane ``i``, 1.0 GHz +-300 ppm
   * - ``rx_rst_n``
     - in
     - 40
     - async
     - Lane reset, active low
   * - ``phy_rx_data``
     - in
     - 640
     - ``rx_clk[i]``
     - Received lane word of lane ``i`` on bits ``[16i+15:16i]``, one per cycle
   * - ``tx_clk``
     - in
     - 8
     -
     - Transmit word clock of slice ``s``, 1.0 GHz
   * - ``tx_rst_n``
     - in
     - 8
     - async
     - Transmit reset of slice ``s``, active low
   * - ``phy_tx_data``
     - out
     - 640
     - ``tx_clk[s]``
     - Transmitted lane word of lane ``i`` on bits ``[16i+15:16i]``
   * - ``cache_req_valid``, ``cache_req_ready``
     - in, out
     - 1, 1
     - ``core_clk``
     - Request handshake
   * - ``cache_req_write``
     - in
     - 1
     - ``core_clk``
     - 1 for a line write, 0 for a line read
   * - ``cache_req_line``
     - in
     - 32
     - ``core_clk``
     - Line address (a 256-byte line index)
   * - ``cache_req_tag``
     - in
     - 5
     - ``core_clk``
     - Tag of a read, returned with its data; ignored for a write
   * - ``cache_wr_valid``, ``cache_wr_ready``
     - in, out
     - 1, 1
     - ``core_clk``
     - Write-data handshake
   * - ``cache_wr_data``
     - in
     - 512
     - ``core_clk``
     - One beat of a written line
   * - ``cache_wr_last``
     - in
     - 1
     - ``core_clk``
     - Set on the fourth beat of a line
   * - ``cache_rd_valid``, ``cache_rd_ready``
     - out, in
     - 1, 1
     - ``core_clk``
     - Read-return handshake
   * - ``cache_rd_data``
     - out
     - 512
     - ``core_clk``
     - One beat of a returned line
   * - ``cache_rd_tag``
     - out
     - 5
     - ``core_clk``
     - Tag of the read, on all four beats
   * - ``cache_rd_last``
     - out
     - 1
     - ``core_clk``
     - Set on the fourth beat
   * - ``cache_rd_error``
     - out
     - 1
     - ``core_clk``
     - Line is uncorrectable, on all four beats
   * - ``fabric_clk``
     - in
     - 1
     -
     - AHB-Lite clock, 500 MHz
   * - ``fabric_rst_n``
     - in
     - 1
     - async
     - AHB-Lite reset, active low
   * - ``ahb_hsel`` ... ``ahb_hready``
     - in
     - 1, 12, 2, 1, 3, 32, 1
     - ``fabric_clk``
     - AHB-Lite slave inputs ``hsel``, ``haddr``, ``htrans``, ``hwrite``,
       ``hsize``, ``hwdata``, ``hready``
   * - ``ahb_hreadyout``, ``ahb_hrdata``, ``ahb_hresp``
     - out
     - 1, 32, 1
     - ``fabric_clk``
     - AHB-Lite slave outputs
   * - ``ahb_irq``
     - out
     - 1
     - ``fabric_clk``
     - Interrupt, level, active high
   * - ``scan_clk``
     - in
     - 1
     -
     - Scan clock, 100 MHz, shift mode only
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 selects ``scan_clk`` at every clock entry; 0 in functional mode
   * - ``scan_en``
     - in
     - 1
     - ``scan_clk``
     - Scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 36, 36
     - ``scan_clk``
     - Chains ``4s`` to ``4s+3`` run through slice ``s``, chains 32 to 35
       through the top's own logic

Cache interface
---------------

Every cache channel is valid/ready. A transfer happens on a rising edge of
``core_clk`` where both are 1. Valid must not drop, and the payload must not
change, until the transfer. The block's ready outputs may change at any time.

Requests
~~~~~~~~

A read request takes one of the 32 read-return lines and a write request one
of the 32 write-buffer lines, so ``cache_req_ready`` is 0 while the kind of
line that the next request needs is used up. The block cannot tell the kind
before the request, so ``cache_req_ready`` is 0 whenever either pool is
empty. A request takes its line at its transfer, also while it still waits
in the input buffer (see Port timing). Requests are taken in order.

The data of write requests arrive on the write-data channel in the order of
the write requests, four beats a line, beat ``c`` holding channel ``c``.
``cache_wr_last`` must be 1 on the fourth beat and 0 on the others.
``cache_wr_ready`` is 1 only while an accepted write request still waits for
data, so a beat is never taken ahead of its request. A write is sent to the
buffer chips only once all four beats are in.

Port timing
~~~~~~~~~~~

Every cache input goes into a register at the port, and ``cache_req_ready``
and ``cache_wr_ready`` come from registers, so each ready depends only on
transfers before the current cycle and on the core reset. The request and write-data channels each
pass a two-entry input buffer. It holds what the port has taken until the
request framing accepts it, so both channels take one transfer a cycle, back
to back, and at most two requests and two beats wait in the buffers.

Both readies fall as soon as ``core_rst_n`` is asserted, without waiting
for a clock edge, so no transfer is taken while the logic behind the port is
in reset.

``cache_req_ready`` is 1 when the link has trained since the last core reset,
the request buffer has an entry free, and both pools keep a free line after
every request taken so far. Requests waiting in the buffer count as taken,
and so does a request of the rebuild sequencer that may be granted in the
same cycle. A line that a read return or a sent write frees counts one cycle
later. ``cache_wr_ready`` is 1 when the write-data buffer has an entry free
and a write request taken at the port still owes beats. Outside reset each
ready is a register output.

The table counts core clock edges from the edge of the transfer (edge 0).

.. list-table::
   :header-rows: 1

   * - After a transfer of
     - Effect
     - Earliest edge
   * - A request
     - The framing accepts the request, and it takes its place in the
       request order
     - 1
   * - A write request, while no other write owes beats
     - ``cache_wr_ready`` rises, so the first beat can transfer at edge 1
     - 0
   * - A beat
     - The beat is written into the write buffer
     - 1
   * - The last beat that is owed
     - ``cache_wr_ready`` falls
     - 0
   * - The request or beat that fills its buffer, or the request that takes
       the last line of a pool
     - The ready of that channel falls
     - 0

A request waits longer while the framing grants a request of the rebuild
sequencer, and a beat waits until its write request has been accepted and
every earlier line has its data. A ready falls at edge 0 whenever its
condition above ends with the transfer.

Where this document speaks of a request accepted, or of its place in the
request order, it means the framing's acceptance at edge 1 or later, not the
port transfer.

Read return
~~~~~~~~~~~

Reads return in request order, each as four beats with the request's tag.
Beat ``c`` holds data channel ``c``, so the line is returned exactly as it
was written: bits ``[64s+63:64s]`` of beat ``c`` are lane ``s`` of channel
``c``. ``cache_rd_error`` is the same on all four beats.

Outcomes where requests meet
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Read of line A after a write of A, both accepted, with or without the
       write's data in yet
     - The read returns the written data. The read is sent after the write's
       data slot.
   * - Write of A after a read of A
     - The read returns the data from before the write.
   * - Two writes of A
     - The later one stands.
   * - Reads of different lines
     - Returned in request order.
   * - Read of A while the rebuild sequencer is rewriting A
     - The read returns the current data of A. The sequencer's write-back of
       A never overwrites a cache write accepted after the sequencer's read
       of A took its place in the request order.
   * - Read of a line on a marked or retraining channel
     - The marked channel is rebuilt from the other four. The data is correct
       when at most one channel is unusable.
   * - Write while a channel retrains
     - The write is held until training ends, then sent to all five chips.
   * - Read accepted after a write while a channel retrains
     - The read is sent after the write and returns its data without
       ``cache_rd_error``. The answer timeout does not count while the read
       waits to be sent.
   * - Request in the cycle after ``core_rst_n`` is released
     - Not accepted. ``cache_req_ready`` and ``cache_wr_ready`` are 0 in
       reset and stay 0 until the link has trained. A request held valid from
       the first cycle after the reset is taken once ``cache_req_ready``
       rises.

``cache_rd_error``
~~~~~~~~~~~~~~~~~~

``cache_rd_error`` is 1 for a line when any of these holds.

* Two or more channels are unusable for the line. A channel is unusable when
  it is marked, or when any of its eight frames is an erasure.
* In any slice, the rebuilt codeword has a non-zero syndrome.
* On a line with no unusable channel, in any slice, the five corrected
  codewords do not XOR to zero (parity check).
* The line was stored poisoned (see Rebuild sequencer).
* No answer to the read was taken in time (see Read pipeline).

A frame is an erasure when its CRC residue does not match a read answer with
the expected sequence number, when its syndrome is uncorrectable, when a
single-bit syndrome's CRC signature does not account for the residue, or
when one of its words was popped before it had been written (a stopped
lane). Otherwise a single-bit error is corrected before the XOR rebuild.

AHB-Lite registers
------------------

The slave supports single 32-bit transfers (``hsize`` 2). Other sizes get an
ERROR response. Registers live in the core domain and are reached through a
request and acknowledge handshake, so each transfer has wait states. While
``core_rst_n`` is asserted, or until the core domain has left reset, every
transfer gets the two-cycle ERROR response, also with ``core_clk`` stopped,
and so does a transfer that waits on the core when the reset asserts and has
not been acknowledged. ``ahb_irq`` is 0 within two ``fabric_clk`` cycles of
the assertion. While ``fabric_rst_n`` is asserted, ``ahb_hreadyout`` is 0,
``ahb_hresp`` is OKAY and the master must keep ``htrans`` IDLE. An address
phase in the first two ``fabric_clk`` cycles after the release is accepted
and held with wait states until the slave has left reset. After
``fabric_rst_n`` is released, the first transfer waits until any acknowledge
from before the reset has returned. Unmapped addresses read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x5241494D
   * - 0x004
     - ``CTRL``
     - RW
     - [0] ``retrain`` (write 1 retrains all channels, reads 0);
       [12:8] ``retrain_ch`` (write 1 retrains that channel, reads 0);
       [16] ``auto_retrain`` (reset 1: retrain a channel after a lane reset
       ends); [24] ``rebuild_go`` (write 1 starts the sequencer, reads 0);
       [30:28] ``rebuild_ch``
   * - 0x008
     - ``STATUS``
     - RO
     - [0] ``trained``; [1] ``train_fail``; [2] ``rebuild_busy``;
       [12:8] ``mark`` (channels marked now); [20:16] ``retraining``
   * - 0x00C
     - ``MARK_FORCE``
     - RW
     - [4:0] channels held marked by software (reset 0)
   * - 0x010
     - ``LANE_DOWN_LO``
     - RO
     - lanes 0 to 31 down
   * - 0x014
     - ``LANE_DOWN_HI``
     - RO
     - [7:0] lanes 32 to 39 down
   * - 0x018
     - ``REBUILD_FIRST``
     - RW
     - first line address of the rebuild
   * - 0x01C
     - ``REBUILD_LAST``
     - RW
     - last line address of the rebuild
   * - 0x020
     - ``REBUILD_POS``
     - RO
     - next line address that the sequencer reads
   * - 0x024
     - ``IRQ_STATUS``
     - W1C
     - [0] lane down; [1] uncorrectable line; [2] training failure;
       [3] rebuild done; [4] chip error
   * - 0x028
     - ``IRQ_ENABLE``
     - RW
     - as ``IRQ_STATUS``; ``ahb_irq`` is the OR of enabled status bits
   * - 0x040 + 4c
     - ``CORRECTED[c]``
     - RO
     - frames of channel ``c`` corrected (c = 0 to 4), saturating 16 bits.
       Only slots taken as answers to the oldest outstanding read are
       counted. A channel that is
       marked, sends ALIGN or is rebuilt for the line adds nothing.
   * - 0x060 + 4c
     - ``ERASED[c]``
     - RO
     - frames of channel ``c`` taken as erasures, saturating 16 bits. Only
       slots taken as answers to the oldest outstanding read are counted. A channel that is marked or
       sends ALIGN adds nothing.
   * - 0x080
     - ``UNCORRECTABLE``
     - RO
     - lines returned with ``cache_rd_error``, saturating 16 bits

A write of ``MARK_FORCE`` that clears a bit clears only the software's hold.
A channel stays marked while any reason holds: a lane of it is down, it is
retraining, it reported a chip error, the sequencer is rebuilding onto it, or
``MARK_FORCE`` holds it. After a chip error, bring the channel back as a
replaced chip (set its ``MARK_FORCE`` bit, retrain it, rebuild it, then clear
the bit), because the chip may have missed writes.

Line format
-----------

Striping
~~~~~~~~

Beat ``c`` of a line goes to data channel ``c``. Bits ``[64s+63:64s]`` of the
beat are the data word of lane ``s``. Lane ``s`` of the parity channel
carries the XOR of the four data words of lane ``s``.

Codeword
~~~~~~~~

Each lane frame carries one (72,64) SEC-DED codeword: data ``d[63:0]`` in
bits ``[63:0]`` and check bits ``p[7:0]`` in bits ``[71:64]``. The code is a
Hsiao code. Column ``h(i)`` of data bit ``i`` is the ``i``-th byte value, in
increasing order, among the byte values with three or five bits set (so
``h(0)`` = 0x07, ``h(1)`` = 0x0B, ``h(2)`` = 0x0D, ``h(3)`` = 0x0E,
``h(4)`` = 0x13). Check bit ``j`` is the XOR of the data bits ``i`` whose
``h(i)`` has bit ``j`` set. The column of check bit ``j`` is ``1 << j``.

The syndrome is the received check bits XOR the check bits recomputed from
the received data. A zero syndrome is clean. A syndrome equal to one column
is a single-bit error at that position. Any other syndrome is
uncorrectable. Because the code is linear, the parity channel's codeword is
the XOR of the four data codewords.

CRC-8
~~~~~

The frame's CRC ``r[7:0]`` is in bits ``[79:72]``. It uses the polynomial
x^8 + x^2 + x + 1 (0x07), no reflection and no final XOR, over the 72
codeword bits from bit 71 down to bit 0. The initial value codes the slot
type and a sequence number: ``init = {type[2:0], seq[4:0]}``.

.. list-table::
   :header-rows: 1

   * - Type
     - Code
     - Direction
     - Sequence number
   * - IDLE
     - 0
     - both
     - 0
   * - READ (read data)
     - 1
     - upstream
     - of the read command answered
   * - WRITE (write data)
     - 2
     - downstream
     - of the write command
   * - COMMAND
     - 3
     - downstream
     - of the command in this frame, 0 for a NOP
   * - ERROR
     - 4
     - upstream
     - 0
   * - ALIGN
     - 7
     - both
     - not CRC-coded

The receiver computes the residue ``r XOR crc(0, codeword)``, which for a
correct frame equals ``K(init)``, the CRC of 72 zero bits started from
``init``. ``K`` is linear in ``init``. A frame matches a type and sequence
number when its residue equals ``K`` of them. A frame matches READ with the
expected sequence number when its residue equals ``K(READ, seq)``, or differs
from it by the CRC signature of the single-bit error that its syndrome names.
A frame whose residue matches and whose syndrome is uncorrectable also
matches, and is an erasure.

Frame words
~~~~~~~~~~~

A frame of 80 bits ``F[79:0]`` is sent as five 16-bit lane words, word ``k``
being ``F[16k+15:16k]``, word 0 first.

Scrambler
~~~~~~~~~

Every frame except ALIGN is scrambled by XOR with a PRBS23 sequence
(x^23 + x^18 + 1). The generator is a 23-bit register ``q``. Each step
produces ``b = q[22] XOR q[17]`` and shifts ``q <= {q[21:0], b}``. A word
uses 16 steps, and the first bit produced goes to word bit 0. The generator
steps only on scrambled words. It is loaded with the seed of its lane on the
first word of every ALIGN frame, so the first scrambled word after an ALIGN
uses the bits produced from the seed. The seed of lane ``i`` is
``{i[5:0], 17'h1ACE5}``. Both directions use the same seeds.

The transmitter of each downstream lane keeps the frame position and
generator state of the lane's receiver. It finds ALIGN frames in the words
that it sends by the receiver's rule (see ALIGN frame) and steps the
generator on every word of every other frame, also on the zero words that
it sends while it has no frame (see Resets).

ALIGN frame
~~~~~~~~~~~

ALIGN frames are not scrambled.

.. list-table::
   :header-rows: 1

   * - Word
     - Value
   * - 0
     - 0xF628
   * - 1
     - 0xF628
   * - 2
     - slot count ``n[15:0]``
   * - 3
     - ``~n[15:0]``
   * - 4
     - [0] ``flush``, [1] ``seq_load``, [6:2] ``seq`` (downstream only),
       other bits 0

A receiver recognises an ALIGN frame at any word position when words 0 and 1
equal 0xF628 and word 3 is the complement of word 2. It then takes that
position as the frame boundary.

Slots and commands
------------------

A slot is one frame on each of the 40 lanes of one direction. Every slot
carries a slot count, which increases by one per slot. The top's downstream
slot count runs from reset, and a buffer chip's upstream slot count equals
the count of the downstream slot it is receiving. ALIGN frames show the
count, and other slots carry it implicitly.

Downstream slot types are ALIGN, COMMAND, WRITE and IDLE. Upstream types are
ALIGN, READ, IDLE and ERROR. IDLE and ERROR frames carry an all-zero
codeword.

A COMMAND slot holds a command group of up to eight commands. Command ``s``
is sent by slice ``s`` on all five of its lanes, so that every chip receives
every command. Unused command positions carry NOP.

.. list-table::
   :header-rows: 1

   * - Command bits
     - Field
   * - [63:62]
     - op: 0 NOP, 1 READ, 2 WRITE
   * - [61:57]
     - sequence number
   * - [56:32]
     - 0
   * - [31:0]
     - line address

Every READ and WRITE command takes the next sequence number, modulo 32.
Commands are executed in sequence-number order, position 0 first within a
group. A WRITE command's data follows as a WRITE slot, with the write's
sequence number in the CRC. The WRITE slots of a group are sent in command
order, after the group and before the next COMMAND slot.

Ordering rules of the top
~~~~~~~~~~~~~~~~~~~~~~~~~

* A write command is framed only when its whole line is in the write buffer.
* A read is never framed ahead of an earlier accepted write to the same line.
  A read of another line may be framed ahead of an earlier write that waits
  for its data or is held by a channel retraining.
* A group is closed before a read whose line matches a write already in it.
* A command is not framed while its sequence number equals that of the oldest
  read still waiting for its answer, or that of a read given up at the answer
  timeout in the last 400 cycles with no answer taken since, because an
  answer is recognized by its sequence number alone.
* A command group and the write-buffer lines of its WRITE slots are released
  together, once the group's last slot has been sent with no transmit reset
  between. A slot counts as sent once five more slots have been issued to the
  slices. A slice is ready for slot n + 4 only once slot n + 2 is in its
  transmit FIFO, so slot n has then left every FIFO, and a transmit reset
  that cuts it holds the release before slot n + 5 is issued. After a transmit reset, sending resumes, after training, from the
  COMMAND slot of the first group that was not released.
* At most 15 commands are framed and not yet released. A further command
  waits for a release, so that a resend after a transmit reset repeats only
  commands within the chip's repeat window of 16.
* While any channel retrains, at most 15 commands are sent, counted from the
  start of the retraining, and only in groups without writes. A further
  command waits until the retraining ends, so that the retraining chip's
  expected sequence number is still within the repeat window when it
  rejoins.

Buffer chip behaviour
~~~~~~~~~~~~~~~~~~~~~

The block expects this behaviour of each buffer chip, and the testbench's
model implements it.

* The chip locks on downstream ALIGN only, and deskews its eight lanes by
  slot count. While it receives ALIGN it sends upstream ALIGN on its eight
  lanes, with the count of the downstream slot it is receiving.
* A downstream ALIGN with ``flush`` set drops every pending read answer and
  sets the next expected sequence number to 0. Without ``flush`` the chip
  keeps its pending answers and its expected sequence number, and keeps its
  upstream slot boundaries where they were, so that the upstream lanes stay
  deskewed.
* A downstream ALIGN with ``seq_load`` set drops every pending read answer
  and sets the next expected sequence number to ``seq``. The top sets it on
  every ALIGN except those of a transmit-reset training, with the sequence
  number that its next command will take, so that a chip that missed
  commands while its channel retrained rejoins in step.
* A command whose sequence number is older than the next expected one
  (within 16) is a repeat after a resend and is ignored. A newer one is
  executed and sets the next expected number after it.
* A frame whose CRC fails is dropped. A COMMAND slot in which any frame
  fails its CRC, or carries a codeword with a non-zero syndrome, is dropped
  whole, and none of its commands is executed.
* A chip takes a slot as a COMMAND slot only when at least two of its frames
  pass their CRC with ``K(COMMAND, seq)``, and as the WRITE slot of the write
  command with sequence number ``q`` only when at least two pass with
  ``K(WRITE, q)``. A lane whose transmit FIFO has no word to send, in a core
  reset, in a transmit reset of any set of slices or when the FIFO runs
  empty, carries words that its chip descrambles to zero, so the chip
  receives IDLE frames (see Resets). A frame cut by such a reset arrives as
  the words sent before the cut followed by zeros, and its residue can name
  any type by chance. Until a lane has sent its first ALIGN frame after a
  core reset that overlaps a transmit reset of its slice, as at power-up, it
  carries 0x0000, which its chip descrambles into the lane's PRBS. Where two
  or more lanes of a channel carry such frames in one slot, a chip can take
  the slot as a COMMAND or WRITE slot.
* A WRITE slot is stored for the write command of its sequence number, also
  when that command was ignored as a repeat, because a resend repeats the
  WRITE slots of a group whose data was cut. A WRITE slot with a failed frame
  stores that lane's codeword as a fixed uncorrectable pattern (data bits 0
  and 1 inverted after encoding), so later reads of it are erasures. A
  resent WRITE slot overwrites that pattern.
* A READ is answered by a READ slot carrying the stored codewords and the
  read's sequence number, in command order. The answer goes in the first
  upstream slot that is at least two slots after the command and follows the
  answer to the read before it. Otherwise the chip sends IDLE.
* A chip that drops a COMMAND frame sends ERROR slots until it is retrained.
  The top takes a chip error from a slot in which every lane of the channel
  that is not down carries an ERROR frame (residue ``K(ERROR, 0)`` over an
  all-zero codeword) and at least one lane is not down, only from a channel
  that has trained since it last began to retrain, and only while the link
  is up with no transmit reset in progress. A lane that is armed and has not started counts as not
  carrying one. An ERROR frame on some lanes only is an erasure.

Training and lane faults
------------------------

Training
~~~~~~~~

After a core reset or a retrain request, the top trains the whole link. It
sends downstream ALIGN on all 40 lanes, starting in one core cycle in all
eight slices, with ``flush`` set only after a core reset. It chooses a
target slot count ``T``, 16 slots after the current downstream count, and
arms every lane. A lane's receiver writes nothing into its elastic buffer
until the first word of the upstream ALIGN frame with count ``T``, which it
writes at the start pointer (0 in a full training). From then on it writes
every word.
The top pops all 40 elastic buffers in lockstep, so slot ``T`` leaves every
buffer in the same core cycle. Training ends when every lane has started and the skew is within the
tolerance. Training fails, and is retried, as soon as a lane, started or
not, is more than ``ELASTIC_DEPTH - 4`` words behind the earliest started
lane, or if some lane has not started 64 slots after ``T``. A failure sets
``STATUS.train_fail`` and ``IRQ_STATUS[2]``, and ``cache_req_ready`` stays
0. On a trained link, the upstream slot with a given count therefore
reaches every lane at most 64 slots after the top sent the downstream slot
with that count.

Arming discards every upstream word ahead of slot ``T``, including answers
to reads already sent. A retrain request therefore first holds new commands
and waits until every outstanding read has returned. A training after a core
reset keeps ``flush`` set until it ends, also when a transmit reset restarts
it, so that no chip answers a read from before the core reset.

After a transmit reset alone, the downstream direction is retrained first.
The top sends ALIGN without ``flush`` or ``seq_load`` on all 40 downstream
lanes and leaves the upstream lanes in the pop, so that read answers already
on their way are kept. The upstream ALIGN slots that the chips return pass
through the pop and are dropped as slots that are not read answers. Once
every live lane has delivered an upstream ALIGN, all answers sent before the
reset have been popped.

The reset moves the downstream slot count against the pop, and the chips
take their upstream count from it again, so the count of the popped slot is
no longer known. The top therefore recounts the live lanes. It keeps sending
the same ALIGN and deskews the live lanes as in a full training, with a new
target ``T``. Lanes that were down stay down and are not waited for. A lane
more than ``ELASTIC_DEPTH - 4`` words behind the earliest is taken down, its
channel is marked and ``IRQ_STATUS[0]`` is set, so the recount ends. The
chips keep their pending answers and send them once ALIGN ends. Training
ends when every live lane has started. A retrain request made during the
recount is carried out after it.

Credit pop
~~~~~~~~~~

After training the top pops all 40 elastic buffers in lockstep, one word per
core cycle at most. A pop is allowed while the pops issued are fewer than the
smallest synchronized write count of the live lanes plus three. It is also
allowed whenever a live lane's synchronized write count exceeds the pops
issued, less three, by more than ``ELASTIC_DEPTH - 4``, so the pop never
waits for a lane beyond the tolerated skew and no elastic buffer overflows
at any skew within it, also when a lane stops.

Lane down
~~~~~~~~~

A lane is down when its ``rx_rst_n`` is asserted, when it falls behind the
earliest live lane by more than ``ELASTIC_DEPTH - 4`` words (the tolerated
skew, which includes the lanes' wander), when its elastic buffer overruns, or
when its synchronized write count has not moved for more than four core
cycles. A
running lane writes a word every 1.125 core cycles, so only a stopped lane
holds its count that long. The stall rule takes a stopped lane down
within a few words, earlier than the skew rule would. A down lane is
dropped from the pop and its channel is marked until the channel has
retrained. A frame completed with words that its lane had not written is an
erasure.

Channel retraining
~~~~~~~~~~~~~~~~~~

To retrain channel ``c``, the top sends ALIGN on channel ``c``'s eight
downstream lanes while the other channels carry live slots, and holds writes,
the sequencer's write-backs included, until the eight lanes have started.
It sets a target count ``T`` ahead of the pop and the start pointer at which
slot ``T`` will be popped, and arms the eight lanes. The pop waits at the
first word of slot ``T`` until the group has started, so a channel later
than the others rejoins. It stops waiting when a live lane leads the pop by
more than ``ELASTIC_DEPTH - 4`` words, and the group's late lanes then go
down. When all eight have started, they rejoin the pop, and the mark clears at the next line boundary
unless another reason holds it.

Channels that are waiting to retrain are retrained together as one group. A
channel whose lane is still in reset is left out of the group until the
reset ends. A lane reset on a channel of the group while its lanes are
armed takes the group's lanes down and starts the group again, without a
training failure, once the reset has ended.

The start pointer assumes that the pop keeps running on the lanes of the
other channels. When the group leaves no live lane, for example when every
channel retrains at once or the other channels' lanes are down, the pop
stops. The top then clears the pop and the frame position, sets the start
pointer to 0 and the popped slot to ``T``, as in a full training, and pops
again once the group has started. If the last live lanes go down while a
group is armed, the group starts again in this way.

While every channel retrains, commands go out in slots that carry ALIGN on
every lane and reach no chip, so their reads return with ``cache_rd_error``
by the answer timeout. ``CTRL.retrain`` retrains every channel without
losing reads.

A channel retraining fails when its lanes have not all started 64 slots
after ``T``. ``STATUS.train_fail`` and ``IRQ_STATUS[2]`` are then set, its
lanes stay down and its channels stay marked, and it is not retried until it
is requested again.

Read pipeline
-------------

The last lane word of a line leaves the elastic buffers in cycle 1. Its line
is written into the read-return buffer in cycles 9 to 12.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Level
     - Stage
   * - 1
     - slice
     - last word popped and registered
   * - 2
     - slice
     - five frames assembled, residues and stale-word flags merged
   * - 3
     - slice
     - syndromes and residue matches computed
   * - 4
     - slice
     - per-channel flags registered at ``err_``; single-bit corrections
       chosen
   * - 5
     - top
     - OR over the slices registered as the line's slot type and marked
       channel; corrections applied in the slices
   * - 6
     - slice
     - mark registered at ``mark_``
   * - 7
     - slice
     - XOR rebuild of the marked channel from the four corrected others
   * - 8
     - slice
     - rebuilt syndrome and parity check, four data words and
       ``rd_error`` registered at ``rd_``
   * - 9 to 12
     - top
     - one word a cycle into read-return macro ``s``; line error register

A channel answers a slot when all eight of its frames match READ with the
expected sequence number and none of them is an ALIGN frame. An ALIGN frame
carries no CRC, and at some slot counts its residue happens to equal ``K``
of a READ. A slot is a read answer when more than half of the unmarked
channels answer it with the sequence number of the oldest outstanding
read. A slot that does not is the answer to a later outstanding read when
more than half of the unmarked channels answer it with that read's sequence
number. Because the chips answer in order, every outstanding read older than
it then returns with ``cache_rd_error``. Such an answer is marked in cycle 6,
its line is written in cycles 10 to 13, and it reaches ``cache_rd_valid``
one cycle later than an answer to the oldest read. Neither rule takes a slot
for a read whose COMMAND slot has not been sent, because such an answer is a
late one to the earlier read that had the same sequence number. Other slots
are dropped.
One channel that is out of step, such as a chip that has just retrained, can therefore neither make nor
hide a read answer. An answer slot is dropped only when three or more
channels are marked or do not answer, and such a line could not be rebuilt
anyway.

Every accepted read is returned. While the link is trained and the COMMAND
slot of the oldest outstanding read has been sent, the top counts the core
cycles since that slot, or since the read before it returned if that is
later. After 400 cycles with no answer, the oldest outstanding read is
returned with ``cache_rd_error`` and the next one is expected, unless an
answer to a later read is taken in that cycle. The sequence number of the
read given up is not framed again until an answer is taken or 400 more
cycles have passed, so a late answer to it within that time finds no read
with its number and is dropped. An answer that comes later still can be
taken for a newer read with the same number. An answer that reaches the top
within four cycles after the oldest read changed other than by an answer is
dropped, so it is never taken for another read. A dropped answer slot ends
this way, and so
does a read in flight through a retraining that cleared its chip's pending
answers. The count restarts while the link trains. A read that is framed but
not yet sent, for example behind writes that a channel retraining holds, is
not counted, and after a transmit reset a read whose group was not released
is counted again from its resent COMMAND slot. The 400 cycles cover the
longest answer time of a trained link, derived in *Protocol models*, section
Answer time limit.

Resets
------

Each clock domain has its own reset. Each reset is asserted asynchronously
and released through a reset synchronizer in its own domain. Every other
register uses synchronous reset from that synchronizer.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``core_rst_n``
     - Clears every core-domain register: requests, write buffer, outstanding
       reads, marks, counters and configuration. Cache ready outputs and
       ``cache_rd_valid`` are 0 from the assertion, also with ``core_clk``
       stopped. AHB transfers get ERROR. After release the
       link trains with ``flush`` set. Lines not yet returned are lost,
       writes not yet sent are dropped, and so are the requests and beats
       waiting in the input buffers. The slices' transmit FIFOs are cleared
       but keep their slot timing on ``tx_clk[s]``, and every downstream
       lane carries words that its chip descrambles to zero from the
       assertion until its FIFO restarts with the training's first ALIGN
       frame, in the slot that the FIFO's slot count names. That slot leaves
       the top a fixed time after the first slice marks slot 0 of its count
       (``dsk_tx_slot``), a time chosen by the slot's count, so that it
       reaches every FIFO three slots before its turn and all 40 lanes start
       it in one slot. A core reset that overlaps a transmit reset of slice
       ``s``, as at power-up, also clears the slot timing of slice ``s``'s
       FIFOs and their copy of the chips' receiver state. Those FIFOs take
       their slot timing from the arrival of that ALIGN frame, as after a
       clock stop, and start in the slot of the FIFOs that kept theirs,
       within two words of their word position; their lanes carry 0x0000
       until their first ALIGN frame. Where no slice kept its timing, the
       slot leaves 48 core cycles after the top's first chance to send it.
   * - ``fabric_rst_n``
     - Clears the AHB slave. Core-domain registers keep their values.
   * - ``rx_rst_n[i]``
     - Clears lane ``i``'s receiver and the write side of its elastic buffer.
       The lane is down and its channel marked. With ``auto_retrain`` the
       channel retrains after the reset ends. A reset during a retraining of
       its channel starts that retraining again after the reset ends. During
       a transmit-reset training or its recount, the lane stays down and its
       channel retrains after the recount. During a full training, a lane
       that misses slot ``T`` in reset fails the training, which is retried.
   * - ``tx_rst_n[s]``
     - Clears both sides of slice ``s``'s five transmit FIFOs, each side's
       reset synchronized into the other, but not their slot timing: each
       FIFO keeps its word position in the slot and the slot count modulo 8
       on ``tx_clk[s]`` from its first start after power-up. From the
       assertion of any ``tx_rst_n`` until 32 core cycles after the last
       release, the top sends no COMMAND or WRITE slot. The slices that are
       not in transmit reset get IDLE slots at the slots' pace, so their
       lanes carry valid frames throughout, while the five lanes of slice
       ``s`` carry words that their chips descramble to zero from the
       assertion until their restart ALIGN frame. A transmit reset of any
       set of slices thus hands the chips IDLE frames. When every slice is
       in reset, the FIFOs run empty and the
       slot count advances as if slots were sent, at 8 slots per 45 core
       cycles. The downstream of every channel then retrains without
       ``flush``, each FIFO sending its first ALIGN frame in the slot that
       its count names, so every lane resumes on its former word and slot
       timing and the chips keep their upstream counts. That ALIGN slot
       leaves on a slot mark, as after a core reset, so a slice whose clock
       stopped starts in the same slot as the others. The live lanes are
       recounted, and sending resumes from the first group not released. This holds for a reset of any
       length while ``tx_clk[s]`` runs at its rate. ``tx_clk[s]`` may also
       stop while ``tx_rst_n[s]`` is asserted, and must then run at its rate
       for at least 8 cycles before the release. Slice ``s`` takes four core
       cycles without a ``tx_clk[s]`` edge during the reset as a stop, so a
       shorter gap is not allowed; it counts them only once ``tx_clk[s]``
       has been seen to run since the last core reset, so a stop that
       begins within four core cycles of the release of ``core_rst_n`` is
       not seen. After a stop its FIFOs take their slot timing again from
       the restart ALIGN frame, and its five lanes resume on the slot count
       of the other lanes and within two words of their former word
       position. A chip whose upstream slot boundary lies within those two
       words can then label its upstream slots one count apart from
       before, which the top reads as a skew five words longer or shorter;
       where that takes a channel beyond the tolerated skew, its lanes go
       down until the channel retrains.

No port accepts a transfer while the logic behind it is in reset.

Rebuild sequencer
-----------------

Writing ``rebuild_go`` with ``rebuild_ch = c`` starts the sequencer. It marks
channel ``c`` and, for each line from ``REBUILD_FIRST`` to ``REBUILD_LAST``,
places a read of the line in the request order between cache requests,
where it is queued and framed exactly as a cache read. When the rebuilt line
has returned, the sequencer places its write-back to all five chips in the
request order. A write-back is cancelled if a cache write to the same line
was accepted after the sequencer's read took its place in the request order.
A cancelled write-back keeps its place in the order and sends nothing.

If ``REBUILD_FIRST`` is above ``REBUILD_LAST``, ``rebuild_go`` reads no line
and sets ``IRQ_STATUS[3]`` at once. A range does not wrap past FFFFFFFF.
While ``rebuild_busy`` is 1, ``rebuild_go`` is ignored, and
``REBUILD_FIRST``, ``REBUILD_LAST`` and ``rebuild_ch`` take effect at the
next ``rebuild_go``.

The sequencer places a line's read only while no channel other than ``c`` is
marked, and waits otherwise. A line that returns with ``cache_rd_error`` is
read again, and ``REBUILD_POS`` steps back to it, in two cases:

* another channel was marked at any time from the grant of its read to its
  return, because that channel may still hold the line;
* no answer was decoded, because the read ended by the answer timeout or
  behind an answer to a later read. The line is read again for this reason
  at most three times, and if its fourth read also ends with no answer, it
  is written back poisoned.

Any other line that returns with ``cache_rd_error`` is lost and is written
back poisoned: channels 0 and 1 get the data word with bits 0 and 1
inverted after encoding, with a valid CRC, so later reads still report the
error.

After the last write-back the sequencer places one more read of
``REBUILD_LAST``, and the rebuild ends when that read has returned. The mark
from the sequencer then clears at a line boundary, and ``IRQ_STATUS[3]`` is
set. A read framed
before the write-back reads the old contents of the replaced chip, so it
must still be decoded with the channel marked.

A replaced chip holds no valid data, so its channel must stay marked from
its retraining until the rebuild is done. To bring one in, you set its bit
in ``MARK_FORCE``, retrain the channel, write ``rebuild_go``, and then clear
the bit.

Slice interface
---------------

All core-side ports of ``raim_slice`` are registered inside the slice. The
slice's index comes from ``cfg_slice`` and sets its lanes' scrambler seeds.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``dsk_pop``
     - in
     - 1
     - pop one word from all five elastic buffers
   * - ``dsk_clear``
     - in
     - 1
     - clear read pointers and frame position (full training)
   * - ``dsk_arm``, ``dsk_target``, ``dsk_start_ptr``
     - in
     - 5, 16, 6
     - arm channel ``c``'s lane to start at ALIGN count ``dsk_target``,
       written at ``dsk_start_ptr``; static while armed
   * - ``dsk_wcount``
     - out
     - 5 x 6
     - synchronized write pointer of each lane, modulo ``2 ELASTIC_DEPTH``;
       an armed lane's pointer is set to ``dsk_start_ptr`` when the arm
       arrives
   * - ``dsk_started``, ``dsk_locked``, ``dsk_lane_reset``
     - out
     - 5 each
     - lane started at its target; lane in frame lock; lane reset asserted
   * - ``dsk_overrun``
     - out
     - 5
     - the lane's elastic buffer overran since the lane was last armed,
       synchronized into the core domain
   * - ``dsk_tx_reset``
     - out
     - 1
     - the transmit reset, synchronized into the core domain
   * - ``dsk_tx_slot``
     - out
     - 1
     - toggles as lane 0's transmit FIFO enters slot 0 of a kept slot
       timing, synchronized into the core domain; still while that timing is
       cleared or lost to a clock stop
   * - ``wr_valid``, ``wr_ready``
     - in, out
     - 1, 1
     - one downstream slot for this slice's five lanes; ``wr_ready`` is
       registered and still reads 1 in the cycle after a transfer, so the top
       never offers a slot in that cycle
   * - ``wr_type``, ``wr_seq``
     - in
     - 3, 5
     - slot type and sequence number for the CRC
   * - ``wr_data``
     - in
     - 256
     - WRITE: data word of channel ``c`` in ``[64c+63:64c]``; COMMAND: the
       command in ``[63:0]``
   * - ``wr_align``
     - in
     - 5
     - channels that send ALIGN in this slot whatever ``wr_type`` is
   * - ``wr_count``, ``wr_flush``, ``wr_next_seq``
     - in
     - 16, 1, 6
     - slot count, ``flush`` and ``{seq, seq_load}`` for ALIGN frames
   * - ``wr_poison``
     - in
     - 1
     - poison a WRITE slot on channels 0 and 1
   * - ``err_valid`` and flags
     - out
     - 1, 5 x 5
     - cycle 4: per channel ``err_read_ok`` (all words matched READ with
       ``mark_seq``), ``err_erased``, ``err_corrected``, ``err_align``,
       ``err_chip_error``
   * - ``err_answer``, ``err_seq``
     - out
     - 5, 5 x 5
     - cycle 4: per channel, the frame decodes as READ, clean or corrected,
       and not stale, and its sequence number
   * - ``mark_valid``, ``mark_read``, ``mark_channel``, ``mark_error``
     - in
     - 1, 1, 5, 1
     - cycle 6: slot is a read answer, one-hot channel to rebuild, line
       already uncorrectable
   * - ``mark_seq``
     - in
     - 5
     - expected sequence number of the next read answer
   * - ``rd_valid``, ``rd_data``, ``rd_error``
     - out
     - 1, 256, 1
     - cycle 8: data word of channel ``c`` in ``[64c+63:64c]``, and the
       slice's uncorrectable bit
