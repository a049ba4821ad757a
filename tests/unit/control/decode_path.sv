// Decode path stand-in for the control benches

module decode_path (
    input  logic       refclk,
    input  logic       clk,
    input  logic       rst_stream_ref_n,
    input  logic       rst_stream_core_n,
    input  logic       rst_decode_n,
    input  logic       rst_output_n,
    input  logic       stream_accept_ref,
    input  logic       stream_read_hold,
    input  logic       stream_cut,
    input  logic [7:0] sdata,
    input  logic       svalid,
    input  logic       sframe,
    output logic       sready,
    output logic [5:0] dsd,
    output logic       dsdclk,
    input  logic       run,
    input  logic [7:0] out_start,
    input  logic [17:0] line_map,
    output logic       sample_load,
    output logic       busy,
    output logic       playing,
    output logic       frame_done_event,
    output logic       underflow_event,
    output logic       stray_event,
    output logic       header_error_event,
    output logic       decode_error_event,
    output logic       bit_event,
    input  logic       scan_en,
    input  logic       test_mode,
    input  logic [3:0] scan_in,
    output logic [3:0] scan_out
);

    logic [15:0] bytes_taken;
    logic [15:0] bytes_read;
    logic [15:0] busy_cycles;
    logic [4:0]  dsd_divider;
    logic [1:0]  bit_phase;
    int          cut_count;

    // Raise SREADY one edge after the accept level
    always_ff @(posedge refclk or negedge rst_stream_ref_n) begin
        if (!rst_stream_ref_n) begin
            sready <= 1'b0;
            bytes_taken <= 16'd0;
        end else begin
            sready <= stream_accept_ref;
            if (svalid && sready) begin
                bytes_taken <= bytes_taken + 16'd1;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_stream_core_n) begin
        if (!rst_stream_core_n) begin
            bytes_read <= 16'd0;
        end else if (!stream_read_hold && bytes_read != bytes_taken) begin
            bytes_read <= bytes_read + 16'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_decode_n) begin
        if (!rst_decode_n) begin
            cut_count <= 0;
        end else if (stream_cut) begin
            cut_count <= cut_count + 1;
        end
    end

    // Decode while RUN, a bit every fourth cycle, with events at fixed counts
    always_ff @(posedge clk or negedge rst_decode_n) begin
        if (!rst_decode_n) begin
            busy <= 1'b0;
            busy_cycles <= 16'd0;
            bit_phase <= 2'd0;
            bit_event <= 1'b0;
            frame_done_event <= 1'b0;
            stray_event <= 1'b0;
            header_error_event <= 1'b0;
            decode_error_event <= 1'b0;
        end else begin
            busy <= run;
            bit_event <= 1'b0;
            frame_done_event <= 1'b0;
            stray_event <= 1'b0;
            header_error_event <= 1'b0;
            decode_error_event <= 1'b0;
            if (busy) begin
                busy_cycles <= busy_cycles + 16'd1;
                bit_phase <= bit_phase + 2'd1;
                bit_event <= (bit_phase == 2'd3);
                frame_done_event <= (busy_cycles[9:0] == 10'd1000);
                stray_event <= (busy_cycles[10:0] == 11'd1500);
                header_error_event <= (busy_cycles[11:0] == 12'd3000);
                decode_error_event <= (busy_cycles[12:0] == 13'd6000);
            end
        end
    end

    // Play with DSDCLK at clk / 32
    always_ff @(posedge clk or negedge rst_output_n) begin
        if (!rst_output_n) begin
            playing <= 1'b0;
            underflow_event <= 1'b0;
            dsd_divider <= 5'd0;
            dsdclk <= 1'b0;
            dsd <= 6'd0;
        end else begin
            playing <= run;
            underflow_event <= playing && !run;
            if (playing) begin
                dsd_divider <= dsd_divider + 5'd1;
                if (dsd_divider == 5'd15) begin
                    dsdclk <= 1'b1;
                end
                if (dsd_divider == 5'd31) begin
                    dsdclk <= 1'b0;
                    dsd <= dsd + 6'd1;
                end
            end else begin
                dsdclk <= 1'b0;
                dsd <= 6'd0;
            end
        end
    end

    // Load a sample at the end of each DSDCLK period
    assign sample_load = playing && dsd_divider == 5'd31;

    // Shift one scan flop a chain
    always_ff @(posedge clk) begin
        if (test_mode && scan_en) begin
            scan_out <= scan_in;
        end
    end

    logic unused;
    assign unused = ^{sdata, sframe, out_start};

endmodule
