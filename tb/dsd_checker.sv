// DSD output checker
`timescale 1ns/1ps

module dsd_checker (
    input logic       dsdclk,
    input logic [5:0] dsd
);

  localparam int CAPACITY = 262144;
  localparam int LOCK_LENGTH = 64;
  localparam int SEEK_LIMIT = 20000;
  localparam logic [7:0] SILENCE = 8'h69;
  localparam logic [17:0] MAP_RESET = {3'd5, 3'd4, 3'd3, 3'd2, 3'd1, 3'd0};

  typedef enum int {
    MODE_STRICT,
    MODE_SEEK,
    MODE_FIND
  } mode_t;

  logic [5:0] expected [0:CAPACITY-1];
  logic [5:0] case_samples [0:CAPACITY-1];
  logic [31:0] lengths [0:2];
  int expected_count;
  real period_ns;

  // Samples since DSDCLK last started, and the check plan
  int played;
  int starts;
  mode_t mode;
  int offset;
  int check_from;
  int check_to;
  int silence_from;
  int silence_to;
  int seek_at;
  int seek_target;
  int seek_checks;
  bit old_alive;
  int old_next;
  int seek_waited;
  int candidates [$];
  int find_low;
  int find_high;
  logic [5:0] window [0:LOCK_LENGTH-1];
  bit locked;
  int locked_at;
  int silent_only;

  // Line map in force, three bits a line from line 0, and the changes to come.
  // A change in the queue takes effect at played sample map_change_at, and a
  // start map at the next start.
  logic [17:0] line_map;
  int map_change_at [$];
  logic [17:0] map_change [$];
  logic [17:0] start_map;
  bit start_map_pending;

  // A map change due at either_at or the sample after it, which the lines
  // decide. either_outcome gives 0 or 1 for the sample that took it, -1 when
  // both maps give the same lines at either_at, and -2 when neither does.
  int either_at;
  logic [17:0] either_map;
  int either_outcome;

  // Results, on the lines in compare_mask
  logic [5:0] compare_mask;
  int compared;
  int mismatches;
  int errors;

  // DSDCLK supervision
  bit check_period;
  bit allow_start;
  bit allow_stop;
  realtime last_rise;
  bit running;
  logic [5:0] low_value;
  bit low_valid;
  realtime idle_since;
  bit idle_reported;

  // Lines held low while DSDCLK is stopped. DSD[3:0] carry the scan outputs in
  // test mode, so a test-mode phase clears their bits.
  logic [5:0] idle_mask;

  // Timing of the lines against DSDCLK, judged once reset has acted and
  // outside test mode
  bit timing_check;
  realtime started_at;
  realtime last_fall;
  realtime loose_change;
  int timing_errors;

  initial begin
    expected_count = 0;
    period_ns = 0.0;
    played = 0;
    starts = 0;
    mode = MODE_STRICT;
    offset = 0;
    check_from = 0;
    check_to = 0;
    silence_from = 0;
    silence_to = 0;
    seek_at = -1;
    locked = 1'b0;
    locked_at = 0;
    silent_only = 0;
    line_map = MAP_RESET;
    start_map = MAP_RESET;
    start_map_pending = 1'b0;
    either_at = -1;
    either_outcome = -2;
    compare_mask = 6'h3f;
    compared = 0;
    mismatches = 0;
    errors = 0;
    check_period = 1'b1;
    allow_start = 1'b0;
    allow_stop = 1'b0;
    last_rise = 0;
    running = 1'b0;
    low_valid = 1'b0;
    idle_since = -1.0;
    idle_reported = 1'b0;
    idle_mask = 6'h3f;
    timing_check = 1'b0;
    started_at = -1.0;
    last_fall = -1.0e9;
    loose_change = -1.0e9;
    timing_errors = 0;
  end

  function automatic real dsd_period();
    return 8.0 * period_ns;
  endfunction

  // Half a core cycle, DSDCLK being the core clock divided by 32
  function automatic real core_margin();
    return dsd_period() / 64.0;
  endfunction

  // Silence on all six lines for output sample s
  function automatic logic [5:0] silence(input int s);
    return SILENCE[7 - (s % 8)] ? 6'h3f : 6'h00;
  endfunction

  // Lines for a sample's channels under a map in period p of a start.
  // A field of 6 or 7 gives the silence pattern in the phase of the period.
  function automatic logic [5:0] map_lines(input logic [17:0] map, input logic [5:0] channels, input int p);
    logic [5:0] lines;
    logic [2:0] field;
    for (int line = 0; line < 6; line++) begin
      field = map[3 * line +: 3];
      lines[line] = (field < 3'd6) ? channels[field] : SILENCE[7 - (p % 8)];
    end
    return lines;
  endfunction

  function automatic logic [5:0] on_lines(input logic [5:0] channels, input int p);
    return map_lines(line_map, channels, p);
  endfunction

  // Schedule a line map from played sample first on
  task automatic map_from(input int first, input logic [17:0] map);
    map_change_at.push_back(first);
    map_change.push_back(map);
  endtask

  // Schedule a line map from played sample first or the one after it
  task automatic map_either(input int first, input logic [17:0] map);
    either_at = first;
    either_map = map;
    either_outcome = -2;
  endtask

  // Take the map of map_either at the sample whose lines show it
  task automatic decide_either(input logic [5:0] value);
    logic [5:0] old_lines;
    logic [5:0] new_lines;
    old_lines = on_lines(expected[played + offset], played);
    new_lines = map_lines(either_map, expected[played + offset], played);
    if (new_lines === value && old_lines === value) begin
      either_outcome = -1;
      line_map = either_map;
    end else if (new_lines === value) begin
      either_outcome = 0;
      line_map = either_map;
    end else if (old_lines === value) begin
      either_outcome = 1;
      map_from(played + 1, either_map);
    end else begin
      either_outcome = -2;
      line_map = either_map;
    end
    either_at = -1;
  endtask

  // Schedule a line map from sample 0 of the next start
  task automatic map_at_start(input logic [17:0] map);
    start_map = map;
    start_map_pending = 1'b1;
  endtask

  // Read a case's played samples
  task automatic load(input string name);
    expected_count = 0;
    add(name, 0, CAPACITY);
  endtask

  // Add count samples of a case from sample first on
  task automatic add(input string name, input int first, input int count);
    int available;
    $readmemh({"tests/cases/", name, ".len.hex"}, lengths);
    available = int'(lengths[1]);
    if (available < 1 || available > CAPACITY) begin
      $display("ERROR dsd: case %s has %0d samples", name, available);
      errors++;
      return;
    end
    $readmemh({"tests/cases/", name, ".dsd.hex"}, case_samples, 0, available - 1);
    if (first + count > available)
      count = available - first;
    for (int i = 0; i < count; i++)
      expected[expected_count + i] = case_samples[first + i];
    expected_count += count;
    $display("dsd: samples %0d to %0d of case %s", first, first + count - 1, name);
  endtask

  // Expect the silence pattern in the first count samples
  task automatic add_silence(input int count);
    for (int i = 0; i < count; i++)
      expected[expected_count + i] = silence(expected_count + i);
    expected_count += count;
  endtask

  // Compare played samples from..to-1 with expected[played + shift]
  task automatic check_strict(input int shift, input int from, input int to);
    mode = MODE_STRICT;
    offset = shift;
    check_from = from;
    check_to = to;
  endtask

  // Look for expected[target] on, from played sample at (or now if at < 0).
  // Until it is found, a sample may continue the old sequence, if allowed,
  // or be silence.
  task automatic seek(input int target, input bit continue_old, input int checks, input int at);
    seek_target = target;
    seek_checks = checks;
    old_alive = continue_old;
    old_next = played + offset;
    seek_waited = 0;
    candidates.delete();
    locked = 1'b0;
    if (at < 0) begin
      mode = MODE_SEEK;
      seek_at = -1;
    end else begin
      seek_at = at;
    end
  endtask

  // After the next start, find the first samples somewhere in low..high
  task automatic find(input int low, input int high, input int checks);
    mode = MODE_FIND;
    find_low = low;
    find_high = high;
    seek_checks = checks;
    locked = 1'b0;
  endtask

  task automatic compare_sample(input logic [5:0] value, input logic [5:0] want, input int index);
    compared++;
    if ((value & compare_mask) !== (want & compare_mask)) begin
      mismatches++;
      errors++;
      if (mismatches <= 10)
        $display("[%0.3f us] ERROR dsd: sample %0d (expected index %0d) is 0x%02x, expected 0x%02x",
                 $realtime / 1000.0, played, index, value, want);
    end
  endtask

  task automatic lock_to(input int next_index);
    offset = next_index - (played + 1);
    mode = MODE_STRICT;
    check_from = played + 1;
    check_to = played + 1 + seek_checks;
    compared += LOCK_LENGTH;
    locked = 1'b1;
    locked_at = played + 1 - LOCK_LENGTH;
    $display("[%0.3f us] dsd: expected index %0d found at played sample %0d",
             $realtime / 1000.0, next_index - LOCK_LENGTH, locked_at);
  endtask

  // One step of the search for the next sequence
  task automatic seek_step(input logic [5:0] value);
    int survivors [$];
    bit explained;
    explained = 1'b0;
    foreach (candidates[i]) begin
      if (on_lines(expected[candidates[i]], played) === value)
        survivors.push_back(candidates[i] + 1);
    end
    candidates = survivors;
    if (candidates.size() > 0)
      explained = 1'b1;
    if (old_alive) begin
      if (on_lines(expected[old_next], played) === value) begin
        explained = 1'b1;
        old_next++;
      end else begin
        old_alive = 1'b0;
      end
    end
    if (value === silence(played)) begin
      if (!explained)
        silent_only++;
      explained = 1'b1;
    end
    if (on_lines(expected[seek_target], played) === value) begin
      candidates.push_back(seek_target + 1);
      explained = 1'b1;
    end

    if (!explained) begin
      errors++;
      mismatches++;
      if (mismatches <= 10)
        $display("[%0.3f us] ERROR dsd: sample %0d (0x%02x) is neither the old sequence, silence nor expected index %0d",
                 $realtime / 1000.0, played, value, seek_target);
    end

    foreach (candidates[i]) begin
      if (candidates[i] - seek_target >= LOCK_LENGTH && mode == MODE_SEEK) begin
        lock_to(candidates[i]);
      end
    end

    seek_waited++;
    if (mode == MODE_SEEK && seek_waited == SEEK_LIMIT) begin
      errors++;
      $display("[%0.3f us] ERROR dsd: expected index %0d not found in %0d samples",
               $realtime / 1000.0, seek_target, SEEK_LIMIT);
    end
  endtask

  // One step of the search after a restart
  task automatic find_step(input logic [5:0] value);
    bit match;
    if (played >= LOCK_LENGTH) begin
      errors++;
      $display("ERROR dsd: search after a restart began without a restart");
      mode = MODE_STRICT;
      return;
    end
    window[played] = value;
    if (played == LOCK_LENGTH - 1) begin
      for (int k = find_low; k <= find_high && mode == MODE_FIND; k++) begin
        match = 1'b1;
        for (int n = 0; n < LOCK_LENGTH && match; n++)
          match = (on_lines(expected[k + n], n) === window[n]);
        if (match)
          lock_to(k + LOCK_LENGTH);
      end
      if (mode == MODE_FIND) begin
        errors++;
        $display("[%0.3f us] ERROR dsd: the first %0d samples after the restart match no expected index in %0d..%0d",
                 $realtime / 1000.0, LOCK_LENGTH, find_low, find_high);
        mode = MODE_STRICT;
        check_from = 0;
        check_to = 0;
      end
    end
  endtask

  task automatic take_sample(input logic [5:0] value);
    // Apply the line map due at this sample
    if (played == 0 && start_map_pending) begin
      line_map = start_map;
      start_map_pending = 1'b0;
      $display("[%0.3f us] dsd: line map 0x%05x from sample 0 of the start", $realtime / 1000.0, line_map);
    end
    while (map_change_at.size() > 0 && map_change_at[0] <= played) begin
      if (map_change_at[0] < played) begin
        errors++;
        $display("[%0.3f us] ERROR dsd: line map change for sample %0d scheduled after it played",
                 $realtime / 1000.0, map_change_at[0]);
      end
      line_map = map_change.pop_front();
      void'(map_change_at.pop_front());
      $display("[%0.3f us] dsd: line map 0x%05x from sample %0d", $realtime / 1000.0, line_map, played);
    end

    if (either_at >= 0 && played == either_at && mode == MODE_STRICT)
      decide_either(value);

    if (mode == MODE_STRICT && seek_at >= 0 && played == seek_at) begin
      old_next = played + offset;
      mode = MODE_SEEK;
      seek_at = -1;
    end

    case (mode)
      MODE_STRICT: begin
        if (played >= check_from && played < check_to)
          compare_sample(value, on_lines(expected[played + offset], played), played + offset);
        else if (played >= silence_from && played < silence_to)
          compare_sample(value, silence(played), -1);
      end
      MODE_SEEK:
        seek_step(value);
      MODE_FIND:
        find_step(value);
      default: ;
    endcase
    played++;
  endtask

  // Take the lines in the middle of the low phase, and again at the rising
  // edge, where a change made on that edge already shows
  initial forever begin
    @(negedge dsdclk);
    #(dsd_period() / 4.0);
    low_value = dsd;
    low_valid = 1'b1;
  end

  // Check the period, the start and every sample
  initial forever begin
    realtime now;
    bit final_edge;
    @(posedge dsdclk);
    now = $realtime;
    final_edge = 1'b0;
    if (running && now - last_rise < 1.5 * dsd_period()) begin
      if (check_period && (now - last_rise > dsd_period() + 0.5 || now - last_rise < dsd_period() - 0.5)) begin
        errors++;
        $display("[%0.3f us] ERROR dsd: DSDCLK period %0.3f ns, expected %0.3f ns",
                 now / 1000.0, now - last_rise, dsd_period());
      end
    end else if (allow_stop && !allow_start && starts > 0 && now - last_rise < 4.5 * dsd_period()) begin
      // RUN fell with the clock switching to REFCLK, which ends the last
      // period at a quarter of the rate
      $display("[%0.3f us] dsd: last DSDCLK period ended %0.1f ns after the one before", now / 1000.0,
               now - last_rise);
      final_edge = 1'b1;
    end else begin
      if (!allow_start) begin
        errors++;
        $display("[%0.3f us] ERROR dsd: DSDCLK started while output must not run", now / 1000.0);
      end
      $display("[%0.3f us] dsd: DSDCLK started", now / 1000.0);
      started_at = now;
      played = 0;
      starts++;
      low_valid = 1'b0;
      running = 1'b1;
    end
    last_rise = now;

    if (low_valid && low_value !== dsd) begin
      errors++;
      if (errors <= 10)
        $display("[%0.3f us] ERROR dsd: DSD changed between the low phase (0x%02x) and the rising edge (0x%02x)",
                 $realtime / 1000.0, low_value, dsd);
    end
    low_valid = 1'b0;
    if (!final_edge)
      take_sample(dsd);
  end

  // The DSD outputs are timed with a zero-cycle multicycle path against the
  // DSDCLK fall that leaves the serializer on the same core edge. That holds
  // only while the lines change in the core cycle in which DSDCLK falls.
  // Sample 0 of a start is the one exception: the lines take it at the core
  // edge where a fall would come, half a period ahead of the first rise.
  task automatic hold_to_fall(input bit ok, input string what, input real gap_ns);
    dsd_changes_with_dsdclk_fall: assert (ok)
      else begin
        timing_errors++;
        errors++;
        if (timing_errors <= 10)
          $display("[%0.3f us] ERROR dsd: dsd_changes_with_dsdclk_fall, %s (%0.1f ns)", $realtime / 1000.0,
                   what, gap_ns);
      end
  endtask

  initial forever begin
    @(negedge dsdclk);
    last_fall = $realtime;
  end

  // Check a step after the change, once a fall in the same time step is seen
  initial forever begin
    realtime changed;
    @(dsd);
    changed = $realtime;
    #0.001;
    if (timing_check && changed - last_fall >= core_margin()) begin
      loose_change = changed;
      hold_to_fall(dsdclk !== 1'b1, "a line changed with DSDCLK high, after its fall", changed - last_fall);
    end
  end

  // Every rising edge finds the lines as the last fall left them
  initial forever begin
    realtime rise;
    realtime lead;
    @(posedge dsdclk);
    rise = $realtime;
    #0.002;
    if (timing_check) begin
      lead = rise - loose_change;
      if (started_at == rise)
        hold_to_fall(lead >= dsd_period() || (lead - dsd_period() / 2.0 < core_margin()
                                              && lead - dsd_period() / 2.0 > -core_margin()),
                     "sample 0 led the first DSDCLK rise by other than half a period", lead);
      else
        hold_to_fall(loose_change <= last_fall, "a line changed after the DSDCLK fall before a rise",
                     loose_change - last_fall);
    end
  end

  // A stopped DSDCLK is low, with every line low. Sample 0 may lead the
  // first rising edge by up to a period, and a last period after RUN falls
  // may run on REFCLK, so a non-zero line is flagged only when no edge
  // follows it. Checked every four DSDCLK periods.
  initial forever begin
    #(dsd_period() > 0.0 ? 4.0 * dsd_period() : 1000.0);
    if (running && $realtime - last_rise > 1.5 * dsd_period()) begin
      running = 1'b0;
      if (!allow_stop) begin
        errors++;
        $display("[%0.3f us] ERROR dsd: DSDCLK stopped while output must run", $realtime / 1000.0);
      end else begin
        $display("[%0.3f us] dsd: DSDCLK stopped", $realtime / 1000.0);
      end
    end

    if (running || (dsdclk === 1'b0 && (dsd & idle_mask) === 6'h00)) begin
      idle_since = -1.0;
    end else if (idle_since < 0.0) begin
      idle_since = $realtime;
    end else if ($realtime - idle_since > (allow_stop ? 4.5 : 1.5) * dsd_period() && !idle_reported) begin
      errors++;
      idle_reported = 1'b1;
      $display("[%0.3f us] ERROR dsd: DSDCLK %b and DSD 0x%02x while output is stopped",
               $realtime / 1000.0, dsdclk, dsd);
    end
  end

endmodule
