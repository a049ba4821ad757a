ECO 1, testbench: line map checks in the release runs

The release 1.1 bench's checks of unlisted addresses wrote and read 0x11 to
0x13, which ECO 1 makes LINE_MAP0 to LINE_MAP2. It wrote 0xff to 0x11 and
expected 0, its burst from OUT_START ran into 0x11 and 0x12, and its burst
read of the whole map expected 0 from 0x11 to 0x13. With the new registers
those writes would leave silence (0x77) held for lines 0 to 3, which only
RST_N or a loss of lock clears, so the next LINE_MAP2 write would put it on
the lines and later strict playback would fail. This patch moves those
checks to 0x14 and above. The burst that runs from OUT_START into unlisted
addresses starts at 0x13 instead, writing LINE_MAP2's reset value 0x54, and
OUT_START gets its own write for the cut-short check that follows. The whole
map burst read, and reset_chip's read after RST_N, expect the LINE_MAP
values at 0x11 to 0x13.

Run on the patched RTL, the release bench fails only in the spi run's read
checks of 0x11 to 0x13. Its playback survives, because no run writes 0x13,
so the map that the 0xff write holds is never applied.

The bench keeps the release's twelve runs and folds the line map checks
into them. The workload run takes +line_map=531402 and the first lock_loss
run +line_map=051423 +samples=1000. The checker passes each expected sample
through the line map in force and can let the lines decide between two
loads. ring_full steps LINE_MAP writes across a DSDCLK period and judges the
load cycle case from the pins alone. reset_output holds a second OUTPUT
reset while a map is pending, and the restart must play that map from
sample 0, as the interface's LINE_MAP section requires. The first lock_loss
run holds an OUTPUT reset with a map pending when LOCK falls, and frame 2
after the new bring-up must start in the reset order although LINE_MAP0 and
LINE_MAP1 are written before the start. The chip testbench document lists
what each run checks and covers.

diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst	2026-12-23 08:22:37.199245964 +0000
+++ b/tb/README.rst	2026-12-23 08:27:52.652597686 +0000
@@ -40,29 +40,37 @@
    * - Plusargs
      - Checks
      - Covers
-   * - ``+test=workload +samples=1000``
-     - Every DSD sample of both workload frames. Prints ``FIGURE
+   * - ``+test=workload +samples=1000 +line_map=531402``
+     - Every DSD sample of both workload frames, on the lines that the map
+       gives. ``+line_map`` gives the channel of each line, line 0 first,
+       so DSD[0] carries channel 5 and DSD[5] channel 2. The map is written
+       before RUN, read back, and plays from sample 0. Prints ``FIGURE
        decode_cycles`` and ``FIGURE decoded_bits`` from two snapshots 45,000
        core cycles apart early in frame 1, and fails above 4.25 cycles a bit.
        The stream stops after frame 2, whose LENGTH (18,523) is odd, until
        FRAME_DONE comes for it and DECODED_BITS reaches 451,584. Then
        mixed_channels' two-channel frame follows and plays bit-exact on all
-       six lines, with the silence pattern on lines 2 to 5.
+       six lines, with the silence pattern on its lines 2 to 5.
      - specification, Rates and sizes, Bit order, Frame ring, Bit buffer and
-       DSD serializer; interface, Counters; design review R4 and R5
+       DSD serializer; interface, Counters and LINE_MAP; design review R4
+       and R5
    * - ``+test=spi +samples=1000``
-     - On REFCLK and on the PLL: a burst read of the whole map, unlisted
-       addresses, writes to ID and STATUS ignored, OUT_START read back as
-       written above 160, burst writes, a data byte cut short, SOFT_RESET and
-       RESETTING. Every CONTROL interlock, PLL_DIV ignored out of PLL reset,
+     - On REFCLK and on the PLL: a burst read of the whole map, with the
+       LINE_MAP registers at their reset values, bits 3 and 7 of each
+       LINE_MAP register reading 0 whatever is written, LINE_MAP0 and
+       LINE_MAP1 reading back as held before a LINE_MAP2 write, unlisted
+       addresses from 0x14 on, writes to ID and STATUS ignored, OUT_START
+       read back as written above 160, burst writes, one of them from
+       LINE_MAP2 into unlisted addresses, a data byte cut short, SOFT_RESET
+       and RESETTING. Every CONTROL interlock, PLL_DIV ignored out of PLL reset,
        reads and writes around the clock switch.
        IRQ_STATUS write-1-to-clear and the IRQ pin, with HEADER_ERROR and
        STRAY_BYTES from a 3-byte frame with CHANNELS_M1 = 7. Clearing CLK_SEL
        clears RUN and stops DSDCLK. No LOCK_LOST when LOCK falls with REFCLK
        selected. The turnaround byte reads 0 and MISO floats while CS_N is
        high. Bytes are offered from reset and wait for RUN.
-     - interface, SPI, Registers, CONTROL and IRQ_STATUS; design review R1
-       and R6
+     - interface, SPI, Registers, CONTROL, IRQ_STATUS and LINE_MAP; design
+       review R1 and R6
    * - ``+test=before_run +samples=1000``
      - Bytes offered from reset through 100 us on REFCLK and 100 us on the
        PLL without RUN: SREADY stays low, DSDCLK and DSD stay low, STATUS,
@@ -83,35 +91,51 @@
      - specification, Resets and test mode and Frame ring; design review R3,
        R11 and R12
    * - ``+test=reset_decode +samples=1000``
-     - A DECODE reset once output has started, while frame 1 is still sent.
-       SREADY is low while the reset is held. The buffered samples of frame 1
-       play on, then silence in phase with UNDERFLOW, then frame 2, offered
-       at the first edge with SREADY high, plays bit-exact from its first
-       sample. The dropped bytes set no flag.
-     - specification, Resets and test mode and DSD serializer; design review
-       R3 and R12
+     - A DECODE reset once output has started, while frame 1 is still sent,
+       with the map 736035 written before RUN. SREADY is low while the
+       reset is held. The buffered samples of frame 1 play on, then
+       underflow silence in phase with UNDERFLOW on every line whatever the
+       map, then frame 2, offered at the first edge with SREADY high, plays
+       bit-exact from its first sample. The underflow lasts 350 periods, so
+       afterwards the pattern from 6 and 7 on lines 0 and 2 runs 6 periods
+       ahead of the sample count. The dropped bytes set no flag.
+     - specification, Resets and test mode and DSD serializer; interface,
+       LINE_MAP; design review R3 and R12
    * - ``+test=reset_output +samples=1000``
-     - An OUTPUT reset after 1,000 samples, once frame 1's bytes are all
-       sent. DSDCLK and DSD stay low and PLAYING is 0 while it is held.
-       Frame 2 is held back until then, and only its first 86 bytes arrive
-       while the reset is held, so the parser writes channel 0's chunk 0
-       bank row (complete at header byte 63, the next row needs byte 108)
-       while the engine waits with a bank read outstanding. After the
-       release the rest of frame 2 follows, and the output restarts at a
-       sample's channel 0, on the samples that the engine decodes next.
+     - A map applied at sample 212, then an OUTPUT reset after 1,000 samples,
+       once frame 1's bytes are all sent. DSDCLK and DSD stay low and
+       PLAYING is 0 while it is held, and the LINE_MAP registers keep their
+       values. Frame 2 is held back until then, and only its first 86 bytes
+       arrive while the reset is held, so the parser writes channel 0's
+       chunk 0 bank row (complete at header byte 63, the next row needs byte
+       108) while the engine waits with a bank read outstanding. The first
+       transfer after the release writes LINE_MAP0. The rest of frame 2
+       follows, and the output restarts at a sample's channel 0, on the
+       samples that the engine decodes next, with the map applied before the
+       reset. A LINE_MAP1 and LINE_MAP2 write then applies a map that
+       carries the held LINE_MAP0. Once 1,000 samples of the restart are
+       compared, a second OUTPUT reset is held. Under it a burst to the
+       three LINE_MAP registers makes 520413 pending, and a LINE_MAP1 write
+       then changes the pending map to 524013, which the registers read
+       back. The output restarts further on, and 524013, which differs from
+       the applied map on every line, plays from sample 0 of that restart
+       (see Line map).
      - specification, Resets and test mode and Prediction engine;
-       interface, Requests that meet; design review R3
+       interface, Requests that meet and LINE_MAP; design review R3
    * - ``+test=reset_chip +samples=1000``
-     - RST_N in mid-traffic, off any clock edge. SREADY, DSDCLK, DSD and IRQ
-       go low. TEST_MODE then rises and falls with RST_N low, and RST_N is
-       released for 5 us in between. In test mode SREADY, IRQ, LOCK, DSDCLK
-       and DSD[5:4] stay low and MISO floats. The first SPI transfer, 1 us
-       after RST_N rises, is a write that takes effect. Every register and
-       both counters read their reset values. After bring-up, the last seven bytes of frame 1 are dropped
-       without a flag and frame 2, which follows them at once, plays
-       bit-exact from its first sample.
-     - specification, Resets and test mode and Frame ring; design review R3
-       and R13
+     - A map applied at sample 212, then RST_N in mid-traffic, off any clock
+       edge. SREADY, DSDCLK, DSD and IRQ go low. TEST_MODE then rises and
+       falls with RST_N low, and RST_N is released for 5 us in between. In
+       test mode SREADY, IRQ, LOCK, DSDCLK and DSD[5:4] stay low and MISO
+       floats. The first SPI transfer, 1 us after RST_N rises, is a burst
+       write to OUT_START, LINE_MAP0 and LINE_MAP1 that takes effect. Every
+       other register and both counters read their reset values. After
+       bring-up, the last seven bytes of frame 1 are dropped without a flag
+       and frame 2, which follows them at once, plays bit-exact from its
+       first sample in the reset order. A LINE_MAP2 write then applies the
+       map with the first transfer's values.
+     - specification, Resets and test mode and Frame ring; interface,
+       LINE_MAP; design review R3 and R13
    * - ``+test=lost_sframe +samples=5000``
      - Five bytes ahead of the first SFRAME, eight 3-byte frames with a
        header error that start at every byte offset of a ring word, three
@@ -135,23 +159,40 @@
    * - ``+test=ring_full +samples=4500``
      - Three 28,224-byte frames at full rate. SREADY falls once 32,768 bytes
        are stored, stays low while frame 1 decodes, and the output stays
-       bit-exact across the stall.
-     - specification, Frame ring; design review R10
+       bit-exact across the stall. Meanwhile LINE_MAP0 and LINE_MAP1 are
+       written and the lines keep the reset order for 200 samples, until a
+       LINE_MAP2 write applies a permutation that moves every line. Then
+       channels 0 and 1 on three lines each, and fields of 6 and 7, for 250
+       samples each. Then 128 writes to the three registers step across a
+       DSDCLK period (see Line map).
+     - specification, Frame ring and DSD serializer; interface, LINE_MAP
+       and Requests that meet; design review R10
    * - ``+test=decode_error +samples=500``
      - A one-channel frame whose first 12 coded bits are all ones.
        DECODE_ERROR is set and raises IRQ, decoding goes on, and lines 1 to 5
        carry the silence pattern.
      - specification, Arithmetic decoder and Bit buffer; interface,
        IRQ_STATUS
-   * - ``+test=lock_loss +pll_unlock_ns=300000``
-     - LOCK falls while frame 1 plays and the PLL output stops. LOCK_LOST is
-       set and raises IRQ, CONTROL returns to 0x04, PLL_DIV and IRQ_ENABLE
-       keep their values, other registers and both counters are reset,
-       SREADY and DSDCLK stop, and SPI works on REFCLK.
-     - specification, Loss of lock; design review R14
+   * - ``+test=lock_loss +pll_unlock_ns=300000 +line_map=051423 +samples=1000``
+     - The map is applied at sample 110. 100 samples later an OUTPUT reset
+       stops the output, and a burst to the three LINE_MAP registers leaves
+       the map 304152 pending under it. Then LOCK falls with the reset held
+       and the PLL output stops. LOCK_LOST is set and raises IRQ, CONTROL
+       returns to 0x04, PLL_DIV and IRQ_ENABLE keep their values, other
+       registers, SOFT_RESET and the LINE_MAP registers among them, and
+       both counters are reset, SREADY stops, and SPI works on REFCLK.
+       After a new bring-up the first transfer writes LINE_MAP0 and
+       LINE_MAP1 and ends before the output starts. Frame 2 plays bit-exact
+       from its first sample in the reset order, which a pending flag kept
+       through the loss would replace with the held values, and a LINE_MAP2
+       write then applies the map.
+     - specification, Loss of lock; interface, SOFT_RESET and LINE_MAP;
+       design review R14
    * - ``+test=lock_loss +pll_unlock_ns=300000 +pll_unlock_fast``
-     - The same with the PLL output running 1.5 times fast after the loss.
-       DSDCLK's period is not checked once LOCK falls.
+     - Without a line map, LOCK falls while frame 1 plays, and the PLL output
+       runs 1.5 times fast after the loss. The register, IRQ and counter
+       checks are those of the run above, and SREADY and DSDCLK stop. DSDCLK's
+       period is not checked once LOCK falls, and there is no new bring-up.
      - specification, Loss of lock; design review R14
 
 Every run starts with RST_N high for 500 ns and then pulses it low twice for
@@ -190,6 +231,50 @@
 otherwise decode, so a parser that failed to skip it would play its samples
 ahead of extreme_table's.
 
+Line map
+--------
+
+The checker passes each expected sample through the line map in force. A
+field of 6 or 7 expects the silence pattern in the phase of the DSDCLK
+periods since the last start, which count underflow periods too. The bench
+tells the checker the sample from which a map applies. A map written while
+the output is stopped applies from sample 0 of the next start, and RST_N and
+a loss of lock give the reset order there.
+
+A write made while the output plays ends its last SCLK edge 40 ns after a
+DSDCLK fall. It then completes well inside that period, and the next load
+applies it to the sample after the one on the lines.
+
+The pins do not show the core cycle in which a write completes, so
+``ring_full`` shows the load cycle case by its effect. Its 128 bursts to
+LINE_MAP0, LINE_MAP1 and LINE_MAP2 alternate the maps 135024 and 602716,
+which differ on every line. The last SCLK edge of each burst lands a
+quarter core cycle later in the DSDCLK period than the one before, so the
+write's completion moves through every core cycle of the period, the load
+cycle among them. The lines
+show whether the first or the second DSDCLK fall after that edge carries the
+new map. Both maps give the same lines for about one sample in 70, and the
+step is then left undecided. The decided steps must take the first fall up
+to one step and the second fall from the next, both outcomes must occur,
+and the switch must lie between 6 core cycles before a fall and 1 after it.
+Every sample is compared, so a map lost, applied to part of the lines, or
+applied at any other fall fails the run. With the chip's RTL the switch
+comes with the last SCLK edge 43 to 46 ns before a fall, the SPI target's
+crossing into the core clock.
+
+The pins cannot show which core cycle took the write. A copy of the RTL in
+which a write in the load cycle applies at that same load moves the switch
+by one core cycle, and still passes, because the crossing's latency is not
+specified at the pins and a real synchronizer may move it by a cycle too.
+
+After an OUTPUT reset the serializer restarts with the map that was
+applied, unless a map is still pending. That map then plays from sample 0 of
+the restart, as at any start. The search after ``reset_output``'s second
+restart compares the pending map from sample 0 on, so a restart that puts
+the applied map on sample 0 matches no expected index and fails the run.
+The run also fails if the two maps give sample 0 the same lines, because
+the rule would then go unseen.
+
 Partial comparisons
 -------------------
 
@@ -279,6 +364,17 @@
 each one, and it does not fill the ring while skipped frames wait behind a
 frame that is still decoding.
 
+A LINE_MAP0 or LINE_MAP1 write in the cycle of a load while a map is pending
+is not shown. While the output plays, a pending map applies within a DSDCLK
+period (354 ns), and no later transfer can end sooner than 1.8 us after the
+LINE_MAP2 byte. While the output is stopped, the first load comes about a
+DSDCLK period after the start, which follows a RUN or OUT_START write or a
+sample from the decoder, so no second transfer can be timed into it.
+
+The bench leaves a map pending at a loss of lock only with an OUTPUT reset
+held. While the output plays, a pending map applies within a DSDCLK period,
+and the PLL model drops LOCK at a fixed time.
+
 Known survivors
 ---------------
 
diff -ruN a/tb/dsd_checker.sv b/tb/dsd_checker.sv
--- a/tb/dsd_checker.sv	2026-12-23 08:22:37.199406099 +0000
+++ b/tb/dsd_checker.sv	2026-12-23 08:23:48.880957929 +0000
@@ -10,6 +10,7 @@
   localparam int LOCK_LENGTH = 64;
   localparam int SEEK_LIMIT = 20000;
   localparam logic [7:0] SILENCE = 8'h69;
+  localparam logic [17:0] MAP_RESET = {3'd5, 3'd4, 3'd3, 3'd2, 3'd1, 3'd0};
 
   typedef enum int {
     MODE_STRICT,
@@ -44,6 +45,23 @@
   logic [5:0] window [0:LOCK_LENGTH-1];
   bit locked;
   int locked_at;
+  int silent_only;
+
+  // Line map in force, three bits a line from line 0, and the changes to come.
+  // A change in the queue takes effect at played sample map_change_at, and a
+  // start map at the next start.
+  logic [17:0] line_map;
+  int map_change_at [$];
+  logic [17:0] map_change [$];
+  logic [17:0] start_map;
+  bit start_map_pending;
+
+  // A map change due at either_at or the sample after it, which the lines
+  // decide. either_outcome gives 0 or 1 for the sample that took it, -1 when
+  // both maps give the same lines at either_at, and -2 when neither does.
+  int either_at;
+  logic [17:0] either_map;
+  int either_outcome;
 
   // Results, on the lines in compare_mask
   logic [5:0] compare_mask;
@@ -88,6 +106,12 @@
     seek_at = -1;
     locked = 1'b0;
     locked_at = 0;
+    silent_only = 0;
+    line_map = MAP_RESET;
+    start_map = MAP_RESET;
+    start_map_pending = 1'b0;
+    either_at = -1;
+    either_outcome = -2;
     compare_mask = 6'h3f;
     compared = 0;
     mismatches = 0;
@@ -122,6 +146,63 @@
     return SILENCE[7 - (s % 8)] ? 6'h3f : 6'h00;
   endfunction
 
+  // Lines for a sample's channels under a map in period p of a start.
+  // A field of 6 or 7 gives the silence pattern in the phase of the period.
+  function automatic logic [5:0] map_lines(input logic [17:0] map, input logic [5:0] channels, input int p);
+    logic [5:0] lines;
+    logic [2:0] field;
+    for (int line = 0; line < 6; line++) begin
+      field = map[3 * line +: 3];
+      lines[line] = (field < 3'd6) ? channels[field] : SILENCE[7 - (p % 8)];
+    end
+    return lines;
+  endfunction
+
+  function automatic logic [5:0] on_lines(input logic [5:0] channels, input int p);
+    return map_lines(line_map, channels, p);
+  endfunction
+
+  // Schedule a line map from played sample first on
+  task automatic map_from(input int first, input logic [17:0] map);
+    map_change_at.push_back(first);
+    map_change.push_back(map);
+  endtask
+
+  // Schedule a line map from played sample first or the one after it
+  task automatic map_either(input int first, input logic [17:0] map);
+    either_at = first;
+    either_map = map;
+    either_outcome = -2;
+  endtask
+
+  // Take the map of map_either at the sample whose lines show it
+  task automatic decide_either(input logic [5:0] value);
+    logic [5:0] old_lines;
+    logic [5:0] new_lines;
+    old_lines = on_lines(expected[played + offset], played);
+    new_lines = map_lines(either_map, expected[played + offset], played);
+    if (new_lines === value && old_lines === value) begin
+      either_outcome = -1;
+      line_map = either_map;
+    end else if (new_lines === value) begin
+      either_outcome = 0;
+      line_map = either_map;
+    end else if (old_lines === value) begin
+      either_outcome = 1;
+      map_from(played + 1, either_map);
+    end else begin
+      either_outcome = -2;
+      line_map = either_map;
+    end
+    either_at = -1;
+  endtask
+
+  // Schedule a line map from sample 0 of the next start
+  task automatic map_at_start(input logic [17:0] map);
+    start_map = map;
+    start_map_pending = 1'b1;
+  endtask
+
   // Read a case's played samples
   task automatic load(input string name);
     expected_count = 0;
@@ -219,23 +300,26 @@
     bit explained;
     explained = 1'b0;
     foreach (candidates[i]) begin
-      if (expected[candidates[i]] === value)
+      if (on_lines(expected[candidates[i]], played) === value)
         survivors.push_back(candidates[i] + 1);
     end
     candidates = survivors;
     if (candidates.size() > 0)
       explained = 1'b1;
     if (old_alive) begin
-      if (expected[old_next] === value) begin
+      if (on_lines(expected[old_next], played) === value) begin
         explained = 1'b1;
         old_next++;
       end else begin
         old_alive = 1'b0;
       end
     end
-    if (value === silence(played))
+    if (value === silence(played)) begin
+      if (!explained)
+        silent_only++;
       explained = 1'b1;
-    if (expected[seek_target] === value) begin
+    end
+    if (on_lines(expected[seek_target], played) === value) begin
       candidates.push_back(seek_target + 1);
       explained = 1'b1;
     end
@@ -276,7 +360,7 @@
       for (int k = find_low; k <= find_high && mode == MODE_FIND; k++) begin
         match = 1'b1;
         for (int n = 0; n < LOCK_LENGTH && match; n++)
-          match = (expected[k + n] === window[n]);
+          match = (on_lines(expected[k + n], n) === window[n]);
         if (match)
           lock_to(k + LOCK_LENGTH);
       end
@@ -292,6 +376,26 @@
   endtask
 
   task automatic take_sample(input logic [5:0] value);
+    // Apply the line map due at this sample
+    if (played == 0 && start_map_pending) begin
+      line_map = start_map;
+      start_map_pending = 1'b0;
+      $display("[%0.3f us] dsd: line map 0x%05x from sample 0 of the start", $realtime / 1000.0, line_map);
+    end
+    while (map_change_at.size() > 0 && map_change_at[0] <= played) begin
+      if (map_change_at[0] < played) begin
+        errors++;
+        $display("[%0.3f us] ERROR dsd: line map change for sample %0d scheduled after it played",
+                 $realtime / 1000.0, map_change_at[0]);
+      end
+      line_map = map_change.pop_front();
+      void'(map_change_at.pop_front());
+      $display("[%0.3f us] dsd: line map 0x%05x from sample %0d", $realtime / 1000.0, line_map, played);
+    end
+
+    if (either_at >= 0 && played == either_at && mode == MODE_STRICT)
+      decide_either(value);
+
     if (mode == MODE_STRICT && seek_at >= 0 && played == seek_at) begin
       old_next = played + offset;
       mode = MODE_SEEK;
@@ -301,7 +405,7 @@
     case (mode)
       MODE_STRICT: begin
         if (played >= check_from && played < check_to)
-          compare_sample(value, expected[played + offset], played + offset);
+          compare_sample(value, on_lines(expected[played + offset], played), played + offset);
         else if (played >= silence_from && played < silence_to)
           compare_sample(value, silence(played), -1);
       end
diff -ruN a/tb/ludlow_tb.sv b/tb/ludlow_tb.sv
--- a/tb/ludlow_tb.sv	2026-12-23 08:22:37.199520223 +0000
+++ b/tb/ludlow_tb.sv	2026-12-23 08:26:18.107132943 +0000
@@ -17,9 +17,15 @@
   localparam logic [6:0] REG_SNAPSHOT = 7'h07;
   localparam logic [6:0] REG_DECODE_CYCLES = 7'h08;
   localparam logic [6:0] REG_OUT_START = 7'h10;
+  localparam logic [6:0] REG_LINE_MAP0 = 7'h11;
+  localparam logic [6:0] REG_LINE_MAP1 = 7'h12;
+  localparam logic [6:0] REG_LINE_MAP2 = 7'h13;
 
   localparam logic [7:0] CHIP_ID = 8'h4c;
 
+  // Line map after reset, channel c on line c
+  localparam logic [17:0] MAP_RESET = {3'd5, 3'd4, 3'd3, 3'd2, 3'd1, 3'd0};
+
   // REFCLK period in scan shift
   localparam real SCAN_PERIOD_NS = 50.0;
 
@@ -372,6 +378,8 @@
     int count;
     int frames_end;
     logic [7:0] irq_status;
+    string map_digits;
+    logic [17:0] map;
 
     source.load("workload");
     frames_end = source.count;
@@ -386,6 +394,15 @@
     dsd_check.check_strict(0, 0, count);
     dsd_check.seek(count, 1'b0, samples, count);
     power_up();
+
+    // A line map given with +line_map applies from sample 0
+    if ($value$plusargs("line_map=%s", map_digits)) begin
+      map = map_of(map_digits);
+      write_map(REG_LINE_MAP0, map);
+      expect_map(map, "LINE_MAP before RUN");
+      dsd_check.map_at_start(map);
+      note($sformatf("line map %s", map_text(map)));
+    end
     bring_up(8'h04, 8'h01);
 
     // Measure while the engine decodes the first frame
@@ -443,6 +460,9 @@
         3: want = pll_div;
         4: want = (control == 8'h02) ? (ST_LOCK | ST_PLL_ACTIVE) : 8'h00;
         16: want = 8'h10;
+        17: want = 8'h10;
+        18: want = 8'h32;
+        19: want = 8'h54;
         default: want = 8'h00;
       endcase
       if (spi.read_data[a] !== want)
@@ -451,10 +471,10 @@
     end
 
     // Unlisted addresses read 0 and ignore writes, ID ignores writes
-    spi.write(7'h11, 8'hff);
+    spi.write(7'h14, 8'hff);
     spi.write(7'h7f, 8'ha5);
     spi.write(REG_ID, 8'h00);
-    expect_reg(7'h11, 8'h00, 8'hff, "unlisted address 0x11");
+    expect_reg(7'h14, 8'h00, 8'hff, "unlisted address 0x14");
     expect_reg(7'h20, 8'h00, 8'hff, "unlisted address 0x20");
     expect_reg(7'h7f, 8'h00, 8'hff, "unlisted address 0x7f");
     expect_reg(REG_ID, CHIP_ID, 8'hff, "ID after a write");
@@ -482,14 +502,39 @@
     if ((spi.read_data[2] & 8'hfc) !== 8'h00)
       fail($sformatf("burst write on %s: STATUS reads 0x%02x after a write", clock, spi.read_data[2]));
 
-    // Burst write running into unlisted addresses
-    spi.write_data[0] = 8'h5a;
+    // Bits 3 and 7 of each LINE_MAP register read 0 and ignore writes
+    for (int n = 0; n < 3; n++) begin
+      logic [6:0] address;
+      address = REG_LINE_MAP0 + 7'(n);
+      spi.write(address, 8'hff);
+      expect_reg(address, 8'h77, 8'hff, "LINE_MAP after 0xff");
+      spi.write(address, 8'h88);
+      expect_reg(address, 8'h00, 8'hff, "LINE_MAP after 0x88");
+      spi.write(address, 8'h5a);
+      expect_reg(address, 8'h52, 8'hff, "LINE_MAP after 0x5a");
+      spi.write(address, 8'ha5);
+      expect_reg(address, 8'h25, 8'hff, "LINE_MAP after 0xa5");
+    end
+
+    // LINE_MAP0 and LINE_MAP1 read back as held, then take their reset values
+    spi.write_data[0] = 8'h43;
+    spi.write_data[1] = 8'h06;
+    spi.write_burst(REG_LINE_MAP0, 2);
+    expect_map({3'd2, 3'd5, 3'd0, 3'd6, 3'd4, 3'd3}, "LINE_MAP0 and LINE_MAP1 held");
+    spi.write_data[0] = 8'h10;
+    spi.write_data[1] = 8'h32;
+    spi.write_burst(REG_LINE_MAP0, 2);
+
+    // Burst write running from LINE_MAP2 into unlisted addresses. LINE_MAP2
+    // gets its reset value, so that the map it makes pending is the reset order.
+    spi.write(REG_OUT_START, 8'h5a);
+    spi.write_data[0] = 8'h54;
     spi.write_data[1] = 8'hff;
     spi.write_data[2] = 8'hff;
-    spi.write_burst(REG_OUT_START, 3);
-    spi.read_burst(REG_OUT_START, 3);
-    if (spi.read_data[0] !== 8'h5a || spi.read_data[1] !== 8'h00 || spi.read_data[2] !== 8'h00)
-      fail($sformatf("burst at 0x10 on %s reads 0x%02x 0x%02x 0x%02x, expected 0x5a 0x00 0x00", clock,
+    spi.write_burst(REG_LINE_MAP2, 3);
+    spi.read_burst(REG_LINE_MAP2, 3);
+    if (spi.read_data[0] !== 8'h54 || spi.read_data[1] !== 8'h00 || spi.read_data[2] !== 8'h00)
+      fail($sformatf("burst at 0x13 on %s reads 0x%02x 0x%02x 0x%02x, expected 0x54 0x00 0x00", clock,
                      spi.read_data[0], spi.read_data[1], spi.read_data[2]));
 
     // A data byte cut short is discarded
@@ -711,11 +756,18 @@
   task automatic run_reset_decode();
     int frame2;
     logic [7:0] irq_status;
+    logic [17:0] map;
 
     load_case("workload");
     frame2 = source.frame_start[1];
     dsd_check.check_strict(0, 0, dsd_check.expected_count);
     power_up();
+
+    // Reorder, repeat and silence lines from sample 0
+    map = map_of("736035");
+    write_map(REG_LINE_MAP0, map);
+    dsd_check.map_at_start(map);
+    note($sformatf("line map %s", map_text(map)));
     bring_up(8'h04, 8'h01);
 
     // Reset once output has started, while frame 1's bytes still arrive.
@@ -727,12 +779,17 @@
     soft_reset(SR_DECODE, 3000.0, 1'b1, frame2);
     while (!(dsd_check.locked && dsd_check.played >= dsd_check.check_to))
       #1000.0;
+    note($sformatf("frame 1 played %0d samples, frame 2 from period %0d, %0d periods of silence alone",
+                   dsd_check.old_next, dsd_check.locked_at, dsd_check.silent_only));
+    if (dsd_check.silent_only == 0)
+      fail("no underflow silence on every line between the frames");
     spi.read(REG_IRQ_STATUS, irq_status);
     if ((irq_status & (IRQ_STRAY_BYTES | IRQ_HEADER_ERROR | IRQ_DECODE_ERROR)) !== 8'h00)
       fail($sformatf("IRQ_STATUS 0x%02x after the DECODE reset: bytes dropped after a reset set nothing",
                      irq_status));
     if ((irq_status & IRQ_UNDERFLOW) === 8'h00)
       fail("no UNDERFLOW while frame 2 restarted");
+    expect_map(map, "LINE_MAP after the underflow");
   endtask
 
   // Frame 2 is held back until the reset is held, and then only its first
@@ -744,7 +801,17 @@
   task automatic run_reset_output();
     int frame2;
     int next;
-
+    int starts;
+    logic [17:0] first_map;
+    logic [17:0] second_map;
+    logic [17:0] written_map;
+    logic [17:0] pending_map;
+    int restart_index;
+
+    first_map = map_of("315024");
+    second_map = map_of("442170");
+    written_map = map_of("520413");
+    pending_map = map_of("524013");
     load_case("workload");
     frame2 = source.frame_start[1];
     source.limit = frame2;
@@ -752,6 +819,9 @@
     power_up();
     bring_up(8'h04, 8'h01);
 
+    // Apply a map in mid-traffic, which the OUTPUT reset must keep
+    wait_played(200);
+    write_map_playing(REG_LINE_MAP0, first_map);
     wait_played(1000);
     wait_moved(frame2);
     dsd_check.allow_stop = 1'b1;
@@ -772,14 +842,66 @@
     if (dsd_check.running)
       fail("DSDCLK running while the OUTPUT reset is held");
     expect_reg(REG_STATUS, 8'h00, ST_PLAYING, "STATUS.PLAYING while the OUTPUT reset is held");
+    expect_map(first_map, "LINE_MAP with the OUTPUT reset held");
+    starts = dsd_check.starts;
     dsd_check.allow_start = 1'b1;
     dsd_check.allow_stop = 1'b0;
     spi.write(REG_SOFT_RESET, 8'h00);
+
+    // The first transfer after the release writes LINE_MAP0, which is only held
+    spi.write(REG_LINE_MAP0, map_byte(second_map, 0));
+    if (dsd_check.starts != starts)
+      fail("output restarted before the LINE_MAP0 write after the release");
     poll_reg(REG_STATUS, ST_RESETTING, 8'h00, 20000.0, "STATUS.RESETTING after the release write");
-    note("reset released");
+    note("reset released, LINE_MAP0 written");
     source.limit = source.count;
+    while (!(dsd_check.locked && dsd_check.played >= dsd_check.locked_at + 164))
+      #1000.0;
+    note($sformatf("restart plays line map %s", map_text(first_map)));
+
+    // LINE_MAP1 and LINE_MAP2 complete a map with the held LINE_MAP0
+    write_map_playing(REG_LINE_MAP1, second_map);
+    if (dsd_check.played + 200 > dsd_check.check_to)
+      fail("too few compared samples left after the map write");
     while (!(dsd_check.locked && dsd_check.played >= dsd_check.check_to))
       #1000.0;
+
+    // Second OUTPUT reset with a map pending
+    dsd_check.allow_stop = 1'b1;
+    dsd_check.allow_start = 1'b0;
+    note($sformatf("second OUTPUT reset at sample %0d", dsd_check.played));
+    spi.write(REG_SOFT_RESET, SR_OUTPUT);
+    poll_reg(REG_STATUS, ST_RESETTING, 8'h00, 20000.0, "STATUS.RESETTING after the second reset write");
+    next = dsd_check.played + dsd_check.offset;
+    dsd_check.find(next, min_int(next + 16384, dsd_check.expected_count - 64), samples);
+
+    // A LINE_MAP1 write after the LINE_MAP2 write changes the pending map,
+    // because the load applies the values held at that load
+    write_map(REG_LINE_MAP0, written_map);
+    spi.write(REG_LINE_MAP1, map_byte(pending_map, 1));
+    note($sformatf("line map %s pending, written as %s", map_text(pending_map), map_text(written_map)));
+    wait_ns(5000.0);
+    if (dsd_check.running)
+      fail("DSDCLK running while the second OUTPUT reset is held");
+    expect_reg(REG_STATUS, 8'h00, ST_PLAYING, "STATUS.PLAYING while the second OUTPUT reset is held");
+    expect_map(pending_map, "LINE_MAP with a map pending under the OUTPUT reset");
+
+    dsd_check.map_at_start(pending_map);
+    dsd_check.allow_start = 1'b1;
+    dsd_check.allow_stop = 1'b0;
+    spi.write(REG_SOFT_RESET, 8'h00);
+    poll_reg(REG_STATUS, ST_RESETTING, 8'h00, 20000.0, "STATUS.RESETTING after the second release write");
+    note("second reset released");
+    while (!(dsd_check.locked && dsd_check.played >= dsd_check.check_to))
+      #1000.0;
+
+    // Sample 0 shows the rule only where the two maps give different lines
+    restart_index = dsd_check.locked_at + dsd_check.offset;
+    if (dsd_check.map_lines(pending_map, dsd_check.expected[restart_index], 0)
+        === dsd_check.map_lines(second_map, dsd_check.expected[restart_index], 0))
+      fail("sample 0 of the second restart gives the same lines under both maps");
+    else
+      note($sformatf("sample 0 of the second restart plays line map %s", map_text(pending_map)));
   endtask
 
   // Pins that stay low in test mode while the registers hold their reset
@@ -824,7 +946,11 @@
     int frame2;
     int starts;
     logic [7:0] value;
+    logic [17:0] first_map;
+    logic [17:0] second_map;
 
+    first_map = map_of("053412");
+    second_map = map_of("521730");
     load_case("workload");
     frame2 = source.frame_start[1];
     dsd_check.check_strict(0, 0, dsd_check.expected_count);
@@ -832,6 +958,10 @@
     spi.write(REG_IRQ_ENABLE, 8'h3f);
     bring_up(8'h48, 8'h01);
 
+    // Apply a map, which RST_N must return to the reset order
+    wait_played(200);
+    write_map_playing(REG_LINE_MAP0, first_map);
+
     // Assert RST_N off any clock edge
     wait_played(1000);
     starts = dsd_check.starts;
@@ -849,20 +979,28 @@
     // Offer frame 1's last seven bytes first, which the ring drops
     source.jump(frame2 - 7);
     dsd_check.check_strict(frame_sample(1), 0, samples);
+    dsd_check.map_at_start(MAP_RESET);
     wait_ns(1000.0);
 
-    // First transfer 1 us after release
+    // First transfer 1 us after release, to OUT_START and the held LINE_MAP0
+    // and LINE_MAP1
     rst_n = 1'b1;
     note("RST_N released");
     wait_ns(1000.0);
-    spi.write(REG_OUT_START, 8'h01);
-    spi.read_burst(REG_ID, 17);
-    for (int a = 0; a < 17; a++) begin
+    spi.write_data[0] = 8'h01;
+    spi.write_data[1] = map_byte(second_map, 0);
+    spi.write_data[2] = map_byte(second_map, 1);
+    spi.write_burst(REG_OUT_START, 3);
+    spi.read_burst(REG_ID, 20);
+    for (int a = 0; a < 20; a++) begin
       case (a)
         0: value = CHIP_ID;
         1: value = 8'h04;
         3: value = 8'h04;
         16: value = 8'h01;
+        17: value = map_byte(second_map, 0);
+        18: value = map_byte(second_map, 1);
+        19: value = 8'h54;
         default: value = 8'h00;
       endcase
       if (spi.read_data[a] !== value)
@@ -877,12 +1015,17 @@
         fail($sformatf("counter byte %0d reads 0x%02x after RST_N", n, spi.read_data[n]));
     end
 
-    // Frame 2 from the first byte SREADY allows
+    // Frame 2 from the first byte SREADY allows, in the reset order
     dsd_check.allow_stop = 1'b0;
     watch_first_byte(source.moved);
     bring_up(8'h04, 8'h01);
     while (dsd_check.starts == starts)
       #1000.0;
+    wait_played(200);
+    note("frame 2 plays in the reset order");
+
+    // LINE_MAP2 applies the map with the first transfer's values
+    write_map_playing(REG_LINE_MAP2, second_map);
     wait_played(samples);
     expect_reg(REG_IRQ_STATUS, 8'h00, IRQ_STRAY_BYTES | IRQ_HEADER_ERROR | IRQ_DECODE_ERROR,
                "IRQ_STATUS after bytes dropped after RST_N");
@@ -1091,6 +1234,10 @@
     power_up();
     bring_up(8'h04, 8'h01);
 
+    // Line maps while frame 1 plays and the ring fills
+    play_line_maps();
+    sweep_map_load();
+
     wait_stall(4000000.0, stalled);
     check_ring_full(stalled);
     expect_reg(REG_STATUS, ST_BUSY, ST_BUSY, "STATUS.BUSY with the ring full");
@@ -1106,7 +1253,15 @@
   // lock_loss: LOCK falls with the PLL selected
 
   task automatic run_lock_loss();
+    string map_digits;
+    logic [17:0] map;
+    logic [17:0] pending_map;
+    bit with_map;
+    int frame2;
+    int starts;
+
     load_case("workload");
+    frame2 = source.frame_start[1];
     dsd_check.check_strict(0, 0, dsd_check.expected_count);
     power_up();
     spi.write(REG_IRQ_ENABLE, 8'h21);
@@ -1116,9 +1271,32 @@
     if (unlock_ns < $realtime)
       fail("+pll_unlock_ns falls before bring-up has finished");
 
+    // A line map given with +line_map is applied before the loss
+    with_map = $value$plusargs("line_map=%s", map_digits);
+    if (with_map) begin
+      map = map_of(map_digits);
+      pending_map = map_of("304152");
+      wait_played(100);
+      write_map_playing(REG_LINE_MAP0, map);
+      wait_played(dsd_check.played + 100);
+
+      // OUTPUT reset held through the loss, with a map pending
+      dsd_check.allow_stop = 1'b1;
+      dsd_check.allow_start = 1'b0;
+      note($sformatf("OUTPUT reset at sample %0d", dsd_check.played));
+      spi.write(REG_SOFT_RESET, SR_OUTPUT);
+      poll_reg(REG_STATUS, ST_RESETTING, 8'h00, 20000.0, "STATUS.RESETTING after the reset write");
+      write_map(REG_LINE_MAP0, pending_map);
+      expect_map(pending_map, "LINE_MAP pending before the loss of lock");
+      note($sformatf("line map %s pending", map_text(pending_map)));
+      if (unlock_ns - 1000.0 < $realtime)
+        fail("+pll_unlock_ns falls before the line map is pending");
+    end
+
     if (unlock_ns - 1000.0 > $realtime)
       wait_ns(unlock_ns - 1000.0 - $realtime);
     note($sformatf("%0d samples played before the loss of lock", dsd_check.played));
+    starts = dsd_check.starts;
 
     // A PLL that runs fast as it unlocks shortens DSDCLK until the switch
     dsd_check.allow_stop = 1'b1;
@@ -1157,6 +1335,238 @@
     expect_reg(REG_IRQ_STATUS, 8'h00, 8'hff, "IRQ_STATUS after clearing LOCK_LOST");
     check_irq_pin(1'b0, "IRQ after clearing LOCK_LOST");
     wait_ns(5000.0);
+    if (!with_map)
+      return;
+
+    // The loss returned the map to the reset order
+    expect_map(MAP_RESET, "LINE_MAP after the loss of lock");
+
+    // Bring-up again, frame 2 from its first byte in the reset order
+    source.jump(frame2);
+    dsd_check.check_strict(frame_sample(1), 0, samples);
+    dsd_check.map_at_start(MAP_RESET);
+    dsd_check.allow_stop = 1'b0;
+    dsd_check.check_period = 1'b1;
+    bring_up(8'h48, 8'h01);
+
+    // The first transfer after the bring-up holds LINE_MAP0 and LINE_MAP1.
+    // A pending flag kept through the loss would put them on the lines at
+    // sample 0, so the write must end before the start.
+    spi.write_data[0] = map_byte(map, 0);
+    spi.write_data[1] = map_byte(map, 1);
+    spi.write_burst(REG_LINE_MAP0, 2);
+    if (dsd_check.starts != starts)
+      fail("output started before the LINE_MAP0 and LINE_MAP1 write after the bring-up");
+    while (dsd_check.starts == starts)
+      #1000.0;
+    wait_played(200);
+    note("frame 2 plays in the reset order");
+
+    // A LINE_MAP2 write applies the whole map
+    write_map_playing(REG_LINE_MAP2, map);
+    wait_played(samples);
+  endtask
+
+  //--------------------------------------------------------------------------
+  // Line map
+
+  // Map from six digits, the channel of line 0 first, 6 or 7 for silence
+  function automatic logic [17:0] map_of(input string digits);
+    logic [17:0] map;
+    map = MAP_RESET;
+    for (int line = 0; line < 6 && line < digits.len(); line++)
+      map[3 * line +: 3] = 3'(digits.getc(line) - 8'h30);
+    return map;
+  endfunction
+
+  function automatic string map_text(input logic [17:0] map);
+    string text;
+    text = "";
+    for (int line = 0; line < 6; line++)
+      text = {text, $sformatf("%0d", map[3 * line +: 3])};
+    return text;
+  endfunction
+
+  // Value of LINE_MAP0, 1 or 2 for a map
+  function automatic logic [7:0] map_byte(input logic [17:0] map, input int n);
+    return {1'b0, map[6 * n + 3 +: 3], 1'b0, map[6 * n +: 3]};
+  endfunction
+
+  // Write the map's bytes from one LINE_MAP register through LINE_MAP2
+  task automatic write_map(input logic [6:0] first, input logic [17:0] map);
+    int count;
+    count = int'(REG_LINE_MAP2) - int'(first) + 1;
+    for (int n = 0; n < count; n++)
+      spi.write_data[n] = map_byte(map, int'(first) - int'(REG_LINE_MAP0) + n);
+    spi.write_burst(first, count);
+  endtask
+
+  task automatic expect_map(input logic [17:0] map, input string what);
+    spi.read_burst(REG_LINE_MAP0, 3);
+    for (int n = 0; n < 3; n++) begin
+      if (spi.read_data[n] !== map_byte(map, n))
+        fail($sformatf("%s: LINE_MAP%0d reads 0x%02x, expected 0x%02x", what, n, spi.read_data[n],
+                       map_byte(map, n)));
+    end
+  endtask
+
+  function automatic real dsd_period_ns();
+    return 8.0 * period_ns;
+  endfunction
+
+  // Start a burst write so that its last SCLK edge comes offset_ns after a
+  // DSDCLK fall. That edge is 50 ns before the end of the last byte.
+  task automatic burst_after_fall(input logic [6:0] address, input int count, input real offset_ns);
+    real lead;
+    lead = offset_ns - (800.0 * (count + 1) - 50.0);
+    while (lead < 0.0)
+      lead += dsd_period_ns();
+    @(negedge DSDCLK);
+    wait_ns(lead);
+    spi.write_burst(address, count);
+  endtask
+
+  // Write the map from one LINE_MAP register through LINE_MAP2 while the
+  // output plays. The last SCLK edge comes 40 ns after a DSDCLK fall, so the
+  // write completes well inside that period, and the next load applies the
+  // map to the sample after the one on the lines.
+  task automatic write_map_playing(input logic [6:0] first, input logic [17:0] map);
+    int count;
+    count = int'(REG_LINE_MAP2) - int'(first) + 1;
+    for (int n = 0; n < count; n++)
+      spi.write_data[n] = map_byte(map, int'(first) - int'(REG_LINE_MAP0) + n);
+    fork
+      burst_after_fall(first, count, 40.0);
+      begin
+        repeat (count + 1) @(spi.last_bit);
+        if (DSDCLK !== 1'b0 || !dsd_check.running)
+          fail("line map write did not end in the low phase of a running DSDCLK");
+        dsd_check.map_from(dsd_check.played + 1, map);
+        note($sformatf("line map %s written, due from sample %0d", map_text(map), dsd_check.played + 1));
+      end
+    join
+  endtask
+
+  // ring_full's line maps while frame 1 plays. LINE_MAP0 and LINE_MAP1 are
+  // held until LINE_MAP2 is written, then a permutation that moves every
+  // line, channels 0 and 1 on three lines each, and fields of 6 and 7.
+  task automatic play_line_maps();
+    logic [17:0] permuted;
+    logic [17:0] duplicate;
+    logic [17:0] silent;
+
+    permuted = map_of("240513");
+    duplicate = map_of("010101");
+    silent = map_of("726407");
+    wait_played(64);
+
+    // Hold LINE_MAP0 and LINE_MAP1
+    spi.write(REG_LINE_MAP0, map_byte(permuted, 0));
+    spi.write(REG_LINE_MAP1, map_byte(permuted, 1));
+    expect_map({MAP_RESET[17:12], permuted[11:0]}, "LINE_MAP0 and LINE_MAP1 held");
+    wait_played(dsd_check.played + 200);
+    note("lines keep the reset order with LINE_MAP0 and LINE_MAP1 held");
+
+    // Apply three maps in turn
+    write_map_playing(REG_LINE_MAP2, permuted);
+    wait_played(dsd_check.played + 250);
+    write_map_playing(REG_LINE_MAP0, duplicate);
+    wait_played(dsd_check.played + 250);
+    write_map_playing(REG_LINE_MAP0, silent);
+    wait_played(dsd_check.played + 250);
+    expect_map(silent, "LINE_MAP while playing");
+  endtask
+
+  // Step the last SCLK edge of a burst to LINE_MAP0..LINE_MAP2 across a
+  // DSDCLK period, a quarter core cycle at a time, with two maps in turn that
+  // differ on every line. The lines show which DSDCLK fall after that edge
+  // first carries the new map. The core cycle in which the write completes
+  // lies a few core cycles after the edge, so the outcome must move from the
+  // first fall to the second once, just before a fall.
+  task automatic sweep_map_load();
+    localparam int STEPS = 128;
+    localparam real WINDOW_CYCLES = 6.0;
+    logic [17:0] maps [0:1];
+    logic [17:0] map;
+    real offsets [STEPS];
+    int outcomes [STEPS];
+    int counts [0:1];
+    int first;
+    int previous;
+    int switches;
+    int undecided;
+    real core_ns;
+    real lead_low;
+    real lead_high;
+
+    maps[0] = map_of("135024");
+    maps[1] = map_of("602716");
+    core_ns = dsd_period_ns() / 32.0;
+    counts = '{0, 0};
+    note($sformatf("%0d line map writes across a DSDCLK period", STEPS));
+    for (int step = 0; step < STEPS; step++) begin
+      map = maps[step % 2];
+      for (int n = 0; n < 3; n++)
+        spi.write_data[n] = map_byte(map, n);
+      fork
+        burst_after_fall(REG_LINE_MAP0, 3, (real'(step) + 0.5) * dsd_period_ns() / real'(STEPS));
+        begin
+          repeat (4) @(spi.last_bit);
+          offsets[step] = $realtime - dsd_check.last_fall;
+          first = dsd_check.played + ((DSDCLK === 1'b0) ? 1 : 0);
+          dsd_check.map_either(first, map);
+        end
+      join
+      wait_played(first + 2);
+      outcomes[step] = dsd_check.either_outcome;
+      if (outcomes[step] == -2)
+        fail($sformatf("step %0d: neither map on the lines at sample %0d", step, first));
+      if (step % 16 == 15)
+        note($sformatf("step %0d: last SCLK edge %0.2f ns after a DSDCLK fall, outcome %0d", step,
+                       offsets[step], outcomes[step]));
+    end
+
+    // Find the one switch from the first fall to the second
+    previous = -1;
+    switches = 0;
+    undecided = 0;
+    lead_low = 0.0;
+    lead_high = 0.0;
+    for (int step = 0; step < STEPS; step++) begin
+      if (outcomes[step] == -1)
+        undecided++;
+      if (outcomes[step] < 0)
+        continue;
+      counts[outcomes[step]]++;
+      if (previous == 1 && outcomes[step] == 0)
+        fail($sformatf("step %0d: a later write applied at an earlier fall (%0.2f ns after the fall)", step,
+                       offsets[step]));
+      if (previous == 0 && outcomes[step] == 1) begin
+        switches++;
+        lead_high = dsd_period_ns() - offsets[step];
+        for (int back = step - 1; back >= 0; back--) begin
+          if (outcomes[back] == 0) begin
+            lead_high = dsd_period_ns() - offsets[back];
+            break;
+          end
+        end
+        lead_low = dsd_period_ns() - offsets[step];
+        note($sformatf("map moves to the second fall with the last SCLK edge %0.2f to %0.2f ns before a fall",
+                       lead_low, lead_high));
+      end
+      previous = outcomes[step];
+    end
+    note($sformatf("%0d maps at the first fall after the last SCLK edge, %0d at the second, %0d undecided",
+                   counts[0], counts[1], undecided));
+    if (counts[0] == 0 || counts[1] == 0)
+      fail("the line map writes did not give both outcomes");
+    if (switches != 1)
+      fail($sformatf("the outcome switched %0d times across the period", switches));
+    else if (lead_low < -core_ns || lead_high > WINDOW_CYCLES * core_ns)
+      fail($sformatf("switch %0.2f to %0.2f ns before the fall, outside %0.0f core cycles before it to one after",
+                     lead_low, lead_high, WINDOW_CYCLES));
+    if (dsd_check.played > samples - 16)
+      fail($sformatf("the sweep ran to sample %0d, past the compared samples", dsd_check.played));
   endtask
 
   //--------------------------------------------------------------------------
@@ -1223,6 +1633,8 @@
     endcase
     if (test == "lock_loss")
       watchdog_ns = unlock_ns + 1.0e6;
+    if (test == "lock_loss" && $test$plusargs("line_map="))
+      watchdog_ns = unlock_ns + 2.0e6;
 
     $display("test %s, REFCLK %0.3f ns, %0d samples, watchdog %0.1f ms", test, period_ns, samples,
              watchdog_ns / 1.0e6);
