make signoff from a clean checkout of 602ded0
=============================================

``make signoff`` ran once in a fresh clone of ``602ded0``, with ``build`` linked to an empty folder, from 23:26
to 02:00 UTC (2 h 34 min), and passed: SIGNOFF PASS at both levels, and every own check after them. Its stage
scripts and RTL are those of ``bdb2fa4``, and it rebuilt both levels with the same DEF as that commit's layouts.
What changed since ``bdb2fa4`` is the bench, two own checks and documents.

Changes before the run
----------------------

Two bench cases that time the answer timeout ran only as patches outside sign-off (``drop-long-outside-signoff``).
``480ce7e`` moved them into the bench, with a third, ``lost_answer``, that shows the cascade of
``lost-answer-cascade``. ``retrain_hold`` now also fails when the retraining holds the read for no longer than
the 400-cycle timeout, since it would then test nothing. With the lane reset that restarts the retraining taken
out, it failed as intended:

.. code-block:: text

   raim_tb: held read returned 199.8 ns (225 core cycles) after it was accepted
   BENCH FAIL: the retraining held the read for 199.8 ns only, within the answer timeout (test retrain_hold, 1013.852 ns)

A CI trial of ``78c6a25``, which listed the two cases as sign-off runs 13 and 14, failed sign-off's design check:

.. code-block:: text

   FAIL  design       13 of 14 items passed, 4 s
           fail bench/runs: 14 runs (at most 12)

``602ded0`` therefore runs ``drop_long`` at the end of ``test=errors`` and ``retrain_hold`` at the end of
``test=reset_lane``, as ``test=reset_lane`` already ends with ``lane_burst``. Both runs pass at the simulator's
default seed and at seeds 1 to 3 on the RTL (the dropped answer returns after 370.7 to 375.4 ns, the held read
after 618.9 to 654.5 ns), and sign-off's gate simulation of the two runs alone passed from all four start
states on the synthesized netlist of ``bdb2fa4``, the same RTL. ``lost_answer`` stays outside sign-off's runs.

``make check-unit-sram-wrapper`` (``4407055``) is a unit test of the SRAM wrapper's clock gates: no gated clock
pulses while ``scan_en`` is high, in test mode or not, the macro keeps its words through 300 shift cycles with
both ports enabled, and both clocks pulse in every capture cycle. It makes 4,504 checks. The sign-off mutant that
drops ``scan_en`` from the gates' test enable (``mutant-scan-en``) fails it after 266 cycles, and that case is
part of ``make check-sim-cases``. The test is among ``make signoff``'s own checks and, with
``make check-unit-cmd-framing``, in CI. The interface states the framing's limits of 15 commands
(``6c494a6``, ``interface-unreleased-limit``).

The run
-------

Two other jobs ran beside the first 45 minutes, while the layouts were built: sign-off's gate simulation of
the two changed bench runs, and a CI trial. Nothing ran beside the top's sign-off or the own checks. The
slice's sign-off ran on 6 cores beside the top's layout, and the top's started once it had ended:

.. code-block:: text

   === signoff run signoff/raim_slice.toml (its last lines)
   PASS  record       16 of 16 items passed, 0 s
   figures: ... power_mw=18 period_ns=0.8888 setup_slack_ns=0.083049 hold_slack_ns=0.004069 ...
   SIGNOFF PASS raim_slice: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   === signoff run signoff/raim_top.toml -j 8
   PASS  bench        65 of 65 items passed, 1335 s
   PASS  coverage     6 of 6 items passed, 1906 s
   PASS  gatesim      24 of 24 items passed, 2179 s
   PASS  mutants      2 of 2 items passed, 3407 s
   PASS  routing      6 of 6 items passed, 3989 s
   PASS  sdc          72 of 72 items passed, 5075 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   figures: ... power_mw=257.13 period_ns=0.8888 setup_slack_ns=0 hold_slack_ns=0.005735 ...
   SIGNOFF PASS raim_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   ...
   check_gray_buses: raim_top PASS     160 buses, worst skew 94.5 ps, worst delay 213.1 ps
   check_clock_trees: raim_top PASS    core_clk 363.8 to 456.3 ps, skew 92.5 ps
   check_scan_gates: raim_top SS PASS  worst gap -16.6 ps (limit 30.0)
   check_scan_gates: raim_top FF PASS  worst gap -12.9 ps (limit 30.0)
   check_flat_timing: raim_top func SS PASS   setup WNS -0.0 ps (latches), hold 21.4 ps
   check_flat_timing: raim_top func FF PASS   setup 34.1 ps, hold 5.5 ps
   check_flat_timing: raim_top shift SS PASS  hold 22.3 ps
   check_flat_timing: raim_top shift FF PASS  hold 5.5 ps
   check-physical-cases: PASS
   check-sim-cases: PASS
   bench: +verilator+seed+1 +test=lane_stop PASS
   unit cmd_framing: PASS
   unit sram_128x64: PASS
   failed steps: none

The top passes 30 checks where ``bdb2fa4``'s run with ``--record`` passed 29: without ``--record`` the record
check compares the run's figures with ``runs/signoff.csv`` and passes. Setup is 0 at the lockup latches that
borrow, as on ``bdb2fa4``, and hold is +7.0 ps in the functional mode and +5.7 ps in shift at FF
(``u_slice_6/wr_data[70]``). The bench changes leave coverage (99.32% of lines, 99.24% of branches) and the
mutant draws (26 of 30 and 18 of 20) as they were: the same six survivors, of which 19 is caught by ``make
check-unit-sram-wrapper``. ``make views`` and ``make check-views`` then ran in the same checkout, from the
README's commands.

After the run, ``ef3c001`` extended ``make check-unit-cmd-framing`` with a group of ten reads whose COMMAND slots
must carry sequence numbers 0, 1 to 8 and 9, which catches survivor 96 (case ``framing_group_end_missed`` of
``make check-sim-cases``). The unit test and the framing and SRAM cases were run again on that commit and pass,
and CI ran on the commit that first holds this record. Survivor 13 resets one bit of the release pipeline's
valid flags to 1, which releases sequence number 0 and write-buffer line 0 once, five slots after reset, before
any release can have moved them; it is taken as equivalent by reasoning, not proved. The other survivors stay
listed as ``mutant-survivors``.

Figures
-------

The layouts equal those of ``bdb2fa4`` (same DEF at both levels), so every layout figure of its record holds.

=========================================  ============================  ============================
Figure                                     ``bdb2fa4`` (separate runs)   ``602ded0`` (make signoff)
=========================================  ============================  ============================
Slice sign-off                             SIGNOFF PASS, 28 checks       SIGNOFF PASS, 28 checks
Top sign-off                               SIGNOFF PASS, 29 checks       SIGNOFF PASS, 30 checks
Top setup, hold func FF, hold shift FF     0.0, +7.0, +5.7 ps            0.0, +7.0, +5.7 ps
Top coverage, lines and branches           99.32%, 99.24%                99.32%, 99.24%
Top mutants, all and control               26 of 30, 18 of 20            26 of 30, 18 of 20
Top power, IR on VDD and VSS (estimates)   257.1 mW, 0.88%, 0.53%        257.1 mW, 0.88%, 0.53%
Own checks                                 all pass                      all pass
``signoff/pending`` rows                   11                            9
=========================================  ============================  ============================

Not run
-------

``signoff run signoff/raim_slice.toml --release -j 6`` ran after it in the same checkout, updated to
``337f5c6`` (documents and tests only), on the layouts of the run, from 02:08 to 02:53 UTC (report.json:
verdict PASS, release true). The project's own rows of ``signoff/pending`` do not stop it. Its last lines:

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   figures: bench_read_rate_gbyte_s_x10=512 synth_cells=26643 die_area_um2=8310.4 core_area_um2=8118.1 cell_area_um2=4757.7 wire_length_um=1.7328e+05 power_mw=18 period_ns=0.8888 setup_slack_ns=0.083049 hold_slack_ns=0.004069 timed_endpoints=27486 exceptions=11 excepted_endpoints=1090 max_delays_ns=0.5
   SIGNOFF PASS raim_slice: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The top's release run was not made. It takes about as long as the top's sign-off (85 minutes here), which did
not fit after the slice's. The supply-pin netlists had no LVS
against the GDS; ``make check-views`` compares them with the layout database that wrote them.
