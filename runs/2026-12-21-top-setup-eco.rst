Setup ECO on the routed top
===========================

The top's whole sign-off of ``0d21fa8`` missed setup at SS by 0.5 ps on one endpoint, from the deskew lane
reset of slice 0 into the lane-down event register of the training unit (*Top sign-off of the flat-timing
layout*). The layout's own timing read the same path at +4.9 ps. The first ECO had aimed for 12 ps and ended
short of its aim on the paths from the far slices into ``link_train``.

The build folder started empty for this run. ``make views-slice gds-top`` at 8 threads rebuilt the slice and
the top from the committed files of ``10cd9cb`` and gave the layout of ``0d21fa8`` again, with the same 80,490
top cells and 10,586.7 um² of cell area, and the same 4.9 ps on that path.

Cause
-----

A first try of a new ECO stage after the test control nets, at the same aim with every gain kept
(``-all_gains`` and ``-more_rounds`` of the router's routed repair), changed nothing. Its log shows why. The
router judges each round by the worst setup slack, and the worst was 0.000 from the 36 lockup latches at the
ends of the chains, which borrow time and so read a slack of exactly 0 whatever their wires:

.. code-block:: text

   [INFO RCX-0910] Routed: setup slack 0.000, total 0.000, hold slack 7.150, pins at or over limits 281.
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-9926] The worst path ends at the latch scan_tail_lockup_8. ...
   [INFO RCX-0912] Round 1 undone: what it won weighs less than what it lost in total slack, hold or limits:
                   setup slack -0.340, ...
   [INFO RCX-0970] The rounds end short of the target (setup, limits), since round 3 was undone.

Every round that gained on the training unit's paths was undone. The first ECO met the same wall, which is why
it stopped at +4.9 ps.

Fix
---

The setup ECO (``flow/top/eco_setup.tcl``, ``make eco-setup-top``) reads the functional mode at SS and FF,
moves the port budgets against both clock references and holds the reset release as the first ECO does, and
leaves the lockup latches out of the repair. In functional mode each latch drives, through buffers, only the
scan input of the flop or slice after it, which ``scan_en`` deselects. The script checks this for each latch
and stops otherwise (its first version stopped on a latch that drives a buffer, and now follows buffers).
Shift mode and sign-off time the latches as the constraints give them. The shift hold session of the first
ECO then runs again on the result.

With the latches left out, the router read 4.9 ps and kept three of four rounds (the run of ``aa11826``):

.. code-block:: text

   [INFO RCX-0910] Routed: setup slack 4.882, total 0.000, hold slack 7.150, pins at or over limits 281.
   [INFO RCX-0911] Round 1 kept: setup slack 8.214, ...
   [INFO RCX-0912] Round 2 undone: ... setup slack 7.335, ...
   [INFO RCX-0911] Round 3 kept: setup slack 12.398, ...
   [INFO RCX-0911] Round 4 kept: setup slack 12.410, ...

That layout met setup, but the shift-mode timing of its finish stage showed every ``scan_clk`` arrival 144 to
154 ps later than before the ECO (955.3 to 1,109.0 ps at SS at the latest register). In functional mode
``scan_clk`` is no clock, so the repair took its tree, from the port to the clock muxes, for plain wires: it
turned the trunk buffer ``clkbuf_1_0_0_scan_clk`` from BUFx12f (SLVT) into BUFx2 (LVT) and put three limit
buffers behind it. Shift timing still met, but the ECO had no reason to touch that tree, and the whole
sign-off started on that layout was stopped. The ECO now holds the 325 nets and 324 buffers of the scan clock
tree as routed (325 nets and 324 buffers), and the stage ran again at ``709d779``. Shift insertion at SS is
back at 726.2 to 955.6 ps.

Results
-------

Layout figures are from ``make gds-top`` at ``709d779``. The sign-off figures of ``0d21fa8`` are from its
whole run, those of ``709d779`` from the whole runs below.

============================================  =====================  =====================
Figure                                        ``0d21fa8``            ``709d779``
============================================  =====================  =====================
Layout setup, core_clk at SS, latches apart   +4.9 ps                +12.7 ps
Sign-off setup, lane_down_event               -0.5 ps                +7.8 ps
Sign-off setup, latches (borrowing)           0.0 ps                 0.0 ps
Sign-off hold at FF                           +7.0 ps                +7.0 ps
Layout hold at FF, func and shift             +7.1 ps, +5.5 ps       +7.1 ps, +7.1 ps
Top cells, cell area (layout)                 80,490, 10,586.7 um²   81,272, 10,643.4 um²
SLVT share of the top                         5.0%                   5.0%
Power on ``test=workload`` (estimate)         256.9 mW               257.0 mW
Router DRC after the ECO                      0                      0
============================================  =====================  =====================

The 782 added cells are mostly buffers of the limit repair on nets into and over the slices, which each round
makes first. Sign-off's extraction still reads the long paths about 5 ps slower than the layout's.

Whole sign-off runs
-------------------

``signoff run signoff/raim_slice.toml -j 4 --record`` ran on ``10cd9cb``, whose slice files are those of
``709d779``, in 86 minutes: SIGNOFF PASS, 27 checks, with the figures of its run on ``a8745c0`` (setup
+83.0 ps, hold +4.1 ps). ``signoff run signoff/raim_top.toml -j 8 --record`` ran on ``709d779`` in 6,671 s:

.. code-block:: text

   PASS  crossings    8 of 8 items passed, 663 s
   PASS  bench        65 of 65 items passed, 1907 s
   PASS  coverage     6 of 6 items passed, 2192 s
   PASS  electrical   13 of 13 items passed, 2276 s
   PASS  slack        48 of 48 items passed, 2284 s
   PASS  ir           2 of 2 items passed, 2895 s
   PASS  drc          3 of 3 items passed, 4196 s
   PASS  mutants      2 of 2 items passed, 4288 s
   PASS  routing      6 of 6 items passed, 5163 s
   PASS  sdc          72 of 72 items passed, 6647 s
   SIGNOFF PASS raim_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Coverage is 99.32% of lines and 99.23% of branches, mutants 26 of 30 and 18 of 20, IR drop 0.88% on VDD and
0.53% on VSS (estimates with 3 mW a macro). ``runs/signoff.csv`` holds the recorded figures.

The own checks pass on these layouts except ``make check-unit-cmd-framing`` (``framing-retrain-timeout``).
``make check-physical`` reads flat functional setup 0.0 ps at SS (the latches) and hold +4.7 ps at FF, shift
hold +23.5 ps at SS and +5.5 ps at FF, the mark paths at +14.6 ps (flags to the top) and +16.1 ps (mark to
the slices) of setup, Gray buses at 94.5 ps of skew and 213.1 ps of delay, core insertion 374.3 to 459.8 ps
with 85.5 ps of skew, and slice utilization 58.5%. ``make views`` and ``make check-views`` pass.

Weakness
--------

Leaving the latches out also leaves the paths into and out of them unguarded in the ECO. A trial of the same
stages on a layout of other RTL showed the hazard: the finish stage read -30.7 ps at SS from
``scan_tail_lockup_16`` to ``scan_tail_16/SI``, since the latch borrowed more after the repair and handed the
delay on. On the layout here the finish stage reads these paths as met, and sign-off times them. Holding the
nets and cells of those paths as routed in the ECO, as the scan clock tree is held, would close the gap. The
item is listed as ``eco-lockup-paths``.

Not read
--------

The run of ``aa11826`` was judged by the layout's timing and by sign-off's slack and electrical checks
(``--only slack,electrical``: lane_down_event at +7.5 ps), and its whole sign-off was stopped for the scan
clock tree. No other aim than 12 ps was tried. The two levels were signed off in two runs, not in one
``make signoff``, and ``signoff run --release`` was not run.
