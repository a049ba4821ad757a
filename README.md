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

## Release 1.4

This is release 1.4. It builds release 1.3's RTL, testbench, constraints and
sign-off configuration. Its ECOs count every pin over a slew or load limit
from the worst pins' slacks, so that a load less than 1 fF over its limit is
counted and sized (`flow/common/routed.tcl`, `flow/common/sizing.tcl`). The
chip's shift pass first puts a delay cell in front of each endpoint that an
input port reaches under the hold margin on the extracted wires, where the
endpoint has at least 1 ns of setup slack, and every chip ECO pass stops if
its extracted wires miss hold (`flow/ludlow/eco.tcl`,
`flow/ludlow/config.tcl`). Sign-off's electrical and slack checks cover
these steps, and the stop is seen to fail with the delay step disabled
(`runs/ludlow/release14.rst`).

Release 1.3 changed:

| Change | Where | Covered by |
|---|---|---|
| After the SCLK side is released following a loss of lock, the SPI shift register waits until CS_N has been high, so a transfer whose CS_N fell while that side was released is discarded whole (design review F1) | `rtl/spi_target.sv`; interface, SPI, gives the time after the LOCK pin falls from which a transfer is taken whole | bench run `spi`: a read swept across the loss of lock in 3 ns steps, then every writable register read back; the release 1.2 SPI target fails it |
| The LINE_MAP registers are part of the RTL and testbench | `rtl/`, `tb/` | the testbench's twelve runs |
| CI's floorplan check holds the placed design's utilization to 48% to 52% over the L (design review F2) | `flow/check/floorplan_check.py` | `make chip-check-utilization-fault`, in CI |
| The chip flow's last ECO pass sizes up drivers over their slew or load limit before its hold repair | `flow/ludlow/eco.tcl` | sign-off's electrical check |
| Corrections to the specification, interface, PLL note and integration guide | `doc/` | |

ECO 1 is no longer built. Its patches (`eco/`), its scripts (`flow/eco1/`)
and its sign-off configuration (`flow/eco1/ludlow_eco1.toml`) stay in the
tree, outside the build and CI, and run at commit `ef8e9f3` (tag `v1.2`),
whose `make` builds release 1.2. Its record is `runs/ludlow/eco1.rst`. The
record of release 1.3's run is `runs/ludlow/release13.rst`, and that of this
release's run is `runs/ludlow/release14.rst`.

The partition `dst_engine` is signed off: its sign-off run gives SIGNOFF
PASS. The chip is not signed off: its run gives SIGNOFF OPEN with one item
open, a fault of the command listed in `signoff/pending` (below).

`make handoff` builds the hand-off set as the integration guide
(`doc/integration.rst`) describes:

| Level | Views |
|---|---|
| chip | GDS with seal ring and fill, LEF, Liberty at the slow, typical and fast corners, Verilog netlist with and without supply pins, SPEF at each corner, SDC of the `func` and `shift` modes, and the PLL's LEF, Liberty, CDL, layout and model |
| partition | merged GDS, LEF, Liberty at the three corners, Verilog netlist with and without supply pins, SPEF at each corner, SDC of both modes |

A manifest (`build/handoff/MANIFEST.tsv`, generated) gives each file's size,
SHA-256 and the stage that made it; in the release build it listed 31
files. The release is tagged `v1.4` in this repository, which has no remote
to push the tag to. Releases 1.3, 1.2, 1.1 and 1.0 keep their tags `v1.3`,
`v1.2`, `v1.1` and `v1.0`.

## Targets and results

Every figure below comes from the release build: `make -j2 signoff` from a
fresh clone of commit `27c1bb1` with an empty build folder, which built both
levels, ran sign-off on the partition and then the chip, and ran the own
checks on the chip's database, followed by `make handoff` in the same
folder. The figures of both sign-off runs are in `runs/signoff.csv` (its
`ludlow_eco1` rows are release 1.2's), and the stage records in `runs/`
(`runs/README.rst` holds the table of runs, and `runs/ludlow/release14.rst`
compares release 1.4 with release 1.3). Builds on other machines with the
same tools can lay the design out differently from the clock trees on, so
the figures below are those of the release build, and another build is
judged by its own sign-off run.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, slow corner, 5% OCV, 0.33 ns uncertainty | slack >= 0 | partition +0.337 ns, chip +0.265 ns (sign-off at each level); flat across both levels +0.265 ns | sign-off, `tests/flat` |
| Hold, every corner | slack >= 0 | partition +0.053 ns, chip +0.059 ns (sign-off, both modes, worst at the fast corner; shift at the slow corner +0.187 ns); flat +0.055 ns | as above |
| Shift at 20 MHz | slack >= 0 | flat: setup +2.286 ns, hold +0.055 ns | `tests/flat` |
| Sustained decode | <= 4.25 cycles a bit over >= 40,000 cycles | 3.000 (45,912 cycles, 15,304 bits), with a reordered line map | sign-off bench run |
| DSD within 5 ns of DSDCLK | 5 ns | worst DSD slack at slow, typical and fast: setup +3.084, +3.492 and +3.794 ns, hold +2.828, +3.730 and +4.194 ns | chip sign-off's timing sessions |
| SREADY clock-to-out, MISO valid into 8 pF | 12 ns, 40 ns | both within sign-off's slack check, MISO passes the electrical check | chip sign-off |
| Port registers near the mean clock arrival | 0.5 ns (core), 1.5 ns (shift) | chip 0.179 ns (core) and 0.996 ns (shift), partition 0.415 ns | sign-off |
| Clock pin slew | 150 ps | chip 100 ps, partition 65 ps (typical corner) | sign-off |
| Utilization over the L | 52% | 51.9% (chip cells 265,929 um2, partition cells 409,283 um2, SRAMs 1,718,464 um2, L 4,612,445 um2); 49.9% when placed, inside the placed band of 48% to 52% | `flow/check/utilization.py`, `flow/check/floorplan_check.py` |
| Outline | chip <= 8,658,648 um2, partition <= 1,060,000 um2 | chip 2,994 x 2,892 um (8,658,648 um2), partition 1,000 x 1,060 um | sign-off goals |
| Static IR drop | 2% chip, 1% partition, 3% AVDD | chip 0.676% (8.1 mV), partition 0.038% (sign-off); own estimate at the typical corner VDD 0.94% (1.00% with the partition's own), AVDD and AVSS 0.052% | sign-off, `tests/power` |
| Power | | chip 84.8 mW over the workload; partition 30.8 mW (sign-off, typical corner); own estimate 69.3 mW in a full-rate decode window, pads at their own pins only | as above |
| DRC, LVS | no marker | both levels pass the kit's decks | sign-off |
| Antennas | ratio 200 | both levels pass the kit's deck in sign-off; a stricter copy marks three gates over 200, all inside the probability table's SRAM: 266.3, over the 220 that the tool notes let stand, 206.2 and 200.01 | `runs/ludlow/strict_antenna.txt` |
| Scan | four chains, 20 MHz | partition 4 x 823 flops, chip 592, 591, 591 and 591 flops behind them; shift simulation passes on both final netlists | `tests/scan` |
| Coverage | 90% of lines and branches | chip 99.9% of lines and 99.3% of branches, partition 100% and 100% | sign-off |
| Mutants | 85% of all, 70% of control | chip 29 of 30 and 19 of 20 in control, partition 27 of 30 and 20 of 20 | sign-off, `tb/README.rst` |
| Cells, both levels | about 30,000 | 26,543 (16,155 + 10,388) after synthesis | sign-off |

The power and IR-drop figures rest on the PLL's data sheet views and on
Liberty for the SRAMs, so they are estimates.

## What is closed and what is open

Closed: the specification, interface, pad list, PLL interface note,
integration guide and design review; the reference model; the RTL, changed
since the release 1.1 freeze only for ECO 1's line map and the SPI target's
release; the testbench (twelve runs) with coverage and mutants; constraints
for both modes at both levels, with each in-clock exception tied to a
testbench assertion; the flow from synthesis to GDS at both levels with scan,
clock trees, routing, scripted ECO passes, seal ring and fill; the
partition's sign-off; every chip sign-off item but the one below; the
project's own checks, including CI's placed utilization band; `make signoff`
and `make handoff` from an empty build folder.

Open at the chip, in `signoff/pending`:

| Item | Why | What stands in |
|---|---|---|
| routing | a fault of the command: top_layer counts the 28 signal ports, whose pins are the bond pads' TopMetal2 openings as in every pad ring | `make routed-layers`: no signal or clock wire above Metal5 at either level |

The routing `tool:` row was tried again on signoff 1.6d with release 1.4's
database and fails the same way.

Also open outside the sign-off run: a stricter copy of the kit's antenna
deck, which counts no diode that only a higher metal joins, marks three gates
in the release GDS while the kit's own deck passes. All three lie inside the
probability table's SRAM in the partition (`prob_map.macro.macro`), near its
address, clock and enable pins: one reaches 266.3 (Metal2 72.4, Metal3 162.6
and Metal4 30.4), over the 220 that the tool notes let stand against the
limit of 200, and the others 206.2 and 200.01. Their nets were not traced to
a pin, and no repair was tried in this release; a diode beside the SRAM's
address and control pins is the next step. The two gates that releases 1.1
to 1.3 listed (220.4 inside coefficient bank 6's SRAM, 202.2 on a hold cell
at the partition's input `tw_data[17]`) are not marked in this GDS
(`runs/ludlow/strict_antenna.txt`).

The testbench's loss-of-lock sweep stops the PLL before the core has moved
onto it, so a loss of lock with the core already on the PLL is not swept
(`tb/README.rst`, Limits).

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
and both levels' flows through placement with their checks (the chip's
utilization fault case included) and `signoff run --early`, and ends with
`ci: N passed, M failed`. A check that leaves no verdict counts as failed.
A fresh clone of commit `27c1bb1` with an empty HOME gave `ci: 15 passed, 0
failed` in 610 s.

Each flow stage is a make target that is redone only when the content of its
inputs changes (`make help` lists them). The main targets are:

| Target | What it does |
|---|---|
| `make signoff` | rebuilds both levels to GDS, runs `signoff run` on the partition and then the chip, and the own checks on the chip's database (four-state, scan shift, flat timing, gate simulation, power and IR drop, utilization, floorplan, routed layers, pad list); it takes hours, and `make -k signoff` goes on past a failing step |
| `make handoff` | collects both levels' views from the final databases and sign-off runs into `build/handoff`, with a generated manifest, and reruns no stage |
| `make pad-list BUILD_COMMIT=...` | writes `doc/pad_list.inc` from the chip's final database; `make pad-list-check` compares it with the specification |
| `make pll-report BUILD_COMMIT=...` | writes `doc/pll_figures.inc` from the chip's final database and its sign-off parasitics |
| `make routed-layers` | holds every signal and clock wire of both levels to Metal5 and below; `make routed-layers-fault` shows it failing |

Run one make at a time in a tree, because the chip's stages read the
partition's views. `build/` holds every product, may be a link to a folder
elsewhere, and is never committed.
