Design review
=============

The plan was read against the requirements by reviewers with no part in it,
who worked concrete cases through it and recomputed its budgets. Each row below
is a fault that was shown with a failing case. The plan was then fixed as the
row says, and the specification carries the fix. Rows R10 to R14 come from a
second reading of the plan.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - An SPI read at 10 MHz with no gap between address and data. The first
       data bit launches 50 ns after the last address bit, while the request
       needs 89 to 177 ns to reach a core running on REFCLK. Bring-up polls
       LOCK in exactly this state and reads stale data.
     - A read carries one turnaround byte (800 ns at 10 MHz) between address
       and data.
     - bench run ``spi``: reads at 10 MHz with the core on REFCLK, on the PLL
       and across a clock switch
   * - R2
     - high
     - Scan shift at 20 MHz moves bits through the reset synchronizers, the
       PLL reset and divider flops and the clock select, so a shift resets a
       domain, changes the dividers of a running PLL or stops the core clock.
     - TEST_MODE forces every clock select to REFCLK, holds the PLL in reset
       after its register and drives every synchronized reset from RST_N.
       RST_N is low across TEST_MODE edges.
     - scan shift simulation through all four chains, with a check that the
       PLL reset stays asserted; four-state reset simulation
   * - R3
     - high
     - A reset of the core side alone clears the FIFO's read pointer while the
       write pointer survives, so stale bytes and SFRAME flags are replayed. A
       surviving SPI toggle repeats the last write after a core reset.
     - Each crossing is one reset unit: a reset on either side reaches both,
       and each side releases through its own synchronizer. SREADY comes from
       a flop that the reset clears.
     - bench runs ``reset_stream``, ``reset_decode``, ``reset_output`` and
       ``reset_chip``, each in mid-traffic with an access in the first cycle
       after the reset
   * - R4
     - medium
     - A frame whose length is not a multiple of 8 bytes leaves bytes in a word
       packer when the stream pauses, so the last word never arrives and the
       frame never ends. Lost SFRAMEs let bytes in with no frame start, so the
       ring fills and deadlocks.
     - The ring is written a byte at a time with the byte mask. The header
       carries the frame length and the coded stream reads zeros past it.
       Bytes outside a frame are dropped on arrival (see R10).
     - bench runs ``workload`` (its second frame has an odd LENGTH and the
       stream stops after it) and ``lost_sframe``
   * - R5
     - medium
     - A six-channel frame ends with 2 samples in an open bit-buffer word. If
       the next frame has another channel count the word needs two layouts and
       the serializer puts channels on the wrong lines.
     - Every word has six channel slots whatever the count, unused slots hold
       the silence pattern, and each sample is written with the bit mask as it
       completes.
     - bench run ``workload``: a two-channel frame after the six-channel
       frames, bit-exact on every DSD line
   * - R6
     - medium
     - After reset the core runs on REFCLK, SREADY rises, and frames decode and
       play at a quarter of the rate. Selecting the PLL then changes DSDCLK
       fourfold in mid-stream.
     - A RUN bit, settable only with the PLL selected and locked and cleared by
       selecting REFCLK, gates SREADY and the serializer.
     - bench run ``before_run``
   * - R7
     - medium
     - TAPS between 36 and 42 adds a sixth bank for no cycle gained, 43 to 48
       leave coefficient slots empty, and seven banks do not fit a partition
       850 um tall.
     - TAPS is 35 or 49, whichever lands nearer 30,000 cells. 49 re-derives the
       partition and the memory table.
     - first synthesis at TAPS 35 and 49, counts in the run records
   * - R8
     - medium
     - Two VDD, two VSS, one VDDIO and one VSSIO on every side gives the west
       side 17 pads, but a 64-lead QFN has 16 leads a side.
     - West 16 (one VSS moved north), north 13, east 13, south 14.
     - pad list and the floorplan check
   * - R9
     - low
     - The floorplan put 784 um ring strips in a 340 um leg, centred the
       partition over the strips and left the bit buffer's pin edge 3.5 um
       under the lowest strip.
     - Coordinates restated: ring from y 360, clocking in the pocket east of
       the PLL, a corridor from x 805 to 1,050, the partition from x 1,050 and
       the bit buffer from x 850.
     - first floorplan and its picture in the run records
   * - R10
     - high
     - Worst-case frames and a front end that sends whenever SREADY is high.
       Frame N decodes and the parser has taken N+1's start, so no start is
       queued. The ring fills with the rest of N and part of N+1, and the
       plan's rule then discards its oldest bytes, which are N's unread coded
       stream.
     - Stored bytes are never discarded. A full ring or start queue stalls the
       FIFO, so SREADY falls. Bytes outside any frame are dropped on arrival,
       so the ring holds only bytes that a queued, parsed or decoded frame will
       release.
     - bench run ``ring_full`` with 28,224-byte frames; data-path unit bench
   * - R11
     - high
     - Frame N gives 28,224 bytes and the stream port is reset after 10,000.
       N+1 is stored from offset 10,000, but N's end comes from its header, so
       the fetch reads on into N+1 and releases 18,224 of its bytes, which the
       front end then overwrites.
     - A frame's end is final at byte LENGTH, at the next SFRAME or at a
       stream reset, whichever comes first. The fetch reads zeros past it and
       no byte beyond it is released with the frame.
     - bench run ``reset_stream``; data-path unit bench
   * - R12
     - medium
     - A decode reset from the core clock asserts asynchronously on the FIFO's
       REFCLK side and can drop SREADY 43 ns after a REFCLK edge, inside the
       front end's setup window. A stream reset clears the FIFO's core side
       while the ring still reads it.
     - Soft resets are taken in steps: SREADY falls through its REFCLK flop
       and FIFO reads stop, and the resets assert synchronously once both
       sides acknowledge. Only RST_N asserts asynchronously.
     - control unit bench (order of the steps); bench reset runs
   * - R13
     - medium
     - RST_N rises with SCLK idle. The SCLK side releases its reset through a
       two-flop synchronizer on SCLK, so the first two edges of the first
       transfer only release the reset and the first access is misaligned.
     - The SCLK side is released from the core side's synchronized reset and
       needs no SCLK edge. The host keeps CS_N high for 1 us after RST_N
       rises.
     - bench run ``reset_chip``: the first transfer after RST_N, with no dummy
       access
   * - R14
     - medium
     - LOCK falls with the PLL selected and RUN set. Nothing watches LOCK once
       the PLL is selected, so the core runs on a wrong or stopped clock, and
       a stopped clock leaves the host unable to select REFCLK.
     - LOCK is watched on REFCLK. On its loss the select is forced to REFCLK
       without a PLL edge, the core is reset, RUN and CLK_SEL clear and
       LOCK_LOST is set.
     - bench run ``lock_loss``

Implementation findings
-----------------------

Rows I1 to I9 come from reading the flow's results against the
requirements, after the first clean build of both levels, and rows I10 to I15
from reading release 1.0's sign-off runs and the stricter antenna deck. Each
names the test or run that now covers it. The figures are those of the
release 1.1 build (commit ``2d37a59``) in the run records. I2 stays open only
for the two gates listed there.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - Id
     - Severity
     - Finding
     - Fix or answer
     - Covered by
   * - I1
     - medium
     - Six sign-off items of the chip were listed as faults of the command
       without a smallest case, and the routing item without a check of its
       own.
     - Each item was run again with the command's current version and keeps
       its row only with the smallest case that shows the fault. The analog
       nets are supply nets in the database from the floorplan on, and the
       pad's ``pad`` pin is a signal pin of the kit's analog pad, so any
       netlist written from the database joins it to the PLL whatever the RTL
       says. A routed-layer check holds every signal and clock wire of both
       levels to Metal5 and below.
     - ``signoff/pending``; ``make routed-layers`` and
       ``make routed-layers-fault``
   * - I2
     - high
     - A stricter copy of the kit's antenna deck, which counts no diode that
       only a higher metal joins, gave 372 on a delay cell behind the
       partition input cs_data[0] and 246 on the REFCLK synchronizer of the
       PLL's LOCK. Neither had a diode below the Metal3 that collects the
       charge, and the partition's abstract carries no antenna values.
     - The chip puts a diode beside each gate on LOCK, which cleared it. The
       partition's ECO now joins each input pin's own diode back onto the
       pin's net after hold repair (I11). On the release 1.1 GDS the deck
       marks no gate of the partition's inputs over 220: a hold cell at
       202.2 and a gate inside an SRAM at 220.4 stay listed.
     - strict antenna deck on the release 1.1 GDS (chip record, Antennas)
   * - I3
     - low
     - A clock pin slew of 147 ps against 150 behind the delay cells that the
       shift stage puts on one synchronizer's clock pin.
     - The REFCLK and SCLK trees are already balanced at their heads. The
       clock select's own registers sit ahead of the trees on the nets that
       feed them, so their delay stays at the leaf, and a two-drive buffer
       now ends each such chain at the clock pin. The worst clock pin slew
       is 98 ps, against 147 before.
     - chip sign-off, clock slew
   * - I4
     - medium
     - The static drop on AVDD and AVSS was not measured, although the
       requirements hold AVDD to 3%.
     - The own IR-drop script solves AVDD and AVSS from their two pads each
       to the PLL's pins at its 5 mA, and fails on a net without its pads or
       over the limit.
     - ``tests/power/ir_drop.sh``
   * - I5
     - low
     - A mutant survivor's note said that scan patterns cover it, which no
       run showed.
     - The survivor stays and its note says why. Its two flops reach a pin
       only through the scan chains, which are stitched after placement, and a
       copy of the RTL with the mutant passed ``reset_chip``, which raises
       TEST_MODE.
     - testbench guide, Known survivors
   * - I6
     - medium
     - Multicycle paths inside one clock had a written reason but no
       assertion or proof.
     - Each in-clock exception of the chip names the bench assertion or the
       proof that holds its condition, and each assertion was seen to fail
       once. The partition's constraints hold none.
     - testbench guide, Timing exceptions and their assertions
   * - I7
     - low
     - A floorplan record gave the die from before the resize.
     - Each committed record is regenerated from the release build or names
       the commit at which it was written.
     - run records
   * - I8
     - low
     - The chip's worst functional path was not explained.
     - It is the coded-stream fetch's byte select: the ring's fetch position
       register fans out through one-drive buffers and gates that drive 110
       to 370 fF at slews up to 2.2 ns, into the gather and cs_data
       registers. It is neither an SRAM read nor a ring request. Sizing those
       drivers would move it.
     - chip record, Worst paths
   * - I9
     - medium
     - The interface gave MISO a 10 pF board load, which with its pad's own
       pin exceeds the 10 pF that every three-state pad of the kit is
       characterized to.
     - The interface specifies 8 pF on MISO in both modes, and both chip
       constraint files load it so.
     - chip sign-off, electrical
   * - I10
     - medium
     - The chip's equiv and rtl items differed at the partition's four
       scan_in pins, which the scan stage took off SDATA and put behind the
       chip's flops, and at the analog pads' pad pins, which the RTL joined
       to the PLL's AVDD and AVSS, supply pins that a netlist written from
       the layout leaves out.
     - Each chain now runs from its SDATA pad into the partition's scan_in
       on its RTL net, through the partition's 823 flops and out of scan_out
       through the chip's flops to the DSD select, whose input the
       functional comparison holds by TEST_MODE low. The RTL leaves the
       PLL's supply pins and the analog pads' pad pins open, and the
       floorplan joins them to the avdd and avss supply nets, so the layout
       and LVS are as before.
     - chip sign-off, equiv (6 of 6), rtl (6 of 6), crossings and lvs
   * - I11
     - high
     - Under the stricter antenna deck a hold cell on the partition's input
       cs_data[6] reached 407: hold repair and port buffering put a new gate
       between each input pin and its diode. Moving the diodes in the ECO
       cleared it on a copy, but filler placement then did not end.
     - The ECO joins each pin's own diode back after hold repair, drops the
       copies that repair disconnected, and removes the destroyed cells only
       after the last placement, which had re-set the placement status of
       destroyed cells and hung. In the release 1.1 build it moved 288
       diodes back and removed 288 copies.
     - strict antenna deck on the release 1.1 GDS (chip record, Antennas)
   * - I12
     - medium
     - The chip's gate simulation, power and IR items did not run: the
       kit's model of the analog pad assigns pad and padres to each other,
       a loop once the layout's netlist joins the pad pin to a net.
     - The gate-level runs take a model of the analog pad that keeps its
       ports and drives neither (its [sim] models entry), as the pad
       carries the PLL's supply, which holds no logic value.
     - chip sign-off, gatesim (24 of 24), power and ir
   * - I13
     - low
     - The IR-drop estimate added a typed figure for the partition's own
       drop (0.037% at 31.2 mW) where the partition's sign-off gave 0.071%.
     - The estimate reads the drop and power from the partition's sign-off
       report of the same build and fails when the report is missing or its
       ir check did not pass.
     - ``tests/power/ir_drop.sh`` and its fault case
   * - I14
     - medium
     - With the chains reordered, chain 1 ended on the clock select's
       falling-edge register, so its bit reached DSD[1] half a cycle late
       (shift output setup -3.833 ns at slow on a development build).
     - Each chain ends on a rising-edge flop that is not a synchronizer's
       first stage, moved behind the chain's falling-edge flops.
     - chip sign-off, slack in the shift mode
   * - I15
     - low
     - The flat timing check found no partition pin in the flat link for
       the SDC's bounds on the scan links into and out of the partition, and
       timed SDATA into the partition's first scan flops as plain inputs
       (-6.314 ns).
     - The flat sessions take each partition pin of the SDC as the
       partition's own cell pins on its chip net, and a -to of it as
       -through; a pin on no chip net stops the session.
     - ``tests/flat/run.sh`` and its partition_pin fault case

ECO 1 findings
--------------

Rows E1 to E4 come from reading the request for ECO 1, the programmable DSD
line order, against the requirements and release 1.1 before any of its work.
Each was fixed in the request before the RTL and testbench patches were
written.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - E1
     - high
     - The release 1.1 testbench writes 0xff to 0x11 and expects 0, and its
       bursts from OUT_START run into 0x11 and 0x12. With the new registers
       those writes hold silence for lines 0 to 3, which only RST_N or a
       loss of lock clears, and the next LINE_MAP2 write puts it on the
       lines. On the patched RTL the release bench fails only the ``spi``
       run's reads of 0x11 to 0x13, because none of its runs writes 0x13.
     - The testbench patch moves the checks of unlisted addresses to 0x14
       and above, starts the burst into unlisted addresses at 0x13, and
       expects the reset values 0x10, 0x32 and 0x54 in the whole-map read.
     - ECO bench run ``spi``
   * - E2
     - medium
     - The release 1.1 ECO passes unlock placed cells before detailed
       placement and antenna rounds, and run repair_design and
       repair_timing with unbuffering over the whole chip, so they can move,
       resize or remove start cells.
     - ECO 1's stage locks every start cell through legalization, antenna
       repair and hold repair, adds delay cells only in front of failing
       endpoints, and sizes no start cell.
     - ECO sign-off, frozen placement, and goals of 0 cells moved, resized
       and removed
   * - E3
     - medium
     - Three registers applied one at a time play one channel twice and
       drop another for about 4.5 DSDCLK periods of a 10 MHz burst.
     - A write to LINE_MAP2 makes the map pending, and the next sample
       load applies all three registers together.
     - ECO bench run ``ring_full`` (every line changes at the same load,
       and the load-cycle sweep)
   * - E4
     - medium
     - A map kept through a loss of lock keeps a half-written value, or one
       that a PLL pulse cut short by the forced clock switch corrupted.
     - The map, held and applied, resets with OUT_START, by RST_N and by a
       loss of lock. SOFT_RESET OUTPUT keeps it.
     - ECO bench run ``lock_loss`` with a line map

Release 1.2 findings
--------------------

Rows F1 and F2 come from reading release 1.2 against the requirements, at the
pins and in CI. Both are mended in release 1.3, which is laid out again from
RTL that holds ECO 1's line map.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - F1
     - high
     - After a loss of lock, a read of CONTROL whose CS_N falls 268 to
       304 ns after the LOCK pin falls is taken one bit late, as a write of
       0xff to PLL_DIV. The SCLK side left reset on the core's synchronized
       copy of CS_N, two REFCLK cycles old, so the shift register could leave
       reset after a transfer's first SCLK edge. A later bring-up would start
       the PLL at four times the rated clock.
     - The shift register is held after the release until CS_N has been high
       (register ``cs_wait``), so a transfer under way at the release is
       discarded whole. The interface gives the time after the LOCK pin falls
       from which a transfer is taken whole.
     - bench run ``spi``: a read swept across the loss of lock in 3 ns steps,
       each followed by a read of every writable register
   * - F2
     - medium
     - CI's floorplan check passed its utilization item whenever the areas
       could be read, so a placed design far from the 52% target passed CI.
     - The item fails outside 48% to 52% at placement, the band that leads to
       52% within a point after the tree and repairs.
     - ``make chip-check-utilization-fault`` in CI, with half the standard
       cells removed (47.4%)
