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

Every figure below comes from `make -j2 signoff` run from an empty build
folder at commit `2a91720`, which rebuilt both levels from the committed
files. The partition is signed off: `signoff run signoff/dst_engine.toml
--record` on its ECO database gives SIGNOFF PASS. The chip is not: `signoff
run signoff/ludlow.toml --record` gives SIGNOFF OPEN, with MISO's load and
three faults of the command left, each in `signoff/pending`. Both runs'
figures are in `runs/signoff.csv`, and the project's own checks ran on the
same databases.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, slow corner, 5% OCV, 0.33 ns uncertainty | slack >= 0 | partition +0.631 ns, chip +0.312 ns (sign-off at each level); flat across both levels +0.312 ns | `runs/signoff.csv`, `tests/flat` |
| Hold, fast corner | slack >= 0 | partition +0.078 ns, chip +0.083 ns (sign-off, worst of both modes); flat +0.082 ns | as above |
| Shift at 20 MHz | slack >= 0 | flat: setup +2.571 ns, hold +0.082 ns | `tests/flat` |
| Sustained decode | <= 4.25 cycles a bit over >= 40,000 cycles | 3.000 (45,912 cycles, 15,304 bits) | sign-off bench run, `runs/signoff.csv` |
| DSD within 5 ns of DSDCLK | 5 ns | passes sign-off's slack check at every corner; output hold +2.856 ns at the slow corner | chip sign-off run |
| SREADY clock-to-out, MISO valid | 12 ns, 40 ns | both within sign-off's slack check | chip sign-off run |
| Port registers near the mean clock arrival | 0.5 ns (core), 1.5 ns (shift) | 0.143 ns, 1.011 ns | chip sign-off run |
| Utilization over the L | 52% | 51.8% on the final databases, the core box sized to 52.1% on those of commit `a8a8895` (chip cells 261,707 um2, partition cells 408,561 um2, SRAMs 1,718,464 um2, L 4,612,445 um2) | `flow/check/utilization.py` |
| Outline | | die 2,994 x 2,892 um (8,658,648 um2), core 2,229.60 x 2,120.58 um | `runs/ludlow/backend.rst` |
| Static IR drop | 2% chip, 1% partition | partition 0.037% (sign-off); chip VDD 0.95%, VSS 0.79% (own estimate, typical corner) | `runs/signoff.csv`, `tests/power` |
| Power | | partition 31.2 mW over the workload (sign-off); chip 69.5 mW in a full-rate decode window (own estimate, typical corner) | as above |
| DRC | no marker | partition and chip pass the kit's deck in sign-off | `runs/signoff.csv` |
| Scan | four chains, 20 MHz | partition 4 x 823 flops, chip 581 to 584 flops a chain into them; shift simulation passes on both final netlists | `tests/scan` |
| Coverage | 90% of lines and branches | chip 99.9% and 99.3%, partition 100% and 100% | `runs/coverage.rst` |
| Cells, both levels | about 30,000 | 26,278 after synthesis (16,155 + 10,123, sign-off's size check) | `runs/signoff.csv` |

## What is closed and what is open

Closed: the specification, interface and design review; the reference model
and its generated vectors; the RTL at TAPS 49, now frozen; the testbench
(twelve runs, 25 to 29 s) with coverage and mutants in CI; constraints for
the `func` and `shift` modes at both levels; the flow from synthesis to GDS at
both levels, with scan, clock trees, routing, scripted ECO passes, seal ring
and fill; the partition's sign-off; the project's own checks (four-state
reset simulation, scan shift through every chain, flat timing across both
levels, the chip's gate simulation, power and IR-drop estimate in
`tests/power`, utilization over the L, the floorplan check), each seen to fail
on a bad input; the core resize to 52% over the L; `make signoff` from an
empty build folder, which rebuilds both levels and runs both sign-off runs
and the own checks.

At the chip, slack, clocks, constraints, exceptions, crossings, placement,
macros, grid, antenna, corners, parasitics, DRC, LVS, levels, bench, coverage
and mutants pass.

Open, each with its figure and cause in `signoff/pending`:
- Chip electrical: MISO's tri-state pad drives 10.25 pF against its tables'
  10 pF, the 10 pF board load plus the pad pin's own 0.249 pF. The
  interface requirements give a 10 pF load for SREADY and DSD only; the
  specification's limit holds every output, MISO too, to 10 pF. Every
  tri-state and bidirectional pad of the kit has tables that end at 10 pF, so
  no pad of the kit meets it, and a two-state pad would drive MISO while CS_N
  is high.
- Chip gate simulation, power and IR drop: sign-off's bench does not build on
  the chip's netlists, because its flattener turns the kit's analog pad model
  into a wire assigned to itself (a fault of the command, listed as `tool:`).
  `tests/power` runs the bench on the final netlists in its place and gives
  the power and IR-drop estimates above.
- Chip equivalence and RTL comparison: every register and output is proved,
  but the macros item compares the partition's scan inputs, which the chains
  rewire, and the analog pads' pad pins (`tool:`).
- Chip routing: the 28 signal ports sit on the bond pads' TopMetal2, which the
  top-layer rule counts (`tool:`).

A stage run twice in the same directory gives the same database, since
OpenROAD runs with address randomization off (`setarch -R`). A checkout at
another path still places the partition differently, because the placer's
choices follow memory addresses, so the flow is made to close on any
placement rather than on one: a clean clone's placement and this tree's
build from an empty folder both route with no violation, and the second is
the one signed off (`runs/dst_engine/backend.rst`, Repeatability).

Also open: a run of a stricter copy of the kit's antenna deck, which does
not count a diode that only a higher metal joins, found two gates well over
the limit of 200 on the clean build's GDS. A delay cell inside the partition
on its input cs_data[0] reaches 372 (Metal3), since that input's diode sits
on the chip's side of the pin, and the REFCLK synchronizer of pll_lock
reaches 246. Two more inside the partition read 200.2 and 202.3.
The kit's own deck passes in sign-off (`runs/ludlow/backend.rst`). A diode
beside each gate on the partition's inputs, tried once, moved the worst gate
rather than clearing it (429), so the next step is a diode that joins below
Metal3 on each net that crosses the partition's edge or leaves the PLL.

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
check that leaves no verdict counts as failed. Fresh clones with an empty
HOME gave `ci: 15 passed, 0 failed` at commit `2a91720` (785 s) and at
commit `d88603d` (854 s).

The flow stages are make targets, each redone only when the content of its
inputs changes:

    make engine-synth engine-floorplan engine-pdn engine-global-place engine-place engine-global-route
    make engine-scan engine-cts engine-route engine-finish engine-eco engine-gds
    make chip-synth chip-views chip-floorplan chip-pdn chip-place chip-check chip-early
    make chip-scan chip-cts chip-route chip-finish chip-eco chip-gds

The chip's stages read the partition's own views, so make builds the
partition through its ECO and views before the chip's floorplan. CI runs the
chip only through placement, on views derived from the partition's placed
database (`make ci-chip PARTITION_VIEWS_FROM=placement`).

`make signoff` rebuilds both levels to GDS, runs `signoff run` on the
partition and then the chip, and the project's own checks (`tests/fourstate`,
`tests/scan`, `tests/flat`, `tests/power`, `flow/check/utilization.py` and the floorplan
check). It takes hours and runs outside CI; `make -k signoff` goes on past a
failing step. Run one make at a time: the chip's stages depend on the
partition's views.

The build of commit `2a91720` ran as three invocations of `make -j2 signoff`
on one build folder that started empty, in about three hours. The first
stopped at the partition's second ECO pass, whose sizing script did not find
an SRAM's bus pin (fixed in `d2581ef`). The second was stopped after the
chip's sign-off run found a hold delay cell over its load limit (fixed in
`2a91720`). The third ran the chip's ECO and everything after it. Every
stage's inputs hash the same as at `2a91720`, so no stage would run again.

`build/` holds every product. It may be a link to a folder elsewhere, and it is
never committed.
