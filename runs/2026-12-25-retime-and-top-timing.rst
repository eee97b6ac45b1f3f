Transmit re-timing, and the top's status paths and clock skew
=============================================================

This record covers the RTL change for long transmit resets, a variant for lanes in reset that was left out,
the layout changes for the top's setup, slew and skew misses of ``63ef64b``, and the layouts and sign-off of
``8837061``. Every layout was built at 8 threads on this machine.

Transmit resets of any length
-----------------------------

``test=tx_reset_lengths`` and ``test=tx_reset_skew_long`` failed on ``d620752``. After a pause of 1023 core
cycles in slot offers the slice re-timed its FIFOs, which then started on a fill of 3. With every clock
running that put the slice one or two words off its former grid in 6 of 8 seeds. At seed 1, slice 2 after a
1386 ns reset came back two words late, paced the slots, and slice 6's FIFOs ran dry:

.. code-block:: text

   lane 30 of slice 6 ... sent five 0x0000 words

The same move shifted the word by which five of a chip's eight lanes had begun a slot, chip 0 (upstream
boundary four words into the slot) relabelled its upstream slots by one, and the recount read channels 1 to
4 as 11 words behind at depth 12 (23 at depth 24) and took them down.

``63ca3e0`` keeps the slot timing through a reset of any length while ``tx_clk`` runs. A toggle of
``tx_clk`` passes a synchronizer into the core domain, and four core cycles without a change during the
reset mark a stop. Only then does the FIFO re-time, and it takes the restart ALIGN frame's third word as word
1 of the slot three before the frame's count. Over 75 restarts in the bench the error against the former grid
averaged 0.0 words (-1.5 to +1.5). Restarting at the fill recorded before the reset averaged +0.4 words, with
35 of 75 restarts a word or more off, and was not kept. The top's copy of the pause count is gone, and every
held slice is led.

=====================================  ==========================  ==========================
Test (seed 1 and default seed)         ``d620752``                 ``63ca3e0``
=====================================  ==========================  ==========================
tx_reset_lengths, depth 12 and 24      fail                        pass
tx_reset_skew_long, depth 12 and 24    fail                        pass
tx_reset_long, tx_reset_write          pass                        pass
sign-off's twelve runs, depth 12       pass                        pass
reset_write                            fail                        fail
=====================================  ==========================  ==========================

``tx_reset_lengths`` now also checks the slot grid of every lane through its running-clock resets (the former
RTL fails it at seed 1: ``lane 5 sent ALIGN count 580 1 words off the slot grid``) and stops ``tx_clk`` inside
a reset of 400 to 800 ns (the former RTL fails it in 11 of 12 seeds). At seeds 2 to 17, ``tx_reset_skew_long``
fails in 7 of 16 at depth 12 and 3 of 16 at depth 24, each on a reset with ``tx_clk`` stopped. The bench's
chip model counts each lane's words on that lane's own clock, so a lane whose clock stopped reads as many
words early as the stop lasted; where a chip's lanes split four and four by one word, that lane moves the
chip's boundary (seed 8, depth 12, starts ``4741 4741 4740 4740 4190 4741 4740 4740``, where 4190 is
4741 - 551 words of stop). It stays open as ``tx-stop-chip-relabel``. ``test=skew_fast`` fails at depth 24 on
this RTL and on ``d620752`` alike (``skew-fast-depth-24``).

Lanes in reset: a variant left out
----------------------------------

``test=reset_write`` still fails: a FIFO in a core reset or in a transmit reset sends 0x0000, which a chip
descrambles into its lane's PRBS, and two frames of a slot can name ``K(WRITE, q)`` (DR-39). A variant kept
the serializers and FIFOs running through a core reset, with IDLE frames from the encoder's scrambler, and
sent ALIGN frames of a full 16-bit slot count from a FIFO in transmit reset. It passed ``reset_write`` at both
seeds and at depth 24, but failed ``reset_core`` (with ``core_clk`` stopped nothing feeds the FIFOs),
``reset_tx`` at seed 1 (the chips take ALIGN from the assertion and hold answers through a long reset) and
``skew_slow`` at seed 1, and it added about 1,700 cells to each slice. It is not in the RTL.

The top's setup, slew and skew
------------------------------

The sign-off of ``63ef64b``'s top missed setup by 77.6 ps and the slew limit on 9 pins, and
``make check-clocks`` read 120.8 ps of core clock skew. The causes, as the routed database reads them:

* Slice 0's scan clock gate tapped the net one level above its leaf buffer. The gate stood at x = 74 um and the
  net's driver at x = 277 um, so about 125 um of wire went onto that clock net. ``clkbuf_3_0__f`` took
  64.5 ps against 28.9 ps on the right half, and slices 0 and 1's clock pins read 310 ps against 266 to 270 ps
  for slices 4 to 7.
* The far slices' status wires had 6.48 um of rows below the macros, climbed over the macros on M7 and came
  down to each repeater: 640 um of wire for 280 um from slice 0 to link training, 303 ps in repeaters and wire
  where the router's report gives 99 ps as the best. The ``err_answer`` wire to ``later_answer`` ran 497 um
  for 124 um. On top come 410 to 486 ps of logic in 17 to 19 levels and 331 to 350 ps from a slice's clock
  pin to its output.
* ``scan_out[29]``'s tail flop stood beside its lockup latch, 356 um from the port (about 430 ps of wire
  against 116 ps best). The net from ``u_slice_3/dsk_wcount[23]`` ran 309 um for 43 um (382 ps of slew).
* The cache input paths carry about 315 ps of hold buffers on their D pins, added by the route stage while
  shift hold read -74.2 ps at global route; they end with 45 to 87 ps of hold slack at FF.

Trial runs on the RTL of ``63ef64b``, each from the stage named:

========================  ===================================================  =====================================
Run (from)                Change                                               Result
========================  ===================================================  =====================================
1 (clock tree)            scan clock gate taps only its leaf's input net       final -97.6 ps; skew 105.8 ps
2 (route)                 route stage bounds the length of late nets and of    detouring slice nets 50 to 6; timing
                          every net driven by a slice                          about the same
3 (floorplan)             rows below the macros 10.80 um (above 16.08),        final -8.4 ps on 8 endpoints; hold
                          status registers' clocks 41 to 73 ps later           +11.7 ps, shift +12.1 ps; no pin
                                                                               over the slew limit; skew 111.8 ps
4 (clock tree)            status registers' clocks within 70 ps of the top's   final -20.1 ps on 40 endpoints,
                          earliest register                                    sign-off -30.0 ps; skew 67.1 ps;
                                                                               shift hold at FF -13.4 ps
========================  ===================================================  =====================================

``8837061`` keeps runs 1, 2 and 3 and sets the limit of run 4 at 90 ps, which takes most of the skew left.

Lanes in reset: the receiver copies
-----------------------------------

``14517a9`` gives each transmit FIFO a copy of its chip's receiver for the lane: the frame position and the
PRBS23 descrambler state, found by the chip's own ALIGN rule in the words sent and stepped as the chip steps
it. Every word is scrambled with that state, and the encoder sends plain words with an ALIGN flag in each FIFO
entry. A FIFO without a word sends the scrambled zero word, so a chip reads a lane in reset as IDLE frames, and
a frame cut by a reset as its sent words followed by zeros. Only a core reset that overlaps a transmit reset,
as at power-up, clears the copy and the slot timing, and the lane then sends 0x0000 until its first ALIGN frame,
which keeps ``phy_tx_data`` known after power-up (``make check-reset-x``). The bench's check of a lane in reset
follows each lane's receiver from the words at the PHY; the RTL of ``63ca3e0`` fails it in ``reset_tx``,
``reset_core``, ``reset_write`` and ``tx_reset_write`` (``lane N sends 0000, not the idle word``).

=====================================  ==========================  ==========================
Test                                   ``63ca3e0``                 ``14517a9``
=====================================  ==========================  ==========================
reset_write, seed 1 and default        fail (91 and 88 slots)      pass
reset_write, depth 24                  fail                        pass
sign-off's twelve runs, both seeds     pass                        pass
transmit reset tests, depth 12 and 24  pass                        pass
=====================================  ==========================  ==========================

A plain synthesis of the slice counted 23,353 cells before and 23,820 after (+467, 75 of them flops). The
slice's layout grew from 4,745.6 to 4,823.1 um2 of cells, and its floorplan from 63.072 to 63.504 um of width.

Layouts of 14517a9
------------------

Both levels were built at 8 threads, every stage of the slice and every stage of the top from its synthesis
on.

==========================  ==================================  ==================================
Figure                      Slice                               Top
==========================  ==================================  ==================================
Setup, func at SS           +32.7 ps                            -21.6 ps, 58 endpoints, TNS -455.5 ps
Hold, func at FF            +4.7 ps                             +12.1 ps
Hold, shift at SS, FF       +30.5 ps, +8.8 ps                   +31.3 ps, +12.1 ps
Cells, cell area            29,689, 4,823.1 um2 (SLVT 0.7%)     75,030, 10,270.3 um2 (SLVT 7.4%)
Die                         63.504 x 131.760 um (8,367.3 um2)   593.568 x 196.560 um (116,672 um2)
==========================  ==================================  ==================================

Every failing path of the top starts in slice 0 and ends in link training's pop and lead logic:

.. code-block:: text

   230.79 ^ u_slice_0/core_clk (raim_slice)
   606.00 v u_slice_0/dsk_tx_reset (raim_slice)
   706.47 v rebuffer3631/Y (BUFx12f_ASAP7_75t_SL)
  1272.59 ^ u_link_train.lead_bound[1]$_SDFFE_PP1P_/D (SDFHx1_ASAP7_75t_SL)
   -21.63   slack (VIOLATED)

In sign-off the slice's clock pin comes 78 ps earlier than on ``63ef64b`` (235.9 against 313.9 ps), but its
path to the output grew from 331.2 to 375.3 ps, and about 500 ps of the path lie in 19 levels of link
training's logic.
The own checks on these layouts read:

* ``make check-clocks``: core clock 367.9 to 441.9 ps, 74.0 ps of skew (limit 100), pass.
* ``make check-flat-timing``: func at SS -21.5 ps on 353 endpoints; func at FF, shift at SS and FF pass;
  slice flags to the top -10.6 ps at SS.
* ``make check-utilization``: slice 59.0% (4,823.1 um2 of cells in 8,174.1 um2), over the band of 57 to 59%.
* ``make check-gray``, ``make check-scan-gates``, ``make check-slvt``: pass (26.6 ps of Gray skew at most,
  scan gates within 15.7 ps, SLVT 2.3% of the whole).

Sign-off
--------

``signoff run signoff/raim_slice.toml -j 6 --record`` on the slice: SIGNOFF PASS, 27 checks passed (setup
+28.3 ps, hold +6.8 ps, die 8,367.3 um2, IR drop 0.28%). ``signoff run signoff/raim_top.toml -j 8 --record`` on
the top, with the rows of ``signoff/pending`` as in this commit:

.. code-block:: text

   OPEN  slack        47 of 48 items passed, 1189 s
        fail setup/func/SS: -0.028021 ns (at least 0), u_slice_0/dsk_tx_reset to u_link_train.lead_bound[1]$_SDFFE_PP1P_/D; 53 of 24334 endpoints miss, by 0.6652 ns in all
   SIGNOFF OPEN raim_top (not signed off): 28 passed; open: slack; not applicable: frozen, antenna, rebuilt, faults, record

Every other check of the top passed: hold +8.4 ps at worst (shift at FF), no pin over the slew limit (worst
249.3 ps), IR drop 0.75% on VDD and 0.71% on VSS, 45,543 synthesized cells, mutants 26 and 18, drc and lvs.
A first ``--only slack,electrical`` run had failed on the rows for ``scan_out[29]`` and the slew limit, under
which nothing failed any more, and they were removed. The own checks: every target of ``make signoff`` passes
except ``make check-physical-slice`` and ``make check-physical`` (slice utilization, and flat timing at SS). The
wide-channel case of ``make check-physical-cases`` passed the check on the wider slice and was moved onto it
(``106f058``). ``make signoff`` was not run as one call, and no CI run was made after ``14517a9``; the later
commits change documents, ``signoff/pending`` and a test input.
