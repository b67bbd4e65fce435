// Reset synchronizer: the pin clears the first stage at once, and the release reaches the output two clk edges later
module mlse_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  output logic rst_sync_n
);

  logic meta_n;

  // Only the first stage sees the asynchronous pin, so it is the one flop left without scan.
  always_ff @(posedge clk or negedge rst_pin_n) begin
    if (!rst_pin_n) begin
      meta_n <= 1'b0;
    end else begin
      meta_n <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    rst_sync_n <= meta_n;
  end

endmodule
