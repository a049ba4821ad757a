// SPI register file

module register_file (
    input  logic       clk,
    input  logic       rst_chip_n,
    input  logic       rst_n,
    input  logic       scan_en,
    input  logic       access_valid,
    input  logic       access_write,
    input  logic [6:0] access_address,
    input  logic [7:0] access_data,
    output logic [7:0] read_data,
    input  logic       lock,
    input  logic       pll_active,
    input  logic       resetting,
    input  logic       busy,
    input  logic       playing,
    input  logic       frame_done_event,
    input  logic       underflow_event,
    input  logic       stray_event,
    input  logic       header_error_event,
    input  logic       decode_error_event,
    input  logic       bit_event,
    input  logic       lock_lost,
    input  logic       sample_load,
    output logic       run,
    output logic       clk_sel,
    output logic       pll_reset,
    output logic [2:0] soft_reset,
    output logic [5:0] divn,
    output logic [1:0] divm,
    output logic [7:0] out_start,
    output logic [17:0] line_map,
    output logic       irq
);

    localparam logic [6:0] ADDR_ID = 7'h00;
    localparam logic [6:0] ADDR_CONTROL = 7'h01;
    localparam logic [6:0] ADDR_SOFT_RESET = 7'h02;
    localparam logic [6:0] ADDR_PLL_DIV = 7'h03;
    localparam logic [6:0] ADDR_STATUS = 7'h04;
    localparam logic [6:0] ADDR_IRQ_ENABLE = 7'h05;
    localparam logic [6:0] ADDR_IRQ_STATUS = 7'h06;
    localparam logic [6:0] ADDR_SNAPSHOT = 7'h07;
    localparam logic [6:0] ADDR_CYCLES_0 = 7'h08;
    localparam logic [6:0] ADDR_CYCLES_1 = 7'h09;
    localparam logic [6:0] ADDR_CYCLES_2 = 7'h0A;
    localparam logic [6:0] ADDR_CYCLES_3 = 7'h0B;
    localparam logic [6:0] ADDR_BITS_0 = 7'h0C;
    localparam logic [6:0] ADDR_BITS_1 = 7'h0D;
    localparam logic [6:0] ADDR_BITS_2 = 7'h0E;
    localparam logic [6:0] ADDR_BITS_3 = 7'h0F;
    localparam logic [6:0] ADDR_OUT_START = 7'h10;
    localparam logic [6:0] ADDR_LINE_MAP0 = 7'h11;
    localparam logic [6:0] ADDR_LINE_MAP1 = 7'h12;
    localparam logic [6:0] ADDR_LINE_MAP2 = 7'h13;
    localparam logic [17:0] LINE_MAP_RESET = {3'd5, 3'd4, 3'd3, 3'd2, 3'd1, 3'd0};
    localparam logic [7:0] CHIP_ID = 8'h4C;

    logic        write;
    logic        write_clk;
    logic        snapshot_clk;
    logic        cycles_clk;
    logic        bits_clk;
    logic        run_next;
    logic        clk_sel_next;
    logic        pll_reset_next;
    logic [5:0]  irq_enable;
    logic [4:0]  path_flags;
    logic        lock_lost_flag;
    logic [5:0]  irq_status;
    logic [5:0]  irq_events;
    logic [5:0]  irq_clear;
    logic [31:0] decode_cycles;
    logic [31:0] decoded_bits;
    logic [31:0] cycles_snapshot;
    logic [31:0] bits_snapshot;
    logic        map_clk;
    logic        map_pending;
    logic [17:0] map_held;
    logic [17:0] map_applied;
    logic [7:0]  base_read_data;
    // Keep as a net, so that a routed release can take the map's read data
    // without the rest of the read multiplexer
    (* keep *) logic [7:0] map_read_data;

    assign write = access_valid & access_write;

    // Clock the control bank only for writes
    clock_gate u_write_gate (
        .clk         (clk),
        .enable      (write),
        .test_enable (scan_en),
        .gated_clk   (write_clk)
    );

    // Judge CONTROL writes on the value before the write
    always_comb begin
        clk_sel_next = clk_sel;
        if (!access_data[1]) begin
            clk_sel_next = 1'b0;
        end else if (!pll_reset && lock) begin
            clk_sel_next = 1'b1;
        end
        run_next = run;
        if (!access_data[0] || !clk_sel_next) begin
            run_next = 1'b0;
        end else if (clk_sel && pll_active && lock) begin
            run_next = 1'b1;
        end
        pll_reset_next = pll_reset;
        if (!access_data[2]) begin
            pll_reset_next = 1'b0;
        end else if (!clk_sel) begin
            pll_reset_next = 1'b1;
        end
    end

    always_ff @(posedge write_clk or negedge rst_n) begin
        if (!rst_n) begin
            run <= 1'b0;
            clk_sel <= 1'b0;
            pll_reset <= 1'b1;
            soft_reset <= 3'd0;
            out_start <= 8'h10;
            map_held <= LINE_MAP_RESET;
        end else begin
            if (access_address == ADDR_CONTROL) begin
                run <= run_next;
                clk_sel <= clk_sel_next;
                pll_reset <= pll_reset_next;
            end
            if (access_address == ADDR_SOFT_RESET) begin
                soft_reset <= access_data[2:0];
            end
            if (access_address == ADDR_OUT_START) begin
                out_start <= access_data;
            end
            if (access_address == ADDR_LINE_MAP0) begin
                map_held[5:0] <= {access_data[6:4], access_data[2:0]};
            end
            if (access_address == ADDR_LINE_MAP1) begin
                map_held[11:6] <= {access_data[6:4], access_data[2:0]};
            end
            if (access_address == ADDR_LINE_MAP2) begin
                map_held[17:12] <= {access_data[6:4], access_data[2:0]};
            end
        end
    end

    // Apply the held line map at the sample load after a LINE_MAP2 write.
    // A write in the load cycle itself keeps the map pending for the next load.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            map_pending <= 1'b0;
        end else begin
            map_pending <= (map_pending & ~sample_load) | (write && access_address == ADDR_LINE_MAP2);
        end
    end

    clock_gate u_map_gate (
        .clk         (clk),
        .enable      (sample_load & map_pending),
        .test_enable (scan_en),
        .gated_clk   (map_clk)
    );

    always_ff @(posedge map_clk or negedge rst_n) begin
        if (!rst_n) begin
            map_applied <= LINE_MAP_RESET;
        end else begin
            map_applied <= map_held;
        end
    end

    // The load that applies the map already uses it
    assign line_map = map_pending ? map_held : map_applied;

    // Keep these through a loss of lock
    always_ff @(posedge write_clk or negedge rst_chip_n) begin
        if (!rst_chip_n) begin
            divn <= 6'd4;
            divm <= 2'd0;
            irq_enable <= 6'd0;
        end else begin
            if (access_address == ADDR_PLL_DIV && pll_reset) begin
                divn <= access_data[5:0];
                divm <= access_data[7:6];
            end
            if (access_address == ADDR_IRQ_ENABLE) begin
                irq_enable <= access_data[5:0];
            end
        end
    end

    // Collect interrupts, an event winning over a clearing write
    assign irq_events = {lock_lost,
                         decode_error_event,
                         header_error_event,
                         stray_event,
                         underflow_event,
                         frame_done_event};

    assign irq_clear = (write && access_address == ADDR_IRQ_STATUS) ? access_data[5:0] : 6'd0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            path_flags <= 5'd0;
            irq <= 1'b0;
        end else begin
            path_flags <= (path_flags & ~irq_clear[4:0]) | irq_events[4:0];
            irq <= |(irq_status & irq_enable);
        end
    end

    always_ff @(posedge clk or negedge rst_chip_n) begin
        if (!rst_chip_n) begin
            lock_lost_flag <= 1'b0;
        end else begin
            lock_lost_flag <= (lock_lost_flag & ~irq_clear[5]) | irq_events[5];
        end
    end

    assign irq_status = {lock_lost_flag, path_flags};

    // Count busy cycles and decoded bits
    clock_gate u_cycles_gate (
        .clk         (clk),
        .enable      (busy),
        .test_enable (scan_en),
        .gated_clk   (cycles_clk)
    );

    always_ff @(posedge cycles_clk or negedge rst_n) begin
        if (!rst_n) begin
            decode_cycles <= 32'd0;
        end else begin
            decode_cycles <= decode_cycles + 32'd1;
        end
    end

    clock_gate u_bits_gate (
        .clk         (clk),
        .enable      (bit_event),
        .test_enable (scan_en),
        .gated_clk   (bits_clk)
    );

    always_ff @(posedge bits_clk or negedge rst_n) begin
        if (!rst_n) begin
            decoded_bits <= 32'd0;
        end else begin
            decoded_bits <= decoded_bits + 32'd1;
        end
    end

    // Capture the counts from before the write cycle
    clock_gate u_snapshot_gate (
        .clk         (clk),
        .enable      (write && access_address == ADDR_SNAPSHOT),
        .test_enable (scan_en),
        .gated_clk   (snapshot_clk)
    );

    always_ff @(posedge snapshot_clk or negedge rst_n) begin
        if (!rst_n) begin
            cycles_snapshot <= 32'd0;
            bits_snapshot <= 32'd0;
        end else begin
            cycles_snapshot <= decode_cycles;
            bits_snapshot <= decoded_bits;
        end
    end

    // Select the read data
    always_comb begin
        case (access_address)
            ADDR_LINE_MAP0: map_read_data = {1'b0, map_held[5:3], 1'b0, map_held[2:0]};
            ADDR_LINE_MAP1: map_read_data = {1'b0, map_held[11:9], 1'b0, map_held[8:6]};
            ADDR_LINE_MAP2: map_read_data = {1'b0, map_held[17:15], 1'b0, map_held[14:12]};
            default: map_read_data = 8'd0;
        endcase
    end

    always_comb begin
        case (access_address)
            ADDR_ID: base_read_data = CHIP_ID;
            ADDR_CONTROL: base_read_data = {5'd0, pll_reset, clk_sel, run};
            ADDR_SOFT_RESET: base_read_data = {5'd0, soft_reset};
            ADDR_PLL_DIV: base_read_data = {divm, divn};
            ADDR_STATUS: base_read_data = {2'd0, resetting, playing, busy, run, pll_active, lock};
            ADDR_IRQ_ENABLE: base_read_data = {2'd0, irq_enable};
            ADDR_IRQ_STATUS: base_read_data = {2'd0, irq_status};
            ADDR_CYCLES_0: base_read_data = cycles_snapshot[7:0];
            ADDR_CYCLES_1: base_read_data = cycles_snapshot[15:8];
            ADDR_CYCLES_2: base_read_data = cycles_snapshot[23:16];
            ADDR_CYCLES_3: base_read_data = cycles_snapshot[31:24];
            ADDR_BITS_0: base_read_data = bits_snapshot[7:0];
            ADDR_BITS_1: base_read_data = bits_snapshot[15:8];
            ADDR_BITS_2: base_read_data = bits_snapshot[23:16];
            ADDR_BITS_3: base_read_data = bits_snapshot[31:24];
            ADDR_OUT_START: base_read_data = out_start;
            default: base_read_data = 8'd0;
        endcase
    end

    assign read_data = base_read_data | map_read_data;

endmodule
