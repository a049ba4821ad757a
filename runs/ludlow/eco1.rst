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
