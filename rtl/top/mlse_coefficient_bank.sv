// Shadow, snapshot and active coefficient banks of the top
module mlse_coefficient_bank
  import mlse_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        test_mode,
  input  logic [1:0]                  shadow_write,
  input  logic [63:0]                 write_data,
  input  logic                        commit_start,
  input  logic                        done_taken,
  output logic [COEFFICIENT_BITS-1:0] shadow_bank,
  output logic [COEFFICIENT_BITS-1:0] snapshot,
  output logic [COEFFICIENT_BITS-1:0] active_bank
);

  localparam int WORD_WIDTH = 64;

  logic snapshot_clk;
  logic active_enable;
  logic active_clk;

  // shadow words, cleared through their gates in reset
  for (genvar word = 0; word < 2; word++) begin : g_word
    logic                  word_enable;
    logic                  word_clk;
    logic [WORD_WIDTH-1:0] word_value;

    assign word_enable = shadow_write[word] || !rst_n;

    mlse_clock_gate u_gate (
      .clk      (clk),
      .enable   (word_enable),
      .test_mode(test_mode),
      .gated_clk(word_clk)
    );

    always_ff @(posedge word_clk) begin
      if (!rst_n) begin
        word_value <= '0;
      end else begin
        word_value <= write_data;
      end
    end

    assign shadow_bank[WORD_WIDTH*word +: WORD_WIDTH] = word_value;
  end

  // snapshot at commit
  mlse_clock_gate u_snapshot_gate (
    .clk      (clk),
    .enable   (commit_start),
    .test_mode(test_mode),
    .gated_clk(snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot <= shadow_bank;
  end

  // active bank, loaded in the cycle that DONE takes the response register
  assign active_enable = done_taken || !rst_n;

  mlse_clock_gate u_active_gate (
    .clk      (clk),
    .enable   (active_enable),
    .test_mode(test_mode),
    .gated_clk(active_clk)
  );

  always_ff @(posedge active_clk) begin
    if (!rst_n) begin
      active_bank <= '0;
    end else begin
      active_bank <= snapshot;
    end
  end

endmodule
