Chip placement and the ring's request logic
===========================================

Written at commit 7a14553 from the build of that time. Later builds differ in
detail.

The first chip placement (``make chip-place``, slow corner, ideal clocks)
missed the core clock by 3.07 ns on 184 endpoints after repair_design. Every
failing path ran from the frame ring's start queue and pointers, through 25 to
36 cells of request and arbitration logic in the corridor, to the address and
enable registers beside the ring strips, up to about 1.5 mm away::

    u_decode.u_ring.u_queue.parse[1]_reg -> u_decode.u_ring.macro_enable[0]_reg
    10.105 ns arrival, 10.060 ns required, 36 cells, last stage
    sg13g2_nand3_1 into 116 fF at a 1.58 ns slew

Five passes of repair_timing brought that to -0.045 ns only by upsizing long
chains, and twenty passes to -0.204 ns after the partition grew to seven banks.

The request logic was then pipelined. Each writer and reader now registers a
one-hot request line for each macro, with its word address and byte lane, and
the arbiter per macro is two or three gates from those registers. No path
runs from the queue to a macro-side register any more. A read takes about six
cycles from miss to data instead of four, which the parser and the coded fetch
never notice, and the data path gains 66 flops.

=========================================  ==============  ==============
Chip placement, slow corner                before          after
=========================================  ==============  ==============
gate levels, queue to macro-side register  34 to 36        no path (5 at most)
clk_core worst setup slack                 -0.204 ns       +0.090 ns
clk_core endpoints failing                 6               0
=========================================  ==============  ==============

The data path unit benches pass after the change, and they now compare every
word that a reader takes with a copy of the ring. The DSD outputs still show
-1.40 ns against the forwarded DSDCLK, because with ideal clocks DSDCLK's own
path through its register and pad is left out. As placed, DSD[4] reaches its
pin in 6.41 ns and DSDCLK in 7.17 ns, so the lines lead the clock by about
0.76 ns of the 5 ns allowed. That estimate is judged again once the clock tree
is built. Hold (-0.48 ns at the ring SRAM address pins) waits for the tree and
hold repair.
