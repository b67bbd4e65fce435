// Stand-in for a hardened tile in the top's scan flush: its chain only, with the length and polarity traced in
// the tile's own netlist
module mlse_tile
  import mlse_pkg::*;
#(
  parameter int LENGTH = `SCAN_TILE_LENGTH,
  parameter bit INVERT = `SCAN_TILE_INVERT
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic [SAMPLE_WIDTH-1:0]     lane_data,
  input  logic                        lane_valid,
  input  logic                        lane_window_start,
  input  logic                        bank_swap,
  output logic [DECISION_WIDTH-1:0]   decision_data,
  output logic                        decision_valid,
  input  logic [BANK_BEAT_WIDTH-1:0]  bank_data,
  input  logic                        bank_valid,
  input  logic [BANK_INDEX_WIDTH-1:0] bank_index,
  input  logic                        scan_enable,
  input  logic                        test_mode,
  input  logic                        scan_in,
  output logic                        scan_out
);

  logic [LENGTH-1:0] chain;

  // Anything short of a clean edge in shift mode loses the chain's contents.
  always @(posedge clk) begin
    if (clk === 1'b1 && scan_enable === 1'b1 && test_mode === 1'b1) begin
      chain <= {chain[LENGTH-2:0], scan_in};
    end else begin
      chain <= 'x;
    end
  end

  assign scan_out = chain[LENGTH-1] ^ INVERT;
  assign decision_data = 'x;
  assign decision_valid = 1'bx;

endmodule
