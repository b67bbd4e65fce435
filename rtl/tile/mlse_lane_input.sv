// Tile input register of one lane
module mlse_lane_input
  import mlse_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [SAMPLE_WIDTH-1:0] lane_data,
  input  logic                    lane_valid,
  input  logic                    lane_window_start,
  input  logic                    bank_swap,
  output logic [SAMPLE_WIDTH-1:0] slot_data,
  output logic                    slot_valid,
  output logic                    slot_window_start,
  output logic                    slot_swap
);

  // slot control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= 1'b0;
      slot_window_start <= 1'b0;
      slot_swap <= 1'b0;
    end else begin
      slot_valid <= lane_valid;
      slot_window_start <= lane_window_start;
      slot_swap <= bank_swap;
    end
  end

  // The sample is held between valid pairs, so the projection multipliers stay quiet in gaps.
  always_ff @(posedge clk) begin
    if (lane_valid) begin
      slot_data <= lane_data;
    end
  end

endmodule
