ECO against the flat run's port reference
=========================================

The top's flat timing (``make check-flat-timing``) missed on the layout of ``24a136d`` by 6.0 ps of setup at
SS on 170 cache write-data inputs and by 1.5 ps of shift hold at FF on ``scan_out[35]``. Both misses sit on
port budgets. The flat run counts them from the register nearest the mean clock arrival over every register
of the block, the slices' included, while the top's own timing, its ECO and sign-off count them from the mean
over the top's registers alone, since each slice is a timing view there. The first attempt, an ECO aim of
12 ps in place of 5 ps (``b51d84a``), left the setup miss unchanged, because the top read those paths as met
and the ECO had nothing to repair on them.

The second attempt started from the routed top of ``24a136d`` (the slice of ``f44ee8e``) and ran the ECO,
test-net and finish stages again with the changes below, at ``8835b63``. The third attempt followed on it.

Change
------

A new script measured each slice's register count and mean clock arrival from its clock port on the slice's
final layout, one mode and corner a session (``core_clk`` in the functional mode, ``scan_clk`` in shift
mode). The top's ECO sessions then added the slices' registers to the mean, through the arrival at each
slice's pin, and moved every port budget on that clock by the offset between the two references, so that
each check was timed against the harder of the two: input setup and output hold against the later one,
input hold and output setup against the earlier one.

==============================  ===================  =====================  ==========
Clock and corner                Mean, flat (ps)      Top reference (ps)     Offset
==============================  ===================  =====================  ==========
``core_clk`` at SS              423.6                403.4                  +20.2 ps
``core_clk`` at FF              270.4                257.3                  +13.1 ps
``scan_clk`` at FF (shift)      573.1                538.9                  +34.2 ps
==============================  ===================  =====================  ==========

The offsets were read on extracted wires. A first try read them before extraction, got +65.3 ps at SS from
wireless arrivals and was stopped. With the budgets moved, the routed repair's first round repaired limits
and hold but made no setup pass, and left ``cache_rd_ready`` into ``u_cmd_framing.rr_used[5]`` at -100.2 ps,
so a sizing pass (``repair_timing -setup``, 1,240 cells resized) was put ahead of it.

Results
-------

=====================================  ======================  ======================
Figure                                 ``24a136d``             This run
=====================================  ======================  ======================
Flat, func at SS, setup                -6.0 ps, 170 ends       -55.4 ps, 6 ends
Flat, func at FF, hold                 +0.8 ps                 +1.7 ps
Flat, shift at SS, hold                +23.4 ps                +23.4 ps
Flat, shift at FF, hold                -1.5 ps, 2 ends         +5.5 ps
Top, func setup at SS                  0.0 ps                  0.0 ps
Top, func hold at FF                   +7.1 ps                 +7.1 ps
Top, shift hold at FF                  +6.7 ps                 +7.1 ps
Top cells, final                       75,867                  80,474
Top cell area                          10,278.3 um²            10,582.9 um²
SLVT share of the top's cells          3.6%                    5.0%
=====================================  ======================  ======================

The cache inputs and ``scan_out`` now meet in the flat run, but six new ends miss by up to 55.4 ps. They are
the transmit-domain reset synchronizers of slices 1 and 2, reached from the top's per-slice core reset
registers under the 500 ps bound of the core reset into each transmit domain:

.. code-block:: text

   Startpoint: slice_core_reset_n[2]$_DFF_P_ (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint: u_slice_2/u_core_reset_tx_sync.stage2$_DFF_PN0_ (recovery check against rising-edge clock tx_clk_2)
     40.88  275.40 v hold49762/Y (BUFx4_ASAP7_75t_R)
     30.95  306.35 v hold49887/Y (BUFx2_ASAP7_75t_R)
     29.10  335.45 v hold49888/Y (BUFx2_ASAP7_75t_R)
     ...
    585.56   data arrival time
    500.00  500.00   max_delay
     30.14  530.14   library recovery time
    -55.42   slack (VIOLATED)

The ECO's hold repair added three buffers to each of these paths, for the removal check that the slice's
timing view carries at its ``core_rst_n`` pin in shift mode. In the top's own timing the same path met its
bound with 109.4 ps to spare, so the top reads this bound 164.8 ps looser than the flat run. The view's
recovery arc at the pin (86 ps at SS) is counted net of the slice's inner transmit clock insertion, which
``-ignore_clock_latency`` at the top does not take off, and it is read at the slew of the pin, where the flat
run sees the slew of the slice's buffers behind a long wire. On ``24a136d`` these paths meet in the flat run
by 15.1 ps.

A cut of the removal check at the slices' ``core_rst_n`` pins in the functional constraints was tried next
on the same branch. It left the layout unchanged, since the pads come from shift mode, where the reset
registers shift and the removal check at the synchronizers is real. It is not counted as an attempt.

Reset release held
------------------

The third attempt kept the ECO against both references and held the reset release into each slice as the
route stage left it. In both ECO sessions (``flow/top/flat_reference.tcl``, ``f48a579``), the nets from each
slice's ``core_rst_n`` pin back through buffers and inverters to the top's reset register, and those cells,
are set untouched: 35 nets and 27 cells into the 8 slices. The route stage's pads on them met the flat bound
by 15.1 ps and shift removal in sign-off on ``24a136d``. The run started again from the routed top of
``24a136d`` and took the ECO, test-net and finish stages (``make gds-top``, 8 threads).

=====================================  ======================  ======================  ======================
Figure                                 ``24a136d``             Second attempt          ``f48a579``
=====================================  ======================  ======================  ======================
Flat, func at SS, setup                -6.0 ps, 170 ends       -55.4 ps, 6 ends        0.0 ps
Flat, func at FF, hold                 +0.8 ps                 +1.7 ps                 +1.2 ps
Flat, shift at SS, hold                +23.4 ps                +23.4 ps                +23.5 ps
Flat, shift at FF, hold                -1.5 ps, 2 ends         +5.5 ps                 +5.5 ps
Flat, mark paths at SS, setup          +22.1 / +161.8 ps       not read                +12.2 / +15.3 ps
Top, func setup at SS                  0.0 ps                  0.0 ps                  0.0 ps
Top, func hold at FF                   +7.1 ps                 +7.1 ps                 +7.1 ps
Top, shift hold at FF                  +6.7 ps                 +7.1 ps                 +7.1 ps
Top cells, final                       75,867                  80,474                  80,490
Top cell area                          10,278.3 um²            10,582.9 um²            10,586.7 um²
SLVT share of the top's cells          3.6%                    5.0%                    5.0%
=====================================  ======================  ======================  ======================

``make check-flat-timing`` passes in all four sessions. The worst flat setup ends at SS are lockup latches at
0.0 ps, and the slice reset paths meet by 14.6 ps. The mark paths lost setup margin at SS (slice flags to the
top +12.2 ps, top mark to the slices +15.3 ps), since the ECO's sizing pass traded their slack for the port
paths, and they stay met.

The cost is 4,623 more top cells (6.1%), 308 um² more cell area (3.0%) and an SLVT share of 5.0% of the top's
cells, against 3.6%, within the 32% limit.

Outcome
-------

The third attempt is taken: ``f48a579`` is merged into ``0d21fa8``, whose top layout this run is, and
``flat-timing`` leaves ``signoff/pending``. The looser bound that the slice view gives the reset release stays
listed (``reset-bound-view``), since the ECO now holds those nets rather than timing them against the flat
bound. The sign-off of this layout is in *Top sign-off of the flat-timing layout*.

Not run
-------

The flat figures come from ``make check-flat-timing`` and the top figures from the finish stage's timing
reports. No sign-off check and no view was run on the second attempt's layout.
