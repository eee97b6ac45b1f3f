# Scampi-RAIM

Scampi-RAIM is the RAIM data path of a mainframe memory controller, built in
ASAP7 for a 1.125 GHz core clock. A 256-byte line is striped over four data
channels and one XOR parity channel, each an eight-lane 16 Gb/s link to a
buffer chip, so a line survives the loss of any one channel. Eight hardened
slices (`raim_slice`, one lane of every channel each) stand under the top
(`raim_top`), which holds training and deskew, channel marks, command
framing, the rebuild sequencer, AHB-Lite registers and 16 register-file
macros for the write and read-return buffers.

<img src="doc/images/raim_top_final.png" width="560" alt="raim_top after routing: eight slices along the bottom edge, split by the keep-out, the routed band with the macro pairs above them">

The design is not signed off. Both levels reach GDS (`make gds-slice`,
`make gds-top`). The slice passes sign-off (SIGNOFF PASS). The top misses
setup by 24.9 ps on the `cache_wr_valid` input, and flat timing of the
whole hierarchy fails; the open items are listed below. The RTL is frozen
at commit `cad7363`: a later RTL change needs a reason from a report, a
review or a failing test.

## Targets and results

Layout figures come from the stage scripts of commit `fc556f7` on the RTL of
`cad7363`, bench figures from the bench of `6c2a6de`. Timing is at SS for
setup and FF for hold, with extracted wires, propagated clocks, 5% derates
and the specification's uncertainty. The macros have a typical-only timing
view, so top figures that touch them are estimates. The run records are in
[runs/](runs/index.rst).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Slice setup and hold, both modes | no negative slack | setup +63.6 ps, hold +6.3 ps (shift, FF) | sign-off of `raim_slice` |
| Top setup and hold, both modes | no negative slack | setup -24.9 ps on 118 ends, all on the `cache_wr_valid` input; hold +5.0 ps | sign-off of `raim_top` |
| Flat timing of top and slices | no negative slack | setup -61.5 ps (625 ends), hold +0.8 ps; scan shift hold -223.2 ps (1,328 ends) | `make check-flat-timing` |
| Core insertion and skew, all partitions | 595 ps, 100 ps | 366.9 to 445.9 ps, 79.0 ps | `make check-clocks` |
| Lane and transmit insertion and skew | 350 ps, 80 ps | lane at most 197.2 ps with 21.4 ps of skew, transmit at most 160.6 ps with 19.9 ps | same |
| Gray pointer buses (160) | 150 ps skew, 500 ps to the synchronizer | 160 found, at most 44.4 ps skew and 196.6 ps delay | `make check-gray` |
| SLVT share | at most 32% | slice 0.6%, top 4.8%, whole 1.5% | `make check-slvt` |
| Slice utilization | 58% | 59.9% routed (57.3% sized before scan) | `make check-utilization` |
| Channels between slices | at most 10 um | 6.048 um | same |
| Static IR drop | 3% a rail, at most 2% at the top | slice 0.36%; top 0.97% on VDD, 0.90% on VSS; at most 1.33% together | sign-off ir |
| Read-return rate | at least 51.2 GB/s | 51.2 GB/s in `test=workload` and `test=marked` | sign-off bench |
| Mutants | 26 of 30, 14 of 20 in control logic | slice 27 and 18, top 26 and 18 | sign-off mutants |
| Coverage | 90% of lines and branches | slice 100% and 100%, top 99.31% and 99.23% | sign-off coverage |
| DRC and LVS | clean | both levels pass sign-off's drc and lvs | sign-off drc, lvs |
| Scan shift through every chain | every chain shifts | slice 4 chains, top 36 chains, all pass | `make check-scan-slice check-scan-top` |
| No unknown control output after reset | none | none, RTL and netlists of both levels | `make check-reset-x` |
| Cells | slice about 24,000, top's own about 16,000 | slice 26,643, top 40,176 synthesized | `make synth-slice synth-top` |
| Die | about 3:1 | 500.256 x 220.320 um, 2.27:1 | top floorplan |

## What is closed and what is open

Closed at this commit:

* The interface specification, the reference model (22 tests), and two
  Murphi models of the rebuild sequencer and of command ordering (`make
  model`).
* The full RTL of both levels, frozen at `cad7363`, and the self-checking
  bench `raim_tb`, whose runs pass under sign-off's bench, gatesim, coverage
  and mutant checks.
* Both levels from synthesis to GDS, with scan chains, clock trees, routing,
  a timing ECO at the top, and the slice's LEF and Liberty for SS, TT and
  FF, each written in a session of its own from the routed slice.
* Sign-off of the slice: SIGNOFF PASS, with the figures of
  [runs/signoff.csv](runs/signoff.csv) (record in
  [runs/2026-12-20-slice-signoff.rst](runs/2026-12-20-slice-signoff.rst)).
* The project's own checks: the Gray bus report, insertion and skew across
  all partitions, threshold share, utilization and channels, flat timing,
  scan shift and the four-state reset simulation, each seen to fail on a
  broken input (`make check-physical-cases check-sim-cases`).

Open (each is listed in `signoff/pending`):

* Top setup at SS (`raim_top:slack`): -24.9 ps on 118 ends, all on the
  `cache_wr_valid` input into the write buffer's beat registers, where a
  400 ps input budget leaves 489 ps for a port buffer and a fan-out to 512
  enables. Three routed attempts are in
  [runs/2026-12-20-top-routed.rst](runs/2026-12-20-top-routed.rst); an
  input register stage in the RTL is the likely fix.
* Flat timing (`flat-timing`): the same input at -61.5 ps, because the flat
  run counts its budget from the mean arrival over the top's and the
  slices' registers together, and scan-shift hold at FF, -223.2 ps on 1,328
  ends from the slices' decoder registers into the read-return macros,
  whose clock gates are open in test mode. The slices' timing views are
  written in the functional mode and do not show these paths to the top.
* The die is 2.27:1, not about 3:1 (`die-aspect`): the slices at 58% are
  155.52 um high in the 51.84 um that their PHY lanes fix, and the band
  needs 60.48 um for the wires along the die.
* Weaknesses found by probes: a dropped-read case behaved
  differently with only the slice as synthesis reads it; the
  command-ordering model does not hold the two read-return rules of
  `cad7363`, and their 256-cycle limit is an estimate.
* The whole sign-off run of the top on the final layout ended SIGNOFF FAIL
  with 24 checks passed (drc, lvs, ir, routing, bench, coverage, mutants,
  gatesim, crossings, levels among them) and slack open. Its timing audit
  of the functional mode at SS had not finished after 60 minutes, so
  clocks, sdc, constrained and exceptions gave no result, and record has
  no row for the top yet; each is listed in `signoff/pending` (record in
  [runs/2026-12-20-top-signoff.rst](runs/2026-12-20-top-signoff.rst)).
* Cell counts lie above the estimates: slice 26,643 (about 24,000 planned),
  the top's own 40,176 (about 16,000 planned, within the specification's
  size bar of 48,000).

## Using the repository

You need the installed tools named in [tools/](tools/README.rst) and the
sign-off command `signoff`, which judges every level and is the only
sign-off of this project. Build results go to `build/`.

| Command | What it does |
|---|---|
| `make gds-slice`, `make views-slice` | the slice to GDS, and its LEF and Liberty for SS, TT and FF |
| `make gds-top` | the top to GDS on the slice views |
| `make signoff` | both levels from a clean checkout, sign-off of each, and the own checks |
| `make check-physical`, `make check-scan-top`, `make check-reset-x` | the own checks on the final levels |
| `make model` | the Murphi models and their broken-rule variants (outside CI) |
| `signoff run signoff/raim_top.toml --only design,bench` | the bench on the RTL |
| `bash .ci/run` | the CI test command |

Each layout stage is skipped when the content of its inputs is unchanged.
The documents are in [doc/](doc/): the specification, the interface
specification, the floorplan and constraints guides, the protocol models,
integration notes and the design review table.
