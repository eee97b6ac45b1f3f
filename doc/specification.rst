Scampi-RAIM specification
=========================

Scampi-RAIM is the RAIM data path of a mainframe memory controller in ASAP7,
with a core clock of 1.125 GHz. It moves 256-byte cache lines between the
cache and five buffer chips. Four channels carry the data of a line and a
fifth carries its XOR parity, so that a line survives the loss of any one
channel. Each channel is an eight-lane link at 16 Gb/s a lane, driven by
PHYs outside the block. A line is 40 lane frames of 80 bits, one frame on
every lane, and each frame is sent as five 16-bit lane words. The block is
about 235,000 cells and sixteen SRAM macros, and the processor die
carries two copies.

Everything seen at the ports and registers, the line format, the protocol
with the buffer chips and the outcome wherever requests meet is given in
*Scampi-RAIM interface*. This document covers how the block is built. Sizes
and places of the floorplan are derived in *Floorplan*, and the protocol
models in *Protocol models*.

Structure
---------

The design has two levels. ``raim_slice`` is a hardened partition that
``raim_top`` instantiates eight times, as ``u_slice_0`` to ``u_slice_7``.
Slice ``s`` serves lane ``s`` of all five channels, which is top-level lane
``i = 5s + c`` for channel ``c``. The top holds the slices, the sixteen
macros and the control that all lanes share. The locked limits, the sign-off
configurations and the scripts use these names. The plan is 24,000 cells a
slice and 43,000 for the top's own logic, 8 x 24,000 + 43,000 = 235,000
cells, beside the sixteen macros. The top's figure is taken from its
synthesis below.

A line leaves the cache as four 512-bit beats. Beat ``c`` goes to data
channel ``c``, and the 64 bits ``[64s+63:64s]`` of every beat go to slice
``s``. Each lane frame holds one (72,64) SEC-DED codeword and a CRC-8. The
parity lane of slice ``s`` carries the XOR of the slice's four data words,
and because the code is linear its codeword is also the XOR of the four data
codewords.

The scrambler is additive and reloads its lane's seed on every ALIGN frame.
A self-synchronizing (multiplicative) scrambler is not used because it turns
one bit error into three, which SEC-DED cannot correct. The CRC's initial
value codes the slot type and a command sequence number, so a frame that
answers the wrong command, or carries the wrong type, fails its CRC and is
treated as an erasure.

Units
-----

.. list-table::
   :header-rows: 1

   * - Level
     - Unit
     - Clock
     - Function
   * - slice
     - lane receiver (5)
     - ``rx_clk[c]``
     - Finds the frame boundary, descrambles, checks the CRC with type and
       sequence number, and writes the elastic buffer
   * - slice
     - elastic buffer (5)
     - ``rx_clk[c]``, ``core_clk``
     - ``ELASTIC_DEPTH`` entries of a 16-bit word and its flags, with Gray
       pointers in both directions
   * - slice
     - frame assembler
     - ``core_clk``
     - Builds 80-bit frames from five words a channel, popped in lockstep
       under the top's control
   * - slice
     - RAIM decoder
     - ``core_clk``
     - Computes syndromes and residues, reports flags to the top, corrects
       single-bit errors, rebuilds the marked channel by XOR and checks the
       parity of lines with no marked channel
   * - slice
     - line encoder
     - ``core_clk``
     - Forms the parity codeword, encodes, adds the CRC and serializes five
       lanes
   * - slice
     - transmit FIFO (5)
     - ``core_clk``, ``tx_clk``
     - Eight 16-bit words with an ALIGN flag each and Gray pointers both
       ways, a copy of the chip receiver's frame position and descrambler
       that scrambles the lane, and output flops at the bottom edge
   * - top
     - cache input buffers (2)
     - ``core_clk``
     - Two-entry skid buffers on the request and write-data channels, which
       register every cache input at the port
   * - top
     - request and command framing
     - ``core_clk``
     - Request queue, write-buffer allocation, command groups, sequence
       numbers, slot schedule, and the resend after a transmit reset
   * - top
     - write buffer
     - ``core_clk``
     - Eight macros, 32 lines. Macro ``s`` holds slice ``s``'s four words of
       every line. Beats are written from the input buffer's output register
       or the read-return output buffer
   * - top
     - read-return buffer
     - ``core_clk``
     - Eight macros, 32 lines, written by the slices and read as 512-bit
       beats in order, with a 32-entry line error register
   * - top
     - link training and deskew
     - ``core_clk``
     - ALIGN exchange, slot-count deskew, the credit pop of all 40 elastic
       buffers, lane-down detection and channel retraining
   * - top
     - channel-mark control
     - ``core_clk``
     - ORs the eight slices' flags into a registered line mark, and keeps the
       persistent marks and counters
   * - top
     - rebuild sequencer
     - ``core_clk``
     - Copies every line in a range onto a replaced channel, ordered against
       live writes
   * - top
     - AHB-Lite registers
     - ``fabric_clk``
     - Configuration, status, counters and interrupt, reached from the core
       domain through a request and acknowledge handshake

Each macro is a ``fakeregfile_128x64`` (128 words of 64 bits, two clocks,
write mask) behind the wrapper ``sram_128x64``. Both of its clock ports run
on ``core_clk``, each behind a clock gate that its own access enables.
Clock gates, clock muxes, synchronizers and reset synchronizers sit behind
the wrappers ``clock_gate``, ``clock_mux``, ``sync_bit`` and ``reset_sync``.
Each Gray pointer register and the first stage of its synchronizer are named
wrapper instances, so that the Gray bus report finds all 160 buses by query
in the synthesized, placed and routed databases.

Size of the top
---------------

The top's own logic was planned at 16,000 cells. Synthesis of commit
``6dd1bd5`` at SS with the flow's settings (``make synth-top``) gives 42,554
cells and 9,741 registers, besides the sixteen macros and eight slices. The
table splits them by unit. It comes from a copy of that synthesis run in
which the borders of these units were kept, so that each cell belongs to one
unit. Kept borders stop some optimization across them, so its total is 2.4%
above the flat run's.

.. list-table::
   :header-rows: 1

   * - Unit
     - Instance
     - Cells
     - Registers
     - Largest registers (bits)
   * - request and command framing
     - ``u_cmd_framing``
     - 17,187
     - 3,738
     - line table 1,024, read queue 1,024 and 192, command table 512,
       command group 312, line sequence numbers 160
   * - link training and deskew
     - ``u_link_train``
     - 7,533
     - 1,114
     - words ahead of the pop 240, previous write counts 240, stall
       counters 120
   * - write buffer
     - ``u_write_buffer``
     - 6,760
     - 2,060
     - slot register 2,048, and 16 clock gates
   * - read-return buffer
     - ``u_read_return``
     - 4,717
     - 1,019
     - return register 512, line tags 160, line sequence numbers 160, and
       16 clock gates
   * - write-data input buffer
     - ``u_cache_wr_buffer``
     - 3,627
     - 1,029
     - two entries of 513
   * - channel-mark control
     - ``u_mark_ctrl``
     - 1,661
     - 320
     - frame counters 160, flags of read answers 80
   * - AHB-Lite registers
     - ``u_ahb_regs``
     - 1,032
     - 265
     - rebuild range 64, write and read data 128
   * - rebuild sequencer
     - ``u_rebuild_seq``
     - 641
     - 105
     - line addresses 96
   * - request input buffer
     - ``u_cache_req_buffer``
     - 281
     - 79
     - two entries of 38
   * - top glue (clock muxes, reset synchronizers, slice reset registers)
     - ``raim_top``
     - 134
     - 12
     -
   * - Total with the unit borders kept
     -
     - 43,573
     - 9,741
     -
   * - Total of the flat synthesis
     -
     - 42,554
     - 9,741
     -

The plan of 16,000 counted the top's functions but not the width of their
registers. The top holds 9,741 register bits, most of them in tables and
data registers that are as wide as a line or a slot, and in ASAP7 each bit
costs a flop, an inverter that restores its output polarity and, for most
bits, an AO32 gate that loads or resets it. Flops, those inverters and AO32
gates make 27,844 of the 42,554 cells, so the plan is now 43,000 cells.

Nothing was padded and no function was cut. A synthesis run that may drop
constant and equal registers found 200 bits of the command group register
that are always 0 (bits 56 to 32 of every command) and a copy of its first
sequence number, which commit ``6dd1bd5`` takes out. The other equal
registers that it finds are left as they are: the eight slice reset
registers, which are copies placed near each slice, and two pairs of single
registers in the channel-mark control and link training. Together with the
input buffers of the cache ports, the top went from 40,205 cells and 9,348
registers at ``cad7363`` to 42,554 and 9,741.

The read-return buffer then took a second entry of its output stage, so that ``cache_rd_ready`` reaches only
pointers and counters (commit ``402cd3e``). That adds 512 data registers and 32 copies of the read select, and
the flat synthesis of the top at ``383b94c`` gives 44,689 cells and 10,297 registers, counting the slices and
macros as one cell each. The table above was not run again for that commit.

The answer timer that counts from the read's COMMAND slot (commit ``642f30c``) adds the framing's 5-bit count
of sent commands and a ninth counter bit. The flat synthesis of the top (``make synth-top``) goes from 44,790
cells and 10,297 registers at ``10cd9cb`` to 44,857 cells and 10,303 registers.

Elastic buffer sizing
---------------------

``ELASTIC_DEPTH`` is the sizing parameter that moves the area most. It was
planned at 16 and is accepted from 12 to 24 in steps of 4. The tolerated
skew between lanes, lane and channel skew together, is
``ELASTIC_DEPTH - 4`` words.

The first synthesis of the slice gave these counts, and the design is set
to the depth nearest the estimate of 24,000 cells a slice.

=============  ===========  ==============
Depth          Slice cells  Tolerated skew
=============  ===========  ==============
12 (chosen)    26,609       8 words
16             27,468       12 words
20             29,090       16 words
24             29,552       20 words
=============  ===========  ==============

The depth is ``SLICE_ELASTIC_DEPTH`` in the package ``raim_code_pkg``, which
both levels read, so that the slice is instantiated with no parameter
override.

The lane clocks differ in phase and wander, but not in long-term rate,
because the buffer chips transmit from a reference shared with the
processor. The 300 ppm is the tolerance of clock recovery against the core
PLL. The core side pops faster than any lane writes, so no clock
compensation words are needed.

The pop loop (synchronizer, slice status register, top pop register, slice
input register and pointer update) takes 4.5 to 5.3 lane words. Popping
only from the synchronized write counts would take that latency out of
every buffer. The top therefore pops all 40 buffers in lockstep while the
pops issued are fewer than the smallest synchronized write count plus a
credit of three words. Every live lane writes at least four words during
the loop, less one for wander, so the credit never takes a word that is not
there. The four reserved entries cover the remaining variation of the loop. The
lanes' wander is part of the tolerated skew of ``ELASTIC_DEPTH - 4`` words.

A training fills the buffers from empty, so its first pop must also come
within four words of the latest lane's first word, because the earliest lane
holds every word it writes until then. The top starts that pop on the
synchronized started flags as they arrive. The latest lane raises its flag
two words before it writes word 0, and the first pop takes word 0 1.56 to
2.44 ns after it is written, 3.33 ns when a synchronizer resolves late,
against 4.0 ns for four words at +300 ppm. An elastic buffer that overruns
all the same takes its lane down. A depth that is not a power of two uses a
cyclic Gray code of length ``2 x ELASTIC_DEPTH``.

Read pipeline
-------------

The last lane word of a line leaves the elastic buffers in cycle 1, and the
line must be in the read-return buffer as rebuilt data by cycle 12. The
stage of each cycle is given in *Scampi-RAIM interface*, section Read
pipeline, and the RTL must meet or improve on it. Two paths of the pipeline
cross the partition boundary and set the floorplan. In cycle 5 the top ORs
the flags of eight slices, across up to 300 um of wire around the keep-out,
and registers the line mark. In cycle 6 every slice registers that mark.
Both paths are single cycles, so the core clock skew between the slices and
the top counts directly against them.

The answer timeout of *Scampi-RAIM interface*, section Read pipeline, is a
9-bit counter in the read-return buffer. The command framing keeps the
sequence number that follows the last command sent in a COMMAND slot, and
takes it back to the first group not released when a transmit reset rewinds
the schedule. It asserts ``rd_waiting_sent`` to the read-return buffer while
the oldest outstanding read's sequence number (``mark_seq``) lies behind that
number, and the counter stays at 0 while ``rd_waiting_sent`` is 0. The sent
number and the next sequence number to frame are compared as distances ahead
of the oldest outstanding read, which the next number leads by 1 to 32. The
framing still frames no command with the sequence number of the oldest
outstanding read.

Throughput
----------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Derivation
   * - Lane rate
     - 16 Gb/s
     - 16-bit word at 1.0 GHz
   * - Upstream line rate
     - 51.2 GB/s
     - one 256-byte line every five lane words (5 ns)
   * - Core cycles per line
     - 5.625
     - 5 ns x 1.125 GHz
   * - Sustained writes
     - 45.2 GB/s
     - 15 lines in 17 downstream slots (command groups of eight and seven
       writes, each a COMMAND slot and its WRITE slots), the most that the
       limit of 15 commands framed and not yet released allows, because a
       group is released only after its last slot has been sent
   * - Downstream share of reads
     - one slot in eight
     - a command group carries eight reads

Reads sustain 51.2 GB/s with or without a marked channel, because a marked
channel is rebuilt in line without a second pass. The testbench prints
``FIGURE read_rate_gbyte_s_x10 N``, the read-return rate at the cache side
over at least 1,000 lines of a sustained run, rounded to 0.1 GB/s, from the
workload run and from the marked-channel run. The locked goal
``bench_min_read_rate_gbyte_s_x10`` is 512 or more.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock (SDC name)
     - Source port
     - Period
     - Tree
   * - ``core_clk``
     - ``core_clk``
     - 0.8888 ns
     - One tree over the top and every slice. Insertion at most 595 ps,
       planned as 300 ps to each slice pin and 250 ps inside. Skew at most
       100 ps across all partitions.
   * - ``rx_clk_S_C`` (40)
     - ``rx_clk[5S+C]``
     - 0.9997 ns (1.0 GHz + 300 ppm)
     - One tree a lane inside slice ``S``. Insertion at most 350 ps, planned
       at 200 ps at SS for input hold. Skew at most 80 ps.
   * - ``tx_clk_S`` (8)
     - ``tx_clk[S]``
     - 1.0 ns
     - One tree a slice. Insertion at most 350 ps, planned at 300 ps for
       output setup. Skew at most 80 ps.
   * - ``fabric_clk``
     - ``fabric_clk``
     - 2.0 ns
     - Top only, at the left end.
   * - ``scan_clk``
     - ``scan_clk``
     - 10 ns
     - Shift mode only.

Inside a slice the clocks are named ``rx_clk_C`` and ``tx_clk``, where ``C``
is the channel (0 to 3 for data, 4 for parity). The modes are ``func`` and
``shift``. A ``clock_mux`` at every clock entry selects ``scan_clk`` when
``test_mode`` is 1, so that in shift mode every register runs on
``scan_clk``. Each slice's ``scan_clk`` pin is driven by a test-mode gate
(``clock_test_gate``, one AND2 cell) of the top's core clock, which carries
``scan_clk`` in test mode: the gate passes it while ``test_mode`` is 1 and
holds the pin low in functional mode, so that the layout can hang the gate on
the slice's own core clock leaf. A chain that passes from one clock tree to
another gets a lockup latch (DLLx1), and no chain ends on the first stage of
a synchronizer.

Setup is closed at SS (0.63 V, 100 C) and hold at SS and FF, with 5% OCV,
a setup uncertainty of 3% of the period and a hold uncertainty of 10 ps.
The crossings are Gray pointers, FIFO words qualified by them, the AHB
handshake, static configuration and resets. Each is bounded by
``set_max_delay -ignore_clock_latency`` of at most 0.5 ns with
``set_false_path -hold``. Every Gray pointer bus also meets 150 ps of
bit-to-bit skew and 500 ps to the first synchronizer stage, measured by the
project's Gray bus report on the routed, extracted database.

Port budgets
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Clock
     - Budget
   * - PHY receive
     - bottom
     - lane clock ``i``
     - input 450 ps max, 100 ps min, from the clock pin
   * - PHY transmit
     - bottom
     - ``tx_clk[s]``
     - output 450 ps, hold 30 ps, from the clock pin
   * - Cache request, write data, read return
     - top
     - ``core_clk``
     - 400 ps in and out, from the mean clock arrival
   * - AHB-Lite
     - left
     - ``fabric_clk``
     - 1.0 ns in and out, from the mean clock arrival
   * - Slice core side (``dsk_``, ``wr_``, ``rd_``, ``err_``, ``mark_``,
       ``cfg_``)
     - slice top
     - ``core_clk``
     - 400 ps in and out, 20 ps minimum input, from the mean clock arrival

The PHY budgets count from the clock at the block pin, because nothing
compensates the insertion delay of a recovered lane clock or of the transmit
clock. The cache and AHB budgets count from the mean arrival at the
registers, because those clocks are balanced at chip level.

The transmit budget leaves 1,000 - 450 - 30 = 520 ps from the ``tx_clk``
pin to the data pin. A 300 ps tree with 5% derate, a clock-to-output of
about 60 ps and the port buffer take about 440 ps, so every
``phy_tx_data`` bit leaves a flop at the slice bottom edge with nothing but
the port buffer after it. On the receive side the 100 ps minimum input
delay has to cover the lane tree at FF (about 120 ps for the 200 ps tree
planned at SS) plus the flop's hold time, so each receive input needs a few
tens of picoseconds of hold padding, which the slice area includes.

Every input of the request and write-data channels goes straight into a register of a two-entry skid buffer
(``skid_buffer``), and ``cache_req_ready`` and ``cache_wr_ready`` leave
registers. The buffer's data registers load on enables that come from
registers alone, so the 400 ps input budget drives the data inputs of two
registers a bit and the few gates in front of the ready registers, and no
wide enable. A 400 ps budget cannot also drive a 512-way enable: with
``cache_wr_valid`` on the enable of the write buffer's beat register, the
routed top of ``cad7363`` missed setup at SS by 24.9 ps on 118 ends (run
record *Top sign-off*), and flat timing missed by 61.5 ps (run record *Top
to GDS*, section Flat timing). The buffer's output register takes the place
of that beat register. Each buffer keeps one transfer a cycle and adds one
cycle between a transfer at the port and its effect (*Scampi-RAIM
interface*, section Port timing). A request takes its pool line at the
port, so ``cache_req_ready`` still falls when a pool is used up.

The read-return channel ends in a two-entry output buffer for the same
reason. With ``cache_rd_ready`` on the enable of the 512-bit return
register, the routed top missed setup at SS by 55.2 ps on 257 ends, all from
that input. Each entry holds one beat with its tag, last and error flags and
the flag of a sequencer read. An entry is loaded only while the registered
valid bits show it free, so its enable comes from registers and the macro
read alone. The outputs leave the entries through one mux whose select is a
register, copied once for every 16 data bits to keep its fan-out small. A
transfer moves only the read pointer, the valid bits and the small counters
that free a line (the freed line and the request framing's count of used
lines), so ``cache_rd_ready`` reaches no wide enable. With one entry held,
the other loads in every cycle, so the channel still returns one beat a
cycle. A beat reaches the port in the cycle after its macro read, as with
the single return register, so the read pipeline keeps its cycles. A macro
read whose data finds both entries full is dropped and issued again.

The ready registers are held low until it is safe. Both are 0 in a core
reset and stay 0 until the link has trained, so no transfer is taken while
the logic behind it is in reset, and a request that the cache holds valid
from the first cycle after the reset is taken once ``cache_req_ready``
rises.

Every core-side slice port is registered inside the slice. The slice keeps
888.8 - 26.7 - 400 = 462 ps of each such path, enough for a port register
and the buffer to the pin. The top gets 400 ps for its wire and its own register.
The longest of these wires, for the cycle 5 and 6 paths, run about 300 um
around the keep-out.

Resets
------

Every clock domain has its own reset input: ``core_rst_n``,
``fabric_rst_n``, ``rx_rst_n[i]`` for each lane and ``tx_rst_n[s]`` for
each slice. Each is asserted asynchronously and released through a
``reset_sync`` in its own domain. All other registers take a synchronous
reset from that synchronizer, because the ASAP7 scan flops have no
asynchronous reset. No port accepts a transfer while the logic behind it is
in reset.

What each reset does alone, and which transfers it loses, is given in
*Scampi-RAIM interface*, section Resets. In short, a lane reset takes its
lane down and marks its channel until the channel is retrained. A transmit
reset clears both sides of the slice's transmit FIFOs together, sends words
that the chips read as IDLE frames, and is followed by a downstream
retraining and a resend from the first command group not released. A core
reset clears the core domain and sends the same words on every lane, after
which the link trains with ``flush`` so that no chip answers a read from
before the reset. A fabric reset clears only the AHB
slave, and while the core domain is in reset the AHB slave answers with
ERROR.

Training and lane faults
------------------------

After a core reset or a retrain request, the top sends downstream ALIGN on
all 40 lanes, starting in the same core cycle in all eight slices, until
the buffer chips answer with upstream ALIGN. ALIGN frames carry a slot
count, and deskew matches the counts of all 40 lanes, not just the word
position, before it sets every read pointer. Skew beyond the tolerated
``ELASTIC_DEPTH - 4`` words is a training failure.

A lane that falls behind the earliest lane by more than the tolerated skew,
or whose ``rx_rst_n`` asserts, is declared down before any buffer can
overflow. It leaves the pop and its channel is marked, so that the line in
flight is rebuilt. The lane returns only when its channel is retrained while
the mark holds, and the same retraining brings in a replaced chip, whose
lines the rebuild sequencer then restores. The rules of training, retraining
and rebuild are given in *Scampi-RAIM interface*, sections Training and lane
faults and Rebuild sequencer, and were checked with the models in *Protocol
models*.

Floorplan and clocking
----------------------

The block is 590.112 x 196.56 um, 3.00:1. The eight slices, each 63.072 x
131.76 um, stand in a row along the bottom edge, each under the PHY lanes that it serves, above a
4.32 um strip of port buffers. A 30 x 20 um keep-out at the centre of the
bottom edge holds the PHYs' shared transmit PLL and supply clamp. It bars
cells, and routing on M1 to M5, so the row splits into slices 0 to 3 and 4
to 7. The 172 PHY pins of slice ``s`` (80 receive data, five lane clocks,
five lane resets, 80 transmit data, a transmit clock and its reset) lie
together under it.

Above the slices a band of 60.48 um holds the macros, with 10.80 um of rows below them for the slice pins and the status wires that run along the die, and 16.08 um above them for the other wires along the die. Over slice ``s``
stand read-return macro ``s`` and write-buffer macro ``s``, mirrored so that
their pin edges face a shared logic channel, with cache bits
``[64s+63:64s]`` on the top edge above them. Command framing, the rebuild
sequencer and the read tracker sit at the centre of the band, by the cache
control pins. The spine above the keep-out, between slices 3 and 4, holds
the channel-mark OR and register and the deskew control, at most 250 um
from any slice pin. The AHB registers and the ``fabric_clk`` domain sit at
the left end, by the AHB pins.

Inside a slice the five lane receivers and five transmit FIFOs sit along the
bottom edge by their pins. Each elastic buffer and its synchronizers stand
directly above their receiver, and the decoder and encoder above those, with
the core-side pins on the top edge. Slices route on M1 to M6, with supply
pins on M6. The top routes on M1 to M7, crosses the slices on M7 only and
crosses the keep-out on M6 and M7 only.

The core clock enters at the top centre. It branches in the band, at the
height of the slice pins, as a balanced tree on M7 and M6 to the eight slice
``core_clk`` pins, the spine, the top's registers and the macros. A tree
that ran down the spine and back up to the slice pins would use about 585 ps
of the 595 ps limit before any detour, so the tree branches in the band.
Both levels build their trees in SLVT buffers. The routed tree reaches the
slice pins at about 220 ps at SS, and the slice's own tree takes 210 to
240 ps more, so the top's registers and the slices' registers meet at 367
to 446 ps. Each lane and transmit clock enters on the bottom edge, passes one
buffer in the top and is built inside its slice, so the PHY budgets see
short trees.

Power
-----

Slices have M1 and M2 rails, M5 and M6 straps, and supply pins on M6. The
top adds M7 straps over the whole die, joined to every slice's M6 straps,
and M5 and M6 straps over the macros, whose supply pins are M4 stripes that
M7 alone cannot reach. The block is fed where the chip's M8 straps cross the
top's M7 straps, at every M7 strap (8.64 um apart) every 21.6 um in y. The
widths and pitches are given in *Floorplan*, section Power grid.

The static drop limit of 3% a rail is shared as 1% inside a slice and 2% in
the top, because the drops of the two levels add. The macro Liberty gives
about 3 mW for each free-running clock port, and sign-off adds 3 mW for
each SRAM. With both ports gated by their accesses the band grid is sized
for about 6 mW a macro, about 99 mW for the sixteen macros at the worst.

Test
----

Every register of the top and the slices is a scan flop on one of the 36
chains, and shift runs with ``test_mode`` and ``scan_en`` at 1, every
register on ``scan_clk``. The sixteen macros are in no chain. While
``scan_en`` is 1, both clock gates of every macro are held closed: the
wrapper ``sram_128x64`` forces the enable and the test enable of each gate
to 0, so no ``scan_clk`` edge reaches a macro during shift, and the shift
loses nothing that a chain observes. The data pins of the read-return
macros are driven by the slices' decoder registers, which shift on the same
edges. With the gates open on ``test_mode``, flat timing of ``cad7363`` in
shift mode missed hold on those pins by 223.2 ps at FF on 1,328 ends (run
record *Top to GDS*, section Flat timing). With ``scan_en`` at 0 and
``test_mode`` at 1 each gate opens on ``test_mode`` as before, so a capture
cycle still clocks the macros.

Verification
------------

The specification, the Python reference model of the line format and two
Murphi models came before the RTL. The reference model gives the encoding,
CRC, scrambling, striping and the decode of a slot with a marked channel,
and writes the lane frame vectors that the testbench reads. The Murphi
models check the rebuild sequencer against live writes and reads of the same
line, and the command ordering at the buffer chip through a transmit reset
and a core reset (see *Protocol models*).

The self-checking testbench ``raim_tb`` is written from the specification
by someone other than the RTL's author. It holds a model of the five buffer
chips that locks only on downstream ALIGN and checks sequence numbers, lane
skew, clock stops and injected errors. Every run trains from reset against
that model.

.. list-table::
   :header-rows: 1

   * - Run
     - What it does
   * - ``test=workload``
     - Sustained reads and writes, measures the read rate and gives the
       activity for power
   * - ``test=marked``
     - The same workload with one channel marked, and its read rate
   * - ``test=errors``
     - Injected bit errors, erasures and corrupted downstream commands
   * - ``test=skew_slow``, ``test=skew_fast``
     - Skew of ``ELASTIC_DEPTH - 4`` words with every lane 300 ppm slow or
       fast
   * - ``test=reset_core``, ``test=reset_tx``, ``test=reset_lane``
     - Each reset alone in mid-traffic, with an access in the first cycle
       after it ends. ``reset_tx`` also retrains each channel after the
       transmit-reset training, and ``reset_lane`` ends with bursts of lane
       resets 24 cycles apart, on lanes 0 to 9 and then on all 40 under
       traffic
   * - ``test=lane_stop``
     - One channel's lane clocks stop mid-line while reads continue
   * - ``test=rebuild``
     - Rebuild onto a replaced channel with live reads and writes
   * - ``test=ordering``
     - Reads and writes of one line in every order, with late write data
   * - ``test=ahb``
     - Register access, including transfers during and after each reset.
       It ends with a reset in test mode, with ``scan_en`` at 0, after
       which every lane must send an ALIGN frame on ``scan_clk``

A project regression also runs the skew runs at depths 12 and 24. The
project's own scripts cover what the sign-off command does not: the scan
shift simulation through every chain, a four-state simulation in which no
control output is unknown after reset, flat timing across the hierarchy,
the clock insertion and skew check, the Gray bus report and the floorplan
check. The sign-off command checks each hardened partition and the top.
Each finding of the design review is tied to a run in *Design review*.

The request and command framing also has a unit test of its own
(``make check-unit-cmd-framing``), which drives it with its input buffers
and write buffer against models of the read tracker and the buffer chips,
and checks request admission, command groups and the read-return rules of
*Scampi-RAIM interface*. ``make check-sim-cases`` shows it failing on a
framing that reuses the sequence number of a read that waits for its answer.
