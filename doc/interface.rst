Ludlow-DST interface
====================

This document specifies what you see at the pins of Ludlow-DST, its SPI
registers, and the ports of the ``dst_engine`` partition. Every output but
MISO is specified into 10 pF. MISO is specified into 8 pF, the host's input and
a short trace, because the kit's three-state pads are characterized to 10 pF in
all, their own pin included.

Pins
----

==========  ====  ======  ===============================================================
Pin         Dir   Side    Function
==========  ====  ======  ===============================================================
SDATA[7:0]  in    west    stream byte; scan inputs SDATA[3:0] in test mode
SVALID      in    west    byte valid
SFRAME      in    west    first byte of a frame, read with SVALID
SREADY      out   west    the chip takes a byte at the next REFCLK edge
SCLK        in    north   SPI clock, mode 0, up to 10 MHz
CS_N        in    north   SPI chip select, active low
MOSI        in    north   SPI data in
MISO        out   north   SPI data out, high impedance while CS_N is high
IRQ         out   north   high while IRQ_STATUS and IRQ_ENABLE share a set bit
LOCK        out   north   PLL lock, synchronized to REFCLK
DSD[5:0]    out   east    decoded channels 0 to 5; scan outputs DSD[3:0] in test mode
DSDCLK      out   east    forwarded DSD bit clock, core clock / 32
REFCLK      in    south   22.5792 MHz reference; scan clock in test mode
RST_N       in    south   chip reset, active low, asynchronous assertion
TEST_MODE   in    south   scan test mode
SCAN_EN     in    south   scan shift enable
==========  ====  ======  ===============================================================

The supply pads are listed in the specification. AVDD and AVSS feed only the
PLL. IRQ and LOCK are status outputs, valid within one period of the clock of
the register that drives them (11.072 ns for IRQ, 44.288 ns for LOCK).

Stream port timing
~~~~~~~~~~~~~~~~~~

SDATA, SVALID and SFRAME are valid from 16 ns after a rising REFCLK edge at the
pin until 2 ns after the next one. SREADY is valid at most 12 ns after a rising
REFCLK edge. A byte moves on every rising edge at which SVALID and SREADY are
both high. The sender may hold SVALID high with SREADY low, and the byte then
waits. SFRAME is read only with a byte that moves.

SPI
---

The target uses SPI mode 0 (CPOL = 0, CPHA = 0). MOSI is sampled on the rising
edge of SCLK, and MISO changes on the falling edge and is valid 40 ns after it
into 8 pF.
Bytes go most significant bit first. A transfer starts when CS_N falls and ends
when it rises. The first byte is the command: bit 7 is 1 for a read and 0 for a
write, and bits 6 to 0 are the register address.

======  ==========  ==========================================================
Byte    Write       Read
======  ==========  ==========================================================
0       command     command
1       data, addr  turnaround: MOSI ignored, MISO low
2       data, +1    data of addr
3...    data, +2    data of addr + 1, and so on
======  ==========  ==========================================================

A transfer may go on with more data bytes, each at the next address. The
address wraps from 0x7F to 0x00. A write
takes effect when the byte's last bit has been sampled. A byte cut short by
CS_N rising is discarded. The turnaround byte gives the core 800 ns at 10 MHz
to answer a read, enough with the core on REFCLK. The host keeps CS_N high for
1 us after RST_N rises, for at least 200 ns between transfers, and SCLK low
while CS_N is high. A transfer in progress when a loss of lock is taken is
discarded. After the LOCK pin falls with the PLL selected, a transfer whose
CS_N falls less than 8 REFCLK periods (354 ns) later is discarded whole, and
one whose CS_N falls later is taken whole.

Registers
---------

Registers are 8 bits wide. Unlisted addresses read 0 and ignore writes. Bits
that no field names read 0 and ignore writes.

=======  =============  ======  =======  =================================================
Address  Name           Access  Reset    Contents
=======  =============  ======  =======  =================================================
0x00     ID             R       0x4C     chip identifier
0x01     CONTROL        R/W     0x04     [0] RUN, [1] CLK_SEL, [2] PLL_RESET
0x02     SOFT_RESET     R/W     0x00     [0] STREAM, [1] DECODE, [2] OUTPUT
0x03     PLL_DIV        R/W     0x04     [5:0] DIVN, [7:6] DIVM
0x04     STATUS         R       \-       [0] LOCK, [1] PLL_ACTIVE, [2] RUN, [3] BUSY,
                                         [4] PLAYING, [5] RESETTING
0x05     IRQ_ENABLE     R/W     0x00     one enable for each IRQ_STATUS bit
0x06     IRQ_STATUS     R/W1C   0x00     [0] FRAME_DONE, [1] UNDERFLOW, [2] STRAY_BYTES,
                                         [3] HEADER_ERROR, [4] DECODE_ERROR, [5] LOCK_LOST
0x07     SNAPSHOT       W       \-       any write captures both counters; reads 0
0x08     DECODE_CYCLES  R       0        snapshot bits 7:0, bits 31:24 at 0x0B
0x0C     DECODED_BITS   R       0        snapshot bits 7:0, bits 31:24 at 0x0F
0x10     OUT_START      R/W     0x10     output start level in units of 64 samples
0x11     LINE_MAP0      R/W     0x10     [2:0] channel on DSD[0], [6:4] channel on DSD[1]
0x12     LINE_MAP1      R/W     0x32     [2:0] channel on DSD[2], [6:4] channel on DSD[3]
0x13     LINE_MAP2      R/W     0x54     [2:0] channel on DSD[4], [6:4] channel on DSD[5]
=======  =============  ======  =======  =================================================

LINE_MAP0 to LINE_MAP2 exist from release 1.2, which is release 1.1 with
ECO 1. In release 1.1 their addresses are unlisted.

CONTROL
~~~~~~~

RUN lets the stream port take bytes and the serializer play. CLK_SEL selects
the PLL (1) or REFCLK (0) as the core clock. PLL_RESET holds the PLL in reset.
A write is judged against the register's value before the write:

* RUN can be set only while CLK_SEL is 1, PLL_ACTIVE is 1 and LOCK is 1.
* CLK_SEL can be set only while PLL_RESET is 0 and LOCK is 1. Clearing CLK_SEL
  clears RUN.
* PLL_RESET can be set only while CLK_SEL is 0.
* A bit whose condition fails keeps its value, and the other bits of the write
  take effect.

A write that sets CLK_SEL and PLL_RESET together over 0x00 sets both, so the
PLL stops before it clocks the core and the chip takes a loss of lock.

PLL_DIV is written only while PLL_RESET is 1. Otherwise the write is ignored.
The PLL runs at REFCLK x DIVN / (DIVM + 1), and the reset value gives
90.3168 MHz.

SOFT_RESET
~~~~~~~~~~

Each bit holds its path in reset while it is 1. STATUS.RESETTING is 1 while a
reset's assert or release steps are in progress, and 0 while a reset is held
with its steps complete, so you can poll for the reset being applied and then
for its release. The specification says what
each reset does to traffic.

STATUS
~~~~~~

LOCK is the PLL's lock, synchronized. PLL_ACTIVE is 1 once the clock select has
switched to the PLL. BUSY is 1 while the engine decodes a frame. PLAYING is 1
while the serializer plays decoded samples, and 0 before its start level is
reached and during an underflow.

IRQ_STATUS
~~~~~~~~~~

A bit is set by its event and cleared by writing 1 to it. An event in the same
cycle as the clearing write keeps the bit set.

==============  ===========================================================
Bit             Event
==============  ===========================================================
FRAME_DONE      the engine finished a frame
UNDERFLOW       the serializer found the bit buffer empty while playing
STRAY_BYTES     bytes arrived after a frame's end and before the next SFRAME
HEADER_ERROR    a frame was skipped for a header error
DECODE_ERROR    the arithmetic decoder found C at or above A
LOCK_LOST       LOCK fell while the PLL was selected
==============  ===========================================================

Counters
~~~~~~~~

DECODE_CYCLES counts core cycles in which the engine is busy with a frame, and
DECODED_BITS counts bits that the bit buffer takes from the engine, so bits
that reach it while an OUTPUT reset is held, or before the next sample's
channel 0, are not counted. Both are 32
bits, wrap, and are cleared only by RST_N and a loss of lock. A write to
SNAPSHOT copies both into the readable registers in the same cycle, so the
host reads a consistent pair. A count made in the same cycle as the snapshot
is not in it. The sustained rate is the ratio of the two differences between
two snapshots.

OUT_START
~~~~~~~~~

The serializer starts once the bit buffer holds OUT_START x 64 samples, or is
full. A value of 0 starts it at the first sample, and values above 160 are taken
as 160. The register reads back as written.

LINE_MAP
~~~~~~~~

The three LINE_MAP registers choose the channel that each DSD line carries. A
field of 0 to 5 puts that channel on the line, and several lines may carry the
same channel. A field of 6 or 7 puts the silence pattern on the line, in the
phase that the serializer uses for underflow silence (specification, DSD
serializer). The reset values put
channel c on line c, as in release 1.1.

Writes to LINE_MAP0 and LINE_MAP1 are only held. A write to LINE_MAP2 makes
the map pending, and the serializer applies the values that all three
registers hold at its next sample load, all six lines together. The sample
load is the core cycle at the end of each DSDCLK period while the serializer
runs. It puts the next sample, or the underflow silence, on the lines, so no
line changes inside a DSDCLK period. The sample that the load puts on the lines
is the first one to use the new map. A LINE_MAP0 or LINE_MAP1 write while a
map is pending joins that map. While the serializer is stopped there is no
load, and a pending map applies to sample 0 of the next start. A read returns
the last value written, whether or not it has been applied.

The held values, the pending flag and the applied map are reset by RST_N and
by a loss of lock, like OUT_START. A loss of lock can corrupt a write in
flight, because the forced clock switch may cut a PLL pulse short, so the map
returns to the reset order then. A SOFT_RESET OUTPUT keeps all three. The
serializer restarts with the map that was applied, unless a map is still
pending, which then applies from sample 0 of the restart, as at any start.

The map changes only what the lines carry while a sample plays. Underflow
silence goes on every line whatever the map, and every line is low while the
serializer is stopped.

Requests that meet
------------------

===========================================  ==================================================
Resource                                     Outcome
===========================================  ==================================================
ring macro: stream write, fetch, parser      write first, then fetch, then parser; the loser
                                             waits a cycle
coefficient bank: parser row, engine read    the engine inserts a bubble and writes the row
probability table: parser word, engine read  the engine reads; the word is written in the
                                             next cycle without a read
bit buffer: sample write, serializer read    the write first; the serializer reads a word
                                             ahead, so it never waits long enough to underflow
register: SPI write, hardware event          the event wins for IRQ_STATUS bits and for RUN
                                             and CLK_SEL clearing; otherwise the write
counters: SNAPSHOT write, count              the snapshot holds the count before the cycle
line map: LINE_MAP2 write, sample load       a write that completes in the core cycle of a
                                             load applies at the following load; the load
                                             in that cycle uses the map from before the
                                             write
line map: LINE_MAP0 or LINE_MAP1 write,      a write that completes in the core cycle of a
sample load                                  load, with a map pending: the load applies the
                                             value from before the write; the new value is
                                             held until the next LINE_MAP2 write
===========================================  ==================================================

Where requests do not share a resource, their order is free.

Partition ports
---------------

``dst_engine`` is hardened on its own. Every port is registered on both sides
of the boundary. A valid/ready pair moves one transfer in each cycle in which
the sender drives valid. The receiver's ready means that it can take at least
four more transfers, so a sender may go on sending while the ready that it
sees, a cycle or two old, is high.

==================  ====  =====  ===========================================================
Port                Dir   Width  Function
==================  ====  =====  ===========================================================
clk                 in    1      core clock
rst_n               in    1      decode-path reset, synchronized at the chip
tw_valid            in    1      table word valid
tw_ready            out   1      room for four more table words
tw_prob             in    1      1: probability table word, 0: coefficient bank word
tw_bank             in    3      bank of a coefficient word
tw_addr             in    9      bank row (bits 5:0) or probability table address
tw_data             in    64     bank word, or table word in bits 15:0
fp_valid            in    1      next frame's parameters valid and its tables written
fp_ready            out   1      one-cycle pulse: the engine has taken the parameters
fp_channels         in    3      channel count minus one
fp_half             in    1      half of the banks and table holding the frame's tables
fp_table_m1         in    36     table length minus one, channel c in bits 6c+5 to 6c
fp_coef_sum         in    96     coefficient sum S, channel c in bits 16c+15 to 16c
cs_valid            in    1      coded-stream word valid
cs_ready            out   1      room for four more words
cs_data             in    64     coded-stream word, first bit in bit 63
db_valid            out   1      decoded bit valid
db_ready            in    1      room for four more bits
db_bit              out   1      decoded bit
db_channel          out   3      channel of the bit
db_last             out   1      the bit is the last channel of its sample
eng_busy            out   1      decoding a frame
eng_frame_done      out   1      one-cycle pulse after a frame's last bit
eng_error           out   1      one-cycle pulse on a decode error
scan_in             in    4      scan chain inputs
scan_out            out   4      scan chain outputs
scan_en             in    1      scan shift enable
test_mode           in    1      scan test mode
==================  ====  =====  ===========================================================

The parser raises fp_valid once every table word of the frame has been sent.
The engine takes the parameters only while idle and only after it has written
every table word that it has received, and it is busy from then until its
eng_frame_done pulse, which comes one cycle after the last bit's db_valid.
eng_busy falls in the same cycle. The parser lowers fp_valid when it sees
fp_ready. The coded fetch stops a frame's words when it sees that frame's
eng_frame_done, and sends the next frame's words only after that frame's
fp_ready. The engine drops coded words that arrive while it is idle and takes
those that reach its pins from the cycle after its fp_ready pulse, so no word
of one frame reaches the next.
