Top sign-off with the scan clock gates
======================================

``signoff run signoff/raim_top.toml -j 8 --record`` on commit ``db1c694``, on the top layout of ``24a136d``
(*Slice scan clock gate and scan enable slew*) and the slice views of ``f44ee8e``, with ``patience = 3``. The
run started at 02:28 and ended at 04:47, the timing audit taking 7,956 s.

Checks
------

.. code-block:: text

   PASS  size         2 of 2 items passed, 116 s
   PASS  design       14 of 14 items passed, 117 s
   PASS  structure    7 of 7 items passed, 134 s
   PASS  equiv        6 of 6 items passed, 858 s
   PASS  crossings    8 of 8 items passed, 961 s
   PASS  placement    4 of 4 items passed, 1733 s
   PASS  bench        65 of 65 items passed, 2432 s
   PASS  parasitics   6 of 6 items passed, 2438 s
   PASS  electrical   13 of 13 items passed, 2438 s
   PASS  slack        48 of 48 items passed, 2445 s
   PASS  corners      14 of 14 items passed, 2464 s
   PASS  rtl          6 of 6 items passed, 2579 s
   PASS  grid         7 of 7 items passed, 2591 s
   PASS  lvs          7 of 7 items passed, 2620 s
   PASS  coverage     6 of 6 items passed, 2621 s
   PASS  macros       11 of 11 items passed, 3119 s
   PASS  gatesim      24 of 24 items passed, 3180 s
   PASS  power        52 of 52 items passed, 3554 s
   PASS  ir           2 of 2 items passed, 3927 s
   PASS  drc          3 of 3 items passed, 5172 s
   PASS  mutants      2 of 2 items passed, 5292 s
   PASS  routing      6 of 6 items passed, 6070 s
   PASS  exceptions   3 of 3 items passed, 7938 s
   PASS  clocks       13 of 13 items passed, 7939 s
   PASS  constrained  19 of 19 items passed, 7939 s
   PASS  sdc          72 of 72 items passed, 7956 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail raim_slice: build/signoff/raim_slice/report.json says PASS, but changed since: rtl/top/raim_top.sv
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF FAIL raim_top (not signed off): 28 passed; failed: levels

Setup slack is 0.0 ps and hold slack +7.0 ps over every mode and corner. Coverage is 99.32% of lines and
99.23% of branches. The mutant draw catches 26 of 30 and 18 of 20 in control logic, survivor 0 of the draw (the
slice 6 gate's clock stuck at 1) now among the caught. Power is 256.3 mW on ``test=workload``, and IR drop
0.88% on VDD and 0.53% on VSS, both estimates with 3 mW a macro.

The only failure is ``levels``: the slice's sign-off report of ``c851c37`` is older than its bench's inputs,
since the slice's bench compiles the top's RTL, which now instantiates the gates. Every other check passes,
with no pending row of the top left. The slice's whole run then followed on ``a8745c0``, whose
inputs are those of ``db1c694`` (``signoff run signoff/raim_slice.toml -j 14 --record``, 27 checks, SIGNOFF
PASS, setup +83.0 ps, hold +4.1 ps, coverage 100%, mutants 27 of 30 and 18 of 20), and ``signoff run
signoff/raim_top.toml --only levels`` then passed. No single whole top run has passed with it yet.

Equivalence and the RTL comparison pass with the slices' ``scan_clk`` pins driven by their test-mode gates in
both the RTL and the layout. Electrical passes with the scan enable tree and the test control nets repaired.
Both comparisons hold ``scan_en`` and ``test_mode`` at 0, so they do not compare the gates in test mode; the
bench's test-mode phase of ``test=ahb`` and ``make check-scan-top`` on the final netlists cover that.

Not read
--------

LVS traces the GDS's metal to the cells' pins and extracts no device, since the kit has no LVS deck, and
checks neither the macros nor the slices inside. DRC ran on 240 of the die's 1,200 windows. Power and IR drop
rest on the macros' stated power and are estimates. ``signoff run --release`` was not run, since rows stay open in ``signoff/pending``.
