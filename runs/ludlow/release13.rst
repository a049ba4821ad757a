Release 1.3: SPI release after a loss of lock, and a new chip run
=================================================================

Release 1.3 lays the chip out again from RTL that holds ECO 1's line map and
a mended SPI target. The partition is rebuilt by the same flow from the same
RTL, and its stage records come out unchanged.

SPI transfer taken one bit late
-------------------------------

After a loss of lock the core runs on REFCLK and its reset is released a few
cycles later. The SPI target's SCLK side left reset when the core saw CS_N
high through its two-flop synchronizer (``sclk_enable``), and its shift
register was released by ``sclk_enable & ~CS_N``. A transfer whose CS_N fell
inside the synchronizer's latency therefore released the shift register
after its first rising SCLK edge, and every later bit was taken one place
early. On the release 1.2 SPI target (commit ``b085fd6``) the testbench's new
sweep shows it: a read of CONTROL (0x81, 0xff, 0xff) whose CS_N falls 268 to
304 ns after the LOCK pin falls is taken as a write of 0xff to PLL_DIV.

::

    ERROR CS_N 268.0 ns after the LOCK pin fell (451.0 ns after CONTROL 0x06): address 0x03 reads 0xff, expected 0x04
    BENCH FAIL: 13 errors (bench 13, SPI 0, stream 0, DSD 0)

The fix (commit ``70aa64a``) adds one core register, ``cs_wait``. It is set
on the core clock while the SCLK side is in reset, cleared asynchronously by
CS_N high once the SCLK side is out of reset, and holds the shift register in
reset while set. A transfer under way at the release is therefore discarded
whole, and the next one, whose CS_N falls after CS_N has been high, is taken
whole. The request registers keep their release on the synchronized copy:
while the shift register is held, their inputs equal their reset values, so
a release near an SCLK edge changes nothing. The constraints give CS_N's path
to ``cs_wait``'s clear the synchronizer's bound, and sign-off lists the
crossing with its reason.

The other synchronizers were read for a release that is decided on a
synchronized copy of an input that can change within the latency. None is:
LOCK on REFCLK starts a loss of lock and releases nothing; LOCK and
PLL_ACTIVE on the core clock are status; the loss-of-lock, request, reply,
RUN and soft-reset crossings are toggles or levels of registers that hold
still through their handshakes; the stream FIFO's pointers are Gray-coded;
and the stream port's inputs are timed to REFCLK, not synchronized. Every
reset is asserted asynchronously and released through a reset synchronizer.

The ``spi`` run now sweeps the read's CS_N from 40 to 460 ns after the LOCK
pin falls in 3 ns steps, 141 points, each after a fresh loss of lock and
followed by a burst read of every writable register. Reads must be discarded
before 8 REFCLK periods (354.3 ns) and taken after, with 5 ns either way for
the pads. On the mended RTL the last discarded read fell at 352 ns and the
first taken at 355 ns. The b085fd6 target fails the bound from 307 ns on as
well, and the mended RTL fails a bound of 7 periods, so the check is live.
The interface gives the 8 periods. The sweep stops the PLL before the core
has moved onto it, so a loss with the core running on the PLL is not swept
(``tb/README.rst``, Limits).

First chip run on the development build
---------------------------------------

The first build of the new RTL closed timing but failed two sign-off checks:

::

    FAIL  crossings    15 of 16 items passed
            fail unlisted/func: 1 crossings with no [[crossing]] entry: CS_N (asynchronous) to u_spi.cs_wait_reg (clk_core+clk_ref)
    FAIL  electrical   15 of 19 items passed
            fail capacitance/func/slow_1p08V_125C: 3 pins over; worst wire3937/X 341.7 fF (at most 300), fanout2792/X 329.4 fF (at most 300)

The crossing was listed. The load misses came from the chip flow's third
functional pass, whose antenna diode and 54 rerouted nets came after its
sizing, while the shift pass after it repaired hold only. The shift pass now
sizes up drivers over a slew or load limit before its hold repair, which
keeps their wires (commit ``f20dbde``). It sized up three buffers (wire3937,
fanout2792 and fanout2777, each from sg13g2_buf_1 to sg13g2_buf_2) and left
no pin over its limit.

Release build
-------------

``make -j2 signoff`` ran in a fresh clone of commit ``f20dbde`` with an empty
build folder, followed by ``make handoff``, the pictures, ``make pad-list`` and
``make pll-report`` in the same folder. The partition's stages wrote the same
records as in releases 1.1 and 1.2, and its sign-off gave SIGNOFF PASS
(29 passed). The chip's stages reproduced the development build's figures
exactly:

::

    SIGNOFF PASS dst_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN ludlow (not signed off): 30 passed; open: routing; not applicable: frozen, rebuilt, record
    FLAT TIMING PASS
    UTILIZATION PASS: 51.9% over the L, the target is 52%
    POWER ESTIMATE PASS: 69.37 mW at typ_1p20V_25C, partition 44.96 mW, 99.98% of flop outputs annotated (estimate)

The routing item is the command's top-layer fault on the bond pads'
TopMetal2 ports, as in releases 1.1 and 1.2 (``signoff/pending``). It was
tried again on signoff 1.6d with this database and fails the same way. The
placed design reads 49.9% over the L in the floorplan check, inside its band
of 48% to 52%.

The chip's routed setup slack rose from +0.235 to +0.589 ns. The first
functional pass ended at -0.967 ns, as the worst path (the coded fetch's
word select from the fetch reader's position register to ``cs_data``)
crosses the corridor, and the second and third passes sized its drivers up.
Fast-corner hold at the chip fell from +0.054 to +0.072 ns at sign-off, and
flat timing across both levels gives +0.035 ns on a boundary path
(``u_decode.tw_prob_reg`` to the partition's ``tw_word_q[75]_reg``), which
the partition's Liberty view reads 37 ps better.

================================  =====================  =====================
Figure                            Release 1.2 (ECO 1)    Release 1.3
================================  =====================  =====================
chip setup, func, slow            +0.235 ns              +0.589 ns
chip hold, func, fast             +0.054 ns              +0.072 ns
flat setup / hold, func           +0.235 / +0.054 ns     +0.589 / +0.035 ns
flat setup / hold, shift          +2.747 / +0.054 ns     +3.196 / +0.035 ns
DSD setup at slow, typ, fast      +3.182, +3.570,        +2.767, +3.320,
                                  +3.856 ns              +3.693 ns
DSD hold at slow, typ, fast       +2.950, +3.783,        +2.948, +3.806,
                                  +4.210 ns              +4.241 ns
port skew, core / shift           0.138 / 0.996 ns       0.175 / 1.047 ns
clock pin slew (typical)          98 ps                  96 ps
chip cell area                    271,160 um2            266,229 um2
utilization over the L            52.1%                  51.9%
chip synthesis cells              10,372                 10,388
chip scan chains (chip flops)     584, 618, 581, 581     592, 591, 591, 591
power (sign-off, workload)        84.82 mW               84.91 mW
IR drop VDD (sign-off)            0.678%                 0.678%
IR estimate VDD / AVDD            0.95% / 0.052%         0.95% / 0.052%
power estimate                    69.28 mW               69.37 mW
coverage, lines / branches        99.86% / 99.32%        99.86% / 99.32%
mutants, all / control            29 of 30, 18 of 20     29 of 30, 19 of 20
================================  =====================  =====================

The DSD figures are the worst of the six lines in sign-off's functional
timing sessions. The own checks all passed: four-state reset, scan shift
through all four chains at both levels, flat timing, gate simulation of the
twelve runs, power and IR-drop estimates, utilization, the floorplan check,
routed layers with their fault case, and the pad list. The stricter antenna
deck marks the same two gates as in releases 1.1 and 1.2, inside the
partition's coefficient SRAM (220.4) and on the hold cell at the partition's
input (202.2) (``strict_antenna.txt``). The surviving mutants are two of
those listed in ``tb/README.rst`` (Known survivors): the test-mode clock mux
and the parse reader's held-word flag. The ring's write-address enable, a
survivor in release 1.2, is now set aside by the tool as reaching only a
RAM's pins while idle. No mutant was drawn in the ``cs_wait`` logic.

What was not run: a loss of lock with the core already on the PLL is not
swept, and no bench run checks ``cs_wait`` at gate level apart from the
twelve runs that gate simulation repeats.
