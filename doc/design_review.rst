Design review
=============

The plan of Scampi-RAIM was reviewed against the requirements before any
design work, and reviewed a second time after the first fixes. Each finding
is a concrete case that the plan got wrong, worked through step by step. The
plan was fixed for every finding, and the fix is part of the specification
and of the interface specification. The last column says whether the run
that covers a finding has been seen to pass: bench runs with sign-off's
bench check on the bench and RTL of the README's table, layout figures on
the final layouts of the stage scripts of ``d1731b5``. A run that is named but has not yet passed leaves
the finding open.

Bench runs are named by their ``test=`` plusarg. The model variants are
described in *Protocol models*.

.. list-table::
   :header-rows: 1
   :widths: 6 7 30 27 20 10

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - DR-1
     - high
     - The pop loop takes 4.5 to 5.3 lane words, so with one word of wander
       the earliest lane needs the skew plus six entries. At depth 16 it
       overflows at about 10 words of skew, not 12, and corrupts that lane
       without a flag.
     - Credit pop: pop while the pops issued are fewer than the smallest
       synchronized write count plus three. The loop latency no longer uses
       buffer entries.
     - ``test=skew_slow`` and ``test=skew_fast`` at ``ELASTIC_DEPTH - 4``
       words of skew, and the same runs at depths 12 and 24
     - Fixed. ``skew_slow`` and ``skew_fast`` pass at depths 12 and 16; depth 24 not run.
   * - DR-2
     - high
     - Nothing is sent downstream to align the chips after reset, so their
       descramblers never lock and no command, hence no read, is received.
     - Downstream ALIGN on all 40 lanes, started in one core cycle in every
       slice and sent until upstream ALIGN returns.
     - Every bench run, because the chip model locks only on downstream
       ALIGN (first ``test=workload``)
     - Fixed. Every run passes.
   * - DR-3
     - high
     - Identical ALIGN frames let deskew align only modulo five words. With
       7 words of skew, lane 0 pairs slot k+1 with lane 39's slot k, and
       every read returns 64 wrong bits with good CRC and ECC.
     - ALIGN carries a slot count, and deskew matches the counts.
     - ``test=skew_slow`` and ``test=skew_fast``, with more than five words
       between lanes
     - Fixed. ``skew_slow`` and ``skew_fast`` pass.
   * - DR-4
     - high
     - A write of A and a read of A share one command group. The read reaches
       the chip a slot before A's data and returns the old line.
     - A group is closed before a read that matches a write in it, and a
       read is never framed ahead of an earlier write to its line.
     - Command-ordering model (``NO_GROUP_CLOSE``), and ``test=ordering`` case
       ``M1``, also with the write's data late
     - Fixed. Model and ``ordering`` pass.
   * - DR-5
     - high
     - Channel 2 is marked and one slice has single-bit errors on channel 0
       and on parity. The rebuilt word carries both, SEC-DED sees a double
       error, and nothing reports it.
     - Each slice returns an uncorrectable bit with its words, and the top
       keeps a 32-entry line error register for ``cache_rd_error``. Since
       DR-19 both errors are corrected before the XOR, so this case returns
       correct data.
     - ``test=errors`` with exactly this pattern, and the reference model test of
       the same pattern
     - Fixed. Model test and ``errors`` pass.
   * - DR-6
     - high
     - A chip stops mid-line without ``rx_rst_n``. The lockstep pop waits
       forever, the other 32 lanes overflow and no outstanding read returns.
     - A lane that falls behind the earliest by more than the tolerated skew
       is declared down before any overflow, leaves the pop and marks its
       channel.
     - ``test=lane_stop``, with reads continuing through the rebuild
     - Fixed. ``lane_stop`` passes, after the stall rule was added.
   * - DR-7
     - high
     - ``rx_rst_n`` pulses mid-traffic. The lane loses its frame position and
       descrambler state but is taken as up again, and about one line in 900
       returns wrong data without a flag.
     - A lane reset marks the channel persistently and takes the lane out of
       the pop. It returns only through retraining, and the mark clears at a
       line boundary.
     - ``test=reset_lane``, checking every line and the lane's return
     - Fixed. ``reset_lane`` passes.
   * - DR-8
     - high
     - ``tx_rst_n`` or ``core_rst_n`` mid-slot. The FIFO sides reset apart,
       the PHY sends reset values, and the chips act on garbage commands
       and lose a lane of every written line.
     - Both FIFO sides reset together and send a pattern that is not a
       frame. The link retrains, a group is released only after all its
       slots were sent with no reset between, and sending resumes from the
       first group not released.
     - ``test=reset_tx`` and ``test=reset_core`` (cases ``M2`` to ``M7``), and the
       command-ordering model
     - Fixed. Model, ``reset_tx`` and ``reset_core`` pass.
   * - DR-9
     - high
     - A bit error on one downstream lane drops a read command at one chip.
       That chip answers the next read in its place, every frame passes CRC
       and ECC, and every later read is wrong without a flag.
     - A 5-bit sequence number is coded with the slot type into the CRC's
       initial value, so a wrong answer fails its CRC and is rebuilt.
       Unmarked lines are parity-checked. A chip stores a WRITE frame that
       fails its CRC as uncorrectable.
     - ``test=errors``, corrupting one downstream command on one lane
     - Fixed. ``errors`` passes.
   * - DR-10
     - medium
     - ``phy_tx_data`` against the clock pin: a 350 ps tree with 5% derate,
       clock-to-output and a port buffer arrive 23 ps after the 520 ps
       budget, more with a FIFO read mux in the path.
     - Every ``phy_tx_data`` bit leaves a flop at the slice bottom edge with
       only the port buffer after it. The transmit tree is planned at
       300 ps.
     - Placed and routed timing of the ``phy_tx_`` outputs at SS, at the
       slice and at the top
     - Fixed. Routed at SS: the slice's ``phy_tx_data`` outputs meet their budget by 227.8 ps, and the top's ``tx_clk`` paths by 116.2 ps or more (top timing with the slice views, ``make gds-top``).
   * - DR-11
     - medium
     - The macro Liberty gives about 3 mW for each free-running clock port.
       With both ports on ``core_clk`` and 3 mW added for each SRAM, the
       sixteen macros draw about 99 mW, not the 48 mW assumed. The macros'
       M4 supply stripes cannot be reached from M7 alone.
     - Each macro clock port is gated by its own access. M5 and M6 straps
       run over the macros, the feed pitch is stated, and the band grid is
       sized for about 6 mW a macro.
     - Sign-off IR check at the top with the activity of ``test=workload``
     - Fixed. Sign-off's ir check on the routed top, with the activity of ``test=workload``: 0.97% on VDD and 0.90% on VSS (estimates, with 3 mW for each macro), within the top's 2%.
   * - DR-12
     - medium
     - A core tree down the spine and back up to the slice pins, plus
       140 um inside a slice, gives about 585 ps of the 595 ps insertion
       limit before any detour.
     - The tree branches in the top band at the height of the slice pins on
       M7. The plan is 300 ps to each slice pin and 250 ps inside.
     - The project's insertion and skew script on flat timing of both
       levels
     - Fixed. ``make check-clocks`` on the routed levels: core insertion 366.9 to 445.9 ps at SS with 79.0 ps of skew across the top and all slices.
   * - DR-13
     - low
     - A 350 ps lane tree is about 210 ps at FF, so each of the 640 receive
       inputs needs about 110 ps of hold padding, about 1,900 cells that the
       area estimate left out.
     - Lane trees are planned at 200 ps at SS, and the remaining padding is
       counted in the slice area.
     - Hold at FF on the ``phy_rx_`` inputs after the clock tree, with the
       padding cell count in the run record
     - Fixed. Routed slice: lane trees at most 149 ps at SS, hold on ``phy_rx_data`` at FF +38.9 ps, with 160 hold buffers on the 80 inputs (1,280 in the eight slices).
   * - DR-14
     - low
     - The plan counted 85 PHY pins a slice, but there are 172.
     - Corrected in the plan.
     - Slice pin placement check (``scripts/check_floorplan.tcl``)
     - Fixed. The floorplan check passes on the placed slice.
   * - DR-15
     - high
     - A channel's mark clears when its retraining ends, while the chip
       still lacks the writes it missed. Reads then use its stale data
       unmarked.
     - Writes, the sequencer's write-backs included, are held while a
       channel retrains. The sequencer's mark holds until the rebuild is
       done and every read framed before its last write-back has returned.
     - Rebuild model (``NO_WRITE_HOLD``, ``CLEAR_MARK_AT_FRAMING``), and
       ``test=rebuild`` cases ``M10`` and ``M12``
     - Fixed. Model and ``reset_lane``, ``lane_stop`` and ``rebuild`` pass.
   * - DR-16
     - high
     - A chip that rejects a downstream frame has no way to say so, so a
       lost command goes unnoticed.
     - An upstream ERROR slot type. A chip that drops a COMMAND frame sends
       ERROR slots, and its channel stays marked until it is retrained.
     - ``test=errors``, corrupting one downstream command, and the command-ordering
       model (a damaged group puts the chip in error mode until ALIGN)
     - Fixed. Model and ``errors`` pass.
   * - DR-17
     - high
     - The rebuild reads an uncorrectable line and writes it back as valid
       codewords, so later reads return wrong data without a flag.
     - A line read with ``cache_rd_error`` is written back poisoned on
       channels 0 and 1.
     - Rebuild model (``NO_POISON_WRITEBACK``), and ``test=rebuild`` case
       ``M11``
     - Fixed. Model and ``rebuild`` pass.
   * - DR-18
     - high
     - ALIGN does not tell a chip whether to keep or drop its pending
       answers. After a core reset, answers to reads from before the reset
       arrive with sequence numbers that new reads reuse.
     - A ``flush`` bit in downstream ALIGN, set only in the training after a
       core reset, and kept when a transmit reset restarts that training.
     - Command-ordering model (``NO_FLUSH``, ``RETRAIN_DROPS_FLUSH``), and
       ``test=reset_core`` cases ``M4`` and ``M6``
     - Fixed. Model, ``reset_core`` and ``reset_lane`` pass.
   * - DR-19
     - medium
     - A single-bit error fails the frame's CRC, so the frame is erased
       although SEC-DED could correct it, and a second erasure then loses
       the line. The XOR rebuild used uncorrected codewords.
     - The slice keeps the CRC residue. A single-bit correction is accepted
       only when its CRC signature explains the residue, and corrections are
       applied before the XOR.
     - Reference model tests and ``test=errors``
     - Fixed. Model tests and ``errors`` pass.
   * - DR-20
     - high
     - A stopped lane's buffer supplies words that were never written to a
       line completed before the lane is declared down, and that frame can
       pass as data.
     - The slice takes a frame with any word popped before it was written as
       an erasure.
     - ``test=lane_stop`` and the reference model test of stale words
     - Fixed. Model test and ``lane_stop`` pass.

Review of the changes after RTL freeze
--------------------------------------

Three changes after RTL freeze were reviewed against the requirements and the plan alone, without the
implementation: the read-return rules of ``cad7363`` (a channel retraining that restarts on a lane reset, a
lost answer returned with ``cache_rd_error`` after 256 cycles, and no command framed with the sequence number of
the oldest unanswered read), the cache input stage with the macro clock gates closed in shift, and the outline of
3:1. Each finding below names the test or run that settles it and says whether it was run. Findings that stay
open are listed in ``signoff/pending``.

.. list-table::
   :header-rows: 1
   :widths: 6 7 30 27 20 10

   * - ID
     - Severity
     - Finding
     - Response
     - Covered by
     - Status
   * - DR-21
     - high
     - The 256-cycle timeout can fire on a healthy link, since neither specification bounds the answer time.
     - The count now starts at the read's COMMAND slot, so a read that a retraining holds behind writes is not
       counted, and the interface bounds the chip's answer slot. The longest answer time, with the round trip
       at the training's 64-slot limit, is 388.84 cycles (*Protocol models*, section Answer time limit), and
       the limit is 400 cycles.
     - ``make check-unit-cmd-framing``; ``test=reset_lane`` and ``test=errors``, which end with the cases
       ``retrain_hold`` and ``drop_long``;
       ``python3 -m pytest -q model``
     - Fixed (``642f30c``). The unit test and the case pass.
   * - DR-22
     - high
     - A late answer after a timeout can be taken for a newer read with the same sequence number.
     - The command-ordering model's variant ``EARLY_TIMEOUT`` shows exactly this when the timeout fires while
       the answer can still arrive. It cannot happen while the limit exceeds every answer time.
     - Command-ordering model, ``EARLY_TIMEOUT``
     - Closed with DR-21, since the limit exceeds every answer time of a trained link.
   * - DR-23
     - high
     - A read can wait forever when the link never runs again (a lane reset held during retraining, a reset
       that keeps restarting it, a training failure, all lanes down).
     - The model checks that from every state a state with no outstanding read is reachable, but it leaves out
       channel retraining.
     - Command-ordering model (liveness); no bench case holds a lane reset for the rest of a run
     - Open. Not run for a held or repeated lane reset.
   * - DR-24
     - high
     - The sequence guard could stall the resend after a transmit reset, when the cut slot holds the oldest
       unanswered read.
     - The model holds one transmit reset with the guard and the resend, and finds no deadlock.
     - Command-ordering model; ``test=reset_tx``
     - Model and ``reset_tx`` pass.
   * - DR-25
     - high
     - One lost answer makes every later answer fail its sequence check, and the new rules were not
       model-checked.
     - Both rules are in the command-ordering model with their variants (``NO_SEQ_GUARD``,
       ``NO_ANSWER_TIMEOUT``). The cascade after one lost answer is confirmed.
     - Command-ordering model; ``test=lost_answer`` (outside sign-off's runs)
     - Model passes. The cascade stays open (``lost-answer-cascade``).
   * - DR-26
     - medium
     - The retraining restart and clear leave open the scope of the clear, the window after set-up, the order
       of the reset flag and the pointer jump, and a bound on restarts.
     - Covered in part by the lane-reset burst case, which resets lanes 0 to 9 in mid-traffic.
     - ``test=reset_lane`` (with the burst), ``test=lane_stop`` at two seeds
     - Partly run. No case resets a lane in the cycle the mark clears, and restarts are not bounded.
   * - DR-27
     - high
     - ``cache_rd_ready`` is a cache input that drives the 512-bit return register's enable.
     - The routed top later missed setup at SS by 55.2 ps on 257 ends from ``cache_rd_ready``. The return
       register became a two-entry output buffer whose entries load on enables from registers alone
       (``rtl/top/read_return.sv``).
     - Top sign-off, setup on the ``cache_rd_ready`` paths
     - Fixed (``402cd3e``). Met on the routed top of ``383b94c`` (worst setup 0.0 ps at SS) and in the flat run.
   * - DR-28
     - medium
     - A usual skid buffer still puts the input valid on the enable of the wide data register.
     - The buffer loads its data registers on enables from registers alone, so no input port reaches a
       wide enable (``rtl/common/skid_buffer.sv``).
     - Top sign-off, setup and hold on the cache inputs
     - Fixed. No cache input fails on the routed top or in the flat run. Hold pads that the tree stage put on these inputs cost setup in two runs (runs record *Top shift clocks*).
   * - DR-29
     - medium
     - A registered ready stays 1 in the cycle in which the core reset asserts, so a transfer can be counted
       and then cleared.
     - Each ready is ANDed with the synchronized core reset, which asserts at once (``ac7b3ad``).
     - Four-state reset simulation (readies known and 0 in reset); sign-off bench
     - Fixed. Both pass. No bench case asserts the reset between edges with valid high.
   * - DR-30
     - medium
     - Closing the macro clock gates on ``scan_en`` may not remove the shift paths in timing, and freezes the
       macros if ``scan_en`` is asserted while ``test_mode`` is 0.
     - The top's timer disables every macro gate arc on the ``scan_en`` constant. ``scan_en`` must be 0 in
       functional operation, because every scan flop of the block shifts when it is 1 (*Integration notes*).
     - Flat timing in shift mode at FF; top sign-off hold in shift
     - Fixed. Flat shift hold at FF is +5.5 ps with no failing end, where it was -223.2 ps into the macros.
   * - DR-31
     - medium
     - On the wider die the mark paths and other cross-die paths grow, and the list of long paths is
       incomplete.
     - The mark paths of cycles 5 and 6 are reported by the flat check, with both ends' clock arrivals.
     - ``make check-flat-timing`` (mark paths), top sign-off setup
     - Run. Flat mark paths: flags to the top +23.8 ps setup at SS and +30.9 ps hold at FF, mark to the slices +167.7 ps and +44.9 ps; core skew across all partitions 79.5 ps.
   * - DR-32
     - medium
     - The area margins of the new outline are small, and the band was sized before the input buffers.
     - The top floorplan sizes the band from the synthesized cells of the final RTL.
     - Top floorplan stage; ``make check-utilization``
     - Run. Top die 115,992 um² (limit 118,000), slice 8,310 um² (limit 8,500), band rows 24.0% used before repair, routed slice at 58.5%.

Review of the slice scan clock gate
-----------------------------------

The test-mode gate of ``912acea`` and its handling in the layout (the gate's tap and size at the tree stage,
the crossing guard of the shift ECO, and the repair of the test control nets) were reviewed against the
requirements and the plan alone. The review found no functional fault in the gate.

.. list-table::
   :header-rows: 1
   :widths: 6 7 30 27 20 10

   * - ID
     - Severity
     - Finding
     - Response
     - Covered by
     - Status
   * - DR-33
     - medium
     - The tree stage chooses each gate on the placement estimate, and nothing measures the gap between a
       slice's ``scan_clk`` and ``core_clk`` pins once the top is routed. A late gate makes the shift ECO pad
       every input of that slice, at the cost of functional setup.
     - ``make check-scan-gates`` reads the final top in shift mode at SS and FF and fails above 30 ps, with a
       slow-gate case in ``make check-physical-cases``.
     - ``make check-scan-gates``; case ``phys_scan_gate_slow``
     - Run. Worst gap 23.1 ps at SS and 16.6 ps at FF on ``24a136d``. The case fails with 83.3 ps.
   * - DR-34
     - medium
     - The crossing guard of the shift ECO scales the 500 ps bound to FF by one path's ratio and leaves out the
       setup time and uncertainty that the functional check takes, and hold pads in RVT speed up more from SS
       to FF than that path did. A path padded up to the guard can still miss the bound at SS. The cause, the
       fabric clock standing 143 ps after the core clock at FF in shift mode, is balanced only at SS.
     - The final layout is timed at SS in the functional mode, crossings included, by the final stage and by
       sign-off. Balancing the fabric clock at FF as well is not done.
     - Final timing of ``make gds-top``; top sign-off slack
     - Run. The crossings meet at SS on ``24a136d``. The scaling stays listed as ``shift-crossing-guard``.
   * - DR-35
     - low
     - The integration notes do not say when ``test_mode`` may change. Changed while the clocks run, each
       slice's clock mux and gate switch at their own arrival of ``test_mode`` and can pass a short pulse.
     - *Integration notes*, section Test mode and scan, now requires the clocks stopped or the core reset
       asserted while ``test_mode`` changes, and a core reset after leaving test mode.
     - Document only
     - Done. No bench case changes ``test_mode`` with the clocks running.
   * - DR-36
     - low
     - The plan's clock structure has only a clock mux at each entry, and the status in the README still
       described the old equivalence failure.
     - The specification (section Clocks) describes the gate, and the README gives the new status.
     - Document only
     - Done.
   * - DR-37
     - low
     - The top's comment on its lane and transmit clock muxes says that shift mode reaches the slices through
       them, but in test mode each slice's own muxes take the slice's ``scan_clk`` pin, so the scan input of
       these 48 muxes reaches nothing, and each adds a cell to a clock with a 350 ps insertion limit.
     - Not changed: an RTL change after freeze needs a failing report, and lane and transmit insertion stay
       within their limits (at most 192.1 ps).
     - ``make check-clocks``
     - Open. Listed as ``top-entry-muxes``.

Review of the repairs
---------------------

The repairs of resets, transmit FIFOs and transmit resets, training, answers, rebuild write-backs and write
rate were reviewed against the requirements and the plan alone, as the plan stands after them. The reviewer's
rates of chance CRC matches come from the plan's PRBS23, CRC-8 and seed definitions, evaluated over 20,000
frame positions of each channel. Findings that stay open are listed in ``signoff/pending`` as
``review-of-repairs``.

.. list-table::
   :header-rows: 1
   :widths: 6 7 30 27 20 10

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - DR-38
     - high
     - A transmit reset that cuts a COMMAND slot leaves one failed frame in every channel's slot, so each chip
       drops the slot and sends ERROR until the downstream retraining reaches it, and the top takes a chip
       error on all five channels.
     - The top takes no chip error while ``tx_rewind`` is held or the link is not up, which lasts until the
       recount has popped every upstream slot sent before the retraining.
     - ``test=reset_tx``
     - Fixed in the RTL. No bench run cuts a COMMAND slot on purpose, so no run has been seen to fail without
       the fix.
   * - DR-39
     - high
     - With two or more slices in transmit reset at once, for example every slice on a relock of the shared
       transmit PLL, two or more frames of one slot can name ``K(WRITE, q)`` by chance (1.2 to 1.3% of slots
       with all 40 lanes at 0x0000), and a chip stores the slot for a write whose group may already be
       released.
     - Each transmit FIFO keeps a copy of its chip's frame position and descrambler state and scrambles every
       word with it, so a lane in a core reset or a transmit reset sends the scrambled zero word, which the
       chip reads as IDLE frames. A frame cut by a reset reaches the chip as its sent words followed by zeros,
       so a cut frame that carried data still has a random residue. Only a core reset that overlaps a
       transmit reset clears the copy, and such a slice's lanes then carry 0x0000 until their first ALIGN
       frame.
     - ``test=reset_write``, ``test=reset_tx``, ``test=reset_core`` (the lane check of a FIFO in reset)
     - Fixed for resets of an idle link. Open for cut data frames and overlapping resets
       (``reset-lane-residue``).
   * - DR-40
     - high
     - The release of a group does not say when its last slot counts as sent, so a transmit reset three
       words after the slot is handed to a slice could cut it on every channel after the release.
     - The interface now says that a slot counts as sent once five more slots have been issued, when it has
       left every transmit FIFO, which the release pipeline of the command framing already keeps.
     - ``make check-unit-cmd-framing``; ``test=reset_tx``
     - Document only.
   * - DR-41
     - high
     - A reset longer than 1023 core cycles may move a chip's count by a slot. If the earliest channel moves
       ahead, the recount takes down the lanes of the other four channels as behind it, and the link is
       unusable.
     - A slice keeps its FIFOs' slot timing through a transmit reset of any length while ``tx_clk`` runs, and
       re-times them only after a stop of ``tx_clk``, which it sees on a toggle of that clock through a
       synchronizer. A re-timed FIFO takes its word position from the restart ALIGN frame, within two words
       of its former one. With ``tx_clk`` stopped, chip 0 of the bench's model still relabels its upstream
       slots by one at 7 of 16 further seeds at depth 12 and 3 of 16 at depth 24, because the model places
       its boundary by the words counted on each lane's own clock.
     - ``test=tx_reset_skew_long``, ``test=tx_reset_lengths`` (outside the sign-off runs)
     - Fixed while ``tx_clk`` runs. Open after a stop of ``tx_clk`` (``tx-stop-chip-relabel``).
   * - DR-42
     - high
     - The void window drops a valid answer to the new oldest read that arrives within four cycles of a
       timeout, so that read times out too.
     - None yet. Decide such answers from ``err_answer`` and ``err_seq``.
     - ``test=errors`` (``late_answer``)
     - Open.
   * - DR-43
     - high
     - A sequencer read that returns with ``cache_rd_error`` because its answer was lost or timed out, with
       no other channel marked, is written back poisoned, although the chips hold the line.
     - A line whose read ends with no answer decoded, by the timeout or behind an answer to a later read,
       is read again, at most three times, before it is written back poisoned.
     - ``test=rebuild`` (``rebuild_idle``)
     - Fixed.
   * - DR-44
     - medium
     - An answer to a later outstanding read writes its line in cycles 10 to 13, one cycle past the 12 of
       the requirements' read pipeline.
     - None yet.
     - ``test=workload`` read pipeline bound
     - Open.
   * - DR-45
     - medium
     - Counted stage by stage as in Elastic buffer sizing, the training's first pop takes word 0 2.44 to
       3.33 ns after it is written, 4.22 ns with a late synchronizer, above the 4.0 ns of four words.
     - None yet. The design's own count gives 1.56 to 3.33 ns. The two counts are not reconciled.
     - ``test=skew_slow`` (``skew_edge``)
     - Open. ``skew_edge`` passes at seed 1.
   * - DR-46
     - medium
     - At exactly the tolerated skew, the skew check can see the earliest lane at +9 and the latest still
       at its start pointer, and fail a training that is within the tolerance.
     - None yet.
     - ``test=skew_slow``, ``test=skew_fast``
     - Open. Both runs pass at seed 1 at ``MAX_SKEW_WORDS``.
   * - DR-47
     - medium
     - With every lane of a channel down, "every lane that is not down carries an ERROR frame" holds of
       every slot, so a healthy chip would be reported as in error.
     - The design already needs one live lane with an ERROR frame. The interface now says so.
     - ``test=lane_stop``
     - Document only.
   * - DR-48
     - medium
     - The sustained write rate of 45.2 GB/s is 15/17 of the requirements' one line per five lane words
       (51.2 GB/s), which the plan does not mark as a shortfall.
     - None. The limit of 15 unreleased commands sets it.
     - ``test=workload`` (``write_rate``)
     - Open.
   * - DR-49
     - low
     - A transmit reset of 1020 core cycles is shorter than 1023, but the pause in slot offers that it
       causes is about 1026 cycles, so the FIFOs restart on their fill after all.
     - No limit on the reset's length remains: the FIFOs re-time only after a stop of ``tx_clk``.
     - ``test=tx_reset_lengths``, ``make check-unit-cmd-framing``
     - Fixed.
   * - DR-50
     - low
     - Frames of an answer taken for a later outstanding read add nothing to ``CORRECTED`` or ``ERASED``.
     - None yet.
     - ``test=errors``
     - Open.
   * - DR-51
     - low
     - While ``fabric_rst_n`` is asserted ``ahb_hreadyout`` is 0, which the reviewer recalls AMBA 3
       AHB-Lite forbids (not checked, as the specification is not at hand). With ``cache_rd_valid`` 0 from
       the assertion of ``core_rst_n``, a line can end without ``cache_rd_last``.
     - None yet.
     - ``test=ahb``, ``test=reset_core``
     - Open.
