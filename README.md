# Scampi-RAIM

Scampi-RAIM is the RAIM data path of a mainframe memory controller, built in
ASAP7 for a 1.125 GHz core clock. A 256-byte line is striped over four data
channels and one XOR parity channel, each an eight-lane 16 Gb/s link to a
buffer chip, so a line survives the loss of any one channel. Eight hardened
slices (`raim_slice`, one lane of every channel each) stand under the top
(`raim_top`), which holds training and deskew, channel marks, command
framing, the cache input buffers, the rebuild sequencer, AHB-Lite registers
and 16 register-file macros for the write and read-return buffers. The die
is 590.112 x 198.720 um (2.97:1).

<img src="doc/images/raim_top_floorplan.png" width="600" alt="raim_top: eight slices along the bottom edge, split by the keep-out at the centre, and the band above them with a macro pair over each slice and the top's placed cells">

**The top is not signed off.** Every figure below comes from one call of
`make signoff` on `d33c9ba` at 8 threads, which built the top from
synthesis and took the slice's layout stages, whose inputs were unchanged,
from an earlier build of this machine
([runs/2026-12-26-restart-and-top-closure.rst](runs/2026-12-26-restart-and-top-closure.rst)).
The commits after it change the bench's test-mode check (`2941ea7`),
documents and `signoff/pending`. The slice has SIGNOFF PASS in 27 checks.
The top's sign-off ends SIGNOFF FAIL, with 27 checks passed, slack open and
mutants failed: setup misses by 27.2 ps at SS on 86 endpoints, on paths
from the slices' lane word counts into link training's pop registers,
which `signoff/pending` lists with its cause, and the bench caught 25 of
the top's 30 mutants, one under the bar of 85%. The check added in
`2941ea7` catches a control survivor of that draw; the five survivors of
the whole draw, three of them equivalent by reasoning, are listed in
`signoff/pending` (`raim_top:mutants:all`), so a sign-off of this commit
reads both as open. `make signoff` ends with failed steps: the top's
sign-off and `make check-physical` (flat timing).
The RTL was frozen at `cad7363`; each later RTL change names its report,
review or failing test in its commit. Releases 1.0 to 1.5 are described in
[doc/release.rst](doc/release.rst).

## Targets and results

Sign-off figures come from `signoff run signoff/raim_slice.toml -j 6 --record`
and `signoff run signoff/raim_top.toml -j 8 --record` inside that `make
signoff` (`runs/signoff.csv`), own checks from the targets named in the last
column, run by the same call. Timing is at SS for setup and FF for hold,
with extracted wires, propagated clocks, 5% derates and the specification's
uncertainty. The macros have a typical-only timing view, so top figures that
touch them are estimates. The run records are in [runs/](runs/index.rst).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Slice setup and hold, both modes | no negative slack | setup +27.3 ps, hold +6.4 ps | sign-off of `raim_slice` |
| Top setup and hold, both modes | no negative slack | **setup -27.2 ps at SS on 86 endpoints**; hold +9.9 ps (func, FF), +13.7 ps (shift, FF) | sign-off of `raim_top` |
| Flat timing of top and slices | no negative slack | **func setup -32.8 ps at SS on 781 endpoints**, hold +9.5 ps at FF; shift hold +30.1 ps at SS, +7.1 ps at FF; mark paths: **flags to the top -20.2 ps** (SS), mark to the slices +171.3 ps | `make check-flat-timing` |
| Core insertion and skew, all partitions | 595 ps, 100 ps | 375.6 to 463.1 ps, 87.4 ps | `make check-clocks` |
| Slice utilization, routed | 58% (57 to 59%) | 58.5% (4,829.7 um² of cells in 8,253.4 um²) | `make check-utilization` |
| Die aspect | about 3:1 (2.8 to 3.2) | 2.97:1 | same |
| Die area | slice at most 8,500 um², top at most 118,000 um² | slice 8,446.6 um², top 117,267 um² | sign-off goals |
| Gray pointer buses, SLVT share, scan gates | as in `make check-physical` | 160 Gray buses, at most 35.2 ps of skew and 175.5 ps of delay; SLVT slice 0.7%, top 10.0%, whole 3.0%; scan gates within 9.8 ps | `make check-physical` |
| Static IR drop | 1% in a slice, 2% at the top | slice 0.28%; top 0.68% on VDD, 0.48% on VSS (estimates: the macros have typical views) | sign-off ir |
| Read-return rate | at least 51.2 GB/s | 51.2 GB/s in `test=workload` and `test=marked` | sign-off bench |
| Mutants | 85% of 30, 70% of 20 in control logic | slice 28 of 30 and 18 of 20; **top 25 of 30** and 16 of 20 (sign-off run); after `2941ea7` 25 of 30 and 17 of 20 (CI's run) | sign-off mutants |
| DRC and LVS | clean | slice and top pass drc and lvs | sign-off drc, lvs |
| Slew | sign-off's limit (320 ps) | no pin over it at either level, worst 189 ps in the slice and 241 ps at the top | sign-off electrical |
| Scan shift through every chain | every chain shifts | slice 4 chains, top 36 chains, all pass | `make check-scan-slice check-scan-top` |
| No unknown control output after reset | none | none, RTL and netlists of both levels | `make check-reset-x` |
| Cells | slice about 24,000, top's own 43,000 (corrected plan) | slice 26,977 synthesized; top 45,878 synthesized, buffers and ties aside (limit 48,000); 79,754 top cells routed | sign-off size |

## What is closed and what is open

This section describes `d33c9ba` and the layouts above.

Closed:

* Restarts of the transmit FIFOs: after power-up in any release order of
  the resets, after core resets, after core resets inside transmit resets of
  some slices, and after transmit resets of every slice with some clocks
  stopped, all 40 lanes begin the training's ALIGN frames in one slot and no
  FIFO runs dry (`test=power_up_order`, `core_reset_repeat`,
  `core_in_tx_reset`, `all_reset_partial_stop`, seeds 1 to 32 at depth 12
  and 1 to 8 at depth 24). Each slice marks slot 0 of its kept slot timing to
  the top, which times the restart slot from it; the interface gives the
  rules in section Resets. A lane in a core reset, or in a transmit reset of
  any set of slices, sends words that its chip reads as IDLE frames, and the
  FIFOs keep their slot timing through a transmit reset of any length while
  `tx_clk` runs.
* A FIFO that runs dry restarts its next frame on its slot boundary, and
  `test=tx_reset_skew_long` passes at seeds 1 to 17 at depth 12 and 24.
  `make check-bench-seeds` and CI run these reset tests, with
  `tx_reset_lengths` and `reset_write`, at the default seed and seed 1.
* The slice meets its utilization band at 58.5% within its die goal, and has
  SIGNOFF PASS.
* The top's shift hold at FF, which the repair had left 22 ps short on the
  AHB read data, is met by pads on the short inputs; every reset port is
  buffered.
* The answer timer, the cache input and output buffers, the macros' clock
  gates in scan shift, the slice's Liberty by mode and corner, the scan
  enable tree's slew, and the models and views are as described in
  [doc/](doc/) and checked by the targets below.

Open (each is listed in `signoff/pending` with its figure and cause):

* The top misses setup: -27.2 ps at SS on 86 endpoints in sign-off and
  -32.8 ps flat, on paths from the slices' lane word counts (`dsk_wcount`)
  into link training's pop registers: about 386 ps from a slice's clock pin
  to its output, about 405 ps in 15 gates and up to 250 ps of wire. The core
  clock skew, 87.4 ps of 100, leaves the status registers' clocks no later
  place, and three further attempts, two equivalent rewrites of link
  training and a costlier router repair, did not close it
  (`raim_top:slack:setup/func/SS`, `layout-of-repairs`). The mark flags
  into the top miss by 20.2 ps flat.
* The top's mutant draw: 25 of 30 caught against a bar of 85%
  (`raim_top:mutants:all`).
* A core reset that overlaps transmit resets of two or more slices after the
  link has carried writes lets chips store slots over written lines:
  `test=reset_overlap_lines` fails at every seed (`reset-lane-residue`),
  since the lanes' copies of the chips' receiver state are cleared by the
  only reset that also comes at power-up. A data frame cut by a reset still
  reaches the chip with a random residue. The integration notes ask not to
  assert `core_rst_n` while two or more transmit resets are asserted.
* After a stop of `tx_clk` inside a transmit reset, a slice resumes within
  two words of its word position, and a chip whose upstream boundary lies in
  those words relabels its upstream slots: `test=tx_reset_skew_long` fails in
  2 of 48 seeds at depth 12 and 3 of 48 at depth 24 beyond seed 17
  (`tx-stop-chip-relabel`). The restart timing's mark latency rests on the
  bench's clock phases (`restart-word-spread`).
* `test=skew_fast` fails at depth 24, since the bench's skew constants follow
  its own depth of 12 (`skew-fast-depth-24`); the bench's zero-run check can
  no longer fire (`zero-run-check-moot`).
* The design review of the repairs leaves findings open
  (`review-of-repairs`). An answer 135 slots or more late can still be taken
  for a newer read (`late-answer-same-seq`), and smaller gaps of the repairs
  are listed (`repair-residual-gaps`). `tests/cases/slice_unit_tb.sv` and
  two bench case patches are stale (`stale-unit-cases`).
* The top's reset bound into each slice reads looser through the slice's
  view than flat (`reset-bound-view`); the crossing guard of the shift ECO
  rests on one path's ratio of SS to FF delay (`shift-crossing-guard`); the
  top's lane and transmit clock muxes pass a scan clock that nothing uses
  (`top-entry-muxes`).
* The answer timer: a read whose COMMAND slot a retraining keeps from going
  out waits without bound (`unsent-read-no-limit`); the model's timeout rests
  on the derived limit (`model-timeout-premise`).
* Weaknesses found by probes and reviews: the read pipeline bound counts 13
  of its 24 cycles from the design (`bench-read-latency-bound`), and the
  views' SDC carry no common-path credit (`views-sdc-reference`).
* Mutant survivors that no test of the project catches (`mutant-survivors`).
* Not run on these layouts: `signoff run --release`, `make views` and `make
  check-views`, and LVS of the supply-pin netlists against the GDS.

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
| `make check-bench-seeds` | the lane-stop run and the reset and restart tests at the default seed and seed 1 |
| `make model` | the Murphi models and their broken-rule variants (outside CI) |
| `signoff run signoff/raim_top.toml --only design,bench` | the bench on the RTL |
| `bash .ci/run` | the CI test command |

Each layout stage is skipped when the content of its inputs is unchanged.
The documents are in [doc/](doc/): the specification, the interface
specification, the floorplan and constraints guides, the protocol models,
the integration notes, the design review table and the release notes.
