Restart of every slice, and the top's setup closure
===================================================

This record covers the RTL changes for the restart of the transmit FIFOs after power-up, core resets and
transmit resets of every slice, the bench tests that found and now check them, the top's link training
logic, and the layouts and sign-off of the result. Every layout was built at 8 threads on this machine, from
an empty build folder.

Restart faults on 886d6f4
-------------------------

Five new bench tests follow each downstream lane by the chips' ALIGN rule and fail a training whose lanes
begin ALIGN more than a slot apart, name different counts, or carry other frames between ALIGN frames. Passes
at seeds 1 to 16, depth 12:

=======================================  ===========  ============  ============  ============
Test                                     ``886d6f4``  ``28795f9``   ``4e67265``   seeds
=======================================  ===========  ============  ============  ============
power_up_order (16 power-ups)            0            16            32            1 to 16 (32)
core_reset_repeat (12 core resets)       13           16            32            1 to 16 (32)
core_in_tx_reset                         0            11            32            1 to 16 (32)
all_reset_partial_stop                   1            16            32            1 to 16 (32)
reset_overlap_lines                      0            0             0             1 to 16 (32)
tx_reset_skew_long, depth 12             9 of 16      16 of 16      16 of 16      2 to 17
tx_reset_skew_long, depth 24             13 of 16     16 of 16      16 of 16      2 to 17
=======================================  ===========  ============  ============  ============

On ``886d6f4`` every ``power_up_order`` seed missed (16 of 59 power-ups), for example seed 4: ``the lanes of
slices 1 5 began ALIGN up to 13.3 ns after lane 15, more than a slot``. The slice held its ``tx_clk`` beat at 0
while a core reset that overlapped the transmit reset was still passing its synchronizer into the transmit
domain, and the core domain, already out of reset, counted four quiet cycles and took the running clock as
stopped. ``6840196`` starts the count only once the beat has moved after a core reset.

``core_reset_repeat`` seed 15: ``core reset 2 for 368 ns: the lanes of slices 3 7 began ALIGN up to 39.5 ns
after lane 10``, a whole cycle of 8 slots: after a core reset the framing's count restarts while the FIFOs keep
theirs modulo 8, so the first ALIGN frame reached the FIFOs at any point of their cycle, and those whose
fourth word came just after the start point waited eight slots. ``28795f9`` has each slice mark slot 0 of its
kept timing (``dsk_tx_slot``), and the slot that restarts every slice leaves a time after the first mark,
chosen by its count, so that it reaches every FIFO three slots ahead of its turn. A FIFO whose timing a core
reset inside its transmit reset cleared takes it from that frame, as a re-timed FIFO does. Where no slice
kept a timing the slot leaves after 48 cycles.

With a mark latency of 12 cycles the kept FIFOs took the frame at word 0 to 2 of the slot, and
``core_in_tx_reset`` still failed at 5 of 16 seeds, each where the kept FIFOs took it at word 2 and the
cleared lanes, which take it as word 1, ran a word behind, so the kept FIFOs ran dry in the training
(seed 6: ``other frames between ALIGN frames on the lanes of slices 3 7``). At 13 cycles (``4e67265``) the
kept FIFOs take it at word -1 to 1 and every test but ``reset_overlap_lines`` passes at seeds 1 to 32, and at
seeds 1 to 8 at depth 24. ``tx_reset_skew_long`` at seeds 18 to 65 still fails in 2 of 48 at depth 12 and 3
of 48 at depth 24, each after a stop of ``tx_clk`` (``tx-stop-chip-relabel``).

``reset_overlap_lines`` fails at every seed (``reset 2 of 6: 2 slots stored as WRITE slots over written
lines``): the overlap clears the lanes' copies of the chips' receiver state, and the block has no reset that
comes only at power-up to keep them through it (``reset-lane-residue``).

The test-mode lane check of ``test=ahb`` failed in sign-off of ``e98feb1`` (``slices 0 1 2 3 4 5 6 7 held
their transmit lanes for 40 scan_clk cycles``): after a reset that clears every timing the framing now waits
48 cycles for a mark, and the lanes finish their first ALIGN frame at cycle 78. ``97caee1`` sets the bound to
150 cycles. A runner script outside the tree had counted runs by their ``BENCH PASS`` line alone and missed
that failure; ``make check-bench-seeds``, which also fails on a ``BENCH FAIL`` line, now runs the reset tests.

Link training's flag inputs
---------------------------

The top's sign-off of ``14517a9`` missed setup by 28.0 ps on 53 endpoints from slice 0's status flags into
link training's pop and lead logic. ``c7d7822`` computes the credit pop for the lanes already in the group and
for those joining it and picks between them last, and writes the channel events, arm clears and the live and
down masks flat. An equivalence proof of the old against the new module proves every point at
``ELASTIC_DEPTH`` 12, 16 and 24. The longest chain from ``slice_tx_reset`` to ``lead_bound`` fell from 26 to
12 gates, and link training synthesized alone meets the clock with every slice input arriving at 620 ps,
against 540 ps before.

Layouts of the top
------------------

The slice of ``28795f9`` (the floorplan of ``35d3609`` sizes it with the measured 5.8% of growth from scan netlist to
routing, within 0.75% of 58% and under the 8,500 um² goal) is 63.072 x 133.920 um, 58.5% in ``make
check-utilization``, setup +28.4 ps and hold +7.4 ps in the flow.

``28795f9`` (mark latency 12): the final timing met setup (the worst core ends are lockup latches at 0.0 ps),
and ``signoff run signoff/raim_top.toml --only slack,electrical`` read setup met, shift hold at FF -22.0 ps
on four AHB read-data ends (``u_ahb_regs.ack_rdata[1]`` to ``u_ahb_regs.u_slave.hrdata[1]``) and
``fabric_rst_n`` without a port buffer. In shift mode at FF the fabric registers stand up to 150 ps after the
early core registers that launch into them, and the shift ECO's repair added no pad to those ends in its later
rounds. ``c52a852`` pads each end that the repair leaves on the short input of its last gate: run on that
layout with an aim of 8 ps, 12 buffers took the four ends to +8.1 ps with no router violation. The finish stage
now buffers any reset port left bare.

``4e67265`` (mark latency 13, one constant of the restart timing apart) placed and built its trees to the
same slack (-0.5 ps after the tree), but routed to -38.1 ps and ended at -34.1 ps on 97 endpoints, every one
from a slice's ``dsk_wcount`` output into link training's pop registers:

.. code-block:: text

   240.85 ^ u_slice_2/core_clk (raim_slice)
   626.82 v u_slice_2/dsk_wcount[28] (raim_slice)
  1036.49 v _074828_/Y (OR4x2_ASAP7_75t_SL)
  1292.85 ^ u_link_train.lead_bound[2]$_SDFFE_PP1P_/D (SDFHx1_ASAP7_75t_SL)
   -34.14   slack (VIOLATED)

The setup ECO's table gives that path 405.9 ps of logic in 15 gates and 250.1 ps of wire, where its estimate
of the best wire is 26.8 ps: 220 um of wire for 74 um between its ends. ``make check-clocks`` reads the core
clock's skew at 87.4 ps of its 100, so the status registers' clocks, already 151 ps after the slice's clock
pin on this path, cannot come later.

Three further attempts did not close it:

* The lane counts' credit trees folded with the pop's allow terms (equivalent at depths 12, 16 and 24): link
  training alone met the lane counts at 620 ps, but with every slice input late together it missed by 22 ps
  at 600 ps, where the RTL meets with 3 ps, since the allow terms then pass the per-lane masks. Not kept.
* The pop registers' next values built ahead of the pop, and the lane-down stage without its serial adder
  (equivalent): with every slice input late, met at 620 ps and missed at 625 ps, as the RTL. Not kept.
* The router's repair at a higher price of area (20% of area for 1% of period) with wide tracks for long late
  wires, in the route, ECO and setup ECO stages of the same placement: the route stage ended at -54.3 ps on
  161 endpoints against -38.1 ps on 115, and the ECO at -61.0 ps. Taken out again (``6830ab1``).

The miss stays open in ``signoff/pending`` (``raim_top:slack:setup/func/SS``, ``layout-of-repairs``). What is
left is fewer levels between the lane counts and the pop, for example a credit flag per slice made inside
each slice.

make signoff on d33c9ba
-----------------------

One call of ``make signoff THREADS=8 SIGNOFF_JOBS="8 --record" SIGNOFF_SLICE_JOBS="6 --record"``. The top's
layout repeats that of ``4e67265`` up to the ECO stage; 25 shift pads on 13 ends (the worst at -25.5 ps) then took shift hold at FF to +14.0 ps, and the
final timing reads setup -34.1 ps on 97 endpoints, hold +12.5 ps (func, FF), +30.1 and +14.0 ps (shift, SS and
FF), 79,754 cells, 10,534.7 um² (SLVT 10.0%).

.. code-block:: text

   SIGNOFF PASS raim_slice: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   OPEN  slack        47 of 48 items passed, 1172 s
        fail setup/func/SS: -0.027161 ns (at least 0), u_slice_6/dsk_wcount[8] to u_link_train.pop_slot[14]$_SDFFE_PP0P_/D; 86 of 24380 endpoints miss
   FAIL  mutants      1 of 2 items passed, 3480 s
        fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   SIGNOFF FAIL raim_top (not signed off): 27 passed; failed: mutants; open: slack

Slice: setup +27.3 ps, hold +6.4 ps, die 8,446.6 um², IR drop 0.28%, mutants 28 of 30 and 18 of 20, lines
100% and branches 99%. Top: hold +9.9 ps at worst (func, FF), slew at most 241 ps, IR drop 0.68% on VDD and
0.48% on VSS, 45,878 synthesized cells, drc, lvs, crossings and levels pass. The own checks: ``make
check-flat-timing`` fails (func at SS -32.8 ps on 781 endpoints, the slices' flags into the top -20.2 ps);
``make check-clocks`` (core skew 87.4 ps), ``check-gray`` (160 buses), ``check-slvt`` (whole 3.0%),
``check-utilization`` (58.5%, 2.97:1), ``check-scan-gates``, the scan shift of both levels (4 and 36 chains),
the reset checks of RTL and netlists and ``make check-physical-cases`` pass.

Among the top's mutant survivors, 106 took the restart's 48-cycle wait for a slot mark away. ``2941ea7`` adds
a lower bound of 60 cycles to ``test=ahb``'s test-mode check, which the mutant, applied by hand, fails at cycle
35; CI's run of ``2941ea7`` then caught 25 of 30 and 17 of 20. The five survivors of the whole draw stay in
``signoff/pending`` (``raim_top:mutants:all``) with the reason each is not caught.

Not run on these layouts: ``signoff run --release``, ``make views`` and ``make check-views``, and LVS of the
supply-pin netlists.
