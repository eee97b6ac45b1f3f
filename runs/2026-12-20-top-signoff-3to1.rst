Top sign-off on the 3:1 outline
===============================

``signoff run signoff/raim_top.toml -j 8 --record`` on commit ``6a0f2fd``, on the layouts of ``f44ee8e``
(``make gds-top``) and the slice views of the same commit. The run started at 20:43 with the shift corners
and ``patience = 3``.

Checks that ended
-----------------

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 984 s
           fail macros: 8 of 5856 macro inputs differ from the synthesised netlist: u_slice_7/scan_clk, ...
   PASS  crossings    8 of 8 items passed, 987 s
   PASS  placement    4 of 4 items passed, 1370 s
   PASS  bench        65 of 65 items passed, 1997 s
   PASS  coverage     6 of 6 items passed, 2061 s
   PASS  grid         7 of 7 items passed, 2157 s
   PASS  lvs          7 of 7 items passed, 2379 s
   PASS  power        52 of 52 items passed, 2397 s
   FAIL  rtl          4 of 6 items passed, 2431 s
   PASS  macros       11 of 11 items passed, 2502 s
   PASS  gatesim      24 of 24 items passed, 2601 s
   FAIL  electrical   9 of 13 items passed, 2621 s
           fail slew/func/SS: 14 pins over; worst u_read_return.entry_data[0][194]$_DFFE_PP_/SE 0.3263 ns (at most 0.32)
   PASS  parasitics   6 of 6 items passed, 2628 s
   FAIL  slack        48 of 49 items passed, 2631 s
           fail pending/setup/func/SS: nothing fails under the pending row raim_top:slack:setup/func/SS: remove the row
   PASS  corners      14 of 14 items passed, 2632 s
   PASS  ir           2 of 2 items passed, 2820 s
   PASS  mutants      2 of 2 items passed, 4792 s
   PASS  drc          3 of 3 items passed, 4971 s

Every setup and hold item of the six corners passed, the shift corners reading the slice's shift views. The
only slack failure is the stale pending row of the first routed top, which is removed. IR drop is 0.88% on VDD
and 0.53% on VSS (limit 2%), an estimate with 3 mW a macro. The mutant draw catches 26 of 30 and 18 of 20 in
control logic. Coverage stays above 90%.

Causes
------

Equivalence and the RTL comparison fail on one cause. The tree stage joins each slice's ``scan_clk`` pin to
the net of its ``core_clk`` pin, so that the slices shift on the arrivals with which they run (*Top shift
clocks*), but the RTL drives the pin from the ``scan_clk`` port. The comparison holds ``test_mode`` at 0 and
cannot see that the slice's clock muxes then ignore the pin, so the 8 slice inputs differ, and 12 registers
fed by slice outputs are left undecided behind them. The fix belongs in the RTL: a test-mode gate of the core
clock into each slice's ``scan_clk``, whose clock input the tree stage puts on that slice's ``core_clk`` leaf.
Driving the pin from the core clock without a gate made the slice's functional bench runs toggle it, which
the slice's limits refuse (*Slice sign-off on the 3:1 outline*).

The slew miss is on the scan enable pins of 14 bits of the read-return output buffer, whose two entries came
with the fix of ``cache_rd_ready`` (``402cd3e``), 6.3 ps over at SS. Placement built the ``scan_en`` tree, and
the routed ECO repaired only timing.

Timing audit
------------

The timing audit ended after 8,349 s (about 100 minutes of the 180 that ``patience = 3`` allows), and the run
ended:

.. code-block:: text

   FAIL  clocks       13 of 14 items passed, 8349 s
           fail pending/*: nothing fails under the pending row raim_top:clocks: remove the row
   FAIL  exceptions   3 of 4 items passed, 8349 s
   FAIL  constrained  19 of 20 items passed, 8350 s
   FAIL  sdc          72 of 73 items passed, 8352 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   FAIL  record       0 of 1 items passed, 0 s
   SIGNOFF FAIL raim_top (not signed off): 21 passed; failed: equiv, rtl, slack, clocks, electrical, sdc,
   constrained, exceptions, record

Clocks, exceptions, constrained, sdc and record fail only on their pending rows of the first routed top, which
had no result then; nothing fails under them now, and the rows are removed. The figures of the run are in
``runs/signoff.csv``. What stays open is equivalence, the RTL comparison and the slew.
