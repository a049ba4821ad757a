Integration guide
=================

Ludlow-DST is a 2,994 x 2,892 um die on IHP SG13G2 with 56 pads for a
64-lead QFN. The core runs at 90.3168 MHz from an on-chip PLL that multiplies
the 22.5792 MHz REFCLK by four, a host sets it up over SPI, and the decoded
channels leave on six DSD lines with a forwarded DSDCLK. This guide is for you
if you build the package and the board, or integrate the chip's views. The
pins, registers and port timing are specified in the interface document, the
pad order and bonding in Pads and bonding, and the PLL's timing and supply in
the PLL interface note.

Hand-off views
--------------

``make handoff`` collects the views of both levels from the final databases,
the layout streams and the sign-off runs into ``build/handoff/ludlow/`` for
the chip and ``build/handoff/dst_engine/`` for the partition. It starts no
flow stage and stops when a sign-off output that it needs is missing. A
manifest beside the two folders lists every file with its size, its SHA-256
hash, the make stage and the generator that made it, and names the commit,
the hashes of both final databases and the verdicts of both sign-off runs.
Check the manifest's commit line before you use a set, because it marks a set
that was made from a tree with uncommitted changes.

The chip's folder contains:

==================  ==========================================  =====================  ==========
View                Files                                       Corner                 Mode
==================  ==========================================  =====================  ==========
layout              ``ludlow.gds``: the whole die with the      none                   none
                    partition's layout, the PLL black box,
                    seal ring and fill
abstract            ``ludlow.lef``, from the final database     none                   none
timing model        ``ludlow_slow.lib``, ``ludlow_typ.lib``,    one file a corner      functional
                    ``ludlow_fast.lib``, without the board
                    driver on the inputs
netlist             ``ludlow.v`` without and ``ludlow_pg.v``    none                   none
                    with supply pins, fill cells left out
parasitics          ``ludlow_slow_1p08V_125C.spef``,            one file a corner      none
                    ``ludlow_typ_1p20V_25C.spef``,
                    ``ludlow_fast_1p32V_m40C.spef``
constraints         ``ludlow_func.sdc``, ``ludlow_shift.sdc``,  all three              one file a
                    every object resolved on the final                                 mode
                    database
PLL                 ``pll/pll.lef``, ``pll/pll_<corner>.lib``,  Liberty one file a     none
                    ``pll/pll.cdl``, ``pll/pll.gds``,           corner
                    ``pll/pll_model.sv``
==================  ==========================================  =====================  ==========

The partition's folder holds the same kinds of view for ``dst_engine``, with
the abstract and timing views that its own flow wrote. You need them only to
time or check the chip with the partition in place of its black box.

The corners are those of the kit's libraries:

=======  ===========  ==========  ===========  ================
Corner   VDD, AVDD    VDDIO       Temperature  Wire capacitance
=======  ===========  ==========  ===========  ================
slow     1.08 V       3.0 V       125 C        x 1.12
typ      1.20 V       3.3 V       25 C         x 1.00
fast     1.32 V       3.6 V       -40 C        x 0.88
=======  ===========  ==========  ===========  ================

The SPEF files come from the chip's sign-off run, and only from a run whose
report names the final database's hash. That run extracts the database once
with the kit's rules and scales the capacitance at each corner as the kit's
maximum and minimum rules spread. The SRAMs' fast views are the kit's at
-55 C, the only fast views that the kit has for them.

The PLL's views are generated from its data sheet figures and are not
characterized. Its layout is a black box with the outline and pins only, so
the PLL's own layout and netlist must replace it before DRC and LVS can speak
for the PLL (PLL interface, LVS black box).

Board loads and drivers
-----------------------

The constraints time every port against the interface document's port
timing (Stream port timing, SPI), with these loads and drivers at the pins:

=================================  =================================  ================
Pins                               Board                              Modes
=================================  =================================  ================
SREADY, DSD[5:0], DSDCLK, IRQ,     10 pF load                         functional, shift
LOCK
MISO                               8 pF load                          functional, shift
every input, REFCLK and SCLK too   driven by the kit's sg13g2_buf_4   functional, shift
=================================  =================================  ================

MISO gets less because the kit's three-state pads are characterized to 10 pF
in all, their own pin included. If your board puts more on a pin, or drives an
input more weakly than sg13g2_buf_4, the sign-off figures do not cover it.

AVDD and AVSS feed only the PLL and are not joined to VDD and VSS on the die,
so the board must supply them. Each of the four analog pads sits under one of
the PLL's supply ports at the west end of the south edge.

Power-up and reset
------------------

Keep RST_N low while the supplies come up and REFCLK starts, and then for at
least 500 ns with REFCLK running. The specification gives no order among
VDD, VDDIO and AVDD. RST_N asserts asynchronously. From its assertion SREADY,
IRQ, LOCK, DSD[5:0] and DSDCLK are low, and MISO is at high impedance while
CS_N is high.

TEST_MODE and SCAN_EN must be low in normal use. The functional constraints
take them as constant 0.

After RST_N rises, keep CS_N high for 1 us. Between transfers keep CS_N high
for at least 200 ns, with SCLK low while CS_N is high. The core then runs on
REFCLK with the PLL in reset, and SREADY stays low until RUN is set.

Bring-up
--------

Give each CONTROL write a transfer of its own, because a CONTROL write is
judged against the register's value before the write. A write is a command
byte (bit 7 = 0, then the address) followed by data. A read is a command byte
(bit 7 = 1), a turnaround byte and then the data byte on MISO.

====  ==================================  ==========================================================
Step  Bytes on MOSI                       Effect
====  ==================================  ==========================================================
1     0x80, any, any                      read ID, which returns 0x4C in the third byte
2     0x03, 0x04                          PLL_DIV: DIVN = 4 and DIVM = 0 (the reset values, for
                                          90.3168 MHz), taken only while PLL_RESET is 1
2a    0x11, map0, map1, map2              LINE_MAP0 to LINE_MAP2 (1.2 and later), if the board needs
                                          another line order than the reset one
3     0x05, enables, and in a second      IRQ_ENABLE and OUT_START, if you need other than the reset
      transfer 0x10, level                values
4     0x01, 0x00                          CONTROL: release the PLL reset
5     0x84, any, any, until bit 0 is 1    STATUS.LOCK (or watch the LOCK pin)
6     0x01, 0x02                          CONTROL: select the PLL (CLK_SEL), allowed with the PLL out
                                          of reset and locked
7     0x84, any, any, until bit 1 is 1    STATUS.PLL_ACTIVE: the core runs on the PLL
8     0x01, 0x03                          CONTROL: set RUN, after which SREADY can rise and the
                                          serializer start
====  ==================================  ==========================================================

Reads in steps 1 and 5 run with the core on REFCLK, which the turnaround byte
allows for at 10 MHz.

DSD line order
--------------

From release 1.2, which is release 1.1 with ECO 1, the LINE_MAP registers
(0x11 to 0x13) choose the channel on each DSD line, so a board can wire its
DAC's inputs in any order. After reset line c carries channel c, as in
release 1.1. Write all three registers in one burst from 0x11, so that the
write to LINE_MAP2 comes last. The serializer then applies the three together
at the next DSDCLK period boundary, and no line ever carries a half-written
map, as long as no map is pending when the burst begins. A map stays pending
while the serializer is stopped, so a burst written then joins it, and a start
during the burst plays part of each. A stereo board can put channels 0 and 1 on the lines it uses and 6 on the
others, which then carry the silence pattern. Write the map again after every
RST_N and every loss of lock, which return it to the reset order. A
SOFT_RESET OUTPUT keeps it.

If LOCK falls while the PLL is selected, the chip switches the core back to
REFCLK, resets the core logic and sets LOCK_LOST in IRQ_STATUS. CONTROL
returns to 0x04, and PLL_DIV and IRQ_ENABLE keep their values. A transfer
whose CS_N falls within 8 REFCLK periods (354 ns) of the LOCK pin's fall is
discarded whole (interface, SPI), so start the next one after that. Clear the
flag (0x06, 0x20) and repeat the bring-up from step 4. The PLL interface note
(Loss of lock) gives the details.

Scan test
---------

Four scan chains run in on SDATA[3:0] and out on DSD[3:0], shifted by REFCLK
at 20 MHz with SCAN_EN high. Each chain passes from its SDATA pad through the
partition's flops and then the chip's, and ends on a rising-edge flop. In
release 1.4 each chain holds 823 partition flops, and the chip's part of
chains 0 to 3 holds 592, 591, 591 and 591 flops. Set up the tester as
follows:

==========  ===========================================================================
Pin         Setting
==========  ===========================================================================
TEST_MODE   high for the whole test, and changed only while RST_N is low
RST_N       low across every TEST_MODE edge, then released before the first shift edge
SCAN_EN     high to shift, and high at the first REFCLK edge after RST_N rises
REFCLK      scan clock, 50 ns period
SDATA[3:0]  scan inputs of chains 0 to 3
DSD[3:0]    scan outputs of chains 0 to 3
==========  ===========================================================================

The shift constraints take every input as changing 2 to 20 ns after REFCLK
rises, and require every output 20 ns before the next rising edge. MISO is
required 20 ns before the next falling edge, because in test mode the SPI
target's SCLK side runs on REFCLK and MISO changes on its falling edge. The
loads and drivers are those of the table above.

Ten chip registers work on REFCLK's falling edge. A rising-edge flop followed
by a falling-edge one passes its bit on in the same cycle, so a chain's length
in shift cycles is its flop count less those links. The flow writes a chain
list for each level (``scan_chains.txt`` in the level's build folder) with the
order of the flops and their falling-edge marks. The lists are not part of the
hand-off set, so take them from the same build. Data registers that are
written before they are read (FIFO entries and staged words) have no reset,
and the first unload after RST_N carries unknown bits at their places.

TEST_MODE holds the PLL in reset and every clock select on REFCLK, and CS_N
does not reset the SCLK registers. A chip reset must follow the test before
normal use.

Note that only the shift is timed. The shift constraints hold SCAN_EN high,
so the capture cycle has no mode of its own. Paths within a clock domain are
covered by the functional mode at a shorter period, but the paths between
domains, which the functional mode bounds as crossings without a hold check,
are not timed for capture.

What is not signed off
----------------------

The chip's last sign-off run gave SIGNOFF OPEN. Every item that keeps it open
is listed with its cause and smallest case in ``signoff/pending``, one line an
item, and that file is the current list. The read-me at the top of the
repository summarizes the items under What is closed and what is open, and its
results table names the run that gave each figure. In release 1.4 the list
holds one item for the chip, a fault of the sign-off command rather than of
the chip:

===============  ====================================================  ============================
Item             Why                                                   In its place
===============  ====================================================  ============================
routing          the top-layer rule counts the 28 signal ports on the  no signal wire above Metal5
                 bond pads' TopMetal2
===============  ====================================================  ============================

Two more things are open outside the sign-off run. A stricter copy of the
kit's antenna deck, which counts no diode that only a higher metal joins,
marks three gates in the release 1.4 GDS while the kit's own deck passes,
all inside the partition's probability table SRAM near its address, clock
and enable pins: 266.3, 206.2 and 200.01, against a limit of 200; the tool
notes let up to 220 stand, which the first exceeds by 46.3. The PLL's views
are the data sheet's, so its duty cycle, jitter and layout are checked only
as the PLL interface note describes.
