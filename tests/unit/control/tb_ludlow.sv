// Chip control bench

`timescale 1ns/1ps

module tb_ludlow;

    localparam realtime REF_HALF = 22.144;
    localparam realtime SCLK_HALF = 50.0;
    localparam realtime CS_GAP = 200.0;

    localparam logic [6:0] ID = 7'h00;
    localparam logic [6:0] CONTROL = 7'h01;
    localparam logic [6:0] SOFT_RESET = 7'h02;
    localparam logic [6:0] PLL_DIV = 7'h03;
    localparam logic [6:0] STATUS = 7'h04;
    localparam logic [6:0] IRQ_ENABLE = 7'h05;
    localparam logic [6:0] IRQ_STATUS = 7'h06;
    localparam logic [6:0] SNAPSHOT = 7'h07;
    localparam logic [6:0] DECODE_CYCLES = 7'h08;
    localparam logic [6:0] OUT_START = 7'h10;

    logic [7:0] sdata;
    logic       svalid;
    logic       sframe;
    logic       sclk;
    logic       cs_n;
    logic       mosi;
    logic       refclk;
    logic       rst_n;
    logic       test_mode;
    logic       scan_en;
    wire        sready;
    wire        miso;
    wire        irq;
    wire        lock_pin;
    wire  [5:0] dsd;
    wire        dsdclk;

    string      test_name;
    int         errors;
    int         checks;
    real        unlock_ns;
    logic [7:0] burst [0:31];

    ludlow dut (
        .SDATA     (sdata),
        .SVALID    (svalid),
        .SFRAME    (sframe),
        .SREADY    (sready),
        .SCLK      (sclk),
        .CS_N      (cs_n),
        .MOSI      (mosi),
        .MISO      (miso),
        .IRQ       (irq),
        .LOCK      (lock_pin),
        .DSD       (dsd),
        .DSDCLK    (dsdclk),
        .REFCLK    (refclk),
        .RST_N     (rst_n),
        .TEST_MODE (test_mode),
        .SCAN_EN   (scan_en)
    );

    pullup (miso);

    initial begin
        refclk = 1'b0;
        forever begin
            #(REF_HALF);
            refclk = ~refclk;
        end
    end

    // Count checks and errors
    task automatic check(input logic condition, input string message);
        checks++;
        if (!condition) begin
            errors++;
            $display("[%0.3f us] ERROR %s", $realtime / 1000.0, message);
        end
    endtask

    task automatic note(input string message);
        $display("[%0.3f us] %s", $realtime / 1000.0, message);
    endtask

    // Drive SPI mode 0 at 10 MHz
    task automatic spi_byte(input logic [7:0] out_byte, output logic [7:0] in_byte);
        for (int i = 7; i >= 0; i--) begin
            mosi = out_byte[i];
            #(SCLK_HALF);
            in_byte[i] = miso;
            sclk = 1'b1;
            #(SCLK_HALF);
            sclk = 1'b0;
        end
    endtask

    task automatic spi_start();
        check(miso === 1'b1, "MISO driven while CS_N is high");
        cs_n = 1'b0;
        #(SCLK_HALF);
    endtask

    task automatic spi_end();
        #(SCLK_HALF);
        cs_n = 1'b1;
        #(CS_GAP);
    endtask

    task automatic spi_write(input logic [6:0] address, input logic [7:0] value);
        logic [7:0] ignored;
        spi_start();
        spi_byte({1'b0, address}, ignored);
        spi_byte(value, ignored);
        spi_end();
    endtask

    // Write with the data byte cut short by CS_N
    task automatic spi_write_cut(input logic [6:0] address, input logic [7:0] value, input int bits);
        logic [7:0] ignored;
        spi_start();
        spi_byte({1'b0, address}, ignored);
        for (int i = 7; i > 7 - bits; i--) begin
            mosi = value[i];
            #(SCLK_HALF);
            sclk = 1'b1;
            #(SCLK_HALF);
            sclk = 1'b0;
        end
        spi_end();
    endtask

    task automatic spi_read_burst(input logic [6:0] address, input int count);
        logic [7:0] turnaround;
        logic [7:0] ignored;
        logic [7:0] value;
        spi_start();
        spi_byte({1'b1, address}, ignored);
        spi_byte(8'hFF, turnaround);
        check(turnaround === 8'h00, $sformatf("turnaround byte 0x%02x, MISO must stay low", turnaround));
        for (int n = 0; n < count; n++) begin
            spi_byte(8'h00, value);
            burst[n] = value;
        end
        spi_end();
    endtask

    task automatic spi_read(input logic [6:0] address, output logic [7:0] value);
        spi_read_burst(address, 1);
        value = burst[0];
    endtask

    task automatic expect_read(input logic [6:0] address, input logic [7:0] expected, input string what);
        logic [7:0] value;
        spi_read(address, value);
        check(value === expected, $sformatf("%s: read 0x%02x at 0x%02x, expected 0x%02x", what, value, address, expected));
    endtask

    // Poll a STATUS bit, about 2.7 us a read
    task automatic wait_status(input int bit_index, input logic level, input int limit, input string what);
        logic [7:0] value;
        int polls;
        polls = 0;
        do begin
            spi_read(STATUS, value);
            polls++;
        end while (value[bit_index] !== level && polls < limit);
        check(value[bit_index] === level, $sformatf("%s: STATUS 0x%02x after %0d reads", what, value, polls));
    endtask

    // Measure the core clock over eight periods
    task automatic core_period(output realtime period);
        realtime first;
        @(posedge dut.clk);
        first = $realtime;
        repeat (8) @(posedge dut.clk);
        period = ($realtime - first) / 8.0;
    endtask

    task automatic expect_core_on(input realtime expected, input string what);
        realtime period;
        core_period(period);
        check(period > expected - 0.05 && period < expected + 0.05,
              $sformatf("%s: core period %0.3f ns, expected %0.3f ns", what, period, expected));
    endtask

    task automatic chip_reset();
        rst_n = 1'b0;
        #(500.0);
        rst_n = 1'b1;

        // Keep CS_N high for 1 us after RST_N rises
        #(1000.0);
    endtask

    // Bring up in the order of the specification
    task automatic bring_up(input logic [7:0] divider);
        note("bring-up: dividers, PLL reset, LOCK, select, RUN");
        spi_write(PLL_DIV, divider);
        expect_read(PLL_DIV, divider, "PLL_DIV written under PLL reset");
        spi_write(CONTROL, 8'h00);
        check(dut.u_pll.RESET === 1'b0, "PLL reset pin still high");
        wait_status(0, 1'b1, 40, "LOCK");
        check(lock_pin === 1'b1, "LOCK pin low after STATUS.LOCK");
        spi_write(CONTROL, 8'h02);
        wait_status(1, 1'b1, 4, "PLL_ACTIVE");
        expect_core_on(11.072, "on the PLL");
        spi_write(CONTROL, 8'h03);
        expect_read(CONTROL, 8'h03, "RUN set");
    endtask

    // Watch the core clock for short pulses
    realtime clk_rise;
    realtime clk_fall;
    realtime glitch_from;
    realtime glitch_to;
    realtime shortest;
    realtime window_shortest;

    initial begin
        clk_rise = 0.0;
        clk_fall = 0.0;
        glitch_from = 0.0;
        glitch_to = 0.0;
        shortest = 1000.0;
        window_shortest = 1000.0;
    end

    always @(dut.clk) begin
        if (glitch_to > 0.0 && $realtime >= glitch_from && $realtime <= glitch_to) begin
            if (dut.clk === 1'b0 && $realtime - clk_rise < window_shortest) begin
                window_shortest = $realtime - clk_rise;
            end
        end else if ($realtime > 100.0) begin
            if (dut.clk === 1'b1) begin
                if ($realtime - clk_fall < shortest) begin
                    shortest = $realtime - clk_fall;
                end
                check($realtime - clk_fall > 5.0, $sformatf("core clock low for only %0.3f ns", $realtime - clk_fall));
            end else begin
                if ($realtime - clk_rise < shortest) begin
                    shortest = $realtime - clk_rise;
                end
                check($realtime - clk_rise > 5.0, $sformatf("core clock high for only %0.3f ns", $realtime - clk_rise));
            end
        end
        if (dut.clk === 1'b1) begin
            clk_rise = $realtime;
        end else begin
            clk_fall = $realtime;
        end
    end

    // Flag a loss of lock that no test forces, the scan test excepted
    always @(posedge dut.u_clocks.lock_fail) begin
        if ($realtime > 0.0) begin
            check(unlock_ns > 0.0 || test_mode === 1'b1, "loss of lock without a forced one");
        end
    end

    // Check that SREADY and the resets move only on their clock edges
    realtime ref_rise;
    realtime core_rise;

    always @(posedge refclk) begin
        ref_rise = $realtime;
    end

    always @(posedge dut.clk) begin
        core_rise = $realtime;
    end

    always @(sready) begin
        if (rst_n === 1'b1) begin
            check($realtime == ref_rise, "SREADY moved away from a REFCLK edge");
        end
    end

    // Record event times for the step order
    realtime sready_fell;
    realtime sready_rose;
    realtime hold_rose;
    realtime hold_fell;
    realtime stream_ref_fell;
    realtime stream_ref_rose;
    realtime stream_core_fell;
    realtime stream_core_rose;
    realtime decode_fell;
    realtime decode_rose;
    realtime output_fell;
    realtime output_rose;
    int      cuts;
    int      resetting_pulses;

    task automatic clear_times();
        sready_fell = 0.0;
        sready_rose = 0.0;
        hold_rose = 0.0;
        hold_fell = 0.0;
        stream_ref_fell = 0.0;
        stream_ref_rose = 0.0;
        stream_core_fell = 0.0;
        stream_core_rose = 0.0;
        decode_fell = 0.0;
        decode_rose = 0.0;
        output_fell = 0.0;
        output_rose = 0.0;
        cuts = 0;
        resetting_pulses = 0;
    endtask

    always @(negedge sready) sready_fell = $realtime;
    always @(posedge sready) sready_rose = $realtime;
    always @(posedge dut.stream_read_hold) hold_rose = $realtime;
    always @(negedge dut.stream_read_hold) hold_fell = $realtime;

    always @(negedge dut.rst_stream_ref_n) begin
        stream_ref_fell = $realtime;
        if (rst_n === 1'b1 && test_mode === 1'b0 && dut.u_clocks.lock_fail === 1'b0) begin
            check($realtime == ref_rise, "REFCLK-side stream reset asserted away from a REFCLK edge");
        end
    end

    always @(posedge dut.rst_stream_ref_n) stream_ref_rose = $realtime;

    always @(negedge dut.rst_stream_core_n) begin
        stream_core_fell = $realtime;
        if (rst_n === 1'b1 && test_mode === 1'b0 && dut.u_clocks.lock_fail === 1'b0) begin
            check($realtime == core_rise, "core-side stream reset asserted away from a core edge");
        end
    end

    always @(posedge dut.rst_stream_core_n) stream_core_rose = $realtime;

    always @(negedge dut.rst_decode_n) begin
        decode_fell = $realtime;
        if (rst_n === 1'b1 && test_mode === 1'b0 && dut.u_clocks.lock_fail === 1'b0) begin
            check($realtime == core_rise, "decode reset asserted away from a core edge");
        end
    end

    always @(posedge dut.rst_decode_n) decode_rose = $realtime;

    always @(negedge dut.rst_output_n) begin
        output_fell = $realtime;
        if (rst_n === 1'b1 && test_mode === 1'b0 && dut.u_clocks.lock_fail === 1'b0) begin
            check($realtime == core_rise, "output reset asserted away from a core edge");
        end
    end

    always @(posedge dut.rst_output_n) output_rose = $realtime;

    // Sample RESETTING on the core clock, as a register read does
    logic resetting_last;

    always @(posedge dut.clk) begin
        if (dut.resetting === 1'b1 && resetting_last !== 1'b1) begin
            resetting_pulses++;
        end
        resetting_last = dut.resetting;
    end

    always @(posedge dut.clk) begin
        if (dut.stream_cut === 1'b1) begin
            cuts++;
        end
    end

    // Count busy cycles and bits for the snapshot
    longint ref_cycles;
    longint ref_bits;
    longint snap_cycles;
    longint snap_bits;

    always @(posedge dut.clk or negedge dut.rst_core_n) begin
        if (dut.rst_core_n !== 1'b1) begin
            ref_cycles = 0;
            ref_bits = 0;
        end else begin
            if (dut.access_valid && dut.access_write && dut.access_address == SNAPSHOT) begin
                snap_cycles = ref_cycles;
                snap_bits = ref_bits;
            end
            if (dut.busy === 1'b1) begin
                ref_cycles++;
            end
            if (dut.bit_event === 1'b1) begin
                ref_bits++;
            end
        end
    end

    task automatic test_bringup();
        logic [7:0] value;
        note("first transfer right after RST_N");
        expect_read(ID, 8'h4C, "ID on the first transfer");
        expect_core_on(44.288, "on REFCLK after reset");
        check(dut.u_pll.RESET === 1'b1, "PLL not in reset after RST_N");
        check(sready === 1'b0, "SREADY high with RUN clear");

        note("reads on REFCLK");
        spi_read_burst(ID, 17);
        check(burst[0] === 8'h4C, "burst ID");
        check(burst[1] === 8'h04, $sformatf("burst CONTROL 0x%02x", burst[1]));
        check(burst[2] === 8'h00, "burst SOFT_RESET");
        check(burst[3] === 8'h04, "burst PLL_DIV");
        check(burst[4] === 8'h00, $sformatf("burst STATUS 0x%02x", burst[4]));
        check(burst[5] === 8'h00, "burst IRQ_ENABLE");
        check(burst[6] === 8'h00, "burst IRQ_STATUS");
        check(burst[7] === 8'h00, "burst SNAPSHOT");
        for (int n = 8; n < 16; n++) begin
            check(burst[n] === 8'h00, $sformatf("burst counter byte %0d", n));
        end
        check(burst[16] === 8'h10, "burst OUT_START");
        spi_write(OUT_START, 8'h5A);
        spi_write(IRQ_ENABLE, 8'h15);
        spi_read_burst(IRQ_ENABLE, 12);
        check(burst[0] === 8'h15 && burst[11] === 8'h5A, "burst after writes");
        spi_write_cut(OUT_START, 8'hFF, 7);
        expect_read(OUT_START, 8'h5A, "byte cut short by CS_N");
        expect_read(7'h11, 8'h10, "LINE_MAP0 reset value");
        expect_read(7'h14, 8'h00, "unlisted address");
        expect_read(7'h7F, 8'h00, "top address");

        bring_up(8'h04);
        check(sready === 1'b1, "SREADY low with RUN set");

        note("reads on the PLL");
        spi_read_burst(ID, 17);
        check(burst[0] === 8'h4C && burst[1] === 8'h03 && burst[16] === 8'h5A, "burst on the PLL");
        check(burst[4] === 8'h1F, $sformatf("STATUS on the PLL 0x%02x", burst[4]));

        // Force CLK_SEL to and fro under the burst, so that the requests meet every phase of a switch
        note("reads across clock switches");
        fork
            spi_read_burst(ID, 17);
            begin
                for (int n = 0; n < 6; n++) begin
                    #(1700.0 + 310.0 * n);
                    if (n[0]) begin
                        force dut.u_regs.clk_sel = 1'b1;
                    end else begin
                        force dut.u_regs.clk_sel = 1'b0;
                    end
                end
                #(1700.0);
                release dut.u_regs.clk_sel;
            end
        join
        check(burst[0] === 8'h4C && burst[1][2] === 1'b0 && burst[1][0] === 1'b1 && burst[3] === 8'h04
              && burst[16] === 8'h5A, "burst across switches");

        // Write CONTROL again, since simulators differ on the value left by a release
        spi_write(CONTROL, 8'h02);
        wait_status(1, 1'b1, 4, "PLL_ACTIVE after the switches");
        spi_write(CONTROL, 8'h03);
        expect_read(CONTROL, 8'h03, "CONTROL after the switches");
        for (int n = 8; n < 16; n++) begin
            check(burst[n] === 8'h00, "counter snapshot across switches");
        end
        expect_core_on(11.072, "back on the PLL");

        note("deselect the PLL");
        spi_write(CONTROL, 8'h01);
        expect_read(CONTROL, 8'h00, "clearing CLK_SEL clears RUN");
        expect_core_on(44.288, "on REFCLK after deselect");
        spi_read(STATUS, value);
        check(value[1] === 1'b0, "PLL_ACTIVE after deselect");
        spi_write(CONTROL, 8'h04);
        expect_read(CONTROL, 8'h04, "PLL reset again");
        check(dut.u_pll.RESET === 1'b1, "PLL reset pin");
        note($sformatf("shortest core clock phase %0.3f ns", shortest));
    endtask

    task automatic test_interlock();
        note("CONTROL and PLL_DIV interlocks");
        spi_write(CONTROL, 8'h07);
        expect_read(CONTROL, 8'h04, "0x07 from reset: RUN and CLK_SEL refused");
        spi_write(CONTROL, 8'h06);
        expect_read(CONTROL, 8'h04, "CLK_SEL refused under PLL reset");
        spi_write(PLL_DIV, 8'h48);
        expect_read(PLL_DIV, 8'h48, "PLL_DIV written under PLL reset");
        spi_write(CONTROL, 8'h00);
        expect_read(CONTROL, 8'h00, "PLL reset cleared");
        spi_write(PLL_DIV, 8'h04);
        expect_read(PLL_DIV, 8'h48, "PLL_DIV write ignored out of PLL reset");
        spi_write(CONTROL, 8'h02);
        expect_read(ID, 8'h4C, "ID after the refused select");
        expect_read(CONTROL, 8'h00, "CLK_SEL refused before LOCK");
        spi_write(CONTROL, 8'h04);
        expect_read(CONTROL, 8'h04, "PLL_RESET set while CLK_SEL is 0");
        spi_write(CONTROL, 8'h00);
        wait_status(0, 1'b1, 40, "LOCK");
        spi_write(CONTROL, 8'h03);
        expect_read(CONTROL, 8'h02, "CLK_SEL set, RUN refused on the old CLK_SEL");
        wait_status(1, 1'b1, 4, "PLL_ACTIVE");
        spi_write(CONTROL, 8'h07);
        expect_read(CONTROL, 8'h03, "RUN set, PLL_RESET refused while CLK_SEL is 1");
        spi_write(CONTROL, 8'h06);
        expect_read(CONTROL, 8'h02, "RUN cleared alone");
        spi_write(CONTROL, 8'h03);
        expect_read(CONTROL, 8'h03, "RUN set again");
        spi_write(CONTROL, 8'h05);
        expect_read(CONTROL, 8'h00, "clearing CLK_SEL clears RUN, PLL_RESET refused on the old CLK_SEL");
        spi_write(CONTROL, 8'h04);
        expect_read(CONTROL, 8'h04, "PLL_RESET set after deselect");
        spi_write(PLL_DIV, 8'h04);
        expect_read(PLL_DIV, 8'h04, "PLL_DIV written under PLL reset again");
    endtask

    task automatic test_counters();
        longint first_cycles;
        longint first_bits;
        longint cycles;
        longint bits;
        bring_up(8'h04);
        #(20000.0);
        note("SNAPSHOT, then a burst read of both counters");
        spi_write(SNAPSHOT, 8'h00);
        spi_read_burst(SNAPSHOT, 10);
        cycles = {burst[4], burst[3], burst[2], burst[1]};
        bits = {burst[8], burst[7], burst[6], burst[5]};
        check(burst[0] === 8'h00, "SNAPSHOT reads 0");
        check(burst[9] === 8'h10, "burst runs on to OUT_START");
        check(cycles == snap_cycles, $sformatf("DECODE_CYCLES %0d, expected %0d", cycles, snap_cycles));
        check(bits == snap_bits, $sformatf("DECODED_BITS %0d, expected %0d", bits, snap_bits));
        check(cycles > 1000, "DECODE_CYCLES did not count");
        first_cycles = cycles;
        first_bits = bits;
        spi_read_burst(DECODE_CYCLES, 8);
        check({burst[3], burst[2], burst[1], burst[0]} == first_cycles, "snapshot moved without a write");
        #(30000.0);
        spi_write(SNAPSHOT, 8'hA5);
        spi_read_burst(DECODE_CYCLES, 8);
        cycles = {burst[3], burst[2], burst[1], burst[0]};
        bits = {burst[7], burst[6], burst[5], burst[4]};
        check(cycles == snap_cycles && bits == snap_bits, "second snapshot");
        note($sformatf("between snapshots: %0d cycles, %0d bits", cycles - first_cycles, bits - first_bits));
        check((cycles - first_cycles) - 4 * (bits - first_bits) <= 4 && 4 * (bits - first_bits) - (cycles - first_cycles) <= 4,
              "cycles a bit between snapshots");
    endtask

    task automatic soft_reset_step(input logic [2:0] paths);
        logic [7:0] value;
        realtime started;
        logic stream_path;
        stream_path = paths[0] | paths[1];
        clear_times();
        started = $realtime;
        note($sformatf("SOFT_RESET 0x%0x asserted", paths));
        spi_write(SOFT_RESET, {5'd0, paths});
        wait_status(5, 1'b0, 6, "RESETTING after assert");
        check(resetting_pulses == 1, $sformatf("RESETTING rose %0d times while asserting", resetting_pulses));
        expect_read(SOFT_RESET, {5'd0, paths}, "SOFT_RESET read back");
        if (stream_path) begin
            check(sready_fell > started, "SREADY did not fall");
            check(hold_rose > started, "FIFO reads not held");
            check(sready === 1'b0, "SREADY high while held");
        end else begin
            check(sready_fell == 0.0 && sready === 1'b1, "SREADY moved for an output reset");
            check(hold_rose == 0.0, "FIFO reads held for an output reset");
        end
        if (paths[0]) begin
            check(stream_ref_fell > sready_fell && stream_core_fell > sready_fell,
                  "stream resets before SREADY fell");
            check(stream_core_fell > hold_rose, "stream reset before the read hold");
            check(dut.rst_stream_ref_n === 1'b0 && dut.rst_stream_core_n === 1'b0, "stream resets not held");
            check(cuts == 1, $sformatf("%0d stream cut pulses", cuts));
        end else begin
            check(stream_ref_fell == 0.0 && stream_core_fell == 0.0, "stream reset without STREAM");
            check(cuts == 0, "stream cut without STREAM");
        end
        if (paths[1]) begin
            check(decode_fell > sready_fell && decode_fell > hold_rose, "decode reset before SREADY fell");
            check(dut.rst_decode_n === 1'b0, "decode reset not held");
        end else begin
            check(decode_fell == 0.0, "decode reset without DECODE");
        end
        if (paths[2]) begin
            check(output_fell > started && dut.rst_output_n === 1'b0, "output reset not held");
            check(dsdclk === 1'b0 && dsd === 6'd0, "DSD lines active in output reset");
        end else begin
            check(output_fell == 0.0, "output reset without OUTPUT");
        end

        note($sformatf("SOFT_RESET 0x%0x released", paths));
        resetting_pulses = 0;
        spi_write(SOFT_RESET, 8'h00);
        wait_status(5, 1'b0, 6, "RESETTING after release");
        check(resetting_pulses == 1, $sformatf("RESETTING rose %0d times while releasing", resetting_pulses));
        spi_read(STATUS, value);
        check(value[5] === 1'b0 && value[2] === 1'b1, $sformatf("STATUS 0x%02x after release", value));
        check(dut.rst_stream_ref_n === 1'b1 && dut.rst_stream_core_n === 1'b1, "stream resets still asserted");
        check(dut.rst_decode_n === 1'b1 && dut.rst_output_n === 1'b1, "path resets still asserted");
        check(sready === 1'b1, "SREADY low after release");
        if (stream_path) begin
            check(hold_fell > stream_core_rose && hold_fell > stream_ref_rose && hold_fell > decode_rose,
                  "read hold lifted before the resets released");
            check(sready_rose > hold_fell && sready_rose > stream_ref_rose, "SREADY rose before the hold lifted");
        end
        if (paths[2]) begin
            check(output_rose > output_fell, "output reset not released");
        end
    endtask

    task automatic test_soft_reset();
        bring_up(8'h04);
        #(2000.0);
        soft_reset_step(3'b001);
        soft_reset_step(3'b010);
        soft_reset_step(3'b100);
        soft_reset_step(3'b011);
        soft_reset_step(3'b111);
    endtask

    task automatic test_lock_loss();
        logic [7:0] value;
        realtime lost;
        realtime failed;
        realtime pll_rise;
        int pll_edges;
        check(unlock_ns > 0.0, "lock_loss needs +pll_unlock_ns");
        spi_write(IRQ_ENABLE, 8'h20);
        spi_write(OUT_START, 8'h33);
        bring_up(8'h48);
        spi_write(SNAPSHOT, 8'h00);
        check(dut.u_pll.CLKOUT !== 1'bx, "PLL output unknown");
        note($sformatf("waiting for the loss of lock at %0.1f ns", unlock_ns));
        glitch_from = unlock_ns;
        glitch_to = unlock_ns + 1000.0;
        if (unlock_ns > $realtime) begin
            #(unlock_ns - $realtime);
        end
        lost = $realtime;
        wait (dut.u_clocks.lock_fail === 1'b1);
        failed = $realtime;
        note($sformatf("loss of lock taken %0.1f ns after LOCK fell", failed - lost));
        check(failed - lost < 4.0 * 44.288, "loss of lock seen late");

        // Check that every core edge after the failure is a REFCLK edge
        #(0.1);
        check(dut.rst_core_n === 1'b0 && dut.rst_decode_n === 1'b0 && dut.rst_stream_ref_n === 1'b0,
              "core not reset at once");
        pll_edges = 0;
        repeat (40) begin
            @(posedge dut.clk);
            pll_rise = $realtime;
            #(0.01);
            if (ref_rise != pll_rise) begin
                pll_edges++;
            end
        end
        check(pll_edges == 0, $sformatf("%0d core edges after the failure were not REFCLK edges", pll_edges));
        expect_core_on(44.288, "on REFCLK after the loss of lock");
        note($sformatf("shortest core clock high phase around the loss of lock %0.3f ns", window_shortest));
        if (window_shortest < 3.0) begin
            note("a PLL pulse was cut short by the forced switch, at the instant the core reset asserts");
        end
        #(1000.0);
        check(lock_pin === 1'b0, "LOCK pin high after the loss");
        check(irq === 1'b1, "IRQ low with LOCK_LOST enabled");
        expect_read(IRQ_STATUS, 8'h20, "LOCK_LOST set, other flags cleared");
        expect_read(CONTROL, 8'h04, "CONTROL at its reset value");
        expect_read(PLL_DIV, 8'h48, "PLL_DIV kept");
        expect_read(IRQ_ENABLE, 8'h20, "IRQ_ENABLE kept");
        expect_read(OUT_START, 8'h10, "OUT_START at its reset value");
        expect_read(DECODE_CYCLES, 8'h00, "counter snapshot cleared");
        spi_read(STATUS, value);
        check(value[2:0] === 3'b000, $sformatf("STATUS 0x%02x after the loss", value));
        check(sready === 1'b0, "SREADY high after the loss");
        spi_write(IRQ_STATUS, 8'h20);
        expect_read(IRQ_STATUS, 8'h00, "LOCK_LOST cleared by W1C");
        #(100.0);
        check(irq === 1'b0, "IRQ high after W1C");

        note("bring-up again");
        bring_up(8'h48);
        check(sready === 1'b1, "SREADY low after the second bring-up");
        expect_read(IRQ_STATUS, 8'h00, "no second loss of lock");
    endtask

    task automatic test_irq();
        logic [7:0] value;
        bring_up(8'h04);
        spi_write(IRQ_ENABLE, 8'h01);
        note("wait for FRAME_DONE");
        wait (irq === 1'b1);
        spi_read(IRQ_STATUS, value);
        check(value[0] === 1'b1, $sformatf("FRAME_DONE not set, IRQ_STATUS 0x%02x", value));
        spi_write(IRQ_STATUS, 8'h01);
        #(100.0);
        check(irq === 1'b0, "IRQ still high after W1C");
        spi_write(IRQ_ENABLE, 8'h00);
        #(100000.0);
        spi_read(IRQ_STATUS, value);
        check(value[4:2] === 3'b111 && value[0] === 1'b1, $sformatf("IRQ_STATUS 0x%02x after 100 us", value));
        check(irq === 1'b0, "IRQ high with every enable clear");
        spi_write(IRQ_ENABLE, 8'h10);
        #(100.0);
        check(irq === 1'b1, "IRQ low with DECODE_ERROR enabled");
        spi_write(IRQ_STATUS, 8'h0C);
        spi_read(IRQ_STATUS, value);
        check(value[3:2] === 2'b00 && value[4] === 1'b1, $sformatf("W1C cleared other bits, 0x%02x", value));
        spi_write(IRQ_STATUS, 8'h3F);
        spi_write(CONTROL, 8'h02);
        spi_read(IRQ_STATUS, value);
        check(value[1] === 1'b1, $sformatf("UNDERFLOW not set when playing stopped, 0x%02x", value));
        check(irq === 1'b0, "IRQ high with DECODE_ERROR clear");
    endtask

    task automatic test_scan();
        note("TEST_MODE with RST_N low across the edge");
        rst_n = 1'b0;
        #(200.0);
        test_mode = 1'b1;
        #(200.0);
        rst_n = 1'b1;
        #(1.0);
        check(dut.rst_core_n === 1'b1 && dut.rst_decode_n === 1'b1 && dut.rst_stream_ref_n === 1'b1,
              "resets not straight from RST_N");
        check(dut.u_pll.RESET === 1'b1, "PLL not held in reset");
        repeat (20) begin
            @(refclk);
            #(0.5);
            check(dut.clk === refclk, "core clock is not REFCLK");
            check(dut.u_spi.shift_clk === refclk, "SCLK registers not on REFCLK");
            check(dut.u_clocks.u_mux.pll_side_clk === refclk, "PLL-side select registers not on REFCLK");
        end
        check(dut.u_spi.bit_count !== 3'd0 || dut.u_spi.shift_in !== 7'd0,
              "SCLK registers held with CS_N high in test mode");

        note("shift through the stand-in chains");
        scan_en = 1'b1;
        force dut.u_clocks.lock_fail = 1'b1;
        for (int n = 0; n < 16; n++) begin
            @(negedge refclk);
            sdata[3:0] = n[3:0] ^ 4'hA;
            @(posedge refclk);
            #(1.0);
            check(dsd[3:0] === (n[3:0] ^ 4'hA), "DSD[3:0] do not carry the scan outputs");
            check(dut.rst_core_n === 1'b1 && dut.rst_output_n === 1'b1, "a shift reset a domain");
        end
        release dut.u_clocks.lock_fail;
        scan_en = 1'b0;
        rst_n = 1'b0;
        #(1.0);
        check(dut.rst_core_n === 1'b0 && dut.rst_stream_core_n === 1'b0, "resets not straight from RST_N");
        #(200.0);
        test_mode = 1'b0;
        #(200.0);
        rst_n = 1'b1;
        #(1000.0);
        expect_read(ID, 8'h4C, "ID after scan and a chip reset");
        expect_core_on(44.288, "on REFCLK after scan");
    endtask

    initial begin
        errors = 0;
        checks = 0;
        unlock_ns = 0.0;
        sdata = 8'h00;
        svalid = 1'b1;
        sframe = 1'b0;
        sclk = 1'b0;
        cs_n = 1'b1;
        mosi = 1'b0;
        rst_n = 1'b0;
        test_mode = 1'b0;
        scan_en = 1'b0;
        clear_times();
        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "bringup";
        end
        void'($value$plusargs("pll_unlock_ns=%f", unlock_ns));
        if ($test$plusargs("pll_unlock_fast")) begin
            test_name = {test_name, "_fast"};
        end
        note($sformatf("test %s", test_name));
        chip_reset();
        if (test_name == "bringup") begin
            test_bringup();
        end else if (test_name == "interlock") begin
            test_interlock();
        end else if (test_name == "counters") begin
            test_counters();
        end else if (test_name == "soft_reset") begin
            test_soft_reset();
        end else if (test_name == "lock_loss" || test_name == "lock_loss_fast") begin
            test_lock_loss();
        end else if (test_name == "irq") begin
            test_irq();
        end else if (test_name == "scan") begin
            test_scan();
        end else begin
            check(1'b0, $sformatf("unknown test %s", test_name));
        end
        #(1000.0);
        if (errors == 0) begin
            $display("PASS %s: %0d checks", test_name, checks);
        end else begin
            $display("FAIL %s: %0d of %0d checks failed", test_name, errors, checks);
        end
        $finish;
    end

    // Stop a hung run
    initial begin
        #(2000000.0);
        $display("FAIL %s: timeout", test_name);
        $finish;
    end

endmodule
