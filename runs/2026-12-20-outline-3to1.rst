Outline of 3:1
==============

The first routed top was 500.256 x 220.320 um (2.27:1) against a die of about 3:1, because the slice width of 51.84 um came from a die width of 500 um, and at 58% the slice then had to be 155.52 um high. Nothing outside the block fixes the slice width, since the PHY lanes follow the block's bottom edge, so the width is now derived from the aspect (*Floorplan*, section Slice).

The slice floorplan stage takes each width on the 0.432 um grid, the rows (in eights) that hold the cells with scan grown by 4.5% at 58%, and keeps the width whose die is closest to 3:1. The 4.5% is the growth of the first routed slice from its cells with scan (4,519.0 um²) to its routed cells (4,722.2 um²).

Runs
----

Both runs use the RTL of ``cad7363`` and 8 threads. The slice run is ``make views-slice`` on ``2de5a04``; the top trial is ``make gds-top`` on the same commit.

=============================  ======================  ======================
Figure                         First cut (``fc556f7``)   3:1 (``2de5a04``)
=============================  ======================  ======================
Slice                          51.840 x 155.520 um     63.072 x 131.760 um
Slice utilization, routed      59.9%                   58.4%
Slice setup at SS, hold at FF  +63.6 ps, +6.3 ps       +64.6 ps, +2.0 ps
Top die                        500.256 x 220.320 um    590.112 x 196.560 um
Aspect                         2.27:1                  3.00:1
Die area                       110,216 um²             115,992 um²
Top cells after the ECO        66,227                  72,181
Top SLVT share                 4.8%                    12.7%
Top setup at SS, final         -24.9 ps, 118 ends      -42.3 ps, 3 ends
Top hold at FF, final          +5.0 ps                 +7.1 ps
=============================  ======================  ======================

The limits hold 8,500 um² for the slice (8,310 um² here) and 118,000 um² for the top.

Paths
-----

On the wider die the ``cache_wr_valid`` paths no longer lead. The three failing ends of the trial were:

.. code-block:: text

   Startpoint: scan_tail_lockup_24 (negative level-sensitive latch clocked by core_clk)
   Endpoint: scan_tail_24 (rising edge-triggered flip-flop clocked by core_clk)
    293.34 1132.19   time given to startpoint
     35.46 1167.64 v scan_tail_lockup_24/Q (DLLx2_ASAP7_75t_SL)
     23.88 1191.52 v rebuffer8398/Y (BUFx6f_ASAP7_75t_SL)
     34.65 1226.17 v max_length17781/Y (BUFx12f_ASAP7_75t_L)
     34.71 1260.88 v max_length17783/Y (BUFx6f_ASAP7_75t_SL)
    -42.29   slack (VIOLATED)

   scan_tail_lockup_28 to scan_tail_28                           -25.81
   ahb_hwdata[25] to u_ahb_regs.u_slave.req_wdata[25] (fabric)   -4.87

The lockup latch of a slice chain stands by the slice's ``scan_out`` pin and passes the slice's last bit late in its open phase. The tail flop stood at the scan pins on the left edge, so the latch drove about 570 um of wire from slices 6 and 7 on the wider die (about 450 um before). A slice chain's tail and its tie cell now stand by the latch, and only the port buffer stays by the pins (``1ec30b5``). In functional mode ``scan_out`` then carries the path from the tail across the die, which has the 400 ps output budget of a core output.

Congestion
----------

Global routing of the trial ended with 502 tracks of overflow, at most 6 on one edge, in a spot of 116% beside the read-return macro of slice 2 (x 181 um), and detailed routing finished with no violation.

Not run
-------

The trial was not signed off and its flat timing was not run, since the RTL change for the cache inputs follows.
