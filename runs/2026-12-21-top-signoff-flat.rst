Top sign-off of the flat-timing layout
======================================

``signoff run signoff/raim_top.toml -j 8 --record`` on commit ``0d21fa8``, on the top layout that the ECO
against both port references with the reset release held gives (*ECO against the flat run's port reference*),
and the slice layout and views of ``f44ee8e``. The run took 6,993 s.

Checks
------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 62 s
   PASS  design       14 of 14 items passed, 63 s
   PASS  structure    7 of 7 items passed, 69 s
   PASS  crossings    8 of 8 items passed, 729 s
   PASS  bench        65 of 65 items passed, 1014 s
   PASS  lvs          7 of 7 items passed, 1073 s
   PASS  placement    4 of 4 items passed, 1491 s
   PASS  equiv        6 of 6 items passed, 1648 s
   PASS  coverage     6 of 6 items passed, 2258 s
   PASS  rtl          6 of 6 items passed, 2317 s
   PASS  grid         7 of 7 items passed, 2420 s
   PASS  electrical   13 of 13 items passed, 2551 s
   PASS  parasitics   6 of 6 items passed, 2556 s
   FAIL  slack        47 of 48 items passed, 2557 s
           fail setup/func/SS: -0.000499 ns (at least 0), u_slice_0/dsk_lane_reset[3] to
           u_link_train.lane_down_event$_SDFF_PP0_/D; 1 of 25296 endpoints miss, by 0.000499 ns in all
   PASS  corners      14 of 14 items passed, 2558 s
   PASS  power        52 of 52 items passed, 2588 s
   PASS  gatesim      24 of 24 items passed, 2817 s
   PASS  macros       11 of 11 items passed, 3038 s
   PASS  ir           2 of 2 items passed, 3112 s
   PASS  drc          3 of 3 items passed, 4486 s
   PASS  mutants      2 of 2 items passed, 4545 s
   PASS  routing      6 of 6 items passed, 5445 s
   PASS  exceptions   3 of 3 items passed, 6990 s
   PASS  clocks       13 of 13 items passed, 6990 s
   PASS  constrained  19 of 19 items passed, 6990 s
   PASS  sdc          72 of 72 items passed, 6993 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF FAIL raim_top (not signed off): 28 passed; failed: slack

Setup misses by 0.5 ps on one endpoint, the deskew lane reset of slice 0 into the lane-down event register of
the training unit, through 23 SLVT cells:

.. code-block:: text

     0.3183    0.5782 v u_slice_0/dsk_lane_reset[3] (raim_slice)
     ...
     0.0094    1.2397 v _081373_/Y (AOI21xp5_ASAP7_75t_SL)
               1.2397   data arrival time
               1.2392   data required time
              -0.0005   slack (VIOLATED)

The layout's own timing of the same path, with the finish stage's parasitics, reads +4.9 ps. Sign-off
extracts afresh and reads it 5.4 ps slower. The ECO aimed for 12 ps of setup slack and ended short of its aim
on this path, as on the others from the far slices into ``link_train``. The other figures hold: hold slack
+7.0 ps, 51,902 timed endpoints, cell area 10,634 um² (10,326 um² before), power 256.9 mW on
``test=workload``, IR drop 0.88% on VDD and 0.53% on VSS (estimates with 3 mW a macro), coverage 99.32% of
lines and 99.23% of branches, and mutants 26 of 30 and 18 of 20 with the same six survivors.

The miss is listed as ``raim_top:slack``. The fix is a scripted setup ECO on the routed top that keeps margin
on these paths against sign-off's extraction, followed by a whole sign-off run.

Not read
--------

LVS traces the GDS's metal to the cells' pins and extracts no device, since the kit has no LVS deck, and
checks neither the macros nor the slices inside. DRC ran on 240 of the die's 1,200 windows. Power and IR drop
rest on the macros' stated power and are estimates.
