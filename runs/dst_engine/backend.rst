Partition from placement to layout
==================================

The placed partition is taken on by five make targets, each reading the
checkpoint before it: ``engine-scan`` (3_scan.odb), ``engine-cts``
(4_cts.odb), ``engine-route`` (5_route.odb and its DEF), ``engine-finish``
(6_final.odb, DEF and netlist, and the chip's views dst_engine.lef and
dst_engine_{slow,typ,fast}.lib) and ``engine-gds`` (6_final.gds). Timing
below is in ns, at the slow (1.08 V, 125 C) and fast (1.32 V, -40 C)
corners, functional constraints.

=================  =======  =========  =========  =========  =========
stage              run (s)  slow WNS   slow hold  fast WNS   fast hold
=================  =======  =========  =========  =========  =========
scan stitching          31      0.600     -0.720         \-         \-
clock tree              58      0.324      0.193      4.143      0.051
global route            \-      0.242      0.094      3.989      0.037
detailed route        1866      0.632     -0.024      4.091     -0.030
=================  =======  =========  =========  =========  =========

Scan figures use placement parasitics and an ideal clock, the clock tree's
placement parasitics, global route its own estimate, and detailed route the
extracted wires with the capacitance scaled for each corner (1.12 and
0.88). Setup TNS is 0 after every stage. The routing time includes two
antenna rounds. Finish took 45 s, the three views 83 s and the stream 5 s.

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
sg13g2_buf_8 below it, sinks clustered by eight within 60 um, and a buffer
every 100 um on long wires. The 21 clock gates take their own subtrees. The
tree has 1,070 buffers and 63 delay buffers for 3,292 flops and eight SRAMs,
which is more than the fanout limit needs: each gated net of 63 or 128 sinks
gets an H-tree down to four sinks a leaf. A buffer distance of 200 um saved
about 180 buffers and spread the arrivals by 0.44 ns instead of 0.38.

=================  ======  ======  ======
register clock     least   mean    most
=================  ======  ======  ======
slow, after tree   1.880   2.032   2.255
slow, routed       2.094   2.297   3.023
fast, routed       0.863   0.964   1.351
=================  ======  ======  ======

The latest pins are the SRAMs' clocks (bank 3 at 3.02 ns). Without them,
and at nominal capacitance, the registers spread from 2.00 to 2.51 ns at
the slow corner. report_clock_skew reads 1.53 ns for setup, between a
register and a history clock gate's clock pin, which is not a sink of the
tree.

Setup repair after the tree resized one cell. Hold repair added 1,089
sg13g2_dlygate4sd3_1, most of them on the banks' data and mask inputs,
whose hold time is 0.98 ns at the slow corner.

Routing
-------

The global route has the settings of the probe except for the shares of
tracks above, and its timing is repaired before detailed routing (37 hold
buffers). The router's antenna repair added 64 diodes, and two rounds after
detailed routing 10 more. Detailed routing ended with no violation after
seven iterations, with 1,259,141 um of wire, and no net breaks an antenna
rule.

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
no violation and no antenna net after one antenna round.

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
antenna rounds and new fill. The first round added 7 buffers and 18 hold
buffers and resized one cell; 51 nets were routed again with no violation.
The partition's views, GDS and sign-off files now come from ``6_eco``.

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

A clean clone's build took the partition through the same stages from the
committed files. Its global placement differed from this tree's, although
the stage's inputs hashed the same: 16,943 of 17,386 cells stood elsewhere,
and two more runs in the clone, at four threads and at one, differed again.
At routing the clone's layout took 1,076 hold buffers (691 here) and its
incremental global route stopped on congestion (GRT-0232). The placer's and
repair's choices follow memory addresses, and with address randomization off
(``setarch -R``) two global placements gave the same database byte for byte,
so the flow now runs OpenROAD that way. The databases signed off above come
from the earlier, randomized runs. A clean build under the new setting
stopped at the same place. Its first global route needed extra iterations
to clear its overflow, its clock tree reached the last registers at 3.40 ns
(3.04 ns here), 1,073 endpoints missed hold before the repair, which gave up
after 19 buffers (RSZ-0064), and the incremental global route after the
repair overflowed (GRT-0232). This tree's routed partition therefore rests
on a placement that the committed flow does not give again, and the routing
stage needs more room, or a repair that keeps within it, before a clean
build can close.
