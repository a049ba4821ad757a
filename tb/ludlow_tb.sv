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
  localparam logic [6:0] REG_LINE_MAP0 = 7'h11;
  localparam logic [6:0] REG_LINE_MAP1 = 7'h12;
  localparam logic [6:0] REG_LINE_MAP2 = 7'h13;

  localparam logic [7:0] CHIP_ID = 8'h4c;

  // Line map after reset, channel c on line c
  localparam logic [17:0] MAP_RESET = {3'd5, 3'd4, 3'd3, 3'd2, 3'd1, 3'd0};

  // REFCLK period unless +period_ns gives another
  localparam real REFCLK_PERIOD_NS = 44.288;

  // REFCLK period in scan shift
  localparam real SCAN_PERIOD_NS = 50.0;

  // CS_N falls of the loss-of-lock sweep, after the LOCK pin falls
  localparam real LOCK_SWEEP_FIRST_NS = 40.0;
  localparam real LOCK_SWEEP_LAST_NS = 460.0;
  localparam real LOCK_SWEEP_STEP_NS = 3.0;
  localparam int LOCK_SWEEP_POINTS = int'((LOCK_SWEEP_LAST_NS - LOCK_SWEEP_FIRST_NS) / LOCK_SWEEP_STEP_NS) + 1;

  // A read whose CS_N falls this many REFCLK periods after the LOCK pin or
  // later is taken, and an earlier one discarded
  localparam int LOCK_DISCARD_PERIODS = 8;

  // Accept either outcome this close to the bound, because the interface
  // times the pins and the chip times its registers. The LOCK pin follows its
  // register through an output pad (up to about 4 ns into 10 pF at the slow
  // corner), and CS_N reaches the SPI target through an input pad and gates.
  localparam real LOCK_BOUND_WINDOW_NS = 5.0;

  // One point with REFCLK selected in every so many
  localparam int REFCLK_SWEEP_EVERY = 10;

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
  realtime lock_fell;
  bit lock_notes;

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
    string map_digits;
    logic [17:0] map;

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

    // A line map given with +line_map applies from sample 0
    if ($value$plusargs("line_map=%s", map_digits)) begin
      map = map_of(map_digits);
      write_map(REG_LINE_MAP0, map);
      expect_map(map, "LINE_MAP before RUN");
      dsd_check.map_at_start(map);
      note($sformatf("line map %s", map_text(map)));
    end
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
        17: want = 8'h10;
        18: want = 8'h32;
        19: want = 8'h54;
        default: want = 8'h00;
      endcase
      if (spi.read_data[a] !== want)
        fail($sformatf("burst read on %s: address 0x%02x reads 0x%02x, expected 0x%02x", clock, a,
                       spi.read_data[a], want));
    end

    // Unlisted addresses read 0 and ignore writes, ID ignores writes
    spi.write(7'h14, 8'hff);
    spi.write(7'h7f, 8'ha5);
    spi.write(REG_ID, 8'h00);
    expect_reg(7'h14, 8'h00, 8'hff, "unlisted address 0x14");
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

    // Bits 3 and 7 of each LINE_MAP register read 0 and ignore writes
    for (int n = 0; n < 3; n++) begin
      logic [6:0] address;
      address = REG_LINE_MAP0 + 7'(n);
      spi.write(address, 8'hff);
      expect_reg(address, 8'h77, 8'hff, "LINE_MAP after 0xff");
      spi.write(address, 8'h88);
      expect_reg(address, 8'h00, 8'hff, "LINE_MAP after 0x88");
      spi.write(address, 8'h5a);
      expect_reg(address, 8'h52, 8'hff, "LINE_MAP after 0x5a");
      spi.write(address, 8'ha5);
      expect_reg(address, 8'h25, 8'hff, "LINE_MAP after 0xa5");
    end

    // LINE_MAP0 and LINE_MAP1 read back as held, then take their reset values
    spi.write_data[0] = 8'h43;
    spi.write_data[1] = 8'h06;
    spi.write_burst(REG_LINE_MAP0, 2);
    expect_map({3'd2, 3'd5, 3'd0, 3'd6, 3'd4, 3'd3}, "LINE_MAP0 and LINE_MAP1 held");
    spi.write_data[0] = 8'h10;
    spi.write_data[1] = 8'h32;
    spi.write_burst(REG_LINE_MAP0, 2);

    // Burst write running from LINE_MAP2 into unlisted addresses. LINE_MAP2
    // gets its reset value, so that the map it makes pending is the reset order.
    spi.write(REG_OUT_START, 8'h5a);
    spi.write_data[0] = 8'h54;
    spi.write_data[1] = 8'hff;
    spi.write_data[2] = 8'hff;
    spi.write_burst(REG_LINE_MAP2, 3);
    spi.read_burst(REG_LINE_MAP2, 3);
    if (spi.read_data[0] !== 8'h54 || spi.read_data[1] !== 8'h00 || spi.read_data[2] !== 8'h00)
      fail($sformatf("burst at 0x13 on %s reads 0x%02x 0x%02x 0x%02x, expected 0x54 0x00 0x00", clock,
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

    sweep_lock_loss();
  endtask

  //--------------------------------------------------------------------------
  // A read whose CS_N falls across a loss of lock

  // CONTROL to LINE_MAP2 after each point of the loss-of-lock sweep
  function automatic logic [7:0] after_lock_fall(input logic [6:0] address, input logic [7:0] irq_status);
    case (address)
      REG_CONTROL: return 8'h04;
      REG_PLL_DIV: return 8'h04;
      REG_IRQ_ENABLE: return 8'h15;
      REG_IRQ_STATUS: return irq_status;
      REG_OUT_START: return 8'h10;
      REG_LINE_MAP0: return 8'h10;
      REG_LINE_MAP1: return 8'h32;
      REG_LINE_MAP2: return 8'h54;
      default: return 8'h00;
    endcase
  endfunction

  // Restart the PLL and stop it with a write of control. Then read CONTROL
  // with CS_N falling delay_ns after the LOCK pin falls, with MOSI high in
  // every byte after the command (0x81, 0xff, 0xff). A read taken one bit
  // late becomes a write of 0xff to PLL_DIV. taken is 1 for a read of 0x04,
  // 0 for a read discarded whole, which returns 0x00, and -1 for any other
  // value or a changed register. since_lock is the CS_N fall as driven, from
  // the LOCK pin's fall.
  task automatic lock_fall_read(input logic [7:0] control, input real delay_ns, input logic [7:0] irq_status,
                                output int taken, output real after_write, output real since_lock);
    logic [7:0] value;
    logic [7:0] want;
    realtime cs_rose;
    string point_name;
    bit changed;

    // Restart the PLL
    spi.write(REG_CONTROL, 8'h00);
    poll_reg(REG_STATUS, ST_LOCK, ST_LOCK, 100000.0, "STATUS.LOCK after the PLL restart");

    // Stop it, then time CS_N from the LOCK pin's fall
    spi.write(REG_CONTROL, control);
    cs_rose = spi.cs_changed;
    for (int i = 0; i < 2000 && LOCK !== 1'b0; i++)
      wait_ns(1.0);
    if (LOCK !== 1'b0)
      fail($sformatf("LOCK pin still high 2 us after CONTROL 0x%02x", control));
    if (lock_fell + delay_ns < $realtime)
      fail($sformatf("CS_N due %0.1f ns after the LOCK pin fell, which is already past", delay_ns));
    else
      wait_ns(lock_fell + delay_ns - $realtime);

    spi.read_burst(REG_CONTROL, 1, 8'hff);
    value = spi.read_data[0];
    after_write = spi.cs_fell - cs_rose;
    since_lock = spi.cs_fell - lock_fell;
    point_name = $sformatf("CS_N %0.1f ns after the LOCK pin fell (%0.1f ns after CONTROL 0x%02x)", delay_ns,
                           after_write, control);
    if (value === 8'h04) begin
      taken = 1;
    end else if (value === 8'h00) begin
      taken = 0;
    end else begin
      taken = -1;
      fail($sformatf("%s: CONTROL read as 0x%02x", point_name, value));
    end

    // Every register from CONTROL to LINE_MAP2
    changed = 1'b0;
    spi.read_burst(REG_CONTROL, 19);
    for (int n = 0; n < 19; n++) begin
      want = after_lock_fall(REG_CONTROL + 7'(n), irq_status);
      if (spi.read_data[n] !== want) begin
        fail($sformatf("%s: address 0x%02x reads 0x%02x, expected 0x%02x", point_name, n + 1, spi.read_data[n],
                       want));
        changed = 1'b1;
      end
    end

    // Put back the values that a loss of lock keeps, so that the next point starts alike
    if (changed) begin
      taken = -1;
      spi.write(REG_CONTROL, 8'h00);
      spi.write(REG_CONTROL, 8'h04);
      spi.write(REG_PLL_DIV, 8'h04);
      spi.write(REG_IRQ_ENABLE, 8'h15);
    end
  endtask

  function automatic string outcome_text(input int taken);
    case (taken)
      1: return "taken";
      0: return "discarded";
      default: return "neither taken nor discarded whole";
    endcase
  endfunction

  // CONTROL 0x06 from 0x00 sets CLK_SEL and PLL_RESET together, so the PLL
  // stops while it is selected and the chip takes a loss of lock. The read's
  // CS_N steps across the SPI target's release from that reset. Reads that
  // start before the release are discarded, and every later one is taken.
  // The release must come LOCK_DISCARD_PERIODS after the LOCK pin falls,
  // within the window. With REFCLK selected (CONTROL 0x04) the PLL stops
  // without a loss of lock, and every read is taken.
  task automatic sweep_lock_loss();
    real delays [LOCK_SWEEP_POINTS];
    real after_writes [LOCK_SWEEP_POINTS];
    real since_locks [LOCK_SWEEP_POINTS];
    int outcomes [LOCK_SWEEP_POINTS];
    int discarded;
    int last_discarded;
    int refclk_points;
    real after_write;
    real since_lock;
    real bound_ns;
    int first_taken;
    int outcome;

    bound_ns = real'(LOCK_DISCARD_PERIODS) * period_ns;
    note($sformatf("loss-of-lock sweep: %0d reads from %0.1f to %0.1f ns after the LOCK pin falls",
                   LOCK_SWEEP_POINTS, LOCK_SWEEP_FIRST_NS, LOCK_SWEEP_LAST_NS));
    note($sformatf("reads before %0.1f ns discarded, from %0.1f ns taken (%0d REFCLK periods, %0.1f ns either way)",
                   bound_ns - LOCK_BOUND_WINDOW_NS, bound_ns + LOCK_BOUND_WINDOW_NS, LOCK_DISCARD_PERIODS,
                   LOCK_BOUND_WINDOW_NS));
    lock_notes = 1'b0;
    spi.write(REG_PLL_DIV, 8'h04);
    spi.write(REG_IRQ_ENABLE, 8'h15);
    spi.write(REG_IRQ_STATUS, 8'h3f);

    // PLL selected
    for (int point = 0; point < LOCK_SWEEP_POINTS; point++) begin
      delays[point] = LOCK_SWEEP_FIRST_NS + real'(point) * LOCK_SWEEP_STEP_NS;
      lock_fall_read(8'h06, delays[point], IRQ_LOCK_LOST, outcomes[point], after_writes[point],
                     since_locks[point]);
      note($sformatf("PLL selected, CS_N %0.1f ns after the LOCK pin fell (%0.1f ns after CONTROL 0x06): %s",
                     since_locks[point], after_writes[point], outcome_text(outcomes[point])));

      // Hold the outcome to the bound outside the window
      if (since_locks[point] < bound_ns - LOCK_BOUND_WINDOW_NS && outcomes[point] == 1)
        fail($sformatf("read taken with CS_N %0.1f ns after the LOCK pin fell, before %0.1f ns (%0d REFCLK periods)",
                       since_locks[point], bound_ns, LOCK_DISCARD_PERIODS));
      if (since_locks[point] > bound_ns + LOCK_BOUND_WINDOW_NS && outcomes[point] == 0)
        fail($sformatf("read discarded with CS_N %0.1f ns after the LOCK pin fell, past %0.1f ns (%0d REFCLK periods)",
                       since_locks[point], bound_ns, LOCK_DISCARD_PERIODS));
    end

    // Discarded up to one point and taken from the next
    discarded = 0;
    last_discarded = -1;
    first_taken = -1;
    for (int point = 0; point < LOCK_SWEEP_POINTS; point++) begin
      if (outcomes[point] == 0 && first_taken < 0) begin
        discarded++;
        last_discarded = point;
      end
      if (outcomes[point] == 1 && first_taken < 0)
        first_taken = point;
      if (outcomes[point] == 0 && first_taken >= 0)
        fail($sformatf("read discarded with CS_N %0.1f ns after the LOCK pin fell, after one taken at %0.1f ns",
                       since_locks[point], since_locks[first_taken]));
    end
    if (outcomes[0] != 0 || first_taken < 0)
      fail($sformatf("the sweep did not cross the release: %0d reads discarded, first taken at point %0d", discarded,
                     first_taken));
    else
      note($sformatf("reads discarded up to %0.1f ns, taken from %0.1f ns (%0.2f REFCLK periods) after LOCK fell",
                     since_locks[last_discarded], since_locks[first_taken], since_locks[first_taken] / period_ns));

    // REFCLK selected
    spi.write(REG_IRQ_STATUS, IRQ_LOCK_LOST);
    refclk_points = 0;
    for (int point = 0; point < LOCK_SWEEP_POINTS; point += REFCLK_SWEEP_EVERY) begin
      lock_fall_read(8'h04, delays[point], 8'h00, outcome, after_write, since_lock);
      refclk_points++;
      if (outcome != 1)
        fail($sformatf("REFCLK selected, CS_N %0.1f ns after the LOCK pin fell: read %s", delays[point],
                       outcome_text(outcome)));
    end
    note($sformatf("REFCLK selected, %0d reads from %0.1f ns after the LOCK pin fell taken", refclk_points,
                   delays[0]));
    lock_notes = 1'b1;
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
    logic [17:0] map;

    load_case("workload");
    frame2 = source.frame_start[1];
    dsd_check.check_strict(0, 0, dsd_check.expected_count);
    power_up();

    // Reorder, repeat and silence lines from sample 0
    map = map_of("736035");
    write_map(REG_LINE_MAP0, map);
    dsd_check.map_at_start(map);
    note($sformatf("line map %s", map_text(map)));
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
    note($sformatf("frame 1 played %0d samples, frame 2 from period %0d, %0d periods of silence alone",
                   dsd_check.old_next, dsd_check.locked_at, dsd_check.silent_only));
    if (dsd_check.silent_only == 0)
      fail("no underflow silence on every line between the frames");
    spi.read(REG_IRQ_STATUS, irq_status);
    if ((irq_status & (IRQ_STRAY_BYTES | IRQ_HEADER_ERROR | IRQ_DECODE_ERROR)) !== 8'h00)
      fail($sformatf("IRQ_STATUS 0x%02x after the DECODE reset: bytes dropped after a reset set nothing",
                     irq_status));
    if ((irq_status & IRQ_UNDERFLOW) === 8'h00)
      fail("no UNDERFLOW while frame 2 restarted");
    expect_map(map, "LINE_MAP after the underflow");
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
    int starts;
    logic [17:0] first_map;
    logic [17:0] second_map;
    logic [17:0] written_map;
    logic [17:0] pending_map;
    int restart_index;

    first_map = map_of("315024");
    second_map = map_of("442170");
    written_map = map_of("520413");
    pending_map = map_of("524013");
    load_case("workload");
    frame2 = source.frame_start[1];
    source.limit = frame2;
    dsd_check.check_strict(0, 0, dsd_check.expected_count);
    power_up();
    bring_up(8'h04, 8'h01);

    // Apply a map in mid-traffic, which the OUTPUT reset must keep
    wait_played(200);
    write_map_playing(REG_LINE_MAP0, first_map);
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
    expect_map(first_map, "LINE_MAP with the OUTPUT reset held");
    starts = dsd_check.starts;
    dsd_check.allow_start = 1'b1;
    dsd_check.allow_stop = 1'b0;
    spi.write(REG_SOFT_RESET, 8'h00);

    // The first transfer after the release writes LINE_MAP0, which is only held
    spi.write(REG_LINE_MAP0, map_byte(second_map, 0));
    if (dsd_check.starts != starts)
      fail("output restarted before the LINE_MAP0 write after the release");
    poll_reg(REG_STATUS, ST_RESETTING, 8'h00, 20000.0, "STATUS.RESETTING after the release write");
    note("reset released, LINE_MAP0 written");
    source.limit = source.count;
    while (!(dsd_check.locked && dsd_check.played >= dsd_check.locked_at + 164))
      #1000.0;
    note($sformatf("restart plays line map %s", map_text(first_map)));

    // LINE_MAP1 and LINE_MAP2 complete a map with the held LINE_MAP0
    write_map_playing(REG_LINE_MAP1, second_map);
    if (dsd_check.played + 200 > dsd_check.check_to)
      fail("too few compared samples left after the map write");
    while (!(dsd_check.locked && dsd_check.played >= dsd_check.check_to))
      #1000.0;

    // Second OUTPUT reset with a map pending
    dsd_check.allow_stop = 1'b1;
    dsd_check.allow_start = 1'b0;
    note($sformatf("second OUTPUT reset at sample %0d", dsd_check.played));
    spi.write(REG_SOFT_RESET, SR_OUTPUT);
    poll_reg(REG_STATUS, ST_RESETTING, 8'h00, 20000.0, "STATUS.RESETTING after the second reset write");
    next = dsd_check.played + dsd_check.offset;
    dsd_check.find(next, min_int(next + 16384, dsd_check.expected_count - 64), samples);

    // A LINE_MAP1 write after the LINE_MAP2 write changes the pending map,
    // because the load applies the values held at that load
    write_map(REG_LINE_MAP0, written_map);
    spi.write(REG_LINE_MAP1, map_byte(pending_map, 1));
    note($sformatf("line map %s pending, written as %s", map_text(pending_map), map_text(written_map)));
    wait_ns(5000.0);
    if (dsd_check.running)
      fail("DSDCLK running while the second OUTPUT reset is held");
    expect_reg(REG_STATUS, 8'h00, ST_PLAYING, "STATUS.PLAYING while the second OUTPUT reset is held");
    expect_map(pending_map, "LINE_MAP with a map pending under the OUTPUT reset");

    dsd_check.map_at_start(pending_map);
    dsd_check.allow_start = 1'b1;
    dsd_check.allow_stop = 1'b0;
    spi.write(REG_SOFT_RESET, 8'h00);
    poll_reg(REG_STATUS, ST_RESETTING, 8'h00, 20000.0, "STATUS.RESETTING after the second release write");
    note("second reset released");
    while (!(dsd_check.locked && dsd_check.played >= dsd_check.check_to))
      #1000.0;

    // Sample 0 shows the rule only where the two maps give different lines
    restart_index = dsd_check.locked_at + dsd_check.offset;
    if (dsd_check.map_lines(pending_map, dsd_check.expected[restart_index], 0)
        === dsd_check.map_lines(second_map, dsd_check.expected[restart_index], 0))
      fail("sample 0 of the second restart gives the same lines under both maps");
    else
      note($sformatf("sample 0 of the second restart plays line map %s", map_text(pending_map)));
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
    logic [17:0] first_map;
    logic [17:0] second_map;

    first_map = map_of("053412");
    second_map = map_of("521730");
    load_case("workload");
    frame2 = source.frame_start[1];
    dsd_check.check_strict(0, 0, dsd_check.expected_count);
    power_up();
    spi.write(REG_IRQ_ENABLE, 8'h3f);
    bring_up(8'h48, 8'h01);

    // Apply a map, which RST_N must return to the reset order
    wait_played(200);
    write_map_playing(REG_LINE_MAP0, first_map);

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
    dsd_check.map_at_start(MAP_RESET);
    wait_ns(1000.0);

    // First transfer 1 us after release, to OUT_START and the held LINE_MAP0
    // and LINE_MAP1
    rst_n = 1'b1;
    note("RST_N released");
    wait_ns(1000.0);
    spi.write_data[0] = 8'h01;
    spi.write_data[1] = map_byte(second_map, 0);
    spi.write_data[2] = map_byte(second_map, 1);
    spi.write_burst(REG_OUT_START, 3);
    spi.read_burst(REG_ID, 20);
    for (int a = 0; a < 20; a++) begin
      case (a)
        0: value = CHIP_ID;
        1: value = 8'h04;
        3: value = 8'h04;
        16: value = 8'h01;
        17: value = map_byte(second_map, 0);
        18: value = map_byte(second_map, 1);
        19: value = 8'h54;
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

    // Frame 2 from the first byte SREADY allows, in the reset order
    dsd_check.allow_stop = 1'b0;
    watch_first_byte(source.moved);
    bring_up(8'h04, 8'h01);
    while (dsd_check.starts == starts)
      #1000.0;
    wait_played(200);
    note("frame 2 plays in the reset order");

    // LINE_MAP2 applies the map with the first transfer's values
    write_map_playing(REG_LINE_MAP2, second_map);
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

    // Line maps while frame 1 plays and the ring fills
    play_line_maps();
    sweep_map_load();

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
    string map_digits;
    logic [17:0] map;
    logic [17:0] pending_map;
    bit with_map;
    int frame2;
    int starts;

    load_case("workload");
    frame2 = source.frame_start[1];
    dsd_check.check_strict(0, 0, dsd_check.expected_count);
    power_up();
    spi.write(REG_IRQ_ENABLE, 8'h21);
    bring_up(8'h48, 8'h01);
    if (unlock_ns <= 0.0)
      fail("no +pll_unlock_ns given");
    if (unlock_ns < $realtime)
      fail("+pll_unlock_ns falls before bring-up has finished");

    // A line map given with +line_map is applied before the loss
    with_map = $value$plusargs("line_map=%s", map_digits);
    if (with_map) begin
      map = map_of(map_digits);
      pending_map = map_of("304152");
      wait_played(100);
      write_map_playing(REG_LINE_MAP0, map);
      wait_played(dsd_check.played + 100);

      // OUTPUT reset held through the loss, with a map pending
      dsd_check.allow_stop = 1'b1;
      dsd_check.allow_start = 1'b0;
      note($sformatf("OUTPUT reset at sample %0d", dsd_check.played));
      spi.write(REG_SOFT_RESET, SR_OUTPUT);
      poll_reg(REG_STATUS, ST_RESETTING, 8'h00, 20000.0, "STATUS.RESETTING after the reset write");
      write_map(REG_LINE_MAP0, pending_map);
      expect_map(pending_map, "LINE_MAP pending before the loss of lock");
      note($sformatf("line map %s pending", map_text(pending_map)));
      if (unlock_ns - 1000.0 < $realtime)
        fail("+pll_unlock_ns falls before the line map is pending");
    end

    if (unlock_ns - 1000.0 > $realtime)
      wait_ns(unlock_ns - 1000.0 - $realtime);
    note($sformatf("%0d samples played before the loss of lock", dsd_check.played));
    starts = dsd_check.starts;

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
    if (!with_map)
      return;

    // The loss returned the map to the reset order
    expect_map(MAP_RESET, "LINE_MAP after the loss of lock");

    // Bring-up again, frame 2 from its first byte in the reset order
    source.jump(frame2);
    dsd_check.check_strict(frame_sample(1), 0, samples);
    dsd_check.map_at_start(MAP_RESET);
    dsd_check.allow_stop = 1'b0;
    dsd_check.check_period = 1'b1;
    bring_up(8'h48, 8'h01);

    // The first transfer after the bring-up holds LINE_MAP0 and LINE_MAP1.
    // A pending flag kept through the loss would put them on the lines at
    // sample 0, so the write must end before the start.
    spi.write_data[0] = map_byte(map, 0);
    spi.write_data[1] = map_byte(map, 1);
    spi.write_burst(REG_LINE_MAP0, 2);
    if (dsd_check.starts != starts)
      fail("output started before the LINE_MAP0 and LINE_MAP1 write after the bring-up");
    while (dsd_check.starts == starts)
      #1000.0;
    wait_played(200);
    note("frame 2 plays in the reset order");

    // A LINE_MAP2 write applies the whole map
    write_map_playing(REG_LINE_MAP2, map);
    wait_played(samples);
  endtask

  //--------------------------------------------------------------------------
  // Line map

  // Map from six digits, the channel of line 0 first, 6 or 7 for silence
  function automatic logic [17:0] map_of(input string digits);
    logic [17:0] map;
    map = MAP_RESET;
    for (int line = 0; line < 6 && line < digits.len(); line++)
      map[3 * line +: 3] = 3'(digits.getc(line) - 8'h30);
    return map;
  endfunction

  function automatic string map_text(input logic [17:0] map);
    string text;
    text = "";
    for (int line = 0; line < 6; line++)
      text = {text, $sformatf("%0d", map[3 * line +: 3])};
    return text;
  endfunction

  // Value of LINE_MAP0, 1 or 2 for a map
  function automatic logic [7:0] map_byte(input logic [17:0] map, input int n);
    return {1'b0, map[6 * n + 3 +: 3], 1'b0, map[6 * n +: 3]};
  endfunction

  // Write the map's bytes from one LINE_MAP register through LINE_MAP2
  task automatic write_map(input logic [6:0] first, input logic [17:0] map);
    int count;
    count = int'(REG_LINE_MAP2) - int'(first) + 1;
    for (int n = 0; n < count; n++)
      spi.write_data[n] = map_byte(map, int'(first) - int'(REG_LINE_MAP0) + n);
    spi.write_burst(first, count);
  endtask

  task automatic expect_map(input logic [17:0] map, input string what);
    spi.read_burst(REG_LINE_MAP0, 3);
    for (int n = 0; n < 3; n++) begin
      if (spi.read_data[n] !== map_byte(map, n))
        fail($sformatf("%s: LINE_MAP%0d reads 0x%02x, expected 0x%02x", what, n, spi.read_data[n],
                       map_byte(map, n)));
    end
  endtask

  function automatic real dsd_period_ns();
    return 8.0 * period_ns;
  endfunction

  // Start a burst write so that its last SCLK edge comes offset_ns after a
  // DSDCLK fall. That edge is 50 ns before the end of the last byte.
  task automatic burst_after_fall(input logic [6:0] address, input int count, input real offset_ns);
    real lead;
    lead = offset_ns - (800.0 * (count + 1) - 50.0);
    while (lead < 0.0)
      lead += dsd_period_ns();
    @(negedge DSDCLK);
    wait_ns(lead);
    spi.write_burst(address, count);
  endtask

  // Write the map from one LINE_MAP register through LINE_MAP2 while the
  // output plays. The last SCLK edge comes 40 ns after a DSDCLK fall, so the
  // write completes well inside that period, and the next load applies the
  // map to the sample after the one on the lines.
  task automatic write_map_playing(input logic [6:0] first, input logic [17:0] map);
    int count;
    count = int'(REG_LINE_MAP2) - int'(first) + 1;
    for (int n = 0; n < count; n++)
      spi.write_data[n] = map_byte(map, int'(first) - int'(REG_LINE_MAP0) + n);
    fork
      burst_after_fall(first, count, 40.0);
      begin
        repeat (count + 1) @(spi.last_bit);
        if (DSDCLK !== 1'b0 || !dsd_check.running)
          fail("line map write did not end in the low phase of a running DSDCLK");
        dsd_check.map_from(dsd_check.played + 1, map);
        note($sformatf("line map %s written, due from sample %0d", map_text(map), dsd_check.played + 1));
      end
    join
  endtask

  // ring_full's line maps while frame 1 plays. LINE_MAP0 and LINE_MAP1 are
  // held until LINE_MAP2 is written, then a permutation that moves every
  // line, channels 0 and 1 on three lines each, and fields of 6 and 7.
  task automatic play_line_maps();
    logic [17:0] permuted;
    logic [17:0] duplicate;
    logic [17:0] silent;

    permuted = map_of("240513");
    duplicate = map_of("010101");
    silent = map_of("726407");
    wait_played(64);

    // Hold LINE_MAP0 and LINE_MAP1
    spi.write(REG_LINE_MAP0, map_byte(permuted, 0));
    spi.write(REG_LINE_MAP1, map_byte(permuted, 1));
    expect_map({MAP_RESET[17:12], permuted[11:0]}, "LINE_MAP0 and LINE_MAP1 held");
    wait_played(dsd_check.played + 200);
    note("lines keep the reset order with LINE_MAP0 and LINE_MAP1 held");

    // Apply three maps in turn
    write_map_playing(REG_LINE_MAP2, permuted);
    wait_played(dsd_check.played + 250);
    write_map_playing(REG_LINE_MAP0, duplicate);
    wait_played(dsd_check.played + 250);
    write_map_playing(REG_LINE_MAP0, silent);
    wait_played(dsd_check.played + 250);
    expect_map(silent, "LINE_MAP while playing");
  endtask

  // Step the last SCLK edge of a burst to LINE_MAP0..LINE_MAP2 across a
  // DSDCLK period, a quarter core cycle at a time, with two maps in turn that
  // differ on every line. The lines show which DSDCLK fall after that edge
  // first carries the new map. The core cycle in which the write completes
  // lies a few core cycles after the edge, so the outcome must move from the
  // first fall to the second once, just before a fall.
  task automatic sweep_map_load();
    localparam int STEPS = 128;
    localparam real WINDOW_CYCLES = 6.0;
    logic [17:0] maps [0:1];
    logic [17:0] map;
    real offsets [STEPS];
    int outcomes [STEPS];
    int counts [0:1];
    int first;
    int previous;
    int switches;
    int undecided;
    real core_ns;
    real lead_low;
    real lead_high;

    maps[0] = map_of("135024");
    maps[1] = map_of("602716");
    core_ns = dsd_period_ns() / 32.0;
    counts = '{0, 0};
    note($sformatf("%0d line map writes across a DSDCLK period", STEPS));
    for (int step = 0; step < STEPS; step++) begin
      map = maps[step % 2];
      for (int n = 0; n < 3; n++)
        spi.write_data[n] = map_byte(map, n);
      fork
        burst_after_fall(REG_LINE_MAP0, 3, (real'(step) + 0.5) * dsd_period_ns() / real'(STEPS));
        begin
          repeat (4) @(spi.last_bit);
          offsets[step] = $realtime - dsd_check.last_fall;
          first = dsd_check.played + ((DSDCLK === 1'b0) ? 1 : 0);
          dsd_check.map_either(first, map);
        end
      join
      wait_played(first + 2);
      outcomes[step] = dsd_check.either_outcome;
      if (outcomes[step] == -2)
        fail($sformatf("step %0d: neither map on the lines at sample %0d", step, first));
      if (step % 16 == 15)
        note($sformatf("step %0d: last SCLK edge %0.2f ns after a DSDCLK fall, outcome %0d", step,
                       offsets[step], outcomes[step]));
    end

    // Find the one switch from the first fall to the second
    previous = -1;
    switches = 0;
    undecided = 0;
    lead_low = 0.0;
    lead_high = 0.0;
    for (int step = 0; step < STEPS; step++) begin
      if (outcomes[step] == -1)
        undecided++;
      if (outcomes[step] < 0)
        continue;
      counts[outcomes[step]]++;
      if (previous == 1 && outcomes[step] == 0)
        fail($sformatf("step %0d: a later write applied at an earlier fall (%0.2f ns after the fall)", step,
                       offsets[step]));
      if (previous == 0 && outcomes[step] == 1) begin
        switches++;
        lead_high = dsd_period_ns() - offsets[step];
        for (int back = step - 1; back >= 0; back--) begin
          if (outcomes[back] == 0) begin
            lead_high = dsd_period_ns() - offsets[back];
            break;
          end
        end
        lead_low = dsd_period_ns() - offsets[step];
        note($sformatf("map moves to the second fall with the last SCLK edge %0.2f to %0.2f ns before a fall",
                       lead_low, lead_high));
      end
      previous = outcomes[step];
    end
    note($sformatf("%0d maps at the first fall after the last SCLK edge, %0d at the second, %0d undecided",
                   counts[0], counts[1], undecided));
    if (counts[0] == 0 || counts[1] == 0)
      fail("the line map writes did not give both outcomes");
    if (switches != 1)
      fail($sformatf("the outcome switched %0d times across the period", switches));
    else if (lead_low < -core_ns || lead_high > WINDOW_CYCLES * core_ns)
      fail($sformatf("switch %0.2f to %0.2f ns before the fall, outside %0.0f core cycles before it to one after",
                     lead_low, lead_high, WINDOW_CYCLES));
    if (dsd_check.played > samples - 16)
      fail($sformatf("the sweep ran to sample %0d, past the compared samples", dsd_check.played));
  endtask

  //--------------------------------------------------------------------------
  // Clock, watchdog and run selection

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = REFCLK_PERIOD_NS;
      $display("no +period_ns given, REFCLK at %0.3f ns", period_ns);
    end
    refclk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      refclk = ~refclk;
    end
  end

  // Report LOCK as it changes, and time its fall
  initial forever begin
    @(LOCK);
    if (LOCK === 1'b0)
      lock_fell = $realtime;
    if (lock_notes)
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
    lock_fell = 0.0;
    lock_notes = 1'b1;
    if (!$value$plusargs("test=%s", test))
      test = "";
    if (!$value$plusargs("samples=%d", samples))
      samples = 2000;
    if (!$value$plusargs("pll_unlock_ns=%f", unlock_ns))
      unlock_ns = 0.0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = REFCLK_PERIOD_NS;
    dsd_check.period_ns = period_ns;

    // Simulated time each run needs, with a margin
    case (test)
      "workload": watchdog_ns = 40.0e6;
      "spi": watchdog_ns = 2.0e6 + samples * 400.0 + LOCK_SWEEP_POINTS * 150000.0;
      default: watchdog_ns = 5.0e6 + samples * 400.0;
    endcase
    if (test == "lock_loss")
      watchdog_ns = unlock_ns + 1.0e6;
    if (test == "lock_loss" && $test$plusargs("line_map="))
      watchdog_ns = unlock_ns + 2.0e6;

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
