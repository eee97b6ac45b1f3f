Timing repair at placement
==========================

Both levels were rebuilt from synthesis on commit ``898ee7f`` (the RTL with the three loops cut) with the
flow changes of this record: ``repair_design`` for slew, load, fanout and wires over 100 um (ports under case
analysis included, so that ``scan_en`` gets its buffer tree), then ``repair_timing -setup`` at SS with the
project constraints, in RVT and LVT first and with SLVT only for what still misses. The thread count is fixed
at 8. Timing is read at SS with ideal clocks, scan flops and clock gates in place, 5% derates and the clock
uncertainty of the constraints.

Slice
-----

The slice met timing before and gained 63 ps. Repair needed no SLVT.

=====================  ==============  ==============
Figure                 Without repair  With repair
=====================  ==============  ==============
core_clk WNS (ps)      +60.7           +123.4
Worst of all clocks    +60.7           +96.6 (rx_clk_4)
Hold WNS (ps)          not reported    +15.7
Cells                  28,827          28,738
RVT / LVT / SLVT       not reported    28,551 / 187 / 0
Utilization            58.9%           58.9%
=====================  ==============  ==============

Top
---

The first repaired run used RVT and LVT alone and stopped at -227.9 ps with 228 failing endpoints. Letting the
paths that still missed use SLVT took the top to -66.0 ps, with 10.6% of the cells in SLVT::

    final |  594 | 17935 | 305 | 0 | 24 | -0.2% | -60.387 | -65.9 | 2 | u_link_train.lane_down_event$_SDFF_PP0_/D
    [WARNING RSZ-0062] Unable to repair all setup violations.

=====================  ==============  ==============  ==============
Figure                 No repair       RVT and LVT     SLVT as well
=====================  ==============  ==============  ==============
core_clk WNS (ps)      -595.9          -227.9          -66.0
core_clk TNS (ps)      -93,930.9       -16,908.5       -224.7
Failing endpoints      882             228             25
fabric_clk WNS (ps)    +450.6          +509.8          +515.3
Hold WNS (ps)          not reported    +6.4            +6.4
Cells                  not reported    53,910          53,636
RVT / LVT / SLVT                       40,254 /        42,438 /
                                       13,656 / 0      5,514 / 5,684
Own cells, area        7,421 um²       7,767 um²       7,602 um²
Own cells, rows used   22%             23%             22.5%
=====================  ==============  ==============  ==============

Every lane and transmit clock has more than 270 ps of slack.

Remaining paths
---------------

Every failing path starts at a slice output and ends in the link training or mark control registers, and the
worst run from slice 7 or slice 0, the two ends of the row::

    -66.0  u_slice_7/dsk_started[2]  -> u_link_train.lane_down_event   14 cells of logic, 7 buffers
    -14.7  u_slice_7/dsk_wcount[16]  -> u_link_train.pop_count[1]       8 cells, 12 buffers
    -12.6  u_slice_7/dsk_wcount[16]  -> u_link_train.pop_word[1]       10 cells, 11 buffers
     -8.2  cache_rd_ready            -> u_read_return.cache_rd_tag[1]  11 cells, 4 buffers
     -7.8  u_slice_7/err_erased[1]   -> u_mark_ctrl.count_corrected[38] 9 cells, 11 buffers

The slice gives ``dsk_started[2]`` to the top 285 ps after its clock edge, and the wire from slice 7 to the
training logic at the spine takes about 160 ps. The constraints assume two gate levels behind a slice flag, but
``link_train`` ANDs the started flags and compares the write counts of all 40 lanes in the same cycle (up to 14
levels). Repair cannot make up the difference. The path needs either a register for each slice's flags and
counts at the top's edge of that slice, ahead of the training logic, or a larger share of the cycle for the
top on these ports. The second is recorded in the record Slice flag budget.

Unchecked
---------

Nothing was routed, so there is no DRC count and no extracted timing. The clocks are ideal.
