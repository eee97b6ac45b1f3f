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

{STATUS}

## Targets and results

Layout figures come from the stage scripts and RTL of commit `{COMMIT}`
(`make gds-slice views-slice gds-top`, 8 threads), sign-off figures from the
runs named in the last column, own checks from `make check-physical`,
`check-scan-*` and `check-reset-x*` on that layout. Timing is at SS for
setup and FF for hold, with extracted wires, propagated clocks, 5% derates
and the specification's uncertainty. The macros have a typical-only timing
view, so top figures that touch them are estimates. The run records are in
[runs/](runs/index.rst).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Slice setup and hold, both modes | no negative slack | setup +83.0 ps, hold +4.1 ps (func, FF), shift hold +5.7 ps | sign-off of `raim_slice`, `c851c37` |
| Top setup and hold, both modes | no negative slack | {TOP_TIMING} | sign-off of `raim_top`, `{COMMIT}` |
| Flat timing of top and slices | no negative slack | func: setup 0.0 ps at SS, hold +5.5 ps at FF; shift: hold +24.6 ps at SS, +5.5 ps at FF; 0 failing ends | `make check-flat-timing` |
| Mark paths, cycles 5 and 6 (flat) | no negative slack | flags to the top: setup +23.8 ps, hold +30.9 ps; mark to the slices: setup +167.7 ps, hold +44.9 ps | same |
| Core insertion and skew, all partitions | 595 ps, 100 ps | 380.8 to 460.3 ps, 79.5 ps | `make check-clocks` |
| Lane and transmit insertion and skew | 350 ps, 80 ps | lane at most 198.8 ps with 27.9 ps of skew, transmit at most 161.8 ps with 20.3 ps | same |
| Gray pointer buses (160) | 150 ps skew, 500 ps to the synchronizer | 160 found, at most 94.5 ps skew and 213.1 ps delay | `make check-gray` |
| SLVT share | at most 32% | slice 0.7%, top 4.8%, whole 1.7% | `make check-slvt` |
| Slice utilization, routed | 58% (57 to 59%) | 58.5% | `make check-utilization` |
| Die aspect | about 3:1 (2.8 to 3.2) | 3.00:1 | same |
| Die area | slice at most 8,500 um², top at most 118,000 um² | slice 8,310 um², top 115,992 um² | sign-off goals |
| Channels between slices | at most 10 um | 6.048 um | `make check-utilization` |
| Static IR drop | 1% in a slice, 2% at the top | slice 0.31%; top {TOP_IR} | sign-off ir |
| Read-return rate | at least 51.2 GB/s | 51.2 GB/s in `test=workload` and `test=marked` | sign-off bench |
| Mutants | 85% of 30, 70% of 20 in control logic | slice 27 and 18, top {TOP_MUTANTS} | sign-off mutants |
| Coverage | 90% of lines and branches | slice 100% and 100%, top {TOP_COVERAGE} | sign-off coverage |
| DRC and LVS | clean | slice passes drc and lvs; top {TOP_DRC} | sign-off drc, lvs |
| Scan shift through every chain | every chain shifts | slice 4 chains, top 36 chains, all pass | `make check-scan-slice check-scan-top` |
| No unknown control output after reset | none | none, RTL and netlists of both levels | `make check-reset-x` |
| Cells | slice about 24,000, top's own 43,000 (corrected plan) | slice 26,643, top 44,689 synthesized; 73,998 top cells routed | `make synth-slice synth-top` |

## What is closed and what is open

{CLOSED_OPEN}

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
| `make model` | the Murphi models and their broken-rule variants (outside CI) |
| `signoff run signoff/raim_top.toml --only design,bench` | the bench on the RTL |
| `bash .ci/run` | the CI test command |

Each layout stage is skipped when the content of its inputs is unchanged.
The documents are in [doc/](doc/): the specification, the interface
specification, the floorplan and constraints guides, the protocol models,
the integration notes, the design review table and the release notes.
