The top from a clean build, and its sign-off
============================================

``make signoff`` of ``cb48ed0`` from a clean checkout stopped in the top's layout, at the test control stage,
and every step that needs the top's final netlist or GDS failed after it. This record covers the two mends
that take the top to GDS and through sign-off's crossings, and the runs made on them. Every layout here was
built at 8 threads from a build folder that started empty on this machine.

The stop in the test control stage
----------------------------------

``make gds-slice views-slice`` and then ``make gds-top`` on ``cb48ed0`` reproduced the stop:

.. code-block:: text

   test control slew: 2285 nets, 12405 loads, 0 over their limit, drc violations 1
   ERROR: 0 test control loads over their slew limit, 1 drc violations
   make: *** [Makefile:223: test-nets-top] Error 1

The routed top was clean (0 violations after detailed route). The timing ECO left 9 violations and the
shift hold ECO 6, all in the rows between slice 3's top edge (y = 136.08 um) and its macros (y = 141.2 um),
at x = 252 to 257 um, where the supply's M5 straps stop short of the macros and drop via stacks to M2 on every
row, and where the ECO packed its repair buffers. Those stages leave violations for a later route to mend. The
test control stage holds every net outside the test control cone, and its route could not mend the last short
on M2 between two repair buffers' nets (``net4454``, ``net69285``), which it then counted.

Three mends were tried on that database, in this order:

* a detailed route with every net free: 1 violation left;
* five rounds that each took the wires of the two nets of every marker and routed them globally and in
  detail again, with a new router seed each round: 1 to 3 violations left in every round;
* rounds that take the wires of every net of the cells within 1.5 um of a marker: 0 violations after the
  first round (82 nets). Moving the marked cells with padding instead spread the shorts to the next via
  column (11 left after one round).

``5f74bb5`` keeps the third in the stage, up to five rounds. On ``5f74bb5`` the stage passed and the top
reached GDS: setup -73.9 ps at SS on 97 endpoints, hold +12.0 ps (func, FF) and +5.0 ps (shift, FF),
87,986 cells.

Sign-off of that layout: crossings
----------------------------------

``signoff run signoff/raim_top.toml -j 8 --record`` on the layout of ``5f74bb5`` failed crossings, and was
stopped after its placement check, since the mend changes the layout:

.. code-block:: text

   FAIL  crossings    6 of 8 items passed, 267 s
        fail synchroniser/u_ahb_regs.ack: u_ahb_regs.ack to u_ahb_regs.u_slave.u_ack_sync.stage1: stage 1 of 2
        (u_ahb_regs.u_slave.u_ack_sync.stage1) must feed one flip-flop of its own clock and nothing else, and
        feeds scan_lockup_33_0, u_ahb_regs.u_slave.u_ack_sync.stage2

Scan chain 33 ran from the synchronizer's second stage to its first and on into a lockup latch. The stitch
keeps each second stage right behind its first stage, but it took as first stages only flops fed from
another clock tree through buffers and inverters. The ack and irq crossings pass an AND gate with the core
reset (``ack && core_rst_n``, since ``899e10e``), which synthesis folds into the first stage's reset logic.
``63ef64b`` also takes a flop fed from another tree through up to two logic gates. On the placed databases the
slice keeps its 121 pairs unchanged and the top's two become four; the slice's layout came out byte for byte
the same DEF, and its GDS was written again.

Layouts of 63ef64b
------------------

The slice is the layout of ``b20baea`` (same ``final.def``): setup +51.5 ps at SS, hold +7.1 ps (func, FF),
4,761.7 um2 of cells at 58.7% utilization. ``signoff run signoff/raim_slice.toml -j 6`` on its new GDS:
SIGNOFF PASS, 28 checks, with the figures of ``runs/signoff.csv`` (setup +59.9 ps, hold +4.6 ps, die
8,310.4 um2).

The top's test control stage found no violation this time. Its final timing:

======================  ==================================
Figure                  Top of 63ef64b
======================  ==================================
Setup, func at SS       -75.0 ps, 341 endpoints, TNS -8,690.8 ps
Hold, func at FF        +9.9 ps
Hold, shift at SS, FF   +32.3 ps, +12.1 ps
Cells, cell area        77,453, 10,459.5 um2 (SLVT 5.4%)
Die                     590.112 x 196.560 um (115,992 um2)
======================  ==================================

The setup ECO's list of late registers (``reports/eco_setup_late_after.tsv``) holds 86 with negative slack,
in these groups:

=====================================================  ==========  ========================================
Start                                                  Worst (ps)  End
=====================================================  ==========  ========================================
``u_slice_0/dsk_lane_reset``, ``dsk_wcount`` and the   -75.0       ``u_link_train`` pop slot, lag, word,
other far slices' status, 160 to 320 um away                       count, lead bound, ``ahead_1``, live
``cache_wr_data``, ``cache_req_line``                   -66.3       the cache input buffers' skid and
                                                                   output registers, 9 to 70 um away
``u_slice_5/err_answer``, ``u_slice_0/err_align``      -63.3       ``u_mark_ctrl`` later answer, later
                                                                   check, mark read
``scan_tail_29``                                       -62.4       ``scan_out[29]`` (356 um of wire)
``cache_rd_ready``                                     -62.3       ``u_cmd_framing.rr_used``,
                                                                   ``u_read_return`` line filled
=====================================================  ==========  ========================================

Sign-off of 63ef64b
-------------------

``signoff run signoff/raim_slice.toml -j 6`` on the slice's GDS of this commit, then
``signoff run signoff/raim_top.toml -j 8 --record`` (75 minutes):

.. code-block:: text

   SIGNOFF PASS raim_slice: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   FAIL  electrical   11 of 13 items passed, 1047 s
        fail slew/func/SS: 9 pins over; worst max_length19944/A 0.3822 ns (at most 0.32), max_length20182/A 0.3546 ns (at most 0.32)
        fail slew/shift/SS_shift: 9 pins over; worst max_length19944/A 0.3822 ns (at most 0.32), max_length20182/A 0.3546 ns (at most 0.32)
   FAIL  slack        46 of 48 items passed, 1056 s
        fail setup/func/SS: -0.077593 ns (at least 0), u_slice_0/dsk_started[1] to u_link_train.pop_slot[3]$_SDFFE_PP0P_/D; 387 of 24558 endpoints miss, by 9.231 ns in all
        fail output_setup/func/SS: -0.011668 ns (at least 0), scan_tail_29/QN to scan_out[29]; 4 of 1233 endpoints miss, by 0.0336 ns in all
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL raim_top (not signed off): 27 passed; failed: slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Crossings, lvs, drc, ir, power, gatesim, mutants, levels and goals pass at the top. Its figures: hold +4.6 ps
(worst corner), +11.4 ps (func, FF), +10.7 ps (shift, FF); 46,296 cells synthesized, buffers and ties aside
(limit 48,000); IR drop 0.68% on VDD and 0.48% on VSS (estimates, typical macro views); mutants 26 of 30 and
17 of 20; coverage 99.18% of lines and 98.72% of branches; power 250.7 mW. The figures went to
``runs/signoff.csv``. The two failing checks' items are listed in ``signoff/pending`` under their sign-off
keys. ``signoff run signoff/raim_top.toml -j 6 --only slack,electrical --out build/so_check`` then read both
checks as open (``SIGNOFF PARTIAL raim_top (not signed off): 0 passed; open: slack, electrical``); the whole run
was not made again.

The slew round of the setup ECO ran on this layout and ended short: 15 pins were past their limit before and
after it, and its third round was undone.

Own checks on these layouts
---------------------------

Each own check of ``make signoff``'s list was run with ``make`` on these layouts; ``make check-physical``
stopped at its clock check, so its later checks were run with ``make -k``:

==================================  =======  =================================================================
Check                               Result   Figures
==================================  =======  =================================================================
``check-physical-slice``            pass     slice SLVT 0.6%, utilization 58.7%
``check-gray``                      pass     160 buses, skew at most 72.1 ps, delay at most 186.0 ps
``check-clocks``                    fail     core clock 392.8 to 513.7 ps, skew 120.8 ps (limit 100), from
                                             ``scan_tail_lockup_31`` to ``u_slice_0`` flops; lane at most
                                             200.5 ps (24.0 ps skew), transmit at most 162.5 ps (20.4 ps)
``check-scan-gates``                pass     -23.9 ps at SS, -23.2 ps at FF (limit 30 ps)
``check-slvt``                      pass     top 5.4%, whole 1.8%
``check-utilization``               pass     die 3.00:1, channels 6.048 um
``check-flat-timing``               fail     func setup -78.1 ps at SS on 721 endpoints; hold +5.1 ps (func,
                                             FF), +32.3 ps and +6.9 ps (shift, SS and FF); slice flags to the
                                             top -63.1 ps at SS
``check-scan-slice``, ``-top``      pass     4 and 36 chains shift
``check-reset-x`` and netlists      pass     RTL, slice final, top final
``check-physical-cases``            pass     every bad input fails
``check-sim-cases``                 pass     every bad input fails
``check-bench-seeds``               pass     ``test=lane_stop`` at seed 1
``check-unit-cmd-framing``          pass
``check-unit-sram-wrapper``         pass
==================================  =======  =================================================================

On the layout of ``5f74bb5`` the core clock's skew was 79.3 ps (382.1 to 461.4 ps). On this one slice 0's
flops are clocked about 50 ps later; why was not read.

Not run
-------

``make signoff`` was not run as one call on ``63ef64b``. Its steps were run one by one in one build folder:
``make gds-slice views-slice``, ``signoff run signoff/raim_slice.toml -j 6``, ``make gds-top``,
``signoff run signoff/raim_top.toml -j 8 --record`` and each own check of the Makefile's list.
