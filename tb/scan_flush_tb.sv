// Scan flush of a gate-level netlist: a pattern through every chain, judged at the scan outputs
`timescale 1ns / 1ps

module scan_flush_tb;

  localparam int CHAINS = `SCAN_FLUSH_CHAINS;
  localparam int PATTERN = 256;
  localparam int MARGIN = 64;

  // The lengths and polarities traced from the netlist come in as plusargs, one pair a chain.
  int traced_length [CHAINS];
  int traced_invert [CHAINS];
  int cycles;

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  // Every other input is left undriven, so it reads as unknown and must not reach a chain.
  `SCAN_FLUSH_DUT u_dut (
    .clk        (clk),
    .scan_enable(1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  always #5 clk = !clk;

  logic [CHAINS-1:0] sent [];
  logic [CHAINS-1:0] seen [];

  // Icarus takes no bit select on an element of a dynamic array, so the words are copied out first.
  function automatic logic sent_bit(input int cycle, input int chain);
    logic [CHAINS-1:0] word;
    word = sent[cycle];
    return word[chain];
  endfunction

  function automatic logic seen_bit(input int cycle, input int chain);
    logic [CHAINS-1:0] word;
    word = seen[cycle];
    return word[chain];
  endfunction

  // Icarus's $isunknown reads every function result as unknown, so the test is spelled out.
  function automatic bit known(input logic value);
    return (value === 1'b0) || (value === 1'b1);
  endfunction

  // pattern, one PRBS-31 a chain
  logic [30:0] prbs [CHAINS];

  task automatic next_bits(output logic [CHAINS-1:0] bits);
    for (int chain = 0; chain < CHAINS; chain++) begin
      prbs[chain] = {prbs[chain][29:0], prbs[chain][30] ^ prbs[chain][27]};
      bits[chain] = prbs[chain][0];
    end
  endtask

  // Smallest shift at which the output repeats the pattern, directly or inverted, to the end of the run
  task automatic measure(input int chain, output int length, output int invert);
    length = -1;
    invert = -1;
    for (int shift = 1; shift + PATTERN <= cycles; shift++) begin
      logic polarity;
      bit   matched;
      polarity = seen_bit(shift, chain) ^ sent_bit(0, chain);
      matched = known(polarity);
      for (int cycle = shift; matched && cycle <= cycles; cycle++) begin
        matched = (seen_bit(cycle, chain) ^ polarity) === sent_bit(cycle - shift, chain);
      end
      if (matched) begin
        length = shift;
        invert = polarity;
        return;
      end
    end
  endtask

  initial begin
    int longest;
    int start_seconds;

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value)) begin
        $display("SCAN_FLUSH ERROR no traced length for chain %0d", chain);
        $finish;
      end
      traced_length[chain] = value;
      if (!$value$plusargs($sformatf("invert%0d=%%d", chain), value)) begin
        $display("SCAN_FLUSH ERROR no traced polarity for chain %0d", chain);
        $finish;
      end
      traced_invert[chain] = value;
      if (traced_length[chain] > longest) longest = traced_length[chain];
      prbs[chain] = 31'h2545_F491 ^ (31'(chain + 1) << 7);
    end
    cycles = longest + MARGIN + PATTERN;
    sent = new[cycles + 1];
    seen = new[cycles + 1];

    // seen[n] is the output after n rising edges, and sent[n] the input that edge n + 1 takes
    next_bits(sent[0]);
    scan_in = sent[0];
    #1;
    seen[0] = scan_out;
    for (int cycle = 1; cycle <= cycles; cycle++) begin
      @(posedge clk);
      #1;
      seen[cycle] = scan_out;
      next_bits(sent[cycle]);
      scan_in = sent[cycle];
    end

    // judge each chain at its traced length, then measure it
    for (int chain = 0; chain < CHAINS; chain++) begin
      int unknown;
      int mismatched;
      int first_known;
      int measured_length;
      int measured_invert;

      unknown = 0;
      mismatched = 0;
      for (int cycle = traced_length[chain]; cycle <= cycles; cycle++) begin
        if (!known(seen_bit(cycle, chain))) begin
          unknown++;
        end else if ((seen_bit(cycle, chain) ^ 1'(traced_invert[chain])) !== sent_bit(cycle - traced_length[chain], chain)) begin
          mismatched++;
        end
      end

      first_known = cycles + 1;
      while (first_known > 0 && known(seen_bit(first_known - 1, chain))) first_known--;

      measure(chain, measured_length, measured_invert);
      $display("SCAN_FLUSH chain %0d traced %0d %0d measured %0d %0d first_known %0d unknown %0d mismatched %0d cycles %0d",
               chain, traced_length[chain], traced_invert[chain], measured_length, measured_invert, first_known,
               unknown, mismatched, cycles);
    end
    $display("SCAN_FLUSH END");
    $finish;
  end

endmodule
