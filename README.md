# Scampi-RAIM

Scampi-RAIM is the RAIM data path of a mainframe memory controller, built in
ASAP7 for a 1.125 GHz core clock. A 256-byte line is striped over four data
channels and one XOR parity channel, each an eight-lane 16 Gb/s link to a
buffer chip, so a line survives the loss of any one channel. Eight hardened
slices (`raim_slice`, one lane of every channel each) stand under the top
(`raim_top`), which holds training and deskew, channel marks, command
framing, the cache input buffers, the rebuild sequencer, AHB-Lite registers
and 16 register-file macros for the write and read-return buffers. The die
is 590.112 x 196.560 um (3.00:1).

<img src="doc/images/raim_top_floorplan.png" width="600" alt="raim_top: eight slices along the bottom edge, split by the keep-out at the centre, and the band above them with a macro pair over each slice and the top's placed cells">

The RTL of this commit repairs faults of resets, transmit FIFOs and
transmit resets, training at the largest skew, read answers, rebuild
write-backs and the write rate, late answers on a reused sequence number, a
lost answer in a rebuild and a retraining of every channel at the largest
skew. **The top is not signed off.** Every figure below comes from the
layouts of `63ef64b`, built at 8 threads from an empty build folder, and
from one run of each step of `make signoff` on them
([runs/2026-12-24-clean-top-layout.rst](runs/2026-12-24-clean-top-layout.rst)).
The slice has SIGNOFF PASS in 28 checks. The top reaches GDS, clean of
rule violations, and its sign-off of `63ef64b` ended SIGNOFF FAIL on two checks, slack and electrical: setup misses by 77.6 ps at SS
on the far slices' status paths into link training and on the cache
inputs, 9 pins are over the slew limit, and `make check-clocks` reads
120.8 ps of core clock skew against 100; each is listed in
`signoff/pending` with its figure, and `signoff run signoff/raim_top.toml --only slack,electrical` with those
rows reads both checks as open (SIGNOFF PARTIAL); the whole run was not
made again. `make signoff` on this commit therefore
ends with failed steps. Three bench tests of resets outside the sign-off
runs fail (`reset-tests-misses`). The RTL was frozen at `cad7363`; each
later RTL change names its report, review or failing test in its commit.
Releases 1.0 to 1.5 are described in [doc/release.rst](doc/release.rst).

## Targets and results

Every figure comes from the layouts of `63ef64b` (8 threads): sign-off
figures from `signoff run signoff/raim_slice.toml -j 6` and
`signoff run signoff/raim_top.toml -j 8 --record`, own checks from the
targets named in the last column. Timing is at SS for setup and FF for
hold, with extracted wires, propagated clocks, 5% derates and the
specification's uncertainty. The macros have a typical-only timing view,
so top figures that touch them are estimates. The run records are in
[runs/](runs/index.rst).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Slice setup and hold, both modes | no negative slack | setup +59.9 ps, hold +4.6 ps (func, FF), shift hold +5.7 ps (FF) | sign-off of `raim_slice` |
| Top setup and hold, both modes | no negative slack | **setup -77.6 ps at SS on 387 endpoints**, scan_out[29] -11.7 ps; hold +4.6 ps (worst corner), +11.4 ps (func, FF), +10.7 ps (shift, FF) | sign-off of `raim_top` |
| Flat timing of top and slices | no negative slack | **func setup -78.1 ps at SS on 721 endpoints**, hold +5.1 ps at FF; shift hold +32.3 ps at SS, +6.9 ps at FF | `make check-flat-timing` |
| Mark paths, cycles 5 and 6 (flat) | no negative slack | **flags to the top: setup -63.1 ps (SS)**, hold +28.5 ps (FF); mark to the slices: setup +135.8 ps, hold +37.0 ps | same |
| Core insertion and skew, all partitions | 595 ps, 100 ps | 392.8 to 513.7 ps, **120.8 ps** | `make check-clocks` |
| Lane and transmit insertion and skew | 350 ps, 80 ps | lane at most 200.5 ps with 24.0 ps of skew, transmit at most 162.5 ps with 20.4 ps | same |
| Slice scan clock against core clock pin, shift | within 30 ps (DR-33) | -23.9 ps at SS, -23.2 ps at FF | `make check-scan-gates` |
| Gray pointer buses (160) | 150 ps skew, 500 ps to the synchronizer | 160 found, at most 72.1 ps skew and 186.0 ps delay | `make check-gray` |
| SLVT share | at most 32% | slice 0.6%, top 5.4%, whole 1.8% | `make check-slvt` |
| Slice utilization, routed | 58% (57 to 59%) | 58.7% | `make check-utilization` |
| Die aspect | about 3:1 (2.8 to 3.2) | 3.00:1 | same |
| Die area | slice at most 8,500 um², top at most 118,000 um² | slice 8,310 um², top 115,992 um² | sign-off goals |
| Channels between slices | at most 10 um | 6.048 um | `make check-utilization` |
| Static IR drop | 1% in a slice, 2% at the top | slice 0.34%; top 0.68% on VDD, 0.48% on VSS (estimates: the macros have typical views) | sign-off ir |
| Read-return rate | at least 51.2 GB/s | 51.2 GB/s in `test=workload` and `test=marked` | sign-off bench |
| Mutants | 85% of 30, 70% of 20 in control logic | slice 28 and 18, top 26 and 17 | sign-off mutants |
| Coverage | 90% of lines and branches | slice 100% and 100%, top 99.18% and 98.72% | sign-off coverage |
| DRC and LVS | clean | slice and top pass drc and lvs | sign-off drc, lvs |
| Slew | sign-off's limit (320 ps) | test control nets: every load within its limit; **9 other pins over it at the top, worst 382.2 ps**; slice none | `make gds-top` (test control stage), sign-off electrical |
| Scan shift through every chain | every chain shifts | slice 4 chains, top 36 chains, all pass | `make check-scan-slice check-scan-top` |
| No unknown control output after reset | none | none, RTL and netlists of both levels | `make check-reset-x` |
| Cells | slice about 24,000, top's own 43,000 (corrected plan) | slice 27,411, top 46,296 synthesized, buffers and ties aside (limit 48,000); 77,453 top cells routed | sign-off size |

## What is closed and what is open

Closed:

* Since `cb48ed0`: `make gds-top` reaches GDS from an empty build folder.
  It had stopped in the test control stage on one short left by the ECO
  stages in the rows between slice 3 and its macros; the stage now routes
  again every net within 1.5 um of each marker, up to five rounds, before
  it counts the violations. The scan stitch keeps the ack and irq
  synchronizers' first stages, which an AND gate with the core reset feeds,
  right ahead of their second stages, so sign-off's crossings passes at the
  top. The slice's sign-off and every own check that needs the top's
  netlist or GDS then run (`make check-scan-top`,
  `make check-reset-x-top-netlist`, `make check-physical-cases` pass).
* Since `ccf44db`: the number of a timed-out read is held back, so a late
  answer up to 134 slots late is dropped (`test=late_lap`,
  `test=late_reuse`); a sequencer read that ends with no answer is read
  again before any poison (DR-43, `test=rebuild_idle`); a retraining of
  every channel at once pops on its started flags as they arrive
  (`test=retrain_edge`). Each test fails on `ccf44db` and is joined to a
  sign-off run. The top's synthesized netlist is back under its cell limit
  (46,296 of 48,000 in the sign-off of `63ef64b`) and the slice's die under its goal (8,310.4 um²).
* One `make signoff` from a clean checkout of `602ded0` (release 1.5):
  the slice with SIGNOFF PASS in 28 checks, the top with SIGNOFF PASS in 30
  checks, and every own check after them. The layouts are those of
  `bdb2fa4`. The setup ECO on the routed top leaves the lockup latches out of the
  router's view and holds as routed the scan clock tree, the paths into and
  out of the latches, and the slices' scan clock gates
  ([runs/2026-12-21-clean-make-signoff.rst](runs/2026-12-21-clean-make-signoff.rst)).
* The answer timer counts from the oldest read's COMMAND slot, with a
  400-cycle limit derived in [doc/models.rst](doc/models.rst) (*Answer time
  limit*): a read that a channel retraining holds behind writes no longer
  returns with `cache_rd_error`, and `make check-unit-cmd-framing` passes.
  Sign-off's bench times the timeout: `test=errors` ends with a read whose
  answer is dropped (`drop_long`), which must return with `cache_rd_error`
  400 to 440 cycles after it is pushed, and `test=reset_lane` with a read
  that a restarted retraining holds past the limit (`retrain_hold`), which
  must return its data. The interface states the framing's limits of 15
  commands.
* `make check-unit-sram-wrapper` checks that no macro clock pulses while
  `scan_en` is high, and `make check-unit-cmd-framing` that a full command
  group closes at its last entry; they catch top mutant survivors 19 and 96
  of sign-off's draw.
* Flat timing of both levels in both modes at SS and FF, on the top layouts
  of `0d21fa8`, `709d779` and `bdb2fa4`, after three attempts: the ECO times every port budget
  against both the top's and the flat run's reference, and leaves the reset
  release into the slices as routed
  ([runs/2026-12-21-flat-reference-eco.rst](runs/2026-12-21-flat-reference-eco.rst)).
* The outline of 3:1: slices of 63.072 x 131.76 um sized for 58% once
  routed (58.5%), a die of 590.112 x 196.56 um, each held by
  `make check-utilization`, which fails on a die of 2.50:1 and on a slice
  core cut short (`make check-physical-cases`).
* The cache inputs go straight into two-entry input buffers, and
  `cache_rd_ready` reaches only pointers and counters of a two-entry output
  buffer; every macro's clock gates are held closed while `scan_en` is high;
  each ready falls as soon as the core reset asserts.
* The slice's Liberty in both modes (SS, TT, FF), used for the top's shift
  mode in the layout's shift ECO and final timing and in sign-off, through
  corners of their own.
* Each slice's `scan_clk` pin is driven by a test-mode gate of the core
  clock in the RTL, and the layout places each gate beside its slice's core
  clock leaf, so the RTL and the layout agree and the slices shift on the
  arrivals with which they run.
* The scan enable tree and every other net that `scan_en` and `test_mode`
  drive are repaired for slew on the routed top, and checked there against
  their limits with both controls free of case analysis.
* The shift hold ECO keeps the core-fabric crossings within their
  functional bound.
* The bench's `test=ahb` ends with a reset in test mode, in which every lane
  must send an ALIGN frame on `scan_clk`
  (`tests/cases/slice_scan_clock_stuck.patch` fails it).
* Every own check passes on the layouts of `63ef64b` but two of the top:
  `make check-clocks` (core skew) and `make check-flat-timing` (setup at
  SS), both open below. Each own check is seen to fail on its bad input
  (`make check-physical-cases`, `make check-sim-cases`). The Gray bus
  report finds all 160 buses within bounds. `make check-views` was not run
  on these layouts.
* The bench times every cache read against the read pipeline, and the
  failing case that adds one cycle is kept
  (`tests/cases/read_pipeline_extra_cycle.patch`); `test=lane_stop` passes
  at the simulator's default seed and at seed 1 (`make check-bench-seeds`),
  since the bench wrongly counted erasures that the interface defines.
* The command-ordering model holds the two read-return rules of `cad7363`
  with a variant for each, and the answer timer's 400-cycle limit is
  derived in [doc/models.rst](doc/models.rst) and checked by
  `model/answer_timer.py`.
* The changes after RTL freeze have their design review (DR-21 to DR-37 in
  [doc/design_review.rst](doc/design_review.rst)).
* The hand-off views of both levels (`make views`), each checked, with the
  integration notes in [doc/integration.rst](doc/integration.rst).

Open (each is listed in `signoff/pending` with its figure and cause):

* The top misses setup (`layout-of-repairs`, `raim_top:slack:*`): -77.6 ps
  at SS in sign-off and -78.1 ps flat. The far slices' lane status and
  write counts cross up to 320 um of the band into link training's pop and
  ahead logic; the cache write and request inputs, the mark control's flag
  paths, `scan_out[29]` from its tail 356 um away and `cache_rd_ready` also
  miss. Nine pins at the top are over the 320 ps slew limit, worst
  382.2 ps (`raim_top:electrical:*`), and the core clock's skew reads
  120.8 ps against 100 ps, with slice 0's core clock about 50 ps later than
  on the layout before the stitch mend, for a reason not read
  (`core-clock-skew`). So `make signoff` on this commit ends with failed
  steps: the top's sign-off should end OPEN, and `make check-physical` fails.
* The design review of the repairs leaves ten findings open
  (`review-of-repairs`). A FIFO in a core reset or in a transmit reset of
  several slices sends 0x0000, which a chip can store as a WRITE slot
  (DR-39), a transmit reset longer than 1023 core cycles re-times the
  slice's FIFOs out of step with the others, and one with `tx_clk` stopped
  can move a chip's count by a slot and take lanes down (DR-41); the tests
  `reset_write`, `tx_reset_lengths` and `tx_reset_skew_long` fail on these
  (`reset-tests-misses`, `tx-clock-stop-short-reset`). An answer 135 slots
  or more late can still be taken for a newer read (`late-answer-same-seq`),
  and smaller gaps of the repairs are listed (`repair-residual-gaps`).
  `tests/cases/slice_unit_tb.sv` and two bench case patches are stale
  (`stale-unit-cases`).
* `signoff run --release` was not run on the layouts of this commit.
* The top's reset bound into each slice reads looser through the slice's
  view than flat (`reset-bound-view`); only the flat run times it.
* The crossing guard of the shift ECO rests on one path's ratio of SS to FF
  delay (`shift-crossing-guard`), and the top's lane and transmit clock muxes
  pass a scan clock that nothing uses (`top-entry-muxes`).
* The answer timer: a read whose COMMAND slot a retraining keeps
  from going out waits without bound (`unsent-read-no-limit`); the model's
  timeout rests on the derived limit (`model-timeout-premise`).
* Weaknesses found by probes and reviews: the read pipeline bound counts 13
  of its 24 cycles from the design (`bench-read-latency-bound`), and the
  views' SDC carry no common-path credit (`views-sdc-reference`).
* Mutant survivors that no test of the project catches: seven of the
  top's draw (9, 10, 19, 21, 95, 98, 108) and four of the slice's (5, 17,
  101, 108), as listed in `mutant-survivors`. Both draws meet their limits.
* Not run: LVS of the supply-pin netlists against the GDS. `make
  check-views` compares them with the layout database that wrote them, and
  sign-off's lvs check compares each level's layout with its netlist.

## Using the repository

You need the installed tools named in [tools/](tools/README.rst) and the
sign-off command `signoff`, which judges every level and is the only
sign-off of this project. Build results go to `build/`.

| Command | What it does |
|---|---|
| `make gds-slice`, `make views-slice` | the slice to GDS, and its LEF and Liberty for SS, TT and FF in both modes |
| `make gds-top` | the top to GDS on the slice views |
| `make signoff` | both levels from a clean checkout, sign-off of each, and the own checks |
| `make views` | the hand-off views of both levels into `build/views` ([integration notes](doc/integration.rst)) |
| `make check-views`, `make check-views-cases` | the views' own checks, and the bad views that they must fail |
| `make check-physical`, `make check-scan-top`, `make check-reset-x` | the own checks on the final levels |
| `make check-gray` | the Gray bus report of the routed top |
| `make check-unit-cmd-framing`, `make check-unit-sram-wrapper` | the unit tests of the command framing and of the SRAM wrapper's clock gates |
| `make model` | the Murphi models and their broken-rule variants (outside CI) |
| `signoff run signoff/raim_top.toml --only design,bench` | the bench on the RTL |
| `bash .ci/run` | the CI test command |

Each layout stage is skipped when the content of its inputs is unchanged.
The documents are in [doc/](doc/): the specification, the interface
specification, the floorplan and constraints guides, the protocol models,
the integration notes, the design review table and the release notes.
