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

The design is not signed off. It has been carried through placement at both
levels; clock trees, routing, GDS and sign-off have not been run yet.

## Targets and results

Figures come from commit `ef5032e`. Placement figures are at SS with ideal
clocks, 5% derates and the specification's uncertainty, after timing repair;
the macros have a typical-only timing view, so figures that touch them are
estimates. The run records are in [runs/](runs/index.rst).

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
| Core insertion and skew | 595 ps, 100 ps | not measured: no clock tree yet | |
| Lane and transmit insertion and skew | 350 ps, 80 ps | not measured | |
| Gray buses | 150 ps skew, 500 ps to the synchronizer | not measured: not routed | |
| Static IR drop | 1% slice, 2% top | not measured | |

## What is closed and what is open

Closed at this commit:

* The interface specification, the reference model (22 tests), and two
  Murphi models of the rebuild sequencer and of command ordering, each
  checked in about a second with every broken rule caught (`make model`).
* The full RTL of both levels, and the self-checking bench `raim_tb`, whose
  twelve runs pass under sign-off's bench check (seeds 1 to 5 also pass).
* Synthesis, equivalence of the slice netlist with its RTL, floorplan, power
  grid, scan swap and stitch, and timing-driven placement of both levels.

Open (each is listed in `signoff/pending` where sign-off judges it):

* Mutants do not run yet: the RTL as the mutant flow reads it fails the
  workload run before any mutant is drawn.
* The cell counts lie above the plan (slice +11%, top 2.5 times), so the
  die is 2.41:1 rather than about 3:1.
* Clock trees, routing, GDS, the hand-off views, coverage and every layout
  and timing sign-off check are not run yet.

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
