// Decision port register of one lane
module mlse_decision_port
  import mlse_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic [DECISION_WIDTH-1:0] tile_data,
  input  logic                      tile_valid,
  output logic [DECISION_WIDTH-1:0] pin_data,
  output logic                      pin_valid
);

  // The reset comes straight from the synchronizer and not from a row copy, so that the pins clear two
  // cycles after rst_n falls.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_data <= '0;
      pin_valid <= 1'b0;
    end else begin
      pin_data <= tile_data;
      pin_valid <= tile_valid;
    end
  end

endmodule
