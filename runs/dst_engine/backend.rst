Partition from placement to layout
==================================

The placed partition is taken on by six make targets, each reading the
checkpoint before it: ``engine-scan`` (3_scan.odb), ``engine-cts``
(4_cts.odb), ``engine-route`` (4_clock_slew.odb, then 5_route.odb and its
DEF), ``engine-finish`` (6_final.odb), ``engine-eco`` (6_eco.odb, DEF and
netlist, and the chip's views dst_engine.lef and
dst_engine_{slow,typ,fast}.lib) and ``engine-gds`` (6_eco.gds). Timing
below is in ns, at the slow (1.08 V, 125 C) and fast (1.32 V, -40 C)
corners, functional constraints.

=================  =======  =========  =========  =========  =========
stage              run (s)  slow WNS   slow hold  fast WNS   fast hold
=================  =======  =========  =========  =========  =========
scan stitching          20      0.160     -0.720         \-         \-
clock tree              42      0.166      0.127      4.160      0.050
global route            \-      0.444      0.201      4.166      0.082
detailed route        1312      0.779      0.178      4.301      0.081
ECO, two passes        884      0.632      0.186      4.222      0.078
=================  =======  =========  =========  =========  =========

Scan figures use placement parasitics and an ideal clock, the clock tree's
placement parasitics, global route its own estimate, and detailed route and
ECO the extracted wires with the capacitance scaled for each corner (1.12
and 0.88). Setup TNS is 0 after every stage. The routing time includes two
antenna rounds. Finish took 30 s, the three views 60 s and the stream 3 s.
The figures come from the build of commit ``d2581ef`` from an empty build
folder, and the stage records in ``runs/dst_engine`` from the same run.

Clock on the channel ports
--------------------------

Global placement gave each channel a port buffer on the clock as on every
other net that leaves it, so the tree builder would have taken three
buffers as sinks and balanced the channels against the rest coarsely. The
clock's source nets are now left out of the channel ports, and the flow was
run again from global placement. The placement slack moved from 0.686 to
0.596 ns on rst_n's recovery path, which varies from run to run, and the
global route probe still has no overflow.

Scan chains
-----------

The 3,292 scan flops form four chains of 823, scan_in[i] to scan_out[i],
all on clk_core, so no lockup latch is needed. Each chain takes a band of
flops by height and runs through it in strips of four rows, west to east and
back. The links add up to about 62 mm. The partition has no synchronizer,
and the script swaps a chain's last two flops should it ever end on one's
first stage. The chain list for the shift bench is written to
build/dst_engine/scan_chains.txt, a header line for each chain and then its
flops from scan_in to scan_out.

The first global route after the tree overflowed at 190 routing cells.
Fifty-four of them had no capacity at all: two nets ran straight across the
banks, where Metal2 to Metal4 have no tracks. One was chain 2's end, from a
flop in the middle channel to the scan_out buffer on the east edge above the
probability table. The other was a branch of the scan-enable tree that
joined two channels. The global router keeps a net inside the box around its
ends, and for both the column west of the stack lay outside it. The rest was
ordinary crowding from the clock and hold buffers.

A link that leaves its slab between the banks now passes a buffer at the
slab's west mouth, and each slab above the south strip gets its own scan
enable buffer there. One link and three enable trees needed one. The share
of tracks kept back for detailed routing was lowered at the same time.

=================================  =================  =================
\                                  before             after
=================================  =================  =================
tracks kept back, Metal2 to 5      .65 .50 .15 .15    .50 .40 .10 .10
global route overflow              190                0
cells with no capacity             54                 0
global route wirelength (um)       1,727,164          1,674,144
=================================  =================  =================

Nets named like an instance (the channel ports and the mouth buffers) are
renamed with a ``_net`` suffix at scan stitching, because a SPEF joins an
instance to its pin with the same delimiter that joins a net to its nodes,
and the reader then drops those nets' nodes.

Clock tree
----------

The tree is built with sg13g2_buf_16 at the root and sg13g2_buf_4 and
sg13g2_buf_8 below it, register sinks clustered by eight within 60 um, and a
buffer every 100 um on long wires. The 21 clock gates take their own
subtrees. The eight SRAMs and the 21 clock gates are the sinks of a tree of
their own, which the tree builder balances against the registers' tree with
chains of delay buffers.

By default the builder clusters those 29 sinks in fours within 1,569 um,
the whole die, so one cluster could hold SRAMs and gates of two channels.
Its leaf then sat in one channel and reached the other round the banks, and
the delay chains, which the builder places on a straight line, were
legalized on alternate sides of the banks. On a clean clone's placement bank
3's chain of nine buffers crossed banks 3 and 4 five times, with about
1,100 um of wire for each hop of 150 to 170 um. The clusters are now kept
within 60 um, less than a channel's height.

An SRAM's data pins hold for 0.98 ns at the slow corner, and the staging
flops drive them directly, so SRAMs balanced to the registers need a delay
cell on every data pin. After the tree, the delay buffers that feed only
SRAM clock pins are removed (42 of 58 in this build), and each SRAM hangs on
the net ahead of its chain. The SRAMs are then clocked about 0.9 ns ahead of
the registers' mean at the slow corner. The read paths gain that time, and
the write paths keep at least 2.6 ns of setup slack (A_MEN) at the slow
corner on the routed wires.

=================  ======  ======  ======
clock arrival      least   mean    most
=================  ======  ======  ======
slow, after tree   1.241   2.166   2.341
slow, routed       1.529   2.435   2.750
fast, routed       0.662   1.031   1.197
=================  ======  ======  ======

The least arrivals are the SRAMs'. The tree has 1,069 buffers and 16
delay buffers for 3,292 flops and eight SRAMs. Hold repair after the tree
added 385 delay cells at a margin of 0.05 ns.

Routing
-------

The global route has the settings of the probe except for the shares of
tracks above. With timing loaded, the router by default gives the nets
with the worst slack first choice of tracks. On the clean clone's tree that
left an overflow of 54 after all 50 extra iterations, where without it 30
iterations cleared every one, so that priority is off and timing is left to
the repair that follows. The routing stage repairs hold to 0.15 ns on
global-route wires (968 delay cells). The router's antenna repair added 65
diodes before detailed routing and two rounds after it 11 more. Detailed
routing ended with no violation after five iterations, with 1,255,812 um of
wire, and no net breaks an antenna rule.

Clock pins and hold at routing
------------------------------

The first sign-off run on the routed partition (commit ``5c7389a``) missed
hold by 0.060 ns at the fast corner and found one register clock pin at
295 ps at the typical corner against 150. The flow had repaired hold to
0.05 ns on global-route wires, and extraction took 0.07 to 0.12 ns of that.
The slow pin hung on a tree net whose wire runs 1,400 um round the banks,
which the tree builder had estimated as a straight line.

A stage after the tree (``4_clock_slew.odb``) now routes globally, finds the
clock pins over 0.16 ns at the slow corner (four: the register above and
three clock gates, 0.168 to 0.300 ns) and puts an sg13g2_buf_8 beside each.
The routing stage repairs hold with a margin of 0.15 ns. Routed again, the
global route had no clock pin over the limit, and detailed routing ended with
no violation and no antenna net after one antenna round. In the build of
``d2581ef`` no clock pin was over the limit, so the stage added no buffer.

ECO
---

Sign-off still read hold -0.018 ns at the fast corner on eight ``cs_data``
inputs, and three pins 0.03 ns over their slew limit. The port budgets count
from the register nearest the mean clock arrival, and the flow had read its
constraints before any parasitics, so it took another register than sign-off
does and saw +0.160 ns on the same path. Read after the SPEF, the same
session gives -0.02 ns, as sign-off does.

``engine-eco`` works on the routed and filled database: it reads the
extracted wires and then the constraints, removes the fill, holds every
placed cell, repairs slew and load (margins 10% and 20%) and hold (0.05 ns)
at both corners, lets resized cells move, takes the wires off every net whose
pins changed, and routes those nets again in the same detailed router, with
antenna rounds and new fill. The partition's views, GDS and sign-off files
come from ``6_eco``. In the build of ``d2581ef`` the first pass added 12
buffers on 20 nets, needed no hold repair at its 0.05 ns margin, and routed
24 nets again with no violation and one diode. The second pass (below)
took two of those buffers, on SRAM address pins, from sg13g2_buf_1 to
sg13g2_buf_4 in two steps and routed 4 nets again
(``runs/dst_engine/6_eco_1.txt``, ``6_eco.txt``).

Sign-off
--------

``signoff run signoff/dst_engine.toml --out build/so/engine_eco`` on the ECO
database of commit ``faf840b``:

========================  =======  ==========================================
check                     verdict  figure or what fails
========================  =======  ==========================================
slack                     PASS     setup +0.885 ns slow, hold +0.049 fast
clocks                    PASS     clock pin slew 108 ps, skew 0.63 ns
electrical                FAIL     two ECO buffers drive 338 and 315 fF
                                   against 300 at the slow corner
power, ir                 PASS     32.1 mW, static drop 0.036%
drc, lvs                  PASS     kit decks, no marker
equiv, rtl, crossings     PASS
placement, routing, grid  PASS
gatesim                   OPEN     three bench runs fail from random starts
========================  =======  ==========================================

The load margin was added to the ECO after this run, which gives the two
buffers' loads their margin before they are routed. Gate simulation fails
from random starts on the RTL as well, in the chip's bench: the first burst
read after reset returns zeros (``signoff/pending``).

Second ECO pass
---------------

With the load margin of 20% the same two buffers (``fanout9863``,
``fanout9864``, both sg13g2_buf_1) still drove 335 and 315 fF once routed,
and the sign-off run at commit ``866ced4`` failed electrical on them alone.
A second pass that repeated the repair on the first pass's extracted wires
fixed those two and left two new buffers over, one at 320 fF and an SRAM
address pin 2% over its slew limit, since each new buffer's load is again
only estimated. A load margin of 40% in the first pass left three pins over
their load limit and one over its slew limit. The loads are known only once the
wires are routed, and repair_design picks the smallest buffer.

The second pass therefore sizes up, on the first pass's extracted wires,
the drivers of every pin over a slew or load limit, one drive step at a time
(``flow/common/sizing.tcl``), and adds buffers only for hold. The wires stay
where they are, so the loads stay known. Both buffers went from buf_1 to
buf_2, and four nets were routed again (``runs/dst_engine/6_eco_1.txt``,
``6_eco.txt``):

==============  ===========  ===========  ==========
pass            slew misses  load misses  fast hold
==============  ===========  ===========  ==========
routed          3            0            -0.014
ECO pass 1      0            2            +0.051
ECO pass 2      0            0            +0.051
==============  ===========  ===========  ==========

These counts are the flow's own, on its constraints and extracted wires at
both corners.

``signoff run signoff/dst_engine.toml --record`` on the database of commit
``e875a9b`` then gave SIGNOFF PASS, with every check passing: setup
+0.883 ns at the slow corner, hold +0.049 ns at the fast corner, the worst
load 54 fF against 64 (an SRAM output), the worst slew 0.528 ns against
0.595, clock pin slew 108 ps, power 32.1 mW and a static drop of 0.036%
(``runs/signoff.csv``).

Repeatability
-------------

With address randomization off (``setarch -R``), a stage run twice in the
same directory gives the same database. A checkout at another path does not:
its global placement differs from the first iteration on, even with a fixed
environment, since the placer's choices follow memory addresses and the Tcl
interpreter keeps the scripts' absolute paths on the same heap. A clean
build therefore gets a placement of its own, and the flow must close on
whichever it gets.

A clean clone of commit ``0602d6b`` did not. Its routing stage stopped at
the incremental global route after hold repair (GRT-0232): bank 3's SRAM
clock came last at 3.40 ns on global-route wires, 1,073 endpoints were
within the 0.15 ns hold margin, the repair gave up (RSZ-0064), and the route
after it overflowed (145, in 122 routing cells, when the same stage was run
with congestion allowed). Most of those cells lay at the middle
channel's west mouth and over banks 2 and 3, where the SRAMs' delay chains
crossed cells with no upright track. The clock tree and routing changes
above (commit ``2763f6f``) went in together. On the same clone's placement
the routing stage then closed:

=======================================  ==============  ==============
clone of ``0602d6b``, routing stage      before          after
=======================================  ==============  ==============
latest clock, slow, global route (ns)    3.396           2.527
hold WNS before repair, fast (ns)        -0.292          -0.118
endpoints within the hold margin         1,073           1,028
global route after repair, overflow      145, stopped    0
detailed route violations                \-              0
extracted setup slow, hold fast (ns)     \-              +0.737, +0.114
=======================================  ==============  ==============

The build of ``d2581ef`` in this tree, from an empty build folder, placed
the partition differently again and closed with the figures at the top.

Sign-off of the clean build
---------------------------

``make signoff`` from the empty build folder ran ``signoff run
signoff/dst_engine.toml --record`` on that build's ECO database, at commit
``d2581ef``, and gave SIGNOFF PASS with 28 checks passing:

=======================  ===================================================
check                    figure
=======================  ===================================================
slack                    setup +0.631 ns slow, hold +0.078 ns fast
clocks                   clock pin slew 78 ps (typical), port registers
                         within 0.316 ns of the mean (slow)
electrical               worst load 48.7 fF against 64 (an SRAM output),
                         worst slew 2.475 ns against 2.507 (slow)
power, ir                31.2 mW over the workload, static drop 0.037%
drc, lvs                 kit decks, no marker
=======================  ===================================================

The figures are in ``runs/signoff.csv``. The earlier runs above were on
databases of earlier, randomized builds.

Release 1.1 build
-----------------

Release 1.1 ran ``make -j2 signoff`` in a fresh clone of commit ``2d37a59``
with an empty build folder. Up to the ECO the partition's stages have the
same inputs as in release 1.0 and give the same figures; the ECO now joins
each input pin's own diode back onto the pin's net (Input diodes, below).
The first ECO pass moved 288 diodes and disconnected 288 copies, routing
added 13 antenna diodes, the copies were removed after the pass, and the
second pass moved none.

=================  =======  =========  =========  =========  =========
stage              run (s)  slow WNS   slow hold  fast WNS   fast hold
=================  =======  =========  =========  =========  =========
clock tree              23      0.450      0.110      4.176      0.050
global route            \-      0.515      0.371      4.135      0.132
detailed route         674      0.332      0.240      4.159      0.040
ECO pass 1             308      0.213      0.259      4.063      0.077
ECO pass 2             146      0.222      0.259      4.080      0.077
sign-off                \-      0.225         \-         \-      0.077
=================  =======  =========  =========  =========  =========

The detailed-route row is the routing stage's own extraction
(``runs/dst_engine/route.txt``). Sign-off gave SIGNOFF PASS with 29 checks passing: setup
+0.225 ns at slow, hold +0.077 ns at fast, 31.02 mW over the workload, a
static drop of 0.072% (0.867 mV), a clock pin slew of 54 ps, port registers
within 0.326 ns of the mean, 78.0% utilization and 411,288 um2 of cells
(``runs/signoff.csv``).

Release 1.0 build
-----------------

The release build ran ``make -j2 signoff`` on an empty build folder. Its
partition stages through finish ran at commit ``0b33576``, whose inputs to
them hash the same at the release commit, and its ECO and views at commit
``68361f8``. Global placement puts a diode on the first free site beside
each input pin but the clock's (288 diodes), and routing added 68 more in
its antenna rounds.

=================  =======  =========  =========  =========  =========
stage              run (s)  slow WNS   slow hold  fast WNS   fast hold
=================  =======  =========  =========  =========  =========
clock tree              48      0.450      0.110      4.176      0.050
global route            \-      0.515      0.371      4.135      0.132
detailed route        1138      0.332      0.240      4.159      0.040
ECO pass 1             496      0.199      0.250      4.056      0.076
ECO pass 2             255      0.208      0.250      4.059      0.077
=================  =======  =========  =========  =========  =========

Recovery after the first ECO pass
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The same build's first ECO, as committed at ``0b33576``, took the slow corner
from +0.350 to -0.520 ns (TNS -12.589), and the partition's sign-off failed
on it:

    FAIL  slack        41 of 42 items passed, 111 s
            fail recovery/func/slow_1p08V_125C: -0.52169 ns (at least 0), rst_n
            to coef_store.bank[6].staging[34]_reg/RESET_B; 78 of 3292 endpoints
            miss, by 12.68 ns in all

The pass's slew and load repair estimates a new buffer without wires
(EST-0027), and it split the reset net with an sg13g2_buf_1 that drove
198.7 fF at a 1.25 ns slew once routed:

    6  198.7489    1.2525    0.9519    8.2271 ^ fanout9288/X (sg13g2_buf_1)
    8  105.8625    0.6711    0.8515    9.0786 ^ fanout9286/X (sg13g2_buf_1)

The second pass sized up drivers only for their slew and load limits, which
this one met. Two changes went in together (commit ``68361f8``): the first
pass leaves sg13g2_buf_1 out, and the second sizes up every driver over
0.5 ns of slew on a path that misses setup. Each was tried alone first:

================================================  ===========
slow setup WNS (ns)                               result
================================================  ===========
first ECO as committed at ``0b33576``             -0.520
path sizing alone, on that database               +0.330
first pass without sg13g2_buf_1, then pass 2      +0.208
both, in the release build                        +0.208
================================================  ===========

Path sizing found nothing to do in the release build. The figures of the
first two rows are from OpenROAD sessions on that build's database, with
its extracted wires.

Sign-off
~~~~~~~~

``signoff run signoff/dst_engine.toml --record`` on the release build's ECO
database gave SIGNOFF PASS with 29 checks passing:

=======================  ===================================================
check                    figure
=======================  ===================================================
slack                    setup +0.207 ns slow, hold +0.077 ns fast
clocks                   clock pin slew 54 ps (typical), port registers
                         within 0.328 ns of the mean (slow)
electrical               worst load 48.7 fF against 64 (an SRAM output),
                         worst slew 0.399 ns against 0.595 (slow)
power, ir                31.0 mW over the workload, static drop 0.071%
drc, lvs                 kit decks, no marker
=======================  ===================================================

Input diodes
~~~~~~~~~~~~

The diodes that global placement puts beside the input pins do not stay on
the pins' nets. ``buffer_ports`` in the placement stage and hold repair at
routing put a cell between each pin and its loads, and the diode stays with
the loads. The routing stage then joins a copy to each pin's net at the pin,
and legalization moves it away: in the release build all 288 pins' diodes
are copies, 284 of them more than 15 um from their pins and up to 102 um.

A first ECO pass that moved each pin's own diode back onto the pin's net and
destroyed the copies (commit ``547f991``) routed the changed nets with no
violation and no antenna net, and then never left filler placement, inside
``odb::dbHashTable::growTable``. It was reverted for release 1.0. A fresh
session hung in the same place on the layout that it had written, so the
damage was saved with the database. Trials on copies of the release
database filled in under a second after a reconnect alone, a disconnect
alone, a destroy alone, or all three. What hung was ``eco_round``: it holds
the placed cells during the repair and sets their status again afterwards,
and the copies destroyed inside the repair were among them, so it wrote to
destroyed instances.

Each ECO pass now moves the own diodes after hold repair, the last step that
puts a cell on an input net, only disconnects the copies there, and destroys
them once ``eco_round`` has returned, before fill. In a trial of this ECO
(commit ``ef76e1f``) on release 1.0's routed stages, the first pass moved 288 diodes and
removed 288 copies (596 nets routed again, one antenna round with 13
diodes), and the second moved none:

==============================  ==============  ==============
figure                          release 1.0     trial
==============================  ==============  ==============
setup WNS, slow (ns)            +0.208          +0.222
hold WNS, fast (ns)             +0.077          +0.077
largest pin to diode (um)       101.2           7.2
pins with the diode past 15 um  284             0
==============================  ==============  ==============

The first pass leaves the 288 sites of the destroyed copies without fill,
because the filler still sees them as taken. The second pass removes and
places all fill again and covers them.

In the release 1.1 build the ECO did the same (288 moved, 288 copies
removed, 13 antenna diodes). A one-off query of its final database
(``6_eco.odb``) finds a diode on each of the 288 input pins' nets (the
clock's aside), the nearest within 8.6 um of its pin, centre to centre and
measured along x plus y, and none past 15 um.

Antennas, stricter deck
~~~~~~~~~~~~~~~~~~~~~~~

The stricter copy of the kit's antenna deck that the tool notes give for
IHP, which counts no diode that only a higher metal joins, was run on the
partition's GDS alone. It marks one gate, which lies inside the SRAM of
coefficient bank 6 under its address pins A_ADDR[5] and A_BIST_ADDR[5], at
(606.6, 398.0) in the partition's coordinates: 220.4 (Metal2 64.7 and
Metal3 154.8) against the limit of 200, over the 220 that the notes let
stand. The SRAM's view gives that pin a gate area of 0.201 um2 on Metal2,
and the router's own antenna check passes the net. The chip's record
(Release 1.1 build, Antennas, stricter deck) estimates that most of the
metal lies inside the macro. The chip's run of the same deck on the release 1.1 GDS, in the
chip's record, finds that gate again and one more, hold8490 on the input
tw_data[17], at 202.2, whose wire reaches the pin's diode only through
Metal5.
