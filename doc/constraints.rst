Timing constraints
==================

Each level has one constraint file for each mode and a shared file that both modes source. All times are in
ps and all loads in fF, the units of the ASAP7 libraries.

=====  ===================================  ====================================
Level  Functional mode (``func``)           Scan shift mode (``shift``)
=====  ===================================  ====================================
Slice  ``constraints/raim_slice.func.sdc``  ``constraints/raim_slice.shift.sdc``
Top    ``constraints/raim_top.func.sdc``    ``constraints/raim_top.shift.sdc``
=====  ===================================  ====================================

The shared files (``raim_slice.common.sdc``, ``raim_top.common.sdc``) hold the derates, the port drivers and
loads, and the bounds on the asynchronous resets. Synthesis reads the functional file of its level. Sign-off
reads both modes.

Clocks
------

Every clock is created on its port. Inside each level a clock mux at every clock entry passes the functional
clock in ``func`` and ``scan_clk`` in ``shift``, so each mode has only its own clocks.

===============  =========================  ========  =============  ============  ======
Clock            Port                       Period    Setup          Hold          Mode
                                                      uncertainty    uncertainty
===============  =========================  ========  =============  ============  ======
``core_clk``     ``core_clk``               888.8     26.7           10            func
``rx_clk_S_C``   ``rx_clk[5S+C]`` (top)     999.7     30             10            func
``rx_clk_C``     ``rx_clk[C]`` (slice)      999.7     30             10            func
``tx_clk_S``     ``tx_clk[S]`` (top)        1000      30             10            func
``tx_clk``       ``tx_clk`` (slice)         1000      30             10            func
``fabric_clk``   ``fabric_clk`` (top)       2000      60             10            func
``scan_clk``     ``scan_clk``               10000     300            10            shift
===============  =========================  ========  =============  ============  ======

The setup uncertainty is 3% of the period, and 300 ps for the scan clock. Cell and net delays are derated by
5% early and late. The register file macros (``fakeregfile_128x64``) have a typical view only, so their cell
delays are derated by 10% each way at every corner.

Once the clock tree is built, set ``::clock_tree_built`` to 1 and read the file again. The clocks are then
propagated, and the port budgets that count from the mean arrival take their reference register.

Modes
-----

=============================  ======  =======  ============================================================
Port                           func    shift    Reason
=============================  ======  =======  ============================================================
``test_mode`` / ``scan_mode``  0       1        selects the functional clocks or ``scan_clk`` at every clock mux
``scan_en``                    0       1        selects the functional or the scan input of every scan flop
``scan_in``                    0       timed    no scan input is observed while ``scan_en`` is low
=============================  ======  =======  ============================================================

Port budgets
------------

The PHY budgets count from the clock edge at the block pin, since nothing compensates the insertion delay of
a recovered lane clock or of the transmit clock. All other budgets count from the mean arrival of the clock at
the level's registers (``at_mean_arrival``), since the core and fabric clocks are balanced at chip level.

========================  =======================  ==============  =============  ===========
Ports                     Clock                    Input min/max   Output         Against
                                                                   min/max
========================  =======================  ==============  =============  ===========
``phy_rx_data`` lane i    ``rx_clk_S_C``, i=5S+C   100 / 450                      pin
``phy_tx_data`` slice S   ``tx_clk_S``                             -30 / 450      pin
``cache_*``               ``core_clk``             0 / 400         0 / 400        mean
``ahb_*``                 ``fabric_clk``           0 / 1000        0 / 1000       mean
``scan_out`` (func)       ``core_clk``                             0 / 400        mean
``scan_out`` (shift)      ``scan_clk``                             0 / 2000       mean
other ports (shift)       ``scan_clk``             1000 / 2000     1000 / 2000    mean
========================  =======================  ==============  =============  ===========

In the slice, the lane data bits ``phy_rx_data[16C+15:16C]`` are timed against ``rx_clk_C``, and all of
``phy_tx_data`` against ``tx_clk``, with the same values as at the top.

In ``shift`` mode the tester drives every input 1000 to 2000 ps after the scan clock edge and strobes every
output 2000 ps before the next one. The clock, mode and reset pins are left out of that group. Only ``scan_out``
is strobed while the chains shift, so at the top the other outputs carry a minimum delay of 1000 ps, which asks
no hold of them. With 0 ps there, the slices' ``phy_tx_data`` outputs, launched by their short transmit trees
well before the mean scan clock arrival, were padded for hold and then missed functional setup by up to 50 ps.

Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output drives 3 fF. When you write a block's timing
view, set the environment variable ``SDC_FOR_VIEW`` to 1. The port drivers are then left out, because the timing
model would otherwise count the driver of the clock port into every arc, and the removal checks of the reset pins
are kept for the parent to cut on its own reset paths.

Slice core-side budgets
-----------------------

The slice ports toward the top (``dsk_``, ``wr_``, ``rd_``, ``err_``, ``mark_``, ``cfg_``) are all
registered inside the slice, and the top drives or reads them from registers, so the budgets split a single
core clock cycle between the two levels. Both sides count from the mean core clock arrival at their own
registers. The longest connection runs from a slice's top edge around the keep-out to the spine, up to
300 um. The figures below are from the SS libraries with the 5% late derate applied.

==========================================================  ======
Slice input (top register to slice register)                ps
==========================================================  ======
Top register clock to output (``DFFHQNx2``, LVT)            66
300 um of wire, three ``BUFx4`` stages driving 100 um each  227
Core clock skew between top and slice registers             100
Sum, taken as the input delay                               400
==========================================================  ======

The slice keeps 888.8 - 400 - 26.7 = 462 ps for its port buffer, the wire to the first register and that
register's setup time of 23 ps.

==========================================================  ======
Slice output (slice register to top register)               ps
==========================================================  ======
300 um of wire, three ``BUFx4`` stages driving 100 um each  227
OR of the eight slices' flags, two gate levels              50
Top register setup time                                     23
Core clock skew between top and slice registers             100
Sum, taken as the output delay                              400
==========================================================  ======

The slice keeps 462 ps for the clock to output of its register and the port buffer. The read words
(``rd_data``) go to the macro pair just above their slice, so their wire is under 100 um (76 ps). With the
macro's write setup of 55 ps, derated by 10%, a word multiplexer of about 40 ps and the skew, that path needs
271 ps, well inside 400.

The training and error flags (``dsk_`` and ``err_`` outputs) are the exception. The top's link training and
mark logic combines the flags of all 40 lanes in the cycle in which they arrive, with up to 14 gate levels
behind the wire from the far slices to the spine, where the two gate levels of the table above were assumed.
At placement the longest such path took 711 ps from the slice pin to the register, plus 32 ps of setup. The
flags therefore get an output delay of 650 ps, and the slice keeps 888.8 - 650 - 26.7 = 212 ps for its
register, its port buffer and the wire to its top edge. The slice met that with all flags out within 151 ps of
the clock, and the top then met the flag paths with 32 ps to spare. That spare, and not the 100 ps of the
table, is all the skew that the clock trees may leave between a slice's flag registers and the training
registers.

The hold budgets are 20 ps for inputs, below the fastest clock to output of a top register at FF
(about 30 ps), and 0 ps for outputs.

Each 100 um stage is a ``BUFx4`` driving 17 fF of M5 and M6 wire, about 62 ps, plus about 10 ps of wire delay
(1.6 kohm and 17 fF, distributed).

Crossings and resets
--------------------

Every path between two asynchronous clocks is bounded by ``set_max_delay 500 -ignore_clock_latency`` in each
direction, and its hold check is cut with ``set_false_path -hold``. No clock groups or full false paths are
used, so each crossing keeps its 500 ps bound.

=========  ==========================================  ==============================================
Level      Clock pairs                                 What crosses
=========  ==========================================  ==============================================
Slice      ``core_clk`` and each ``rx_clk_C``          Gray pointers, elastic buffer words, lane reset
Slice      ``core_clk`` and ``tx_clk``                 Gray pointers, transmit FIFO words, resets
Top        ``core_clk`` and ``fabric_clk``             AHB request and acknowledge, configuration
=========  ==========================================  ==============================================

The reset inputs (``core_rst_n``, ``fabric_rst_n``, ``rx_rst_n``, ``tx_rst_n``) assert asynchronously and are
released through a reset synchronizer. Each is bounded by ``set_max_delay 500`` from its port, with the hold
check cut.

The timing model of a slice turns the recovery check of each reset synchronizer into a setup check on the slice
pin. The top's reset ports carry no clock, so the top would count those pins as unconstrained data endpoints. The
view stage therefore writes the checks of every input that reaches only asynchronous set and reset pins back as
recovery and removal checks, as on the flops themselves. The slice's ``core_rst_n`` is checked against
``tx_clk`` too, because each transmit FIFO resets both its sides. At the top that pin is driven by the
synchronized core reset, so the top bounds ``core_clk`` to each ``tx_clk_S`` by ``set_max_delay 500`` with the
hold check cut. No other path runs from the core clock to a transmit or lane clock at the top.

Scan ports
----------

In ``shift`` mode the scan inputs and outputs are timed against ``scan_clk`` like every other port. In
``func`` mode ``scan_in`` is held at 0, and ``scan_out`` is timed like a core output. The stitching must
therefore end every chain on a core clock flop, and no chain may end on the first stage of a synchronizer.
At the top that flop is a tail flop on the top's core clock tree (see the Scan section of the floorplan guide).

Flat timing
-----------

When you time the two levels flat, add the slice crossings to the top's constraints
(``constraints/raim_flat.func.sdc``), because the top's files see each slice only through its timing view.
``make check-flat-timing`` reads each level's final netlist and parasitics, one corner a session, in both modes.

The flat run reads the top's own SDC, so its port budgets take the register whose clock arrival is nearest the
mean arrival over every register of the block, the slices' registers included, since the slices are then flat.
This is the reference that the chip sees, because the chip balances its clock to the block's ``core_clk``
insertion as a whole, as the top's timing view gives it. The top's own sign-off sees only the top's registers,
since each slice is a timing view there. The two references differ by the skew that the top's tree leaves
between the slices' registers and its own, which ``make check-clocks`` reports.

The top's ECO therefore times every port budget on ``core_clk`` and ``scan_clk`` against both references,
each check against the harder one (input setup and output hold against the later, input hold and output setup
against the earlier). The offset between them is measured in the ECO session on extracted wires, from each
slice's register count and mean arrival, which ``flow/top/slice_clock_means.tcl`` reads on the slice's final
layout. On the layout of ``0d21fa8`` it is 20.2 ps at SS and 13.1 ps at FF on ``core_clk``, and 34.2 ps at FF
on ``scan_clk`` in shift mode. These moved budgets belong to the ECO sessions alone.

The 500 ps bound of the core reset into each slice's transmit domain is also looser at the top than flat, by
164.8 ps on one path of a trial layout, since the slice's view checks recovery at its ``core_rst_n`` pin net
of the slice's inner transmit clock insertion and at the pin's slew. The ECO therefore leaves the nets and
cells of that reset release as the route stage placed them, and the flat run is the check of this bound.

After the test control nets are repaired, a last setup ECO (``make eco-setup-top``) repairs the functional
mode at SS and FF once more, with the same budgets and the same reset hold, and aims for 12 ps of setup slack,
because sign-off's own extraction read the long wires from the far slices into the training unit about 5 ps
slower than the layout's. Its repair leaves the top's 36 lockup latches out. In functional mode a lockup
latch drives only the scan input of the flop or slice after it, which ``scan_en`` deselects, and it borrows
time, so its slack reads exactly 0 whatever its wires. The script checks that each latch drives nothing else.
Shift mode and sign-off time these latches as the constraints give them. With the paths into the latches cut,
their buffers read no slack, so the ECO holds as routed the nets and buffers from the cell that drives each
latch to the latch and from the latch to its scan inputs. It also holds the nets that carry no clock in the
functional mode but do in shift: the scan clock tree, and each slice's test-mode clock gate with its net to
the slice's ``scan_clk`` pin, which the gate holds low in functional mode. The shift hold session then runs
again on the result.
