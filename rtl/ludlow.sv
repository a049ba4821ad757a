// Ludlow-DST chip top

module ludlow (
    input  logic [7:0] SDATA,
    input  logic       SVALID,
    input  logic       SFRAME,
    output logic       SREADY,
    input  logic       SCLK,
    input  logic       CS_N,
    input  logic       MOSI,
    output wire logic  MISO,
    output logic       IRQ,
    output logic       LOCK,
    output logic [5:0] DSD,
    output logic       DSDCLK,
    input  logic       REFCLK,
    input  logic       RST_N,
    input  logic       TEST_MODE,
    input  logic       SCAN_EN
);

    logic [7:0] sdata;
    logic       svalid;
    logic       sframe;
    logic       sready;
    logic       sclk;
    logic       cs_n;
    logic       mosi;
    logic       miso;
    logic       irq;
    logic       lock_pin;
    logic [5:0] dsd;
    logic [5:0] dsd_pin;
    logic       dsdclk;
    logic       refclk;
    logic       rst_n;
    logic       test_mode;
    logic       scan_en;
    logic       pll_clk;
    logic       pll_lock;
    logic       pll_reset;
    logic [5:0] divn;
    logic [1:0] divm;
    logic       clk;
    logic       rst_chip_n;
    logic       rst_core_n;
    logic       rst_decode_n;
    logic       rst_output_n;
    logic       rst_stream_core_n;
    logic       rst_stream_ref_n;
    logic       stream_accept_ref;
    logic       stream_read_hold;
    logic       stream_cut;
    logic       lock;
    logic       pll_active;
    logic       resetting;
    logic       lock_lost;
    logic       run;
    logic       clk_sel;
    logic       pll_reset_bit;
    logic [2:0] soft_reset;
    logic [7:0] out_start;
    logic [17:0] line_map;
    logic       sample_load;
    logic       access_valid;
    logic       access_write;
    logic [6:0] access_address;
    logic [7:0] access_data;
    logic [7:0] read_data;
    logic       busy;
    logic       playing;
    logic       frame_done_event;
    logic       underflow_event;
    logic       stray_event;
    logic       header_error_event;
    logic       decode_error_event;
    logic       bit_event;
    logic [3:0] scan_out;
    wire        sready_pad;
    wire        irq_pad;
    wire        lock_pad;
    wire  [5:0] dsd_pad;
    wire        dsdclk_pad;

    // Drive the outputs from nets, since the kit's pad pins are inout. MISO is a net
    // port itself, so that it can float.
    assign SREADY = sready_pad;
    assign IRQ = irq_pad;
    assign LOCK = lock_pad;
    assign DSD = dsd_pad;
    assign DSDCLK = dsdclk_pad;

    // Place the west pads, stream port
    sg13g2_IOPadIn pad_SDATA_0 (
        .pad   (SDATA[0]),
        .p2c   (sdata[0])
    );

    sg13g2_IOPadIn pad_SDATA_1 (
        .pad   (SDATA[1]),
        .p2c   (sdata[1])
    );

    sg13g2_IOPadIn pad_SDATA_2 (
        .pad   (SDATA[2]),
        .p2c   (sdata[2])
    );

    sg13g2_IOPadIn pad_SDATA_3 (
        .pad   (SDATA[3]),
        .p2c   (sdata[3])
    );

    sg13g2_IOPadIn pad_SDATA_4 (
        .pad   (SDATA[4]),
        .p2c   (sdata[4])
    );

    sg13g2_IOPadIn pad_SDATA_5 (
        .pad   (SDATA[5]),
        .p2c   (sdata[5])
    );

    sg13g2_IOPadIn pad_SDATA_6 (
        .pad   (SDATA[6]),
        .p2c   (sdata[6])
    );

    sg13g2_IOPadIn pad_SDATA_7 (
        .pad   (SDATA[7]),
        .p2c   (sdata[7])
    );

    sg13g2_IOPadIn pad_SVALID (
        .pad   (SVALID),
        .p2c   (svalid)
    );

    sg13g2_IOPadIn pad_SFRAME (
        .pad   (SFRAME),
        .p2c   (sframe)
    );

    sg13g2_IOPadOut16mA pad_SREADY (
        .pad   (sready_pad),
        .c2p   (sready)
    );

    // Place the north pads, SPI, IRQ and LOCK
    sg13g2_IOPadIn pad_SCLK (
        .pad   (SCLK),
        .p2c   (sclk)
    );

    sg13g2_IOPadIn pad_CS_N (
        .pad   (CS_N),
        .p2c   (cs_n)
    );

    sg13g2_IOPadIn pad_MOSI (
        .pad   (MOSI),
        .p2c   (mosi)
    );

    // Float MISO while CS_N is high
    sg13g2_IOPadTriOut16mA pad_MISO (
        .pad    (MISO),
        .c2p    (miso),
        .c2p_en (~cs_n)
    );

    sg13g2_IOPadOut16mA pad_IRQ (
        .pad   (irq_pad),
        .c2p   (irq)
    );

    sg13g2_IOPadOut16mA pad_LOCK (
        .pad   (lock_pad),
        .c2p   (lock_pin)
    );

    // Place the east pads, DSD and scan out
    sg13g2_IOPadOut16mA pad_DSD_0 (
        .pad   (dsd_pad[0]),
        .c2p   (dsd_pin[0])
    );

    sg13g2_IOPadOut16mA pad_DSD_1 (
        .pad   (dsd_pad[1]),
        .c2p   (dsd_pin[1])
    );

    sg13g2_IOPadOut16mA pad_DSD_2 (
        .pad   (dsd_pad[2]),
        .c2p   (dsd_pin[2])
    );

    sg13g2_IOPadOut16mA pad_DSD_3 (
        .pad   (dsd_pad[3]),
        .c2p   (dsd_pin[3])
    );

    sg13g2_IOPadOut16mA pad_DSD_4 (
        .pad   (dsd_pad[4]),
        .c2p   (dsd_pin[4])
    );

    sg13g2_IOPadOut16mA pad_DSD_5 (
        .pad   (dsd_pad[5]),
        .c2p   (dsd_pin[5])
    );

    sg13g2_IOPadOut16mA pad_DSDCLK (
        .pad   (dsdclk_pad),
        .c2p   (dsdclk)
    );

    // Place the south pads, clock, reset and test
    sg13g2_IOPadIn pad_REFCLK (
        .pad   (REFCLK),
        .p2c   (refclk)
    );

    sg13g2_IOPadIn pad_RST_N (
        .pad   (RST_N),
        .p2c   (rst_n)
    );

    sg13g2_IOPadIn pad_TEST_MODE (
        .pad   (TEST_MODE),
        .p2c   (test_mode)
    );

    sg13g2_IOPadIn pad_SCAN_EN (
        .pad   (SCAN_EN),
        .p2c   (scan_en)
    );

    // Keep the supply pads, which the pad ring flow connects
    (* keep *)
    sg13g2_IOPadVdd pad_vdd_w0 (
    );

    (* keep *)
    sg13g2_IOPadVdd pad_vdd_w1 (
    );

    (* keep *)
    sg13g2_IOPadVss pad_vss_w0 (
    );

    (* keep *)
    sg13g2_IOPadIOVdd pad_iovdd_w0 (
    );

    (* keep *)
    sg13g2_IOPadIOVss pad_iovss_w0 (
    );

    (* keep *)
    sg13g2_IOPadVdd pad_vdd_n0 (
    );

    (* keep *)
    sg13g2_IOPadVdd pad_vdd_n1 (
    );

    (* keep *)
    sg13g2_IOPadVss pad_vss_n0 (
    );

    (* keep *)
    sg13g2_IOPadVss pad_vss_n1 (
    );

    (* keep *)
    sg13g2_IOPadVss pad_vss_n2 (
    );

    (* keep *)
    sg13g2_IOPadIOVdd pad_iovdd_n0 (
    );

    (* keep *)
    sg13g2_IOPadIOVss pad_iovss_n0 (
    );

    (* keep *)
    sg13g2_IOPadVdd pad_vdd_e0 (
    );

    (* keep *)
    sg13g2_IOPadVdd pad_vdd_e1 (
    );

    (* keep *)
    sg13g2_IOPadVss pad_vss_e0 (
    );

    (* keep *)
    sg13g2_IOPadVss pad_vss_e1 (
    );

    (* keep *)
    sg13g2_IOPadIOVdd pad_iovdd_e0 (
    );

    (* keep *)
    sg13g2_IOPadIOVss pad_iovss_e0 (
    );

    (* keep *)
    sg13g2_IOPadVdd pad_vdd_s0 (
    );

    (* keep *)
    sg13g2_IOPadVdd pad_vdd_s1 (
    );

    (* keep *)
    sg13g2_IOPadVss pad_vss_s0 (
    );

    (* keep *)
    sg13g2_IOPadVss pad_vss_s1 (
    );

    (* keep *)
    sg13g2_IOPadIOVdd pad_iovdd_s0 (
    );

    (* keep *)
    sg13g2_IOPadIOVss pad_iovss_s0 (
    );

    // Bring in the PLL's analog supply
    // The pads' pad pins and the PLL's AVDD and AVSS carry a supply, so the
    // floorplan joins them on the nets avdd and avss, as it joins every
    // cell's supplies.
    (* keep *)
    sg13g2_IOPadAnalog pad_avdd_0 (
        .pad    (),
        .padres ()
    );

    (* keep *)
    sg13g2_IOPadAnalog pad_avdd_1 (
        .pad    (),
        .padres ()
    );

    (* keep *)
    sg13g2_IOPadAnalog pad_avss_0 (
        .pad    (),
        .padres ()
    );

    (* keep *)
    sg13g2_IOPadAnalog pad_avss_1 (
        .pad    (),
        .padres ()
    );
    // Share DSD[3:0] with the scan outputs
    assign dsd_pin[3:0] = test_mode ? scan_out : dsd[3:0];
    assign dsd_pin[5:4] = dsd[5:4];

    pll u_pll (
        .REFCLK (refclk),
        .RESET  (pll_reset),
        .DIVN   (divn),
        .DIVM   (divm),
        .CLKOUT (pll_clk),
        .LOCK   (pll_lock)
    );

    clock_reset u_clocks (
        .refclk            (refclk),
        .pll_clk           (pll_clk),
        .pll_lock          (pll_lock),
        .rst_n             (rst_n),
        .test_mode         (test_mode),
        .run               (run),
        .clk_sel           (clk_sel),
        .pll_reset_bit     (pll_reset_bit),
        .soft_reset        (soft_reset),
        .clk               (clk),
        .pll_reset         (pll_reset),
        .lock_pin          (lock_pin),
        .lock              (lock),
        .pll_active        (pll_active),
        .resetting         (resetting),
        .lock_lost         (lock_lost),
        .rst_chip_n        (rst_chip_n),
        .rst_core_n        (rst_core_n),
        .rst_decode_n      (rst_decode_n),
        .rst_output_n      (rst_output_n),
        .rst_stream_core_n (rst_stream_core_n),
        .rst_stream_ref_n  (rst_stream_ref_n),
        .stream_accept_ref (stream_accept_ref),
        .stream_read_hold  (stream_read_hold),
        .stream_cut        (stream_cut)
    );

    spi_target u_spi (
        .clk            (clk),
        .rst_n          (rst_core_n),
        .test_mode      (test_mode),
        .scan_clk       (refclk),
        .sclk           (sclk),
        .cs_n           (cs_n),
        .mosi           (mosi),
        .miso           (miso),
        .access_valid   (access_valid),
        .access_write   (access_write),
        .access_address (access_address),
        .access_data    (access_data),
        .read_data      (read_data)
    );

    register_file u_regs (
        .clk                (clk),
        .rst_chip_n         (rst_chip_n),
        .rst_n              (rst_core_n),
        .scan_en            (scan_en),
        .access_valid       (access_valid),
        .access_write       (access_write),
        .access_address     (access_address),
        .access_data        (access_data),
        .read_data          (read_data),
        .lock               (lock),
        .pll_active         (pll_active),
        .resetting          (resetting),
        .busy               (busy),
        .playing            (playing),
        .frame_done_event   (frame_done_event),
        .underflow_event    (underflow_event),
        .stray_event        (stray_event),
        .header_error_event (header_error_event),
        .decode_error_event (decode_error_event),
        .bit_event          (bit_event),
        .lock_lost          (lock_lost),
        .sample_load        (sample_load),
        .run                (run),
        .clk_sel            (clk_sel),
        .pll_reset          (pll_reset_bit),
        .soft_reset         (soft_reset),
        .divn               (divn),
        .divm               (divm),
        .out_start          (out_start),
        .line_map           (line_map),
        .irq                (irq)
    );

    decode_path u_decode (
        .refclk             (refclk),
        .clk                (clk),
        .rst_stream_ref_n   (rst_stream_ref_n),
        .rst_stream_core_n  (rst_stream_core_n),
        .rst_decode_n       (rst_decode_n),
        .rst_output_n       (rst_output_n),
        .stream_accept_ref  (stream_accept_ref),
        .stream_read_hold   (stream_read_hold),
        .stream_cut         (stream_cut),
        .sdata              (sdata),
        .svalid             (svalid),
        .sframe             (sframe),
        .sready             (sready),
        .dsd                (dsd),
        .dsdclk             (dsdclk),
        .run                (run),
        .out_start          (out_start),
        .line_map           (line_map),
        .sample_load        (sample_load),
        .busy               (busy),
        .playing            (playing),
        .frame_done_event   (frame_done_event),
        .underflow_event    (underflow_event),
        .stray_event        (stray_event),
        .header_error_event (header_error_event),
        .decode_error_event (decode_error_event),
        .bit_event          (bit_event),
        .scan_en            (scan_en),
        .test_mode          (test_mode),
        .scan_in            (sdata[3:0]),
        .scan_out           (scan_out)
    );

endmodule
