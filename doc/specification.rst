Ludlow-DST specification
========================

Ludlow-DST is a six-channel DST lossless audio decoder on IHP SG13G2. Coded
frames arrive on a byte-wide stream port clocked by REFCLK (22.5792 MHz). They
are stored in a coded-frame ring, parsed, and decoded by a prediction engine
and an arithmetic decoder that run on the core clock (90.3168 MHz, four times
REFCLK, from an on-chip PLL). Decoded one-bit samples are buffered and leave
the chip on six DSD lines with a forwarded DSDCLK of 2.8224 MHz. An SPI target
gives the host its registers.

This document is the plan of the chip and the definition of its behaviour. The
ports and registers are specified in the interface document. The reference
model in ``model/`` implements the frame format and decoder defined here, bit
for bit.

Rates and sizes
---------------

=============================  ===============================================
Quantity                       Value
=============================  ===============================================
Core period                    11.072 ns (90.3168 MHz)
REFCLK period                  44.288 ns, 50 ns in scan shift
Frame                          1/75 s, 1,204,224 core cycles
Samples a channel a frame      37,632
Worst-case frame               28,224 bytes coded (225,792 bits)
Engine rate                    ceil(128/TAPS) cycles a bit, 3 at TAPS = 49
Worst-case frame decode        677,376 cycles (56% of the frame period)
Sustained target               4.25 cycles a bit over 40,000 cycles (79.7%)
Output drain                   6 x 2.8224 Mbit/s, a bit every 5.33 core cycles
=============================  ===============================================

A frame decodes independently of every other frame. The histories and the
arithmetic decoder restart at each frame, so a frame can be dropped, or a
reset taken, without corrupting the next frame.

The ring holds 262,144 bits, which is one worst-case frame (225,792 bits) and
36,352 bits more. The 36,352 bits (4,544 bytes) are the largest header that a
frame may carry, so the parser can always read frame N+1's header while frame
N is still stored for decoding.

The bit buffer holds 10,240 samples a channel, 3.6 ms of output. The engine
produces one six-channel sample every 18 cycles and the output drains one every
32 cycles, so the buffer fills during a frame and the engine then waits on it.
The sustained rate is therefore measured while the buffer still has room.

Frame format
------------

A frame is a sequence of bytes. The first byte is the one that arrives with
SFRAME high. Within each byte the most significant bit comes first, and all
fields below are read in that bit order, most significant bit of a field
first.

Header
~~~~~~

==============================  ======  ======================================
Field                           Bits    Meaning
==============================  ======  ======================================
LENGTH                          16      bytes in the frame, header included
CHANNELS_M1                     3       channel count minus one (0 to 5)
channel block, once a channel   \-      see the next table, channels in order
padding                         0-7     zero bits up to the next byte boundary
coded stream                    \-      the rest of the frame, LENGTH in all
==============================  ======  ======================================

Each channel block contains:

==============================  ======  ======================================
Field                           Bits    Meaning
==============================  ======  ======================================
ORDER_M1                        7       filter order minus one (1 to 128 taps)
COEF_K                          3       Rice parameter of the coefficients
coefficients                    \-      ORDER signed Rice codes, tap 0 first
TABLE_M1                        6       table length minus one (1 to 64)
TABLE_K                         3       Rice parameter of the table
table                           \-      TABLE signed Rice codes, entry 0 first
==============================  ======  ======================================

A signed value v is mapped to u = 2v for v >= 0 and u = -2v - 1 for v < 0. The
Rice code of u with parameter k is q = u >> k one-bits, a zero bit, and then
the k low bits of u. A coefficient is a 9-bit two's complement value (-256 to
255), so u is at most 511. A table is coded as differences: entry i is entry
i-1 plus the decoded value, modulo 256, and entry -1 is taken as 128. A code
whose u exceeds 511 is a header error.

Each channel's coefficient sum S is the sum of its ORDER coefficients (16-bit
signed). The parser computes it.

A frame is valid when CHANNELS_M1 is at most 5, LENGTH is at most 28,224, the
header is at most 4,544 bytes, and the header with its padding is at most
LENGTH bytes. A frame that
breaks any of these is a header error: it is skipped whole, HEADER_ERROR is
flagged, and no bits are decoded for it.

The coded stream starts at the first byte after the header. Past byte LENGTH,
or past the point at which the frame was cut short (see the frame ring below),
the coded stream reads as zeros.

Prediction
~~~~~~~~~~

Each channel keeps a history h of its last 128 decoded bits, where h[0] is the
newest. All histories are zero at the start of a frame. For the next bit of
channel c, with coefficients a[0..127] (a[i] = 0 for i >= ORDER):

.. code-block:: text

   P1   = sum of a[i] over every i with h[i] = 1
   pred = 2 * P1 - S
   q    = 1 if pred >= 0, else 0          (predicted bit)
   idx  = min(|pred| >> 3, TABLE - 1)     (table index)
   t    = table[idx]                      (8 bits)

pred lies within -32,768 and 32,768, so it needs 17 bits.

Arithmetic decoder
~~~~~~~~~~~~~~~~~~

The decoder has two 12-bit registers, A and C, and reads the coded stream one
bit at a time, in stream order. At the start of a frame, A = 4095 and C holds
the first 12 bits of the coded stream. For each decoded bit, in the order of
the next section:

.. code-block:: text

   p  = 2 * t + 1                         (9 bits, probability of r = 0 in 1/512)
   ap = (A * p) >> 9
   if C < ap:  r = 0; A = ap
   else:       r = 1; C = C - ap; A = A - ap
   while A < 2048:  A = 2 * A; C = 2 * C + next coded bit
   bit = q xor r

A and C stay below 4096, and C stays below A for every stream that an encoder
can produce. C is compared with A before each decoded bit, and C at or above A
is a decode error: DECODE_ERROR is flagged for that bit, and decoding goes on
with the bit as computed and C kept to its 12 low bits. Once C is below A it
stays below, so the check fires only when the first 12 coded bits are all ones.
Renormalization reads at most nine bits for one decoded bit.

Bit order
~~~~~~~~~

Bits are decoded sample by sample, and within a sample channel 0 first. A
frame always decodes 37,632 samples of each of its channels. The encoder ends
the stream with the value of its low register, so a decoder that reads zeros
past the end of the stream decodes every bit of the frame.

Units and data flow
-------------------

================  ============  ==================================================
Unit              Clock         Function
================  ============  ==================================================
stream port       REFCLK, core  Gray-pointer FIFO of 8 entries (byte and frame flag)
frame ring        core          four 1024x64 macros as one 32,768-byte ring
frame parser      core          reads frame N+1's header while frame N decodes
coded fetch       core          supplies frame N's coded stream as 64-bit words
dst_engine        core          histories, adder tree, probability map, decoder
bit buffer        core          one 1024x64 macro, 10 samples a word
DSD serializer    core          DSDCLK = core / 32, six DSD lines
SPI target        SCLK, core    mode 0, 8-bit registers
clocking, resets  all           PLL control, clock select, synchronizers
================  ============  ==================================================

Stream port
~~~~~~~~~~~

A byte is taken on a rising REFCLK edge at which SVALID and SREADY are both
high. SFRAME is read with the byte and marks the first byte of a frame. SREADY
comes from a REFCLK flop. It is low while the stream port or the ring is in
reset, while RUN is clear, while a soft reset is being taken, and while the FIFO
could not take a byte at the next edge. Bytes cross to the core clock through a
FIFO with Gray-coded pointers, each pointer through a two-flop synchronizer.

Frame ring
~~~~~~~~~~

The ring is written one byte at a time with the byte mask, so the write pointer
counts bytes and no partial word waits. Each frame's start (its SFRAME byte) is
entered into a start queue of four entries, each with the frame's start, its
end and whether the end is final.

The first two bytes of each frame give LENGTH. A frame's end is final at the
first of these events, and its bytes stop there:

* byte LENGTH has been written (LENGTH is taken as at least 2 and at most
  28,224),
* the next SFRAME arrives,
* the stream port is reset.

Bytes that arrive outside a frame (before the first SFRAME, after a frame's
final end, or after a reset) are dropped on arrival and never stored. Bytes
after a frame's final end and before the next SFRAME also set STRAY_BYTES in
IRQ_STATUS. Bytes dropped after a reset set nothing.

After RST_N or a DECODE reset the ring starts writing at byte 0. Bytes are
released in ring order, when the engine has finished the frame that holds them
or the parser skips it, so a skipped frame's bytes become free once every
earlier frame has been released. A full ring, or a full start queue, stalls the FIFO,
so SREADY falls. Stored bytes are never discarded. Since the ring holds only
bytes of frames that are queued, being parsed or being decoded, it can never
fill with bytes that nothing will release, and the stream cannot deadlock.

The ring has one write client and two read clients. When two of them need the
same macro in one cycle, the write wins, then the coded fetch, then the
parser. The loser waits one cycle. Reads of different macros, and a write to
one macro with a read of another, go ahead in the same cycle. A reader never
reads a byte that has not been written: it waits, and it reads zeros past the
frame's final end.

Frame parser
~~~~~~~~~~~~

The parser takes the oldest queued frame, reads its header a bit a cycle,
Rice-decodes the coefficients and tables, and writes them to the idle half of
the coefficient banks and the probability table. It then offers the frame's
parameters to the engine, and the frame starts once the engine has finished
the previous one. The parser then starts on the next queued frame. It hands the
coded fetch the byte at which the frame's coded stream starts.

Coefficient bank layout
~~~~~~~~~~~~~~~~~~~~~~~

Each bank word holds seven 9-bit coefficients, slot s in bits 9s+8 to 9s, and
bit 63 is zero. Tap i of channel c lies in chunk k = i / TAPS, at position
j = i mod TAPS, in bank j / 7, slot j mod 7, and at row 32h + 4c + k of half
h, for k below ceil(128/TAPS). Taps from 128 up to ceil(128/TAPS) x TAPS - 1
are zero. Chunk 0 holds the newest history bits. At TAPS = 49 each channel
uses three rows a bank in each half, 18 of the 32 rows of a half.

The probability table word at address 256h + 32c + (idx >> 1) holds entry idx
of channel c in half h, even entries in bits 7 to 0 and odd entries in bits 15
to 8.

Prediction engine
~~~~~~~~~~~~~~~~~

Each channel's history is a 128-bit shift register in flops, clocked through
its own clock gate, which opens only on the cycle in which the channel's bit is
decoded or at a frame start. The engine sums TAPS sign-selected coefficients a
cycle over ceil(128/TAPS) cycles. For a channel it reads the chunks with the
oldest history first and chunk 0 last, so that only the last chunk needs the
bit that was decoded most recently. All banks are read every cycle.

Channels are processed in turn, channel 0 first. A round, in which every
active channel decodes one bit, takes max(ceil(128/TAPS) x N, 8) cycles for N
channels, max(3N, 8) at TAPS = 49 and max(4N, 8) at TAPS = 35, so a
six-channel frame decodes one bit every 3 cycles at TAPS = 49.

The macros are single-port. A table write from the parser to the banks takes a
row, one word for every bank, which the engine collects in staging registers.
When a row is complete the engine inserts one bubble cycle, in which it reads
nothing and writes the row. The parser sends a row's words one after another,
one for every bank in any order, and probability table words may come between
them. That is 18 bubbles a frame at six channels and TAPS = 49. The probability table is read once a bit, so table writes use the
other cycles and never stall decoding.

Decode loop
~~~~~~~~~~~

The loop that limits the design runs from a channel's decoded bit to that
channel's next decoded bit. A decoded bit must reach the channel's next
probability lookup within 16 cycles, the SRAM read included. The engine meets
it with this schedule, in cycles after the cycle in which the bit is decoded:

=====  ==========================================================================
Cycle  Step
=====  ==========================================================================
0      arithmetic decoder resolves the bit; the history shifts at the cycle's end,
       and the channel's chunk 0 row is read from the banks
1      bank data flops load; the tap-select register loads the new history
2      sign selection and a carry-save tree for each bank group; two rows a
       group registered
3      the groups' rows compressed and added; chunk sum registered
4      pred = 2 x (older chunks + chunk 0) - S registered
5      magnitude, index clamp, table address into the macro
6      probability data flop
7      ap = (A x p) >> 9 registered
8      compare, subtract and renormalize: the channel's next bit
=====  ==========================================================================

A bank group is a facing pair of banks, or the seventh bank alone, and its
logic sits in the pair's channel, so that only two rows of 12 or 13 bits a
group leave the channel. The loop is 8 cycles, which is the shortest round, and the probability lookup
comes 5 cycles after the bit, well within the 16-cycle rule. Tap i for bit n of
a channel always uses the channel's bit n-1-i. Depending on the round length,
the older chunks are selected before or after bit n-1 enters the history, and
the engine tracks which for each channel.

Bit buffer
~~~~~~~~~~

Each 64-bit word holds 10 samples. Sample s of a word uses bits 6s+5 to 6s,
channel c in bit 6s+c, and bits 63 to 60 are zero. The slots of channels that
a frame does not use hold the silence pattern. Each sample's six bits are
written with the bit mask as soon as the sample is complete, so no word waits
for the next frame and a change of channel count between frames needs no other
layout. The level counts samples.

The silence pattern is 0x69, most significant bit first. Sample s, counted in
samples written to the bit buffer since the last output reset, carries bit
7 - (s mod 8) of the pattern in a silent slot.

DSD serializer
~~~~~~~~~~~~~~

DSDCLK is the core clock divided by 32 (2.8224 MHz). DSD[5:0] change on the
falling edge of DSDCLK and are sampled by the DAC on its rising edge. Line c
carries the channel that the LINE_MAP registers give it, channel c after
reset (interface, LINE_MAP). Output starts when RUN is set and the bit buffer holds
OUT_START x 64 samples, or is full. Until then DSDCLK and every DSD line are low. From the
start DSDCLK runs without a break, and the first rising edge carries sample 0.
When the buffer is empty the serializer sends the silence pattern on every
line, in the phase of the count of DSDCLK periods since the start, and flags
UNDERFLOW. RUN falling stops DSDCLK at the end of the current period, within
32 core cycles, and an output reset stops it at once. The lines then go low.
When RUN falls because CLK_SEL is cleared, the period in progress may end on
REFCLK, so the last DSDCLK period can last up to four times the normal one.

The serializer applies a new line map at a sample load, the core cycle that
ends a DSDCLK period, so every line changes on the same falling edge of
DSDCLK. A line mapped to 6 or 7 carries the silence pattern in the phase of
underflow silence, bit 7 - (p mod 8) in period p counted from the start. The
silent slots of the bit buffer count samples instead. The two phases agree
from an OUTPUT reset or RST_N through the first start until the first
underflow or stop. After that they may differ, because the period count
restarts at every start and advances in underflow periods, while the sample
count does neither. The line map exists from release 1.2.

Memories
--------

========  ================================  =====  ==========================
Instance  Macro                             Count  Use
========  ================================  =====  ==========================
ring      RM_IHPSG13_1P_1024x64_c2_bm_bist  4      coded-frame ring
bitbuf    RM_IHPSG13_1P_1024x64_c2_bm_bist  1      decoded bits
coef      RM_IHPSG13_1P_64x64_c2_bm_bist    7      coefficients, two halves
prob      RM_IHPSG13_1P_512x16_c2_bm_bist   1      probability tables
========  ================================  =====  ==========================

Clock-to-output at the slow corner is 7.27 ns for the 1024x64, 6.25 ns for the
512x16 and 5.15 ns for the 64x64, of an 11.07 ns period. Every macro output
goes straight into a flop at its pins. Each macro sits behind a wrapper
(``sram_1024x64``, ``sram_64x64``, ``sram_512x16``) that ties the BIST inputs
off and A_DLY to 1.

TAPS is 35 or 49. Each bank word holds seven coefficients, so the engine reads
ceil(TAPS/7) banks a cycle: five at 35 (4 cycles a bit) and seven at 49
(3 cycles a bit). Other values add a bank for no cycle or leave slots empty.
TAPS is 49 because the first synthesis put both levels at about 18,600 cells
at 35 and 19,900 at 49, and 49 lands nearer the planned 30,000. That makes
thirteen macros, and a six-channel frame decodes in 56% of its period.

Levels
------

==============  ======================================================================
Level           Contents
==============  ======================================================================
``ludlow``      pad ring, PLL black box, clocking and resets, stream port, frame ring,
                frame parser, coded fetch, bit buffer, DSD serializer, SPI target and
                register file, one ``dst_engine``
``dst_engine``  prediction engine and histories, probability mapper, arithmetic decoder,
                coefficient banks (seven macros), probability table (one macro)
``pll``         black box: abstract, timing and LVS views and a behavioural model
==============  ======================================================================

Every port of the partition is registered on both sides of its boundary. The
static IR-drop limit of 3% is shared as 2% at the chip and 1% in the partition.
It applies to the VDD drop and the VSS rise separately, at the typical corner
with the workload's activity.

Clocks and modes
----------------

===========  =============================================  ==========  ======
SDC clock    Source                                         Period      Mode
===========  =============================================  ==========  ======
clk_core     PLL output pin, through the core clock select  11.072 ns   func
clk_ref      REFCLK port                                    44.288 ns   func
clk_spi      SCLK port                                      100 ns      func
clk_dsd      generated on the DSDCLK port, core / 32        354.31 ns   func
clk_scan     REFCLK port, through every clock mux           50 ns       shift
===========  =============================================  ==========  ======

Uncertainty is 0.33 ns for setup (PLL jitter of 150 ps included) and 0.05 ns
for hold on every clock. REFCLK, the core clock and SCLK are asynchronous to
each other. Crossings are bounded with set_max_delay and set_false_path -hold.
The PLL output's duty cycle of 45 to 55% is modelled in the SDC.

Exceptions inside one clock are few, and each rests on the protocol or on
the constraint's own definition:

=====================================  ==================================================
Exception                              Why it holds
=====================================  ==================================================
CS_N to MISO, setup multicycle 2       the first byte of every transfer is the command,
                                       so MISO is first sampled eight SCLK periods after
                                       CS_N falls (assertion
                                       ``miso_read_after_command``)
DSD, setup multicycle 0, hold -1       the lines change only in the core cycle in which
                                       DSDCLK falls, so the window is taken at that edge
                                       (assertion ``dsd_changes_with_dsdclk_fall``)
SCAN_EN heads, SDATA to the            SCAN_EN is held low in the functional mode, so a
partition's scan_in, and the           scan flop takes D, never its scan input
partition's scan_out[0] to REFCLK,     (``Q = SCE ? SCD : D`` in the cell's function)
bound and no hold
synchronizer inputs, no hold           the first stage samples a signal of another
                                       domain at any time, and the second stage gives
                                       it a cycle to settle
shift: CS_N to MISO, a scan period     MISO is strobed no sooner than a scan period
                                       after CS_N changes (assertion
                                       ``miso_strobe_after_cs_n_in_shift``)
shift: LOCK, no hold                   TEST_MODE holds the PLL in reset, so LOCK stays
                                       low (assertion ``lock_static_in_test_mode``)
=====================================  ==================================================

The assertions are in the chip testbench, which lists them under Timing
exceptions and their assertions.

Bring-up runs the core on REFCLK with the PLL in reset. The host writes the
dividers, releases the PLL reset, waits for LOCK, selects the PLL and sets RUN.
The interlocks that keep this order are listed with the CONTROL register in the
interface document. While RUN is clear, SREADY is low and the serializer is
stopped, so nothing is played at a quarter of the rate. Frames already stored
still decode into the bit buffer.

Loss of lock
~~~~~~~~~~~~

LOCK is watched on REFCLK. If the synchronized LOCK falls while the PLL is
selected, the clock select is forced to REFCLK without waiting for a PLL edge,
the core logic is reset as by RST_N (PLL_DIV, IRQ_ENABLE and the LOCK_LOST flag
excepted), and LOCK_LOST is set. CONTROL returns to its reset value, so the PLL
is held in reset and the host starts bring-up again. If the PLL still toggles,
the forced switch may cut one PLL pulse short, and the core is reset at that
instant. The registers kept through the loss are not written then, so they
hold their values.

Resets and test mode
--------------------

RST_N resets the whole chip. It is held low for at least 500 ns with REFCLK
running. The registers give a soft reset for each of three paths, and the PLL
has its own reset bit.

==============  =========================================  =============================================
Reset           Logic reset                                Traffic in flight
==============  =========================================  =============================================
RST_N           everything                                 all lost; SREADY low, DSD and DSDCLK low
STREAM          stream FIFO, both sides, and SREADY        FIFO bytes lost; the ring ends the frame being
                                                           written at its last stored byte and drops
                                                           bytes until the next SFRAME
DECODE          frame ring, parser, coded fetch, engine    every stored frame lost; the bit buffer drops
                                                           an incomplete sample; bytes in the FIFO wait,
                                                           and are dropped up to the next SFRAME
OUTPUT          bit buffer, serializer                     buffered samples lost; DSD and DSDCLK low; the
                                                           engine waits, and the buffer takes bits again
                                                           from the next sample's channel 0
PLL_RESET       the PLL                                    none (allowed only with REFCLK selected)
==============  =========================================  =============================================

From the assertion of RST_N, SREADY, IRQ, LOCK, DSD and DSDCLK are low (DSD[3:0]
carry the scan outputs in test mode), and MISO is high impedance while CS_N is
high.

A soft reset is taken in steps, so that no port changes on an asynchronous
edge. The stream port's SREADY is first lowered through its REFCLK flop and
FIFO reads stop on the core clock. The resets assert once both sides have
acknowledged, and each side releases through its own synchronizer. An OUTPUT
reset touches only core-clock logic, so it asserts on the core clock and
leaves SREADY and the FIFO reads alone. Only RST_N asserts asynchronously. No port accepts a transfer while the logic behind it
is in reset, and a transfer offered in the first cycle after a reset ends is
taken as usual.

Each crossing is one reset unit. A reset on either side of the stream FIFO, or
of an SPI toggle pair, reaches both sides, so no pointer or toggle survives on
one side only. The SPI target's SCLK side is released from the core side's
synchronized reset and needs no SCLK edge. Its shift register then waits until
CS_N has been high, so a transfer under way at the release is discarded whole.
The host keeps CS_N high for 1 us after RST_N rises.

TEST_MODE forces every clock select to REFCLK, holds the PLL in reset after its
register, and drives every synchronized reset straight from RST_N, so a shift
never resets a domain or moves the PLL's inputs. In test mode REFCLK also
clocks the SPI target's SCLK registers and the clock select's registers on the
PLL side, through test clock muxes, so every register shifts on the scan
clock. In test mode CS_N does not reset the SCLK registers. RST_N must be low
across every TEST_MODE edge, and a chip reset follows scan before normal use.

Scan
----

Four chains run in on SDATA[3:0] and out on DSD[3:0], with SCAN_EN as the shift
enable and REFCLK as the shift clock at 20 MHz. Each chain passes from its
SDATA pad straight into the partition, which the RTL joins to the pad, then
through the chip's flops, and ends at the DSD select (a standard cell, which
TEST_MODE switches to the chain). The partition declares scan_in[3:0],
scan_out[3:0], scan_en and test_mode in its RTL. Falling-edge registers come
last in each domain, but every chain ends on a rising-edge register that is
no synchronizer's first stage, because the DSD pad's delay into the board
load does not fit in half a scan period. Clock gates (sg13g2_slgcp_1) take SCAN_EN on their
test enable.

After the partition, chain 0 takes every REFCLK and SCLK register, then core
registers, and chains 1 to 3 take core registers only. Chain 0 crosses from
the partition's core clock into its first REFCLK register, and on into named
head registers (``u_spi.reading_reg`` and ``u_regs.irq_reg``). The functional
mode bounds these links, and the links from SDATA into the partition's
scan_in, like crossings, since SCAN_EN holds every scan input off in that
mode. Chains 1 to 3 stay on the core clock from the partition into their
first register. In shift,
the REFCLK and SCLK trees are delayed at their heads to meet the core tree,
so that the skew between domains stays within 0.25 ns.

The flow writes a chain list for each level. Ten chip registers work on the
falling edge and are marked so in the list. A link from a rising-edge register
to a falling-edge one passes its bit on in the same cycle, so a chain's length
in shift cycles is its register count less those links. The first REFCLK edge
after RST_N rises must be a shift edge, with SCAN_EN high. Data registers that
are written before they are read (FIFO entries and staged words) have no
reset, so the first unload after RST_N carries unknown bits at their places.

Pads
----

The die has 56 pads in a 64-lead QFN, 16 leads a side: 28 signal pads, 8 VDD,
8 VSS, 4 VDDIO, 4 VSSIO, 2 AVDD and 2 AVSS. Leads are numbered
counter-clockwise seen from the top, lead 1 at the top of the west side. Each
pad is bonded to the nearest free lead of its side, in order, and the eight
leads left over are not connected (NC). The pad list of the Pads and bonding
document gives every pad's place and lead.

The table gives the pads of each side in lead order. A bus is written in that
order too, so SDATA[7] is the sixth pad from the top of the west side.

=====  ========  ====  ============================================================
Side   Leads     Pads  Pads in lead order
=====  ========  ====  ============================================================
west   1 to 16   16    VDD, VDDIO, SREADY, SFRAME, SVALID, SDATA[7:0], VSSIO, VSS,
                       VDD
south  17 to 32  14    AVDD, AVSS, AVDD, AVSS, REFCLK, RST_N, TEST_MODE, SCAN_EN,
                       VDD, VSS, VDDIO, VSSIO, VDD, VSS
east   33 to 48  13    VSSIO, DSD[0], DSD[1], DSD[2], DSDCLK, DSD[3], DSD[4],
                       DSD[5], VDDIO, VDD, VSS, VDD, VSS
north  49 to 64  13    VSS, VDDIO, LOCK, IRQ, MISO, MOSI, CS_N, SCLK, VSSIO,
                       VDD, VSS, VSS, VDD
=====  ========  ====  ============================================================

======================  ===================================================  =====
Cell                    Pads                                                 Count
======================  ===================================================  =====
sg13g2_IOPadIn          SDATA[7:0], SVALID, SFRAME, SCLK, CS_N, MOSI,        17
                        REFCLK, RST_N, TEST_MODE, SCAN_EN
sg13g2_IOPadOut16mA     SREADY, DSD[5:0], DSDCLK, IRQ, LOCK                  10
sg13g2_IOPadTriOut16mA  MISO                                                 1
sg13g2_IOPadVdd         VDD                                                  8
sg13g2_IOPadVss         VSS                                                  8
sg13g2_IOPadIOVdd       VDDIO                                                4
sg13g2_IOPadIOVss       VSSIO                                                4
sg13g2_IOPadAnalog      AVDD, AVSS                                           4
======================  ===================================================  =====

MISO's three-state pad is at high impedance while CS_N is high. REFCLK's pad
sits beside the PLL on the south edge, so that the PLL's reference pin sees a
transition under 0.4 ns.

Floorplan
---------

Coordinates are in the core box, origin at its lower left. The box is
2,229.60 x 2,120.58 um on the row and track grid, sized at RTL freeze so that
the standard cells of both levels and all SRAMs fill 52% of the L, the box
less the PLL and its keep-out, once both levels are routed. The die is
2,994 x 2,892 um.

============================  =====================================================
Region                        Place
============================  =====================================================
PLL                           (0, 0) to (300, 300), keep-out to (340, 340); nothing
                              placed, routed or gridded over it on any layer
clocking                      x 340 to 805, y 0 to 340, at the notch's inner corner
frame ring                    x 0 to 785, y 360 to about 1,910: two pairs of strips,
                              each pair facing a shared channel of about 80 um that
                              opens east, lower strip MX, upper R0
stream port, ring, parser     corridor x 805 to 1,050, at the channels' east mouths
``dst_engine``                x 1,050 to 2,050, y 420 to 1,480
bit buffer                    x 850 to 1,635, y 0 to 337, pins facing north
DSD serializer                east of the bit buffer, toward the east pads
SPI and registers             above the partition, below the north pads
============================  =====================================================

The ring strips block Metal1 to Metal4 and the partition Metal1 to Metal5, so
the corridor between them is the only north-south path for the chip's signals
and is kept open. The partition's ``tw_``, ``fp_``, ``cs_`` and ``eng_`` pins and scan_in are
on its west edge, facing the corridor, and clk, rst_n, scan_en, test_mode and
the ``db_`` pins on its south edge, toward the bit buffer. scan_out is on the east
edge. Signals route on Metal1 to Metal5. The grid uses TopMetal1 and TopMetal2,
with Metal5 straps over the SRAMs, and AVDD stays off the core grid. No cell
is placed in the 44 um gap between the two pairs of ring strips, which has no
pins and opens only to the corridor. Fill is kept out of the PLL and of a
40 um band around it on every side, on every layer.
