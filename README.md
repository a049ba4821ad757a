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

## Release 1.2

This is release 1.2, which is release 1.1 with ECO 1. ECO 1 makes the DSD
line order programmable over SPI: the LINE_MAP registers at 0x11 to 0x13
choose the channel on each DSD line (interface, LINE_MAP). It was made as a
late change to a released chip. The release 1.1 RTL, scripts and database
stay as they are, and `make` still builds them. The RTL and testbench changes
are patches in `eco/`, which make applies to a copy under `build/eco1/src`.
A scripted stage (`flow/eco1/`) adds the new logic to the release 1.1 chip's
final database with every start cell in place, and routes it with the start's
wires held.
The partition does not change. The ECO has its own sign-off configuration,
`signoff/ludlow_eco1.toml`, with the chip's limits, a `[frozen]` table that
starts from the release 1.1 database, and its own goals. The ECO's record is
`runs/ludlow/eco1.rst`.

The partition `dst_engine` is signed off: its sign-off run gives SIGNOFF
PASS. The chip is not signed off. The ECO's run, which is release 1.2's
chip, gives SIGNOFF OPEN with one item open, a fault of the command listed in
`signoff/pending` (below), and the release 1.1 chip's run gives SIGNOFF OPEN
with the same item. `make handoff` builds the hand-off set, with the
chip's views from the ECO's database, as the integration guide
(`doc/integration.rst`) describes:

| Level | Views |
|---|---|
| chip | GDS with seal ring and fill, LEF, Liberty at the slow, typical and fast corners, Verilog netlist with and without supply pins, SPEF at each corner, SDC of the `func` and `shift` modes, and the PLL's LEF, Liberty, CDL, layout and model |
| partition | merged GDS, LEF, Liberty at the three corners, Verilog netlist with and without supply pins, SPEF at each corner, SDC of both modes |

A manifest (`build/handoff/MANIFEST.tsv`, generated) gives each file's size,
SHA-256 and the stage that made it. The release is tagged `v1.2` in this
repository, which has no remote to push the tag to. Releases 1.1 and 1.0 keep
their tags `v1.1` and `v1.0` and build from them: a `make -j2 signoff` of
`v1.1` on the machine of the release 1.2 build wrote the same chip and
partition layouts (byte-identical `6_final.def` and `6_eco.def` at both levels) and the same sign-off
figures as the release 1.2 build's release 1.1 levels.

### ECO 1

| Item | Release 1.2 run |
|---|---|
| RTL patch (`eco/rtl.patch`): LINE_MAP0 to LINE_MAP2 in the register file, held until a LINE_MAP2 write, applied together at the serializer's next sample load, reset with OUT_START | `equiv` and `rtl` pass against the patched RTL (6 of 6 each), 37 new registers |
| Testbench patch (`eco/tb.patch`): the release's twelve runs with the line map folded in, maps pending at an OUTPUT reset and at a loss of lock included; the checks of unlisted addresses move to 0x14 and above | bench 16 of 16, coverage 99.9% of lines and 99.3% of branches, mutants 29 of 30 and 18 of 20 in control |
| Patch plan (`flow/eco1/plan.py`): the new registers' and kept nets' fan-in cones copied from the resynthesized netlist, joined to start nets within the fanout limit | 330 cells added, 0 moved, resized or removed; 13 start pins move to new nets |
| ECO stage (`flow/eco1/eco.tcl`, `held.tcl`, `route_held.tcl`): patch, new cells moved clear of start Metal2 at their access points, the patch's nets routed with every other wire held and blocking start nets released, then hold repair in each mode at the patch's endpoints, start cells locked throughout | 471 nets rerouted (100 start nets released); 0 router violations, 0 antenna nets |
| Scan: the new registers join chain 1 between two core registers of the SPI target | chip chains of 584, 618, 581 and 581 flops; the shift simulation passes through all four |

## Targets and results

Every figure below comes from the release build: `make -j2 signoff` from a
fresh clone of commit `a954578` with an empty build folder. It built both
release 1.1 levels and the ECO and ran sign-off on the partition and the
release 1.1 chip, then stopped at the ECO's sign-off, whose goals check
failed only because the pending row for the nets-rerouted goal no longer
covered a failing item. In the same folder at commit `3e99343`, which removes
that row, the ECO's sign-off and the own checks on the ECO's database ran
again, followed by `make handoff`. No stage was rebuilt. The chip figures are
the ECO's, which is release 1.2's chip. The figures of the three runs are in
`runs/signoff.csv`, and the stage records in `runs/` (`runs/README.rst` holds
the table of runs).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, slow corner, 5% OCV, 0.33 ns uncertainty | slack >= 0 | partition +0.225 ns, chip +0.235 ns (sign-off at each level); flat across both levels +0.235 ns | sign-off, `tests/flat` |
| Hold, fast corner | slack >= 0 | partition +0.077 ns, chip +0.054 ns (sign-off, both modes); flat +0.054 ns | as above |
| Shift at 20 MHz | slack >= 0 | flat: setup +2.747 ns, hold +0.054 ns | `tests/flat` |
| Sustained decode | <= 4.25 cycles a bit over >= 40,000 cycles | 3.000 (45,912 cycles, 15,304 bits), with a reordered line map | sign-off bench run |
| DSD within 5 ns of DSDCLK | 5 ns | worst DSD slack at slow, typical and fast: setup +3.182, +3.570 and +3.856 ns, hold +2.950, +3.783 and +4.210 ns | chip sign-off, `runs/ludlow/eco1_dsd.txt` |
| SREADY clock-to-out, MISO valid into 8 pF | 12 ns, 40 ns | both within sign-off's slack check, MISO passes the electrical check | chip sign-off |
| Port registers near the mean clock arrival | 0.5 ns (core), 1.5 ns (shift) | chip 0.138 ns (core) and 0.996 ns (shift), partition 0.326 ns | sign-off |
| Clock pin slew | 150 ps | chip 98 ps, partition 54 ps (typical corner) | sign-off |
| Utilization over the L | 52% | 52.1% (chip cells 271,160 um2, partition cells 411,288 um2, SRAMs 1,718,464 um2, L 4,612,445 um2); release 1.1 had 51.9% on the final databases | `flow/check/utilization.py` |
| Outline | chip <= 8,658,648 um2, partition <= 1,060,000 um2 | chip 2,994 x 2,892 um (8,658,648 um2), partition 1,000 x 1,060 um | sign-off goals |
| Static IR drop | 2% chip, 1% partition, 3% AVDD | chip 0.678% (8.1 mV), partition 0.072% (sign-off); own estimate at the typical corner VDD 0.95% (1.05% with the partition's own), AVDD and AVSS 0.052% | sign-off, `tests/power` |
| Power | | chip 84.8 mW over the workload; partition 31.0 mW (sign-off, typical corner); own estimate 69.3 mW in a full-rate decode window, pads at their own pins only | as above |
| DRC, LVS | no marker | both levels pass the kit's decks | sign-off |
| Antennas | ratio 200 | both levels pass the kit's deck in sign-off; a stricter copy marks two gates over 200: 220.4 inside an SRAM's own layout, 0.4 over the 220 that the tool notes let stand, and 202.2 on a partition input | `runs/ludlow/backend.rst` |
| Scan | four chains, 20 MHz | partition 4 x 823 flops, chip 584, 618, 581 and 581 flops behind them; shift simulation passes on both final netlists | `tests/scan` |
| Coverage | 90% of lines and branches | chip 99.9% of lines and 99.3% of branches, partition 100% and 100% | sign-off |
| Mutants | 85% of all, 70% of control | chip 29 of 30 and 18 of 20 in control, partition 27 of 30 and 20 of 20 | sign-off, `tb/README.rst` |
| Cells, both levels | about 30,000 | 26,527 (16,155 + 10,372) after synthesis | sign-off |

ECO 1's own goals, set before its first run:

| Goal | Ceiling | Measured |
|---|---|---|
| start cells moved, resized, removed | 0 | 0 |
| cells added | 400 | 330 |
| nets rerouted | 500 | 471 |

## What is closed and what is open

Closed: the specification, interface, pad list, PLL interface note,
integration guide and design review; the reference model; the RTL, frozen
since commit `ae17230` but for the analog supply pins of release 1.1, and
ECO 1's patch to it; the testbench (twelve runs) with coverage and mutants,
and ECO 1's patch to it; constraints for both modes at both levels, with
each in-clock exception tied to a testbench assertion; the flow from
synthesis to GDS at both levels with scan, clock trees, routing, scripted
ECO passes, seal ring and fill; ECO 1's stage; the partition's sign-off;
every chip sign-off item but the one below; ECO 1's goals; the project's own checks; `make
signoff` and `make handoff` from an empty build folder.

Open at the chip, in `signoff/pending`:

| Item | Why | What stands in |
|---|---|---|
| routing (both chip runs) | a fault of the command: top_layer counts the 28 signal ports, whose pins are the bond pads' TopMetal2 openings as in every pad ring | `make routed-layers`: no signal or clock wire above Metal5 at either level, on the release 1.1 chip and on the ECO |

Also open outside the sign-off run: a stricter copy of the kit's antenna
deck, which counts no diode that only a higher metal joins, marks two gates
in the ECO's GDS while the kit's own deck passes. A gate inside the SRAM of
coefficient bank 6 reaches 220.4 (Metal2 and Metal3 inside the partition), as
in releases 1.0 and 1.1; by an estimate from the routed wire most of its
metal lies inside the macro. A hold cell on the partition's input
`tw_data[17]` reaches 202.2, within the 220 that the tool notes let stand
against the limit of 200, and the SRAM's gate is 0.4 over it. Both stay
listed (`runs/ludlow/eco1.rst` and `runs/ludlow/backend.rst`, Antennas,
stricter deck). The routing `tool:` row was tried again on signoff 1.6d with
release 1.2's database and fails the same way.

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
verdict counts as failed. A fresh clone of commit `20bdabe` with an empty
HOME gave `ci: 19 passed, 0 failed` in 566 s.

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
