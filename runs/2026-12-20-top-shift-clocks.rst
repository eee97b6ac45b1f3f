Top shift clocks
================

The first routed top with the cache input buffers (``ac7b3ad``, ``make gds-top`` on 8 threads) was also the first whose shift-mode ECO and final timing read the slice's shift views. Its functional setup after the all-scene ECO was met (0.0 ps at SS, hold +5.5 ps at FF), but the final layout missed functional setup by 1,102.1 ps on 939 ends.

Cause
-----

The shift ECO found 1,291 hold misses at FF, the worst at -178.1 ps:

.. code-block:: text

   Startpoint: u_slice_0 (rising edge-triggered flip-flop clocked by scan_clk)
   Endpoint: u_link_train.wcount_prev[1][0]$_DFF_P_
     1.12  232.65 ^ u_slice_0/scan_clk (raim_slice)
   186.44  419.10 v u_slice_0/dsk_wcount[6] (raim_slice)
           481.84   data arrival time
    15.80  419.47 ^ u_core_clock_mux.u_select/Y (AO22x2_ASAP7_75t_L)
     1.42  650.86 ^ u_link_train.wcount_prev[1][0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
  -154.65   slack (VIOLATED)

In shift mode every slice runs on its ``scan_clk`` pin, which the scan_clk port reached at 233 ps, while the top's registers take scan_clk through the core clock mux and the core tree, at 651 ps. With the functional views, which earlier runs used in shift mode too, the slice's outputs were timed from its ``core_clk`` pin, so the mismatch did not show at the top. The flat run of the first routed top saw it as 223.2 ps of shift hold into the read-return macros. The ECO padded the 1,291 paths with 7,489 hold buffers, and since these paths are functional too, functional setup fell by more than a cycle.

Fix
---

Each slice's ``scan_clk`` pin now takes the top's core clock, which carries scan_clk in test mode (``00b8e8e``). The tree builder sees these pins as plain sinks, since the functional views give them no insertion, so they are taken off the net while the trees are built and then join their slice's ``core_clk`` net. The slice places ``scan_clk`` beside ``core_clk``. Inside a slice the shift clock then enters at the same point as the functional core clock.

=================================  =====================  =====================
Figure                             ``ac7b3ad``            ``383b94c``
=================================  =====================  =====================
Shift hold at FF before the ECO    -178.1 ps, 1,291 ends  +4.8 ps
Hold buffers of the shift ECO      7,489                  396
Functional setup at SS, final      -1,102.1 ps            0.0 ps
Shift hold at FF, final            +6.6 ps                +7.2 ps
Top cells, final                   90,869                 74,019
=================================  =====================  =====================

The first run with the pins joined (``00b8e8e``, with the RTL driving each slice's ``scan_clk`` from the core
clock) still found -98.6 ps of shift hold at FF on 2,258 ends. The pins had been joined right after the tree
was built, and ended on other leaves of the tree, 78 ps after the top's registers, where the core clock pins
stood 92 ps ahead of them. They are now joined when the tree stage ends, and the stage stops if a pin is on
another net (``dc4e8f0``). With the RTL, the slice's functional bench runs toggled its ``scan_clk`` at the core
period, which the slice's sign-off refused (*Slice sign-off on the 3:1 outline*), so the RTL drives the pins
from the port again and only the layout moves them (``5bdbe0e``).

Taking the pins off the port's net left the buffers that placement had put on it for those pins alone. The
flat check stopped on their outputs, which had no wires. Removed at the tree stage (``9da6670``), they changed
the later repairs enough that the routed ECO ended at -111.9 ps on 88 ends, from ``cache_rd_ready`` into the
read pointer copies of the read-return buffer, whose paths carried hold pads from the tree stage. The ECO's
rounds were each undone. The finish stage now removes them instead, once timing is closed, and routes the nets
that fed them again: 21 buffers and 5 nets on ``f44ee8e``, whose layout is otherwise that of ``383b94c``
(setup 0.0 ps at SS, hold +5.7 ps at FF, shift hold +7.2 ps at FF, 73,998 cells).

The run of ``ac7b3ad`` also missed setup at global routing by 41.1 ps on 971 cache write-data inputs, whose paths into the input buffer's second entry carried seven hold buffers placed at the clock tree stage. The all-scene ECO met them (0.0 ps).
