// SPI target

module spi_target (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       test_mode,
    input  logic       scan_clk,
    input  logic       sclk,
    input  logic       cs_n,
    input  logic       mosi,
    output logic       miso,
    output logic       access_valid,
    output logic       access_write,
    output logic [6:0] access_address,
    output logic [7:0] access_data,
    input  logic [7:0] read_data
);

    typedef enum logic [1:0] {
        PHASE_COMMAND,
        PHASE_TURNAROUND,
        PHASE_DATA
    } phase_t;

    logic       shift_clk;
    logic       cs_high;
    logic       sclk_enable;
    logic       cs_wait_rst_n;
    logic       cs_wait;
    logic       unit_rst_n;
    logic       shift_rst_n;
    logic [2:0] bit_count;
    logic [6:0] shift_in;
    logic [7:0] byte_in;
    logic       byte_done;
    phase_t     phase;
    logic       reading;
    logic [6:0] address;
    logic       request_toggle;
    logic       request_write;
    logic [6:0] request_address;
    logic [7:0] request_data;
    logic       reply_sclk;
    logic [7:0] shift_out;
    logic       request_sync;
    logic       request_seen;
    logic       reply_toggle;
    logic [7:0] read_hold;

    // Release the SCLK side while CS_N is high, so that SCLK is idle at the release
    synchronizer u_cs_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (cs_n),
        .q     (cs_high)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sclk_enable <= 1'b0;
        end else if (cs_high) begin
            sclk_enable <= 1'b1;
        end
    end

    // Hold the shift register after the release until CS_N has been high, so that a
    // transfer under way at the release is discarded whole. The synchronized copy of
    // CS_N is two core cycles old and cannot rule out a fall since.
    assign cs_wait_rst_n = test_mode ? rst_n : ~(cs_n & sclk_enable);

    always_ff @(posedge clk or negedge cs_wait_rst_n) begin
        if (!cs_wait_rst_n) begin
            cs_wait <= 1'b0;
        end else begin
            cs_wait <= cs_wait | ~sclk_enable;
        end
    end

    assign unit_rst_n = test_mode ? rst_n : sclk_enable;
    assign shift_rst_n = test_mode ? rst_n : (sclk_enable & ~cs_wait & ~cs_n);

    // Clock the SCLK side from the scan clock in test mode, so that its registers shift
    sg13g2_mux2_1 u_sclk_test_mux (
        .A0 (sclk),
        .A1 (scan_clk),
        .S  (test_mode),
        .X  (shift_clk)
    );

    // Shift in on rising SCLK
    assign byte_done = (bit_count == 3'd7);
    assign byte_in = {shift_in, mosi};

    always_ff @(posedge shift_clk or negedge shift_rst_n) begin
        if (!shift_rst_n) begin
            bit_count <= 3'd0;
            shift_in <= 7'd0;
            phase <= PHASE_COMMAND;
            reading <= 1'b0;
            address <= 7'd0;
        end else begin
            bit_count <= bit_count + 3'd1;
            shift_in <= byte_in[6:0];
            if (byte_done) begin
                case (phase)
                    PHASE_COMMAND: begin
                        reading <= byte_in[7];
                        address <= byte_in[6:0];
                        if (byte_in[7]) begin
                            phase <= PHASE_TURNAROUND;
                        end else begin
                            phase <= PHASE_DATA;
                        end
                    end
                    PHASE_TURNAROUND: begin
                        phase <= PHASE_DATA;
                    end
                    default: begin
                        address <= address + 7'd1;
                    end
                endcase
            end
        end
    end

    // Request accesses from the core, held until the next one
    always_ff @(posedge shift_clk or negedge unit_rst_n) begin
        if (!unit_rst_n) begin
            request_toggle <= 1'b0;
            request_write <= 1'b0;
            request_address <= 7'd0;
            request_data <= 8'd0;
        end else if (byte_done && phase == PHASE_COMMAND && byte_in[7]) begin
            request_toggle <= ~request_toggle;
            request_write <= 1'b0;
            request_address <= byte_in[6:0];
        end else if (byte_done && phase == PHASE_DATA && !reading) begin
            request_toggle <= ~request_toggle;
            request_write <= 1'b1;
            request_address <= address;
            request_data <= byte_in;
        end else if (bit_count == 3'd0 && phase == PHASE_DATA && reading) begin
            // Fetch the next address while this byte goes out
            request_toggle <= ~request_toggle;
            request_write <= 1'b0;
            request_address <= address + 7'd1;
        end
    end

    synchronizer u_reply_sync (
        .clk   (shift_clk),
        .rst_n (unit_rst_n),
        .d     (reply_toggle),
        .q     (reply_sclk)
    );

    // Shift out on falling SCLK, loading only answered reads
    always_ff @(negedge shift_clk or negedge shift_rst_n) begin
        if (!shift_rst_n) begin
            shift_out <= 8'd0;
        end else if (bit_count == 3'd0 && phase == PHASE_DATA && reading) begin
            shift_out <= (reply_sclk == request_toggle) ? read_hold : 8'd0;
        end else begin
            shift_out <= {shift_out[6:0], 1'b0};
        end
    end

    assign miso = shift_out[7];

    // Take requests on the core clock and answer them
    synchronizer u_request_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (request_toggle),
        .q     (request_sync)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_seen <= 1'b0;
            access_valid <= 1'b0;
            access_write <= 1'b0;
            access_address <= 7'd0;
            access_data <= 8'd0;
            reply_toggle <= 1'b0;
            read_hold <= 8'd0;
        end else begin
            request_seen <= request_sync;
            access_valid <= request_sync ^ request_seen;
            if (request_sync ^ request_seen) begin
                access_write <= request_write;
                access_address <= request_address;
                access_data <= request_data;
            end
            if (access_valid) begin
                reply_toggle <= ~reply_toggle;
            end
            if (access_valid && !access_write) begin
                read_hold <= read_data;
            end
        end
    end

endmodule
