// SPI host
`timescale 1ns/1ps

module spi_host (
    output logic sclk,
    output logic cs_n,
    output logic mosi,
    input  logic miso
);

  // 10 MHz, mode 0
  localparam real HALF_PERIOD_NS = 50.0;
  localparam real PERIOD_NS = 2.0 * HALF_PERIOD_NS;

  // Shortest CS_N high time between transfers
  localparam real CS_HIGH_NS = 200.0;

  logic [7:0] write_data [0:31];
  logic [7:0] read_data [0:31];
  int errors;
  int transfers;
  event last_bit;
  realtime cs_fell;
  realtime cs_changed;

  initial begin
    sclk = 1'b0;
    cs_n = 1'b1;
    mosi = 1'b0;
    errors = 0;
    transfers = 0;
    cs_fell = 0.0;
    cs_changed = -1.0e9;
  end

  // Time CS_N's edges
  initial forever begin
    @(cs_n);
    cs_changed = $realtime;
    if (cs_n === 1'b0)
      cs_fell = $realtime;
  end

  // Shift one byte each way, or only its first bits. MISO is taken 1 ns
  // ahead of each rising SCLK edge, and not at all when read_miso is clear.
  task automatic shift_byte(input logic [7:0] out_byte, input int bits, output logic [7:0] in_byte,
                            input bit read_miso = 1'b1);
    in_byte = 8'h00;
    for (int i = 7; i > 7 - bits; i--) begin
      #10.0;
      mosi = out_byte[i];
      #(HALF_PERIOD_NS - 11.0);
      if (read_miso) begin
        // CS_N to MISO is a two-cycle path, which holds only while the
        // command byte keeps the host from reading MISO
        miso_read_after_command: assert ($realtime + 1.0 - cs_fell >= 8.0 * PERIOD_NS)
          else begin
            $display("[%0.3f us] ERROR SPI: miso_read_after_command, MISO read at the SCLK edge %0.1f ns after CS_N fell",
                     $realtime / 1000.0, $realtime + 1.0 - cs_fell);
            errors++;
          end
        in_byte[i] = miso;
      end
      #1.0;
      sclk = 1'b1;
      if (i == 0)
        ->last_bit;
      #(HALF_PERIOD_NS);
      sclk = 1'b0;
    end
  endtask

  // Send the command byte without reading MISO
  task automatic shift_command(input logic [7:0] command);
    logic [7:0] ignored;
    shift_byte(command, 8, ignored, 1'b0);
  endtask

  // Drop CS_N
  task automatic start_transfer();
    if (miso !== 1'b1) begin
      $display("[%0.3f us] ERROR SPI: MISO driven while CS_N is high", $realtime / 1000.0);
      errors++;
    end
    cs_n = 1'b0;
    transfers++;
  endtask

  // Raise CS_N and keep it high
  task automatic end_transfer();
    #(HALF_PERIOD_NS);
    cs_n = 1'b1;
    #(CS_HIGH_NS);
  endtask

  // Drop CS_N and raise it again with SCLK low
  task automatic empty_transfer();
    start_transfer();
    end_transfer();
  endtask

  // Write write_data[0:count-1] from address on
  task automatic write_burst(input logic [6:0] address, input int count);
    logic [7:0] ignored;
    start_transfer();
    shift_command({1'b0, address});
    for (int n = 0; n < count; n++)
      shift_byte(write_data[n], 8, ignored);
    end_transfer();
  endtask

  task automatic write(input logic [6:0] address, input logic [7:0] value);
    write_data[0] = value;
    write_burst(address, 1);
  endtask

  // Write with the data byte cut short by CS_N
  task automatic write_cut(input logic [6:0] address, input logic [7:0] value, input int bits);
    logic [7:0] ignored;
    start_transfer();
    shift_command({1'b0, address});
    shift_byte(value, bits, ignored);
    end_transfer();
  endtask

  // Read count bytes from address on into read_data, with data_mosi on MOSI
  // in the data bytes
  task automatic read_burst(input logic [6:0] address, input int count, input logic [7:0] data_mosi = 8'h00);
    logic [7:0] turnaround;
    start_transfer();
    shift_command({1'b1, address});

    // MOSI is ignored in the turnaround, so drive ones
    shift_byte(8'hff, 8, turnaround);
    if (turnaround !== 8'h00) begin
      $display("[%0.3f us] ERROR SPI: turnaround byte read 0x%02x, MISO must stay low",
               $realtime / 1000.0, turnaround);
      errors++;
    end

    for (int n = 0; n < count; n++)
      shift_byte(data_mosi, 8, read_data[n]);
    end_transfer();
  endtask

  task automatic read(input logic [6:0] address, output logic [7:0] value);
    read_burst(address, 1);
    value = read_data[0];
  endtask

endmodule
