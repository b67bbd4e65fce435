// Root clock gates of the tiles
module mlse_clock_enable #(
  parameter int TILES = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic [TILES-1:0] lane_valid,
  input  logic [TILES-1:0] lane_idle,
  input  logic             commit_busy,
  output logic [TILES-1:0] tile_clk
);

  localparam int HOLD_CYCLES = 16;
  localparam int HOLD_WIDTH = 5;

  for (genvar lane = 0; lane < TILES; lane++) begin : g_lane
    logic                  active;
    logic [HOLD_WIDTH-1:0] hold;
    logic                  enable;

    assign active = lane_valid[lane] || !lane_idle[lane];

    // The hold keeps the tile clock running while a pair drains from the tile, and while the tile reset
    // is low, since the row reset registers release one cycle after the synchronizer.
    always_ff @(posedge clk) begin
      if (!rst_n || active) begin
        hold <= HOLD_WIDTH'(HOLD_CYCLES);
      end else if (hold != '0) begin
        hold <= hold - 1'b1;
      end
    end

    // Every term is a register output, because the enable has to reach the root gate ahead of the edge
    // that the spine registers see about 400 ps later.
    assign enable = active || (hold != '0) || commit_busy;

    mlse_clock_gate u_gate (
      .clk      (clk),
      .enable   (enable),
      .test_mode(test_mode),
      .gated_clk(tile_clk[lane])
    );
  end

endmodule
