// Scan shift bench

`timescale 1ns/1ps

module scan_shift_tb;

    localparam int CHAINS = 4;
    localparam realtime SCAN_HALF = 25.0;
    localparam realtime RELEASE_AFTER_FALL = 5.0;
    localparam realtime CHECK_AFTER_FALL = 15.0;
    localparam realtime DRIVE_AFTER_CHECK = 5.0;
    localparam realtime MODE_SETUP = 110.0;
    localparam realtime RESET_LOW = 600.0;
    localparam int SETTLE_CYCLES = 4;
    localparam int REPORT_LIMIT = 10;
    localparam int STOP_LIMIT = 200;
    localparam int KINDS = 4;
    localparam int OUTPUT_ERROR = 0;
    localparam int STATE_ERROR = 1;
    localparam int RESET_ERROR = 2;
    localparam int PLL_ERROR = 3;
    localparam int PROGRESS_STEPS = 4;

    `include "scan_chains.svh"

    logic               clock;
    logic               reset_n;
    logic               test_mode;
    logic               scan_enable;
    logic [3:0]         scan_in;
    wire  [3:0]         scan_out;

    logic [LONGEST-1:0] expected [CHAINS];
    logic [LONGEST-1:0] mask [CHAINS];
    logic [LONGEST-1:0] falling [CHAINS];
    logic [LONGEST-1:0] unreset [CHAINS];
    logic [LONGEST-1:0] state;
    logic [LONGEST-1:0] reset_off;
    logic [31:0]        random_state;
    string              first_error;
    string              kind_first [KINDS];
    int                 kind_errors [KINDS];
    int                 errors;
    int                 state_checks;
    int                 output_checks;
    int                 unknown_outputs;
    int                 pll_checks;
    int                 cycles;

`ifdef CHIP_LEVEL
    wire                sready;
    wire                miso;
    wire                irq;
    wire                lock_pin;
    wire  [5:0]         dsd;
    wire                dsdclk;

    ludlow dut (
        .SDATA     ({4'b0000, scan_in}),
        .SVALID    (1'b0),
        .SFRAME    (1'b0),
        .SREADY    (sready),
        .SCLK      (1'b0),
        .CS_N      (1'b1),
        .MOSI      (1'b0),
        .MISO      (miso),
        .IRQ       (irq),
        .LOCK      (lock_pin),
        .DSD       (dsd),
        .DSDCLK    (dsdclk),
        .REFCLK    (clock),
        .RST_N     (reset_n),
        .TEST_MODE (test_mode),
        .SCAN_EN   (scan_enable)
    );

    assign scan_out = dsd[3:0];
`else
    dst_engine dut (
        .clk            (clock),
        .rst_n          (reset_n),
        .tw_valid       (1'b0),
        .tw_ready       (),
        .tw_prob        (1'b0),
        .tw_bank        (3'd0),
        .tw_addr        (9'd0),
        .tw_data        (64'd0),
        .fp_valid       (1'b0),
        .fp_ready       (),
        .fp_channels    (3'd0),
        .fp_half        (1'b0),
        .fp_table_m1    (36'd0),
        .fp_coef_sum    (96'd0),
        .cs_valid       (1'b0),
        .cs_ready       (),
        .cs_data        (64'd0),
        .db_valid       (),
        .db_ready       (1'b0),
        .db_bit         (),
        .db_channel     (),
        .db_last        (),
        .eng_busy       (),
        .eng_frame_done (),
        .eng_error      (),
        .scan_in        (scan_in),
        .scan_out       (scan_out),
        .scan_en        (scan_enable),
        .test_mode      (test_mode)
    );
`endif

    initial begin
        clock = 1'b0;
        forever begin
            #(SCAN_HALF);
            clock = ~clock;
        end
    end

    // Flush each line, so that progress shows while the run goes on
    task automatic note(input string message);
        $display("[%0.3f us] %s", $realtime / 1000.0, message);
        $fflush();
    endtask

    task automatic error(input int kind, input string message);
        errors++;
        kind_errors[kind]++;
        if (errors == 1) begin
            first_error = message;
        end
        if (kind_errors[kind] == 1) begin
            kind_first[kind] = message;
        end
        if (errors <= REPORT_LIMIT) begin
            $display("[%0.3f us] ERROR %s", $realtime / 1000.0, message);
            $fflush();
        end
    endtask

    function automatic string kind_name(input int kind);
        case (kind)
            OUTPUT_ERROR: return "output";
            STATE_ERROR: return "flop state";
            RESET_ERROR: return "flop reset";
            default: return "PLL reset";
        endcase
    endfunction

    function automatic logic next_bit();
        random_state ^= random_state << 13;
        random_state ^= random_state >> 17;
        random_state ^= random_state << 5;
        return random_state[0];
    endfunction

    // Compare every flop of a chain with the expected contents, and check its reset pins
    task automatic check_chain(input int chain, input string when);
        int length;
        int reported;
        length = chain_length(chain);
        sample_chain(chain, state, reset_off);
        state_checks++;
        if ((state & mask[chain]) !== (expected[chain] & mask[chain])) begin
            reported = 0;
            for (int position = 0; position < length; position++) begin
                if (state[position] !== expected[chain][position] && reported < 3) begin
                    error(STATE_ERROR, $sformatf("%s: chain %0d flop %0d (%s) holds %b, expected %b", when, chain,
                                                 position, flop_name(chain, position), state[position],
                                                 expected[chain][position]));
                    reported++;
                end
            end
        end
        if ((~reset_off & mask[chain]) !== '0) begin
            for (int position = 0; position < length; position++) begin
                if (reset_off[position] !== 1'b1) begin
                    error(RESET_ERROR, $sformatf("%s: chain %0d flop %0d (%s) has its reset at %b", when, chain,
                                                 position, flop_name(chain, position), reset_off[position]));
                    break;
                end
            end
        end
    endtask

    // Move the expected contents on by the flops of one clock edge
    task automatic shift_expected(input logic falling_edge);
        logic [LONGEST-1:0] moved;
        logic [LONGEST-1:0] edge_flops;
        for (int chain = 0; chain < CHAINS; chain++) begin
            moved = {expected[chain][LONGEST-2:0], scan_in[chain]};
            edge_flops = falling_edge ? falling[chain] : ~falling[chain];
            expected[chain] = (moved & edge_flops) | (expected[chain] & ~edge_flops);
        end
    endtask

    // Check the chain's output against its last flop's expected bit, unless that bit is the
    // unknown first content of a flop without a reset
    task automatic check_output(input int chain, input string when);
        logic bit_expected;
        bit_expected = expected[chain][chain_length(chain) - 1];
        if ($isunknown(bit_expected)) begin
            unknown_outputs++;
            return;
        end
        output_checks++;
        if (scan_out[chain] !== bit_expected) begin
            error(OUTPUT_ERROR, $sformatf("%s: scan_out[%0d] is %b, expected %b", when, chain, scan_out[chain],
                                          bit_expected));
        end
    endtask

`ifdef CHIP_LEVEL
    // Hold the PLL in reset through test mode, checked at every REFCLK edge and on any change
    always @(posedge clock or negedge clock) begin
        if (test_mode === 1'b1) begin
            pll_checks++;
            if (dut.u_pll.RESET !== 1'b1) begin
                error(PLL_ERROR, $sformatf("u_pll RESET is %b in test mode", dut.u_pll.RESET));
            end
        end
    end

    always @(dut.u_pll.RESET) begin
        if (test_mode === 1'b1 && dut.u_pll.RESET !== 1'b1) begin
            error(PLL_ERROR, $sformatf("u_pll RESET changed to %b in test mode", dut.u_pll.RESET));
        end
    end
`endif

    initial begin
        int total;
        int step;
        reset_n = 1'b0;
        test_mode = 1'b0;
        scan_enable = 1'b0;
        scan_in = 4'b0000;
        errors = 0;
        for (int kind = 0; kind < KINDS; kind++) begin
            kind_errors[kind] = 0;
        end
        state_checks = 0;
        output_checks = 0;
        unknown_outputs = 0;
        pll_checks = 0;
        cycles = 0;
        random_state = 32'h2545_f491;
        if ($value$plusargs("seed=%h", random_state)) begin
            note($sformatf("pattern seed 0x%08x", random_state));
        end
        for (int chain = 0; chain < CHAINS; chain++) begin
            mask[chain] = '0;
            for (int position = 0; position < chain_length(chain); position++) begin
                mask[chain][position] = 1'b1;
            end
            falling_flops(chain, falling[chain]);
            unreset_flops(chain, unreset[chain]);
        end

        // Give every flop a clock-to-output delay, so that no flop behind a deeper clock tree
        // branch samples its neighbour's new value in the same time step
        annotate_clock_to_q();
        note($sformatf("chains of %0d, %0d, %0d and %0d flops, shift clock %0.0f ns",
                       chain_length(0), chain_length(1), chain_length(2), chain_length(3), 2.0 * SCAN_HALF));

        // Enter test mode with RST_N low
        #(MODE_SETUP);
        test_mode = 1'b1;
        note("TEST_MODE high with RST_N low");

        // Release RST_N in the low phase before the first shift edge, since any edge with
        // SCAN_EN low would capture unknown data from the flops without a reset
        #(RESET_LOW);
        @(negedge clock);
        #(RELEASE_AFTER_FALL);
        reset_n = 1'b1;
        note("RST_N released");
        #(CHECK_AFTER_FALL - RELEASE_AFTER_FALL);

        // Take the state after reset as the chains' first contents, known except in flops
        // without a reset
        for (int chain = 0; chain < CHAINS; chain++) begin
            sample_chain(chain, state, reset_off);
            expected[chain] = state;
            if ($countones(unreset[chain]) > 0) begin
                note($sformatf("chain %0d: %0d flops without a reset", chain, $countones(unreset[chain])));
            end
            if ($isunknown(state & mask[chain] & ~unreset[chain])) begin
                for (int position = 0; position < chain_length(chain); position++) begin
                    if ($isunknown(state[position]) && !unreset[chain][position]) begin
                        error(STATE_ERROR, $sformatf("after reset: chain %0d flop %0d (%s) holds %b", chain,
                                                     position, flop_name(chain, position), state[position]));
                        break;
                    end
                end
            end
            check_chain(chain, "after reset");
        end

        // Shift the pattern in and the reset state and the pattern out
        // Inputs change and the chains are checked away from both clock edges, since the
        // chip's chains hold falling-edge flops.
        for (int chain = 0; chain < CHAINS; chain++) begin
            check_output(chain, "shift cycle 0");
        end
        #(DRIVE_AFTER_CHECK);
        scan_enable = 1'b1;
        total = 2 * LONGEST;
        step = (total + PROGRESS_STEPS - 1) / PROGRESS_STEPS;
        note($sformatf("SCAN_EN high, shifting %0d cycles", total));
        for (int cycle = 1; cycle <= total; cycle++) begin
            for (int chain = 0; chain < CHAINS; chain++) begin
                scan_in[chain] = next_bit();
            end
            @(posedge clock);
            shift_expected(1'b0);
            @(negedge clock);
            shift_expected(1'b1);
            #(CHECK_AFTER_FALL);
            cycles = cycle;
            for (int chain = 0; chain < CHAINS; chain++) begin
                check_output(chain, $sformatf("shift cycle %0d", cycle));
                check_chain(chain, $sformatf("shift cycle %0d", cycle));
            end
            if (cycle % step == 0 || cycle == total) begin
                note($sformatf("shift cycle %0d of %0d, %0d errors", cycle, total, errors));
            end
            // Stop a failing run once the first pattern bits have had time to reach the outputs
            if (errors >= STOP_LIMIT && cycle > LONGEST + SETTLE_CYCLES) begin
                note($sformatf("shift stopped at cycle %0d after %0d errors", cycle, errors));
                break;
            end
            #(DRIVE_AFTER_CHECK);
        end

        // Leave test mode with RST_N low
        scan_enable = 1'b0;
        repeat (SETTLE_CYCLES) @(negedge clock);
        reset_n = 1'b0;
        repeat (SETTLE_CYCLES) @(negedge clock);
        test_mode = 1'b0;
        note("TEST_MODE low with RST_N low");
        repeat (SETTLE_CYCLES) @(negedge clock);

        note($sformatf("%0d shift cycles, %0d output checks, %0d chain state checks",
                       cycles, output_checks, state_checks));
        if (unknown_outputs > 0) begin
            note($sformatf("%0d output bits not compared, from flops without a reset", unknown_outputs));
        end
`ifdef CHIP_LEVEL
        note($sformatf("u_pll RESET checked at %0d REFCLK edges in test mode", pll_checks));
        if (pll_checks == 0) begin
            error(PLL_ERROR, "u_pll RESET never checked");
        end
`endif
        for (int kind = 0; kind < KINDS; kind++) begin
            if (kind_errors[kind] > 0) begin
                note($sformatf("%0d %s errors, first: %s", kind_errors[kind], kind_name(kind), kind_first[kind]));
            end
        end
        if (errors == 0 && cycles == total && output_checks > 0) begin
            $display("SCAN BENCH PASS");
        end else if (errors == 0) begin
            $display("SCAN BENCH FAIL: the shift stopped after %0d of %0d cycles", cycles, total);
        end else begin
            $display("SCAN BENCH FAIL: %s (%0d errors)", first_error, errors);
        end
        $finish;
    end

endmodule
