// Self-checking top-level testbench of mlse_top

`timescale 1ns/1ps

module mlse_tb;

  localparam int TILES = 12;
  localparam int SCAN_CHAINS = TILES + 2;

  // vector fields, from bit 0 of a word
  localparam int SAMPLE_DATA_LSB = 68;
  localparam int WINDOW_START_LSB = SAMPLE_DATA_LSB + 32 * TILES;
  localparam int SAMPLE_VALID_LSB = WINDOW_START_LSB + TILES;
  localparam int RST_N_LSB = SAMPLE_VALID_LSB + TILES;
  localparam int STIMULUS_BITS = RST_N_LSB + 4;
  localparam int DECISION_DATA_LSB = 68;
  localparam int DECISION_VALID_LSB = DECISION_DATA_LSB + 4 * TILES;
  localparam int CHECK_LSB = DECISION_VALID_LSB + TILES;
  localparam int EXPECTATION_BITS = CHECK_LSB + 4;
  localparam logic [3:0] END_MARKER = 4'hf;
  localparam logic [3:0] SHIFT_MARKER = 4'h2;

  // scan shift clock
  localparam int SHIFT_PERIOD_PS = 10000;

  // windows and decisions
  localparam int WINDOW_PAIRS = 272;
  localparam int PERIOD_PAIRS = 2 * WINDOW_PAIRS;
  localparam int WARMUP_PAIRS = 16;
  localparam int SURVIVOR_DEPTH = 32;
  localparam int DECISIONS_PER_WINDOW = 224;
  localparam int DECISION_DELAY = 11;
  localparam int ABANDON_SLOTS = 256;

  // reset and configuration timing, in cycles
  localparam int RESET_OUTPUT_DELAY = 3;
  localparam int ACCEPT_DELAY = 3;
  localparam int RESPONSE_DELAY = 3;
  localparam int ARM_DELAY = 128;
  localparam int DONE_DELAY = 7;

  // opcodes and status codes
  localparam logic [7:0] OPCODE_NOP = 8'h00;
  localparam logic [7:0] OPCODE_WRITE = 8'h01;
  localparam logic [7:0] OPCODE_COMMIT = 8'h02;
  localparam logic [7:0] OPCODE_READ = 8'h03;
  localparam logic [7:0] STATUS_OK = 8'h00;
  localparam logic [7:0] STATUS_BUSY = 8'h01;
  localparam logic [7:0] STATUS_BAD_OPCODE = 8'h02;
  localparam logic [7:0] STATUS_BAD_LENGTH = 8'h03;
  localparam logic [7:0] STATUS_BAD_ADDRESS = 8'h04;
  localparam logic [7:0] STATUS_RESYNC = 8'h05;
  localparam logic [7:0] STATUS_DONE = 8'h80;

  // Throughput is measured over two whole periods of lane 0, from the start of its second period.
  localparam int MEASURED_CYCLES = 2 * PERIOD_PAIRS;

  // printout
  localparam int REPORT_LIMIT = 8;

  // pins
  logic clk = 1'b0;
  logic rst_n;
  logic [32*TILES-1:0] sample_data;
  logic [TILES-1:0] sample_valid;
  logic [TILES-1:0] sample_window_start;
  logic [4*TILES-1:0] decision_data;
  logic [TILES-1:0] decision_valid;
  logic [63:0] config_data;
  logic config_valid;
  logic config_last;
  logic [63:0] response_data;
  logic response_valid;
  logic response_last;
  logic scan_enable;
  logic test_mode;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  mlse_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .sample_data(sample_data),
    .sample_valid(sample_valid),
    .sample_window_start(sample_window_start),
    .decision_data(decision_data),
    .decision_valid(decision_valid),
    .config_data(config_data),
    .config_valid(config_valid),
    .config_last(config_last),
    .response_data(response_data),
    .response_valid(response_valid),
    .response_last(response_last),
    .scan_enable(scan_enable),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // vectors
  string test_name;
  logic [STIMULUS_BITS-1:0] loaded[$];
  logic [STIMULUS_BITS-1:0] stimulus[$];
  logic [EXPECTATION_BITS-1:0] expectation[$];
  int cycles;

  // failures
  int failures = 0;

  // reset state as the pins show it
  bit reset_seen = 1'b0;
  bit shifted = 1'b0;
  int judged_from = 0;
  int high_cycles = 0;

  // lane trackers
  typedef struct {
    int due;
    int lane;
    int window_key;
    int pair;
    int latency;
  } decision_event;

  // One queue for all lanes, in order of due cycle, because Verilator 5.046 drops the pushes and pops on an
  // element of an array of queues whose size is not a power of two (12 lanes).
  decision_event pending[$];
  bit in_period[TILES];
  int pair_count[TILES];
  int empty_slots[TILES];
  int period_number[TILES] = '{default: 0};
  int pair_cycle[TILES][2][WINDOW_PAIRS];
  int delivered[int];
  int window_last_due[int];
  int lane0_period_starts[$];
  int decisions_in_cycle[int];
  bit gapped = 1'b0;
  int largest_latency = -1;
  int decisions_seen = 0;

  // configuration decoder and commit
  logic [63:0] response_due[int];
  bit resync;
  bit in_packet;
  logic [63:0] header;
  logic [63:0] write_data;
  int beats;
  logic [127:0] shadow_bank;
  logic [127:0] snapshot_bank;
  logic [127:0] active_bank;
  logic [15:0] done_count;
  bit commit_pending;
  int commit_cycle;
  logic [7:0] commit_tag;
  logic [TILES-1:0] swapped;
  int latest_swap;
  int responses_seen = 0;

  // The run ends at the end of this time step, so the caller never resumes.
  task automatic fail_now(string reason);
    $display("BENCH FAIL: %s", reason);
    $finish;
    #1;
  endtask

  function automatic void mismatch(int cycle, string pin, string expected, string seen);
    failures++;
    if (failures <= REPORT_LIMIT)
      $display("cycle %0d %s: expected %s, seen %s", cycle, pin, expected, seen);
  endfunction

  function automatic void broken_rule(int cycle, string rule);
    failures++;
    if (failures <= REPORT_LIMIT)
      $display("cycle %0d rule failed: %s", cycle, rule);
  endfunction

  // Vector files

  function automatic bit is_space(byte character);
    return character == " " || character == "\t" || character == "\r" || character == "\n";
  endfunction

  function automatic int hex_value(byte character);
    int code = int'(character);
    if (code >= "0" && code <= "9")
      return code - "0";
    if (code >= "a" && code <= "f")
      return code - "a" + 10;
    if (code >= "A" && code <= "F")
      return code - "A" + 10;
    return -1;
  endfunction

  function automatic bit starts_comment(string line, int position);
    return position + 1 < line.len() && line[position] == "/" && line[position+1] == "/";
  endfunction

  // Reads one hex word a line into loaded, with comment lines and blank lines skipped.
  function automatic string load_file(string path, int bits);
    int file;
    int line_number;
    string line;
    loaded.delete();
    file = $fopen(path, "r");
    if (file == 0)
      return {path, " cannot be opened"};
    line_number = 0;
    while ($fgets(line, file) > 0) begin
      int position;
      int digits;
      logic [STIMULUS_BITS-1:0] word;
      line_number++;
      position = 0;
      while (position < line.len() && is_space(line[position]))
        position++;
      if (position == line.len() || starts_comment(line, position))
        continue;
      digits = 0;
      word = '0;
      while (position < line.len() && hex_value(line[position]) >= 0) begin
        word = (word << 4) | STIMULUS_BITS'(hex_value(line[position]));
        digits++;
        position++;
      end
      while (position < line.len() && is_space(line[position]))
        position++;
      if (digits == 0 || (position < line.len() && !starts_comment(line, position))) begin
        $fclose(file);
        return $sformatf("%s line %0d is not a hex word", path, line_number);
      end
      if (digits != bits / 4) begin
        $fclose(file);
        return $sformatf("%s line %0d has %0d digits, not %0d", path, line_number, digits, bits / 4);
      end
      loaded.push_back(word);
    end
    $fclose(file);
    if (loaded.size() == 0)
      return {path, " holds no vectors"};
    return "";
  endfunction

  task automatic load_vectors(string folder);
    string reason;
    string stimulus_path = {folder, "/", test_name, ".stim"};
    string expectation_path = {folder, "/", test_name, ".expect"};

    reason = load_file(stimulus_path, STIMULUS_BITS);
    if (reason != "")
      fail_now(reason);
    if (loaded[$][RST_N_LSB+:4] != END_MARKER)
      fail_now({stimulus_path, " has no end marker on its last line"});
    void'(loaded.pop_back());
    if (loaded.size() == 0)
      fail_now({stimulus_path, " holds no cycles before its end marker"});
    foreach (loaded[cycle]) begin
      if (loaded[cycle][RST_N_LSB+:4] > 4'd1 && loaded[cycle][RST_N_LSB+:4] != SHIFT_MARKER)
        fail_now($sformatf("%s cycle %0d: rst_n field %h", stimulus_path, cycle, loaded[cycle][RST_N_LSB+:4]));
      if (loaded[cycle][67:66] != 2'b00)
        fail_now($sformatf("%s cycle %0d: config flags %h", stimulus_path, cycle, loaded[cycle][67:64]));
    end
    stimulus = loaded;

    reason = load_file(expectation_path, EXPECTATION_BITS);
    if (reason != "")
      fail_now(reason);
    if (loaded.size() != stimulus.size())
      fail_now($sformatf("%s has %0d cycles, the stimulus %0d", expectation_path, loaded.size(), stimulus.size()));
    foreach (loaded[cycle]) begin
      if (loaded[cycle][CHECK_LSB+:4] > 4'd1)
        fail_now($sformatf("%s cycle %0d: check field %h", expectation_path, cycle, loaded[cycle][CHECK_LSB+:4]));
      if (loaded[cycle][67:66] != 2'b00)
        fail_now($sformatf("%s cycle %0d: response flags %h", expectation_path, cycle, loaded[cycle][67:64]));
      expectation.push_back(loaded[cycle][EXPECTATION_BITS-1:0]);
    end
    cycles = stimulus.size();
  endtask

  function automatic bit is_shift(logic [STIMULUS_BITS-1:0] word);
    return word[RST_N_LSB+:4] == SHIFT_MARKER;
  endfunction

  function automatic bit rst_n_of(logic [STIMULUS_BITS-1:0] word);
    return word[RST_N_LSB+:4] != 4'h0;
  endfunction

  function automatic void apply(logic [STIMULUS_BITS-1:0] word);
    rst_n = rst_n_of(word);
    scan_enable = is_shift(word);
    test_mode = is_shift(word);
    scan_in = is_shift(word) ? SCAN_CHAINS'({$urandom, $urandom}) : '0;
    sample_valid = word[SAMPLE_VALID_LSB+:TILES];
    sample_window_start = word[WINDOW_START_LSB+:TILES];
    sample_data = word[SAMPLE_DATA_LSB+:32*TILES];
    config_valid = word[65];
    config_last = word[64];
    config_data = word[63:0];
  endfunction

  // Comparison with the model

  function automatic void compare_vector(int cycle);
    logic [EXPECTATION_BITS-1:0] word = expectation[cycle];
    logic [TILES-1:0] want_valid = word[DECISION_VALID_LSB+:TILES];
    logic [4*TILES-1:0] want_data = word[DECISION_DATA_LSB+:4*TILES];

    for (int lane = 0; lane < TILES; lane++) begin
      if (decision_valid[lane] !== want_valid[lane])
        mismatch(cycle, $sformatf("decision_valid[%0d]", lane), $sformatf("%b", want_valid[lane]),
                 $sformatf("%b", decision_valid[lane]));
      if (decision_data[4*lane+:4] !== want_data[4*lane+:4])
        mismatch(cycle, $sformatf("decision_data[%0d:%0d]", 4 * lane + 3, 4 * lane),
                 $sformatf("%h", want_data[4*lane+:4]), $sformatf("%h", decision_data[4*lane+:4]));
    end
    if (response_valid !== word[65])
      mismatch(cycle, "response_valid", $sformatf("%b", word[65]), $sformatf("%b", response_valid));
    if (response_last !== word[64])
      mismatch(cycle, "response_last", $sformatf("%b", word[64]), $sformatf("%b", response_last));
    if (response_data !== word[63:0])
      mismatch(cycle, "response_data", $sformatf("%h", word[63:0]), $sformatf("%h", response_data));
  endfunction

  // Rules of the interface

  function automatic bit held_in_reset(int cycle);
    if (cycle < RESET_OUTPUT_DELAY)
      return 1'b0;
    for (int back = 0; back <= RESET_OUTPUT_DELAY; back++)
      if (rst_n_of(stimulus[cycle-back]))
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic void check_rules(int cycle);
    int count = 0;
    bit due[TILES] = '{default: 1'b0};
    decision_event due_events[TILES];

    if (response_last !== response_valid)
      broken_rule(cycle, $sformatf("response_last %b with response_valid %b", response_last, response_valid));
    for (int lane = 0; lane < TILES; lane++)
      if (decision_valid[lane] !== 1'b1 && decision_data[4*lane+:4] !== 4'h0)
        broken_rule(cycle, $sformatf("decision_data[%0d:%0d] is %h without decision_valid", 4 * lane + 3, 4 * lane,
                                     decision_data[4*lane+:4]));

    // quiet in reset
    if (held_in_reset(cycle))
      if (decision_valid !== '0 || decision_data !== '0 || response_valid !== 1'b0 || response_last !== 1'b0 ||
          response_data !== '0)
        broken_rule(cycle, $sformatf("an output is not 0 %0d cycles into reset", RESET_OUTPUT_DELAY));

    // decisions against the lane trackers
    while (pending.size() > 0 && pending[0].due == cycle) begin
      decision_event event_due = pending.pop_front();
      due[event_due.lane] = 1'b1;
      due_events[event_due.lane] = event_due;
    end
    for (int lane = 0; lane < TILES; lane++) begin
      if (decision_valid[lane] === 1'b1)
        count++;
      if (due[lane]) begin
        decision_event event_due = due_events[lane];
        if (decision_valid[lane] === 1'b1) begin
          delivered[event_due.window_key]++;
          decisions_seen++;
          if (event_due.latency > largest_latency)
            largest_latency = event_due.latency;
        end else begin
          broken_rule(cycle, $sformatf("no decision for pair %0d of %s", event_due.pair, window_name(event_due.window_key)));
        end
      end else if (decision_valid[lane] === 1'b1) begin
        broken_rule(cycle, $sformatf("decision_valid[%0d] set, but no pair of lane %0d is due", lane, lane));
      end
    end
    decisions_in_cycle[cycle] = count;

    // responses against the configuration decoder
    if (response_due.exists(cycle)) begin
      if (response_valid !== 1'b1 || response_data !== response_due[cycle])
        broken_rule(cycle, $sformatf("response %h due, seen response_valid %b response_data %h", response_due[cycle],
                                     response_valid, response_data));
      else
        responses_seen++;
      response_due.delete(cycle);
    end else if (response_valid !== 1'b0 || response_data !== '0) begin
      broken_rule(cycle, $sformatf("response_valid %b response_data %h, but no response is due", response_valid,
                                   response_data));
    end
  endfunction

  // Tracker state

  function automatic string window_name(int key);
    return $sformatf("lane %0d window %s of period %0d", key >> 24, key[0] ? "B" : "A", (key >> 1) % (1 << 23));
  endfunction

  function automatic void drop_from(int cycle);
    int keys[$];
    while (pending.size() > 0 && pending[$].due >= cycle)
      void'(pending.pop_back());
    foreach (response_due[due])
      if (due >= cycle)
        keys.push_back(due);
    foreach (keys[index])
      response_due.delete(keys[index]);
  endfunction

  function automatic void clear_state();
    for (int lane = 0; lane < TILES; lane++) begin
      in_period[lane] = 1'b0;
      pair_count[lane] = 0;
      empty_slots[lane] = 0;
    end
    resync = 1'b1;
    in_packet = 1'b0;
    beats = 0;
    shadow_bank = '0;
    snapshot_bank = '0;
    active_bank = '0;
    done_count = '0;
    commit_pending = 1'b0;
    swapped = '0;
  endfunction

  // The DONE for cycle next is known one cycle ahead, since its packet-response slot was fixed three cycles earlier.
  function automatic void schedule_done(int next);
    if (!commit_pending || swapped != '1 || latest_swap + DONE_DELAY > next || response_due.exists(next))
      return;
    response_due[next] = {OPCODE_COMMIT, commit_tag, STATUS_DONE, 8'h00, 32'h0};
    active_bank = snapshot_bank;
    done_count++;
    commit_pending = 1'b0;
  endfunction

  function automatic void arm_swaps(int cycle);
    if (!commit_pending || cycle < commit_cycle + ARM_DELAY)
      return;
    for (int lane = 0; lane < TILES; lane++)
      if (!swapped[lane] && !in_period[lane]) begin
        swapped[lane] = 1'b1;
        latest_swap = cycle;
      end
  endfunction

  function automatic void lane_slot(int lane, int cycle, bit valid, bit start);
    int window;
    int step;
    int key;

    if (!in_period[lane]) begin
      if (!(valid && start))
        return;
      in_period[lane] = 1'b1;
      pair_count[lane] = 0;
      empty_slots[lane] = 0;
      period_number[lane]++;
      if (lane == 0)
        lane0_period_starts.push_back(cycle);
    end

    if (!valid) begin
      gapped = 1'b1;
      empty_slots[lane]++;
      if (empty_slots[lane] == ABANDON_SLOTS)
        in_period[lane] = 1'b0;
      return;
    end

    empty_slots[lane] = 0;
    window = pair_count[lane] % 2;
    step = pair_count[lane] / 2;
    key = (lane << 24) | (period_number[lane] << 1) | window;
    pair_cycle[lane][window][step] = cycle;
    if (step >= WARMUP_PAIRS + SURVIVOR_DEPTH) begin
      decision_event due_event;
      due_event.due = cycle + DECISION_DELAY;
      due_event.lane = lane;
      due_event.window_key = key;
      due_event.pair = step - SURVIVOR_DEPTH;
      due_event.latency = cycle + DECISION_DELAY - pair_cycle[lane][window][step-SURVIVOR_DEPTH];
      pending.push_back(due_event);
      if (!delivered.exists(key))
        delivered[key] = 0;
    end
    if (step == WINDOW_PAIRS - 1)
      window_last_due[key] = cycle + DECISION_DELAY;
    pair_count[lane]++;
    if (pair_count[lane] == PERIOD_PAIRS)
      in_period[lane] = 1'b0;
  endfunction

  function automatic logic [31:0] read_word(logic [7:0] address);
    if (address < 4)
      return shadow_bank[32*address+:32];
    if (address < 8)
      return active_bank[32*(address-4)+:32];
    return {done_count, 15'h0, commit_pending};
  endfunction

  function automatic void config_beat(int cycle, logic [63:0] data, bit last);
    logic [7:0] opcode;
    logic [7:0] address;
    logic [7:0] status;
    logic [31:0] read_data;
    int length;

    if (resync) begin
      if (last) begin
        resync = 1'b0;
        response_due[cycle+RESPONSE_DELAY] = {8'h00, 8'h00, STATUS_RESYNC, 8'h00, 32'h0};
      end
      return;
    end

    if (!in_packet) begin
      header = data;
      beats = 1;
      in_packet = 1'b1;
    end else begin
      beats++;
      if (beats == 2)
        write_data = data;
    end
    if (!last)
      return;
    in_packet = 1'b0;

    opcode = header[63:56];
    address = header[47:40];
    case (opcode)
      OPCODE_NOP: length = 1;
      OPCODE_WRITE: length = 2;
      OPCODE_COMMIT: length = 1;
      OPCODE_READ: length = 1;
      default: length = 0;
    endcase

    // checks in the interface's order
    status = STATUS_OK;
    if (length == 0)
      status = STATUS_BAD_OPCODE;
    else if (beats != length)
      status = STATUS_BAD_LENGTH;
    else if ((opcode == OPCODE_WRITE && address > 1) || (opcode == OPCODE_READ && address > 8))
      status = STATUS_BAD_ADDRESS;
    else if (opcode == OPCODE_COMMIT && commit_pending)
      status = STATUS_BUSY;

    read_data = '0;
    if (status == STATUS_OK)
      case (opcode)
        OPCODE_WRITE: shadow_bank[64*address[0]+:64] = write_data;
        OPCODE_READ: read_data = read_word(address);
        OPCODE_COMMIT: begin
          snapshot_bank = shadow_bank;
          commit_pending = 1'b1;
          commit_cycle = cycle;
          commit_tag = header[55:48];
          swapped = '0;
          latest_swap = cycle;
        end
        default: ;
      endcase
    response_due[cycle+RESPONSE_DELAY] = {opcode, header[55:48], status, address, read_data};
  endfunction

  // The pins are judged from three cycles into the first reset, and again from three cycles into the first
  // reset after a shift.
  function automatic bit judged(int cycle);
    return reset_seen && !shifted && cycle >= judged_from && !is_shift(stimulus[cycle]);
  endfunction

  // Takes the inputs of one cycle into the trackers and the decoder.
  function automatic void model_step(int cycle);
    logic [STIMULUS_BITS-1:0] word = stimulus[cycle];

    // A shift leaves shifted data in every register, so everything due is lost and the inputs are ignored
    // until a reset.
    if (is_shift(word)) begin
      if (!shifted) begin
        drop_from(cycle);
        clear_state();
      end
      shifted = 1'b1;
      return;
    end
    if (shifted && rst_n_of(word))
      return;

    schedule_done(cycle + 1);

    // Outputs stay normal up to cycle a + RESET_OUTPUT_DELAY - 1 after rst_n falls in cycle a, so a DONE due
    // there is scheduled before the clear, and nothing due later ever leaves. Scheduling DONE that early in
    // other cycles would show its status a cycle too soon.
    if (!rst_n_of(word)) begin
      if (!reset_seen || shifted)
        judged_from = cycle + RESET_OUTPUT_DELAY;
      shifted = 1'b0;
      if (high_cycles > 0)
        for (int next = cycle + 1; next < cycle + RESET_OUTPUT_DELAY; next++)
          schedule_done(next);
      reset_seen = 1'b1;
      high_cycles = 0;
      drop_from(cycle + RESET_OUTPUT_DELAY);
      clear_state();
      return;
    end
    high_cycles++;
    if (!reset_seen || high_cycles <= ACCEPT_DELAY)
      return;

    arm_swaps(cycle);
    for (int lane = 0; lane < TILES; lane++)
      lane_slot(lane, cycle, word[SAMPLE_VALID_LSB+lane], word[WINDOW_START_LSB+lane]);
    if (word[65])
      config_beat(cycle, word[63:0], word[64]);
  endfunction

  // End of run

  task automatic finish_run();
    int windows_checked = 0;
    bit throughput_known = 1'b0;
    real pairs_per_cycle = 0.0;

    foreach (window_last_due[key])
      if (window_last_due[key] < cycles) begin
        windows_checked++;
        if (delivered[key] != DECISIONS_PER_WINDOW)
          broken_rule(window_last_due[key], $sformatf("%s gave %0d decisions", window_name(key), delivered[key]));
      end
    $display("checked %0d cycles, %0d decisions, %0d responses, %0d whole windows", cycles, decisions_seen,
             responses_seen, windows_checked);
    if (failures > 0)
      fail_now($sformatf("%0d of the checks failed", failures));

    if (!gapped && lane0_period_starts.size() >= 2) begin
      int start = lane0_period_starts[1];
      int count = 0;
      bit clean = start + MEASURED_CYCLES <= cycles;
      for (int cycle = start; clean && cycle < start + MEASURED_CYCLES; cycle++) begin
        count += decisions_in_cycle.exists(cycle) ? decisions_in_cycle[cycle] : 0;
        if (stimulus[cycle][RST_N_LSB+:4] != 4'h1)
          clean = 1'b0;
      end
      if (clean) begin
        throughput_known = 1'b1;
        pairs_per_cycle = real'(count) / MEASURED_CYCLES;
      end
    end

    // Latency is only specified at full input rate, so a run with a gap inside a period gives no figure.
    if (!gapped && largest_latency >= 0)
      $display("FIGURE latency_cycles %0d", largest_latency);
    if (throughput_known)
      $display("FIGURE pairs_per_cycle %.3f", pairs_per_cycle);
    if (test_name == "workload" && !(throughput_known && largest_latency >= 0))
      fail_now("the workload has no two gap-free periods to measure on lane 0");
    $display("BENCH PASS");
    $finish;
  endtask

  // Clock, stimulus and checks

  initial begin
    string folder;
    real period_ns;
    int period_ps;
    real run_ns;
    real high_ns;
    real low_ns;
    real shift_high_ns;
    real shift_low_ns;
    bit shift;

    scan_enable = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    // rst_n starts high and falls 1 ps later, so that the synchronizer's asynchronous clear sees an edge
    // whatever start value the simulator gave it. A pin low from time 0 gives no negedge event.
    rst_n = 1'b1;
    #0.001;
    apply('0);

    if (!$value$plusargs("test=%s", test_name))
      fail_now("no +test=NAME given");
    if (!$value$plusargs("cases=%s", folder))
      folder = "tests/cases";
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.889;
    load_vectors(folder);

    // The check sits 1 ps before each rising edge, so both phases are whole picoseconds.
    period_ps = int'(period_ns * 1000.0);
    if (period_ps < 4)
      fail_now($sformatf("period of %0d ps", period_ps));
    high_ns = (period_ps / 2) / 1000.0;
    low_ns = (period_ps - period_ps / 2) / 1000.0;
    shift_high_ns = (SHIFT_PERIOD_PS / 2) / 1000.0;
    shift_low_ns = (SHIFT_PERIOD_PS - SHIFT_PERIOD_PS / 2) / 1000.0;
    run_ns = 16 * period_ps / 1000.0;
    foreach (stimulus[cycle])
      run_ns += (is_shift(stimulus[cycle]) ? SHIFT_PERIOD_PS : period_ps) / 1000.0;

    fork
      begin
        #(run_ns);
        fail_now($sformatf("watchdog: the stimulus of %0d cycles has not finished", cycles));
      end
    join_none

    for (int cycle = 0; cycle < cycles; cycle++) begin
      if (cycle > 0) begin
        #(shift ? shift_high_ns : high_ns);
        clk = 1'b0;
      end
      shift = is_shift(stimulus[cycle]);
      apply(stimulus[cycle]);
      #((shift ? shift_low_ns : low_ns) - 0.001);
      if (expectation[cycle][CHECK_LSB])
        compare_vector(cycle);
      if (judged(cycle))
        check_rules(cycle);
      if (failures >= REPORT_LIMIT)
        fail_now($sformatf("stopped after %0d failures", failures));
      model_step(cycle);
      #(0.001);
      clk = 1'b1;
    end
    if (!reset_seen)
      fail_now("the stimulus never resets the block");
    finish_run();
  end

endmodule
