// PLL model bench

`timescale 1ns/1ps

module tb_pll_model;

    localparam realtime REF_HALF = 22.144;

    logic       refclk;
    logic       reset;
    logic [5:0] divn;
    logic [1:0] divm;
    wire        clkout;
    wire        lock;

    int         errors;
    int         checks;
    int         ref_edges;
    real        unlock_ns;
    logic       unlock_fast;

    pll dut (
        .REFCLK (refclk),
        .RESET  (reset),
        .DIVN   (divn),
        .DIVM   (divm),
        .CLKOUT (clkout),
        .LOCK   (lock)
    );

    initial begin
        refclk = 1'b0;
        forever begin
            #(REF_HALF);
            refclk = ~refclk;
        end
    end

    always @(posedge refclk) begin
        ref_edges++;
    end

    task automatic check(input logic condition, input string message);
        checks++;
        if (!condition) begin
            errors++;
            $display("[%0.3f us] ERROR %s", $realtime / 1000.0, message);
        end
    endtask

    // Measure the average period and high time over 16 output periods
    task automatic expect_output(input realtime expected);
        realtime first;
        realtime rose;
        realtime high;
        @(posedge clkout);
        first = $realtime;
        high = 0.0;
        repeat (16) begin
            rose = $realtime;
            @(negedge clkout);
            high = high + ($realtime - rose);
            @(posedge clkout);
        end
        check(($realtime - first) / 16.0 > expected - 0.01 && ($realtime - first) / 16.0 < expected + 0.01,
              $sformatf("DIVN %0d DIVM %0d: period %0.4f ns, expected %0.4f ns",
                        divn, divm, ($realtime - first) / 16.0, expected));
        check(high / ($realtime - first) > 0.49 && high / ($realtime - first) < 0.51,
              $sformatf("duty %0.3f", high / ($realtime - first)));
    endtask

    task automatic lock_after_reset();
        int start;
        @(negedge refclk);
        reset = 1'b0;
        start = ref_edges;
        @(posedge lock);
        check(ref_edges - start == 1000, $sformatf("LOCK after %0d reference periods", ref_edges - start));
    endtask

    initial begin
        errors = 0;
        checks = 0;
        ref_edges = 0;
        unlock_ns = 0.0;
        unlock_fast = $test$plusargs("pll_unlock_fast");
        void'($value$plusargs("pll_unlock_ns=%f", unlock_ns));
        reset = 1'b1;
        divn = 6'd4;
        divm = 2'd0;

        $display("[%0.3f us] output and LOCK held low in reset", $realtime / 1000.0);
        repeat (50) begin
            @(refclk);
            check(clkout === 1'b0 && lock === 1'b0, "output or LOCK active in reset");
        end

        $display("[%0.3f us] lock and output rate", $realtime / 1000.0);
        lock_after_reset();
        expect_output(11.072);

        // Change the dividers only under reset, as the chip does
        for (int n = 0; n < 3; n++) begin
            reset = 1'b1;
            #(0.001);
            check(lock === 1'b0, "LOCK did not fall at once with RESET");
            #(100.0);
            check(clkout === 1'b0, "output running in reset");
            divn = (n == 0) ? 6'd8 : (n == 1) ? 6'd6 : 6'd5;
            divm = (n == 0) ? 2'd1 : (n == 1) ? 2'd2 : 2'd0;
            lock_after_reset();
            expect_output(2.0 * REF_HALF * (real'(divm) + 1.0) / real'(divn));
        end

        if (unlock_ns > 0.0) begin
            $display("[%0.3f us] forced loss of lock", $realtime / 1000.0);
            check(unlock_ns > $realtime, "+pll_unlock_ns before the checks are done");
            @(negedge lock);
            check($realtime > unlock_ns - 0.001 && $realtime < unlock_ns + 0.001,
                  $sformatf("LOCK fell at %0.3f ns", $realtime));
            #(20.0);
            if (unlock_fast) begin
                expect_output(2.0 * REF_HALF / 5.0 / 1.5);
            end else begin
                #(20.0);
                check(clkout === 1'b0, "output still running");
                #(1000.0);
                check(clkout === 1'b0, "output restarted");
            end
            check(lock === 1'b0, "LOCK back without a reset");
            reset = 1'b1;
            #(100.0);
            lock_after_reset();
            expect_output(2.0 * REF_HALF / 5.0);
        end

        if (errors == 0) begin
            $display("PASS pll_model: %0d checks", checks);
        end else begin
            $display("FAIL pll_model: %0d of %0d checks failed", errors, checks);
        end
        $finish;
    end

endmodule
