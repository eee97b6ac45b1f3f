# Scampi-RAIM

Scampi-RAIM is the RAIM data path of a mainframe memory controller, built in
ASAP7 for a 1.125 GHz core clock. A 256-byte line is striped over four data
channels and one XOR parity channel, each an eight-lane 16 Gb/s link to a
buffer chip, so a line survives the loss of any one channel. Eight hardened
slices (`raim_slice`, one lane of every channel each) stand under the top
(`raim_top`), which holds training and deskew, channel marks, command
framing, the rebuild sequencer, AHB-Lite registers and 16 register-file
macros for the write and read-return buffers.

<img src="doc/images/raim_top_placed.png" width="560" alt="raim_top after placement: eight slices along the bottom edge, split by the keep-out, macro pairs in the band above">

The design is not signed off. Both levels are placed, and the slice has
been carried through clock trees and routing to GDS, where sign-off's
layout, timing and deck checks pass; the top has no clock tree or routing
yet.

## Targets and results

Placement figures come from commit `ef5032e`, routed slice figures from
commit `e025606` with the stages of `0bf7757`. Placement figures are at SS
with ideal clocks, 5% derates and the specification's uncertainty, after
timing repair; the macros have a typical-only timing view, so top figures
that touch them are estimates. The run records are in
[runs/](runs/index.rst).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock setup at SS, after placement | WNS no worse than -44 ps (trial netlist) | slice +60.0 ps, top 0.0 ps (a lockup latch borrowing; +6.3 ps hold) | `make place-top` |
| Lane and transmit clocks, after placement | 999.7 ps, 1.0 ns | slice: lane clocks +96.6 ps and more, tx_clk +209.6 ps; top: over +300 ps | same |
| Read-return rate | at least 51.2 GB/s | 51.2 GB/s in `test=workload` and in `test=marked` | `signoff run signoff/raim_top.toml --only bench` |
| Slice cells (first synthesis) | about 24,000 | 26,643 at ELASTIC_DEPTH 12 (27,468 at 16) | `make synth-slice` |
| Top's own cells | about 16,000 | 39,516 | `make synth-top` |
| SLVT share | at most 32% | slice 0%, top 14.7% | placement |
| Slice utilization | 58% | 58.8% (57.3% sized before scan) | placement |
| Channels between slices | at most 10 um | met | `make check-floorplan` |
| Die | about 3:1 | 500.3 x 207.4 um, 2.41:1 | top floorplan |
| Routed slice, setup at SS and hold at FF | no negative slack | +48.0 ps and +7.4 ps; sign-off reads +66.4 ps and +5.3 ps | `make gds-slice`, sign-off layout, timing and decks |
| Routed slice, DRC and LVS | clean | 0 router violations; sign-off drc and lvs pass | same |
| Core insertion and skew | 595 ps, 100 ps across all partitions | inside the slice 265 to 292 ps, skew 33 ps; the top has no tree yet | routed slice |
| Lane and transmit insertion and skew | 350 ps, 80 ps | lane trees 138 to 178 ps, tx_clk 96 to 115 ps, skew at most 31 ps (slice) | routed slice |
| Gray buses | 150 ps skew, 500 ps to the synchronizer | not measured: the report script is not written yet | |
| Static IR drop | 1% slice, 2% top | not measured: sign-off power and ir not run | |

## What is closed and what is open

Closed at this commit:

* The interface specification, the reference model (22 tests), and two
  Murphi models of the rebuild sequencer and of command ordering, each
  checked in about a second with every broken rule caught (`make model`).
* The full RTL of both levels, and the self-checking bench `raim_tb`, whose
  twelve runs pass under sign-off's bench check (seeds 1 to 5 also pass).
* Synthesis, equivalence of the slice netlist with its RTL, floorplan, power
  grid, scan swap and stitch, and timing-driven placement of both levels.
* The slice's clock trees, routing and GDS (`make gds-slice`).

Open (each is listed in `signoff/pending` where sign-off judges it):

* The top's mutant draw catches 21 of 30 (85% needed) and 13 of 20 in
  control logic (70% needed); most survivors sit in one slice or one lane
  that no fault run reaches. The slice's draw passes (27 of 30, 18 of 20).
* The cell counts lie above the plan (slice +11%, top 2.5 times), so the
  die is 2.41:1 rather than about 3:1.
* Retraining a channel right after a transmit-reset training leaves all
  five channels marked. The failing case is kept in
  `tests/cases/reset_tx_retrain.patch`; the cause is not found.
* The top's clock tree, routing and GDS, the hand-off views built from the
  routed levels, coverage, flat timing and the own scripts for Gray buses,
  insertion, scan shift and four-state reset are not run yet. The slice's
  core tree is 15 to 42 ps over the 250 ps planned inside a slice.

## Using the repository

You need the installed tools named in [tools/](tools/README.rst) and the
sign-off command `signoff`, which judges every level and is the only
sign-off of this project. Build results go to `build/`.

| Command | What it does |
|---|---|
| `make synth-slice`, `make synth-top` | synthesis of each level |
| `make equiv-slice` | equivalence of the slice netlist with its RTL |
| `make place-slice`, `make views-slice`, `make place-top` | floorplan, grid, scan and placement, slice views |
| `make check-floorplan` | the placed design against the floorplan and scan targets |
| `make model` | the Murphi models and their broken-rule variants (outside CI) |
| `signoff run signoff/raim_top.toml --only design,bench` | the bench on the RTL |
| `bash .ci/run` | the CI test command |

The documents are in [doc/](doc/): the specification, the interface
specification, the floorplan and constraints guides, the protocol models,
integration notes and the design review table.
