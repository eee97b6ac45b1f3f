# Scampi-RAIM

Scampi-RAIM is the RAIM data path of a mainframe memory controller, built in
ASAP7 for a 1.125 GHz core clock. A 256-byte line is striped over four data
channels and one XOR parity channel, each an eight-lane 16 Gb/s link to a
buffer chip, so a line survives the loss of any one channel. Eight hardened
slices (`raim_slice`, one lane of every channel each) stand under the top
(`raim_top`), which holds training and deskew, channel marks, command
framing, the cache input buffers, the rebuild sequencer, AHB-Lite registers
and 16 register-file macros for the write and read-return buffers. The die
is 593.568 x 196.560 um (3.02:1).

<img src="doc/images/raim_top_floorplan.png" width="600" alt="raim_top: eight slices along the bottom edge, split by the keep-out at the centre, and the band above them with a macro pair over each slice and the top's placed cells">

**The top is not signed off.** Every figure below comes from the layouts of
`14517a9`, the RTL and layout scripts of this commit, built at 8 threads,
and from one run of each step of `make signoff` on them
([runs/2026-12-25-retime-and-top-timing.rst](runs/2026-12-25-retime-and-top-timing.rst)).
The slice has SIGNOFF PASS in 27 checks. The top's sign-off ends
SIGNOFF OPEN, with 28 checks passed and slack open: setup misses by 28.0 ps at SS on 53
endpoints, on paths from slice 0 into link training, which `signoff/pending` lists with
its cause, so `make signoff` on this commit ends with failed steps. Two own
checks fail as well: flat timing (the same paths) and the slice's
utilization, 59.0% against a band of 57 to 59%. The bench tests
`reset_write`, `tx_reset_lengths` and `tx_reset_skew_long` now pass at
seed 1 and the default seed. The RTL was frozen at
`cad7363`; each later RTL change names its report, review or failing test
in its commit. Releases 1.0 to 1.5 are described in
[doc/release.rst](doc/release.rst).

## Targets and results

Every figure comes from the layouts of `14517a9` (8 threads): sign-off
figures from `signoff run signoff/raim_slice.toml -j 6 --record` and
`signoff run signoff/raim_top.toml -j 8 --record` (`runs/signoff.csv`),
mutants and coverage from CI's run on a clean clone of `14517a9`, own
checks from the targets named in the last column. Timing is at SS for setup
and FF for hold, with extracted wires, propagated clocks, 5% derates and the
specification's uncertainty. The macros have a typical-only timing view,
so top figures that touch them are estimates. The run records are in
[runs/](runs/index.rst).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Slice setup and hold, both modes | no negative slack | setup +28.3 ps, hold +6.8 ps (func, FF), shift hold +7.9 ps (FF) | sign-off of `raim_slice` |
| Top setup and hold, both modes | no negative slack | **setup -28.0 ps at SS on 53 endpoints**; hold +8.4 ps (worst, shift at FF), +11.0 ps (func, FF) | sign-off of `raim_top` |
| Flat timing of top and slices | no negative slack | **func setup -21.5 ps at SS on 353 endpoints**, hold +8.8 ps at FF; shift hold +30.5 ps at SS, +8.8 ps at FF | `make check-flat-timing` |
| Mark paths, cycles 5 and 6 (flat) | no negative slack | **flags to the top: setup -10.6 ps (SS)**, hold +48.8 ps (FF); mark to the slices: setup +123.4 ps, hold +80.5 ps | same |
| Core insertion and skew, all partitions | 595 ps, 100 ps | 367.9 to 441.9 ps, 74.0 ps | `make check-clocks` |
| Lane and transmit insertion and skew | 350 ps, 80 ps | lane at most 205.3 ps with 23.4 ps of skew, transmit at most 188.7 ps with 20.8 ps | same |
| Slice scan clock against core clock pin, shift | within 30 ps (DR-33) | 15.7 ps at SS, 8.3 ps at FF | `make check-scan-gates` |
| Gray pointer buses (160) | 150 ps skew, 500 ps to the synchronizer | 160 found, at most 26.6 ps skew and 170.4 ps delay | `make check-gray` |
| SLVT share | at most 32% | slice 0.7%, top 7.4%, whole 2.3% | `make check-slvt` |
| Slice utilization, routed | 58% (57 to 59%) | **59.0%** (4,823.1 um² of cells in 8,174.1 um²) | `make check-utilization` |
| Die aspect | about 3:1 (2.8 to 3.2) | 3.02:1 | same |
| Die area | slice at most 8,500 um², top at most 118,000 um² | slice 8,367 um², top 116,672 um² | sign-off goals |
| Channels between slices | at most 10 um | 6.048 um | `make check-utilization` |
| Static IR drop | 1% in a slice, 2% at the top | slice 0.28%; top 0.75% on VDD, 0.71% on VSS (estimates: the macros have typical views) | sign-off ir |
| Read-return rate | at least 51.2 GB/s | 51.2 GB/s in `test=workload` and `test=marked` | sign-off bench |
| Mutants | 85% of 30, 70% of 20 in control logic | slice 28 and 18, top 26 and 18 | CI's mutants |
| Coverage | 90% of lines and branches | slice 100% and 100%, top 99.18% and 98.73% | CI's coverage |
| DRC and LVS | clean | slice and top pass drc and lvs | sign-off drc, lvs |
| Slew | sign-off's limit (320 ps) | no pin over it at either level, worst 249.3 ps at the top | sign-off electrical |
| Scan shift through every chain | every chain shifts | slice 4 chains, top 36 chains, all pass | `make check-scan-slice check-scan-top` |
| No unknown control output after reset | none | none, RTL and netlists of both levels | `make check-reset-x` |
| Cells | slice about 24,000, top's own 43,000 (corrected plan) | slice 26,943, top 45,543 synthesized, buffers and ties aside (limit 48,000); 75,030 top cells routed | sign-off size |

## What is closed and what is open

This section describes `14517a9` and the layouts above.

Closed:

* Every reset leaves the lines as written and the link whole. A lane in a
  core reset or in a transmit reset of any set of slices sends words that
  its chip reads as IDLE frames (DR-39), and the transmit FIFOs keep their
  slot timing through a transmit reset of any length while `tx_clk` runs,
  re-timing only after a stop of `tx_clk` (DR-41, DR-49). The bench's
  `reset_write`, `tx_reset_lengths` and `tx_reset_skew_long` pass at seed 1
  and the default seed, at depth 12 and 24, with sign-off's twelve runs.
  The interface gives the rules in section Resets.
* The top's test control stage ends with no rule violation: it routes
  again every net near a marker that the earlier ECO stages leave. The scan
  stitch keeps every synchronizer's first stage right ahead of its second
  stage, so sign-off's crossings passes at both levels.
* The top's core clock skew is 74.0 ps across the partitions, each slice's
  scan clock gate taps only its leaf's input net, and no pin at either level
  is over the slew limit. The band has 10.80 um of rows below the macros
  for the slice pins and the status repeaters, the route stage bounds the
  length of every late net and of every net out of a slice, and the clocks
  of the status registers come up to 90 ps after the top's earliest
  register.
* The answer timer counts from the oldest read's COMMAND slot, with a
  400-cycle limit derived in [doc/models.rst](doc/models.rst) (*Answer time
  limit*), and the number of a timed-out read is held back, so a late answer
  up to 134 slots late is dropped. A sequencer read that ends with no answer
  is read again before any poison (DR-43).
* The cache inputs go straight into two-entry input buffers, and
  `cache_rd_ready` reaches only pointers and counters of a two-entry output
  buffer; every macro's clock gates are held closed while `scan_en` is high;
  each ready falls as soon as the core reset asserts.
* The slice's Liberty in both modes (SS, TT, FF), each corner written in a
  session of its own, serves the top's layout and sign-off. Each slice's
  `scan_clk` pin is driven by a test-mode gate of the core clock in the RTL.
* The scan enable tree and every other net that `scan_en` and `test_mode`
  drive are repaired for slew on the routed top, and checked there against
  their limits with both controls free of case analysis. The shift hold ECO
  keeps the core-fabric crossings within their functional bound.
* The outline of 3:1 (`make check-utilization`, which fails on a die of
  2.50:1 and on a slice core cut short in `make check-physical-cases`), the
  Gray buses, the scan gates and the SLVT share pass their own checks. Each
  own check is seen to fail on its bad input (`make check-physical-cases`,
  `make check-sim-cases`).
* The command-ordering model holds the two read-return rules of `cad7363`
  with a variant for each (`make model`), and the hand-off views of both
  levels are built by `make views`, with the integration notes in
  [doc/integration.rst](doc/integration.rst).

Open (each is listed in `signoff/pending` with its figure and cause):

* The top misses setup: -28.0 ps at SS in sign-off and -21.5 ps
  flat, on paths from slice 0's status outputs into link training's pop and
  lead logic, about 500 ps in 19 levels after 375 ps from the slice's clock
  pin and 170 ps of wire (`layout-of-repairs`, `raim_top:slack:setup/func/SS`).
  The status registers' clock delay is held to 90 ps by the skew limit.
* The slice's utilization reads 59.0%, just over its band, since the lanes'
  receiver copies added 70 um² of cells (`slice-utilization`).
* Residues of the reset mends: a data frame cut by a reset, and a core reset
  that overlaps a transmit reset after power-up (`reset-lane-residue`); a
  chip model that counts each lane's words on its own clock relabels after a
  stop of `tx_clk` at some seeds (`tx-stop-chip-relabel`); a reset of every
  slice with only some clocks stopped was not simulated
  (`all-reset-partial-stop`); the bench's zero-run check can no longer fire
  (`zero-run-check-moot`); `test=skew_fast` fails at depth 24
  (`skew-fast-depth-24`).
* The design review of the repairs leaves findings open
  (`review-of-repairs`). An answer 135 slots or more late can still be taken
  for a newer read (`late-answer-same-seq`), and smaller gaps of the repairs
  are listed (`repair-residual-gaps`). `tests/cases/slice_unit_tb.sv` and
  two bench case patches are stale (`stale-unit-cases`).
* `signoff run --release` was not run on these layouts.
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
* Mutant survivors that no test of the project catches: six of the top's
  draw (9, 10, 19, 21, 98, 108) and four of the slice's (5, 25, 90, 107), as
  listed in `mutant-survivors`. Both draws meet their limits.
* Not run: LVS of the supply-pin netlists against the GDS, and `make
  check-views` on these layouts.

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
