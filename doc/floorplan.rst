Floorplan
=========

Scampi-RAIM is laid out in two levels. Eight ``raim_slice`` partitions stand in a row along the bottom edge of ``raim_top``, each under the PHY lanes that it serves, and the top band above them holds the sixteen ``fakeregfile_128x64`` macros and the top's own logic. A keep-out at the centre of the bottom edge splits the row four and four. This page derives every size and place that the floorplan, power grid and placement scripts use, so that you can redo them when the cell count changes.

Grids
-----

Every x position of a slice, macro pair and channel is a multiple of 0.432 um, the least common step of the M3 track pitch (0.036 um), the M5 track pitch (0.048 um) and the placement site (0.054 um). Slice pins on M3 and M5 then fall on the top's tracks wherever a slice stands. Every y position is a multiple of 2.16 um, which holds whole pairs of rows (0.27 um each) and meets the M4 track pitch (0.048 um) on which the macro pins lie.

Slice
-----

Nothing outside the block fixes the slice width, because the PHY lanes follow the block's bottom edge wherever the slices put them. The width is therefore chosen so that the whole die comes out at about 3:1, and the height so that the routed slice is at 58% utilization.

The floorplan stage sums the area of the synthesized cells and adds the growth of the scan swap (each flop becomes an SDFH of the same drive, 0.073 um² more for a DFFHQNx1). Between the scan swap and the routed slice the cells grow again by the clock trees, hold buffers and timing repair. The first routed slice grew from 4,519.0 um² to 4,722.2 um² (4.5%), so the core is sized for 1.045 times the area with scan at 58%.

For each width that is a multiple of 0.432 um, the stage takes the rows, in whole multiples of eight, that give 58% within half a point, and it keeps the width whose die is closest to 3:1. The top adds 85.536 um to the eight slice widths (margins, channels and keep-out) and 64.8 um to the slice height (the 4.32 um strip and the 60.48 um band), as derived under Top.

=============================  ===================  =============================================
Figure                         Value                Derivation
=============================  ===================  =============================================
Slice cells after synthesis    26,643               4,032.0 um², RTL of ``cad7363``
Cells with scan                4,519.0 um²          the scan swap of 6,710 registers
Cells once routed              4,722.4 um²          x 1.045
Core                           62.64 x 129.60 um    480 rows, 8,118 um² at 58.2%
Slice                          63.072 x 131.76 um   core plus 0.216 um at the sides and 1.08 um above and below
Die                            about 3.00:1         (85.536 + 8 x 63.072) / (64.8 + 131.76)
=============================  ===================  =============================================

The routed slice (``make gds-slice`` at ``c851c37``) holds 4,753.1 um² of cells, 58.5% of its core. The first cut of the slice was 51.84 um wide, taken from a die width of 500 um, and 155.52 um high, which made the die 2.27:1.

The floorplan stage prints the size that it derived and the utilization that it expects. The slice core stops 1.08 um short of the top and bottom edges, so the M5 straps end before the pins on those edges. Taps stand at most 25 um apart in every row.

Slice pins
----------

Inside the slice the lane receivers and transmit FIFOs sit along the bottom edge by their pins, and the core-side logic sits above them with its pins on the top edge. Pins lie on M3 and M5 at two tracks or more apart.

==================================================  ======  ==================================
Pins                                                Edge    Place (um from the left edge)
==================================================  ======  ==================================
Lane c's ``phy_rx_data``, ``phy_tx_data``,          bottom  12.614 c to 12.614 (c + 1), a fifth each
``rx_clk[c]``, ``rx_rst_n[c]``
``tx_clk``, ``tx_rst_n``                            bottom  25.229 to 37.843, the middle fifth
``dsk_*``, ``err_*``                                top     0 to 12
``rd_*``                                            top     4 to 31.536, under the read-return macro
``core_clk``, ``scan_clk``, ``core_rst_n``          top     29.536 to 33.536
``wr_*``                                            top     31.536 to 59.072, under the write-buffer macro
``mark_*``, ``cfg_*``, other ``scan_*``             top     51.072 to 63.072
``VDD``, ``VSS``                                    M6      the M6 straps
==================================================  ======  ==================================

Top
---

The die width is the sum of the slice row: 2 x 4.32 + 8 x 63.072 + 6 x 6.048 + 2 x 5.304 + 30 = 590.112 um. The die height is a 4.32 um strip of port buffers under the slices, the slice height and the top band.

The band holds the 33.6 um macros with 10.80 um of rows below them for the registers at the slice pins and the repeaters of the status wires along the die, and 16.08 um above them for the cache-side registers and the other wires along the die, so it is at least 60.48 um high. With 6.48 um below the macros, the far slices' status wires climbed over the macros on M7 and came back down to each repeater, which took three times the best buffered wire delay from slice 0 to link training. Over the slices the top routes on M7 alone, which runs vertically, and over a macro only M6 runs horizontally, so every wire along the die stays in the band. With 7.44 um above the macros, global routing of the first cut stopped with 7,533 tracks over capacity next to slice 3's write-buffer macro (runs record *Top to GDS*). The band must also hold the top's own cells. The floorplan stage takes their area with the scan swap, adds 15% for the repair still to come, divides by a band utilization of 50% and adds the 16 macros with their 1.08 um halos (6,019 um²). Over the 587.952 um of row width this gives the band height that the cells need, and the band is the larger of the two, in whole 2.16 um steps.

=============================  ===========  ============================================
Figure                         Value        Derivation
=============================  ===========  ============================================
Top cells after synthesis      44,689       RTL of ``383b94c``, with slices and macros
Top cells with scan            7,101.9 um²  10,297 registers, the flops swapped
Band the cells need            38.02 um     (7,101.9 x 1.15 / 0.5 + 6,019) / 587.952
Band                           60.48 um     the macro column binds
Band rows outside the halos    29,540 um²   24.0% used before repair
=============================  ===========  ============================================

The die is therefore 590.112 x 196.56 um, 3.00:1 (115,992 um², against a limit of 118,000 um²). The cells would need a band higher than the macro column only at about 12,800 um² of the top's cells with scan.

======================  ==================================  ===========================================
Item                    Place                               Derivation
======================  ==================================  ===========================================
Slice s, s < 4          x = 4.32 + 69.12 s, y = 4.32        slice width plus one 6.048 um channel
Slice s, s >= 4         x = 315.36 + 69.12 (s - 4)          mirrors slices 0 to 3 about the die centre
Keep-out                x 280.056 to 310.056, y 0 to 20     30 x 20 um at the centre of the bottom edge
Read-return macro s     slice x + 16.416, orientation MY    pins on its right edge
Write-buffer macro s    slice x + 37.296, orientation R0    pins on its left edge
Macro row               y = slice top + 10.80               on the M4 pin tracks
======================  ==================================  ===========================================

The two macros over a slice are centred over it on the 0.432 um grid and face each other across a logic channel of 13.52 um, which holds the registers and hold buffers on their 208 pins each. Between neighbouring pairs there are 38.88 um of rows for the top's logic, and the spine above the keep-out, between slices 3 and 4, is 40.608 um wide. The keep-out has no rows, a placement blockage, and routing blockages on M1 to M5, so only M6 and M7 cross it. The blockages end half a row above the keep-out's 20 um edge, at 20.115 um, because an edge at 20 um stood 11 nm from the end of the M2 supply rail below it and broke the rail's end-of-line keep-out.

The floorplan stage pairs each macro with its slice by its data pins. A macro whose write data comes from slice
s within four cells is read-return macro s. One whose read data reaches slice s within eight cells is
write-buffer macro s, because that data passes the slot register and the slot multiplexer on its way.

Top pins
--------

=====================================================================  ======  ====================================
Pins                                                                   Edge    Place
=====================================================================  ======  ====================================
``phy_rx_data[80s+79:80s]``, ``phy_tx_data[80s+79:80s]``,              bottom  under slice s
``rx_clk[5s+4:5s]``, ``rx_rst_n[5s+4:5s]``,
``tx_clk[s]``, ``tx_rst_n[s]``
``cache_wr_data[64s+63:64s]``, ``cache_rd_data[64s+63:64s]``           top     above slice s
``core_clk``, ``core_rst_n``, ``cache_req_*``                          top     between slices 3 and 4
and the cache handshakes
``scan_*``                                                             left    1.08 to 21.6 um above the band's foot
``ahb_*``, ``fabric_clk``, ``fabric_rst_n``, ``test_mode``             left    anywhere on the edge
=====================================================================  ======  ====================================

Power grid
----------

================  ====================  ===========  ========  =========================
Level             Layer                 Width (um)   Pitch     Purpose
================  ====================  ===========  ========  =========================
slice             M1, M2                0.018        0.54      rails on the rows
slice             M5                    0.12         4.32      vertical straps
slice             M6                    0.288        4.32      horizontal straps and pins
top               M1, M2, M5, M6        as slice     as slice  rails and straps of the band
top               M5 over macros        0.12         2.16      crosses the macros' M4 stripes
top               M6 over macros        0.288        4.32      joins the M5 straps to M7
top               M7                    0.544        8.64      over the whole die, supply pins
================  ====================  ===========  ========  =========================

Each pitch holds one VDD and one VSS strap. The top's M7 straps cross every slice M6 strap and join it by vias at each crossing, and they join the band's M6 straps the same way. The cuts between M6 and M7 are spaced 0.34 by 0.08 um, because the generator's default spacing breaks the deck's V6 rule.

The block is fed where the chip's M8 straps cross the top's M7 straps. The feed points lie on every M7 strap (8.64 um apart in x) at a pitch of 21.6 um in y, and the IR configuration uses the same points. At about 5 uA/um² of supply current, a 0.544 um M7 strap fed every 21.6 um drops under 0.01 mV, and an M2 rail between straps 4.32 um apart drops under 0.001 mV, so the drop is set by the vias and the macro grid and is judged by the sign-off IR check, against 1% inside a slice and 2% in the top.

Routing layers
--------------

The slice routes signals on M2 to M6 and clocks on M4 to M6. The top routes signals on M2 to M7 and crosses the slices on M7 alone, because each slice abstract blocks M1 to M6 over its whole area.

Scan
----

After the floorplan every plain rising-edge flop is swapped for the SDFH of the same drive and threshold, under the same name, with its SE pin on ``scan_en``. SDFH has only QN, like DFFHQN, so the function is unchanged, and each chain inverts at every flop. Flops with an asynchronous reset have no scan twin and stay out of the chains.

After a first global placement the chains are stitched by place. The flops of each clock tree are ordered in bands 5.4 um high, alternating direction, and the trees are taken in order of their mean x. The flops outside the core clock tree and those on it are each cut into four even parts, and chain k takes part k of each, so that every chain ends on a core clock flop. Each synchronizer second stage follows its first stage directly, so that no chain ends on a first stage. A DLLx1 lockup latch, clocked by the tree of the flop before it, stands wherever a chain passes from one clock tree to another. Each ``scan_out`` is driven by a buffer behind the last flop. Placement then builds the buffer tree of ``scan_en``.

At the top every chain, its own four and the 32 that run through the slices, ends on a tail flop (``scan_tail_N``, SDFHx1) on the core clock tree. Its functional input is tied low, so in functional mode ``scan_out`` carries only the path from the tail. The port buffers stand in a 12.96 um wide region at the left edge of the core, beside the scan pins, and so do the tails of the top's own chains. The slice's chain ends on the slice's own core clock tree, which clocks later than the top's, so a lockup latch (``scan_tail_lockup_N``) clocked by the slice's ``core_clk`` pin stands by the slice's ``scan_out`` pin, and the tail and its tie cell stand beside the latch. The latch passes the slice's last bit late in its open phase, and with the tail at the pins it drove up to 570 um of wire on this die and missed setup (runs record *Outline of 3:1*). No chain ends on a synchronizer.

In shift mode every register of a slice runs on the slice's ``scan_clk`` pin. The top drives that pin through a test-mode gate of its core clock, which carries scan_clk in test mode, and the tree stage hangs the gate on the same leaf net as the slice's ``core_clk`` pin, so that a slice shifts on the same clock arrivals as it runs. In functional mode the gate holds the pin low. Fed from the scan_clk port, the slices shifted 230 ps ahead of the top's registers (runs record *Top shift clocks*).

===========  =============================  ==============================
Level        Chains                         Ports
===========  =============================  ==============================
slice        4                              ``scan_in[3:0]``, ``scan_out[3:0]``
top          4 of its own, and 32 through   ``scan_in[35:32]``, ``scan_out[35:32]`` for its own,
             the slices, each on a tail     ``scan_in[4s+3:4s]``, ``scan_out[4s+3:4s]`` through slice s
===========  =============================  ==============================

Checks
------

The placement stage stops on a constraint that matches nothing, an unconstrained endpoint, a macro that is unplaced, off the manufacturing grid, outside the core or overlapping another, and a supply pin or grid shape that is not connected. ``scripts/check_floorplan.tcl`` holds the placed design to this page: the slice utilization (55 to 65%), the pin edges, the channels of at most 10 um, the keep-out and its blockages, the macro orientations, every chain from its ``scan_in`` to its ``scan_out`` with its lockup latches and ends (through the slices at the top, 36 chains there), the ``scan_en`` buffer tree (at most 64 loads a net), and the routing and supply layers against the limits of the level. ``scripts/check_cells.py`` (``make check-utilization``) holds the routed slice to 57 to 59% and the die to 2.8 to 3.2:1, besides the channels and the keep-out.
