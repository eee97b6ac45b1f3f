Slice sign-off on the 3:1 outline
=================================

``signoff run signoff/raim_slice.toml -j 6 --record`` on commit ``c851c37`` (the slice of 63.072 x 131.76 um
from ``make views-slice``, the top RTL and bench of that commit) ended:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 263 s
   PASS  bench        22 of 22 items passed, 2586 s
   PASS  gatesim      24 of 24 items passed, 3020 s
   PASS  mutants      2 of 2 items passed, 3126 s
   SIGNOFF PASS raim_slice: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

=========================  =======================  =======================
Figure                     First cut (``fc556f7``)  3:1 (``c851c37``)
=========================  =======================  =======================
Die                        51.840 x 155.520 um      63.072 x 131.760 um
Setup at SS                +63.6 ps                 +83.0 ps
Hold at FF                 +6.3 ps                  +4.1 ps
Shift hold at FF           not read                 +5.7 ps
Power, workload at TT      17.8 mW                  18.0 mW
IR drop                    0.36%                    0.31%
Mutants                    27 of 30, 18 of 20       27 of 30, 18 of 20
Coverage                   100%, 100%               100%, 100%
=========================  =======================  =======================

The figures are in ``runs/signoff.csv``.

A first whole run on ``383b94c`` failed bench, power and IR. That commit drove each slice's ``scan_clk`` pin
from the top's core clock in the RTL, so the top's bench toggled the slice's scan clock at the core period in
every functional run. The slice's limits give ``scan_clk`` a period in shift mode only, so the bench check
found no functional period for it, and the power check refused a workload that ran ``scan_clk`` at 0.888 ns.
The RTL drives the pin from the scan_clk port again (``5bdbe0e``), and the top's tree stage moves it onto the
slice's core clock net in the layout.
