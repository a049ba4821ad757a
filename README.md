# Ludlow-DST

Ludlow-DST is a six-channel DST lossless audio decoder chip on IHP SG13G2. It
takes coded frames from a disc front end on a byte-wide stream port, decodes
them with a 128-tap prediction engine and an arithmetic decoder at
90.3168 MHz, and plays the six one-bit channels on DSD lines with a forwarded
2.8224 MHz DSDCLK. An SPI target gives the host its registers. The chip has
thirteen SRAM macros, a black-box PLL in the southwest corner of an L-shaped
core, and 56 pads in a 64-lead QFN. The decode engine `dst_engine` is a
hardened partition inside the chip `ludlow`.

<img src="runs/ludlow/route.png" width="320" alt="Routed chip: ring strips west, partition east, bit buffer south, PLL in the southwest corner">

The specification, the interface document, the pad list, the PLL interface
note, the integration guide and the design review are in `doc/`. The run
records are in `runs/`, whose read-me holds the table of runs.

## Release 1.0

This is release 1.0. The partition `dst_engine` is signed off: its sign-off
run gives SIGNOFF PASS. The chip `ludlow` is not signed off: its run gives
SIGNOFF OPEN, and every item that keeps it open is a fault of the `signoff`
command, listed with its smallest case in `signoff/pending`, with the
project's own check that stands in for it (below). `make handoff` builds the
hand-off set from the release build, which the integration guide
(`doc/integration.rst`) describes:

| Level | Views |
|---|---|
| chip | GDS with seal ring and fill, LEF, Liberty at the slow, typical and fast corners, Verilog netlist with and without supply pins, SPEF at each corner, SDC of the `func` and `shift` modes, and the PLL's LEF, Liberty, CDL, layout and model |
| partition | merged GDS, LEF, Liberty at the three corners, Verilog netlist with and without supply pins, SPEF at each corner, SDC of both modes |

A manifest (`build/handoff/MANIFEST.tsv`, generated) gives each file's size,
SHA-256 and the stage that made it. The release is tagged `v1.0` in this
repository, which has no remote to push the tag to.

## Targets and results

Every figure below comes from the release build: `make -j2 signoff` from an
empty build folder, whose flow stages, sign-off runs and own checks ran at
commit `68361f8`, followed by `make handoff`. Later commits change only
documents and records, and the revert of an unfinished flow change
(`547f991`), so no stage or sign-off input differs. The partition's run
gives SIGNOFF PASS and the chip's SIGNOFF OPEN, with only `tool:` rows open.
The figures of both runs are in `runs/signoff.csv`, and the stage records in
`runs/` (`runs/README.rst` holds the table of runs).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, slow corner, 5% OCV, 0.33 ns uncertainty | slack >= 0 | partition +0.207 ns, chip +0.072 ns (sign-off at each level); flat across both levels +0.072 ns | sign-off, `tests/flat` |
| Hold, fast corner | slack >= 0 | partition +0.077 ns, chip +0.088 ns (sign-off, both modes); flat +0.063 ns | as above |
| Shift at 20 MHz | slack >= 0 | flat: setup +2.739 ns, hold +0.063 ns | `tests/flat` |
| Sustained decode | <= 4.25 cycles a bit over >= 40,000 cycles | 3.000 (45,912 cycles, 15,304 bits) | sign-off bench run |
| DSD within 5 ns of DSDCLK | 5 ns | passes sign-off's slack check at every corner, worst DSD slack +2.872 ns (slow) | chip sign-off |
| SREADY clock-to-out, MISO valid into 8 pF | 12 ns, 40 ns | both within sign-off's slack check, MISO passes the electrical check | chip sign-off |
| Port registers near the mean clock arrival | 0.5 ns (core), 1.5 ns (shift) | chip 0.177 ns and 1.015 ns, partition 0.328 ns | sign-off |
| Clock pin slew | 150 ps | chip 98 ps, partition 54 ps (typical corner) | sign-off |
| Utilization over the L | 52% | 51.9% on the final databases (chip cells 262,976 um2, partition cells 412,801 um2, SRAMs 1,718,464 um2, L 4,612,445 um2) | `flow/check/utilization.py` |
| Outline | chip <= 8,658,648 um2, partition <= 1,060,000 um2 | chip 2,994 x 2,892 um (8,658,648 um2), partition 1,000 x 1,060 um | sign-off goals |
| Static IR drop | 2% chip, 1% partition, 3% AVDD | partition 0.071% (sign-off); chip VDD 0.95% (1.00% with the partition's own), VSS 0.79%, AVDD and AVSS 0.052% (own estimate, typical corner) | sign-off, `tests/power` |
| Power | | partition 31.0 mW over the workload (sign-off); chip 69.2 mW in a full-rate decode window (own estimate, typical corner) | as above |
| DRC, LVS | no marker | both levels pass the kit's decks | sign-off |
| Antennas | ratio 200 | both levels pass the kit's deck in sign-off; a stricter copy marks two gates (407 and 220), open below | `runs/ludlow/backend.rst` |
| Scan | four chains, 20 MHz | partition 4 x 823 flops, chip 581 to 584 flops a chain into them; shift simulation passes on both final netlists | `tests/scan` |
| Coverage | 90% of lines and branches | chip 99.9% and 99.3%, partition 100% and 100% | sign-off |
| Mutants | 85% of all, 70% of control | chip 29 of 30 and 18 of 20, partition 27 of 30 and 20 of 20 | sign-off, `tb/README.rst` |
| Cells, both levels | about 30,000 | 26,278 after synthesis (16,155 + 10,123) | sign-off |

## What is closed and what is open

Closed: the specification, interface, pad list, PLL interface note,
integration guide and design review; the reference model; the RTL, frozen
since commit `ae17230`; the testbench (twelve runs) with coverage and
mutants; constraints for both modes at both levels, with each in-clock
exception tied to a testbench assertion; the flow from synthesis to GDS at
both levels with scan, clock trees, routing, scripted ECO passes, seal ring
and fill; the partition's sign-off; the project's own checks; `make
signoff` and `make handoff` from an empty build folder.

Open at the chip, each a `tool:` row in `signoff/pending`:

| Item | Fault of the command | What stands in |
|---|---|---|
| gatesim | its flattener turns the kit's analog pad model into `assign n = n` on AVDD and AVSS, so the bench does not build | `tests/power/gatesim.sh`: all twelve bench runs on both final netlists, 24 of 24 pass |
| power, ir | follow gatesim, whose workload does not build | `tests/power`: 69.2 mW at the typical corner, static drop 0.95% on VDD, 0.052% on AVDD (estimates) |
| equiv, rtl | the macros item compares the partition's scan_in pins, which the chains rewire, and the analog pads' pad pins | every register and output is proved equal by the same run |
| routing | top_layer counts the 28 signal ports on the bond pads' TopMetal2 | `make routed-layers`: no signal or clock wire above Metal5 at either level |

Also open: a stricter copy of the kit's antenna deck, which counts no diode
that only a higher metal joins, marks two gates in the release GDS. A delay
cell on the partition's input cs_data[6] reaches 407, because port buffering
and hold repair leave the diode that global placement puts beside each input
pin behind a new cell, and the copy that routing joins to the pin's net lands
up to 100 um away. A gate inside a coefficient SRAM reaches 220. The kit's
own deck passes both in sign-off. Moving each pin's own diode back onto its
net in the ECO cleared the first gate on a copy of the release layout, but
the ECO's filler placement then did not end, so the change was reverted
(`runs/dst_engine/backend.rst`, Input diodes, gives the next step).

The PLL's views come from its data sheet figures, so its timing, duty cycle,
jitter and layout rest on them (`doc/pll.rst`).

## Building and testing

The project needs the `signoff` command (version 1.6 or later), which is its
sign-off, and Yosys with read_slang, OpenROAD, OpenSTA, Verilator, Icarus
Verilog, KLayout, Python 3 with NumPy, and the IHP SG13G2 kit under
`$PDK_ROOT`. `signoff` is run, never wrapped or edited.

The test command, which `.ci/run` calls after installing what it needs, is:

    tests/ci.sh

It runs the model's self-checks, the unit benches, the four-state reset
simulation, the testbench, mutants and coverage under `signoff run --only`,
and both levels' flows through placement with their checks and `signoff run
--early`, and ends with `ci: N passed, M failed`. A check that leaves no
verdict counts as failed. A fresh clone of commit `1253afe` with an empty
HOME gave `ci: 15 passed, 0 failed` in 885 s.

Each flow stage is a make target that is redone only when the content of its
inputs changes (`make help` lists them). The main targets are:

| Target | What it does |
|---|---|
| `make signoff` | rebuilds both levels to GDS, runs `signoff run` on the partition and then the chip, and the own checks (four-state, scan shift, flat timing, gate simulation, power and IR drop, utilization, floorplan, routed layers, pad list); it takes hours, and `make -k signoff` goes on past a failing step |
| `make handoff` | collects both levels' views from the final databases and sign-off runs into `build/handoff`, with a generated manifest, and reruns no stage |
| `make pad-list BUILD_COMMIT=...` | writes `doc/pad_list.inc` from the chip's final database; `make pad-list-check` compares it with the specification |
| `make pll-report BUILD_COMMIT=...` | writes `doc/pll_figures.inc` from the chip's final database and its sign-off parasitics |
| `make routed-layers` | holds every signal and clock wire of both levels to Metal5 and below; `make routed-layers-fault` shows it failing |

Run one make at a time in a tree, because the chip's stages read the
partition's views. `build/` holds every product, may be a link to a folder
elsewhere, and is never committed.
