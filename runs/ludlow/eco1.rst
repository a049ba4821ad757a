ECO 1: programmable DSD line order
==================================

ECO 1 adds the LINE_MAP registers (interface, LINE_MAP) to the routed release
1.1 chip. Release 1.2 is release 1.1 with this ECO. The release 1.1 RTL,
scripts and database stay as they are. The RTL change is ``eco/rtl.patch``,
the testbench change ``eco/tb.patch``, and ``make eco1`` applies both to a
copy under ``build/eco1/src``, synthesizes the copy and patches the release
1.1 chip's final database. The partition does not change.

Plan and goals
--------------

These goals were set from the plan before the first run of the stage, and
stand in ``signoff/ludlow_eco1.toml``.

The resynthesized netlist holds 37 new registers and one new clock gate. The
plan copies their fan-in cones, and those of the two nets that the RTL keeps
for the ECO (``mapped_sample`` and ``map_read_data``), out of the patched
netlist, cutting each cone at registers and at RTL signals that the start
database also has. On the placed release 1.1 database (``3_scan.odb``) this
gave 290 cells, and seven glue cells OR the map's read data into the six
read-hold registers. Thirteen start pins move to new nets: the six inputs of
the output multiplexer that read ``next_sample``, the six read-hold D pins,
and one scan input that the new registers' chain segment joins.

=====================  ===========  ==============================================
Figure                 Ceiling      Estimate behind it
=====================  ===========  ==============================================
start cells moved      0            every start cell is locked through placement,
                                    antenna repair and hold repair
start cells removed    0            no start cell dies: the old logic keeps its
                                    function and only its inputs move
start cells resized    0            the ECO's repair adds delay cells and never
                                    sizes a start cell
cells added            400          297 patch cells, up to 80 hold delay cells
                                    (two a new endpoint) and diodes
nets rerouted          500          about 300 new nets, 52 start nets that the
                                    patch reads or whose pins move, hold nets
=====================  ===========  ==============================================

What the stage does
-------------------

``flow/eco1/plan.py`` reads the resynthesized netlist and the release 1.1
chip's final database and writes the patch as a Tcl script
(``build/eco1/patch.tcl``). The new registers keep the resynthesized names
and become scan flops. Each copied gate is named ``eco1_cell`` with its
netlist number. A start net that the patch reads is joined at the branch of
its buffer tree nearest the new pin, only where the cells' fanout limit of 8
leaves room, and buffers near groups of new pins take the rest. The new
clock gate drives its 18 registers through buffers as well. The 37 new
registers join scan chain 1 between two core registers of the SPI target,
in an order that follows their places, and the plan writes the chain list
that the shift simulation reads.

``flow/eco1/eco.tcl`` then runs three steps on the database, each of which
writes a record beside this one (``eco1_6_eco1_patch.txt``,
``eco1_6_eco1_func.txt`` and ``eco1_6_eco.txt``):

1. Patch. Every start cell is locked, fill is taken out, the patch is added
   inside an incremental global route, and the new cells are legalized
   around the locked start. The wires of every net whose pins changed are
   removed, global and detailed routing run incrementally, and antenna
   rounds run with the start still locked. Fill goes back, the start cells
   get their statuses back, and the step fails if any start cell moved,
   changed size or is gone.
2. Functional hold. On the patch's extracted wires, each endpoint that the
   patch added or moved and that misses 0.05 ns of hold gets delay cells in
   front of it. No start cell is sized, and nothing is unbuffered.
3. Shift hold, the same in the shift mode.

The first run on a development build missed 14 fanout limits, all on start
buffers of the reset and scan-enable trees that had taken 12 new loads
each. The plan was changed to respect the limit and to buffer groups of new
loads, which added 29 buffers, and the next run passed the electrical check.
