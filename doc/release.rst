Release 1.0
===========

Release 1.0 of Scampi-RAIM is the commit that first holds this page. Its layouts come from the stage scripts and RTL of
``f44ee8e`` (``make gds-slice views-slice gds-top`` on 8 threads), and its hand-off views from ``make views``
on those layouts.

Release 1.0 is not signed off. The slice passes sign-off. The top's whole run on the release layout fails
equivalence and the RTL comparison on one cause, the slices' ``scan_clk`` pins, which the layout feeds from the
core clock tree and the RTL from the ``scan_clk`` port, and it fails the slew limit at 14 scan enable pins by
6.3 ps. Every other check passes, or fails only on a pending row of the first routed top that is now
removed. Hand-off and release therefore go on from
the best routed database, as the requirements allow.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Verdict
   * - ``raim_slice``
     - ``signoff run signoff/raim_slice.toml -j 6 --record`` on ``c851c37``
     - SIGNOFF PASS, 27 checks (*Slice sign-off on the 3:1 outline*)
   * - ``raim_top``
     - ``signoff run signoff/raim_top.toml -j 8 --record`` on ``6a0f2fd``
     - SIGNOFF FAIL, 21 checks passed: equiv, rtl and electrical fail; slack, clocks, sdc, constrained,
       exceptions and record fail only on stale pending rows, now removed (*Top sign-off on the 3:1 outline*)

The two runs were made one after the other as ``make signoff`` makes them, on layouts built by the same make
targets, but not in one ``make signoff`` from a clean checkout, which takes about four hours. ``signoff run
--release`` was not run.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result on the release layouts
   * - ``make check-physical-slice``, ``make check-physical``
     - pass: Gray buses, insertion and skew, SLVT share, utilization, channels, aspect, and flat timing in
       both modes at SS and FF
   * - ``make check-scan-slice``, ``make check-scan-top``
     - pass: 4 and 36 chains shift
   * - ``make check-reset-x``, ``check-reset-x-slice-netlist``, ``check-reset-x-top-netlist``
     - pass: no control output unknown after reset
   * - ``make check-physical-cases``
     - pass: every physical check fails on its bad input
   * - ``make check-sim-cases``, ``make check-bench-seeds``
     - pass: every simulation check fails on its bad input; ``test=lane_stop`` passes at both seeds
   * - ``make check-views``, ``make check-views-cases``
     - pass: each view is checked, and each bad view fails its check

Open at the release
-------------------

Every row of ``signoff/pending`` stays open, each with its best figure and cause there. In short:

* ``raim_top:equiv``, ``raim_top:rtl``: the slices' ``scan_clk`` pins differ between the layout and the RTL.
  The fix is a test-mode gate in the RTL and a new top layout.
* ``raim_top:electrical``: slew at 14 scan enable pins of the read-return buffer, 0.3263 ns against 0.32 ns.
* ``answer-timeout-limit``, ``lost-answer-cascade``, ``interface-round-trip``, ``interface-unreleased-limit``,
  ``model-timeout-premise``: the 256-cycle answer timeout is shorter than the longest legal answer time, one
  lost answer makes the reads behind it time out, and the interface bounds neither the round trip nor the
  commands in flight.
* ``bench-read-latency-bound``, ``drop-long-outside-signoff``, ``mutant-scan-en``, ``coverage-port-admission``,
  ``stale-unit-test``, ``views-sdc-reference``: weaknesses of the bench, the views and the unit tests.
