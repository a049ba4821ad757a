ECO 1, RTL: programmable DSD line order

Adds LINE_MAP0 to LINE_MAP2 (0x11 to 0x13) to the register file. Writes are
held; a write to LINE_MAP2 makes the map pending, and the serializer's next
sample load applies all three together. The held values, the pending flag and
the applied map reset with OUT_START (RST_N and a loss of lock), so SOFT_RESET
OUTPUT keeps them. The serializer puts channel line_map[3c+2:3c] on line c, or
the underflow silence for 6 and 7. The map's read data and the mapped sample
are kept as nets, so that the routed release can take them.

diff -ruN a/rtl/decode_path.sv b/rtl/decode_path.sv
--- a/rtl/decode_path.sv	2026-12-23 02:00:58.942788879 +0000
+++ b/rtl/decode_path.sv	2026-12-23 02:01:15.023045919 +0000
@@ -18,6 +18,8 @@
     output logic       dsdclk,
     input  logic       run,
     input  logic [7:0] out_start,
+    input  logic [17:0] line_map,
+    output logic       sample_load,
     output logic       busy,
     output logic       playing,
     output logic       frame_done_event,
@@ -350,6 +352,8 @@
         .read_grant      (sample_grant),
         .read_valid      (sample_valid),
         .read_sample     (sample),
+        .line_map        (line_map),
+        .sample_load     (sample_load),
         .dsd             (dsd),
         .dsdclk          (dsdclk),
         .playing         (playing),
diff -ruN a/rtl/dsd_serializer.sv b/rtl/dsd_serializer.sv
--- a/rtl/dsd_serializer.sv	2026-12-23 02:00:58.942809614 +0000
+++ b/rtl/dsd_serializer.sv	2026-12-23 02:00:59.048951286 +0000
@@ -12,6 +12,8 @@
     input  logic        read_grant,
     input  logic        read_valid,
     input  logic [5:0]  read_sample,
+    input  logic [17:0] line_map,
+    output logic        sample_load,
     output logic [5:0]  dsd,
     output logic        dsdclk,
     output logic        playing,
@@ -37,6 +39,10 @@
     logic        out_clk;
     logic        out_load;
     logic [5:0]  dsd_next;
+    logic        silence_bit;
+    // Keep as a net, so that a routed release can put the map in front of
+    // the output multiplexer
+    (* keep *) logic [5:0] mapped_sample;
 
     // Start on OUT_START x 64 samples, at least one, or on a full buffer.
     // The ready margin keeps the level just short of 160 x 64, which would otherwise never start.
@@ -54,10 +60,20 @@
         read_request = running && run && !next_valid && !read_pending && (level != 14'd0)
                        && (phase != 5'd0) && (phase < 5'd28);
         out_load = boundary || stop;
+        sample_load = boundary;
+        silence_bit = SILENCE[~period];
+        // Give each line its channel, or silence for 6 and 7
+        for (int line = 0; line < 6; line++) begin
+            if (line_map[3 * line +: 3] < 3'd6) begin
+                mapped_sample[line] = next_sample[line_map[3 * line +: 3]];
+            end else begin
+                mapped_sample[line] = silence_bit;
+            end
+        end
         if (boundary && next_valid) begin
-            dsd_next = next_sample;
+            dsd_next = mapped_sample;
         end else if (boundary) begin
-            dsd_next = {6{SILENCE[~period]}};
+            dsd_next = {6{silence_bit}};
         end else begin
             dsd_next = '0;
         end
diff -ruN a/rtl/ludlow.sv b/rtl/ludlow.sv
--- a/rtl/ludlow.sv	2026-12-23 02:00:58.943078237 +0000
+++ b/rtl/ludlow.sv	2026-12-23 02:02:50.754527103 +0000
@@ -60,6 +60,8 @@
     logic       pll_reset_bit;
     logic [2:0] soft_reset;
     logic [7:0] out_start;
+    logic [17:0] line_map;
+    logic       sample_load;
     logic       access_valid;
     logic       access_write;
     logic [6:0] access_address;
@@ -437,6 +439,7 @@
         .decode_error_event (decode_error_event),
         .bit_event          (bit_event),
         .lock_lost          (lock_lost),
+        .sample_load        (sample_load),
         .run                (run),
         .clk_sel            (clk_sel),
         .pll_reset          (pll_reset_bit),
@@ -444,6 +447,7 @@
         .divn               (divn),
         .divm               (divm),
         .out_start          (out_start),
+        .line_map           (line_map),
         .irq                (irq)
     );
 
@@ -465,6 +469,8 @@
         .dsdclk             (dsdclk),
         .run                (run),
         .out_start          (out_start),
+        .line_map           (line_map),
+        .sample_load        (sample_load),
         .busy               (busy),
         .playing            (playing),
         .frame_done_event   (frame_done_event),
diff -ruN a/rtl/register_file.sv b/rtl/register_file.sv
--- a/rtl/register_file.sv	2026-12-23 02:00:58.943108958 +0000
+++ b/rtl/register_file.sv	2026-12-23 02:05:49.704350597 +0000
@@ -22,6 +22,7 @@
     input  logic       decode_error_event,
     input  logic       bit_event,
     input  logic       lock_lost,
+    input  logic       sample_load,
     output logic       run,
     output logic       clk_sel,
     output logic       pll_reset,
@@ -29,6 +30,7 @@
     output logic [5:0] divn,
     output logic [1:0] divm,
     output logic [7:0] out_start,
+    output logic [17:0] line_map,
     output logic       irq
 );
 
@@ -49,6 +51,10 @@
     localparam logic [6:0] ADDR_BITS_2 = 7'h0E;
     localparam logic [6:0] ADDR_BITS_3 = 7'h0F;
     localparam logic [6:0] ADDR_OUT_START = 7'h10;
+    localparam logic [6:0] ADDR_LINE_MAP0 = 7'h11;
+    localparam logic [6:0] ADDR_LINE_MAP1 = 7'h12;
+    localparam logic [6:0] ADDR_LINE_MAP2 = 7'h13;
+    localparam logic [17:0] LINE_MAP_RESET = {3'd5, 3'd4, 3'd3, 3'd2, 3'd1, 3'd0};
     localparam logic [7:0] CHIP_ID = 8'h4C;
 
     logic        write;
@@ -69,6 +75,14 @@
     logic [31:0] decoded_bits;
     logic [31:0] cycles_snapshot;
     logic [31:0] bits_snapshot;
+    logic        map_clk;
+    logic        map_pending;
+    logic [17:0] map_held;
+    logic [17:0] map_applied;
+    logic [7:0]  base_read_data;
+    // Keep as a net, so that a routed release can take the map's read data
+    // without the rest of the read multiplexer
+    (* keep *) logic [7:0] map_read_data;
 
     assign write = access_valid & access_write;
 
@@ -109,6 +123,7 @@
             pll_reset <= 1'b1;
             soft_reset <= 3'd0;
             out_start <= 8'h10;
+            map_held <= LINE_MAP_RESET;
         end else begin
             if (access_address == ADDR_CONTROL) begin
                 run <= run_next;
@@ -121,9 +136,46 @@
             if (access_address == ADDR_OUT_START) begin
                 out_start <= access_data;
             end
+            if (access_address == ADDR_LINE_MAP0) begin
+                map_held[5:0] <= {access_data[6:4], access_data[2:0]};
+            end
+            if (access_address == ADDR_LINE_MAP1) begin
+                map_held[11:6] <= {access_data[6:4], access_data[2:0]};
+            end
+            if (access_address == ADDR_LINE_MAP2) begin
+                map_held[17:12] <= {access_data[6:4], access_data[2:0]};
+            end
         end
     end
 
+    // Apply the held line map at the sample load after a LINE_MAP2 write.
+    // A write in the load cycle itself keeps the map pending for the next load.
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            map_pending <= 1'b0;
+        end else begin
+            map_pending <= (map_pending & ~sample_load) | (write && access_address == ADDR_LINE_MAP2);
+        end
+    end
+
+    clock_gate u_map_gate (
+        .clk         (clk),
+        .enable      (sample_load & map_pending),
+        .test_enable (scan_en),
+        .gated_clk   (map_clk)
+    );
+
+    always_ff @(posedge map_clk or negedge rst_n) begin
+        if (!rst_n) begin
+            map_applied <= LINE_MAP_RESET;
+        end else begin
+            map_applied <= map_held;
+        end
+    end
+
+    // The load that applies the map already uses it
+    assign line_map = map_pending ? map_held : map_applied;
+
     // Keep these through a loss of lock
     always_ff @(posedge write_clk or negedge rst_chip_n) begin
         if (!rst_chip_n) begin
@@ -223,24 +275,35 @@
     // Select the read data
     always_comb begin
         case (access_address)
-            ADDR_ID: read_data = CHIP_ID;
-            ADDR_CONTROL: read_data = {5'd0, pll_reset, clk_sel, run};
-            ADDR_SOFT_RESET: read_data = {5'd0, soft_reset};
-            ADDR_PLL_DIV: read_data = {divm, divn};
-            ADDR_STATUS: read_data = {2'd0, resetting, playing, busy, run, pll_active, lock};
-            ADDR_IRQ_ENABLE: read_data = {2'd0, irq_enable};
-            ADDR_IRQ_STATUS: read_data = {2'd0, irq_status};
-            ADDR_CYCLES_0: read_data = cycles_snapshot[7:0];
-            ADDR_CYCLES_1: read_data = cycles_snapshot[15:8];
-            ADDR_CYCLES_2: read_data = cycles_snapshot[23:16];
-            ADDR_CYCLES_3: read_data = cycles_snapshot[31:24];
-            ADDR_BITS_0: read_data = bits_snapshot[7:0];
-            ADDR_BITS_1: read_data = bits_snapshot[15:8];
-            ADDR_BITS_2: read_data = bits_snapshot[23:16];
-            ADDR_BITS_3: read_data = bits_snapshot[31:24];
-            ADDR_OUT_START: read_data = out_start;
-            default: read_data = 8'd0;
+            ADDR_LINE_MAP0: map_read_data = {1'b0, map_held[5:3], 1'b0, map_held[2:0]};
+            ADDR_LINE_MAP1: map_read_data = {1'b0, map_held[11:9], 1'b0, map_held[8:6]};
+            ADDR_LINE_MAP2: map_read_data = {1'b0, map_held[17:15], 1'b0, map_held[14:12]};
+            default: map_read_data = 8'd0;
         endcase
     end
 
+    always_comb begin
+        case (access_address)
+            ADDR_ID: base_read_data = CHIP_ID;
+            ADDR_CONTROL: base_read_data = {5'd0, pll_reset, clk_sel, run};
+            ADDR_SOFT_RESET: base_read_data = {5'd0, soft_reset};
+            ADDR_PLL_DIV: base_read_data = {divm, divn};
+            ADDR_STATUS: base_read_data = {2'd0, resetting, playing, busy, run, pll_active, lock};
+            ADDR_IRQ_ENABLE: base_read_data = {2'd0, irq_enable};
+            ADDR_IRQ_STATUS: base_read_data = {2'd0, irq_status};
+            ADDR_CYCLES_0: base_read_data = cycles_snapshot[7:0];
+            ADDR_CYCLES_1: base_read_data = cycles_snapshot[15:8];
+            ADDR_CYCLES_2: base_read_data = cycles_snapshot[23:16];
+            ADDR_CYCLES_3: base_read_data = cycles_snapshot[31:24];
+            ADDR_BITS_0: base_read_data = bits_snapshot[7:0];
+            ADDR_BITS_1: base_read_data = bits_snapshot[15:8];
+            ADDR_BITS_2: base_read_data = bits_snapshot[23:16];
+            ADDR_BITS_3: base_read_data = bits_snapshot[31:24];
+            ADDR_OUT_START: base_read_data = out_start;
+            default: base_read_data = 8'd0;
+        endcase
+    end
+
+    assign read_data = base_read_data | map_read_data;
+
 endmodule
