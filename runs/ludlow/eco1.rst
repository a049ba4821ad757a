ECO 1: programmable DSD line order
==================================

ECO 1 adds the LINE_MAP registers (interface, LINE_MAP) to the routed release
1.1 chip. Release 1.2 is release 1.1 with this ECO. The release 1.1 RTL,
scripts and database stay as they are. The RTL change is ``eco/rtl.patch``,
the testbench change ``eco/tb.patch``, and ``make eco1`` applies both to a
copy under ``build/eco1/src``, synthesizes the copy and patches the release
1.1 chip's final database. The partition does not change.

Release 1.3 folds ECO 1's patches into the RTL and testbench and lays the chip
out again, so make and CI no longer run this stage. Its patches and scripts
stay in ``eco/`` and ``flow/eco1/`` (with its sign-off configuration, then in
``signoff/``), and run at commit ``ef8e9f3`` (tag ``v1.2``).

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
   around the locked start. New cells whose pins the router would reach
   under a start Metal2 wire then move to the nearest free place, in rows of
   their own orientation, where they would not. The wires of every net whose
   pins changed are removed and routed in a session of their own with every
   other wire held (``flow/eco1/route_held.tcl``). Start nets that the
   router's last violations touch are released and routed with them, for up
   to three rounds, and the routed wiring is copied back into the database.
   Antenna rounds run the same way with the start still locked, and a last
   detailed route on the whole database checks the assembled wiring. Fill
   goes back, the start cells get their statuses back, and the step fails if
   any start cell moved, changed size or is gone.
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
fresh clone of commit ``a954578`` with an empty build folder. It built both
release 1.1 levels and the ECO and ran sign-off on the partition and the
release 1.1 chip. The ECO's sign-off then failed only its goals check,
because the pending row for the nets-rerouted goal no longer covered a
failing item. With the row removed (commit ``3e99343``), the ECO's sign-off
and the own checks ran again in the same folder, and the ECO gives SIGNOFF
OPEN with one item open, the routing ``tool:`` row that the release 1.1 chip
shares. ``equiv`` and ``rtl`` pass against the patched RTL (6 of 6 each),
``crossings`` 16 of 16, ``lvs`` 28 of 28, and the kit's DRC and antenna
decks pass.

==========================================  ==========
``[frozen]`` figure (sign-off)              ECO 1
==========================================  ==========
cells added                                 330
cells removed                               0
cells resized                               0
cells moved                                 0
nets rerouted                               471
ports, pins, outline, placement             unchanged
==========================================  ==========

The chip has 337 placed cells more than the start: the 329 cells of the
plan, seven antenna diodes and one hold delay cell. Sign-off's 330 leaves the
diodes out. Of the nets that sign-off counts, 330 are new and 141 are start
nets whose wires changed: the 46 whose pins changed and the start nets that
the held routing released.

The patch step moved 103 of the new cells clear of start Metal2 at their
access points and routed its 372 nets with every other wire held. The
router left 278 violations in the first round, against 94 start nets, which
were released. The second round left 5 violations and released 5 more, and
the third routed clean. One antenna round put diodes on 5 nets and released
one more start net. The last detailed route of the whole database found no
violation and moved no net. The step's record counts 472 nets routed: the
372, 100 released start nets, and no diode net that was not already among
them. It left hold at -0.083 ns at the fast corner, on the scan input of the
first new register, whose chain link from ``u_spi.access_address[2]_reg`` is
short. The functional hold step put one delay cell in front of it, and the
shift hold step found nothing to repair. No step moved, resized or removed a
start cell.

Timing
~~~~~~

Sign-off slack in ns, release 1.1 chip before and ECO 1 after, one corner a
session with each run's extracted parasitics:

======  ==================  ============  ============  ============  ============
mode    corner              setup before  setup after   hold before   hold after
======  ==================  ============  ============  ============  ============
func    slow_1p08V_125C           +0.228        +0.235        +0.357        +0.268
func    typ_1p20V_25C             +2.294        +2.218        +0.165        +0.165
func    fast_1p32V_m40C           +3.109        +3.069        +0.054        +0.054
shift   slow_1p08V_125C           +2.747        +2.747        +0.344        +0.268
shift   typ_1p20V_25C             +4.157        +4.067        +0.165        +0.165
shift   fast_1p32V_m40C           +4.371        +4.322        +0.054        +0.054
======  ==================  ============  ============  ============  ============

DSD against DSDCLK, the worst of the six lines (``eco1_dsd.txt``, made by
``make eco1-dsd`` from both runs):

==================  ============  ============  ============  ============
corner              setup before  setup after   hold before   hold after
==================  ============  ============  ============  ============
slow_1p08V_125C           +3.181        +3.182        +2.979        +2.950
typ_1p20V_25C             +3.568        +3.570        +3.799        +3.783
fast_1p32V_m40C           +3.854        +3.856        +4.219        +4.210
==================  ============  ============  ============  ============

The DSD flops' clock-to-output paths do not change, and the map lies only on
their data inputs. Flat
timing across both levels on the ECO gives +0.235 ns setup and +0.054 ns hold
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
nets rerouted                   500          471
==============================  ===========  ============================

The first release 1.2 build (commit ``92eed20``) missed the ceiling on
rerouted nets with 597. Its stage routed the patch incrementally on the whole
database, and the detailed router moved about 220 start nets whose pins do
not change to reach the new pins, some by a Metal5 hop over the new cells.
The stage now routes the patch with the start's wires held. Its own records
count the nets that it routed: the 372 whose pins changed, the start nets
that the held routing released, and the diodes' nets.

The attempts below ran on a development build. Each is counted by comparing
the nets of the start's DEF with the patch step's, except where sign-off's
count is named:

=================================================  ===============  ===============
Attempt                                            nets rerouted    setup, slow,
                                                                    patch step
=================================================  ===============  ===============
incremental route, cells at the mean of their      601              +0.231
neighbours (first release 1.2 build)
two sites of padding around new cells              596              +0.243
four sites of padding                              615              +0.234
each cell at its own start neighbours              569              -2.079
every start wire held                              not routed       \-
held, start nets in violations released, cells     490              \-
moved off start Metal2 over their pin shapes
held and released, cells moved off start Metal2    472              +0.236
at the router's access points
as above, with the start's router patches held     471 (sign-off)   +0.235
and a last route of the whole database
=================================================  ===============  ===============

Padding moved the count by -5 and +14 nets, and placing each cell at its own
start neighbours saved 32 nets but left setup at -2.079 ns. With every start
wire held, the router stalled at 620 violations after 16 iterations, 531 of
them Metal2 shorts and spacing at the new cells' pins: a start wire on Metal2
over the access point that the router had chosen for a pin. The router
chooses access points from the cells alone, without the wires above them.
Moving the new cells whose pin shapes lay under start Metal2 (84 cells) and
releasing the start nets left in the violations, 118 over three rounds, gave
490. Judging the router's own access points instead, found in a session of
their own, moved 103 cells and released 102 start nets, for 472. Sign-off's routing
check then found 30 spacing violations and one short on Metal2 between
released or new nets and held ones, because the held copy had lost the start
wires' patches. The held nets now take their patches from the DEF, and a
last detailed route of the whole database checks the assembled wiring. It
moved no net on the development build, and sign-off counted 471 there with
the routing rules clean.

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
of coefficient bank 6, 202.2 on the partition's hold8490/A) and nothing new.
The first release 1.2 build also marked fanout4247/A on ``mosi`` at 200.3,
because its router had moved that net's Metal3 run, which the held routing
leaves as it was. The kit's own deck passes.

What was not checked
~~~~~~~~~~~~~~~~~~~~

The testbench's load-cycle sweep cannot tell a write applied one core cycle
early from the specified one (testbench read-me). The held routing's
choice of new-cell places judges the router's access points found before the
move; the router may pick others after it, and the release rounds catch what
that leaves.
