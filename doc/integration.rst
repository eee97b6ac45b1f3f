Integration notes
=================

``raim_top`` is a hard block of about 500 x 207 um in ASAP7 that routes on
M1 to M7 and takes its supply on M7. The processor die carries two copies.
Its PHY pins face the PHYs along the bottom edge, the cache side and the
core clock enter on the top edge, and AHB-Lite and scan enter on the left.
This page says what you get with the block and what it expects of the chip
around it. The ports and their protocol are given in *Scampi-RAIM
interface*, and the sizes and places in *Floorplan*.

Views
-----

These are the views that the block is handed over with. The Makefile
builds them from a clean checkout. At present it builds the slice's LEF and
its Liberty at SS, TT and FF from the placed slice (``make views-slice``);
the top's views, the GDS, the netlists with their parasitics and the final
SDC follow once both levels are routed.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - Layout of the top with the eight slices merged in. The kit gives no
       layout of ``fakeregfile_128x64``, so each of the sixteen macros is
       only a reference to that cell, which your assembly must supply.
   * - LEF
     - Abstract with pins, the M7 supply straps and obstructions. The
       keep-out is left open on M1 to M5.
   * - Liberty, SS
     - Timing model at SS (0.63 V, 100 C), functional mode
   * - Liberty, TT and FF
     - The same at the kit's TT and FF corners. Use FF for hold.
   * - Netlist
     - Gate-level Verilog of the top, with the slices as instances of
       ``raim_slice`` and their own netlist
   * - SPEF
     - Parasitics of the top and of ``raim_slice``, for flat timing with
       ``read_spef -path``
   * - SDC, ``func``
     - Clocks, port budgets and crossing bounds of functional mode
   * - SDC, ``shift``
     - ``scan_clk`` and the scan ports of shift mode

The timing models are written without port drivers, because a driver on the
clock port would be counted into every arc. Apply your own driver and load
when you read them.

Pins
----

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Place
   * - ``phy_rx_data[80s+79:80s]``, ``phy_tx_data[80s+79:80s]``,
       ``rx_clk[5s+4:5s]``, ``rx_rst_n[5s+4:5s]``, ``tx_clk[s]``,
       ``tx_rst_n[s]``
     - bottom
     - under slice ``s`` (172 pins a slice)
   * - ``cache_wr_data[64s+63:64s]``, ``cache_rd_data[64s+63:64s]``
     - top
     - above slice ``s``
   * - ``core_clk``, ``core_rst_n``, ``cache_req_*``, the cache handshakes,
       ``cache_rd_tag``, ``cache_rd_last``, ``cache_rd_error``
     - top
     - centre, between slices 3 and 4
   * - ``fabric_clk``, ``fabric_rst_n``, ``ahb_*``, ``scan_clk``,
       ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - left
     - along the edge
   * - ``VDD``, ``VSS``
     - M7
     - straps over the whole block

Lane ``i = 5s + c`` is lane ``s`` of channel ``c``. Connect the PHY of
buffer-chip channel ``c`` so that its lane ``s`` reaches slice ``s``. The
pins of one channel are therefore spread along the whole bottom edge.

Keep-out
--------

A 30 x 20 um area at the centre of the bottom edge (x 235.128 to 265.128 um,
y 0 to 20 um from the lower left corner) is kept for the PHYs' shared
transmit PLL and supply clamp. The block places no cells there and routes no
wire on M1 to M5 over it. It does route on M6 and M7 across it, so the PLL
and clamp must use M5 and below inside the area. Their connections must
enter from the bottom edge.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - What the block expects
   * - ``core_clk``
     - 1.125 GHz
     - From the chip PLL, balanced at chip level with the cache's
       registers. The block's insertion is at most 595 ps, and the timing
       model gives its value. Balance your tree against it, because the
       cache budgets count from the mean arrival at the registers.
   * - ``rx_clk[i]``
     - 1.0 GHz, 300 ppm either way
     - The recovered clock of lane ``i``, asynchronous to every other clock.
       Data changes 100 ps to 450 ps after the clock edge at the block pin.
       Nothing compensates the block's lane tree, so no chip-level balancing
       is wanted.
   * - ``tx_clk[s]``
     - 1.0 GHz
     - From the PHYs' transmit PLL, asynchronous to the core. New data
       reaches the block pin no earlier than 30 ps and no later than 550 ps
       after a clock edge at the ``tx_clk`` pin, which leaves the PHY 450 ps
       of setup and 30 ps of hold.
   * - ``fabric_clk``
     - 500 MHz
     - AHB-Lite clock, asynchronous to the core, balanced at chip level with
       the AHB fabric's registers (1.0 ns budgets from the mean arrival)
   * - ``scan_clk``
     - 100 MHz
     - Shift mode only. Tie it low, or stop it, in functional mode.

Every lane of one run is expected at the same long-term rate, because the
buffer chips transmit from a reference that the processor shares. The block
does not insert or delete clock compensation words, so a lane that runs
lastingly slower than the others falls behind and is declared down.

Resets
------

Every clock domain has its own active-low reset. Each is asserted
asynchronously and released through a synchronizer in its own domain, so
its clock must run when the reset is released. No ordering between the
resets is required.

* ``core_rst_n``: release it only after ``core_clk`` runs. The block then
  trains the link, and ``cache_req_ready`` and ``cache_wr_ready`` stay 0
  until training ends. Reads and writes not finished at the reset are lost.
* ``fabric_rst_n``: affects only the AHB slave. While ``core_rst_n`` is
  asserted, every AHB transfer gets an ERROR response.
* ``rx_rst_n[i]``: drive it from the PHY's loss of lock on lane ``i``. The
  lane is taken down and its channel is marked, and with ``auto_retrain``
  set the channel retrains once the reset ends.
* ``tx_rst_n[s]``: drive it from the transmit PLL or the PHY transmit logic
  of slice ``s``. The transmit FIFOs send 0x0000 while it is asserted, and
  the block retrains the downstream direction and resends what was cut
  after it is released. ``core_clk`` must run when it is released.

Scan
----

The block has 36 scan chains. Chains ``4s`` to ``4s+3`` run through slice
``s`` and chains 32 to 35 through the top's own logic. To shift, set
``test_mode`` to 1, which puts every register on ``scan_clk`` through the
clock muxes, and ``scan_en`` to 1. ``test_mode`` is static and must be 0 in
functional mode. Lockup latches stand wherever a chain passes from one clock
tree to another, and every chain ends on a flop of the core clock tree.
Reset synchronizers have asynchronous resets and are not in the chains.
Only shift is a timed mode of the block.

Power
-----

Connect ``VDD`` and ``VSS`` where your M8 straps cross the block's M7
straps. The M7 straps run over the whole block, 0.544 um wide, one VDD and
one VSS every 8.64 um. The block's IR analysis feeds every M7 strap every
21.6 um along it, so your M8 straps must cross at that pitch or finer, and
must hold the nominal supply at those points. The static drop inside the
block is held to 3% a rail, 1% in the slices and 2% in the top.

The sixteen macros are taken at about 6 mW each for the grid, about 99 mW in
all at the worst. The total power of the block comes from the top-level
sign-off power run with the activity of the sustained workload.

Estimates
---------

The kit models ``fakeregfile_128x64`` at its typical corner only
(``tt_1.0_25.0``). The block's timing at SS and FF uses that typical view
with a 10% derate each way on the macro, and its power uses the typical
view plus 3 mW a macro. Every timing figure on a path through a macro, the
macro power and the IR drop are therefore estimates. Replace the macro's
views with those of the real register file at every corner before you rely
on them.
