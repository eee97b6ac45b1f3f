Long dropped-read case on the RTL and the slice netlist
=======================================================

A bench case that dropped one read answer and then waited 1.5 us had passed on the RTL and failed with the
synthesized slice inside the RTL top: the read came back about 250 ns later with ``cache_rd_error`` and data
that was not the written line. The case was shortened to 200 ns in ``test=ahb`` and the difference was left
open. This record rebuilds the long case, runs it on each configuration and compares the slice ports cycle by
cycle.

The case
--------

In its first form the case failed the answer to one read on channels 0, 1 and 3 (two bits in one frame of
channel 0, the residue of channel 1, two bits of channel 3), so that two of five channels answered and the slot
was dropped. It then waited 1.5 us and failed if the line had returned. That expectation is the rule before
``cad7363``. Since ``cad7363`` the top returns the oldest framed read with ``cache_rd_error`` once no answer has
been taken for 256 core cycles of a trained link (Scampi-RAIM interface, Read pipeline), so the first form can
only pass on a top without that timeout.

Runs
----

Every run is the top testbench built as the sign-off gate simulation builds it (Verilator 5.046, ``--timing
--x-initial unique --x-assign unique``, cell functions taken from Liberty without delay), from commit
``47327fb`` unless noted. Each configuration ran five starts: no random start, ``+verilator+rand+reset+2``
with seeds 1, 2 and 3, and all ones. The slice netlist is ``build/raim_slice/synth.v`` of 11:41, flattened, in
all eight slice instances. The top netlist is the top's synthesized netlist that sign-off simulated at 15:27,
with the slices as RTL.

=========================================  ==================  ================================================
Configuration                              Case                Result, all five starts
=========================================  ==================  ================================================
RTL, ``dd501f6`` (before ``cad7363``)      first form, 1.5 us  pass, the line never returns
RTL                                        first form, 1.5 us  fail, line returned with ``cache_rd_error``
                                                               237.1 ns after the read (5151.9 ns, seeds 2
                                                               and 3: 5252.3 ns)
RTL top, slice netlist                     first form, 1.5 us  fail, same line, same times
Top netlist, slice RTL                     first form, 1.5 us  fail, same line, same times
RTL                                        channel 4 marked,   fail, same line and times as above
                                           1.5 us
RTL top, slice netlist                     channel 4 marked,   fail, same line and times
                                           1.5 us
RTL and RTL top with slice netlist         ``test=ahb`` as     pass
                                           committed, 200 ns
RTL                                        ``test=drop_long``  pass, returned after 238.5 ns
RTL top, slice netlist                     ``test=drop_long``  pass, returned after 238.5 ns
RTL, ``dd501f6`` (before ``cad7363``)      ``test=drop_long``  fail, not returned within 1.5 us (no random
                                                               start only)
=========================================  ==================  ================================================

In the RTL run without a random start the read is framed at 4919.7 ns, the answer counter reaches 255 and gives
up on the read at 5146.2 ns, which is 255 cycles of 0.8888 ns later, and the line is on ``cache_rd_valid`` at
5151.9 ns. The data is whatever the read-return line held, which the interface allows for a line returned with
``cache_rd_error``.

Comparison of the slice ports
-----------------------------

A probe bound into ``raim_top`` printed, at every falling edge of the core clock, the slice outputs (channel
flags, decoded words folded to 32 bits, ``rd_valid``, ``rd_error``, lane counts, lock, start and reset flags,
transmit words folded to 16 bits a slice, ``wr_ready``) and the top's line mark, expected sequence number and
answer counter. The traces of the RTL and of the RTL top with the slice netlist were compared line by line.

================  ======  =================================================================================
Start             Cycles  Differences
================  ======  =================================================================================
none              5,801   none
seed 1            5,801   cycles up to 954.8 ns, only the decoded words after 20 ns
seed 2            5,915   cycles up to 959.2 ns, only the decoded words after 20 ns
seed 3            5,914   cycles up to 954.8 ns, only the decoded words after 20 ns
all ones          5,802   three cycles before the core reset has acted
================  ======  =================================================================================

The decoded words are the decoder's hold registers (``rd_data``), which have no reset and keep their start value
until the first line is decoded at 955.7 ns. The two builds draw different random start values for them, and
every consumer reads them only with ``rd_valid``. From there on the slice ports, the Gray-coded lane counts and
the lock and start flags across the lane clock crossings included, are the same in every cycle, through the
dropped answer and the returned line. The ``test=drop_long`` traces behave the same way (identical after
314.6 ns, the first decoded line).

Cause
-----

The difference was not in the slice. There is no race at a crossing and no start value that changes the
outcome, and the slice netlist follows the RTL cycle for cycle once the first line is decoded. The runs that
passed used a top without the answer timeout of ``cad7363``, and the run that failed used a top with it: the
slice's gate simulation runs the bench through the top's RTL of the checkout. The failure was the specified
behaviour of a dropped answer slot, measured against the rule that came before it. No change to the RTL, the
bench or the netlist simulation setup follows from it.

The long case now stands as ``tests/cases/dropped_read_long.patch`` (``+test=drop_long``). It fails the same
answer on channels 0, 1 and 3, expects the read once with ``cache_rd_error`` between 256 and 296 core cycles
after it is pushed, nothing else in the 1.5 us, ``IRQ_STATUS.uncorrectable`` and one more uncorrectable line,
and a clean read-back afterwards. It passes on the RTL and with the slice netlist from all five starts, and
fails on the top before ``cad7363``.

Not run
-------

* The first form on the top netlist as it was before ``cad7363``, which is no longer kept, and the slice's
  final netlist.
* The kit's own cell models in the four-state simulator. The runs above use the cell functions that sign-off's
  gate simulation uses.
* ``test=drop_long`` on the top netlist and through sign-off, because the case is a patch and the bench already
  has its twelve runs.
