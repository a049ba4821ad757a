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

Results
-------

The figures below come from the release 1.2 build, ``make -j2 signoff`` in a
fresh clone of commit ``92eed20`` with an empty build folder. Its run on the
ECO gives SIGNOFF OPEN with two items open: the routing ``tool:`` row that
the release 1.1 chip shares, and the nets-rerouted goal (below). ``equiv``
and ``rtl`` pass against the patched RTL (6 of 6 each), ``crossings`` 16 of
16, ``lvs`` 28 of 28, and the kit's DRC and antenna decks pass.

==========================================  ==========
``[frozen]`` figure (sign-off)              ECO 1
==========================================  ==========
cells added                                 330
cells removed                               0
cells resized                               0
cells moved                                 0
nets rerouted                               597
ports, pins, outline, placement             unchanged
==========================================  ==========

The stage's own records count 336 placed cells more than the start: the 329
cells of the plan, six antenna diodes and one hold delay cell. Sign-off's
330 leaves the diodes out. Of the nets that sign-off counts, 330 are new and
46 are start nets whose pins changed; the rest are start nets that only the
detailed router moved.

The patch step routed its 372 nets with no router violation and needed one
antenna round. It left hold at -0.086 ns at the fast corner, on the scan
input of the first new register, whose chain link from
``u_spi.access_address[2]_reg`` is short. The functional hold step put one
delay cell in front of it, and the shift hold step found nothing to repair.
No step moved, resized or removed a start cell.

Timing
~~~~~~

Sign-off slack in ns, release 1.1 chip before and ECO 1 after, one corner a
session with each run's extracted parasitics:

======  ==================  ============  ============  ============  ============
mode    corner              setup before  setup after   hold before   hold after
======  ==================  ============  ============  ============  ============
func    slow_1p08V_125C           +0.228        +0.231        +0.357        +0.259
func    typ_1p20V_25C             +2.294        +2.222        +0.165        +0.165
func    fast_1p32V_m40C           +3.109        +3.071        +0.054        +0.054
shift   slow_1p08V_125C           +2.747        +2.747        +0.344        +0.259
shift   typ_1p20V_25C             +4.157        +4.029        +0.165        +0.165
shift   fast_1p32V_m40C           +4.371        +4.302        +0.054        +0.054
======  ==================  ============  ============  ============  ============

DSD against DSDCLK, the worst of the six lines (``eco1_dsd.txt``, made by
``make eco1-dsd`` from both runs):

==================  ============  ============  ============  ============
corner              setup before  setup after   hold before   hold after
==================  ============  ============  ============  ============
slow_1p08V_125C           +3.181        +3.185        +2.979        +2.984
typ_1p20V_25C             +3.568        +3.571        +3.799        +3.802
fast_1p32V_m40C           +3.854        +3.855        +4.219        +4.220
==================  ============  ============  ============  ============

The DSD flops' clock-to-output paths do not change, and the map lies only on
their data inputs. Flat
timing across both levels on the ECO gives +0.231 ns setup and +0.054 ns hold
in the functional mode, +2.747 and +0.054 in the shift mode.

Goals
~~~~~

==============================  ===========  ============================
Goal                            Ceiling      Release 1.2 build
==============================  ===========  ============================
start cells moved               0            0
start cells removed             0            0
start cells resized             0            0
cells added                     400          330
nets rerouted                   500          597, open
==============================  ===========  ============================

The ceiling on rerouted nets missed the detailed router's own work: to reach
the new pins it moves about 220 start nets whose pins do not change, some by
a Metal5 hop over the new cells (``_00019_``, a Metal3 run, now hops to
Metal5 for 50 um). Three attempts on the development build, each counted by
comparing the nets of the start's and the patch step's DEF, did not bring
the count under the ceiling:

=========================================  ===============  =======================
Attempt                                    nets rerouted    setup, slow, patch step
=========================================  ===============  =======================
as released (cells at the mean of their    601              +0.231
neighbours)
two sites of padding around new cells      596              +0.243
four sites of padding                      615              +0.234
each cell at its own start neighbours      569              -2.079
=========================================  ===============  =======================

Padding moved the count by -5 and +14 nets. Placing each cell at its own
start neighbours saved 32 nets but left setup at -2.079 ns, so it was not
kept. The goal stays open in ``signoff/pending`` with 597. Holding the start's wires fixed
while the new nets route, from a copy of the DEF with the held nets made
special, was not tried.

Picture
~~~~~~~

``eco1.png`` shows the changed area with the added cells in red over the
routing of Metal2 to Metal5. Most of them sit in the corridor between the
ring strips and the partition, between the register file and the
serializer's output flops, and a few lie along the channel south of the
partition.

Scan and own checks
~~~~~~~~~~~~~~~~~~~

The 37 registers lengthen chip chain 1 from 581 to 618 flops. The shift
simulation on the ECO's final netlist passes through all four chains (2,882
shift cycles, 10,663 output checks), and
the project's own checks pass on the ECO's database (README, Targets and
results).

Antennas, stricter deck
~~~~~~~~~~~~~~~~~~~~~~~

The stricter copy of the kit's antenna deck ran once on the ECO's GDS. It
marks the two gates of release 1.1 at the same ratios (220.4 inside the SRAM
of coefficient bank 6, 202.2 on the partition's hold8490/A) and one more:
fanout4247/A, a start buffer on ``mosi``, at 200.3 (Metal3 198.8). The
router moved ``mosi``'s Metal3 run during the ECO, and the pin's diode
ANTENNA_110 joins that run only through a higher metal. The kit's own deck
passes, and 200.3 is within the 220 that the tool notes let stand.

What was not checked
~~~~~~~~~~~~~~~~~~~~

The testbench's load-cycle sweep cannot tell a write applied one core cycle
early from the specified one (testbench read-me). No run holds an OUTPUT
reset with a map pending, and no run has a map pending at a loss of lock.
