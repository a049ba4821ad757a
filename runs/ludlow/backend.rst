Chip from placement to layout
=============================

The placed chip is taken on by make targets that each read the checkpoint
before them: ``chip-scan`` (3_scan.odb and the chain list), ``chip-cts``
(4_1_cts.odb, then 4_cts.odb after the shift stage), ``chip-route``
(5_route.odb), ``chip-finish`` (6_final.odb) and ``chip-eco`` (6_eco.odb,
in three functional passes and a shift pass). Timing is in ns at the slow
(1.08 V, 125 C) and fast (1.32 V, -40 C) corners. The flow's own sessions
load both corners. Figures marked "one corner" come from a session with one
corner loaded, as sign-off times.

Core box
--------

The core box was resized from 2,100 x 2,000 um to 2,230 x 2,124 um (on the
grid 2,229.60 x 2,120.58 um), so that the cells of both levels after routing
and every SRAM fill 52% of the L. The partition's cells grew 18% from
placement to its final database (347,704 to 408,899 um2), and the chip's were
taken to grow alike from 231,608 um2 at the placement before the resize. The die is 2,994 x 2,892 um. Every
position counts from the core's lower left corner, so the macros and the
partition keep their places, and the box grows to the east and north.

Placement
---------

The first global route of the chip overflowed at 3,204 routing cells, 2,989
of them with no capacity at all. Nearly all lay over the ring's middle
strips. The placer had put cells into the 44 um gap between the two pairs of
strips, which has no pins and opens only to the corridor, and a net from
there to a channel must cross a strip, where Metal2 to Metal4 are blocked and
Metal5 runs across. A placement blockage now covers the gap, and the global
route has no overflow.

Fences for the SPI target and registers (north of the partition), the
serializer (east of the bit buffer) and the clock and reset units (the
pocket) were tried with the gap blockage. The placer honours only exclusive
regions, and since only registers keep their unit's name, an exclusive fence
held the registers and pushed their logic out: the 32-bit cycle counter
missed setup by 1.2 ns at the slow corner. The fences were taken out.

The five cells of the core clock select are fixed in a row beside the PLL's
CLKOUT pin, outside the keep-out. Placed by the tool they had landed 500 um
away at the corridor's mouth, where the last mux drove the tree's first
buffer through a 1 mm wire with a 1.3 ns slew.

Scan
----

Each of the four chains runs from its SDATA pad into the partition's
``scan_in``, which stays on its RTL net, through the partition's 823 flops,
and from ``scan_out`` through the chip's flops to the input of the DSD select
that the RTL gives that chain. The chip's 2,327 flops form chains of 584,
581, 581 and 581 (release 1.1 build, ``build/ludlow/scan_chains.txt``). Chain
0 starts at u_clocks.u_lock_ref_sync.q_reg and holds the REFCLK and SCLK
flops first, so the chains cross between domains only at named head flops,
which the functional constraints bound like crossings
(``constraints/ludlow_func.sdc``, Scan links between domains): the cells'
scan-input checks carry no condition on SCAN_EN, and without the bound the
timer timed them across asynchronous clocks. The same constraints bound the
links from SDATA into ``scan_in`` and from ``scan_out[0]`` into the REFCLK
flops.

The ten falling-edge flops come last in their chains (nine in chain 0,
one in chain 1), and behind them each chain ends on a rising-edge flop that
is not a synchronizer's first stage. In a development build the clock
select's falling-edge register ended chain 1, so its bit reached DSD[1] half
a REFCLK cycle late and the shift mode's output setup missed by 3.833 ns at
the slow corner. The scan enable's fanout of about 2,300 is buffered in this
stage with SCAN_EN's case analysis left out, which otherwise leaves it a
constant and unbuffered (62 ns of slew).

Clock trees
-----------

The core tree is built from a buf_16 beside the select. The tree builder
stopped in its macro latency balancing (a crash in
``LatencyBalancer::balanceLatencies``) with the partition on the tree, so the
tree is built without insertion delays and the partition's clock pin is fed
from the root through its own buf_16. The REFCLK registers get a branch of
their own.

In shift every domain runs on REFCLK, the core and SCLK flops through their
test muxes and trees. Unbalanced, the REFCLK flops were 1.4 ns early and the
SCLK flops 1.7 ns early against the core flops, and shift hold repair put
181 delay cells on paths that the functional mode needs, one of which then
missed setup by 0.27 ns. The shift stage now delays the REFCLK and SCLK tree
heads until their registers' mean latency is within 0.25 ns of the core's.
The SCLK registers' reset from CS_N gets the same delay, since the later
SCLK edge otherwise left its removal check 1.0 ns short.

=====================================  ==========  ==========
shift latency at the slow corner       before      after
=====================================  ==========  ==========
REFCLK registers                       2.027       3.386
SCLK registers                         1.740       3.254
core registers                         3.459       3.459
shift hold buffers                     181         32
=====================================  ==========  ==========

Port registers and the clock select
-----------------------------------

The chip's sign-off run at commit ``abfcbc3`` found two groups of port
registers off the mean clock arrival. The serializer's DSD registers sat
0.71 ns after the core registers' mean at the slow corner (limit 0.5 ns),
behind their clock gate (a sg13g2_slgcp_1 that drove a buf_16 with a
0.42 ns slew) and the gated branch's own two levels. In shift the PLL-side
synchronizer's two registers, which hang at the clock select ahead of every
tree, took the clock 1.59 ns before the mean (limit 1.5 ns).

After the tree, the CTS stage now moves the serializer gate's clock pin up
the core tree one buffer at a time while its registers arrive more than
0.2 ns after the mean. Four moves took them from 0.68 to 0.18 ns after it,
on placement parasitics, and in the clean build of commit ``2a91720`` five
moves took them from 0.71 to 0.10 ns. In shift the stage then puts delay cells
(sg13g2_dlygate4sd3_1) on the clock pins of the synchronizer's registers
and of the REFCLK enable register, which hangs at the select too, until each
is within 1.0 ns of the mean. Only those pins move behind the delay cells,
since the same nets feed the trees. In the functional mode these registers
are not port registers, and their paths keep their slack.

The rows are now cut 2.5 um around each macro. At 2.0 um the row 2.18 um
above the second ring strip stayed whole, and a cell at the strip's corner
broke NW.b1 (1.8 um between NWells on different nets) in the last DRC run.

After the trees, one corner at a time, on placement parasitics:

==========  ==========  ==========
session     setup WNS   hold WNS
==========  ==========  ==========
func slow   +0.196      +0.031
func fast   +2.862      +0.051
shift slow  +2.323      +0.031
shift fast  +3.831      +0.051
==========  ==========  ==========

DSD against DSDCLK reads +2.49 ns for setup and +2.96 ns for hold in that
session at the slow corner, so the lines change within about 2.5 ns of the
clock at the pins, against the 5 ns allowed (an estimate on placement
parasitics). With both corners loaded the forwarded clock's latency mixes
them and DSD reads about 2 ns short, so the flow's two-corner sessions leave
DSD to sign-off.

Routing and ECO
---------------

Global route has no overflow, and timing after its repair is +0.093 ns for
setup and +0.148 ns for hold. The partition's edge gets 304 antenna diodes,
since its abstract carries no antenna values. Detailed routing ends with no
violation and no antenna net after three rounds (``runs/ludlow/route.txt``).
The figures in this section come from the build of commit ``2a91720`` from
an empty build folder, on the partition of that build.

Extracted, setup missed by 1.744 ns at the slow corner in the run of commit
``f2a5e1c``, on paths through sg13g2_buf_1 fanout buffers that placement
repair had left driving 0.28 to 0.42 pF of routed corridor wire, by
0.901 ns in the run of commit ``a8a8895``, and by 1.367 ns in the clean
build. The ECO repairs slew, load and setup on the extracted wires in a
first functional pass and what that pass's new wires cost in a second. In
the clean build the first pass met setup on its own estimate, extraction
after it read -1.367 ns again, and the second pass met it. The buffers that
these passes add are estimated before they are routed, and in an earlier
run three of them drove up to 360 fF against 300 once routed. A third
functional pass therefore sizes up the drivers that the extracted wires put
over a slew or load limit, as the partition's second pass does, and adds
buffers only for hold. A driver that has no stronger cell gets an
sg13g2_buf_4 after it: in the clean build a hold delay cell, which the kit
has in one drive strength, drove 334 fF against 300. A shift pass repairs
shift hold. Each pass routes its own changes with no violation and no
antenna net (``runs/ludlow/6_eco_func1.txt`` to ``6_eco_func3.txt``,
``6_eco.txt``):

==================  ==========  ==========  ==========  ==========  ===========
stage               slow setup  slow hold   fast setup  fast hold   slew, load
==================  ==========  ==========  ==========  ==========  ===========
routed, extracted   -1.367      +0.115      +3.082      +0.122      36, 10
ECO func pass 1     -1.367      +0.107      +3.081      +0.122      0, 5
ECO func pass 2     +0.277      +0.108      +3.081      +0.122      0, 5
ECO func pass 3     +0.314      +0.108      +3.081      +0.083      0, 0
ECO shift pass      +2.571      +0.108      +4.584      +0.083      0, 0
==================  ==========  ==========  ==========  ==========  ===========

The slew and load counts are the pins over their limits at both corners,
without the output pads' board pins.
The last row is in the shift mode, the others in the functional mode, all
with both corners loaded and the flow's constraints (DSD left out).

Checks on the final databases
-----------------------------

``tests/flat/run.sh`` times both levels' final netlists and extracted wires
in one session a mode and corner, and passes on the databases of the clean
build of commit ``2a91720``:

==========  ==========  ==========  ==========  ==========
session     setup WNS   hold WNS    recovery    removal
==========  ==========  ==========  ==========  ==========
func slow   +0.312      +0.108      +3.090      +0.700
func fast   +3.081      +0.082      +8.063      +0.209
shift slow  +2.571      +0.108      +4.121      +0.638
shift fast  +6.671      +0.082      +4.584      +1.233
==========  ==========  ==========  ==========  ==========

Its first real run joined none of the partition's 303 pins to the chip's
nets, because the extractor writes the instance as ``u_decode\.u_engine``;
the stitch now compares names without the escapes. At the slow corner the
core clock reaches the chip's registers at 3.41 ns on average, the
partition's at 4.03 ns and the partition's SRAMs at 3.36 ns, so the
partition's registers run 0.62 ns late, a figure that the root-fed
partition clock leaves and that the timing above includes.

``tests/scan/run.sh chip`` shifts through the four chains of the final chip
netlist into the partition's and passes, with the PLL's RESET high at every
edge in test mode. ``flow/check/utilization.py`` gives 51.8% over the L on
the final databases of the clean build (52.1% on those of commit
``a8a8895``, from which the core box was sized); with the old core box given
to it (``--core-size "2100 1999.62"``) it failed at 58.9%, and on a missing
database it fails too. The cells of both levels came out 2.2% smaller in the
clean build (670,268 against 685,643 um2).

Sign-off
--------

``signoff run signoff/ludlow.toml --only drc`` on the stream of commit
``a8a8895``, made by the committed ``flow/ludlow/gds.py``, ran the kit's 863
rules and its density deck and found no marker. The 813 markers where a bond
pad meets its I/O cell, inside the kit's cells, are not counted by the
command. The earlier run's 46 markers (fill spacing on Metal2 and Metal3, one
Metal4 window and one NW.b1) came from a development state of the fill
script and from the row halo, both fixed above.

``signoff run signoff/ludlow.toml --record`` at commit ``5698936`` gave
SIGNOFF OPEN with 24 checks passing on the layout of commit ``a8a8895``.
``make signoff`` from an empty build folder at commit ``2a91720`` then ran it
on the clean build's layout and gave SIGNOFF OPEN again, with the same 24
checks passing and the same seven open:

========================  =======  ==========================================
check                     verdict  figure or what fails
========================  =======  ==========================================
slack                     PASS     setup +0.312 ns slow, hold +0.083 ns fast,
                                   DSD inside its window at every corner
                                   (output hold +2.856 ns slow)
clocks                    PASS     core port registers within 0.143 ns of the
                                   mean, shift within 1.011 ns, slew 147 ps
drc, lvs                  PASS     kit decks, no marker (DRC 2,362 s)
levels                    PASS     the partition's run passes on this GDS
electrical                OPEN     MISO's pad at 10.25 pF against 10 pF, and
                                   no other pin over a limit
gatesim, power, ir        OPEN     the bench does not build (``tool:``)
equiv, rtl                OPEN     scan_in and analog pad pins (``tool:``)
routing                   OPEN     28 ports on TopMetal2 (``tool:``)
========================  =======  ==========================================

The worst clock pin slew, 147 ps against 150 at the typical corner, is at
the PLL-side synchronizer's first register, behind the delay cells that the
shift stage puts on its clock pin. Its first sign-off run had also found a
hold delay cell driving 334 fF against 300, which the ECO's sizing pass now
buffers (Routing and ECO above).

MISO's load is the 10 pF board load and the pad pin's own capacitance,
0.249 pF in the kit's Liberty, which the timer counts for a three-state pin.
The pad's delay tables end at 10 pF. The kit's other tri-state and
bidirectional pads have the same table range and pin capacitances of 0.17 to
0.37 pF (sg13g2_IOPadTriOut4mA would give 10.17 pF, sg13g2_IOPadTriOut30mA
10.34 pF), and a two-state pad with longer tables would drive MISO while
CS_N is high. No pad of the kit meets it, so the RTL stays as it is.

The three faults of the command were tried again with signoff 1.6d in the
clean build's run and are unchanged. ``tests/power`` stands in for the gate
simulation, power and IR drop: every bench run passes on the final netlists
from all-zero and random starts, and the estimates at the typical corner are
69.5 mW and a static drop of 0.95% (VDD) and 0.79% (VSS) against 2%
(``tests/power/README.rst``).

A stricter copy of the kit's antenna deck, which does not count a diode that
only a higher metal joins, was run once on the chip's GDS of commit
``a8a8895`` (the recipe of ``signoff help closing`` for IHP). It found 13
gates, near (1141, 712), (1120, 712), (540, 345), (188, 916) and (857, 151
to 157) um, at cumulative ratios of 200.4 to 214.1 against 200. On the clean
build's GDS (commit ``2a91720``, 16 minutes) it found gate shapes in four
places. The deck reports the last two in the partition's own coordinates,
and a run on the partition's GDS alone finds the same two and no other:

==========================  ==============================================  ==========
place (um)                  gate and net                                    ratio
==========================  ==============================================  ==========
(1447, 848 and 850)         partition: hold8325/A on its input cs_data[0]   372.4
(1110, 708 and 710)         u_clocks.u_lock_ref_sync.meta_reg/D, pll_lock   246.3
(857, 159 to 162)           partition: an input of the probability table    202.3
(177, 964 to 967)           partition: channel2_port115/A                   200.2
==========================  ==============================================  ==========

The first two have no diode below the metal that makes the ratio: Metal3
carries 346 of the 372 inside the partition, where the diode for cs_data[0]
sits on the chip's side of the pin, and Metal3 carries 198 of the 246 on
pll_lock, which comes from the PLL in the southwest corner. They are open
(README). The kit's own deck passes in sign-off.

A one-off ECO on the clean build's partition put a diode beside every gate
on its input nets (287 diodes, routed again with no violation) and the chip
was streamed again with that partition. The stricter deck then read 429 at
another input gate of the partition and 246 on pll_lock, so a diode beside
the gate does not help where the charge comes from the chip's Metal3 wire
and the diode joins above it. Nothing of that run was kept.

The IR-drop estimate also shows how the grid is fed. The core ring meets the
pad ring's supply buses only through TopMetal2 straps on the west and east
sides, so the north and south supply pads feed the core along the buses and
around the corners. In a one-off run on the layout of commit ``abfcbc3``,
fed at the west and east pads alone at their nearest straps, the estimate
read 13.1 mV on VDD and 12.5 mV on VSS, still within the limit.

Release 1.1 build
-----------------

Release 1.1 ran ``make -j2 signoff`` in a fresh clone of commit ``2d37a59``
with an empty build folder, then ``make handoff``. Timing is in ns on the
functional constraints, with the partition of the same build.

============================  ==========  ==========  ==========  ==========
stage                         slow WNS    slow hold   fast WNS    fast hold
============================  ==========  ==========  ==========  ==========
clock trees                   +0.372      +0.193      +2.841      +0.050
global route                  +0.219      +0.236      +2.927      +0.095
detailed route, extracted     -1.466      +0.357      +3.123      +0.117
ECO functional pass 1         +0.225      +0.357      +3.123      +0.119
ECO functional pass 2         +0.246      +0.357      +3.123      +0.119
ECO functional pass 3         +0.228      +0.357      +3.111      +0.054
sign-off                      +0.228      \-          \-          +0.054
============================  ==========  ==========  ==========  ==========

The first functional pass alone met setup here (22 buffers in 29 nets), where
release 1.0 needed two passes; the second added 7 buffers. The third sized
four sg13g2_buf_1 fanout buffers up to sg13g2_buf_2 for load, and put an
sg13g2_buf_4 after the TEST_MODE pad, which has no stronger cell. That buffer
sits on the clock selects' test input, and the clock arrivals moved by up to
25 ps with it: fast hold went from +0.119 to +0.054 ns, on the path from
u_decode.u_ring.macro_lanes[5]_reg to a ring SRAM's A_BM[46]. The shift pass
took shift hold at fast from -0.049 to +0.054 ns with one buffer
(``runs/ludlow/6_eco_func1.txt`` to ``6_eco_func3.txt``, ``6_eco.txt``).

``signoff run signoff/ludlow.toml --record`` gave SIGNOFF OPEN with 30 checks
passing and one open, the ``tool:`` row of ``signoff/pending``:

========================  =======  ==========================================
check                     verdict  figure or what fails
========================  =======  ==========================================
slack                     PASS     setup +0.228 ns slow, hold +0.054 ns fast,
                                   DSD inside its window at every corner
clocks                    PASS     core port registers within 0.140 ns of the
                                   mean, shift within 0.971 ns, clock pin slew
                                   98 ps
equiv, rtl                PASS     6 of 6 each: no macro input rewired, and
                                   the analog pins out of the RTL
crossings                 PASS     16 of 16, with the scan link from SDATA
                                   into the partition's scan_in
gatesim                   PASS     24 of 24 on both netlists, with the analog
                                   pad model
power                     PASS     84.79 mW over the workload at the typical
                                   corner, 100% of 47,921 pins annotated
ir                        PASS     VDD 0.677% (8.13 mV at the partition), VSS
                                   0.572%, AVDD and AVSS 0.052%, against 2%
drc, lvs                  PASS     kit decks, no marker; LVS 28 of 28
levels                    PASS     the partition's run passes on this GDS
routing                   OPEN     28 ports on TopMetal2 (``tool:``)
========================  =======  ==========================================

The own checks passed on the same databases: four-state reset simulation,
scan shift through the four chains of each level, flat timing (setup +0.228,
hold +0.054 ns, both levels extracted), gate simulation of all 24 bench runs
on the final netlists, the power estimate (69.25 mW at the typical corner),
the IR-drop estimate (VDD 0.95%, 1.05% with the partition's own drop read
from its sign-off report, VSS 0.79%, AVDD and AVSS 0.052% each), utilization
(51.9% over the L), the floorplan check, the routed-layer check with its
fault, and the pad-list check.

The tool rows
~~~~~~~~~~~~~

Release 1.0 left six items open on faults of the command. Three of them,
gatesim, power and ir, came from one cause: the netlist written from the
database joins each analog pad's ``pad`` pin to avdd or avss, and the kit's
model of sg13g2_IOPadAnalog assigns pad and padres to each other, which the
flattener turns into ``assign n = n``. The gate-level runs now take a model
of the pad that keeps its ports and drives neither
(``views/pads/analog_pad_model.sv``, under ``[sim] models``). On the chip's
synthesized netlist with the four pad pins joined to two nets, the kit's
model stopped the bench at the same line (``flat.sv:14360``) as before and
the project's model built it and passed all twelve runs; in the release 1.1
run the final item passes too, and the three rows are gone. equiv and rtl
pass since the scan and RTL changes above. The routing row stays as in
release 1.0: the help says of ``[routing]`` that ports count too, and this
die's signal ports are its bond pads on TopMetal2. Sign-off's own wire
lengths give 0 um on TopMetal1 and TopMetal2.

Worst functional paths and path sizing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The worst setup path at the slow corner still starts at the ring's fetch
position register and ends in the coded-stream fetch's cs_data registers
(u_decode.u_ring.u_fetch_reader.position[0]_reg to
u_decode.u_fetch.cs_data[7]_reg, +0.228 ns). The third functional pass now
runs the partition's path sizing with a positive threshold: it sizes up each
driver over 0.5 ns of slew on a path under 0.2 ns of setup slack
(``::eco_path_slack`` in ``flow/ludlow/config.tcl``).

=====================================  ==========  ==========  =======
run                                    slow WNS    fast hold   drivers
=====================================  ==========  ==========  =======
development build, release 1.0's       +0.070 to   +0.120 to   8
partition, before and after the pass   +0.325      +0.070
release 1.1 build, before and after    +0.246 to   +0.119 to   0
the third pass                         +0.228      +0.054
=====================================  ==========  ==========  =======

In the release build no path was under 0.2 ns when the third pass began, so
the sizing found nothing to do, and the pass's figures come from its slew
and load repair above. The sizing stays in the flow: on the development
build it moved WNS by 0.255 ns for 0.05 ns of fast hold, with hold still met.

Scan links into the partition
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The links from SDATA into the partition's first scan flops are timed by
sign-off at the partition's ``scan_in`` pins, and across both levels by the
flat sessions. A one-off report in the flat shift sessions of the release
build (``report_checks -from SDATA* -through`` the partition's cells on the
four ``scan_in`` nets) gives, in ns (``runs/ludlow/scan_links.txt``):

======  ==========  ==========  ==========================================
corner  setup       hold        worst endpoint (setup; hold)
======  ==========  ==========  ==========================================
slow    +28.63      +1.03       histories.channel[3].history[65]_reg;
                                table_fifo.entries[377]_reg
fast    +29.47      +1.39       the same two
======  ==========  ==========  ==========================================

Antennas, stricter deck
~~~~~~~~~~~~~~~~~~~~~~~

The stricter copy of the kit's antenna deck (the recipe of the tool notes
for IHP) ran once on the release 1.1 chip GDS (``build/ludlow/6_eco.gds``)
and marked two gates, each at its cumulative ratio against the limit of 200:

===============================  ==============================================  ==========
place (um)                       gate and net                                    ratio
===============================  ==============================================  ==========
(1455.3, 1131.4 and 1133.4),     partition: hold8490/A (sg13g2_dlygate4sd3_1)    202.2
chip                             on its input tw_data[17]; Metal3 92.6 and
                                 Metal4 102.9
(606.6, 398.0 and 399.6),        inside the SRAM of coefficient bank 6, under    220.4
partition                        A_ADDR[5] and A_BIST_ADDR[5]; Metal2 64.7 and
                                 Metal3 154.8
===============================  ==============================================  ==========

Release 1.0's 407.1 on hold8041 (cs_data[6]) is gone with the pin diodes
moved back (the partition's record, Input diodes). On tw_data[17] the pin's
own diode sits 7 um from the pin, but the router takes the net from there up
to Metal5, 65 um east, and down again through Metal4 and Metal3 to the gate,
so the gate's 50 um of Metal3 and 56 um of Metal4 meet the diode only at
Metal5 (a one-off query of the net's wire in the partition's database). The
202.2 is within the 220 that the tool notes let stand against the limit of
200; the SRAM's 220.4 is 0.4 over it, on a gate inside the kit's macro. Its
two nets (A_ADDR[5] and A_BIST_ADDR[5] of coefficient bank 6) carry 10.3 and
9.3 um of routed Metal3 outside the macro before they rise to Metal4, where
the deck finds a diode on them (no ratio from Metal4 up). At the view's gate
area of 0.201 um2 a Metal3 ratio of 154.8 would take about 150 um of 0.2 um
wire, so most of it lies inside the macro, between its pins and the gate (an
estimate from wire lengths, not a reading of the macro's layout). A diode
joined below Metal4 at those two pins would be the next step. Both stay
listed.

Release 1.0 build
-----------------

The release build ran ``make -j2 signoff`` on an empty build folder. The
chip's stages from the floorplan on, both sign-off runs and the own checks
ran at commit ``68361f8``. Timing is in ns on the functional constraints.

============================  ==========  ==========  ==========  ==========
stage                         slow WNS    slow hold   fast WNS    fast hold
============================  ==========  ==========  ==========  ==========
clock trees                   +0.420      +0.159      +2.925      +0.051
global route                  +0.332      +0.247      +2.995      +0.129
detailed route, extracted     -1.746      +0.346      +3.207      +0.122
ECO functional pass 1         -0.957      +0.346      +3.207      +0.087
ECO functional pass 2         +0.073      +0.346      +3.207      +0.088
ECO functional pass 3         +0.072      +0.346      +3.207      +0.088
sign-off                      +0.072      \-          \-          +0.088
============================  ==========  ==========  ==========  ==========

Routing left 39 pins over their slew limit, on buffers that repair had
placed before the wires were known, and setup at -1.746 ns (TNS -22.167).
The first functional pass brought them to 3 and the second to none, with
setup at +0.073. The shift pass took shift hold from -0.009 to +0.088 ns.
Routing put 304 diodes at the partition's edge and 3 beside the gates on
the PLL's LOCK, and ended with no violation and no antenna net.

``signoff run signoff/ludlow.toml --record`` gave SIGNOFF OPEN with 25 checks
passing and six open, each a ``tool:`` row of ``signoff/pending``:

========================  =======  ==========================================
check                     verdict  figure or what fails
========================  =======  ==========================================
slack                     PASS     setup +0.072 ns slow, hold +0.088 ns fast,
                                   DSD inside its window at every corner
                                   (output hold +2.822 ns fast)
clocks                    PASS     core port registers within 0.177 ns of the
                                   mean, shift within 1.015 ns, clock pin slew
                                   98 ps
electrical                PASS     MISO into 8 pF, no pin over a limit
drc, lvs                  PASS     kit decks, no marker
levels                    PASS     the partition's run passes on this GDS
gatesim, power, ir        OPEN     the bench does not build (``tool:``)
equiv, rtl                OPEN     scan_in and analog pad pins (``tool:``)
routing                   OPEN     28 ports on TopMetal2 (``tool:``)
========================  =======  ==========================================

The clock pin slew fell from 147 to 98 ps, at u_decode.u_ring.pin_data[9]_reg,
since the shift stage now ends each delay chain on the clock select's own
registers with an sg13g2_buf_2 at the clock pin. MISO passes the electrical
check into the 8 pF that the interface now gives it.

The own checks passed on the same databases: four-state reset simulation,
scan shift through the four chains of each level, flat timing (setup +0.072,
hold +0.063 ns, both levels extracted), gate simulation of all 24 bench runs
on the final netlists, the power estimate (69.24 mW at the typical corner),
the IR-drop estimate (VDD 0.95%, 1.00% with the partition's own drop, VSS
0.79%, AVDD and AVSS 0.052% each), utilization (51.9% over the L), the
floorplan check, the routed-layer check with its fault, and the pad-list
check.

The tool rows (release 1.0)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The command's six open items read as before with signoff 1.6d. For the
analog pads, the netlist that OpenROAD writes from the final database
without supply pins keeps ``.pad(avdd)`` on pad_avdd_0 and pad_avdd_1, and
``.pad(avss)`` on the AVSS pads, while it leaves out the PLL's AVDD and AVSS,
which are supply pins in its views. The nets are already supply nets in the
database from the floorplan on, and the pad's ``pad`` is a signal pin of
the kit's sg13g2_IOPadAnalog, so a netlist written from the database joins
the pads to the PLL whatever the RTL says. Leaving the pads unconnected in
the RTL and joining them by global connection would give the same database,
and was not built.

Worst functional paths (release 1.0)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The five worst setup paths at the slow corner all start at the ring's fetch
position register and end in the coded-stream fetch's gather and cs_data
registers (+0.072, +0.189, +0.286, +0.393 and +0.562 ns). It is the fetch's
byte select, which is neither an SRAM read nor a ring request. Most of the
9.8 ns of data delay is in weak cells that drive long wires:

    8  371.2452    1.1832    0.8433    4.3718 ^ fanout4049/X (sg13g2_buf_2)
    5  224.8503    2.1539    1.7820    7.4646 v _09962_/Y (sg13g2_nand2_1)
    2  203.0044    1.1117    1.4374    8.9020 ^ _09964_/Y (sg13g2_inv_2)
    7  213.2734    1.3466    1.2830   10.1851 ^ fanout2176/X (sg13g2_buf_1)
    1  111.5276    1.4499    1.3718   12.4474 ^ _09976_/Y (sg13g2_a22oi_1)

Sizing those drivers on the extracted wires, as the partition's second ECO
pass now does for paths that miss setup, would move it, with a positive
slack threshold since the path meets timing. The chip's ECO does not size
for setup, and this was not tried.

Antennas, stricter deck (release 1.0)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The stricter copy of the kit's antenna deck ran once on the release GDS
(about 25 minutes) and marked two gates:

===============================  ==============================================  ==========
place (um)                       gate and net                                    ratio
===============================  ==============================================  ==========
(1465.8, 859 to 861), chip       partition: hold8041/A on its input cs_data[6]   407.1
(606.6, 398 to 400), partition   inside the SRAM of coefficient bank 6, under    220.4
                                 A_ADDR[5] and A_BIST_ADDR[5]
===============================  ==============================================  ==========

The 246 on pll_lock is gone with the diodes beside its gates, and so is the
372 on cs_data[0]. The partition's input pins still have no diode joined
below Metal3 at the pin, because port buffering and hold repair put a cell
between each pin and the diode that global placement puts beside it, and
the copy that routing joins to the pin's net lands up to 100 um away (the
partition's record, Input diodes). On cs_data[6] that copy joins above
Metal3, and Metal3 carries 402 of the 407. An ECO pass that moved the
diodes back cleared hold8041 on a copy of the layout, but its filler
placement did not end (same record). Both gates stay open, with the next
step for the first named there.
