Top to GDS
==========

The top was carried from placement to GDS by its new clock tree, routing, timing ECO and finishing stages
(``make gds-top``), on the slice views written from the routed slice. Each run below changed one thing that
the run before it showed. The runs before commit ``55a79ae`` used the stage scripts as they stood then, and that
commit holds them with the changes that these runs led to. The final figures come from the stage scripts of
commit ``d1731b5`` and the RTL of commit ``cad7363``, with the output buffers of ``fc556f7``. A run from synthesis to GDS takes about 25 minutes on 8
threads.

Timing is read as in the slice record: setup at SS and hold at FF in the functional mode, hold at both corners
in scan shift, with propagated clocks, 5% derates and the constraints' uncertainty. The slices are timed by
their Liberty views, so paths inside a slice are not in these figures (flat timing is below).

Clock trees
-----------

The first tree was built in RVT buffers. It reached the top's registers at up to 582 ps at SS and the slice
pins from 275 ps, and with the 280 ps inside a slice that left nothing of the 595 ps insertion limit. The
clock path ran through ten buffer stages of 45 to 95 ps each. Both levels now build their trees in SLVT
buffers (``BUFx4`` to ``BUFx16f``), about 180 cells in the slice and 1,100 in the top, a small part of the
SLVT share.

The tree builder spends skew on data paths unless it is bounded. With a 40 ps bound, as in the slice, the
top's registers stood 35 to 50 ps ahead of the slices' registers, and the worst routed paths ran from a slice's
``dsk_started`` output into ``link_train`` (-40.1 ps). A bound of 20 ps at the top moved the top's registers
onto the slices'. In scan shift, ``scan_clk`` reached the fabric registers ahead of the core registers, and
the tree stage now puts buffers ahead of the fabric clock mux's scan input until the two are within 30 ps
(three buffers).

================================  ==============  ==============
Figure (SS, rising edge)          RVT trees       SLVT, bound 20
================================  ==============  ==============
Top registers (ps)                up to 582       up to 451
Slice clock pins (ps)             275 to 297      218 to 231
Core skew, flat, all partitions   not measured    79.0 ps
Core insertion, flat              not measured    366.9 to 445.9
================================  ==============  ==============

The flat figures come from ``make check-clocks`` on the final layout: core 366.9 to 445.9 ps with 79.0 ps of
skew over 44,865 sinks, lane trees at most 197.2 ps with 21.4 ps of skew and transmit trees at most 160.6 ps
with 19.9 ps. All are within
the specification's limits (595 and 100 ps, 350 and 80 ps).

Congestion
----------

The first global route stopped with ``GRT-0232``. After 30 extra passes 7,533 tracks were still over, on
1.8% of the die, and the tightest spot asked for 142% of what detailed routing fills::

    [INFO GRT-9011] Tightest area (212.0, 189.2) (214.3, 191.5) um: 142% of what detailed routing can fill; 1.8% of the die is above 100%.

The overflow lay over slices 2 and 3 in the band, most of it over slice 3's write-buffer macro, left of the
centre where ``link_train``, ``mark_ctrl`` and ``cmd_framing`` sit. Over the slices the top can route on M7
alone, which runs vertically, so every wire along the die stays in the band, and over a macro only M6 runs
horizontally. Routability-driven placement changed nothing, since the placer already makes room for wires.
Two placements were judged by the router's forecast at placement (``check_routability``):

============================  ===================  ===================
Band above the macros         7.44 um              20.40 um
============================  ===================  ===================
Die                           500.3 x 207.4 um     500.3 x 220.3 um
Tightest spot                 139%                 113%
Tracks over 115%              1,949                8
============================  ===================  ===================

The band now keeps 20.40 um of rows above the macro column. Global routing of the final layout then ends with
247 tracks over the adjusted capacity, all on edges that still have free tracks, and detailed routing with no
violation. The die grows by 6%, to 2.27:1.

The first detailed route left two violations, an end-of-line keep-out of the M2 supply rail at both top
corners of the keep-out, whose blockage ended 11 nm from the rail. The blockage now ends half a row above the
keep-out's 20 um edge (20.115 um), and the router leaves none.

Setup after routing
-------------------

=========================================  ===========  ==========  ==========  ===========
Run                                        Setup (ps)   TNS (ps)    Failing     Hold (ps)
=========================================  ===========  ==========  ==========  ===========
Skew bound 40, routed                      -40.1        -368.9      36          +9.9
Same, after the timing ECO                 -45.0        -2,125.7    81          +9.4
Skew bound 20, final                       -61.4        -2,250.8    179         -2.6
Hold left to the ECO, routed               -8.4         -30.7       8           -35.9
Hold left to the ECO, after the ECO        -93.6        -13,500.2   400         +5.6
Hold margin 0 before routing, final        -7.7         -34.7       10          -9.9
Shift hold repaired in its own scene       -50.1        -5,756.4    287         +7.3
Functional outputs free in shift, final    -7.7         -7.7        1           +7.4
Output ports buffered, final               -31.7        -1,909.5    149         +5.0
=========================================  ===========  ==========  ==========  ===========

The timing ECO (``flow/top/eco.tcl``) repairs on extracted wires, reroutes what it changed and extracts again.
On this layout its rounds were all undone, because the congested band left no way to reroute the late nets.

With the tree balanced, the worst paths of the final layout are the ``cache_wr_valid`` input into the write
buffer (-61.4 ps) and the AHB request fields into the core domain, which miss their 500 ps bound by up to
49.7 ps. Both carry six to ten hold buffers that the tree and global-route stages placed on estimated wires,
and once routed these paths keep 75 to 171 ps of hold slack at every corner and mode::

    u_ahb_regs.u_slave.req_wdata[29] -> u_ahb_regs.wdata_q[29]   ten hold buffers, 533.2 ps against 483.4 ps
    hold slack of the same end: func FF 171.0 ps, shift FF 132.3 ps

Leaving all hold repair to the routed layout removed these pads (routed setup -8.4 ps), but the hold buffers
that the ECO then placed cost more (-93.6 ps on lockup-latch and slice-output paths). Padding before routing
with no margin, and leaving the rest to the ECO, gave -7.7 ps. That layout missed scan-shift hold at FF by up to
9.9 ps on 155 slice inputs, although the ECO, with both modes and corners loaded, read that scene as met. A
second ECO session with the shift mode at FF alone repairs it, but its pads on the ``phy_tx_data`` outputs
cost up to 50.1 ps of functional setup: the shift constraints held every output to a 0 ps minimum delay
against the mean scan clock arrival, which the slices' short transmit trees launch well ahead of. Only
``scan_out`` is strobed while the chains shift, so the other outputs now carry a 1 ns minimum delay there.

That layout missed setup by 7.7 ps on one end, from slice 0's deskew flags into ``link_train.lane_down_event``.
Sign-off then found 64 ``phy_tx_data`` outputs driven straight by a slice pin with no buffer, and the tree stage
now buffers the output ports as well as the inputs. The placement that follows differs, and the final layout
misses setup by 31.7 ps on 149 ends (sign-off reads 24.9 ps on 118), all on the ``cache_wr_valid`` input into
the write buffer's beat registers: a 400 ps input budget leaves 489 ps for a port buffer and a fan-out to 512
enables. Hold is +5.0 ps in both modes. The layout holds 66,227 cells (4.8% SLVT).

Flat timing
-----------

``make check-flat-timing`` times the top's final netlist with all eight slices' netlists and parasitics. In the
functional mode setup is -61.5 ps over 625 ends and hold is +0.8 ps. The misses are the ``cache_wr_valid``
input, whose budget counts from the mean clock arrival over the top's and the slices' registers together and
so starts later than in the top's own timing. In scan shift, hold misses by up to 223.2 ps at FF on 1,328 ends, from the slices' decoder registers into the read-return macros' data pins: in
shift mode the macros' clock gates are open on ``scan_clk``, which the slice views, written in the functional
mode, do not show to the top. The figures of the layout with the skew bound of 20 ps alone were -93.9 ps and
-243.9 ps.

Not run
-------

Sign-off on the top ran once on this layout (see the README). The top's IR drop, power and DRC figures are in
that run's report. No hold-pad removal was tried as an ECO.
