Repairs continued: answers, rebuild, group retraining and area
==============================================================

This record covers the RTL changes after ``ccf44db`` and the runs made on them. Every layout here
was built at 8 threads from a build folder that started empty.

Trial layout of ccf44db
-----------------------

The top of ``ccf44db`` was laid out again to read its failing paths. The setup ECO ended at
-66.8 ps with 279 failing endpoints at SS, as in ``make signoff`` of ``15694c0``. The failing
paths fall into four groups (``reports/eco_setup_late_after.tsv``):

=====================================================  ==========  ========================================
Start                                                  Worst (ps)  End
=====================================================  ==========  ========================================
``u_slice_0/dsk_lane_reset`` and other slice status    -66.8       ``u_link_train`` live, arm, retrain group
``u_slice_7/err_chip_error``, ``err_align``            -46.4       ``u_mark_ctrl`` chip-error event, counts
``u_slice_4/dsk_wcount``                               -41.9       ``u_link_train`` pop slot and count
``scan_tail_31``                                       -23.6       ``scan_out[31]`` (354 um of wire)
=====================================================  ==========  ========================================

The slice status paths cross up to 340 um of the band and then pass 15 gates of link training.
The mark control's counts and chip-error event were taken off the far slices' flag paths in this
commit, at no cost in cells. Registering the slice status at link training's inputs was tried
(one stage, credit pop raised from three to four words). It cut the worst paths from the table,
but its trial layout ended detailed routing with 1,226 violations in the centre of the band, and
at seed 1 the ``reset_tx`` run then met the long transmit reset fault of DR-41. That change is not
in this commit, so the top's setup is still expected to fail.

RTL changes
-----------

* The number of a read given up at the answer timeout is not framed again for 400 cycles, or
  until an answer is taken. ``test=late_lap`` and ``test=late_reuse`` now pass, joined to the
  ``errors`` run.
* A sequencer read that ends with no answer decoded is read again, up to three times, before
  its line is written back poisoned (DR-43). ``test=rebuild_idle`` passes, joined to the
  ``rebuild`` run.
* A channel group that leaves no lane live pops on its started flags as they arrive, as a full
  training does. ``test=retrain_edge`` passes, joined to the ``skew_fast`` run.
* Area: the decoder keeps no 360-bit register of corrected positions, and the write buffer leaves
  word 3 of a full slot at the macro outputs. Link training compares only bit 0 of each write
  count in its stall check and keeps its words-ahead counts in four bits.

=========================  ============  ===========
Figure                     ccf44db       this commit
=========================  ============  ===========
Top cells (sign-off size)  48,685        46,351
Slice synthesized area     4,211.8 um2   4,057.9 um2
Slice die                  8,620.2 um2   8,310.4 um2
Slice routed utilization   58.7%         58.6%
=========================  ============  ===========

The top's count is from ``signoff run signoff/raim_top.toml --only size`` on this commit. The
slice's figures are from its layout in this commit.

Transmit path
-------------

A variant of the transmit FIFOs that sends ALIGN fill frames whenever it has nothing to send,
keeps its slot timing through a core reset and re-times only when ``tx_clk`` stopped was tried.
It stored no stray WRITE slot in ``test=reset_write`` and kept the downstream whole after long
transmit resets with the clock running. With it, ``skew_slow`` failed at seed 1, which sign-off
uses: after a core reset two slices received the framing's first ALIGN frame just past their start
point, waited the eight slots of the mod-8 start rule, and the downstream counts then jumped back
by eight slots during the training, so the chips labelled the target slot eight slots apart and
the skew check failed the training. The variant is not in this commit. ``reset_write``,
``tx_reset_lengths`` and ``tx_reset_skew_long`` stay listed misses (``signoff/pending``,
``reset-tests-misses``).

Bench
-----

All twelve sign-off runs pass at seed 1 and at the simulator's default seed on this commit.
``make check-reset-x`` and ``make check-unit-cmd-framing`` pass. The bench's watchdog now counts
its 6 us from the first queued request, because a run of long transmit resets on an idle link
could exceed it before any request was made.

Layouts of this commit
----------------------

The slice of ``537e92c`` met timing (setup +53.4 ps at SS, hold +6.2 ps at FF) on a die of
8,310.4 um2 at 58.6% routed utilization. Its sign-off run passed every check but two: the
goals passed, ``record`` failed on figures not yet recorded, and ``electrical`` failed its
``port_buffers`` item on ``scan_in[2]``, which drove an elastic buffer's storage flop straight
from the port. Timing repair in the clock tree stage had removed the port buffer that
``buffer_ports`` placed there. The clock tree stage now holds each scan input's buffer from the
repairs (``b20baea``), and the slice was laid out again: setup +51.5 ps at SS, hold +7.1 ps
(func, FF) and +7.2 ps (shift, FF), cell area 4,761.7 um2.

The top of ``537e92c``, on the slice views before that mend, reached setup -37.7 ps at SS on 128
endpoints after its setup ECO, with hold +12.9 ps (func, FF) and +12.5 ps (shift, FF), 74,580
cells and a die of 590.112 x 196.560 um (115,992 um2). Its worst paths:

=====================================  ==========  =================================
Start                                  Slack (ps)  End
=====================================  ==========  =================================
``u_slice_7/dsk_tx_reset``             -37.7       ``u_link_train.pop_slot``
``u_slice_7/dsk_lane_reset``           -23.8       ``u_link_train.arm``
``u_slice_7/err_align``                -22.0       ``u_mark_ctrl.later_check``
``scan_tail_28``                       -19.4       ``scan_out[28]``
``cache_rd_ready``                     -16.8       ``u_read_return.line_filled``
=====================================  ==========  =================================

No sign-off of the top was run on this commit.

Sign-off of the slice
---------------------

``signoff run signoff/raim_slice.toml -j 6 --record`` on the slice of ``b20baea``:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        1 of 1 items passed
   figures: synth_cells=27411 die_area_um2=8310.4 setup_slack_ns=0.059872 hold_slack_ns=0.004623
   SIGNOFF PASS raim_slice: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The mutant draw leaves survivors 5, 17, 101 and 108 (``signoff/pending``, ``mutant-survivors``).
``make signoff`` was not run, so the project's own checks of the slice (utilization, clocks, Gray
buses, scan shift) were not run on this layout.
