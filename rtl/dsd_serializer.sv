// DSD serializer

module dsd_serializer (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        run,
    input  logic [7:0]  out_start,
    input  logic [13:0] level,
    input  logic        full,
    output logic        read_request,
    input  logic        read_grant,
    input  logic        read_valid,
    input  logic [5:0]  read_sample,
    input  logic [17:0] line_map,
    output logic        sample_load,
    output logic [5:0]  dsd,
    output logic        dsdclk,
    output logic        playing,
    output logic        underflow_event
);

    localparam logic [7:0] SILENCE = 8'h69;
    localparam logic [7:0] MAX_START = 8'd160;

    logic        running;
    logic        clock_on;
    logic [4:0]  phase;
    logic [2:0]  period;
    logic        next_valid;
    logic [5:0]  next_sample;
    logic        read_pending;
    logic [13:0] start_level;
    logic [13:0] available;
    logic        start;
    logic        stop;
    logic        boundary;
    logic        hold_clk;
    logic        out_clk;
    logic        out_load;
    logic [5:0]  dsd_next;
    logic        silence_bit;
    // Keep as a net, so that a routed release can put the map in front of
    // the output multiplexer
    (* keep *) logic [5:0] mapped_sample;

    // Start on OUT_START x 64 samples, at least one, or on a full buffer.
    // The ready margin keeps the level just short of 160 x 64, which would otherwise never start.
    always_comb begin
        if (out_start > MAX_START) begin
            start_level = {MAX_START, 6'd0};
        end else begin
            start_level = {out_start, 6'd0};
        end
        available = level + {13'd0, next_valid};
        start = !running && run && ((available >= start_level) || full) && (available != 14'd0);
        stop = running && !run && (phase == 5'd31);
        boundary = running && run && (phase == 5'd31);
        // Fetch the next sample early enough in the period for it to land before the boundary
        read_request = running && run && !next_valid && !read_pending && (level != 14'd0)
                       && (phase != 5'd0) && (phase < 5'd28);
        out_load = boundary || stop;
        sample_load = boundary;
        silence_bit = SILENCE[~period];
        // Give each line its channel, or silence for 6 and 7
        for (int line = 0; line < 6; line++) begin
            if (line_map[3 * line +: 3] < 3'd6) begin
                mapped_sample[line] = next_sample[line_map[3 * line +: 3]];
            end else begin
                mapped_sample[line] = silence_bit;
            end
        end
        if (boundary && next_valid) begin
            dsd_next = mapped_sample;
        end else if (boundary) begin
            dsd_next = {6{silence_bit}};
        end else begin
            dsd_next = '0;
        end
    end

    // Clock the holding and output registers only when they load
    clock_gate u_hold_gate (
        .clk         (clk),
        .enable      (read_valid),
        .test_enable (scan_en),
        .gated_clk   (hold_clk)
    );

    clock_gate u_out_gate (
        .clk         (clk),
        .enable      (out_load),
        .test_enable (scan_en),
        .gated_clk   (out_clk)
    );

    always_ff @(posedge hold_clk or negedge rst_n) begin
        if (!rst_n) begin
            next_sample <= '0;
        end else begin
            next_sample <= read_sample;
        end
    end

    always_ff @(posedge out_clk or negedge rst_n) begin
        if (!rst_n) begin
            dsd <= '0;
        end else begin
            dsd <= dsd_next;
        end
    end

    // Run one sample every 32 cycles. When RUN falls, finish the period so that the sample on the
    // lines is clocked and DSDCLK ends without a short pulse.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 1'b0;
            clock_on <= 1'b0;
            phase <= '0;
            period <= '0;
            next_valid <= 1'b0;
            read_pending <= 1'b0;
            dsdclk <= 1'b0;
            playing <= 1'b0;
            underflow_event <= 1'b0;
        end else begin
            underflow_event <= boundary && !next_valid;
            if (read_grant) begin
                read_pending <= 1'b1;
            end
            if (read_valid) begin
                read_pending <= 1'b0;
                next_valid <= 1'b1;
            end
            // Leave DSDCLK low until the first sample is on the lines
            if (start) begin
                running <= 1'b1;
                clock_on <= 1'b0;
                phase <= 5'd1;
                period <= '0;
            end
            if (running) begin
                phase <= phase + 5'd1;
            end
            if (clock_on && (phase == 5'd15)) begin
                dsdclk <= 1'b1;
            end
            if (boundary) begin
                clock_on <= 1'b1;
                dsdclk <= 1'b0;
                period <= period + 3'd1;
                next_valid <= 1'b0;
                playing <= next_valid;
            end
            if (stop) begin
                running <= 1'b0;
                clock_on <= 1'b0;
                dsdclk <= 1'b0;
                playing <= 1'b0;
            end
        end
    end

endmodule
