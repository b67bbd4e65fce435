// Replays one tile's recorded ports on the tile's netlist and checks its outputs against the RTL's

`timescale 1ns/1ps

module replay_tile_tb;

  // one recorded edge
  typedef struct {
    logic        gate_open;
    logic        rst_n;
    logic        scan_enable;
    logic        test_mode;
    logic        scan_in;
    logic        lane_valid;
    logic        lane_window_start;
    logic        bank_swap;
    logic        bank_valid;
    logic [3:0]  bank_index;
    logic [63:0] bank_data;
    logic [31:0] lane_data;
    logic        decision_valid;
    logic [3:0]  decision_data;
  } port_record;

  localparam int FIELDS = 14;
  localparam int REPORT_LIMIT = 8;

  // pins
  logic        clk = 1'b0;
  logic        gate_open = 1'b0;
  logic        tile_clk;
  logic        rst_n;
  logic [31:0] lane_data;
  logic        lane_valid;
  logic        lane_window_start;
  logic        bank_swap;
  logic [3:0]  decision_data;
  logic        decision_valid;
  logic [63:0] bank_data;
  logic        bank_valid;
  logic [3:0]  bank_index;
  logic        scan_enable;
  logic        test_mode;
  logic        scan_in;
  logic        scan_out;

  // The root gate of the tile sits in the top, so the tile's clock pin sees only the edges at which it was open.
  // gate_open changes only while clk is low, as the latch of an integrated clock gate would give it.
  assign tile_clk = clk & gate_open;

  mlse_tile dut (
    .clk              (tile_clk),
    .rst_n            (rst_n),
    .lane_data        (lane_data),
    .lane_valid       (lane_valid),
    .lane_window_start(lane_window_start),
    .bank_swap        (bank_swap),
    .decision_data    (decision_data),
    .decision_valid   (decision_valid),
    .bank_data        (bank_data),
    .bank_valid       (bank_valid),
    .bank_index       (bank_index),
    .scan_enable      (scan_enable),
    .test_mode        (test_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  port_record records[$];
  string ports_path;
  string vcd_path;
  int window_start = -1;
  int window_cycles = 0;
  int last_cycle;
  int mismatches = 0;
  int compared = 0;

  task automatic fail_now(string reason);
    $display("REPLAY FAIL: %s", reason);
    $finish;
    #1;
  endtask

  task automatic load_records(string path);
    int file;
    int line_number = 0;
    string line;
    file = $fopen(path, "r");
    if (file == 0)
      fail_now({path, " cannot be opened"});
    while ($fgets(line, file) > 0) begin
      port_record entry;
      int fields;
      line_number++;
      fields = $sscanf(line, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h", entry.gate_open, entry.rst_n,
                       entry.scan_enable, entry.test_mode, entry.scan_in, entry.lane_valid, entry.lane_window_start,
                       entry.bank_swap, entry.bank_valid, entry.bank_index, entry.bank_data, entry.lane_data,
                       entry.decision_valid, entry.decision_data);
      if (fields != FIELDS)
        fail_now($sformatf("%s line %0d has %0d fields, not %0d", path, line_number, fields, FIELDS));
      records.push_back(entry);
    end
    $fclose(file);
    if (records.size() == 0)
      fail_now({path, " holds no edges"});
  endtask

  function automatic void apply(port_record entry);
    gate_open = entry.gate_open;
    rst_n = entry.rst_n;
    scan_enable = entry.scan_enable;
    test_mode = entry.test_mode;
    scan_in = entry.scan_in;
    lane_valid = entry.lane_valid;
    lane_window_start = entry.lane_window_start;
    bank_swap = entry.bank_swap;
    bank_valid = entry.bank_valid;
    bank_index = entry.bank_index;
    bank_data = entry.bank_data;
    lane_data = entry.lane_data;
  endfunction

  initial begin
    real period_ns;
    int period_ps;
    real high_ns;
    real low_ns;
    bit reset_done = 1'b0;

    if (!$value$plusargs("ports=%s", ports_path))
      fail_now("no +ports=FILE given");
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.889;
    load_records(ports_path);
    last_cycle = records.size();

    // With a dump, the run stops where the window ends, because Verilator's VCD writer has no working $dumpoff.
    if ($value$plusargs("vcd=%s", vcd_path)) begin
      if (!$value$plusargs("window_start=%d", window_start) || !$value$plusargs("window_cycles=%d", window_cycles)
          || window_start < 1 || window_start + window_cycles > records.size())
        fail_now($sformatf("window %0d + %0d outside the %0d recorded edges", window_start, window_cycles,
                           records.size()));
      last_cycle = window_start + window_cycles;
    end

    period_ps = int'(period_ns * 1000.0);
    high_ns = (period_ps / 2) / 1000.0;
    low_ns = (period_ps - period_ps / 2) / 1000.0;

    // The dump opens just after the rising edge that ends cycle window_start - 1 and closes just after the
    // edge that ends the window's last cycle, so it holds exactly window_cycles periods.
    apply(records[0]);
    for (int cycle = 0; cycle < last_cycle; cycle++) begin
      if (cycle > 0) begin
        if (cycle == window_start) begin
          #0.001;
          $dumpfile(vcd_path);
          $dumpvars(0, dut);
          #(high_ns - 0.001);
        end else begin
          #(high_ns);
        end
        clk = 1'b0;
        apply(records[cycle]);
      end
      #(low_ns - 0.001);

      // Outputs are judged once an edge with the tile reset low has reached the output register.
      if (reset_done) begin
        compared++;
        if (decision_valid !== records[cycle].decision_valid || decision_data !== records[cycle].decision_data) begin
          mismatches++;
          if (mismatches <= REPORT_LIMIT)
            $display("cycle %0d: decision %b %h, the RTL gave %b %h", cycle, decision_valid, decision_data,
                     records[cycle].decision_valid, records[cycle].decision_data);
        end
      end
      if (records[cycle].gate_open && !records[cycle].rst_n)
        reset_done = 1'b1;

      #0.001;
      clk = 1'b1;
    end

    if (window_start > 0)
      #0.001;
    if (compared == 0)
      fail_now("no cycle after reset to compare");
    if (mismatches > 0)
      fail_now($sformatf("%0d of %0d cycles differ from the RTL", mismatches, compared));
    $display("REPLAY PASS %0d cycles compared%s", compared,
             window_start > 0 ? $sformatf(", cycles %0d to %0d dumped", window_start, last_cycle - 1) : "");
    $finish;
  end

endmodule
