// Stream source
`timescale 1ns/1ps

module stream_source (
    input  logic       refclk,
    input  logic       sready,
    output logic [7:0] sdata,
    output logic       svalid,
    output logic       sframe
);

  localparam int CAPACITY = 131072;
  localparam int MAX_FRAMES = 64;

  // Entries are {SFRAME, byte}
  logic [8:0] stream [0:CAPACITY-1];
  logic [8:0] case_bytes [0:CAPACITY-1];
  logic [31:0] lengths [0:2];
  int case_count;
  int count;
  int frame_start [0:MAX_FRAMES-1];
  int frames;

  // Offer stream[next] while enable is set and next is below limit
  bit enable;
  int next;
  int limit;
  int moved;
  bit jump_pending;
  int jump_to;

  // With paced set, SVALID rests for 0 to 5 edges after each byte that moves
  bit paced;
  logic [7:0] pace_state;
  int rest;

  // Nothing is offered or judged until the bench arms the source
  bit armed;

  // SREADY as seen at the last falling edge
  bit ready_seen;
  bit ready_must_be_low;
  realtime last_ready_high;
  int errors;

  initial begin
    sdata = 8'h00;
    svalid = 1'b0;
    sframe = 1'b0;
    enable = 1'b0;
    next = 0;
    limit = 0;
    moved = 0;
    count = 0;
    frames = 0;
    jump_pending = 1'b0;
    paced = 1'b0;
    pace_state = 8'h5b;
    rest = 0;
    armed = 1'b0;
    ready_seen = 1'b0;
    ready_must_be_low = 1'b0;
    last_ready_high = 0;
    errors = 0;
  end

  // Read a case's bytes and find its frame starts
  task automatic load(input string name);
    count = 0;
    read_case(name);
    for (int i = 0; i < case_count; i++)
      stream[i] = case_bytes[i];
    count = case_count;
    find_frames();
    $display("stream: case %s, %0d bytes, %0d SFRAME bytes", name, count, frames);
  endtask

  // Add frame number index of a case, found through the LENGTH fields
  task automatic add_frame(input string name, input int index);
    int start;
    int length;
    read_case(name);
    start = 0;
    for (int f = 0; f < index; f++)
      start += int'({case_bytes[start][7:0], case_bytes[start + 1][7:0]});
    length = int'({case_bytes[start][7:0], case_bytes[start + 1][7:0]});
    for (int i = 0; i < length; i++)
      stream[count + i] = case_bytes[start + i];
    count += length;
    find_frames();
    $display("stream: frame %0d of case %s, %0d bytes, SFRAME %b", index, name, length, case_bytes[start][8]);
  endtask

  task automatic read_case(input string name);
    $readmemh({"tests/cases/", name, ".len.hex"}, lengths);
    case_count = int'(lengths[0]);
    if (case_count < 1 || case_count > CAPACITY) begin
      $display("ERROR stream: case %s has %0d bytes", name, case_count);
      errors++;
      case_count = 0;
      return;
    end
    $readmemh({"tests/cases/", name, ".stream.hex"}, case_bytes, 0, case_count - 1);
  endtask

  task automatic find_frames();
    frames = 0;
    for (int i = 0; i < count; i++) begin
      if (stream[i][8] && frames < MAX_FRAMES) begin
        frame_start[frames] = i;
        frames++;
      end
    end
    limit = count;
  endtask

  // Add one byte after the loaded ones
  task automatic append(input logic first, input logic [7:0] value);
    stream[count] = {first, value};
    count++;
    limit = count;
  endtask

  // LENGTH and channel count from a frame's first bytes
  function automatic int frame_length(input int start);
    return int'({stream[start + 0][7:0], stream[start + 1][7:0]});
  endfunction

  function automatic int frame_channels(input int start);
    return int'(stream[start + 2][7:5]) + 1;
  endfunction

  // Move the offer to another byte at the next drive point
  task automatic jump(input int index);
    jump_to = index;
    jump_pending = 1'b1;
    wait (!jump_pending);
  endtask

  // Offer bytes and count the ones that move, once a period at the falling
  // REFCLK edge. The interface lets the host change its outputs up to 16 ns
  // after the rising edge, but in RTL simulation only the order of events
  // matters, and the falling edge costs the simulator no extra time step.
  // SREADY comes from a REFCLK flop, so the value seen here holds at the next
  // rising edge.
  initial begin
    forever begin
      @(negedge refclk);
      if (svalid && ready_seen) begin
        next++;
        moved++;
        if (paced) begin
          pace_state = {pace_state[6:0], pace_state[7] ^ pace_state[5] ^ pace_state[4] ^ pace_state[3]};
          rest = int'(pace_state) % 6;
        end
      end

      if (jump_pending) begin
        next = jump_to;
        jump_pending = 1'b0;
      end
      if (rest > 0) begin
        rest--;
        sframe = 1'b0;
        sdata = 8'h00;
        svalid = 1'b0;
      end else if (armed && enable && next < limit) begin
        {sframe, sdata} = stream[next];
        svalid = 1'b1;
      end else begin
        sframe = 1'b0;
        sdata = 8'h00;
        svalid = 1'b0;
      end

      ready_seen = armed && sready;
      if (ready_seen)
        last_ready_high = $realtime;
      if (ready_seen && ready_must_be_low) begin
        errors++;
        if (errors <= 10)
          $display("[%0.3f us] ERROR stream: SREADY high while the port must not take bytes",
                   $realtime / 1000.0);
      end
    end
  end

endmodule
