Top sign-off after the slice's new run
======================================

``signoff run signoff/raim_top.toml -j 8 --record`` on commit ``a184e71``, on the top layout of ``24a136d`` and
the slice layout and views of ``f44ee8e``, the same layouts as *Top sign-off with the scan clock gates*. Every
layout stage was first confirmed unchanged (``make gds-top views-slice`` skipped all of them). Since that run,
the slice was signed off again on the bench of ``db1c694`` (``a8745c0``, SIGNOFF PASS), and the repository
changed only in documents. The run took 7,331 s.

Checks
------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 57 s
   PASS  structure    7 of 7 items passed, 66 s
   PASS  design       14 of 14 items passed, 109 s
   PASS  crossings    8 of 8 items passed, 254 s
   PASS  equiv        6 of 6 items passed, 694 s
   PASS  lvs          7 of 7 items passed, 1251 s
   PASS  bench        65 of 65 items passed, 1903 s
   PASS  coverage     6 of 6 items passed, 2009 s
   PASS  electrical   13 of 13 items passed, 2027 s
   PASS  parasitics   6 of 6 items passed, 2033 s
   PASS  slack        48 of 48 items passed, 2036 s
   PASS  corners      14 of 14 items passed, 2037 s
   PASS  grid         7 of 7 items passed, 2623 s
   PASS  rtl          6 of 6 items passed, 2625 s
   PASS  placement    4 of 4 items passed, 2662 s
   PASS  gatesim      24 of 24 items passed, 3034 s
   PASS  macros       11 of 11 items passed, 3055 s
   PASS  power        52 of 52 items passed, 3362 s
   PASS  ir           2 of 2 items passed, 3702 s
   PASS  mutants      2 of 2 items passed, 5025 s
   PASS  drc          3 of 3 items passed, 5048 s
   PASS  routing      6 of 6 items passed, 5890 s
   PASS  clocks       13 of 13 items passed, 7328 s
   PASS  exceptions   3 of 3 items passed, 7328 s
   PASS  constrained  19 of 19 items passed, 7328 s
   PASS  sdc          72 of 72 items passed, 7331 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS raim_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The figures equal those of the earlier run on the same layout: setup slack 0.0 ps and hold slack +7.0 ps over
every mode and corner, 51,902 timed endpoints, 13 exceptions covering 390 endpoints, power 256.3 mW on
``test=workload``, and a read-return rate of 51.2 GB/s. Coverage is 99.32% of lines (1,596 of 1,607) and
99.23% of branches (648 of 653), and reaches lines 193, 207 and 212 of the command framing, which the first
top runs missed. The branches not reached lie in ``link_train`` (lines 519, 554, 617 and 650) and
``rebuild_seq`` (line 133), and the lines not reached lie under them. The mutant draw leaves six survivors,
four of the whole draw and two of the control draw, as in the earlier run.

With the slice's SIGNOFF PASS on ``a8745c0``, both levels now pass sign-off on the layouts of release 1.1.
The design is still not signed off as a whole: the two runs were made one after the other, not in one
``make signoff`` from a clean checkout, and the own checks ``make check-flat-timing`` and
``make check-unit-cmd-framing`` fail (``flat-timing``, ``framing-retrain-timeout``).

Not read
--------

LVS traces the GDS's metal to the cells' pins and extracts no device, since the kit has no LVS deck, and
checks neither the macros nor the slices inside. DRC ran on 240 of the die's 1,200 windows. Power and IR drop
(0.88% on VDD, 0.53% on VSS) rest on the macros' stated power and are estimates. ``signoff run --release`` was
not run, since rows stay open in ``signoff/pending``.
