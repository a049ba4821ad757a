// PLL behavioural model

`timescale 1ns/1ps

module pll (
    input  logic       REFCLK,
    input  logic       RESET,
    input  logic [5:0] DIVN,
    input  logic [1:0] DIVM,
    output logic       CLKOUT,
    output logic       LOCK
);

    localparam int LOCK_PERIODS = 1000;

    realtime ref_period;
    realtime last_edge;
    realtime half_period;
    real     unlock_time;
    real     rate;
    int      lock_count;
    logic    unlocked;
    logic    unlock_fast;
    logic    oscillator;

    initial begin
        ref_period = 0.0;
        last_edge = 0.0;
        unlock_time = 0.0;
        lock_count = 0;
        unlocked = 1'b0;
        oscillator = 1'b0;
        LOCK = 1'b0;
        unlock_fast = $test$plusargs("pll_unlock_fast");
        if ($value$plusargs("pll_unlock_ns=%f", unlock_time)) begin
            if (unlock_fast) begin
                $display("[pll] LOCK falls at %0.1f ns, the output then runs at 1.5x", unlock_time);
            end else begin
                $display("[pll] LOCK falls at %0.1f ns, the output then stops", unlock_time);
            end

            // Force the loss of lock, held until the next reset
            #(unlock_time);
            unlocked = 1'b1;
            LOCK = 1'b0;
        end
    end

    // Measure the reference period
    always @(posedge REFCLK) begin
        if (last_edge > 0.0) begin
            ref_period = $realtime - last_edge;
        end
        last_edge = $realtime;
    end

    // Count reference periods to lock
    always @(posedge REFCLK or posedge RESET) begin
        if (RESET !== 1'b0) begin
            lock_count = 0;
            LOCK = 1'b0;
            unlocked = 1'b0;
        end else if (!unlocked && !LOCK) begin
            lock_count = lock_count + 1;
            if (lock_count >= LOCK_PERIODS) begin
                LOCK = 1'b1;
            end
        end
    end

    // Oscillate at REFCLK x DIVN / (DIVM + 1), stopped while any input is unknown
    always begin
        if (RESET !== 1'b0 || (^{DIVN, DIVM}) === 1'bx || DIVN == 6'd0 || ref_period == 0.0
            || (unlocked && !unlock_fast)) begin
            oscillator = 1'b0;
            @(RESET or DIVN or DIVM or unlocked or ref_period);
        end else begin
            rate = real'(DIVN) / (real'(DIVM) + 1.0);
            if (unlocked) begin
                rate = rate * 1.5;
            end
            half_period = ref_period / rate / 2.0;
            oscillator = 1'b1;
            #(half_period);
            oscillator = 1'b0;
            #(half_period);
        end
    end

    assign CLKOUT = oscillator & ~RESET;

endmodule
