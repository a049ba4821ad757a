// Output bench: bit buffer and DSD serializer

`timescale 1ns / 1ps

module back_tb;

    localparam logic [7:0] SILENCE = 8'h69;

    logic        clk = 1'b0;
    logic        rst_output_n = 1'b0;
    logic        rst_decode_n = 1'b0;
    logic        run = 1'b0;
    logic [7:0]  out_start = 8'd2;

    // Engine side and the chip flops on both sides of the boundary
    logic        decode_active;
    logic        ready_comb;
    logic        ready_chip;
    logic        ready_engine;
    logic        engine_valid;
    logic        engine_bit;
    logic [2:0]  engine_channel;
    logic        engine_last;
    logic        db_valid;
    logic        db_bit;
    logic [2:0]  db_channel;
    logic        db_last;

    logic        full;
    logic        bit_event;
    logic        read_request;
    logic        read_grant;
    logic        read_valid;
    logic [5:0]  read_sample;
    logic [13:0] level;
    logic [5:0]  dsd;
    logic        dsdclk;
    logic        playing;
    logic        underflow_event;

    // Generator controls
    int          gen_channels = 6;
    int          gen_remaining = 0;
    int          gen_gap = 0;
    int          gen_channel = 0;
    logic [31:0] lfsr = 32'h1234_5678;

    // Reference of the buffer contents and check counters
    logic [5:0]  expected [$];
    logic [5:0]  model_bits;
    logic [5:0]  model_present;
    logic        model_synced;
    logic [2:0]  model_phase;
    int          errors = 0;
    longint      cycle = 0;
    int          played = 0;
    int          silent = 0;
    int          underflows = 0;
    int          taken_bits = 0;
    int          bit_events = 0;
    int          starts = 0;
    int          since_rise = 1000;
    int          period = 0;
    longint      last_empty = -1000;
    logic        dsdclk_before = 1'b0;
    logic [5:0]  dsd_before = '0;
    int          late_start = 0;

    always #5.536 clk = !clk;

    bit_buffer u_buffer (
        .clk           (clk),
        .rst_n         (rst_output_n),
        .decode_active (decode_active),
        .db_valid      (db_valid),
        .db_bit        (db_bit),
        .db_channel    (db_channel),
        .db_last       (db_last),
        .db_ready      (ready_comb),
        .full          (full),
        .bit_event     (bit_event),
        .read_request  (read_request),
        .read_grant    (read_grant),
        .read_valid    (read_valid),
        .read_sample   (read_sample),
        .level         (level)
    );

    dsd_serializer u_serializer (
        .clk             (clk),
        .rst_n           (rst_output_n),
        .scan_en         (1'b0),
        .run             (run),
        .out_start       (out_start),
        .level           (level),
        .full            (full),
        .read_request    (read_request),
        .read_grant      (read_grant),
        .read_valid      (read_valid),
        .read_sample     (read_sample),
        .line_map        ({3'd5, 3'd4, 3'd3, 3'd2, 3'd1, 3'd0}),
        .sample_load     (),
        .dsd             (dsd),
        .dsdclk          (dsdclk),
        .playing         (playing),
        .underflow_event (underflow_event)
    );

    function automatic void fail(string text);
        errors++;
        if (errors <= 20) begin
            $display("ERROR [%0d]: %s", cycle, text);
        end
    endfunction

    // Boundary flops as in the data path
    always_ff @(posedge clk or negedge rst_output_n) begin
        if (!rst_output_n) begin
            ready_chip <= 1'b0;
        end else begin
            ready_chip <= ready_comb;
        end
    end

    always_ff @(posedge clk or negedge rst_decode_n) begin
        if (!rst_decode_n) begin
            decode_active <= 1'b0;
            ready_engine <= 1'b0;
            db_valid <= 1'b0;
            db_bit <= 1'b0;
            db_channel <= '0;
            db_last <= 1'b0;
        end else begin
            decode_active <= 1'b1;
            ready_engine <= ready_chip;
            db_valid <= engine_valid;
            db_bit <= engine_bit;
            db_channel <= engine_channel;
            db_last <= engine_last;
        end
    end

    // Engine stand-in: one bit a cycle at most, channel 0 first, while its view of ready is high
    always @(posedge clk or negedge rst_decode_n) begin
        if (!rst_decode_n) begin
            engine_valid <= 1'b0;
            engine_bit <= 1'b0;
            engine_channel <= '0;
            engine_last <= 1'b0;
            gen_channel = 0;
        end else begin
            lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
            engine_valid <= 1'b0;
            if ((gen_remaining > 0) && ready_engine && ((lfsr[7:0] % 100) >= gen_gap)) begin
                engine_valid <= 1'b1;
                engine_bit <= lfsr[13];
                engine_channel <= 3'(gen_channel);
                engine_last <= gen_channel == gen_channels - 1;
                if (gen_channel == gen_channels - 1) begin
                    gen_channel = 0;
                    gen_remaining--;
                end else begin
                    gen_channel++;
                end
            end
        end
    end

    // Reference: a sample enters the buffer on its last channel, silent slots in the written-sample phase
    always @(posedge clk or negedge rst_output_n) begin
        if (!rst_output_n) begin
            expected.delete();
            model_bits = '0;
            model_present = '0;
            model_synced = 1'b0;
            model_phase = '0;
        end else begin
            if (db_valid && (model_synced || (db_channel == 3'd0))) begin
                model_synced = 1'b1;
                taken_bits++;
                model_bits[db_channel] = db_bit;
                model_present[db_channel] = 1'b1;
                if (db_last) begin
                    logic [5:0] sample;
                    for (int c = 0; c < 6; c++) begin
                        sample[c] = model_present[c] ? model_bits[c] : SILENCE[~model_phase];
                    end
                    expected.push_back(sample);
                    model_phase++;
                    model_present = '0;
                end
            end
            if (!decode_active) begin
                model_present = '0;
            end
        end
    end

    // Check DSD on every DSDCLK rising edge, and DSDCLK and DSD timing on every cycle
    always @(posedge clk) begin
        cycle <= cycle + 1;
        since_rise++;
        if ((level == 14'd0) && !u_serializer.next_valid) begin
            last_empty = cycle;
        end
        if (underflow_event) begin
            underflows++;
        end
        if (bit_event) begin
            bit_events++;
        end

        if (dsdclk && !dsdclk_before) begin
            if (since_rise > 32) begin
                period = 0;
                starts++;
                $display("[%0d] DSDCLK starts, %0d samples buffered, OUT_START %0d", cycle, expected.size(), out_start);
            end else if (since_rise != 32) begin
                fail($sformatf("DSDCLK period of %0d cycles", since_rise));
            end
            since_rise = 0;
            if (playing) begin
                if (expected.size() == 0) begin
                    fail("sample played that was never written");
                end else begin
                    logic [5:0] want;
                    want = expected.pop_front();
                    if (dsd != want) begin
                        fail($sformatf("sample %0d: DSD %06b, expected %06b", played, dsd, want));
                    end
                end
                played++;
            end else begin
                if (dsd != {6{SILENCE[~3'(period)]}}) begin
                    fail($sformatf("underflow period %0d: DSD %06b, expected silence bit %0d", period, dsd,
                                   SILENCE[~3'(period)]));
                end
                if (cycle - last_empty > 64) begin
                    fail("underflow while the buffer held samples");
                end
                silent++;
            end
            period++;
        end

        // DSD moves with a falling DSDCLK, or while DSDCLK is held low
        if ((dsd != dsd_before) && (dsdclk || dsdclk_before) && !(dsdclk_before && !dsdclk)) begin
            fail($sformatf("DSD changed from %06b to %06b away from a DSDCLK falling edge", dsd_before, dsd));
        end
        if (!u_serializer.running && (dsdclk || (dsd != 6'd0))) begin
            fail("DSDCLK or DSD high while stopped");
        end

        // Start at the right level, and not late
        if (!u_serializer.running && run && rst_output_n
            && (((level + 14'(u_serializer.next_valid)) >= u_serializer.start_level) || full)
            && ((level + 14'(u_serializer.next_valid)) != 14'd0)) begin
            late_start++;
            if (late_start > 1) begin
                fail("serializer did not start at its level");
            end
        end else begin
            late_start = 0;
        end
        if (u_serializer.start && !(((level + 14'(u_serializer.next_valid)) >= u_serializer.start_level) || full)) begin
            fail("serializer started below its level");
        end

        dsdclk_before = dsdclk;
        dsd_before = dsd;
    end

    task automatic send(int channels, int samples, int gap);
        @(negedge clk);
        gen_channels = channels;
        gen_gap = gap;
        gen_remaining = samples;
        $display("[%0d] sending %0d samples of %0d channels", cycle, samples, channels);
    endtask

    task automatic wait_sent();
        wait (gen_remaining == 0);
        repeat (8) @(posedge clk);
    endtask

    task automatic wait_played();
        wait ((expected.size() == 0) && (level == 14'd0));
        repeat (200) @(posedge clk);
    endtask

    task automatic restart(int start_value);
        @(negedge clk);
        run = 1'b0;
        repeat (40) @(negedge clk);
        out_start = 8'(start_value);
        run = 1'b1;
    endtask

    initial begin
        int events_part_1;
        int bits_part_1;
        repeat (4) @(posedge clk);
        @(negedge clk);
        rst_output_n = 1'b1;
        rst_decode_n = 1'b1;

        // Six channels, then two, starting at 128 samples, then run dry
        restart(2);
        send(6, 3000, 20);
        wait_sent();
        send(2, 2000, 10);
        wait_sent();
        wait_played();
        if (silent == 0) begin
            fail("no underflow after the buffer ran dry");
        end
        send(6, 300, 50);
        wait_sent();
        wait_played();
        events_part_1 = bit_events;
        bits_part_1 = taken_bits;
        if (events_part_1 != bits_part_1) begin
            fail($sformatf("%0d bit events for %0d bits taken", events_part_1, bits_part_1));
        end
        $display("[%0d] part 1: %0d samples played, %0d silent periods, %0d underflow events, %0d bit events",
                 cycle, played, silent, underflows, events_part_1);

        // Drop RUN with samples buffered, then raise it again
        restart(4);
        send(6, 1500, 10);
        repeat (20000) @(negedge clk);
        run = 1'b0;
        $display("[%0d] RUN low", cycle);
        repeat (3000) @(negedge clk);
        run = 1'b1;
        $display("[%0d] RUN high", cycle);
        wait_sent();
        wait_played();

        // Reset the output in the middle of a sample, then start at the first sample
        restart(0);
        send(6, 400, 30);
        repeat (3000) @(posedge clk);
        wait (gen_channel == 3);
        @(negedge clk);
        rst_output_n = 1'b0;
        $display("[%0d] output reset in the middle of a sample", cycle);
        repeat (10) @(posedge clk);
        @(negedge clk);
        rst_output_n = 1'b1;
        wait_sent();
        wait_played();

        // Reset the decode path after four channels of a sample, then send two-channel samples,
        // whose slots 2 and 3 show whether the partial sample was dropped
        restart(1);
        send(6, 300, 30);
        repeat (1000) @(posedge clk);
        wait (gen_channel == 4);
        @(negedge clk);
        rst_decode_n = 1'b0;
        gen_remaining = 0;
        $display("[%0d] decode reset in the middle of a sample", cycle);
        repeat (5) @(posedge clk);
        @(negedge clk);
        rst_decode_n = 1'b1;
        send(2, 300, 30);
        wait_sent();
        wait_played();

        // OUT_START above 160 starts on a full buffer
        restart(200);
        send(2, 10400, 0);
        wait (full);
        $display("[%0d] buffer full at %0d samples", cycle, level);
        wait_sent();
        wait_played();

        $display("back_tb: %0d cycles, %0d bits taken, %0d samples played, %0d silent periods, %0d underflow events, %0d starts",
                 cycle, taken_bits, played, silent, underflows, starts);
        if (underflows != silent) begin
            fail($sformatf("%0d underflow events for %0d silent periods", underflows, silent));
        end
        if (starts != 7) begin
            fail($sformatf("%0d starts, 7 expected", starts));
        end
        if (errors == 0) begin
            $display("PASS: back_tb");
        end else begin
            $display("FAIL: back_tb, %0d errors", errors);
        end
        $finish;
    end

    initial begin
        wait (cycle > 2000000);
        $display("FAIL: back_tb timeout");
        $finish;
    end

endmodule
