// Chip data path around the decode engine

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

    localparam int TAPS = dst_pkg::TAPS;
    localparam int BANKS = (TAPS + 6) / 7;
    localparam int CHUNKS = (128 + TAPS - 1) / TAPS;

    // Stream bytes on the core side
    logic        fifo_valid;
    logic        fifo_ready;
    logic [7:0]  fifo_data;
    logic        fifo_frame;

    // Ring clients
    logic        parse_available;
    logic        parse_start;
    logic        parse_done;
    logic        parse_skip;
    logic        parse_byte_valid;
    logic        parse_byte_ready;
    logic [7:0]  parse_byte;
    logic        fetch_start;
    logic        fetch_stop;
    logic [12:0] fetch_offset;
    logic        fetch_byte_valid;
    logic        fetch_byte_ready;
    logic [7:0]  fetch_byte;
    logic        fetch_idle;
    logic [12:0] coded_start;

    // Chip side of the engine ports
    logic        parser_tw_valid;
    logic        parser_tw_prob;
    logic [2:0]  parser_tw_bank;
    logic [8:0]  parser_tw_addr;
    logic [63:0] parser_tw_data;
    logic        parser_fp_valid;
    logic [2:0]  parser_fp_channels;
    logic        parser_fp_half;
    logic [35:0] parser_fp_table_m1;
    logic [95:0] parser_fp_coef_sum;
    logic        fetch_cs_valid;
    logic [63:0] fetch_cs_data;
    logic        buffer_db_ready;

    // Engine inputs, registered
    logic        tw_valid;
    logic        tw_prob;
    logic [2:0]  tw_bank;
    logic [8:0]  tw_addr;
    logic [63:0] tw_data;
    logic        fp_valid;
    logic [2:0]  fp_channels;
    logic        fp_half;
    logic [35:0] fp_table_m1;
    logic [95:0] fp_coef_sum;
    logic        cs_valid;
    logic [63:0] cs_data;
    logic        db_ready;

    // Engine outputs, before and after their flops
    logic        engine_tw_ready;
    logic        engine_fp_ready;
    logic        engine_cs_ready;
    logic        engine_db_valid;
    logic        engine_db_bit;
    logic [2:0]  engine_db_channel;
    logic        engine_db_last;
    logic        engine_busy;
    logic        engine_frame_done;
    logic        engine_error;
    logic        tw_ready;
    logic        fp_ready;
    logic        cs_ready;
    logic        db_valid;
    logic        db_bit;
    logic [2:0]  db_channel;
    logic        db_last;
    logic        eng_busy;
    logic        eng_frame_done;
    logic        eng_error;

    // Output side
    logic        decode_active;
    logic        sample_request;
    logic        sample_grant;
    logic        sample_valid;
    logic [5:0]  sample;
    logic [13:0] buffer_level;
    logic        buffer_full;

    stream_port u_stream (
        .refclk     (refclk),
        .clk        (clk),
        .rst_ref_n  (rst_stream_ref_n),
        .rst_core_n (rst_stream_core_n),
        .accept     (stream_accept_ref),
        .read_hold  (stream_read_hold),
        .sdata      (sdata),
        .svalid     (svalid),
        .sframe     (sframe),
        .sready     (sready),
        .out_valid  (fifo_valid),
        .out_ready  (fifo_ready),
        .out_data   (fifo_data),
        .out_frame  (fifo_frame)
    );

    frame_ring u_ring (
        .clk              (clk),
        .rst_n            (rst_decode_n),
        .in_valid         (fifo_valid),
        .in_ready         (fifo_ready),
        .in_data          (fifo_data),
        .in_frame         (fifo_frame),
        .stream_cut       (stream_cut),
        .stray_event      (stray_event),
        .parse_available  (parse_available),
        .parse_start      (parse_start),
        .parse_done       (parse_done),
        .parse_skip       (parse_skip),
        .parse_byte_valid (parse_byte_valid),
        .parse_byte_ready (parse_byte_ready),
        .parse_byte       (parse_byte),
        .fetch_start      (fetch_start),
        .fetch_stop       (fetch_stop),
        .fetch_offset     (fetch_offset),
        .fetch_byte_valid (fetch_byte_valid),
        .fetch_byte_ready (fetch_byte_ready),
        .fetch_byte       (fetch_byte),
        .frame_finished   (eng_frame_done)
    );

    // Give the parser the bank geometry as constant ports
    frame_parser u_parser (
        .clk                (clk),
        .rst_n              (rst_decode_n),
        .taps               (8'(TAPS)),
        .banks_m1           (3'(BANKS - 1)),
        .chunks_m1          (2'(CHUNKS - 1)),
        .frame_available    (parse_available),
        .read_start         (parse_start),
        .frame_done         (parse_done),
        .frame_skip         (parse_skip),
        .byte_valid         (parse_byte_valid),
        .byte_ready         (parse_byte_ready),
        .byte_data          (parse_byte),
        .tw_valid           (parser_tw_valid),
        .tw_ready           (tw_ready),
        .tw_prob            (parser_tw_prob),
        .tw_bank            (parser_tw_bank),
        .tw_addr            (parser_tw_addr),
        .tw_data            (parser_tw_data),
        .fp_valid           (parser_fp_valid),
        .fp_ready           (fp_ready),
        .fp_channels        (parser_fp_channels),
        .fp_half            (parser_fp_half),
        .fp_table_m1        (parser_fp_table_m1),
        .fp_coef_sum        (parser_fp_coef_sum),
        .eng_busy           (eng_busy),
        .eng_frame_done     (eng_frame_done),
        .fetch_idle         (fetch_idle),
        .coded_start        (coded_start),
        .header_error_event (header_error_event)
    );

    coded_fetch u_fetch (
        .clk            (clk),
        .rst_n          (rst_decode_n),
        .fp_ready       (fp_ready),
        .eng_frame_done (eng_frame_done),
        .coded_start    (coded_start),
        .read_start     (fetch_start),
        .read_stop      (fetch_stop),
        .read_offset    (fetch_offset),
        .byte_valid     (fetch_byte_valid),
        .byte_ready     (fetch_byte_ready),
        .byte_data      (fetch_byte),
        .cs_valid       (fetch_cs_valid),
        .cs_ready       (cs_ready),
        .cs_data        (fetch_cs_data),
        .idle           (fetch_idle)
    );

    // Register every engine input on the chip side
    always_ff @(posedge clk or negedge rst_decode_n) begin
        if (!rst_decode_n) begin
            tw_valid <= 1'b0;
            fp_valid <= 1'b0;
            cs_valid <= 1'b0;
        end else begin
            tw_valid <= parser_tw_valid;
            fp_valid <= parser_fp_valid;
            cs_valid <= fetch_cs_valid;
        end
    end

    always_ff @(posedge clk) begin
        tw_prob <= parser_tw_prob;
        tw_bank <= parser_tw_bank;
        tw_addr <= parser_tw_addr;
        tw_data <= parser_tw_data;
        fp_channels <= parser_fp_channels;
        fp_half <= parser_fp_half;
        fp_table_m1 <= parser_fp_table_m1;
        fp_coef_sum <= parser_fp_coef_sum;
        cs_data <= fetch_cs_data;
    end

    always_ff @(posedge clk or negedge rst_output_n) begin
        if (!rst_output_n) begin
            db_ready <= 1'b0;
        end else begin
            db_ready <= buffer_db_ready;
        end
    end

    dst_engine u_engine (
        .clk            (clk),
        .rst_n          (rst_decode_n),
        .tw_valid       (tw_valid),
        .tw_ready       (engine_tw_ready),
        .tw_prob        (tw_prob),
        .tw_bank        (tw_bank),
        .tw_addr        (tw_addr),
        .tw_data        (tw_data),
        .fp_valid       (fp_valid),
        .fp_ready       (engine_fp_ready),
        .fp_channels    (fp_channels),
        .fp_half        (fp_half),
        .fp_table_m1    (fp_table_m1),
        .fp_coef_sum    (fp_coef_sum),
        .cs_valid       (cs_valid),
        .cs_ready       (engine_cs_ready),
        .cs_data        (cs_data),
        .db_valid       (engine_db_valid),
        .db_ready       (db_ready),
        .db_bit         (engine_db_bit),
        .db_channel     (engine_db_channel),
        .db_last        (engine_db_last),
        .eng_busy       (engine_busy),
        .eng_frame_done (engine_frame_done),
        .eng_error      (engine_error),
        .scan_in        (scan_in),
        .scan_out       (scan_out),
        .scan_en        (scan_en),
        .test_mode      (test_mode)
    );

    // Register every engine output on the chip side
    always_ff @(posedge clk or negedge rst_decode_n) begin
        if (!rst_decode_n) begin
            tw_ready <= 1'b0;
            fp_ready <= 1'b0;
            cs_ready <= 1'b0;
            db_valid <= 1'b0;
            db_bit <= 1'b0;
            db_channel <= '0;
            db_last <= 1'b0;
            eng_busy <= 1'b0;
            eng_frame_done <= 1'b0;
            eng_error <= 1'b0;
        end else begin
            tw_ready <= engine_tw_ready;
            fp_ready <= engine_fp_ready;
            cs_ready <= engine_cs_ready;
            db_valid <= engine_db_valid;
            db_bit <= engine_db_bit;
            db_channel <= engine_db_channel;
            db_last <= engine_db_last;
            eng_busy <= engine_busy;
            eng_frame_done <= engine_frame_done;
            eng_error <= engine_error;
        end
    end

    always_comb begin
        busy = eng_busy;
        frame_done_event = eng_frame_done;
        decode_error_event = eng_error;
    end

    // Mark the decode path as out of reset for the bit buffer
    always_ff @(posedge clk or negedge rst_decode_n) begin
        if (!rst_decode_n) begin
            decode_active <= 1'b0;
        end else begin
            decode_active <= 1'b1;
        end
    end

    bit_buffer u_buffer (
        .clk           (clk),
        .rst_n         (rst_output_n),
        .decode_active (decode_active),
        .db_valid      (db_valid),
        .db_bit        (db_bit),
        .db_channel    (db_channel),
        .db_last       (db_last),
        .db_ready      (buffer_db_ready),
        .full          (buffer_full),
        .bit_event     (bit_event),
        .read_request  (sample_request),
        .read_grant    (sample_grant),
        .read_valid    (sample_valid),
        .read_sample   (sample),
        .level         (buffer_level)
    );

    dsd_serializer u_serializer (
        .clk             (clk),
        .rst_n           (rst_output_n),
        .scan_en         (scan_en),
        .run             (run),
        .out_start       (out_start),
        .level           (buffer_level),
        .full            (buffer_full),
        .read_request    (sample_request),
        .read_grant      (sample_grant),
        .read_valid      (sample_valid),
        .read_sample     (sample),
        .line_map        (line_map),
        .sample_load     (sample_load),
        .dsd             (dsd),
        .dsdclk          (dsdclk),
        .playing         (playing),
        .underflow_event (underflow_event)
    );

endmodule
