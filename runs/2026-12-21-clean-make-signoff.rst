Answer timer, held ECO paths and make signoff from a clean checkout
===================================================================

Three changes went into the layouts of this record, and ``make signoff`` ran once from a clean checkout with an
empty build folder.

RTL change: the answer timer counts from the COMMAND slot
---------------------------------------------------------

``make check-unit-cmd-framing`` failed on the RTL of ``709d779``: in a 400-cycle retraining of channel 2 under
reads alone, a read framed behind the 15 commands that the framing may send during a retraining waited until the
retraining ended and returned with ``cache_rd_error`` although no answer was lost (``framing-retrain-timeout``).
That failing test is the reason for the change of ``642f30c``: ``cmd_framing`` keeps the sequence number after
the last command sent and tells the read return when the oldest unanswered read's COMMAND slot has gone out,
and the read return counts its answer timeout only from then, with a 400-cycle limit derived in *Answer time
limit* of doc/models.rst (388.84 cycles for the longest legal answer). The top gained 67 synthesized cells
(44,857). The change closes ``framing-retrain-timeout``, ``answer-timeout-limit`` and ``interface-round-trip``
and opens ``unsent-read-no-limit`` in ``signoff/pending``. With it, ``make check-unit-cmd-framing``,
``check-sim-cases`` (with two new failing cases of the framing) and ``check-bench-seeds`` pass.

Setup ECO: the paths into and out of the lockup latches
-------------------------------------------------------

The setup ECO (``flow/top/eco_setup.tcl``) leaves the 36 lockup latches out of its repair with
``set_false_path -to`` them. A trial of the new RTL showed the hazard listed as ``eco-lockup-paths``: the
finish stage read -30.7 ps at SS from ``scan_tail_lockup_16`` to ``scan_tail_16/SI``. Timed before and after
the stage, the path from ``u_slice_4/scan_out[0]`` into the latch had grown from 964.8 ps to 1,159.7 ps: with
the path cut, its buffers read no slack, and the ECO turned ``rebuffer5665`` from BUFx12f into BUFx2,
``rebuffer5661`` from BUFx12 into BUFx2 and added four length buffers. The latch borrowed the 195 ps and passed
them to the tail's scan input.

``3596e85`` holds as routed the nets and buffers from the cell that drives each latch to the latch, and from
the latch to its scan inputs: 235 nets and 163 buffers. Four of those nets also feed other logic, the outputs
of four flops of the AHB slave on ``fabric_clk``, whose other paths keep over 17 ps of setup. On the layout of
``f037354`` the finish stage reads the latch paths as met and the worst other core_clk path at +17.9 ps, and
sign-off reads the worst latch input at +1.3 ps (``scan_tail_lockup_9/D``, the rest borrowing exactly).

Setup ECO: the slices' scan clock gates
---------------------------------------

The first ``make signoff`` (below) failed ``make check-scan-gates`` at SS: slice 3's ``scan_clk`` pin arrived
36.0 ps after its ``core_clk`` pin in shift mode, against the 30 ps that DR-33 allows (21.0 ps at FF passed).
Timed on each stage's database, the gap was 14.3 ps after the test control stage and 36.0 ps after the setup
ECO. The ECO had split the net from the slice's test-mode clock gate to its ``scan_clk`` pin with a long-wire
buffer (``wire71448``): in functional mode the gate holds that pin low, so the repair takes the net for a plain
wire, as it took the scan clock tree before ``709d779``. ``bdb2fa4`` holds the eight gates and their nets to
the slices as routed. The stage then reads the gap at 14.3 ps again, worst -16.6 ps at SS and -12.9 ps at FF
(``make check-scan-gates``).

make signoff from a clean checkout
----------------------------------

``make signoff`` ran in a fresh clone of ``f037354`` with ``build`` linked to an empty folder, from 16:21 for
2 h 41 min. That commit ran the slice's sign-off in the background beside both the top's layout and the top's
sign-off. Its summary:

.. code-block:: text

   SIGNOFF PASS raim_slice: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   FAIL  levels       0 of 1 items passed, 0 s
           fail raim_slice: no run of its own has judged this GDS; see 'signoff help levels'
   FAIL  record       15 of 16 items passed, 0 s
           fail power_mw: 113.14, recorded as 257 (within 5.14)
   SIGNOFF FAIL raim_top (not signed off): 28 passed; failed: levels, record; not applicable: frozen, antenna, rebuilt, faults
   check_scan_gates: raim_top SS FAIL
   failed steps: [signoff run signoff/raim_top.toml -j 8] [make check-physical]

Both sign-off failures have one cause. The top's run started while the slice's was still going, so levels
found no finished slice run on the same GDS, and power counted none of the slices' own power (8 x 18.0 mW, the
difference to about 257 mW). Every other check of the top passed, slack included (setup +15.3 ps at SS outside
the latches, hold +5.7 ps at FF). ``0013cca`` therefore starts the top's sign-off only once the slice's has
ended; the slice's run still overlaps the top's layout, on 6 cores. The own-check step stopped at
``check-scan-gates`` (above); ``check-slvt``, ``check-utilization`` and ``check-flat-timing``, run as separate
targets in the same clone after it, passed. Every other own check of the list passed.

A rerun of the top's sign-off alone on that layout was stopped at 2,957 s, when the scan gate fix was ready.

Layout and sign-off of ``bdb2fa4``
----------------------------------

The stage scripts of ``bdb2fa4`` ran in a worktree whose build folder held the clean clone's stages up to the
test control nets; ``make gds-top`` at 8 threads rebuilt the slice (identical GDS and DEF, by SHA-256) and ran
the setup ECO and the finish stage.

``signoff run signoff/raim_top.toml -j 8 --record`` then ran in that worktree, with the slice's run of the clean
checkout copied into its ``build/signoff/raim_slice`` (the same slice GDS; ``--only levels`` accepted it). It
took 5,909 s:

.. code-block:: text

   PASS  bench        65 of 65 items passed, 1349 s
   PASS  coverage     6 of 6 items passed, 2254 s
   PASS  slack        48 of 48 items passed, 2497 s
   PASS  ir           2 of 2 items passed, 2834 s
   PASS  drc          3 of 3 items passed, 4022 s
   PASS  mutants      2 of 2 items passed, 4175 s
   PASS  routing      6 of 6 items passed, 5163 s
   PASS  sdc          72 of 72 items passed, 5909 s
   PASS  levels       1 of 1 items passed, 0 s
   figures: ... power_mw=257.13 period_ns=0.8888 setup_slack_ns=0 hold_slack_ns=0.005735 ...
   SIGNOFF PASS raim_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup is 0 at the lockup latches that borrow, +1.2 ps at ``scan_tail_lockup_9/D``, which does not, and +11.3 ps
at every flop (``u_link_train.ahead_1[3][3]`` from ``u_slice_0/dsk_wcount[19]``). Hold is +7.0 ps in the
functional mode and +5.7 ps in shift at FF (``u_slice_6/wr_data[70]``). Coverage is 99.32% of lines and 99.24%
of branches, mutants 26 of 30 and 18 of 20, power 257.1 mW and IR drop 0.88% on VDD and 0.53% on VSS
(estimates with 3 mW a macro). ``runs/signoff.csv`` holds the recorded figures.


Figures
-------

Layout figures are from the finish stage of each commit, at 8 threads.

============================================  =====================  =====================  =====================
Figure                                        ``709d779``            ``f037354``            ``bdb2fa4``
============================================  =====================  =====================  =====================
Top synthesized cells                         44,790                 44,857                 44,857
Layout setup, core_clk at SS, latches apart   +12.7 ps               +17.9 ps               +17.8 ps
Layout hold at FF, func and shift             +7.1 ps, +7.1 ps       +7.4 ps, +7.4 ps       +7.4 ps, +7.4 ps
Top cells, cell area                          81,272, 10,643.4 um²   78,586, 10,465.9 um²   78,589, 10,466.1 um²
SLVT share of the top                         5.0%                   12.3%                  12.3%
Scan gate gap at SS, worst                    23.0 ps                36.0 ps (slice 3)      -16.6 ps
Router DRC after finish                       0                      0                      0
============================================  =====================  =====================  =====================

The top's SLVT share rose from synthesis on: the new netlist placed with 18.0% SLVT against 7.5% before, and
the limit is 32%.

Own checks of ``bdb2fa4``
------------------------

The whole list of ``make signoff``'s own checks ran in the worktree of ``bdb2fa4``, one after another, with
``make views`` and ``make check-views`` after them; none failed:

.. code-block:: text

   check_gray_buses: raim_top PASS     160 buses, worst skew 94.5 ps, worst delay 213.1 ps
   check_clock_trees: raim_top PASS    core_clk 363.8 to 456.3 ps, skew 92.5 ps
   check_scan_gates: raim_top SS PASS  worst gap -16.6 ps (limit 30.0)
   check_scan_gates: raim_top FF PASS  worst gap -12.9 ps (limit 30.0)
   check_cells slvt: PASS              slice 0.7%, top 12.3%, whole 3.6%
   check_cells utilization: PASS       slice 58.5%, die 3.00:1, channels 6.048 um
   check_flat_timing: func SS PASS     setup 0.0 ps (latches), flags +37.9 ps, mark +66.2 ps
   check_flat_timing: func FF PASS     hold +5.5 ps, flags +33.6 ps, mark +50.0 ps
   check_flat_timing: shift SS PASS    hold +22.3 ps
   check_flat_timing: shift FF PASS    hold +5.5 ps
   scan: raim_slice PASS, scan: raim_top PASS (36 chains)
   check-reset-x, both netlists, check-physical-cases, check-sim-cases, check-bench-seeds: PASS
   unit cmd_framing: PASS
   check-views: PASS
   failed steps: none

The reset bound into the slices' transmit domains reads +46.3 ps flat at SS. Timed alone from the views, the
top reads -19.0 ps of functional setup at SS on ``scan_out[29]`` and -21.0 ps of shift hold at FF on
``scan_out[34]``, estimates without common-path credit (``views-sdc-reference``); sign-off meets both.
