# Ludlow-DST

Ludlow-DST is a six-channel DST lossless audio decoder chip on IHP SG13G2. It
takes coded frames from a disc front end on a byte-wide stream port, decodes
them with a 128-tap prediction engine and an arithmetic decoder at
90.3168 MHz, and plays the six one-bit channels on DSD lines with a forwarded
2.8224 MHz DSDCLK. An SPI target gives the host its registers. The chip has
thirteen SRAM macros, a black-box PLL in the southwest corner of an L-shaped
core, and 56 pads in a 64-lead QFN. The decode engine `dst_engine` is a
hardened partition inside the chip `ludlow`.

<img src="runs/ludlow/route.png" width="360" alt="Routed chip: ring strips west, partition east, bit buffer south, PLL in the southwest corner">

The specification, the interface document (pins, registers and partition
ports) and the design review are in `doc/`, and the run records in `runs/`.

The RTL is frozen as it stands since commit `ae17230`. From now on an RTL change needs a reason
from a report, a review or a failing test.

## Targets and results

The design is not signed off: both levels have been taken to GDS and through
every sign-off check, and the misses are listed below and in
`signoff/pending`. The partition's figures come from `signoff run
signoff/dst_engine.toml --record` on its ECO database at commit `866ced4`
(`runs/signoff.csv`), and the chip's from its flow at commit `f2a5e1c` and from the project's own
checks and `signoff run signoff/ludlow.toml --record` at commit `abfcbc3`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, slow corner, 5% OCV, 0.33 ns uncertainty | slack >= 0 | partition +0.883 ns, chip +0.165 ns (sign-off at each level); flat across both levels +0.165 ns | `runs/signoff.csv`, `runs/ludlow/backend.rst` |
| Hold, fast corner | slack >= 0 | partition +0.049 ns, chip +0.066 ns (sign-off, worst of both modes); flat +0.069 ns (func), +0.066 ns (shift) | as above |
| Shift at 20 MHz | slack >= 0 | flat: setup +2.047 ns, hold +0.066 ns | `tests/flat` |
| Sustained decode | <= 4.25 cycles a bit over >= 40,000 cycles | 3.000 (45,912 cycles, 15,304 bits) | sign-off bench run, `runs/signoff.csv` |
| DSD within 5 ns of DSDCLK | 5 ns | passes sign-off's slack check at every corner; +2.49 ns setup and +2.96 ns hold at the slow corner after the clock tree (an estimate on placement parasitics) | `runs/ludlow/backend.rst` |
| SREADY clock-to-out, MISO valid | 12 ns, 40 ns | both within sign-off's slack check | chip sign-off run |
| Utilization over the L | 52% | 52.1% on the final databases (chip cells 263,679 um2, partition cells 422,271 um2, SRAMs 1,718,464 um2, L 4,612,445 um2) | `flow/check/utilization.py` |
| Outline | | die 2,994 x 2,892 um (8,658,648 um2), core 2,229.60 x 2,120.58 um | `runs/ludlow/backend.rst` |
| Static IR drop | 2% chip, 1% partition | partition 0.036%; chip not measured (see below) | `runs/dst_engine/backend.rst` |
| Power | | partition 32.1 mW in the workload; chip not measured | `runs/signoff.csv` |
| Scan | four chains, 20 MHz | partition 4 x 823 flops, chip 581 to 584 flops a chain into them; shift simulation passes on both final netlists | `tests/scan` |
| Coverage | 90% of lines and branches | chip 99.9% and 99.3%, partition 100% and 100% | `runs/coverage.rst` |
| Cells, both levels | about 30,000 | 26,225 after synthesis (16,163 + 10,062) | `runs/taps_choice.rst` |

## What is closed and what is open

Closed: the specification, interface and design review; the reference model
and its generated vectors; the RTL at TAPS 49, now frozen; the testbench
(twelve runs, 25 to 29 s) with coverage and mutants in CI; constraints for
the `func` and `shift` modes at both levels; the flow from synthesis to GDS at
both levels, with scan, clock trees, routing, a scripted ECO stage, seal ring
and fill; the project's own checks (four-state reset simulation, scan shift
through every chain, flat timing across both levels, utilization over the L,
the floorplan check), each seen to fail on a bad input; the core resize to
52% over the L.

At the partition every sign-off check passes except electrical: two buffers
that the ECO added drive 335 and 315 fF against 300 once routed. At the chip,
slack, constraints, exceptions, crossings, placement, macros, grid, antenna,
corners, parasitics, LVS, bench, coverage and mutants pass.

Open, each with its figure and cause in `signoff/pending`:
- Chip electrical: MISO's tri-state pad drives 10.25 pF against its table's
  10 pF, and some buffers on routed corridor wires are over their load limit.
- Chip clocks: the serializer's DSD registers sit 0.71 ns after the core
  registers' mean (limit 0.5), and in shift two PLL-side synchronizer
  registers 1.59 ns before it (limit 1.5).
- Chip gate simulation, power and IR drop: sign-off's bench does not build on
  the chip's netlists, because its flattener turns the kit's analog pad model
  into a wire assigned to itself (a fault of the command, listed as `tool:`).
  The scan shift simulation runs on the chip's final netlist; no own power or
  IR-drop figure exists for the chip yet.
- Chip equivalence: every register and output is proved, but the macros item
  compares the partition's scan inputs, which the chains rewire (`tool:`).
- Chip routing: the 28 signal ports sit on the bond pads' TopMetal2, which the
  top-layer rule counts (`tool:`).
- Chip DRC: the kit's deck leaves 46 markers of four rules, 44 of them fill
  spacing on Metal2 and Metal3 from the project's own fill, one Metal4
  coverage window and one NW.b1. That GDS was streamed by a development state
  of `flow/ludlow/gds.py`. The committed script's stream passes the kit's
  density deck and its fill and seal-ring tables, and the full deck has not
  yet run on it. Chip LVS passes, with the PLL and the
  partition as black boxes (the partition's own run passed its LVS).
- The partition's two ECO buffers over their load limit, and with them the
  chip's levels check.

## Tools

The project needs the `signoff` command (version 1.6 or later), which is the
project's sign-off, together with Yosys with read_slang, OpenROAD, OpenSTA,
Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the IHP SG13G2
kit under `$PDK_ROOT`. `signoff` is run, never wrapped or edited.

## Building and testing

The test command, which `.ci/run` calls after installing what it needs, is:

    tests/ci.sh

It runs two lanes side by side: the model's self-checks, the unit benches,
the four-state reset simulation, the testbench under `signoff run --only
lock,design,bench`, and the mutants and coverage under `signoff run --only
mutants` and `--only coverage` at both levels in one, and both levels' flows
through placement with their checks and `signoff run --early` on both placed
databases in the other. It ends with a line `ci: N passed, M failed`, and a
check that leaves no verdict counts as failed. A fresh clone of commit
`f16e6ab` with an empty HOME gave `ci: 15 passed, 0 failed` in 732 s.

The flow stages are make targets, each redone only when the content of its
inputs changes:

    make engine-synth engine-floorplan engine-pdn engine-global-place engine-place engine-global-route
    make engine-scan engine-cts engine-route engine-finish engine-eco engine-gds
    make chip-synth chip-views chip-floorplan chip-pdn chip-place chip-check chip-early
    make chip-scan chip-cts chip-route chip-finish chip-eco chip-gds

`make signoff` rebuilds both levels to GDS, runs `signoff run` on the
partition and then the chip, and the project's own checks (`tests/fourstate`,
`tests/scan`, `tests/flat`, `flow/check/utilization.py` and the floorplan
check). It takes hours and runs outside CI; `make -k signoff` goes on past a
failing step. Run one make at a time: the chip's stages depend on the
partition's views.

`build/` holds every product. It may be a link to a folder elsewhere, and it is
never committed.
