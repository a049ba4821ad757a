Partition routability at global route
=====================================

Written at commit 5c7389a from the build of that time. Later builds differ in
detail.

The banks block Metal1 to Metal4 and Metal5 runs east-west, so a net can
pass a bank northward or southward only in the column west of the stack.
The global router lays each edge of a net's tree inside a box around its two
ends. An edge between two points east of the column never reaches it and is
laid straight across the bank, where the upright layers have no tracks. The
placer's wirelength model does not see the banks either, so it is content
to place connected cells on opposite sides of a bank.

With one carry-save tree over all 49 taps, the compressors mixed taps of
different pairs, and 415 nets joined two of the channels or a channel and
the south strip. The global route of that placement ended like this:

    Total           439739        178828           40.67%            15 /  6 / 4147
    [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
    worst slack max -4.93

The first fix was in the RTL. Each facing pair now reduces its own 14 taps,
and the lone bank its 7, to two registered rows. Rows alternate between the
two banks slot by slot, so each compressor takes coefficients that leave the
macros at the same x, and every term carries an offset of 256, so that the
rows are unsigned and need no sign extension. The select registers moved
into the groups. The decode loop keeps its cycle table. The overflow stayed,
because the placer now spread the histories and the final adder levels
through the channels' spare rows, and 444 nets still joined two regions.

The second fix was in global placement. The cells of each pair's group are
found by tracing from the banks' registers, and every net that enters or
leaves a channel gets one sg13g2_buf_4 at the channel's west mouth. A
channel's nets then leave it only at its mouth, and the placer moves the
histories into the column and the rest into the south strip, since that is
where their nets now lead. Six nets still join a channel to the
south strip at the mouth, and the router takes them round the bank's end.

::

                                       one tree    bank groups    groups and
                                                                  channel ports
    placement setup WNS (ns)              1.132          1.338          0.686
    placement setup TNS (ns)              0.000          0.000          0.000
    nets joining two regions                415            444              6
    global route overflow                 4,147          4,485              0
    congested routing cells               3,248          3,186              0
    global route setup WNS (ns)           -4.93          -2.25          0.256
    global route setup TNS (ns)          -113.2         -146.7          0.000
    global route wirelength (um)      1,734,386      1,743,919      1,330,646
    instances after placement            18,739         18,820         19,196

All three placements were routed by flow/dst_engine/global_route.tcl, which
failed on the first two for their overflow. The slack in the last column is
rst_n's recovery check, which varies from run to run (see the placement
timing record). The worst register path there has 2.25 ns.

The clock was later taken off the channel ports, so that the tree builder
sees every register's clock pin on one net instead of three port buffers as
sinks. Each channel now has one port fewer (145, 136 and 135). The global
route probe of that placement is in global_route.txt, and the stages from
scan stitching to the layout are in the back-end record.

TAPS 35 was taken through the unit bench only.
