Release notes
=============

Release 1.5
-----------

Release 1.5 is the commit that first holds this section. Its layouts and figures come from one ``make signoff``
in a clean checkout of ``602ded0`` with an empty build folder, which rebuilt both levels with the same DEF as
release 1.4 (stage scripts and RTL of ``bdb2fa4``). Run record *make signoff from a clean checkout of 602ded0*.

Against release 1.4 the bench runs the answer-timeout cases ``drop_long`` and ``retrain_hold`` at the end of
``test=errors`` and ``test=reset_lane``, ``make check-unit-sram-wrapper`` checks the macro clock gates in shift,
``make check-unit-cmd-framing`` checks that a full command group closes at its last entry (``ef3c001``, after the
run, where the unit test and its cases were run again and pass), and the interface states the framing's limits
of 15 commands. The design is unchanged.

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Verdict
   * - ``raim_slice``
     - ``signoff run signoff/raim_slice.toml -j 6``, in ``make signoff`` of ``602ded0``
     - SIGNOFF PASS, 28 checks
   * - ``raim_top``
     - ``signoff run signoff/raim_top.toml -j 8``, in ``make signoff`` of ``602ded0``
     - SIGNOFF PASS, 30 checks (29 and record)

Every own check of ``make signoff`` passed after the two sign-off runs, and ``make views`` and ``make
check-views`` passed in the same checkout. ``signoff run signoff/raim_slice.toml --release`` then passed on the
slice's layout (SIGNOFF PASS, 28 checks); the top's release run was not made. Nine rows of
``signoff/pending`` stay open, each with its figure and cause there: ``lost-answer-cascade``,
``unsent-read-no-limit`` and ``model-timeout-premise`` (the answer timer), ``bench-read-latency-bound`` and
``mutant-survivors`` (the bench), ``views-sdc-reference`` and ``reset-bound-view`` (the views), ``shift-crossing-guard`` (the shift ECO)
and ``top-entry-muxes`` (the top's clock muxes). None of them is a failing check.

Release 1.4
-----------

Release 1.4 is the commit that first holds this section. Its top layout comes from the stage scripts and RTL of
``bdb2fa4`` (``make gds-top`` on 8 threads), its slice layout from ``f44ee8e``, whose slice is unchanged since
(rebuilt here with the same GDS), and its hand-off views from ``make views`` on those layouts (``make
check-views`` passes).

Against release 1.3 the read return counts its answer timeout from the oldest read's COMMAND slot with a
400-cycle limit (``642f30c``, for the failing ``make check-unit-cmd-framing``), and the setup ECO on the routed
top holds as routed the paths into and out of the lockup latches (``3596e85``) and the slices' scan clock gates
(``bdb2fa4``). ``make signoff`` starts the top's sign-off once the slice's has ended (``0013cca``). Run record
*Answer timer, held ECO paths and make signoff from a clean checkout*.

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Verdict
   * - ``raim_slice``
     - ``signoff run signoff/raim_slice.toml -j 4``, in ``make signoff`` in a clean checkout of ``f037354``
       (slice GDS as in ``bdb2fa4``)
     - SIGNOFF PASS, 28 checks
   * - ``raim_top``
     - ``signoff run signoff/raim_top.toml -j 8 --record`` on ``bdb2fa4``
     - SIGNOFF PASS, 29 checks

Every own check passes on the release layouts (the list of ``make signoff``, ``make check-views`` among them).
The one ``make signoff`` from a clean checkout, on ``f037354``, failed the top's sign-off (``levels`` and
``record``, since the slice's run had not ended) and ``make check-scan-gates`` (36.0 ps at SS); the commits above
fix both, and ``make signoff`` has not been run again. ``signoff run --release`` was not run, since rows of
``signoff/pending`` stay open, each with its figure and cause.

Release 1.3
-----------

Release 1.3 is the commit that first holds this section. Its top layout comes from the stage scripts and RTL of
``709d779`` (``make gds-top`` on 8 threads), its slice layout from ``f44ee8e``, whose slice is unchanged since,
and its hand-off views from ``make views`` on those layouts (``make check-views`` passes). The build folder
started empty, and every stage ran from the committed files.

Against release 1.2 the top's ECO times every port budget against both the top's and the flat run's
reference and leaves the reset release into the slices as routed (``0d21fa8``), and a last setup ECO on the
routed top, with the lockup latches out of the router's view and the scan clock tree held, keeps 12 ps of
setup in the layout's own timing (run records *ECO against the flat run's port reference* and *Setup ECO on
the routed top*).

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Verdict
   * - ``raim_slice``
     - ``signoff run signoff/raim_slice.toml -j 4 --record`` on ``10cd9cb`` (slice files as in ``709d779``)
     - SIGNOFF PASS, 27 checks
   * - ``raim_top``
     - ``signoff run signoff/raim_top.toml -j 8 --record`` on ``709d779``
     - SIGNOFF PASS, 29 checks

Both levels pass sign-off, in two runs made one after the other rather than in one ``make signoff`` from a
clean checkout. Every own check passes on the release layouts, flat timing of both levels in both modes at SS
and FF included, except ``make check-unit-cmd-framing``, which returns a read with ``cache_rd_error`` during a
400-cycle channel retraining (``framing-retrain-timeout``). Release 1.3 is therefore not signed off, and
``signoff run --release`` was not run. Every row of ``signoff/pending`` stays open with its figure and cause.

The commits between releases 1.2 and 1.3 built the layout of ``0d21fa8``, whose whole sign-off failed
``slack`` by 0.5 ps of setup on one endpoint (*Top sign-off of the flat-timing layout*).

Release 1.2
-----------

Release 1.2 is the commit that first holds this section. Its layouts and hand-off views are those of release
1.1. It adds the top's whole sign-off on the slice's new report, the command framing's unit test
(``make check-unit-cmd-framing``), and a second attempt at the flat timing miss, which was not taken (run
records *Top sign-off after the slice's new run* and *ECO against the flat run's port reference*).

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Verdict
   * - ``raim_slice``
     - ``signoff run signoff/raim_slice.toml -j 14 --record`` on ``a8745c0`` (inputs of ``db1c694``)
     - SIGNOFF PASS, 27 checks
   * - ``raim_top``
     - ``signoff run signoff/raim_top.toml -j 8 --record`` on ``a184e71``
     - SIGNOFF PASS, 29 checks

Both levels pass sign-off, in two runs made one after the other rather than in one ``make signoff`` from a
clean checkout. Two own checks fail on the release layouts. ``make check-flat-timing`` misses by 6.0 ps of
setup at SS on 170 cache write-data inputs and by 1.5 ps of shift hold at FF on two scan outputs
(``flat-timing``), and ``make check-unit-cmd-framing`` returns a read with ``cache_rd_error`` during a
400-cycle channel retraining (``framing-retrain-timeout``). The other own checks pass as listed for release
1.1. Release 1.2 is therefore not signed off, and ``signoff run --release`` was not run. Every row of
``signoff/pending`` stays open with its figure and cause.

Release 1.1
-----------

Release 1.1 is the commit that first holds this section. Its top layout comes from the stage scripts and RTL of
``24a136d`` (``make gds-top`` on 8 threads), its slice layout from ``f44ee8e``, whose slice is unchanged since,
and its hand-off views from ``make views`` on those layouts (``make check-views`` passes).

Against release 1.0 it drives each slice's ``scan_clk`` from a test-mode gate of the core clock in the RTL, so
that the RTL and the layout agree, repairs the slew of every net that ``scan_en`` and ``test_mode`` drive, and
adds a test-mode phase to the bench (runs records *Slice scan clock gate and scan enable slew* and *Top sign-off
with the scan clock gates*).

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Verdict
   * - ``raim_slice``
     - ``signoff run signoff/raim_slice.toml -j 14 --record`` on ``a8745c0`` (inputs of ``db1c694``)
     - SIGNOFF PASS, 27 checks
   * - ``raim_top``
     - ``signoff run signoff/raim_top.toml -j 8 --record`` on ``db1c694``
     - SIGNOFF FAIL, 28 checks passed; ``levels`` fails alone, since the slice's report of ``c851c37`` is older
       than the top RTL that the slice's bench compiles (*Top sign-off with the scan clock gates*); after the
       slice's run above, ``--only levels`` passes

Own checks on the release 1.1 layouts: flat timing misses by 6.0 ps of setup at SS on 170 cache write-data
inputs and by 1.5 ps of shift hold at FF on two scan outputs (``flat-timing``). Every other own check passes
(``make check-physical`` less flat timing, ``check-scan-top``, ``check-reset-x`` and the top's netlist,
``check-sim-cases``, ``check-bench-seeds``, ``check-physical-cases``, ``check-views``). Release 1.1 is
therefore not signed off. ``signoff run --release`` was not run, and no ``make signoff`` was run from a clean
checkout. Every row of ``signoff/pending`` stays open with its figure and cause.

Release 1.0
-----------

Release 1.0 of Scampi-RAIM is the commit that first holds this page. Its layouts come from the stage scripts and RTL of
``f44ee8e`` (``make gds-slice views-slice gds-top`` on 8 threads), and its hand-off views from ``make views``
on those layouts.

Release 1.0 is not signed off. The slice passes sign-off. The top's whole run on the release layout fails
equivalence and the RTL comparison on one cause, the slices' ``scan_clk`` pins, which the layout feeds from the
core clock tree and the RTL from the ``scan_clk`` port, and it fails the slew limit at 14 scan enable pins by
6.3 ps. Every other check passes, or fails only on a pending row of the first routed top that is now
removed. Hand-off and release therefore go on from
the best routed database, as the requirements allow.

Sign-off of release 1.0
~~~~~~~~~~~~~~~~~~~~~~~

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

Own checks of release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~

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

Open at release 1.0
~~~~~~~~~~~~~~~~~~~

Every row of ``signoff/pending`` stays open, each with its best figure and cause there. In short:

* ``raim_top:equiv``, ``raim_top:rtl``: the slices' ``scan_clk`` pins differ between the layout and the RTL.
  The fix is a test-mode gate in the RTL and a new top layout.
* ``raim_top:electrical``: slew at 14 scan enable pins of the read-return buffer, 0.3263 ns against 0.32 ns.
* ``answer-timeout-limit``, ``lost-answer-cascade``, ``interface-round-trip``, ``interface-unreleased-limit``,
  ``model-timeout-premise``: the 256-cycle answer timeout is shorter than the longest legal answer time, one
  lost answer makes the reads behind it time out, and the interface bounds neither the round trip nor the
  commands in flight.
* ``bench-read-latency-bound``, ``drop-long-outside-signoff``, ``mutant-scan-en``, ``coverage-port-admission``,
  ``stale-unit-test``, ``views-sdc-reference``: weaknesses of the bench, the views and the unit tests
  (``coverage-port-admission`` closed and ``stale-unit-test`` replaced by ``framing-retrain-timeout`` in
  release 1.2).
