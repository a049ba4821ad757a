ECO 1, testbench: line map runs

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
map burst read, and reset_chip's read after RST_N, expect the reset values
0x10, 0x32 and 0x54 at 0x11 to 0x13.

The checker passes each expected sample through the line map in force, with
6 and 7 giving the silence pattern in the phase of the DSDCLK periods since
the start. New runs line_map, line_map_load, line_map_underflow,
line_map_reset and line_map_lock, and +line_map on the workload run, cover
the interface's LINE_MAP section and its LINE_MAP2 row in Requests that
meet.
line_map_load watches the register file's access strobe to find the write
that completes in a load cycle. The chip testbench document lists the runs
and what each covers.

diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst	2026-12-23 02:38:47.128122770 +0000
+++ b/tb/README.rst	2026-12-23 02:38:47.130038683 +0000
@@ -5,7 +5,8 @@
 host and a DAC would. It brings the chip up over SPI at 10 MHz, sends coded
 frames from ``tests/cases`` through the stream port whenever SREADY is high,
 and compares the DSD lines with the case's ``.dsd.hex`` file on every rising
-edge of DSDCLK. It never looks inside the design.
+edge of DSDCLK. Only ``line_map_load`` looks inside the design (see Line
+map).
 
 The bench is made of ``tb/spi_host.sv``, ``tb/stream_source.sv``,
 ``tb/dsd_checker.sv`` and ``tb/ludlow_tb.sv``, in that order. You build it
@@ -50,10 +51,18 @@
        six lines, with the silence pattern on lines 2 to 5.
      - specification, Rates and sizes, Bit order, Frame ring, Bit buffer and
        DSD serializer; interface, Counters; design review R4 and R5
+   * - ``+test=workload +samples=1000 +line_map=531402``
+     - The same on the lines that the map gives, written before RUN and
+       read back. ``+line_map`` gives the channel of each line, line 0
+       first, so here DSD[0] carries channel 5 and DSD[5] channel 2. The
+       rate must stay at 4.25 cycles a bit or better.
+     - as workload, and interface, LINE_MAP
    * - ``+test=spi +samples=1000``
-     - On REFCLK and on the PLL: a burst read of the whole map, unlisted
-       addresses, writes to ID and STATUS ignored, OUT_START read back as
-       written above 160, burst writes, a data byte cut short, SOFT_RESET and
+     - On REFCLK and on the PLL: a burst read of the whole map, with the
+       LINE_MAP registers at their reset values, unlisted addresses from
+       0x14 on, writes to ID and STATUS ignored, OUT_START read back as
+       written above 160, burst writes, one of them from LINE_MAP2 into
+       unlisted addresses, a data byte cut short, SOFT_RESET and
        RESETTING. Every CONTROL interlock, PLL_DIV ignored out of PLL reset,
        reads and writes around the clock switch.
        IRQ_STATUS write-1-to-clear and the IRQ pin, with HEADER_ERROR and
@@ -153,6 +162,50 @@
      - The same with the PLL output running 1.5 times fast after the loss.
        DSDCLK's period is not checked once LOCK falls.
      - specification, Loss of lock; design review R14
+   * - ``+test=line_map +samples=1000``
+     - On REFCLK, the LINE_MAP reset values, and bits 3 and 7 read 0
+       whatever is written. A map written before RUN plays from sample 0.
+       While workload's frame 1 plays, LINE_MAP0 and LINE_MAP1 read back
+       as written, and the lines keep their order for 300 samples until a
+       LINE_MAP2 write applies all three at the next load. Then a
+       permutation, channels 0 and 1 on three lines each, and fields of 6
+       and 7, for 300 samples each. RUN then stops the output after 1,478
+       samples, 6 past a multiple of 8, and starts it again. The restart's
+       first 64 samples must carry the pattern from 6 and 7 in the phase of
+       the new period count.
+     - interface, Registers and LINE_MAP; specification, DSD serializer
+   * - ``+test=line_map_load +samples=500``
+     - 128 burst writes to LINE_MAP0 to LINE_MAP2 alternate two maps that
+       differ on every line, and the last SCLK edge moves a quarter core
+       cycle at each step across a DSDCLK period. Each map must reach all
+       six lines at the first load after the core cycle in which its write
+       completes, so that 4 writes that complete in a load cycle apply one
+       period later.
+     - interface, LINE_MAP and Requests that meet
+   * - ``+test=line_map_underflow +samples=1000``
+     - reset_decode's DECODE reset, with the map 736035 written before
+       RUN. The underflow between the frames puts the silence pattern on
+       every line. It lasts 350 periods, so after it the pattern from 6 and
+       7 on lines 0 and 2 runs 6 periods ahead of the sample count.
+     - interface, LINE_MAP; specification, DSD serializer
+   * - ``+test=line_map_reset +samples=1000``
+     - A map applied in mid-traffic stays through an OUTPUT reset, and the
+       output restarts with it. Through a second OUTPUT reset, LINE_MAP1
+       and LINE_MAP2 are written with the reset held and LINE_MAP0 in the
+       first transfer after the release, and the restart plays all three
+       from sample 0. Then a third OUTPUT reset is held, LINE_MAP2 is
+       written, and RST_N comes in mid-traffic with that map pending. The
+       first transfer after RST_N writes LINE_MAP0, the other two read their
+       reset values, frame 2 plays in the reset order, and a later LINE_MAP1
+       and LINE_MAP2 write applies the map with the first write's value.
+     - interface, LINE_MAP; specification, Resets and test mode
+   * - ``+test=line_map_lock +pll_unlock_ns=400000 +samples=1000``
+     - LOCK falls with a map applied in mid-traffic, and the LINE_MAP
+       registers read their reset values. After a new bring-up, its first
+       transfer writes LINE_MAP1, frame 2 plays in the reset order from its
+       first sample, and a LINE_MAP2 write then applies the map with
+       LINE_MAP1's value.
+     - interface, LINE_MAP; specification, Loss of lock
 
 Every run starts with RST_N high for 500 ns and then pulses it low twice for
 500 ns, 1 us apart. 1 us after the second release the host drops and raises
@@ -190,6 +243,30 @@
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
+``line_map_load`` watches the register file's access strobe
+(``dut.u_regs``, ports access_valid, access_write and access_address) on the
+core clock. It expects each map from the first DSDCLK fall after the end of
+the write's cycle. When that cycle ends with a fall, the write completed in
+the load cycle, and the map is due one period later. The probe only
+observes. A flat netlist has no ``u_regs``, so a bench built on one must
+define ``LUDLOW_NETLIST``, which leaves the probe out, and ``line_map_load``
+then fails.
+
 Partial comparisons
 -------------------
 
@@ -279,6 +356,17 @@
 each one, and it does not fill the ring while skipped frames wait behind a
 frame that is still decoding.
 
+A LINE_MAP0 or LINE_MAP1 write in the cycle of a load while a map is pending
+is not shown. While the output plays, a pending map applies within a DSDCLK
+period (354 ns), and no later transfer can end sooner than 1.8 us after the
+LINE_MAP2 byte. While the output is stopped, the first load comes about a
+DSDCLK period after the start, which follows a RUN or OUT_START write or a
+sample from the decoder, so no second transfer can be timed into it. A
+LINE_MAP0 write made after LINE_MAP2 with a map pending, before that load, is
+shown in ``line_map_reset``. A map
+pending at a loss of lock is not shown, because the PLL model drops LOCK at a
+fixed time, and ``line_map_lock`` has the output playing then.
+
 Known survivors
 ---------------
 
diff -ruN a/tb/dsd_checker.sv b/tb/dsd_checker.sv
--- a/tb/dsd_checker.sv	2026-12-23 02:38:47.128274330 +0000
+++ b/tb/dsd_checker.sv	2026-12-23 02:38:47.130094337 +0000
@@ -10,6 +10,7 @@
   localparam int LOCK_LENGTH = 64;
   localparam int SEEK_LIMIT = 20000;
   localparam logic [7:0] SILENCE = 8'h69;
+  localparam logic [17:0] MAP_RESET = {3'd5, 3'd4, 3'd3, 3'd2, 3'd1, 3'd0};
 
   typedef enum int {
     MODE_STRICT,
@@ -44,6 +45,16 @@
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
 
   // Results, on the lines in compare_mask
   logic [5:0] compare_mask;
@@ -88,6 +99,10 @@
     seek_at = -1;
     locked = 1'b0;
     locked_at = 0;
+    silent_only = 0;
+    line_map = MAP_RESET;
+    start_map = MAP_RESET;
+    start_map_pending = 1'b0;
     compare_mask = 6'h3f;
     compared = 0;
     mismatches = 0;
@@ -122,6 +137,30 @@
     return SILENCE[7 - (s % 8)] ? 6'h3f : 6'h00;
   endfunction
 
+  // Lines for a sample's channels under the line map in period p of a start.
+  // A field of 6 or 7 gives the silence pattern in the phase of the period.
+  function automatic logic [5:0] on_lines(input logic [5:0] channels, input int p);
+    logic [5:0] lines;
+    logic [2:0] field;
+    for (int line = 0; line < 6; line++) begin
+      field = line_map[3 * line +: 3];
+      lines[line] = (field < 3'd6) ? channels[field] : SILENCE[7 - (p % 8)];
+    end
+    return lines;
+  endfunction
+
+  // Schedule a line map from played sample first on
+  task automatic map_from(input int first, input logic [17:0] map);
+    map_change_at.push_back(first);
+    map_change.push_back(map);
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
@@ -219,23 +258,26 @@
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
@@ -276,7 +318,7 @@
       for (int k = find_low; k <= find_high && mode == MODE_FIND; k++) begin
         match = 1'b1;
         for (int n = 0; n < LOCK_LENGTH && match; n++)
-          match = (expected[k + n] === window[n]);
+          match = (on_lines(expected[k + n], n) === window[n]);
         if (match)
           lock_to(k + LOCK_LENGTH);
       end
@@ -292,6 +334,23 @@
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
     if (mode == MODE_STRICT && seek_at >= 0 && played == seek_at) begin
       old_next = played + offset;
       mode = MODE_SEEK;
@@ -301,7 +360,7 @@
     case (mode)
       MODE_STRICT: begin
         if (played >= check_from && played < check_to)
-          compare_sample(value, expected[played + offset], played + offset);
+          compare_sample(value, on_lines(expected[played + offset], played), played + offset);
         else if (played >= silence_from && played < silence_to)
           compare_sample(value, silence(played), -1);
       end
diff -ruN a/tb/ludlow_tb.sv b/tb/ludlow_tb.sv
--- a/tb/ludlow_tb.sv	2026-12-23 02:38:47.128339489 +0000
+++ b/tb/ludlow_tb.sv	2026-12-23 02:38:47.130137667 +0000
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
 
@@ -51,6 +57,13 @@
   real watchdog_ns;
   int errors;
 
+  // Line map probe of line_map_load
+  bit probe_armed;
+  bit probe_seen;
+  bit probe_in_load;
+  int probe_index;
+  logic [17:0] probe_map;
+
   // Pins
   logic refclk;
   logic rst_n;
@@ -372,6 +385,8 @@
     int count;
     int frames_end;
     logic [7:0] irq_status;
+    string map_digits;
+    logic [17:0] map;
 
     source.load("workload");
     frames_end = source.count;
@@ -386,6 +401,15 @@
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
@@ -443,6 +467,9 @@
         3: want = pll_div;
         4: want = (control == 8'h02) ? (ST_LOCK | ST_PLL_ACTIVE) : 8'h00;
         16: want = 8'h10;
+        17: want = 8'h10;
+        18: want = 8'h32;
+        19: want = 8'h54;
         default: want = 8'h00;
       endcase
       if (spi.read_data[a] !== want)
@@ -451,10 +478,10 @@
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
@@ -482,14 +509,16 @@
     if ((spi.read_data[2] & 8'hfc) !== 8'h00)
       fail($sformatf("burst write on %s: STATUS reads 0x%02x after a write", clock, spi.read_data[2]));
 
-    // Burst write running into unlisted addresses
-    spi.write_data[0] = 8'h5a;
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
@@ -856,13 +885,16 @@
     note("RST_N released");
     wait_ns(1000.0);
     spi.write(REG_OUT_START, 8'h01);
-    spi.read_burst(REG_ID, 17);
-    for (int a = 0; a < 17; a++) begin
+    spi.read_burst(REG_ID, 20);
+    for (int a = 0; a < 20; a++) begin
       case (a)
         0: value = CHIP_ID;
         1: value = 8'h04;
         3: value = 8'h04;
         16: value = 8'h01;
+        17: value = 8'h10;
+        18: value = 8'h32;
+        19: value = 8'h54;
         default: value = 8'h00;
       endcase
       if (spi.read_data[a] !== value)
@@ -1160,6 +1192,501 @@
   endtask
 
   //--------------------------------------------------------------------------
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
+  // Stop the output with RUN, its last SCLK edge 40 ns after a DSDCLK fall
+  task automatic clear_run_playing();
+    spi.write_data[0] = 8'h02;
+    burst_after_fall(REG_CONTROL, 1, 40.0);
+  endtask
+
+  // The core cycle in which a LINE_MAP2 write completes, seen at the register
+  // file's access strobe. The map is scheduled on the checker from the first
+  // DSDCLK fall after that cycle ends, so a write in the load cycle applies
+  // one period later. A flat netlist has no register file to probe, so
+  // LUDLOW_NETLIST leaves the probe out and line_map_load then fails.
+  initial begin
+    probe_armed = 1'b0;
+    probe_seen = 1'b0;
+`ifndef LUDLOW_NETLIST
+    forever begin
+      realtime edge_time;
+      @(negedge dut.u_regs.clk);
+      if (probe_armed && dut.u_regs.access_valid === 1'b1 && dut.u_regs.access_write === 1'b1
+          && dut.u_regs.access_address === REG_LINE_MAP2) begin
+        @(posedge dut.u_regs.clk);
+        edge_time = $realtime;
+        #0.001;
+        probe_in_load = (dsd_check.last_fall == edge_time);
+        probe_index = dsd_check.played + ((DSDCLK === 1'b0) ? 1 : 0);
+        dsd_check.map_from(probe_index, probe_map);
+        probe_seen = 1'b1;
+      end
+    end
+`endif
+  end
+
+  // line_map: registers on REFCLK, a map pending before the start, held
+  // writes, then a permutation, a duplicate and silence while playing. RUN
+  // then stops the output after a sample count that is not a multiple of 8
+  // and starts it again, which restarts the period count.
+  task automatic run_line_map();
+    logic [17:0] reversed;
+    logic [17:0] permuted;
+    logic [17:0] duplicate;
+    logic [17:0] silent;
+    logic [6:0] address;
+    int stopped;
+    int next;
+
+    reversed = map_of("543210");
+    permuted = map_of("240513");
+    duplicate = map_of("010101");
+    silent = map_of("726407");
+    load_case("workload");
+    dsd_check.check_strict(0, 0, dsd_check.expected_count);
+    power_up();
+
+    // Reset values, then bits 3 and 7
+    note("line map registers on REFCLK");
+    spi.read_burst(REG_OUT_START, 4);
+    if (spi.read_data[0] !== 8'h10 || spi.read_data[1] !== 8'h10 || spi.read_data[2] !== 8'h32
+        || spi.read_data[3] !== 8'h54)
+      fail($sformatf("OUT_START and LINE_MAP after reset read 0x%02x 0x%02x 0x%02x 0x%02x", spi.read_data[0],
+                     spi.read_data[1], spi.read_data[2], spi.read_data[3]));
+    for (int n = 0; n < 3; n++) begin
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
+    // A map pending before the start applies to sample 0
+    write_map(REG_LINE_MAP0, reversed);
+    expect_map(reversed, "LINE_MAP before RUN");
+    dsd_check.map_at_start(reversed);
+    note($sformatf("line map %s pending before RUN", map_text(reversed)));
+    bring_up(8'h04, 8'h01);
+    wait_played(200);
+
+    // LINE_MAP0 and LINE_MAP1 are held until LINE_MAP2 is written
+    spi.write(REG_LINE_MAP0, map_byte(permuted, 0));
+    spi.write(REG_LINE_MAP1, map_byte(permuted, 1));
+    expect_map({reversed[17:12], permuted[11:0]}, "LINE_MAP0 and LINE_MAP1 held");
+    wait_played(dsd_check.played + 300);
+    note("lines keep the reversed order with LINE_MAP0 and LINE_MAP1 held");
+    write_map_playing(REG_LINE_MAP2, permuted);
+    wait_played(dsd_check.played + 300);
+
+    // A channel on several lines, then silence from 6 and 7
+    write_map_playing(REG_LINE_MAP0, duplicate);
+    wait_played(dsd_check.played + 300);
+    write_map_playing(REG_LINE_MAP0, silent);
+    wait_played(dsd_check.played + 300);
+    expect_map(silent, "LINE_MAP while playing");
+
+    // Stop after a sample count that is not a multiple of 8, so that the
+    // period count of the restart parts from the sample count. The RUN write
+    // starts at the fall after sample 8k + 7 and ends 5 periods later.
+    dsd_check.allow_stop = 1'b1;
+    dsd_check.allow_start = 1'b0;
+    do
+      @(negedge DSDCLK);
+    while (dsd_check.played % 8 != 7);
+    clear_run_playing();
+    wait_ns(10.0 * dsd_period_ns());
+    stopped = dsd_check.played;
+    if (dsd_check.running || DSDCLK !== 1'b0 || DSD !== 6'h00)
+      fail($sformatf("output still running after RUN fell: DSDCLK %b, DSD 0x%02x", DSDCLK, DSD));
+    note($sformatf("RUN clear, output stopped after %0d samples", stopped));
+    if (stopped % 8 == 0)
+      fail("output stopped on a multiple of 8 samples, so the restart keeps the silence phase");
+
+    // The period count starts again at sample 0 of the restart
+    next = stopped + dsd_check.offset;
+    dsd_check.find(next - 8, next + 64, samples);
+    dsd_check.allow_start = 1'b1;
+    dsd_check.allow_stop = 1'b0;
+    write_closing_window(REG_CONTROL, 8'h03);
+    note("RUN set again");
+    while (!(dsd_check.locked && dsd_check.played >= dsd_check.check_to))
+      #1000.0;
+    note($sformatf("restart played from expected index %0d, %0d samples after the stop", dsd_check.offset,
+                   dsd_check.offset - next));
+  endtask
+
+  // line_map_load: a burst to all three registers alternates two maps that
+  // differ on every line. Its last SCLK edge moves by a quarter core cycle
+  // at each step across a DSDCLK period, so some writes complete in the
+  // load cycle.
+  task automatic run_line_map_load();
+    logic [17:0] maps [0:1];
+    int steps;
+    int bit_played;
+    logic bit_dsdclk;
+    int later;
+    int previous;
+    int in_load;
+    int counts [0:1];
+    realtime limit;
+
+    steps = 128;
+    maps[0] = map_of("123450");
+    maps[1] = map_of("450123");
+    load_case("workload");
+    dsd_check.check_strict(0, 0, dsd_check.expected_count);
+    power_up();
+    bring_up(8'h04, 8'h01);
+    wait_played(64);
+
+    note($sformatf("%0d line map writes across a DSDCLK period", steps));
+    probe_armed = 1'b1;
+    in_load = 0;
+    counts = '{0, 0};
+    previous = 0;
+    for (int step = 0; step < steps; step++) begin
+      probe_map = maps[step % 2];
+      probe_seen = 1'b0;
+      for (int n = 0; n < 3; n++)
+        spi.write_data[n] = map_byte(probe_map, n);
+      fork
+        burst_after_fall(REG_LINE_MAP0, 3, (real'(step) + 0.5) * dsd_period_ns() / real'(steps));
+        begin
+          repeat (4) @(spi.last_bit);
+          bit_played = dsd_check.played;
+          bit_dsdclk = DSDCLK;
+        end
+      join
+      limit = $realtime + 2000.0;
+      while (!probe_seen && $realtime < limit)
+        #10.0;
+      if (!probe_seen) begin
+        fail($sformatf("step %0d: LINE_MAP2 write not seen at the register file", step));
+        continue;
+      end
+
+      // Loads after the last SCLK edge before the one that applies the map
+      later = probe_index - (bit_played + ((bit_dsdclk === 1'b0) ? 1 : 0));
+      if (later < 0 || later > 1)
+        fail($sformatf("step %0d: map applied %0d loads after the last SCLK edge", step, later));
+      else
+        counts[later]++;
+      if (later < previous)
+        fail($sformatf("step %0d: a later write applied at an earlier load", step));
+      previous = later;
+      if (probe_in_load) begin
+        in_load++;
+        note($sformatf("step %0d: write completed in the load cycle, map due from sample %0d", step,
+                       probe_index));
+      end
+      wait_played(probe_index + 2);
+    end
+    probe_armed = 1'b0;
+    note($sformatf("%0d maps applied at the first load after the last SCLK edge, %0d at the second, %0d writes in a load cycle",
+                   counts[0], counts[1], in_load));
+    if (in_load == 0)
+      fail("no LINE_MAP2 write completed in a load cycle");
+    wait_played(dsd_check.played + 64);
+  endtask
+
+  // line_map_underflow: the DECODE reset of reset_decode with a map that
+  // reorders, repeats and silences lines. Underflow silence must fill every
+  // line, and after it lines 0 and 2 follow the period count, which ran on
+  // through the underflow.
+  task automatic run_line_map_underflow();
+    int frame2;
+    logic [17:0] map;
+    logic [7:0] irq_status;
+    int gap;
+
+    map = map_of("736035");
+    load_case("workload");
+    frame2 = source.frame_start[1];
+    dsd_check.check_strict(0, 0, dsd_check.expected_count);
+    power_up();
+    write_map(REG_LINE_MAP0, map);
+    dsd_check.map_at_start(map);
+    note($sformatf("line map %s", map_text(map)));
+    bring_up(8'h04, 8'h01);
+
+    wait_played(64);
+    dsd_check.seek(frame_sample(1), 1'b1, samples, -1);
+    soft_reset(SR_DECODE, 3000.0, 1'b1, frame2);
+    while (!(dsd_check.locked && dsd_check.played >= dsd_check.check_to))
+      #1000.0;
+    gap = dsd_check.locked_at - dsd_check.old_next;
+    note($sformatf("frame 1 played %0d samples, frame 2 from period %0d, %0d periods of silence alone",
+                   dsd_check.old_next, dsd_check.locked_at, dsd_check.silent_only));
+    if (dsd_check.silent_only == 0)
+      fail("no underflow silence between the frames");
+    if (gap % 8 == 0)
+      note("the underflow lasted a multiple of 8 periods, so the two silence phases agree");
+    spi.read(REG_IRQ_STATUS, irq_status);
+    if ((irq_status & IRQ_UNDERFLOW) === 8'h00)
+      fail("no UNDERFLOW while frame 2 restarted");
+    expect_map(map, "LINE_MAP after the underflow");
+  endtask
+
+  // line_map_reset: a map applied in mid-traffic stays through an OUTPUT
+  // reset, a map pending through a second one applies at the restart with a
+  // LINE_MAP0 write made after the release, and RST_N, with a third OUTPUT
+  // reset held and a map pending, returns the map to the reset order. The
+  // first transfer after RST_N writes LINE_MAP0.
+  task automatic run_line_map_reset();
+    logic [17:0] first_map;
+    logic [17:0] second_map;
+    logic [17:0] third_map;
+    int frame2;
+    int next;
+    int starts;
+
+    first_map = map_of("315024");
+    second_map = map_of("442170");
+    third_map = map_of("035621");
+    load_case("workload");
+    frame2 = source.frame_start[1];
+    dsd_check.check_strict(0, 0, dsd_check.expected_count);
+    power_up();
+    bring_up(8'h04, 8'h01);
+    wait_played(200);
+    write_map_playing(REG_LINE_MAP0, first_map);
+    wait_played(dsd_check.played + 300);
+
+    // OUTPUT reset in mid-traffic keeps the applied map
+    dsd_check.allow_stop = 1'b1;
+    dsd_check.allow_start = 1'b0;
+    note($sformatf("OUTPUT reset at sample %0d", dsd_check.played));
+    spi.write(REG_SOFT_RESET, SR_OUTPUT);
+    poll_reg(REG_STATUS, ST_RESETTING, 8'h00, 20000.0, "STATUS.RESETTING after the reset write");
+    expect_map(first_map, "LINE_MAP with the OUTPUT reset held");
+    next = dsd_check.played + dsd_check.offset;
+    dsd_check.find(next, min_int(next + 16384, dsd_check.expected_count - 64), samples);
+    wait_ns(5000.0);
+    if (dsd_check.running)
+      fail("DSDCLK running while the OUTPUT reset is held");
+    dsd_check.allow_start = 1'b1;
+    dsd_check.allow_stop = 1'b0;
+    spi.write(REG_SOFT_RESET, 8'h00);
+    poll_reg(REG_STATUS, ST_RESETTING, 8'h00, 20000.0, "STATUS.RESETTING after the release write");
+    note("reset released, map kept");
+    while (!(dsd_check.locked && dsd_check.played >= dsd_check.check_to))
+      #1000.0;
+
+    // A map pending through the reset takes a LINE_MAP0 write made after it
+    dsd_check.allow_stop = 1'b1;
+    dsd_check.allow_start = 1'b0;
+    note($sformatf("OUTPUT reset at sample %0d", dsd_check.played));
+    spi.write(REG_SOFT_RESET, SR_OUTPUT);
+    poll_reg(REG_STATUS, ST_RESETTING, 8'h00, 20000.0, "STATUS.RESETTING after the reset write");
+    write_map(REG_LINE_MAP1, second_map);
+    note($sformatf("LINE_MAP1 and LINE_MAP2 of %s written with the reset held", map_text(second_map)));
+    next = dsd_check.played + dsd_check.offset;
+    dsd_check.find(next, min_int(next + 16384, dsd_check.expected_count - 64), samples);
+    dsd_check.map_at_start(second_map);
+    wait_ns(5000.0);
+    starts = dsd_check.starts;
+    dsd_check.allow_start = 1'b1;
+    dsd_check.allow_stop = 1'b0;
+    spi.write(REG_SOFT_RESET, 8'h00);
+    spi.write(REG_LINE_MAP0, map_byte(second_map, 0));
+    if (dsd_check.starts != starts)
+      fail("output restarted before the LINE_MAP0 write after the release");
+    note("reset released, LINE_MAP0 written");
+    poll_reg(REG_STATUS, ST_RESETTING, 8'h00, 20000.0, "STATUS.RESETTING after the release write");
+    while (!(dsd_check.locked && dsd_check.played >= dsd_check.check_to))
+      #1000.0;
+    expect_map(second_map, "LINE_MAP after the restart");
+
+    // Hold the output in reset with a map pending, then RST_N off any clock edge
+    starts = dsd_check.starts;
+    dsd_check.allow_stop = 1'b1;
+    dsd_check.allow_start = 1'b0;
+    spi.write(REG_SOFT_RESET, SR_OUTPUT);
+    poll_reg(REG_STATUS, ST_RESETTING, 8'h00, 20000.0, "STATUS.RESETTING after the reset write");
+    write_map(REG_LINE_MAP2, first_map);
+    note("LINE_MAP2 written with the OUTPUT reset held");
+    wait_ns(period_ns * 0.37);
+    rst_n = 1'b0;
+    note($sformatf("RST_N low at sample %0d", dsd_check.played));
+    wait_ns(period_ns);
+    if (SREADY !== 1'b0 || DSDCLK !== 1'b0 || DSD !== 6'h00)
+      fail($sformatf("in reset: SREADY %b, DSDCLK %b, DSD 0x%02x", SREADY, DSDCLK, DSD));
+    source.ready_must_be_low = 1'b1;
+    source.jump(frame2 - 7);
+    dsd_check.check_strict(frame_sample(1), 0, samples);
+    dsd_check.map_at_start(MAP_RESET);
+    wait_ns(1000.0);
+    rst_n = 1'b1;
+    note("RST_N released");
+
+    // The first transfer writes LINE_MAP0, which is only held
+    wait_ns(1000.0);
+    spi.write(REG_LINE_MAP0, map_byte(third_map, 0));
+    spi.read_burst(REG_OUT_START, 4);
+    if (spi.read_data[0] !== 8'h10 || spi.read_data[1] !== map_byte(third_map, 0)
+        || spi.read_data[2] !== 8'h32 || spi.read_data[3] !== 8'h54)
+      fail($sformatf("after RST_N and a LINE_MAP0 write: 0x10 to 0x13 read 0x%02x 0x%02x 0x%02x 0x%02x",
+                     spi.read_data[0], spi.read_data[1], spi.read_data[2], spi.read_data[3]));
+    dsd_check.allow_stop = 1'b0;
+    bring_up(8'h04, 8'h01);
+    while (dsd_check.starts == starts)
+      #1000.0;
+    wait_played(200);
+    note("frame 2 plays in the reset order");
+
+    // LINE_MAP1 and LINE_MAP2 complete the map with the first write's value
+    write_map_playing(REG_LINE_MAP1, third_map);
+    wait_played(dsd_check.played + 300);
+  endtask
+
+  // line_map_lock: LOCK falls with a map applied in mid-traffic. The map
+  // returns to the reset order, and after a new bring-up the first transfer
+  // writes LINE_MAP1, which a later LINE_MAP2 write applies.
+  task automatic run_line_map_lock();
+    logic [17:0] first_map;
+    logic [17:0] second_map;
+    logic [17:0] final_map;
+    int frame2;
+    int starts;
+
+    first_map = map_of("051423");
+    second_map = map_of("014275");
+    final_map = {second_map[17:6], MAP_RESET[5:0]};
+    load_case("workload");
+    frame2 = source.frame_start[1];
+    dsd_check.check_strict(0, 0, dsd_check.expected_count);
+    power_up();
+    spi.write(REG_IRQ_ENABLE, 8'h21);
+    bring_up(8'h48, 8'h01);
+    if (unlock_ns <= 0.0)
+      fail("no +pll_unlock_ns given");
+    wait_played(100);
+    write_map_playing(REG_LINE_MAP0, first_map);
+    if (unlock_ns - 1000.0 < $realtime)
+      fail("+pll_unlock_ns falls before the map is applied");
+    else
+      wait_ns(unlock_ns - 1000.0 - $realtime);
+    note($sformatf("%0d samples played before the loss of lock", dsd_check.played));
+
+    // LOCK falls and the output stops
+    starts = dsd_check.starts;
+    dsd_check.allow_stop = 1'b1;
+    dsd_check.check_period = 1'b0;
+    for (int i = 0; i < 100 && LOCK === 1'b1; i++)
+      wait_ns(100.0);
+    if (LOCK !== 1'b0)
+      fail("LOCK pin still high after the unlock time");
+    note("LOCK fell");
+    wait_ns(2000.0);
+    source.ready_must_be_low = 1'b1;
+    dsd_check.allow_start = 1'b0;
+    expect_reg(REG_IRQ_STATUS, IRQ_LOCK_LOST, 8'hff, "IRQ_STATUS after the loss of lock");
+    expect_reg(REG_CONTROL, 8'h04, 8'hff, "CONTROL after the loss of lock");
+    expect_map(MAP_RESET, "LINE_MAP after the loss of lock");
+    if (dsd_check.running)
+      fail("DSDCLK running after the loss of lock");
+    spi.write(REG_IRQ_STATUS, IRQ_LOCK_LOST);
+
+    // Bring-up again, frame 2 from its first byte in the reset order
+    source.jump(frame2);
+    dsd_check.check_strict(frame_sample(1), 0, samples);
+    dsd_check.map_at_start(MAP_RESET);
+    dsd_check.allow_stop = 1'b0;
+    dsd_check.check_period = 1'b1;
+    bring_up(8'h48, 8'h01);
+    spi.write(REG_LINE_MAP1, map_byte(second_map, 1));
+    expect_map({MAP_RESET[17:12], second_map[11:6], MAP_RESET[5:0]}, "LINE_MAP1 written after the bring-up");
+    while (dsd_check.starts == starts)
+      #1000.0;
+    wait_played(200);
+    note("frame 2 plays in the reset order");
+    write_map_playing(REG_LINE_MAP2, final_map);
+    wait_played(dsd_check.played + 300);
+  endtask
+
+  //--------------------------------------------------------------------------
   // Clock, watchdog and run selection
 
   initial begin
@@ -1223,6 +1750,8 @@
     endcase
     if (test == "lock_loss")
       watchdog_ns = unlock_ns + 1.0e6;
+    if (test == "line_map_lock")
+      watchdog_ns = unlock_ns + 2.0e6;
 
     $display("test %s, REFCLK %0.3f ns, %0d samples, watchdog %0.1f ms", test, period_ns, samples,
              watchdog_ns / 1.0e6);
@@ -1247,6 +1776,11 @@
       "before_run": run_before_run();
       "ring_full": run_ring_full();
       "lock_loss": run_lock_loss();
+      "line_map": run_line_map();
+      "line_map_load": run_line_map_load();
+      "line_map_underflow": run_line_map_underflow();
+      "line_map_reset": run_line_map_reset();
+      "line_map_lock": run_line_map_lock();
       default: fail($sformatf("unknown test '%s'", test));
     endcase
     finish_run();
