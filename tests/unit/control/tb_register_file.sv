// Register file bench

`timescale 1ns/1ps

module tb_register_file;

    localparam logic [6:0] CONTROL = 7'h01;
    localparam logic [6:0] SOFT_RESET = 7'h02;
    localparam logic [6:0] PLL_DIV = 7'h03;
    localparam logic [6:0] STATUS = 7'h04;
    localparam logic [6:0] IRQ_ENABLE = 7'h05;
    localparam logic [6:0] IRQ_STATUS = 7'h06;
    localparam logic [6:0] SNAPSHOT = 7'h07;
    localparam logic [6:0] OUT_START = 7'h10;
    localparam logic [6:0] LINE_MAP0 = 7'h11;
    localparam logic [6:0] LINE_MAP1 = 7'h12;
    localparam logic [6:0] LINE_MAP2 = 7'h13;

    logic       clk;
    logic       rst_chip_n;
    logic       rst_n;
    logic       access_valid;
    logic       access_write;
    logic [6:0] access_address;
    logic [7:0] access_data;
    logic [7:0] read_data;
    logic       lock;
    logic       pll_active;
    logic       resetting;
    logic       busy;
    logic       playing;
    logic [5:0] events;
    logic       bit_event;
    logic       run;
    logic       clk_sel;
    logic       pll_reset;
    logic [2:0] soft_reset;
    logic [5:0] divn;
    logic [1:0] divm;
    logic [7:0] out_start;
    logic [17:0] line_map;
    logic       irq;

    int         errors;
    int         checks;

    register_file dut (
        .clk                (clk),
        .rst_chip_n         (rst_chip_n),
        .rst_n              (rst_n),
        .scan_en            (1'b0),
        .access_valid       (access_valid),
        .access_write       (access_write),
        .access_address     (access_address),
        .access_data        (access_data),
        .read_data          (read_data),
        .lock               (lock),
        .pll_active         (pll_active),
        .resetting          (resetting),
        .busy               (busy),
        .playing            (playing),
        .frame_done_event   (events[0]),
        .underflow_event    (events[1]),
        .stray_event        (events[2]),
        .header_error_event (events[3]),
        .decode_error_event (events[4]),
        .bit_event          (bit_event),
        .lock_lost          (events[5]),
        .sample_load        (1'b0),
        .run                (run),
        .clk_sel            (clk_sel),
        .pll_reset          (pll_reset),
        .soft_reset         (soft_reset),
        .divn               (divn),
        .divm               (divm),
        .out_start          (out_start),
        .line_map           (line_map),
        .irq                (irq)
    );

    initial begin
        clk = 1'b0;
        forever begin
            #5.536;
            clk = ~clk;
        end
    end

    task automatic check(input logic condition, input string message);
        checks++;
        if (!condition) begin
            errors++;
            $display("[%0.3f us] ERROR %s", $realtime / 1000.0, message);
        end
    endtask

    // Drive one access a cycle, away from the rising edge
    task automatic write(input logic [6:0] address, input logic [7:0] value);
        @(negedge clk);
        access_valid = 1'b1;
        access_write = 1'b1;
        access_address = address;
        access_data = value;
        @(negedge clk);
        access_valid = 1'b0;
        access_write = 1'b0;
    endtask

    task automatic read(input logic [6:0] address, output logic [7:0] value);
        @(negedge clk);
        access_address = address;
        #1;
        value = read_data;
    endtask

    task automatic expect_read(input logic [6:0] address, input logic [7:0] expected, input string what);
        logic [7:0] value;
        read(address, value);
        check(value === expected, $sformatf("%s: 0x%02x at 0x%02x, expected 0x%02x", what, value, address, expected));
    endtask

    // Apply the interface rules to CONTROL, bit by bit against the old value
    function automatic logic [2:0] control_rule(input logic [2:0] old, input logic [7:0] data,
                                               input logic locked, input logic active);
        logic [2:0] result;
        result = old;
        if (data[0] && !old[0] && old[1] && active && locked) begin
            result[0] = 1'b1;
        end
        if (!data[0]) begin
            result[0] = 1'b0;
        end
        if (data[1] && !old[1] && !old[2] && locked) begin
            result[1] = 1'b1;
        end
        if (!data[1]) begin
            result[1] = 1'b0;
        end
        if (data[2] && !old[2] && !old[1]) begin
            result[2] = 1'b1;
        end
        if (!data[2]) begin
            result[2] = 1'b0;
        end
        if (old[1] && !result[1]) begin
            result[0] = 1'b0;
        end
        return result;
    endfunction

    task automatic reset_both();
        rst_chip_n = 1'b0;
        rst_n = 1'b0;
        #20;
        rst_chip_n = 1'b1;
        rst_n = 1'b1;
    endtask

    task automatic test_reset_values();
        $display("[%0.3f us] reset values and unlisted addresses", $realtime / 1000.0);
        expect_read(7'h00, 8'h4C, "ID");
        expect_read(CONTROL, 8'h04, "CONTROL");
        expect_read(SOFT_RESET, 8'h00, "SOFT_RESET");
        expect_read(PLL_DIV, 8'h04, "PLL_DIV");
        expect_read(IRQ_ENABLE, 8'h00, "IRQ_ENABLE");
        expect_read(IRQ_STATUS, 8'h00, "IRQ_STATUS");
        expect_read(SNAPSHOT, 8'h00, "SNAPSHOT");
        expect_read(OUT_START, 8'h10, "OUT_START");
        expect_read(LINE_MAP0, 8'h10, "LINE_MAP0");
        expect_read(LINE_MAP1, 8'h32, "LINE_MAP1");
        expect_read(LINE_MAP2, 8'h54, "LINE_MAP2");
        for (int address = 8'h14; address < 8'h80; address++) begin
            write(address[6:0], 8'hFF);
        end
        write(7'h00, 8'hFF);
        write(STATUS, 8'hFF);
        write(7'h08, 8'hFF);
        write(7'h0F, 8'hFF);
        for (int address = 8'h00; address < 8'h80; address++) begin
            if (address != 8'h00 && address != 8'h01 && address != 8'h03 && address != 8'h10
                    && (address < 8'h11 || address > 8'h13)) begin
                expect_read(address[6:0], 8'h00, "after writes elsewhere");
            end
        end
        expect_read(7'h00, 8'h4C, "ID after a write");
        expect_read(CONTROL, 8'h04, "CONTROL after writes elsewhere");
        expect_read(PLL_DIV, 8'h04, "PLL_DIV after writes elsewhere");
        expect_read(OUT_START, 8'h10, "OUT_START after writes elsewhere");
    endtask

    task automatic test_status();
        $display("[%0.3f us] STATUS bits", $realtime / 1000.0);
        for (int pattern = 0; pattern < 32; pattern++) begin
            @(negedge clk);
            lock = pattern[0];
            pll_active = pattern[1];
            busy = pattern[2];
            playing = pattern[3];
            resetting = pattern[4];
            expect_read(STATUS, {2'b00, pattern[4], pattern[3], pattern[2], run, pattern[1], pattern[0]}, "STATUS");
        end
        busy = 1'b0;
    endtask

    task automatic test_control();
        logic [2:0] model;
        logic [7:0] divider;
        logic [7:0] data;
        $display("[%0.3f us] CONTROL and PLL_DIV against the interface rules, 4000 writes", $realtime / 1000.0);
        model = 3'b100;
        divider = 8'h04;
        for (int n = 0; n < 4000; n++) begin
            @(negedge clk);
            lock = ($urandom % 4) != 0;
            pll_active = ($urandom % 3) != 0;
            data = $urandom;
            if (($urandom % 3) == 0) begin
                if (model[2]) begin
                    divider = data;
                end
                write(PLL_DIV, data);
                expect_read(PLL_DIV, divider, "PLL_DIV");
                check({divm, divn} === divider, "PLL divider outputs");
            end else begin
                model = control_rule(model, data, lock, pll_active);
                write(CONTROL, data);
                expect_read(CONTROL, {5'd0, model}, $sformatf("CONTROL after 0x%02x, lock %b, active %b",
                                                            data, lock, pll_active));
                check({pll_reset, clk_sel, run} === model, "CONTROL outputs");
            end
        end
    endtask

    task automatic test_irq();
        logic [7:0] value;
        $display("[%0.3f us] IRQ_STATUS set, clear and collision", $realtime / 1000.0);
        write(IRQ_ENABLE, 8'h3F);
        for (int b = 0; b < 6; b++) begin
            @(negedge clk);
            events[b] = 1'b1;
            @(negedge clk);
            events[b] = 1'b0;
            expect_read(IRQ_STATUS, 8'h01 << b, "event sets its bit");
            @(negedge clk);
            check(irq === 1'b1, "IRQ low with an enabled bit set");

            // Clear in the event's own cycle, which leaves the bit set
            @(negedge clk);
            access_valid = 1'b1;
            access_write = 1'b1;
            access_address = IRQ_STATUS;
            access_data = 8'h3F;
            events[b] = 1'b1;
            @(negedge clk);
            access_valid = 1'b0;
            access_write = 1'b0;
            events[b] = 1'b0;
            expect_read(IRQ_STATUS, 8'h01 << b, "event wins over the clearing write");
            write(IRQ_STATUS, 8'h3F & ~(8'h01 << b));
            expect_read(IRQ_STATUS, 8'h01 << b, "write of other bits");
            write(IRQ_STATUS, 8'h01 << b);
            expect_read(IRQ_STATUS, 8'h00, "write 1 clears");
            @(negedge clk);
            @(negedge clk);
            check(irq === 1'b0, "IRQ high with IRQ_STATUS clear");
        end
        events = 6'h3F;
        @(negedge clk);
        events = 6'h00;
        write(IRQ_ENABLE, 8'h00);
        @(negedge clk);
        @(negedge clk);
        check(irq === 1'b0, "IRQ high with every enable clear");
        write(IRQ_ENABLE, 8'h20);
        @(negedge clk);
        @(negedge clk);
        check(irq === 1'b1, "IRQ low with LOCK_LOST enabled");
        read(IRQ_ENABLE, value);
        check(value === 8'h20, "IRQ_ENABLE");
    endtask

    task automatic test_counters();
        int cycles;
        int bits;
        int snap_cycles;
        int snap_bits;
        logic [7:0] value;
        logic [63:0] counts;
        $display("[%0.3f us] counters and SNAPSHOT", $realtime / 1000.0);

        // Start from a core reset, since the STATUS patterns counted busy cycles
        @(negedge clk);
        rst_n = 1'b0;
        @(negedge clk);
        rst_n = 1'b1;
        cycles = 0;
        bits = 0;
        for (int n = 0; n < 3000; n++) begin
            @(negedge clk);
            busy = ($urandom % 4) != 0;
            bit_event = busy && ($urandom % 3) == 0;
            access_valid = (n == 2222);
            access_write = (n == 2222);
            access_address = SNAPSHOT;
            if (n == 2222) begin
                snap_cycles = cycles;
                snap_bits = bits;
            end
            cycles += busy;
            bits += bit_event;
        end
        @(negedge clk);
        access_valid = 1'b0;
        access_write = 1'b0;
        busy = 1'b0;
        bit_event = 1'b0;
        for (int n = 0; n < 8; n++) begin
            read(7'h08 + n[6:0], value);
            counts[8 * n +: 8] = value;
        end
        check(counts[31:0] == snap_cycles, $sformatf("DECODE_CYCLES %0d, expected %0d", counts[31:0], snap_cycles));
        check(counts[63:32] == snap_bits, $sformatf("DECODED_BITS %0d, expected %0d", counts[63:32], snap_bits));
        write(SNAPSHOT, 8'h00);
        for (int n = 0; n < 8; n++) begin
            read(7'h08 + n[6:0], value);
            counts[8 * n +: 8] = value;
        end
        check(counts[31:0] == cycles, "DECODE_CYCLES total");
        check(counts[63:32] == bits, "DECODED_BITS total");
    endtask

    task automatic test_core_reset();
        $display("[%0.3f us] core reset keeps PLL_DIV, IRQ_ENABLE and LOCK_LOST", $realtime / 1000.0);
        write(CONTROL, 8'h00);
        write(PLL_DIV, 8'h48);
        write(CONTROL, 8'h04);
        write(PLL_DIV, 8'h48);
        write(IRQ_ENABLE, 8'h21);
        write(OUT_START, 8'hA0);
        write(SOFT_RESET, 8'h07);
        @(negedge clk);
        events = 6'h21;
        @(negedge clk);
        events = 6'h00;
        @(negedge clk);
        rst_n = 1'b0;
        @(negedge clk);
        rst_n = 1'b1;
        expect_read(CONTROL, 8'h04, "CONTROL after the core reset");
        expect_read(PLL_DIV, 8'h48, "PLL_DIV kept");
        expect_read(IRQ_ENABLE, 8'h21, "IRQ_ENABLE kept");
        expect_read(IRQ_STATUS, 8'h20, "only LOCK_LOST kept");
        expect_read(OUT_START, 8'h10, "OUT_START after the core reset");
        expect_read(SOFT_RESET, 8'h00, "SOFT_RESET after the core reset");
        expect_read(7'h08, 8'h00, "snapshot after the core reset");
        @(negedge clk);
        @(negedge clk);
        check(irq === 1'b1, "IRQ low with LOCK_LOST kept");
        reset_both();
        expect_read(PLL_DIV, 8'h04, "PLL_DIV after RST_N");
        expect_read(IRQ_ENABLE, 8'h00, "IRQ_ENABLE after RST_N");
        expect_read(IRQ_STATUS, 8'h00, "IRQ_STATUS after RST_N");
    endtask

    initial begin
        errors = 0;
        checks = 0;
        access_valid = 1'b0;
        access_write = 1'b0;
        access_address = 7'd0;
        access_data = 8'd0;
        lock = 1'b0;
        pll_active = 1'b0;
        resetting = 1'b0;
        busy = 1'b0;
        playing = 1'b0;
        events = 6'd0;
        bit_event = 1'b0;

        reset_both();
        test_reset_values();
        test_status();
        test_control();
        test_irq();
        test_counters();
        test_core_reset();
        if (errors == 0) begin
            $display("PASS register_file: %0d checks", checks);
        end else begin
            $display("FAIL register_file: %0d of %0d checks failed", errors, checks);
        end
        $finish;
    end

endmodule
