Slice scan clock gate and scan enable slew
==========================================

The top's sign-off run on the layout of ``f44ee8e`` (``6a0f2fd``, record *Top sign-off on the 3:1 outline*)
failed equivalence and the RTL comparison on the eight slice ``scan_clk`` inputs, and electrical on the slew of
14 scan enable pins. Six top runs followed, each with ``make gds-top`` on 8 threads from the stage that changed.
The first four were made from the working tree between ``c3b5a4c`` and ``6b7c4a8``, and the last three from
the scripts of ``6b7c4a8``, ``b51d84a`` and ``24a136d``.

Scan clock gate
---------------

The layout had joined each slice's ``scan_clk`` pin to its ``core_clk`` leaf net, while the RTL drove the pin
from the ``scan_clk`` port:

.. code-block:: text

   equiv   macros  fail 8 of 5856 macro inputs differ from the synthesised netlist: u_slice_7/scan_clk, ...
   rtl     macros  fail 8 of 5856 macro inputs differ from the RTL: u_slice_7/scan_clk, ...

Each pin now takes the core clock, which carries scan_clk in test mode, through an AND2 gate that ``test_mode``
opens (``912acea``). In functional mode the gate holds the pin low, so the slice sees no functional clock on
``scan_clk``. The tree stage takes the gates off the core clock while the trees are built, and then hangs each
gate by its slice's core clock leaf.

The gate's place on the tree decides shift hold into the slices. At FF in shift mode, on the routed layouts:

=========================================  ===================  ===================  ===================
Gate                                       ``scan_clk`` after   Shift ECO            Final functional
                                           ``core_clk``         hold buffers         setup at SS
=========================================  ===================  ===================  ===================
AND2x2 on the leaf net                     25 to 36 ps          3,312 (1,162 ends)   -31.0 ps, 6 ends
AND2x2 on the leaf buffer's input net      11 to 29 ps          2,779 (645 ends)     -137.8 ps, 142 ends
Nearest of three sizes, one or two levels  not measured         1,379 (15 ends)      0.0 ps, crossings
                                                                                     -77.6 ps
=========================================  ===================  ===================  ===================

The shift hold pads sit on paths that are functional too, so they cost functional setup. The second run also
came out of routing 149.7 ps short, and each round of the timing ECO was undone. The tree stage now places each
gate beside its slice's leaf buffer, and tries it on the leaf buffer's input net and on the net one level up, in
AND2x2, AND2x4 and AND2x6. It keeps the choice whose shift arrival is nearest the ``core_clk`` pin's. Every
gate took AND2x6 on the leaf buffer's input net, at 11.3 to 15.3 ps after the ``core_clk`` pin on the tree
stage's estimate at SS.

Scan enable slew
----------------

Both modes hold ``scan_en`` under case analysis, and the timer gives a constant net no edge. No repair
therefore saw the slew of the scan enable tree. On the layout of ``f44ee8e`` the flow read 294.0 ps at
``u_read_return.entry_data[0][194]$_DFFE_PP_/SE``. With the constant lifted it read 338.6 ps, against
sign-off's 326.3 ps and the limit of 320 ps. A routed run without repair reached 373.9 ps at
``scan_tail_30/SE``, whose BUFx2 drove nine loads.

* Placement repairs the tree again with ``scan_en`` free and 20% of each slew limit in hand. On the placement
  estimates this added 2 buffers.
* The route stage repairs it on the global routes with ``scan_en`` free and 10% in hand. With every net free,
  this repair inserted 18,083 buffers for its margin, and the run was stopped. Every other net is now held
  untouched, and the repair inserts about 1,000 buffers on the tree.
* ``flow/top/scan_en_slew.tcl`` checks every load of the tree on the routed top against its slew limit, with
  ``scan_en`` free, and the ECO stage fails if one is over. On the final layout of ``f44ee8e`` it fails with
  14 pins over, the 14 that sign-off named. On the new layout the worst load is at 63.9 ps.

Shift hold and the crossings
----------------------------

With the gates placed, the final top still missed the 500 ps bound of the AHB crossings at SS by up to 77.6 ps
on 5 ends:

.. code-block:: text

   Startpoint: u_ahb_regs.ack_rdata[13]$_SDFFE_PP0P_ (core_clk)
   Endpoint: u_ahb_regs.u_slave.hrdata[13]$_DFFE_PP_ (fabric_clk)
    500.00  500.00   max_delay
            -77.63   slack (VIOLATED)

In shift mode both registers run on scan_clk. At FF the fabric register's clock arrived at 653.3 ps and the
core register's at 510.2 ps, because the scan_clk branch into the fabric clock mux carries 26 SLVT tree
buffers and the branch into the core clock mux a chain of RVT repair buffers, which speed up more from SS to
FF. The shift ECO, which reads shift mode at FF alone, padded the crossings for hold without seeing their
functional bound. That session now lays the bound on every pair of core and fabric registers, scaled to FF at
200 ps by the ratio of the worst path's delays (540.4 ps at SS, 228.4 ps at FF). The guard stands in no
constraint file. The ECO then met both the guard and shift hold.

Test control nets
-----------------

A sign-off electrical run on the layout of ``6b7c4a8`` passed the scan enable pins but found 9 others over the
limit at SS, the worst at 521.5 ps on ``u_write_buffer.u_wb_0.u_read_clock_gate.u_icg/SE``. One AND2 of
``test_mode`` and the inverted ``scan_en`` drives the test enable of every macro clock gate, through a BUFx2 on
a long wire, and that net is constant in both modes as well. A stage after the ECO
(``flow/top/eco_test_nets.tcl``, ``24a136d``) now frees both controls of their case analysis, collects every net
that they drive through cells whose inputs all come from them (2,163 nets, 12,653 loads), holds every other net
untouched and repairs the limits of these alone. It found 8 loads over their limit and left none, with no rule
violation. Sign-off's electrical check then passed 13 of 13 items on this layout.

Flat timing
-----------

``make check-flat-timing`` fails on the new layout in two of its four sessions, both on port budgets:

=====================  ==================================  ==============================
Session                ``f44ee8e``                         ``24a136d``
=====================  ==================================  ==============================
func at SS, setup      0.0 ps                              -6.0 ps, 170 ends
func at FF, hold       +5.5 ps                             +0.8 ps
shift at SS, hold      +24.6 ps                            +23.4 ps
shift at FF, hold      +5.5 ps                             -1.5 ps, 2 ends
=====================  ==================================  ==============================

The setup misses are the cache write-data inputs into the input buffer, whose paths carry four hold buffers
from the route stage, and the hold misses are ``scan_out[35]`` and ``scan_out[32]``. The flat run references
the port budgets to the mean clock arrival over every register of the block, the slices' included, which lies
later than the mean over the top's own registers that the top's timing and sign-off use. The top's own timing
of these paths is met. An ECO aim of 12 ps in place of 5 ps (``b51d84a``) left the setup miss at 6.0 ps,
because the ECO's rounds end short of their aim on these paths. The miss stays listed as ``flat-timing``.

Final layout
------------

=======================================  ======================  ======================
Figure                                   ``f44ee8e``             ``24a136d``
=======================================  ======================  ======================
Functional setup at SS                   0.0 ps                  0.0 ps
Functional hold at FF                    +5.7 ps                 +7.1 ps
Shift hold at SS / FF                    +24.6 / +7.2 ps         +23.4 / +6.7 ps
Crossing bounds at SS                    met                     met
Worst scan enable slew (flow, SS)        338.6 ps                63.9 ps
Test control loads over their limit      not read                0
Top cells, final                         73,998                  75,867
Global routing overflow (tracks)         659                     335
=======================================  ======================  ======================

Sign-off of this layout is recorded in *Top sign-off with the scan clock gates*.
