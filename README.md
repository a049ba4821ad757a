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

## Release 1.1

This is release 1.1. The partition `dst_engine` is signed off: its sign-off
run gives SIGNOFF PASS. The chip `ludlow` is not signed off: its run gives
SIGNOFF OPEN with one item open, `routing`, a fault of the `signoff` command
listed with its smallest case in `signoff/pending`, with the project's own
check that stands in for it (below). `make handoff` builds the hand-off set
from the release build, which the integration guide (`doc/integration.rst`)
describes:

| Level | Views |
|---|---|
| chip | GDS with seal ring and fill, LEF, Liberty at the slow, typical and fast corners, Verilog netlist with and without supply pins, SPEF at each corner, SDC of the `func` and `shift` modes, and the PLL's LEF, Liberty, CDL, layout and model |
| partition | merged GDS, LEF, Liberty at the three corners, Verilog netlist with and without supply pins, SPEF at each corner, SDC of both modes |

A manifest (`build/handoff/MANIFEST.tsv`, generated) gives each file's size,
SHA-256 and the stage that made it. The release is tagged `v1.1` in this
repository, which has no remote to push the tag to; release 1.0 keeps its tag
`v1.0` and builds from it.

### Changes since release 1.0

| Change | Effect in the release 1.1 run |
|---|---|
| Scan: each chain runs from its SDATA pad into the partition's `scan_in`, left on its RTL net, through the partition's 823 flops, out of `scan_out` through the chip's flops (falling-edge flops last, never ending on a synchronizer's first stage or a falling-edge flop) to the DSD select | chip `equiv` and `rtl` pass (6 of 6 each), `crossings` passes; shift from SDATA into the partition's first flops has +28.63 ns setup and +1.03 ns hold at slow, +29.47 and +1.39 at fast (flat) |
| RTL: the PLL's AVDD and AVSS and the analog pads' `pad` pins are left out of the RTL, and the floorplan joins them to the `avdd` and `avss` supply nets | layout and LVS unchanged (`lvs` 28 of 28) |
| Gate-level runs take a model of the analog pad that keeps its ports and drives neither (`views/pads/analog_pad_model.sv`, under `[sim]`) | chip `gatesim` (24 of 24), `power` and `ir` pass; their `tool:` rows are gone |
| The partition's ECO joins each input pin's own diode back onto the pin's net after hold repair, and the hang in filler placement is mended | 288 diodes moved back; the stricter antenna deck marks no input gate over 220 (below) |
| `tests/power/ir_drop.sh` reads the partition's drop and power from the partition's sign-off report of the same build, and fails without it | reads 0.0723% at 31.02 mW and scales it to the partition's 44.96 mW in the estimate's window (0.105%) |
| The chip ECO's third functional pass sizes up slow drivers on paths under 0.2 ns of setup slack | no path was under 0.2 ns before that pass (+0.246 ns), so it sized none; on a development build at +0.070 ns it sized 8 and reached +0.325 ns |
| Flat timing takes the SDC's partition pins as the partition's own cell pins on their chip nets | the scan-link bounds apply in the flat sessions; a new fault case |

## Targets and results

Every figure below comes from the release build: `make -j2 signoff` from a
fresh clone of commit `2d37a59` with an empty build folder, followed by
`make handoff`. Later commits change only documents and records. The
partition's run gives SIGNOFF PASS and the chip's SIGNOFF OPEN, with only
the `routing` row open. The figures of both runs are in `runs/signoff.csv`,
and the stage records in `runs/` (`runs/README.rst` holds the table of runs).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, slow corner, 5% OCV, 0.33 ns uncertainty | slack >= 0 | partition +0.225 ns, chip +0.228 ns (sign-off at each level); flat across both levels +0.228 ns | sign-off, `tests/flat` |
| Hold, fast corner | slack >= 0 | partition +0.077 ns, chip +0.054 ns (sign-off, both modes); flat +0.054 ns | as above |
| Shift at 20 MHz | slack >= 0 | flat: setup +2.747 ns, hold +0.054 ns | `tests/flat` |
| Sustained decode | <= 4.25 cycles a bit over >= 40,000 cycles | 3.000 (45,912 cycles, 15,304 bits) | sign-off bench run |
| DSD within 5 ns of DSDCLK | 5 ns | passes sign-off's slack check at every corner | chip sign-off |
| SREADY clock-to-out, MISO valid into 8 pF | 12 ns, 40 ns | both within sign-off's slack check, MISO passes the electrical check | chip sign-off |
| Port registers near the mean clock arrival | 0.5 ns (core), 1.5 ns (shift) | chip 0.140 ns (core) and 0.971 ns (shift), partition 0.326 ns | sign-off |
| Clock pin slew | 150 ps | chip 98 ps, partition 54 ps (typical corner) | sign-off |
| Utilization over the L | 52% | 51.9% on the final databases (chip cells 266,127 um2, partition cells 411,288 um2, SRAMs 1,718,464 um2, L 4,612,445 um2) | `flow/check/utilization.py` |
| Outline | chip <= 8,658,648 um2, partition <= 1,060,000 um2 | chip 2,994 x 2,892 um (8,658,648 um2), partition 1,000 x 1,060 um | sign-off goals |
| Static IR drop | 2% chip, 1% partition, 3% AVDD | chip 0.677% (8.1 mV), partition 0.072% (sign-off); own estimate at the typical corner VDD 0.95% (1.05% with the partition's own), AVDD and AVSS 0.052% | sign-off, `tests/power` |
| Power | | chip 84.8 mW over the workload, of which pads 33.8 mW and macros with the partition 38.0 mW; partition 31.0 mW (sign-off, typical corner); own estimate 69.2 mW in a full-rate decode window, pads at their own pins only | as above |
| DRC, LVS | no marker | both levels pass the kit's decks | sign-off |
| Antennas | ratio 200 | both levels pass the kit's deck in sign-off; a stricter copy marks two gates over 200: 220.4 inside an SRAM's own layout, 0.4 over the 220 that the tool notes let stand, and 202.2 on a partition input | `runs/ludlow/backend.rst` |
| Scan | four chains, 20 MHz | partition 4 x 823 flops, chip 581 to 584 flops a chain behind them; shift simulation passes on both final netlists | `tests/scan` |
| Coverage | 90% of lines and branches | chip 99.9% and 99.3%, partition 100% and 100% | sign-off |
| Mutants | 85% of all, 70% of control | chip 29 of 30 and 18 of 20, partition 27 of 30 and 20 of 20 | sign-off, `tb/README.rst` |
| Cells, both levels | about 30,000 | 26,274 after synthesis (16,155 + 10,119) | sign-off |

## What is closed and what is open

Closed: the specification, interface, pad list, PLL interface note,
integration guide and design review; the reference model; the RTL, frozen
since commit `ae17230` but for the analog supply pins of release 1.1; the
testbench (twelve runs) with coverage and mutants; constraints for both modes
at both levels, with each in-clock exception tied to a testbench assertion;
the flow from synthesis to GDS at both levels with scan, clock trees,
routing, scripted ECO passes, seal ring and fill; the partition's sign-off;
every chip sign-off item but one; the project's own checks; `make signoff`
and `make handoff` from an empty build folder.

Open at the chip, a `tool:` row in `signoff/pending`:

| Item | Fault of the command | What stands in |
|---|---|---|
| routing | top_layer counts the 28 signal ports, whose pins are the bond pads' TopMetal2 openings as in every pad ring | `make routed-layers`: no signal or clock wire above Metal5 at either level |

Also open outside the sign-off run: a stricter copy of the kit's antenna
deck, which counts no diode that only a higher metal joins, marks two gates
in the release GDS while the kit's own deck passes. A gate inside the SRAM of
coefficient bank 6 reaches 220.4 (Metal2 and Metal3 inside the partition),
and a hold cell on the partition's input `tw_data[17]` reaches 202.2 (its
Metal3 and Metal4 wire meets the pin's diode only through a Metal5 hop of
the router). The hold cell is within the 220 that the tool notes let stand
against the limit of 200. The SRAM's gate is 0.4 over it, inside the kit's
macro; by an estimate from the routed wire most of its metal lies inside
the macro, and it stands as in release 1.0. Both stay listed (`runs/ludlow/backend.rst`, Antennas,
stricter deck).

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
the same three for ECO 1's patched copy, and both levels' flows through
placement with their checks and `signoff run --early`, and ends with `ci: N
passed, M failed`. A check that leaves no
verdict counts as failed. A fresh clone of commit `76fcf12` with an empty
HOME gave `ci: 15 passed, 0 failed` in 541 s.

Each flow stage is a make target that is redone only when the content of its
inputs changes (`make help` lists them). The main targets are:

| Target | What it does |
|---|---|
| `make signoff` | rebuilds both release 1.1 levels to GDS and ECO 1 on the chip, runs `signoff run` on the partition, the release 1.1 chip and the ECO, and the own checks on the ECO's database (four-state, scan shift, flat timing, gate simulation, power and IR drop, utilization, floorplan, routed layers, pad list); it takes hours, and `make -k signoff` goes on past a failing step |
| `make eco1` | applies `eco/` to a copy of the RTL and testbench, synthesizes it, plans the patch and runs the ECO's steps on the release 1.1 chip; `make eco1-gds` streams its layout, `make eco1-picture` draws the changed area and `make eco1-dsd` compares DSD timing before and after from both chip sign-off runs |
| `make handoff` | collects both levels' views from the final databases and sign-off runs into `build/handoff`, with a generated manifest, and reruns no stage |
| `make pad-list BUILD_COMMIT=...` | writes `doc/pad_list.inc` from the chip's final database; `make pad-list-check` compares it with the specification |
| `make pll-report BUILD_COMMIT=...` | writes `doc/pll_figures.inc` from the chip's final database and its sign-off parasitics |
| `make routed-layers` | holds every signal and clock wire of both levels to Metal5 and below; `make routed-layers-fault` shows it failing |

Run one make at a time in a tree, because the chip's stages read the
partition's views. `build/` holds every product, may be a link to a folder
elsewhere, and is never committed.
