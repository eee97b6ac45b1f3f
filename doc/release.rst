Release 1.0
===========

Release 1.0 of Scampi-RAIM is commit ``{RELEASE_COMMIT}``. Its layouts come from the stage scripts and RTL of
``f44ee8e`` (``make gds-slice views-slice gds-top`` on 8 threads), and its hand-off views from ``make views``
on those layouts.

{RELEASE_STATUS}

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
     - {TOP_VERDICT}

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
     - {SIM_CASES}
   * - ``make check-views``, ``make check-views-cases``
     - {VIEW_CHECKS}

Open at the release
-------------------

Every row of ``signoff/pending`` stays open, each with its best figure and cause there. In short:

{PENDING_SUMMARY}
