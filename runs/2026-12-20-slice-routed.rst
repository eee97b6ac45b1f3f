Slice to GDS
============

The slice was carried from placement to GDS by the new clock tree, routing and finishing stages (``make
route-slice`` and ``make gds-slice``), on commit ``e025606`` with the stage scripts of this record. The whole
flow from synthesis takes about two minutes on 8 threads, and two runs gave identical figures. Detailed routing
takes 7 s and has no violations left from its sixth iteration on, so no route was stopped.

Timing uses the project constraints with propagated clocks, the 5% derates and the constraints' uncertainty.
Setup is read at SS and hold at FF in the functional mode, and hold at both corners in scan shift. Up to global
routing the wires are estimated, and from routing on they are extracted with the kit's rules. The clock tree
and routing stages load both modes at both corners in one session, because the repairs need them all. The final
figures come from one session for each mode and corner, as sign-off reads them.

============================  ==========  ==========  ==========  ==========  ==========
Figure                        Placed      Clock tree  Global      Routed      Final
                                                      route
============================  ==========  ==========  ==========  ==========  ==========
Setup WNS, func SS (ps)       +60.0       +39.7       +33.9       +48.2       +48.0
Setup TNS, func SS (ps)       0           0           0           0           0
Hold WNS, func FF (ps)        not read    +10.0       +7.0        +7.4        +7.4
Hold WNS, shift SS (ps)       not read    +32.7       +33.3       +32.5       +32.5
Hold WNS, shift FF (ps)       not read    +10.2       +6.4        +7.4        +7.4
Routing overflow (tracks)                             0           0
Router violations                                                 0           0
Antenna nets                                          0           0           0
Cells                         27,852      29,010      29,010      29,010      29,010
Cell area (um²)               4,636       4,769       4,769       4,769       4,769
Utilization                   58.8%       60.5%       60.5%       60.5%       60.5%
============================  ==========  ==========  ==========  ==========  ==========

Cells and utilization leave out taps and fill. The worst setup path is a flag output of ``core_clk``
(650 ps outside), and the worst functional hold path is a ``wr_`` input into the encoder's input register,
with 20 ps minimum input delay. Every lane and transmit clock has over 115 ps of setup slack and 13 ps of hold
slack. The kit has no antenna rules, so the antenna counts are trivially zero.

Clock trees
-----------

The trees are built with the tree builder's defaults and clock wires timed on M5, with 252 clock buffers. A
skew bound of 25 ps gave the same trees, so none is set. The tree builder reports 1 to 7 ps of skew of its own. The table gives the extracted arrival at the registers without derates,
rising edge, and the worst skew of either edge, lockup latches included.

===========  ==================  ============  ==================  ============
Clock        Insertion, SS (ps)  Skew, SS      Insertion, FF (ps)  Skew, FF
===========  ==================  ============  ==================  ============
core_clk     265 to 292          33.2          150 to 166          20.1
rx_clk_0     153 to 178          31.1          84 to 99            18.2
rx_clk_1     138 to 158          23.5          76 to 89            14.8
rx_clk_2     143 to 160          21.2          78 to 87            12.1
rx_clk_3     140 to 160          24.2          76 to 88            15.1
rx_clk_4     139 to 155          19.2          76 to 85            11.8
tx_clk       96 to 115           23.3          51 to 62            13.5
scan_clk     312 to 361          53.6          171 to 205          40.4
===========  ==================  ============  ==================  ============

The lane trees stay under the 200 ps planned at SS, so the receive inputs need less hold padding than the
plan allowed for. Hold repair added 235 buffers on the 80 ``phy_rx_data`` inputs (up to three an input,
behind the port buffer), and the worst ``phy_rx_data`` hold slack at FF is then +48.0 ps. This answers the
check of design review item DR-13.

The core tree is 265 to 292 ps at SS, 15 to 42 ps over the 250 ps planned inside the slice. About 35 ps of it
is the buffer on the ``core_clk`` pin (below): the same tree without that buffer is 237 to 258 ps. Larger
sink clusters and a ``BUFx24`` root both made the tree longer (331 and 343 ps). With 300 ps planned to each
slice pin, the core clock's rising edge would reach the slice registers at most 592 ps after the top's
port, 3 ps inside its 595 ps insertion limit. The top's tree is not built yet.

Scan shift
----------

The first run built the trees with the functional constraints alone. Sign-off then failed hold in shift mode at
every corner, by up to 192 ps at SS on 233 ends, such as this crossing::

    fail hold/shift/SS: -0.19246 ns, g_tx[3].u_tx_fifo.u_write_gray.gray_q[2]$_DFF_P_/QN to
         g_tx[3].u_tx_fifo.u_write_gray_sync.g_bit[2].u_sync.stage1$_DFF_P_/D; 233 of 13302 endpoints miss

In shift mode ``scan_clk`` reaches each clock mux over the wire that placement had buffered for load, so the
transmit muxes got it 400 ps after the core mux. The stages now load the shift constraints as a second mode
with scenes of their own. The tree builder then gives ``scan_clk`` a tree to the seven clock muxes that
allows for the trees behind them, and hold repair covers both modes.

Port buffers
------------

Sign-off also failed ``port_buffers`` for 18 inputs that met logic with no buffer between, ``core_clk``
among them. The clock tree stage now runs ``buffer_ports -inputs`` (404 buffers) and puts a buffer on
``core_clk`` by hand, since ``buffer_ports`` leaves clock inputs out. That belongs in placement, where it
would also be timed by the placement repairs.

Global route layer adjustments
------------------------------

Five sets of capacity reductions were judged at global route on the first clock tree database (functional mode
only, without port buffers). Each run takes 8 s. The kept set gave no overflow, shares the least crowded spot
among the sets without overflow, and gave the best setup slack. On the final database it again gave no
overflow, with the most crowded spot at 109% and 238,907 um of wire.

=====================  ==========  =====================  =============  ================
M2 / M3 / M4 to M6     Overflow    Most crowded spot      Wire (um)      core_clk WNS
=====================  ==========  =====================  =============  ================
0.5 / 0.3 / 0.25       1           109%, 0.5% over 100%   241,627        +20.0
0.25 / 0.25 / 0.25     0           112%, 0.6% over 100%   241,199        +20.3
**0.4 / 0.25 / 0.2**   **0**       **110%, 0.7%**         **241,236**    **+21.0**
0.5 / 0.3 / 0.15       0           110%, 0.7% over 100%   241,470        +19.3
0.3 / 0.2 / 0.2        0           112%, 0.7% over 100%   241,198        +20.0
=====================  ==========  =====================  =============  ================

Hold margin
-----------

Hold is repaired with a 10 ps margin, for the 4 to 6 ps by which hold inside a block reads worse in flat timing
with the top. On the first, functional-only flow a margin of 15 ps was tried through to the final layout. It
added 498 hold buffers (1,201 in all) and 32 um² of cells, and left the worst hold at FF at +7.9 ps against
+7.6 ps, because the binding ends are the ``wr_`` inputs, whose slack moves with the extracted wires. The
10 ps margin was kept.

===================  ==========  ==========
Figure               10 ps       15 ps
===================  ==========  ==========
Hold buffers         703         1,201
Cell area (um²)      4,781       4,813
Hold WNS, FF (ps)    +7.6        +7.9
Setup WNS, SS (ps)   +38.0       +37.5
===================  ==========  ==========

GDS merge
---------

The first merge read the DEF with only the technology LEF, so the reader knew no cell's size and put every
flipped cell off its place. Sign-off's layout versus database check found 150,708 cells not at their place.
The merge now reads the cell LEFs for the sizes and takes the layouts from the kit's GDS. A comparison of
3,000 sampled instances against the DEF found none off its place, against 1,606 before.

Sign-off
--------

Sign-off was run on the final layout with the layout, decks and timing checks (placement, grid, routing,
antenna, drc, lvs, parasitics, slack, clocks, electrical, sdc and constrained). All of them passed, antenna as
not applicable. Its hold figures read 1 to 2 ps below the flow's own. Its setup at SS reads 18 ps better,
because it times the flow's worst path, the flag output ``dsk_lane_reset[0]``, at +107.1 ps against the flow's
+48.0 ps. The cause of that difference was not traced. Its worst setup path runs inside the decoder.

=========================  ========  ========  ========
Sign-off figure            SS        TT        FF
=========================  ========  ========  ========
Setup, func (ps)           +66.4     +120.2    +144.6
Hold, func (ps)            +5.6      +6.1      +6.8
Setup, shift (ps)          +369.5    +413.5    +436.1
Hold, shift (ps)           +32.4     +18.5     +5.3
=========================  ========  ========  ========

It gave 22.4 ps of clock skew, 12.1 ps of port skew, a clock slew of 26.9 ps, 0 router violations and 0 DRC
markers beyond the 16,096 that stock blocks also show, on 181,336 um of wire and 288,372 vias.

Unchecked
---------

The function, logic and project checks were not run on this layout. The slice views for the top are still
written from the placed database (``views-slice``), and the top has not been timed against the routed slice.
Hold at the top will read a few picoseconds worse than the +5.3 ps here, and is to be checked in flat timing.
