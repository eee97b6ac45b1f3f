Integration notes
=================

``raim_top`` is a hard block in ASAP7 that routes on M1 to M7 and takes its
supply on M7. The processor die carries two copies. Its PHY pins face the
PHYs along the bottom edge, the cache side and the core clock enter on the
top edge, and AHB-Lite and scan enter on the left. This page says what you
get with the block and what it expects of the chip around it. The ports and
their protocol are given in *Scampi-RAIM interface*, the sizes and places in
*Floorplan*, and the constraints in *Timing constraints*.

Figures that depend on the layout come from the layouts of commit ``bdb2fa4``
(the slice's is unchanged since ``f44ee8e``), which ``make signoff`` in a
clean checkout of ``602ded0`` rebuilt with the same DEF, and from ``make
views`` and ``make check-views`` on them. The sign-off of these layouts is given in the
*Release notes*. The layouts that the current RTL gives differ and are not signed off at the top; the
README's table gives their figures and its open items what they miss. The block is
590.112 x 196.56 um (the SIZE line of ``raim_top.lef``).

Views
-----

``make views`` writes every view into ``build/views/raim_slice`` and
``build/views/raim_top`` from the routed and extracted databases
(``final.odb`` of each level), each view in a session of its own with one
corner loaded, and lists their checksums in ``build/views/SHA256SUMS``.
Corners are the kit's SS (0.63 V, 100 C), TT and FF. Modes are ``func`` and
``shift``.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - What it holds
   * - GDS
     - ``raim_top.gds``, ``raim_slice.gds``
     - Layout of the top with the eight slices merged in, and of the slice
       alone. The kit gives no layout of ``fakeregfile_128x64``, so each of
       the sixteen macros is only a reference to that cell, which your
       assembly must supply.
   * - LEF
     - ``raim_top.lef``, ``raim_slice.lef``
     - Size, signal pins on M3, M4 and M5, supply pins on M7 (top) or M6
       (slice), and obstructions on every layer in use. The top's abstract
       leaves the keep-out open on M1 to M5 (see Keep-out).
   * - Liberty
     - ``raim_top_MODE_CORNER.lib``, ``raim_slice_MODE_CORNER.lib``
     - Timing model of one mode at one corner: checks and clock-to-output
       arcs at the ports, the insertion of every clock as its minimum and
       maximum clock tree path, pin capacitances and transition limits,
       recovery checks on the reset pins. The top's models are written
       with the slice's model of the same mode and corner.
   * - Netlist
     - ``raim_top.v``, ``raim_slice.v``, and ``*_pg.v`` with supply pins
     - Gate-level Verilog. The top holds the slices as instances of
       ``raim_slice``, whose netlist is the slice's file. The ``_pg`` files
       carry the supply connections of every cell, fill and taps included,
       for LVS.
   * - SPEF
     - ``raim_top_CORNER.spef``, ``raim_slice_CORNER.spef``
     - Parasitics extracted at each corner. ASAP7 has one set of extraction
       rules, so the three files hold the same values. For flat timing read
       the top's file, then the slice's for each slice with
       ``read_spef -path u_slice_N``.
   * - SDC
     - ``raim_top_MODE_CORNER.sdc``, ``raim_slice_MODE_CORNER.sdc``
     - The block's constraints of one mode, as sign-off reads them, written
       flat so that they read on the netlist alone. Port budgets that count
       from the mean clock arrival are written as numbers against the clock
       edge at the port, which differ by corner (see PHY and port budgets).

The timing models are written without port drivers, because a driver on the
clock port would be counted into every arc. Apply your own driver and load
when you read them. The SDC files keep the drivers and loads that the block
was signed off with (``BUFx4_ASAP7_75t_R`` and 3 fF).

``make check-views`` checks each view. The LEF is held to the GDS: outline,
every pin shape and label, and every metal shape of the layout under an
obstruction or a pin of its layer. Each Liberty is read by the timer at all
three corners, its arcs counted by kind and compared between corners, and
its pins compared with the LEF. Each netlist is linked with its SPEF and its
SDC at every mode and corner: its ports are compared with the LEF, every
driver with a load must carry parasitics, and no constraint may match
nothing or give a message. ``make check-views-cases`` runs each check on a
broken slice view from ``tests/cases`` and passes only when each check
fails.

The netlists with supply pins are held to the DEF of their level
(``final.def``). The ports must be the DEF's pins, supply pins included,
and every DEF component with a signal pin must be an instance of the same
master. Every signal net must join the same instance pins and ports,
whatever it is named, and every supply pin must be on the supply net that
the DEF's special nets give it, by instance or by pin name. Fill and tap
cells may be left out of a netlist because they have no signal pins, and
the check prints how many were. On the slice's views
(``make check-views-pg-slice``) it compared 857 ports, two of them supply,
all 148,528 instances (fill and taps included), 29,458 signal nets, and
148,528 pins on each of VDD and VSS, and found no difference, in about
10 s. On the top's views it compared 2,620 port bits, all 1,024,159
instances (slices and fill included), 85,363 signal nets and 1,024,159
pins on each of VDD and VSS, and found no difference, in about 43 s. Both netlists are checked against the layout database that
wrote them, not against the GDS, and neither has had an LVS run of its own.

Which view gives which figure:

.. list-table::
   :header-rows: 1

   * - Figure
     - View
     - Printed by
   * - Pin places by edge
     - LEF
     - ``make check-views``, LEF check, pins by edge
   * - Clock insertion at each corner
     - Liberty, ``min_clock_tree_path`` and ``max_clock_tree_path``
     - ``make check-views``, Liberty check, clock insertion table
   * - Budget reference of each mode and corner
     - SDC, header comment
     - ``make views``
   * - Slack of the block under its own constraints
     - netlist, SPEF and SDC together
     - ``make check-views``, constraints check
   * - Keep-out and its open layers
     - LEF
     - ``make views``, abstract log

The sixteen macros have a timing view at the kit's typical corner only
(``tt_1.0_25.0``), which every corner uses with a 10% derate each way. Every
arc of the top's Liberty through a macro, and every slack of the top on such
a path, is therefore an estimate.

Pins
----

Pins stand on M3 and M5 along the bottom and top edges and on M4 along the
left edge. The right edge has no pins. Supply pins are the M7 straps over
the whole block.

.. list-table::
   :header-rows: 1

   * - Pins
     - Count
     - Edge
     - Layers
     - Place
   * - ``phy_rx_data``, ``phy_tx_data``
     - 640, 640
     - bottom
     - M3, M5
     - 80 bits of each under slice ``s``
   * - ``rx_clk``, ``rx_rst_n``
     - 40, 40
     - bottom
     - M3, M5
     - five of each under slice ``s``, beside their lane data
   * - ``tx_clk``, ``tx_rst_n``
     - 8, 8
     - bottom
     - M3, M5
     - one of each under slice ``s``
   * - ``cache_wr_data``, ``cache_rd_data``
     - 512, 512
     - top
     - M3, M5
     - 64 bits of each above slice ``s``
   * - ``core_clk``, ``core_rst_n``, ``cache_req_*``, the cache handshakes,
       ``cache_req_tag``, ``cache_rd_tag``, ``cache_rd_last``,
       ``cache_rd_error``
     - 54
     - top
     - M3, M5
     - centre, between slices 3 and 4
   * - ``scan_clk``, ``scan_en``, ``scan_in``, ``scan_out``
     - 74
     - left
     - M4
     - together, 1.08 to 21.6 um above the band's foot
   * - ``test_mode``, ``fabric_clk``, ``fabric_rst_n``, ``ahb_*``
     - 90
     - left
     - M4
     - anywhere on the edge
   * - ``VDD``, ``VSS``
     -
     - M7
     - M7
     - straps over the whole block

``make check-views`` prints the span of each bus along its edge (the LEF
check of ``raim_top``, signal pins by edge). The LEF gives every pin's shape.

Lane ``i = 5s + c`` is lane ``s`` of channel ``c``. Connect the PHY of
buffer-chip channel ``c`` so that its lane ``s`` reaches slice ``s``. The
pins of one channel are therefore spread along the whole bottom edge.

Keep-out
--------

A 30 x 20 um area at the centre of the bottom edge is kept for the PHYs'
shared transmit PLL and supply clamp. Its place is derived in *Floorplan*,
section Top: x 280.056 to 310.056 um and y 0 to 20.115 um, as the abstract
step of ``make views`` prints it. The block places no cells
there and routes no wire on M1 to M5 over it. Its own wires cross the area
on M6 and M7, so the PLL and clamp must use M5 and below inside it, and
their connections must enter from the bottom edge.

The top's LEF shows this. The abstract writer blocks every layer in use over
the whole die, keep-out included, so the view step cuts the keep-out out of
the obstructions on M1 to M5 and on the threshold implants, and keeps M6 and
M7 obstructed over it. It finds the keep-out by its placement blockage and
the routing blockages on the same area, not by coordinates. The LEF check
confirms that no metal of the layout lies in the opened area.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Frequency
     - What the block expects
   * - ``core_clk``
     - chip PLL
     - 1.125 GHz
     - Balanced at chip level with the cache's registers, because the cache
       budgets count from the mean arrival at the block's registers.
   * - ``rx_clk[i]``
     - PHY, recovered from lane ``i``
     - 1.0 GHz, 300 ppm either way
     - Asynchronous to every other clock. Nothing compensates the block's
       lane tree, so no chip-level balancing is wanted.
   * - ``tx_clk[s]``
     - PHYs' transmit PLL
     - 1.0 GHz
     - Asynchronous to the core. The transmit budgets count from the clock
       edge at the pin.
   * - ``fabric_clk``
     - chip's AHB fabric clock
     - 500 MHz
     - Asynchronous to the core, balanced at chip level with the AHB
       fabric's registers.
   * - ``scan_clk``
     - tester
     - 100 MHz
     - Shift mode only. Tie it low, or stop it, in functional mode.

The insertion that the block adds is the minimum and maximum clock tree
path of each clock pin in the Liberty views. For ``rx_clk`` and ``tx_clk``
it runs through the top to the slice pin and on through the slice's own
tree. The Liberty check prints it for a 20 ps edge at the pin, with the 5%
derates, and its spread is the skew that the block adds between its
registers of that clock.

.. list-table::
   :header-rows: 1

   * - Clock
     - Insertion at SS, min to max (ps)
     - At FF (ps)
   * - ``core_clk``
     - 360.3 to 451.1
     - 229.5 to 300.2
   * - ``rx_clk[i]``
     - 154.0 to 187.0
     - 95.4 to 119.0
   * - ``tx_clk[s]``
     - 137.4 to 156.4
     - 85.6 to 98.0
   * - ``fabric_clk``
     - 151.3 to 167.8
     - 97.8 to 107.7
   * - ``scan_clk`` (shift)
     - 908.9 to 1,040.7
     - 550.7 to 646.3

The core clock's insertion is held to 595 ps and its skew across all
registers of both levels to 100 ps, and each lane and transmit tree to
350 ps and 80 ps, at SS without derates (``make check-clocks``). In shift
mode ``scan_clk`` reaches the registers through each domain's clock mux and
tree, so its spread is far wider than any functional clock's. The chains
carry lockup latches where they change tree, so shift holds across it.

Every lane of one run is expected at the same long-term rate, because the
buffer chips transmit from a reference that the processor shares. The block
does not insert or delete clock compensation words, so a lane that runs
lastingly slower than the others falls behind and is declared down.

PHY and port budgets
--------------------

The PHY budgets count from the clock edge at the block pin, because nothing
compensates the insertion of a recovered lane clock or of the transmit clock.
All other budgets count from the mean arrival of their clock at the block's
registers, because the core and fabric clocks are balanced at chip level.
*Timing constraints*, section Port budgets, gives the reasons.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input min / max (ps)
     - Output min / max (ps)
     - Counted from
   * - ``phy_rx_data`` of lane ``i``
     - ``rx_clk[i]``
     - 100 / 450
     -
     - the clock edge at the pin
   * - ``phy_tx_data`` of slice ``s``
     - ``tx_clk[s]``
     -
     - -30 / 450
     - the clock edge at the pin
   * - ``cache_*``
     - ``core_clk``
     - 0 / 400
     - 0 / 400
     - the mean arrival at the registers
   * - ``ahb_*``
     - ``fabric_clk``
     - 0 / 1000
     - 0 / 1000
     - the mean arrival at the registers
   * - ``scan_out`` in ``func``
     - ``core_clk``
     -
     - 0 / 400
     - the mean arrival at the registers
   * - every other port in ``shift``
     - ``scan_clk``
     - 1000 / 2000
     - 1000 / 2000 (``scan_out`` 0 / 2000)
     - the mean arrival at the registers

The received data of lane ``i`` must therefore change no earlier than 100 ps
and settle no later than 450 ps after a rising edge of ``rx_clk[i]`` at the
block pin. New transmit data reaches the block pin no earlier than 30 ps
and no later than 550 ps after a rising edge at the ``tx_clk`` pin,
which leaves the PHY 450 ps of setup and 30 ps of hold.

In the project's constraints a mean-arrival budget names the clock pin of the
register nearest the mean as its ``-reference_pin``. The views' SDC files
name no inner pin. There the reference's arrival at that corner is added to
input delays and taken from output delays, the late arrival for maximum
inputs and minimum outputs and the early one for the others, and each file's
header lists the reference and both arrivals. Inputs are then timed exactly
as with the reference. Outputs lose the credit for the clock path that the
launching register shares with the reference, about 20 ps at SS on the
slice, and are timed that much tighter. For the chip, the budget of a cache
input is 400 ps after the mean core clock arrival at the block's registers,
so with the views the input must settle 400 ps plus the reference's late
arrival after the edge at ``core_clk``.

Resets
------

Every clock domain has its own active-low reset. Each is asserted
asynchronously and released through a synchronizer in its own domain, so
its clock must run when the reset is released. No order between the resets
is required, and each may be asserted at any time.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clock that must run at release
     - Effect
   * - ``core_rst_n``
     - ``core_clk``, and ``tx_clk`` of every slice for the transmit FIFOs
     - Clears the core domain. The block then trains the link, and
       ``cache_req_ready`` and ``cache_wr_ready`` stay 0 until training
       ends. Reads and writes not finished at the reset are lost, and every
       AHB transfer gets an ERROR response while it is asserted. Only while
       it overlaps ``tx_rst_n[s]``, as at power-up, does it also clear the
       slot timing of slice ``s``'s transmit FIFOs and their copy of the
       chips' receiver state (see *Scampi-RAIM interface*, section Resets).
       After the link has carried writes, such an overlap on two or more
       slices can let a chip store a slot over a written line, which the
       README lists as open. Where the chips keep their state through the
       reset, do not assert ``core_rst_n`` while ``tx_rst_n`` of two or more
       slices is asserted.
   * - ``fabric_rst_n``
     - ``fabric_clk``
     - Clears the AHB slave only.
   * - ``rx_rst_n[i]``
     - ``rx_clk[i]``
     - Drive it from the PHY's loss of lock on lane ``i``. The lane is taken
       down and its channel is marked, and with ``auto_retrain`` set the
       channel retrains once the reset ends.
   * - ``tx_rst_n[s]``
     - ``tx_clk[s]`` and ``core_clk``
     - Drive it from the transmit PLL or the PHY transmit logic of slice
       ``s``. The transmit FIFOs send words that the chips read as IDLE
       frames while it is asserted, and the block retrains the downstream
       direction and resends what was cut after it is released.
       ``tx_clk[s]`` may stop while it is asserted, for example in a relock
       of the transmit PLL, as the interface specification gives in section
       Resets.

Because no order is required, you can release each reset as its clocks come
up, for example ``core_rst_n`` once ``core_clk`` and the transmit PLL run, and
each ``rx_rst_n[i]`` once its lane has locked.

The Liberty views carry a recovery check on every reset pin, against the
clocks of the synchronizers behind it. The top's own removal checks are cut,
because each reset is released through a synchronizer, and its reset paths
are bounded by ``set_max_delay 500``.

Test mode and scan
------------------

``test_mode`` selects ``scan_clk`` at every clock mux of both levels. It is
static: hold it at 0 in functional mode and at 1 for the whole of a test.
Change it only while every clock is stopped low or while ``core_rst_n`` is
asserted, because each clock mux and each slice's scan clock gate switches
at its own arrival of ``test_mode`` and can pass a short pulse. Assert
``core_rst_n`` again after leaving test mode.
``scan_en`` selects the scan input of every scan flop and is held at 1 while
the chains shift. It has its own buffer tree in each level, so you may drive
it from a single tester channel. It must be 0 whenever the block runs in
functional mode, because every scan flop shifts while it is 1, and because
it also holds every macro's clock gates closed, whatever ``test_mode`` is.
No macro is in a chain, so shift loses nothing by that.

In shift mode each slice runs on its ``scan_clk`` pin. The RTL drives that
pin through a test-mode gate of the top's core clock, which the core clock
mux sets to ``scan_clk`` in test mode, and the layout hangs each gate on the
same leaf of the top's core clock tree as the slice's ``core_clk`` pin, so
that the slices and the top shift on the arrivals with which they run. In
functional mode the gate holds the slices' ``scan_clk`` pins low.

The block has 36 scan chains. Chains ``4s`` to ``4s+3`` run through slice
``s`` and chains 32 to 35 through the top's own logic. Every chain ends on a
tail flop (``scan_tail_N``) on the core clock tree, beside the scan pins for
the top's own chains and beside the slice's ``scan_out`` pin for the others,
and passes a lockup latch wherever it changes clock tree. Each
SDFH flop stores the inverse of its scan input, so a chain inverts when it
holds an odd number of flops. The reset synchronizers have asynchronous
resets and no scan twin, and stay out of the chains.

.. list-table::
   :header-rows: 1

   * - Chains
     - Ports
     - Length, lockup latches, inversion
   * - 0 to 31, four through each slice
     - ``scan_in[4s+3:4s]``, ``scan_out[4s+3:4s]``
     - 1,670 or 1,672 flops, 3 or 4 lockup latches, none inverting
   * - 32 to 35, the top's own
     - ``scan_in[35:32]``, ``scan_out[35:32]``
     - 2,575 or 2,576 flops, 1 lockup latch, chain 32 inverting

The tester drives every input 1000 to 2000 ps after the ``scan_clk`` edge and
strobes every output 2000 ps before the next edge, at 100 MHz. Only shift is
a timed mode of the block. Capture at speed is not constrained, and no
pattern set has been generated for it.

Power
-----

Connect ``VDD`` and ``VSS`` where your M8 straps cross the block's M7
straps. The M7 straps run over the whole block, 0.544 um wide, one VDD and
one VSS every 8.64 um. The block's IR analysis feeds every M7 strap every
21.6 um along it, so your M8 straps must cross at that pitch or finer.

The block's own static drop is held to 3% a rail from those feed points, 1%
inside a slice and 2% in the top, with the feed points at the nominal
supply. Whatever your grid drops up to the feed points adds to that, so the
chip's share is its own static budget less 3% of the supply. Sign-off reads
0.88% on VDD and 0.53% on VSS at the top (run of ``bdb2fa4``) and 0.31% in
the slice (run of ``c851c37``), with the activity of ``test=workload``. The
top's figures are estimates, since each macro is taken at the 3 mW that the
specification's limits give it. The total power of the block comes from the top-level
sign-off power run with the activity of the sustained workload.

Gray bus report
---------------

The slices carry 160 Gray-coded pointer buses across clock domains, a write
and a read pointer in each of the five elastic buffers and five transmit
FIFOs of every slice, each with its synchronizer in the other domain. The constraints bound each
crossing path to 500 ps but not the bits of a bus against each other, so
``scripts/check_gray_buses.tcl`` measures them on the routed, extracted
layout. A bus passes when its bits reach the first synchronizer stage within
150 ps of each other and each bit arrives there within 500 ps of its
pointer register's clock edge.

Run it on the whole block or on the slice alone::

    make check-gray          # raim_top with its eight slices, 160 buses
    make check-gray-slice    # raim_slice, 20 buses

It reads the final netlists and the SS parasitics of both levels
(``final.v``, ``final_func_SS.spef``), links the top with every slice's own
netlist, and reads the functional constraints, ``raim_flat.func.sdc``
included, with propagated clocks. ``SLICE_DIR`` and ``TOP_DIR`` point it at
other builds, and ``GRAY_SKEW_LIMIT`` and ``GRAY_DELAY_LIMIT`` (ps) change
the bounds. It finds the pointer registers (``gray_q[N]``) and the first
stages (``g_bit[N].u_sync.stage1``) by name, traces each first stage back
through buffers and inverters to its pointer register, and fails when a
first stage reaches no pointer or the wrong bit, when a pointer reaches no
first stage or more than one, when a bus misses a bound, or when it finds
other than 160 buses (20 in the slice). It writes the table to
``build/phys_checks/DESIGN/gray_buses.txt`` and ends with
``check_gray_buses: DESIGN PASS`` or ``FAIL``.

.. list-table::
   :header-rows: 1

   * - Column
     - Meaning
   * - ``pointer``, ``synchronizer``
     - The pointer's wrapper instance and its synchronizer's
   * - ``bits``
     - Bits found, which must equal the pointer's width
   * - ``latency_ps``
     - Least and greatest clock arrival at the pointer registers
   * - ``arrival_ps``
     - Least and greatest data arrival at the first stages' D pins
   * - ``skew_ps``
     - Greatest less least data arrival, held to 150 ps
   * - ``delay_ps``
     - Greatest arrival of a bit less its own register's clock arrival,
       held to 500 ps
   * - ``verdict``
     - ``pass``, or what failed

A summary line gives the count and the worst skew and delay. On the
release layout it reads 160 buses, 0 out of bounds, worst skew 94.5 ps and
worst delay 213.1 ps. The report times the late arrivals at
SS with the 5% late derate only. It does not judge FF or TT, the early
arrivals, or a bus with logic other than buffers and inverters between the
pointer and its first stage, which the design does not have.
``make check-physical-cases`` shows it failing on a bus with one bit
delayed and on a bus taken out.

What was not run
----------------

* The views' own SDC give each budget's reference as a number rather than
  a pin, so they carry no common-path credit. Timed alone on the top's
  netlist, SPEF and SDC with the slice views, functional setup reads
  -19.0 ps at SS on ``scan_out[29]`` (an estimate, through the macros'
  typical view), whose output budget then counts from the reference's early
  arrival with no common-path credit, where sign-off's timing of the layout
  meets it. Shift hold reads -21.0 ps at FF on ``scan_out[34]``, whose
  minimum output delay of -634.8 ps stands for the reference's arrival, and
  functional hold +7.4 ps; sign-off meets both on the layout.
* Flat timing from the views (each level's netlist and SPEF) is a project
  check (``make check-flat-timing``) and reads the build folders, not the
  views.
* The ``_pg`` netlists have not been run through LVS against the GDS, and
  the GDS has had no DRC outside sign-off's own.
* Capture mode and at-speed test are not constrained, and no test patterns
  have been generated.
* The macros' figures rest on their typical view: timing through them, their
  power and the IR drop are estimates. Replace the macro's views with those
  of the real register file at every corner before you rely on them.
