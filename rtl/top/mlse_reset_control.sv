// Reset synchronizer, port opening and the row copies of the tile reset
module mlse_reset_control #(
  parameter int ROWS = 4
) (
  input  logic            clk,
  input  logic            rst_pin_n,
  output logic            rst_n,
  output logic            ports_open,
  output logic [ROWS-1:0] tile_rst_n
);

  mlse_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_pin_n (rst_pin_n),
    .rst_sync_n(rst_n)
  );

  // The ports open one cycle after the synchronized release, in the cycle the tiles leave reset. These
  // registers share their input, so keep stops synthesis from merging them into one far from most rows.
  (* keep *)
  always_ff @(posedge clk) begin
    ports_open <= rst_n;
  end

  for (genvar row = 0; row < ROWS; row++) begin : g_row
    (* keep *)
    always_ff @(posedge clk) begin
      tile_rst_n[row] <= rst_n;
    end
  end

endmodule
