// Ludlow-DST chip testbench
`timescale 1ns/1ps

module ludlow_tb;

  localparam int SAMPLES_PER_FRAME = 37632;
  localparam int RING_BYTES = 32768;

  // Registers
  localparam logic [6:0] REG_ID = 7'h00;
  localparam logic [6:0] REG_CONTROL = 7'h01;
  localparam logic [6:0] REG_SOFT_RESET = 7'h02;
  localparam logic [6:0] REG_PLL_DIV = 7'h03;
  localparam logic [6:0] REG_STATUS = 7'h04;
  localparam logic [6:0] REG_IRQ_ENABLE = 7'h05;
  localparam logic [6:0] REG_IRQ_STATUS = 7'h06;
  localparam logic [6:0] REG_SNAPSHOT = 7'h07;
  localparam logic [6:0] REG_DECODE_CYCLES = 7'h08;
  localparam logic [6:0] REG_OUT_START = 7'h10;

  localparam logic [7:0] CHIP_ID = 8'h4c;

  // REFCLK period in scan shift
  localparam real SCAN_PERIOD_NS = 50.0;

  // STATUS bits
  localparam logic [7:0] ST_LOCK = 8'h01;
  localparam logic [7:0] ST_PLL_ACTIVE = 8'h02;
  localparam logic [7:0] ST_RUN = 8'h04;
  localparam logic [7:0] ST_BUSY = 8'h08;
  localparam logic [7:0] ST_PLAYING = 8'h10;
  localparam logic [7:0] ST_RESETTING = 8'h20;

  // IRQ_STATUS bits
  localparam logic [7:0] IRQ_FRAME_DONE = 8'h01;
  localparam logic [7:0] IRQ_UNDERFLOW = 8'h02;
  localparam logic [7:0] IRQ_STRAY_BYTES = 8'h04;
  localparam logic [7:0] IRQ_HEADER_ERROR = 8'h08;
  localparam logic [7:0] IRQ_DECODE_ERROR = 8'h10;
  localparam logic [7:0] IRQ_LOCK_LOST = 8'h20;

  // SOFT_RESET bits
  localparam logic [7:0] SR_STREAM = 8'h01;
  localparam logic [7:0] SR_DECODE = 8'h02;
  localparam logic [7:0] SR_OUTPUT = 8'h04;

  real period_ns;
  string test;
  int samples;
  real unlock_ns;
  real watchdog_ns;
  int errors;

  // Pins
  logic refclk;
  logic rst_n;
  logic test_mode;
  logic scan_en;

  wire REFCLK = refclk;
  wire RST_N = rst_n;
  wire TEST_MODE = test_mode;
  wire SCAN_EN = scan_en;
  wire [7:0] SDATA;
  wire SVALID;
  wire SFRAME;
  wire SREADY;
  wire SCLK;
  wire CS_N;
  wire MOSI;
  wire MISO;
  wire IRQ;
  wire LOCK;
  wire [5:0] DSD;
  wire DSDCLK;

  // MISO floats while CS_N is high; the pull-up shows it
  pullup (MISO);

  ludlow dut (
      .SDATA(SDATA),
      .SVALID(SVALID),
      .SFRAME(SFRAME),
      .SREADY(SREADY),
      .SCLK(SCLK),
      .CS_N(CS_N),
      .MOSI(MOSI),
      .MISO(MISO),
      .IRQ(IRQ),
      .LOCK(LOCK),
      .DSD(DSD),
      .DSDCLK(DSDCLK),
      .REFCLK(REFCLK),
      .RST_N(RST_N),
      .TEST_MODE(TEST_MODE),
      .SCAN_EN(SCAN_EN)
  );

  spi_host spi (
      .sclk(SCLK),
      .cs_n(CS_N),
      .mosi(MOSI),
      .miso(MISO)
  );

  stream_source source (
      .refclk(REFCLK),
      .sready(SREADY),
      .sdata(SDATA),
      .svalid(SVALID),
      .sframe(SFRAME)
  );

  dsd_checker dsd_check (
      .dsdclk(DSDCLK),
      .dsd(DSD)
  );

  // Messages and results

  task automatic note(input string text);
    $display("[%0.3f us] %s", $realtime / 1000.0, text);
  endtask

  task automatic fail(input string text);
    errors++;
    $display("[%0.3f us] ERROR %s", $realtime / 1000.0, text);
  endtask

  function automatic int total_errors();
    return errors + spi.errors + source.errors + dsd_check.errors;
  endfunction

  task automatic finish_run();
    int total;
    total = total_errors();
    note($sformatf("%0d DSD samples compared, %0d SPI transfers, %0d stream bytes moved",
                   dsd_check.compared, spi.transfers, source.moved));
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors (bench %0d, SPI %0d, stream %0d, DSD %0d)",
               total, errors, spi.errors, source.errors, dsd_check.errors);
    end
    $finish;
  endtask

  // Register access

  task automatic expect_reg(input logic [6:0] address, input logic [7:0] want, input logic [7:0] mask,
                            input string what);
    logic [7:0] value;
    spi.read(address, value);
    if ((value & mask) !== (want & mask))
      fail($sformatf("%s: register 0x%02x reads 0x%02x, expected 0x%02x under mask 0x%02x",
                     what, address, value, want, mask));
  endtask

  task automatic poll_reg(input logic [6:0] address, input logic [7:0] mask, input logic [7:0] want,
                          input real timeout_ns, input string what);
    logic [7:0] value;
    realtime limit;
    limit = $realtime + timeout_ns;
    do begin
      spi.read(address, value);
    end while ((value & mask) !== want && $realtime < limit);
    if ((value & mask) !== want)
      fail($sformatf("%s: register 0x%02x still 0x%02x after %0.1f us", what, address, value,
                     timeout_ns / 1000.0));
  endtask

  // Poll an IRQ_STATUS bit every 50 us, for long waits
  task automatic wait_irq(input logic [7:0] bit_mask, input real timeout_ns, input string what);
    logic [7:0] value;
    realtime limit;
    limit = $realtime + timeout_ns;
    spi.read(REG_IRQ_STATUS, value);
    while ((value & bit_mask) === 8'h00 && $realtime < limit) begin
      #50000.0;
      spi.read(REG_IRQ_STATUS, value);
    end
    if ((value & bit_mask) === 8'h00)
      fail($sformatf("%s: not set after %0.1f us", what, timeout_ns / 1000.0));
    else
      note(what);
  endtask

  task automatic snapshot(output logic [31:0] cycles, output logic [31:0] bits);
    spi.write(REG_SNAPSHOT, 8'h00);
    spi.read_burst(REG_DECODE_CYCLES, 8);
    cycles = {spi.read_data[3], spi.read_data[2], spi.read_data[1], spi.read_data[0]};
    bits = {spi.read_data[7], spi.read_data[6], spi.read_data[5], spi.read_data[4]};
  endtask

  // IRQ must follow IRQ_STATUS and IRQ_ENABLE
  task automatic check_irq_pin(input logic want, input string what);
    #500.0;
    if (IRQ !== want)
      fail($sformatf("%s: IRQ is %b, expected %b", what, IRQ, want));
  endtask

  // Write, and end a check window at the write's last bit
  task automatic write_closing_window(input logic [6:0] address, input logic [7:0] value);
    fork
      spi.write(address, value);
      begin
        @(spi.last_bit);
        source.ready_must_be_low = 1'b0;
      end
    join
  endtask

  // Waits

  task automatic wait_ns(input real time_ns);
    #(time_ns);
  endtask

  task automatic wait_played(input int count);
    while (dsd_check.played < count)
      #1000.0;
  endtask

  task automatic wait_moved(input int count);
    while (source.moved < count)
      #200.0;
  endtask

  // Wait until SREADY has stayed low for 10 us with bytes waiting
  task automatic wait_stall(input real timeout_ns, output int moved);
    realtime limit;
    limit = $realtime + timeout_ns;
    while (($realtime - source.last_ready_high < 10000.0 || source.next >= source.limit) && $realtime < limit)
      #1000.0;
    if ($realtime >= limit)
      fail($sformatf("SREADY did not stay low within %0.1f us", timeout_ns / 1000.0));
    moved = source.moved;
    note($sformatf("SREADY low after %0d bytes", moved));
  endtask

  // The ring holds 32,768 bytes and the FIFO 8 more, with a few in flight
  task automatic check_ring_full(input int stored);
    if (stored < RING_BYTES || stored > RING_BYTES + 16)
      fail($sformatf("the stream stalled after %0d bytes of stored frames, the ring holds %0d", stored,
                     RING_BYTES));
  endtask

  // Bring-up steps

  // A simulator takes an asynchronous reset only on its falling edge, so a
  // reset that is low from time zero never acts on a flop whose clock is
  // stopped. RST_N therefore starts high and is pulsed twice. The first pulse
  // brings the clock select and the reset synchronizers out of their power-up
  // state, so that every reset has released when the second pulse takes it
  // low again. SREADY means nothing before that, so the source offers bytes
  // and watches SREADY only from the release.
  task automatic power_up();
    #500.0;
    rst_n = 1'b0;
    #500.0;
    rst_n = 1'b1;
    #1000.0;
    rst_n = 1'b0;
    #500.0;
    rst_n = 1'b1;
    source.armed = 1'b1;
    dsd_check.timing_check = 1'b1;
    note("RST_N released");
    #1000.0;

    // Drop CS_N once without a clock. CS_N high holds the SPI target's SCLK
    // side in reset, so that reset falls only when CS_N rises, and the first
    // transfer would otherwise start from the flops' power-up values.
    spi.empty_transfer();
  endtask

  // The source already offers bytes, so SREADY must stay low until RUN
  task automatic bring_up(input logic [7:0] divider, input logic [7:0] out_start);
    note($sformatf("bring-up with PLL_DIV 0x%02x", divider));
    source.ready_must_be_low = 1'b1;
    spi.write(REG_PLL_DIV, divider);
    spi.write(REG_CONTROL, 8'h00);
    poll_reg(REG_STATUS, ST_LOCK, ST_LOCK, 100000.0, "STATUS.LOCK after PLL reset release");
    if (LOCK !== 1'b1)
      fail("LOCK pin low while STATUS.LOCK is set");
    note("PLL locked");

    spi.write(REG_CONTROL, 8'h02);
    poll_reg(REG_STATUS, ST_PLL_ACTIVE, ST_PLL_ACTIVE, 20000.0, "STATUS.PLL_ACTIVE after CLK_SEL");
    note("core on the PLL");

    spi.write(REG_OUT_START, out_start);
    dsd_check.allow_start = 1'b1;
    write_closing_window(REG_CONTROL, 8'h03);
    expect_reg(REG_CONTROL, 8'h03, 8'hff, "CONTROL after RUN");
    note("RUN set");
  endtask

  // Hold one soft reset for hold_ns, then release it. While it is held, the
  // stream port may have to refuse bytes, and the source moves its offer to
  // next_byte unless that is negative.
  task automatic soft_reset(input logic [7:0] path, input real hold_ns, input bit stream_held,
                            input int next_byte);
    note($sformatf("SOFT_RESET 0x%02x", path));
    spi.write(REG_SOFT_RESET, path);
    poll_reg(REG_STATUS, ST_RESETTING, 8'h00, 20000.0, "STATUS.RESETTING after the reset write");
    expect_reg(REG_SOFT_RESET, path, 8'hff, "SOFT_RESET while held");
    source.ready_must_be_low = stream_held;
    if (next_byte >= 0)
      source.jump(next_byte);
    if (stream_held)
      watch_first_byte(source.moved);
    note($sformatf("reset held, %0d bytes moved so far", source.moved));
    wait_ns(hold_ns);

    write_closing_window(REG_SOFT_RESET, 8'h00);
    poll_reg(REG_STATUS, ST_RESETTING, 8'h00, 20000.0, "STATUS.RESETTING after the release write");
    note("reset released");
  endtask

  // Report the first byte that moves after a reset
  task automatic watch_first_byte(input int moved_before);
    fork
      begin
        while (source.moved == moved_before)
          @(negedge refclk);
        note($sformatf("first byte after the reset moved (0x%03x)", source.stream[source.next - 1]));
      end
    join_none
  endtask

  // Expected DECODED_BITS of the first count frames of the stream
  function automatic longint frame_bits(input int count);
    longint bits;
    bits = 0;
    for (int f = 0; f < count && f < source.frames; f++)
      bits += longint'(source.frame_channels(source.frame_start[f])) * SAMPLES_PER_FRAME;
    return bits;
  endfunction

  // First output sample of a frame
  function automatic int frame_sample(input int frame);
    return frame * SAMPLES_PER_FRAME;
  endfunction

  function automatic int min_int(input int a, input int b);
    return (a < b) ? a : b;
  endfunction

  // Load a case into the source and the checker, and offer it from reset
  task automatic load_case(input string name);
    source.load(name);
    dsd_check.load(name);
    source.enable = 1'b1;
  endtask

  //--------------------------------------------------------------------------
  // workload: both workload frames bit-exact, the sustained rate, then
  // mixed_channels' two-channel frame once the stream has stopped after
  // frame 2, whose LENGTH is odd. The two-channel frame starts at output
  // sample 75,264, a multiple of 8 like its own 37,632, so its silent lines
  // carry the pattern in the phase of its own case.

  task automatic run_workload();
    logic [31:0] cycles0;
    logic [31:0] bits0;
    logic [31:0] cycles1;
    logic [31:0] bits1;
    longint cycles;
    longint bits;
    realtime window_end;
    int count;
    int frames_end;
    logic [7:0] irq_status;

    source.load("workload");
    frames_end = source.count;
    source.add_frame("mixed_channels", 1);
    source.limit = frames_end;
    source.enable = 1'b1;
    if (source.frame_length(source.frame_start[1]) % 2 == 0)
      fail("workload's frame 2 no longer has an odd LENGTH");
    dsd_check.load("workload");
    count = dsd_check.expected_count;
    dsd_check.add("mixed_channels", frame_sample(1), samples + 64);
    dsd_check.check_strict(0, 0, count);
    dsd_check.seek(count, 1'b0, samples, count);
    power_up();
    bring_up(8'h04, 8'h01);

    // Measure while the engine decodes the first frame
    poll_reg(REG_STATUS, ST_BUSY, ST_BUSY, 2000000.0, "STATUS.BUSY after RUN");
    snapshot(cycles0, bits0);
    window_end = $realtime + 45000.0 * period_ns / 4.0;
    wait_ns(window_end - $realtime);
    snapshot(cycles1, bits1);
    cycles = longint'(32'(cycles1 - cycles0));
    bits = longint'(32'(bits1 - bits0));
    $display("FIGURE decode_cycles %0d", cycles);
    $display("FIGURE decoded_bits %0d", bits);
    if (cycles < 40000)
      fail($sformatf("rate window of %0d decode cycles, at least 40000 needed", cycles));
    if (bits == 0 || cycles * 100 > bits * 425)
      fail($sformatf("sustained rate %0d cycles for %0d bits is above 4.25 cycles a bit", cycles, bits));
    else
      note($sformatf("sustained rate %0.3f cycles a bit", real'(cycles) / real'(bits)));

    // Both frames complete with nothing sent after frame 2
    wait_irq(IRQ_FRAME_DONE, 12000000.0, "FRAME_DONE of frame 1");
    spi.write(REG_IRQ_STATUS, IRQ_FRAME_DONE);
    wait_irq(IRQ_FRAME_DONE, 20000000.0, "FRAME_DONE of frame 2");
    expect_reg(REG_IRQ_STATUS, IRQ_FRAME_DONE, 8'hff, "IRQ_STATUS after frame 2");
    expect_reg(REG_STATUS, 8'h17, 8'h3f, "STATUS after frame 2");
    snapshot(cycles1, bits1);
    if (longint'(bits1) != frame_bits(2))
      fail($sformatf("DECODED_BITS %0d, expected %0d", bits1, frame_bits(2)));
    note($sformatf("DECODE_CYCLES %0d, DECODED_BITS %0d after frame 2", cycles1, bits1));

    // Then the two-channel frame
    source.limit = source.count;
    while (!(dsd_check.locked && dsd_check.played >= dsd_check.check_to))
      #1000.0;
    spi.read(REG_IRQ_STATUS, irq_status);
    if ((irq_status & ~IRQ_UNDERFLOW) !== IRQ_FRAME_DONE)
      fail($sformatf("IRQ_STATUS 0x%02x in the two-channel frame, expected FRAME_DONE", irq_status));
  endtask

  //--------------------------------------------------------------------------
  // spi: registers on each clock, interlocks, IRQ, and bytes offered before RUN

  // Accesses that must work alike on either core clock
  task automatic register_checks(input string clock, input logic [7:0] control, input logic [7:0] pll_div,
                                 input logic [7:0] pll_div_write);
    note($sformatf("register checks, core on %s", clock));

    // Whole map in one burst
    spi.read_burst(REG_ID, 24);
    for (int a = 0; a < 24; a++) begin
      logic [7:0] want;
      case (a)
        0: want = CHIP_ID;
        1: want = control;
        3: want = pll_div;
        4: want = (control == 8'h02) ? (ST_LOCK | ST_PLL_ACTIVE) : 8'h00;
        16: want = 8'h10;
        default: want = 8'h00;
      endcase
      if (spi.read_data[a] !== want)
        fail($sformatf("burst read on %s: address 0x%02x reads 0x%02x, expected 0x%02x", clock, a,
                       spi.read_data[a], want));
    end

    // Unlisted addresses read 0 and ignore writes, ID ignores writes
    spi.write(7'h11, 8'hff);
    spi.write(7'h7f, 8'ha5);
    spi.write(REG_ID, 8'h00);
    expect_reg(7'h11, 8'h00, 8'hff, "unlisted address 0x11");
    expect_reg(7'h20, 8'h00, 8'hff, "unlisted address 0x20");
    expect_reg(7'h7f, 8'h00, 8'hff, "unlisted address 0x7f");
    expect_reg(REG_ID, CHIP_ID, 8'hff, "ID after a write");

    // Read-write registers
    spi.write(REG_IRQ_ENABLE, 8'h2a);
    expect_reg(REG_IRQ_ENABLE, 8'h2a, 8'hff, "IRQ_ENABLE");
    spi.write(REG_IRQ_ENABLE, 8'h15);
    expect_reg(REG_IRQ_ENABLE, 8'h15, 8'hff, "IRQ_ENABLE");
    spi.write(REG_OUT_START, 8'ha0);
    expect_reg(REG_OUT_START, 8'ha0, 8'hff, "OUT_START");
    spi.write(REG_OUT_START, 8'hff);
    expect_reg(REG_OUT_START, 8'hff, 8'hff, "OUT_START above 160");

    // Burst write over SOFT_RESET, PLL_DIV, STATUS (read-only) and IRQ_ENABLE
    spi.write_data[0] = 8'h00;
    spi.write_data[1] = pll_div_write;
    spi.write_data[2] = 8'hff;
    spi.write_data[3] = 8'h00;
    spi.write_burst(REG_SOFT_RESET, 4);
    spi.read_burst(REG_SOFT_RESET, 4);
    if (spi.read_data[0] !== 8'h00 || spi.read_data[1] !== pll_div || spi.read_data[3] !== 8'h00)
      fail($sformatf("burst write on %s: SOFT_RESET 0x%02x, PLL_DIV 0x%02x (expected 0x%02x), IRQ_ENABLE 0x%02x",
                     clock, spi.read_data[0], spi.read_data[1], pll_div, spi.read_data[3]));
    if ((spi.read_data[2] & 8'hfc) !== 8'h00)
      fail($sformatf("burst write on %s: STATUS reads 0x%02x after a write", clock, spi.read_data[2]));

    // Burst write running into unlisted addresses
    spi.write_data[0] = 8'h5a;
    spi.write_data[1] = 8'hff;
    spi.write_data[2] = 8'hff;
    spi.write_burst(REG_OUT_START, 3);
    spi.read_burst(REG_OUT_START, 3);
    if (spi.read_data[0] !== 8'h5a || spi.read_data[1] !== 8'h00 || spi.read_data[2] !== 8'h00)
      fail($sformatf("burst at 0x10 on %s reads 0x%02x 0x%02x 0x%02x, expected 0x5a 0x00 0x00", clock,
                     spi.read_data[0], spi.read_data[1], spi.read_data[2]));

    // A data byte cut short is discarded
    spi.write_cut(REG_OUT_START, 8'h01, 5);
    expect_reg(REG_OUT_START, 8'h5a, 8'hff, "OUT_START after a write cut short");
    spi.write(REG_OUT_START, 8'h10);

    // SOFT_RESET holds and releases every path
    spi.write(REG_SOFT_RESET, 8'h07);
    expect_reg(REG_SOFT_RESET, 8'h07, 8'hff, "SOFT_RESET");
    poll_reg(REG_STATUS, ST_RESETTING, 8'h00, 20000.0, "STATUS.RESETTING with every soft reset held");
    spi.write(REG_SOFT_RESET, 8'h00);
    expect_reg(REG_SOFT_RESET, 8'h00, 8'hff, "SOFT_RESET");
    poll_reg(REG_STATUS, ST_RESETTING, 8'h00, 20000.0, "STATUS.RESETTING after release");

    // SNAPSHOT reads 0, counters still 0 before RUN
    spi.write(REG_SNAPSHOT, 8'h00);
    spi.read_burst(REG_SNAPSHOT, 9);
    for (int n = 0; n < 9; n++) begin
      if (spi.read_data[n] !== 8'h00)
        fail($sformatf("address 0x%02x reads 0x%02x before any decoding", int'(REG_SNAPSHOT) + n, spi.read_data[n]));
    end
  endtask

  task automatic run_spi();
    logic [7:0] irq_status;
    bit active_seen;
    int frame_end;
    int bad_frame;

    // Frame 1 only, then a frame with a header error and two stray bytes
    load_case("workload");
    frame_end = source.frame_start[1];
    bad_frame = source.count;
    source.append(1'b1, 8'h00);
    source.append(1'b0, 8'h03);
    source.append(1'b0, 8'he0);
    source.append(1'b0, 8'h12);
    source.append(1'b0, 8'h34);
    source.limit = frame_end;
    dsd_check.check_strict(0, 0, samples);

    // Bytes are offered from reset on, and must wait for RUN
    source.ready_must_be_low = 1'b1;
    power_up();
    if (IRQ !== 1'b0)
      fail("IRQ high after reset");

    // This takes longer than the PLL needs to lock, had it been released
    register_checks("REFCLK", 8'h04, 8'h04, 8'h04);
    if (LOCK !== 1'b0)
      fail("LOCK high while CONTROL.PLL_RESET holds the PLL in reset");

    // CONTROL interlocks before lock
    note("CONTROL interlocks");
    spi.write(REG_CONTROL, 8'h07);
    expect_reg(REG_CONTROL, 8'h04, 8'hff, "CONTROL 0x07 with the PLL in reset");
    spi.write(REG_CONTROL, 8'h06);
    expect_reg(REG_CONTROL, 8'h04, 8'hff, "CONTROL 0x06 with the PLL in reset");
    spi.write(REG_PLL_DIV, 8'h48);
    expect_reg(REG_PLL_DIV, 8'h48, 8'hff, "PLL_DIV written in PLL reset");
    spi.write(REG_CONTROL, 8'h03);
    expect_reg(REG_CONTROL, 8'h00, 8'hff, "CONTROL 0x03 with the PLL in reset");
    spi.write(REG_PLL_DIV, 8'h04);
    expect_reg(REG_PLL_DIV, 8'h48, 8'hff, "PLL_DIV written out of PLL reset");
    spi.write(REG_CONTROL, 8'h02);
    expect_reg(REG_CONTROL, 8'h00, 8'hff, "CLK_SEL before lock");
    spi.write(REG_CONTROL, 8'h01);
    expect_reg(REG_CONTROL, 8'h00, 8'hff, "RUN before lock");
    spi.write(REG_CONTROL, 8'h04);
    expect_reg(REG_CONTROL, 8'h04, 8'hff, "PLL_RESET with REFCLK selected");
    spi.write(REG_CONTROL, 8'h00);

    poll_reg(REG_STATUS, ST_LOCK, ST_LOCK, 100000.0, "STATUS.LOCK");
    if (LOCK !== 1'b1)
      fail("LOCK pin low while STATUS.LOCK is set");
    note("PLL locked");
    spi.write(REG_CONTROL, 8'h01);
    expect_reg(REG_CONTROL, 8'h00, 8'hff, "RUN with REFCLK selected");
    spi.write(REG_OUT_START, 8'h21);
    expect_reg(REG_OUT_START, 8'h21, 8'hff, "OUT_START before the clock switch");

    // Reads across the switch must return fresh data
    note("clock switch");
    spi.write(REG_CONTROL, 8'h03);
    active_seen = 1'b0;
    for (int i = 0; i < 4; i++) begin
      spi.read_burst(REG_CONTROL, 4);
      if (spi.read_data[0] !== 8'h02 || spi.read_data[2] !== 8'h48 || (spi.read_data[3] & 8'hfd) !== 8'h01)
        fail($sformatf("read %0d after CLK_SEL: CONTROL 0x%02x, PLL_DIV 0x%02x, STATUS 0x%02x", i,
                       spi.read_data[0], spi.read_data[2], spi.read_data[3]));
      if (active_seen && !spi.read_data[3][1])
        fail("STATUS.PLL_ACTIVE fell back after the switch");
      if (spi.read_data[3][1] && !active_seen)
        note($sformatf("PLL_ACTIVE seen on read %0d after CLK_SEL", i));
      active_seen = active_seen | spi.read_data[3][1];
      spi.write(REG_OUT_START, 8'h30 + 8'(i));
      expect_reg(REG_OUT_START, 8'h30 + 8'(i), 8'hff, "OUT_START around the clock switch");
      if (i == 1) begin
        spi.write(REG_CONTROL, 8'h06);
        expect_reg(REG_CONTROL, 8'h02, 8'hff, "PLL_RESET with the PLL selected");
      end
    end
    poll_reg(REG_STATUS, ST_PLL_ACTIVE, ST_PLL_ACTIVE, 20000.0, "STATUS.PLL_ACTIVE");
    spi.write(REG_OUT_START, 8'h10);

    register_checks("the PLL", 8'h02, 8'h48, 8'h04);

    // RUN: the waiting bytes now move and decode
    spi.write(REG_IRQ_STATUS, 8'h3f);
    expect_reg(REG_IRQ_STATUS, 8'h00, 8'hff, "IRQ_STATUS after clearing every bit");
    spi.write(REG_IRQ_ENABLE, 8'h00);
    spi.write(REG_OUT_START, 8'h01);
    dsd_check.allow_start = 1'b1;
    write_closing_window(REG_CONTROL, 8'h03);
    expect_reg(REG_CONTROL, 8'h03, 8'hff, "CONTROL after RUN");
    note("RUN set");

    // Header error and stray bytes after frame 1
    wait_moved(frame_end);
    source.jump(bad_frame);
    source.limit = source.count;
    wait_moved(frame_end + 5);
    note("bad frame and stray bytes sent");
    poll_reg(REG_IRQ_STATUS, 8'hff, IRQ_STRAY_BYTES | IRQ_HEADER_ERROR, 500000.0, "IRQ_STATUS after the bad frame");
    check_irq_pin(1'b0, "IRQ with nothing enabled");
    spi.write(REG_IRQ_ENABLE, IRQ_HEADER_ERROR);
    check_irq_pin(1'b1, "IRQ with HEADER_ERROR enabled");
    spi.write(REG_IRQ_STATUS, IRQ_STRAY_BYTES);
    expect_reg(REG_IRQ_STATUS, IRQ_HEADER_ERROR, 8'hff, "IRQ_STATUS after clearing STRAY_BYTES");
    check_irq_pin(1'b1, "IRQ after clearing another bit");
    spi.write(REG_IRQ_STATUS, 8'h00);
    spi.write(REG_IRQ_STATUS, 8'hf7);
    expect_reg(REG_IRQ_STATUS, IRQ_HEADER_ERROR, 8'hff, "IRQ_STATUS after writing zero to its bit");
    spi.write(REG_IRQ_ENABLE, 8'h37);
    check_irq_pin(1'b0, "IRQ with HEADER_ERROR masked");
    spi.write(REG_IRQ_ENABLE, 8'h3f);
    check_irq_pin(1'b1, "IRQ with every bit enabled");
    spi.write(REG_IRQ_STATUS, IRQ_HEADER_ERROR);
    expect_reg(REG_IRQ_STATUS, 8'h00, 8'hff, "IRQ_STATUS after clearing HEADER_ERROR");
    check_irq_pin(1'b0, "IRQ after clearing");

    // Decoding and playing
    wait_played(samples);
    expect_reg(REG_STATUS, 8'h1f, 8'h3f, "STATUS while playing");
    spi.read(REG_IRQ_STATUS, irq_status);
    if (irq_status !== 8'h00)
      fail($sformatf("IRQ_STATUS 0x%02x while frame 1 plays", irq_status));

    // CONTROL interlocks while running
    spi.write(REG_CONTROL, 8'h07);
    expect_reg(REG_CONTROL, 8'h03, 8'hff, "PLL_RESET while running");
    dsd_check.allow_stop = 1'b1;
    dsd_check.allow_start = 1'b0;
    spi.write(REG_CONTROL, 8'h01);
    expect_reg(REG_CONTROL, 8'h00, 8'hff, "clearing CLK_SEL clears RUN");
    poll_reg(REG_STATUS, ST_PLL_ACTIVE | ST_RUN, 8'h00, 20000.0, "STATUS after clearing CLK_SEL");
    source.ready_must_be_low = 1'b1;
    wait_ns(2000.0);
    if (dsd_check.running)
      fail("DSDCLK still running after RUN fell");
    expect_reg(REG_ID, CHIP_ID, 8'hff, "ID back on REFCLK");
    spi.write(REG_CONTROL, 8'h04);
    expect_reg(REG_CONTROL, 8'h04, 8'hff, "PLL_RESET with REFCLK selected");
    spi.write(REG_PLL_DIV, 8'h04);
    expect_reg(REG_PLL_DIV, 8'h04, 8'hff, "PLL_DIV in PLL reset again");

    // LOCK falls with REFCLK selected: no LOCK_LOST
    for (int i = 0; i < 20 && LOCK === 1'b1; i++)
      wait_ns(1000.0);
    if (LOCK === 1'b0)
      expect_reg(REG_IRQ_STATUS, 8'h00, IRQ_LOCK_LOST, "LOCK_LOST after LOCK fell with REFCLK selected");
  endtask

  //--------------------------------------------------------------------------
  // Soft resets and RST_N in mid-traffic

  // The reset cuts header_error's frame 2 (CHANNELS_M1 = 7), which is never
  // decoded, so that the next frame plays at once. After the release the
  // source first offers the cut frame's own next bytes, which must be
  // dropped, and then both workload frames at full rate. The cut frame's bytes
  // are released when it is skipped, so the ring then fills with workload's
  // bytes alone. A cut frame that kept its header's LENGTH would release
  // bytes of the next frame with it, and the ring would take more.
  task automatic run_reset_stream();
    int next_frame;
    int resumed;
    int first;
    int stalled;
    logic [7:0] irq_status;

    source.add_frame("header_error", 1);
    source.add_frame("workload", 0);
    source.add_frame("workload", 1);
    source.enable = 1'b1;
    next_frame = source.frame_start[1];
    dsd_check.load("workload");
    dsd_check.check_strict(0, 0, samples);
    power_up();
    bring_up(8'h04, 8'h01);

    wait_moved(next_frame / 2);
    soft_reset(SR_STREAM, 3000.0, 1'b1, -1);
    resumed = source.moved;
    wait_moved(resumed + 16);
    source.jump(next_frame);
    first = source.moved;
    note("16 bytes of the cut frame sent, then the workload frames");

    wait_stall(4000000.0, stalled);
    check_ring_full(stalled - first);
    wait_played(samples);
    spi.read(REG_IRQ_STATUS, irq_status);
    if ((irq_status & (IRQ_STRAY_BYTES | IRQ_HEADER_ERROR | IRQ_DECODE_ERROR)) !== IRQ_HEADER_ERROR)
      fail($sformatf("IRQ_STATUS 0x%02x after the STREAM reset, expected HEADER_ERROR without STRAY_BYTES",
                     irq_status));
  endtask

  task automatic run_reset_decode();
    int frame2;
    logic [7:0] irq_status;

    load_case("workload");
    frame2 = source.frame_start[1];
    dsd_check.check_strict(0, 0, dsd_check.expected_count);
    power_up();
    bring_up(8'h04, 8'h01);

    // Reset once output has started, while frame 1's bytes still arrive.
    // Frame 2's header alone takes longer to arrive than the few buffered
    // samples take to play, so the output must run dry and send silence in
    // phase before frame 2.
    wait_played(64);
    dsd_check.seek(frame_sample(1), 1'b1, samples, -1);
    soft_reset(SR_DECODE, 3000.0, 1'b1, frame2);
    while (!(dsd_check.locked && dsd_check.played >= dsd_check.check_to))
      #1000.0;
    spi.read(REG_IRQ_STATUS, irq_status);
    if ((irq_status & (IRQ_STRAY_BYTES | IRQ_HEADER_ERROR | IRQ_DECODE_ERROR)) !== 8'h00)
      fail($sformatf("IRQ_STATUS 0x%02x after the DECODE reset: bytes dropped after a reset set nothing",
                     irq_status));
    if ((irq_status & IRQ_UNDERFLOW) === 8'h00)
      fail("no UNDERFLOW while frame 2 restarted");
  endtask

  // Frame 2 is held back until the reset is held, and then only its first
  // 86 bytes are sent. The parser completes channel 0's chunk 0 row at
  // header byte 63 and needs byte 108 for the next row, so exactly one bank
  // row is written while the engine waits with a bank read outstanding. The
  // row's coefficients are large, so a write that disturbed the macros' read
  // data would put them into one of frame 1's predictions.
  task automatic run_reset_output();
    int frame2;
    int next;

    load_case("workload");
    frame2 = source.frame_start[1];
    source.limit = frame2;
    dsd_check.check_strict(0, 0, dsd_check.expected_count);
    power_up();
    bring_up(8'h04, 8'h01);

    wait_played(1000);
    wait_moved(frame2);
    dsd_check.allow_stop = 1'b1;
    dsd_check.allow_start = 1'b0;
    note($sformatf("OUTPUT reset at sample %0d", dsd_check.played));
    spi.write(REG_SOFT_RESET, SR_OUTPUT);
    poll_reg(REG_STATUS, ST_RESETTING, 8'h00, 20000.0, "STATUS.RESETTING after the reset write");

    // Buffered samples are lost, so the output resumes somewhere further on
    next = dsd_check.played + dsd_check.offset;
    dsd_check.find(next, min_int(next + 16384, dsd_check.expected_count - 64), samples);

    // Let frame 2's first bank row in while the engine waits
    source.limit = frame2 + 86;
    wait_moved(frame2 + 86);
    wait_ns(20000.0);
    note("frame 2's first bank row parsed with the reset held");
    if (dsd_check.running)
      fail("DSDCLK running while the OUTPUT reset is held");
    expect_reg(REG_STATUS, 8'h00, ST_PLAYING, "STATUS.PLAYING while the OUTPUT reset is held");
    dsd_check.allow_start = 1'b1;
    dsd_check.allow_stop = 1'b0;
    spi.write(REG_SOFT_RESET, 8'h00);
    poll_reg(REG_STATUS, ST_RESETTING, 8'h00, 20000.0, "STATUS.RESETTING after the release write");
    note("reset released");
    source.limit = source.count;
    while (!(dsd_check.locked && dsd_check.played >= dsd_check.check_to))
      #1000.0;
  endtask

  // Pins that stay low in test mode while the registers hold their reset
  // values, except DSD[3:0], which carry the scan outputs
  task automatic check_test_pins(input string what);
    if (SREADY !== 1'b0 || IRQ !== 1'b0 || LOCK !== 1'b0 || DSDCLK !== 1'b0 || DSD[5:4] !== 2'b00)
      fail($sformatf("%s: SREADY %b, IRQ %b, LOCK %b, DSDCLK %b, DSD[5:4] %b", what, SREADY, IRQ, LOCK,
                     DSDCLK, DSD[5:4]));

    // The shift mode gives CS_N to MISO a whole scan period, so the pin is
    // strobed no sooner after CS_N changes
    miso_strobe_after_cs_n_in_shift: assert ($realtime - spi.cs_changed >= SCAN_PERIOD_NS)
      else fail($sformatf("miso_strobe_after_cs_n_in_shift, %s: MISO strobed %0.1f ns after CS_N changed", what,
                          $realtime - spi.cs_changed));
    if (MISO !== 1'b1)
      fail($sformatf("%s: MISO driven while CS_N is high", what));
  endtask

  // TEST_MODE rises and falls while RST_N is low. In between, RST_N is
  // released for 5 us as for a shift with SCAN_EN low, and the core runs on
  // REFCLK with the PLL held in reset.
  task automatic test_mode_phase();
    dsd_check.idle_mask = 6'h30;
    dsd_check.timing_check = 1'b0;
    test_mode = 1'b1;
    note("TEST_MODE high");
    wait_ns(500.0);
    check_test_pins("test mode in reset");
    rst_n = 1'b1;
    wait_ns(5000.0);
    check_test_pins("test mode with RST_N high");
    rst_n = 1'b0;
    wait_ns(500.0);
    test_mode = 1'b0;
    note("TEST_MODE low");
    wait_ns(500.0);
    dsd_check.idle_mask = 6'h3f;
    dsd_check.timing_check = 1'b1;
  endtask

  task automatic run_reset_chip();
    int frame2;
    int starts;
    logic [7:0] value;

    load_case("workload");
    frame2 = source.frame_start[1];
    dsd_check.check_strict(0, 0, dsd_check.expected_count);
    power_up();
    spi.write(REG_IRQ_ENABLE, 8'h3f);
    bring_up(8'h48, 8'h01);

    // Assert RST_N off any clock edge
    wait_played(1000);
    starts = dsd_check.starts;
    dsd_check.allow_stop = 1'b1;
    dsd_check.allow_start = 1'b0;
    wait_ns(period_ns * 0.37);
    rst_n = 1'b0;
    note($sformatf("RST_N low at sample %0d", dsd_check.played));
    wait_ns(period_ns);
    if (SREADY !== 1'b0 || DSDCLK !== 1'b0 || DSD !== 6'h00 || IRQ !== 1'b0)
      fail($sformatf("in reset: SREADY %b, DSDCLK %b, DSD 0x%02x, IRQ %b", SREADY, DSDCLK, DSD, IRQ));
    source.ready_must_be_low = 1'b1;
    test_mode_phase();

    // Offer frame 1's last seven bytes first, which the ring drops
    source.jump(frame2 - 7);
    dsd_check.check_strict(frame_sample(1), 0, samples);
    wait_ns(1000.0);

    // First transfer 1 us after release
    rst_n = 1'b1;
    note("RST_N released");
    wait_ns(1000.0);
    spi.write(REG_OUT_START, 8'h01);
    spi.read_burst(REG_ID, 17);
    for (int a = 0; a < 17; a++) begin
      case (a)
        0: value = CHIP_ID;
        1: value = 8'h04;
        3: value = 8'h04;
        16: value = 8'h01;
        default: value = 8'h00;
      endcase
      if (spi.read_data[a] !== value)
        fail($sformatf("after RST_N: address 0x%02x reads 0x%02x, expected 0x%02x", a, spi.read_data[a], value));
    end

    // Counters cleared
    spi.write(REG_SNAPSHOT, 8'h00);
    spi.read_burst(REG_DECODE_CYCLES, 8);
    for (int n = 0; n < 8; n++) begin
      if (spi.read_data[n] !== 8'h00)
        fail($sformatf("counter byte %0d reads 0x%02x after RST_N", n, spi.read_data[n]));
    end

    // Frame 2 from the first byte SREADY allows
    dsd_check.allow_stop = 1'b0;
    watch_first_byte(source.moved);
    bring_up(8'h04, 8'h01);
    while (dsd_check.starts == starts)
      #1000.0;
    wait_played(samples);
    expect_reg(REG_IRQ_STATUS, 8'h00, IRQ_STRAY_BYTES | IRQ_HEADER_ERROR | IRQ_DECODE_ERROR,
               "IRQ_STATUS after bytes dropped after RST_N");
  endtask

  //--------------------------------------------------------------------------
  // Frame handling cases

  // Append a frame of count bytes with CHANNELS_M1 = 7 and a LENGTH field of
  // length. Its body is a byte pattern rather than zeros, so that a stale word
  // read in place of the next frame's header gives wrong coefficients.
  task automatic append_bad_frame(input int length, input int count);
    source.append(1'b1, 8'(length >> 8));
    source.append(1'b0, 8'(length));
    source.append(1'b0, 8'he0);
    for (int i = 3; i < count; i++)
      source.append(1'b0, 8'h3c ^ 8'(i));
  endtask

  // Append three one-channel frames, each broken by one rule alone, so that a
  // frame that the parser failed to skip would decode and play. The first has
  // a LENGTH of 0xffff and ends at the next SFRAME, the second a LENGTH of 3,
  // which ends it inside its first channel block, and the third a first
  // coefficient of u = 512 in 72 bytes, which would leave room for the rest
  // of a one-channel header. They take 78 bytes.
  task automatic append_rule_frames();
    source.append(1'b1, 8'hff);
    source.append(1'b0, 8'hff);
    source.append(1'b0, 8'h00);

    source.append(1'b1, 8'h00);
    source.append(1'b0, 8'h03);
    source.append(1'b0, 8'h00);

    // ORDER_M1 0 and COEF_K 0, then 512 ones from bit 29 and zeros
    source.append(1'b1, 8'h00);
    source.append(1'b0, 8'd72);
    source.append(1'b0, 8'h00);
    source.append(1'b0, 8'h07);
    for (int i = 4; i < 67; i++)
      source.append(1'b0, 8'hff);
    source.append(1'b0, 8'hf8);
    for (int i = 68; i < 72; i++)
      source.append(1'b0, 8'h00);
  endtask

  // Five bytes before the first SFRAME are dropped without a flag. Eight
  // 3-byte skipped frames start at every byte offset of a ring word, three
  // more break one header rule each, and three more take the ring to 32,765,
  // the last of them 3 bytes long in the word where the valid frame starts.
  // The first of those three has a LENGTH of 0xffff and 28,227 bytes, so the
  // ring ends it at 28,224 and its last 3 bytes are the only stray bytes
  // before extreme_table's frame. Stored, they would move that frame off
  // 32,765, where its header runs across the ring's wrap. The frame holds
  // table entries 0, 1, 254 and 255, which give 7, 8 and 9 shifts from its
  // first samples on.
  //
  // Then lost_sframe's frame 2 without its SFRAME and odd_length's frame.
  // The stray bytes must never be stored, so the ring fills while
  // extreme_table's frame decodes with its bytes and odd_length's alone.
  //
  // The stream first stops at the end of extreme_table's coded word 12 (frame
  // byte 1,104, after a 1,000-byte header). Decoded bit 301 (sample 50,
  // channel 1) starts at bit 55 of that word and renormalizes 9 times, the
  // only such bit in the frame, so the decoder leaves the word while the next
  // one has not arrived, and must wait for it.
  task automatic run_lost_sframe();
    int bad_lengths [11];
    int prefix_end;
    int good_frame;
    int stray_count;
    int stalled;

    bad_lengths = '{3, 3, 3, 3, 3, 3, 3, 3, 28224, 4436, 3};
    for (int i = 0; i < 5; i++)
      source.append(1'b0, 8'ha0 + 8'(i));
    for (int f = 0; f < 8; f++)
      append_bad_frame(bad_lengths[f], bad_lengths[f]);
    append_rule_frames();
    append_bad_frame(16'hffff, bad_lengths[8] + 3);
    for (int f = 9; f < 11; f++)
      append_bad_frame(bad_lengths[f], bad_lengths[f]);
    source.add_frame("extreme_table", 0);
    prefix_end = source.count;
    good_frame = source.frame_start[14];
    source.add_frame("lost_sframe", 1);
    stray_count = source.count - prefix_end;
    source.add_frame("odd_length", 0);
    // Five dropped and three stray bytes lie ahead of extreme_table's frame
    if (source.frames != 16 || good_frame - 8 != RING_BYTES - 3)
      fail($sformatf("stream has %0d frames, extreme_table's frame at stored byte %0d", source.frames,
                     good_frame - 8));
    source.limit = good_frame + 1104;
    source.enable = 1'b1;
    dsd_check.add("extreme_table", 0, samples);
    dsd_check.check_strict(0, 0, samples);
    power_up();
    bring_up(8'h04, 8'h01);

    // Skipped frames, stray bytes and the valid frame
    poll_reg(REG_STATUS, ST_BUSY, ST_BUSY, 3000000.0, "STATUS.BUSY with extreme_table's frame");
    expect_reg(REG_IRQ_STATUS, IRQ_HEADER_ERROR | IRQ_STRAY_BYTES, 8'hff,
               "IRQ_STATUS once extreme_table's frame decodes");
    spi.write(REG_IRQ_STATUS, IRQ_HEADER_ERROR | IRQ_STRAY_BYTES);
    wait_ns(20000.0);
    note("decoder at the end of the stored coded words");
    source.limit = source.count;

    // The stray frame flags again, and the ring fills with the frames around it
    wait_irq(IRQ_STRAY_BYTES, 3000000.0, "STRAY_BYTES");
    wait_stall(3000000.0, stalled);
    check_ring_full(stalled - good_frame - stray_count);
    expect_reg(REG_STATUS, ST_BUSY, ST_BUSY, "STATUS.BUSY with the ring full");
    wait_played(samples);
    expect_reg(REG_IRQ_STATUS, IRQ_STRAY_BYTES, 8'hff, "IRQ_STATUS with the ring full");
  endtask

  // A one-channel frame whose first 12 coded bits are all ones, so that C
  // starts at A. DECODE_ERROR is flagged and decoding goes on, with the
  // silence pattern on lines 1 to 5.
  task automatic run_decode_error();
    logic [7:0] frame [0:8];
    logic [31:0] cycles0;
    logic [31:0] bits0;
    logic [31:0] cycles1;
    logic [31:0] bits1;
    logic [7:0] irq_status;

    frame = '{8'h00, 8'h09, 8'h00, 8'h00, 8'h00, 8'hff, 8'hf0, 8'h00, 8'h00};
    for (int i = 0; i < 9; i++)
      source.append(i == 0, frame[i]);
    source.enable = 1'b1;
    dsd_check.add_silence(samples);
    dsd_check.compare_mask = 6'h3e;
    dsd_check.check_strict(0, 0, samples);
    power_up();
    spi.write(REG_IRQ_ENABLE, IRQ_DECODE_ERROR);
    bring_up(8'h04, 8'h01);

    wait_irq(IRQ_DECODE_ERROR, 500000.0, "DECODE_ERROR");
    check_irq_pin(1'b1, "IRQ with DECODE_ERROR enabled");
    spi.read(REG_IRQ_STATUS, irq_status);
    if ((irq_status & ~IRQ_UNDERFLOW) !== IRQ_DECODE_ERROR)
      fail($sformatf("IRQ_STATUS 0x%02x, expected DECODE_ERROR alone", irq_status));

    snapshot(cycles0, bits0);
    wait_ns(20000.0);
    snapshot(cycles1, bits1);
    if (bits1 == bits0 || cycles1 == cycles0)
      fail($sformatf("decoding stopped after DECODE_ERROR (DECODED_BITS %0d, then %0d)", bits0, bits1));
    expect_reg(REG_STATUS, ST_BUSY, ST_BUSY, "STATUS.BUSY after DECODE_ERROR");
    wait_played(samples);
  endtask

  // Bytes wait through reset and bring-up without moving or playing. Then
  // odd_length's frame (orders from 1 to 128, tables of 1 to 64 entries)
  // arrives with SVALID resting after most bytes, slower than the parser
  // reads header bits, so the parser waits inside fields and codes.
  task automatic run_before_run();
    logic [31:0] cycles;
    logic [31:0] bits;

    // Five bytes ahead of the first SFRAME, which the ring drops
    for (int i = 0; i < 5; i++)
      source.append(1'b0, 8'h5a ^ 8'(i));
    source.add_frame("odd_length", 0);
    source.paced = 1'b1;
    source.enable = 1'b1;
    dsd_check.load("odd_length");
    dsd_check.check_strict(0, 0, samples);
    source.ready_must_be_low = 1'b1;
    power_up();
    wait_ns(100000.0);
    expect_reg(REG_STATUS, 8'h00, 8'hff, "STATUS on REFCLK before RUN");

    spi.write(REG_CONTROL, 8'h00);
    poll_reg(REG_STATUS, ST_LOCK, ST_LOCK, 100000.0, "STATUS.LOCK");
    spi.write(REG_CONTROL, 8'h02);
    poll_reg(REG_STATUS, ST_PLL_ACTIVE, ST_PLL_ACTIVE, 20000.0, "STATUS.PLL_ACTIVE");
    note("core on the PLL, RUN clear");
    wait_ns(100000.0);
    expect_reg(REG_STATUS, ST_LOCK | ST_PLL_ACTIVE, 8'hff, "STATUS on the PLL before RUN");
    snapshot(cycles, bits);
    if (cycles !== 32'd0 || bits !== 32'd0)
      fail($sformatf("DECODE_CYCLES %0d and DECODED_BITS %0d before RUN", cycles, bits));
    expect_reg(REG_IRQ_STATUS, 8'h00, 8'hff, "IRQ_STATUS before RUN");
    if (source.moved != 0)
      fail($sformatf("%0d bytes moved before RUN", source.moved));

    // RUN takes the first waiting byte
    spi.write(REG_OUT_START, 8'h01);
    dsd_check.allow_start = 1'b1;
    watch_first_byte(0);
    write_closing_window(REG_CONTROL, 8'h03);
    note("RUN set");
    wait_played(samples);
    expect_reg(REG_STATUS, 8'h1f, 8'h3f, "STATUS while playing");
    expect_reg(REG_IRQ_STATUS, 8'h00, 8'hff, "IRQ_STATUS after bytes dropped ahead of the first SFRAME");
  endtask

  task automatic run_ring_full();
    int stalled;

    load_case("ring_full");
    dsd_check.check_strict(0, 0, samples);
    power_up();
    bring_up(8'h04, 8'h01);

    wait_stall(4000000.0, stalled);
    check_ring_full(stalled);
    expect_reg(REG_STATUS, ST_BUSY, ST_BUSY, "STATUS.BUSY with the ring full");

    // Nothing is released while frame 1 decodes
    wait_played(samples);
    if (source.moved != stalled)
      fail($sformatf("%0d more bytes taken while frame 1 still holds the ring", source.moved - stalled));
    expect_reg(REG_IRQ_STATUS, 8'h00, 8'hff, "IRQ_STATUS with the ring full");
  endtask

  //--------------------------------------------------------------------------
  // lock_loss: LOCK falls with the PLL selected

  task automatic run_lock_loss();
    load_case("workload");
    dsd_check.check_strict(0, 0, dsd_check.expected_count);
    power_up();
    spi.write(REG_IRQ_ENABLE, 8'h21);
    bring_up(8'h48, 8'h01);
    if (unlock_ns <= 0.0)
      fail("no +pll_unlock_ns given");
    if (unlock_ns < $realtime)
      fail("+pll_unlock_ns falls before bring-up has finished");

    if (unlock_ns - 1000.0 > $realtime)
      wait_ns(unlock_ns - 1000.0 - $realtime);
    note($sformatf("%0d samples played before the loss of lock", dsd_check.played));

    // A PLL that runs fast as it unlocks shortens DSDCLK until the switch
    dsd_check.allow_stop = 1'b1;
    dsd_check.check_period = 1'b0;
    for (int i = 0; i < 100 && LOCK === 1'b1; i++)
      wait_ns(100.0);
    if (LOCK !== 1'b0)
      fail("LOCK pin still high after the unlock time");
    note("LOCK fell");

    // Core back on REFCLK and in reset
    wait_ns(2000.0);
    source.ready_must_be_low = 1'b1;
    dsd_check.allow_start = 1'b0;
    expect_reg(REG_ID, CHIP_ID, 8'hff, "ID after the loss of lock");
    expect_reg(REG_CONTROL, 8'h04, 8'hff, "CONTROL after the loss of lock");
    expect_reg(REG_PLL_DIV, 8'h48, 8'hff, "PLL_DIV after the loss of lock");
    expect_reg(REG_IRQ_ENABLE, 8'h21, 8'hff, "IRQ_ENABLE after the loss of lock");
    expect_reg(REG_IRQ_STATUS, IRQ_LOCK_LOST, 8'hff, "IRQ_STATUS after the loss of lock");
    expect_reg(REG_STATUS, 8'h00, 8'hff, "STATUS after the loss of lock");
    expect_reg(REG_OUT_START, 8'h10, 8'hff, "OUT_START after the loss of lock");
    expect_reg(REG_SOFT_RESET, 8'h00, 8'hff, "SOFT_RESET after the loss of lock");
    check_irq_pin(1'b1, "IRQ with LOCK_LOST enabled");
    if (dsd_check.running)
      fail("DSDCLK running after the loss of lock");

    // Counters cleared
    spi.write(REG_SNAPSHOT, 8'h00);
    spi.read_burst(REG_DECODE_CYCLES, 8);
    for (int n = 0; n < 8; n++) begin
      if (spi.read_data[n] !== 8'h00)
        fail($sformatf("counter byte %0d reads 0x%02x after the loss of lock", n, spi.read_data[n]));
    end

    spi.write(REG_IRQ_STATUS, IRQ_LOCK_LOST);
    expect_reg(REG_IRQ_STATUS, 8'h00, 8'hff, "IRQ_STATUS after clearing LOCK_LOST");
    check_irq_pin(1'b0, "IRQ after clearing LOCK_LOST");
    wait_ns(5000.0);
  endtask

  //--------------------------------------------------------------------------
  // Clock, watchdog and run selection

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 44.288;
      $display("no +period_ns given, REFCLK at %0.3f ns", period_ns);
    end
    refclk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      refclk = ~refclk;
    end
  end

  // Report LOCK as it changes
  initial forever begin
    @(LOCK);
    note($sformatf("LOCK pin %b", LOCK));
  end

  // The shift mode bounds LOCK's synchronizers without a hold check, since
  // TEST_MODE holds the PLL in reset and LOCK cannot move. LOCK changes on
  // the rising edge, so it is checked on the falling one.
  always @(negedge refclk) begin
    if (test_mode === 1'b1)
      lock_static_in_test_mode: assert (LOCK === 1'b0)
        else fail($sformatf("lock_static_in_test_mode, LOCK is %b in test mode", LOCK));
  end

  // Stop early once a run has clearly failed
  initial begin
    forever begin
      #10000.0;
      if (total_errors() >= 25) begin
        $display("[%0.3f us] too many errors", $realtime / 1000.0);
        finish_run();
      end
    end
  end

  initial begin
    rst_n = 1'b1;
    test_mode = 1'b0;
    scan_en = 1'b0;
    errors = 0;
    if (!$value$plusargs("test=%s", test))
      test = "";
    if (!$value$plusargs("samples=%d", samples))
      samples = 2000;
    if (!$value$plusargs("pll_unlock_ns=%f", unlock_ns))
      unlock_ns = 0.0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 44.288;
    dsd_check.period_ns = period_ns;

    // Simulated time each run needs, with a margin
    case (test)
      "workload": watchdog_ns = 40.0e6;
      "spi": watchdog_ns = 2.0e6 + samples * 400.0;
      default: watchdog_ns = 5.0e6 + samples * 400.0;
    endcase
    if (test == "lock_loss")
      watchdog_ns = unlock_ns + 1.0e6;

    $display("test %s, REFCLK %0.3f ns, %0d samples, watchdog %0.1f ms", test, period_ns, samples,
             watchdog_ns / 1.0e6);
    fork
      begin
        #(watchdog_ns);
        $display("[%0.3f us] watchdog expired", $realtime / 1000.0);
        $display("BENCH FAIL: watchdog");
        $finish;
      end
    join_none

    case (test)
      "workload": run_workload();
      "spi": run_spi();
      "reset_stream": run_reset_stream();
      "reset_decode": run_reset_decode();
      "reset_output": run_reset_output();
      "reset_chip": run_reset_chip();
      "lost_sframe": run_lost_sframe();
      "decode_error": run_decode_error();
      "before_run": run_before_run();
      "ring_full": run_ring_full();
      "lock_loss": run_lock_loss();
      default: fail($sformatf("unknown test '%s'", test));
    endcase
    finish_run();
  end

endmodule
