// Row registers of the bank bus
module mlse_bank_broadcast
  import mlse_pkg::*;
#(
  parameter int ROWS = 4
) (
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   test_mode,
  input  logic [BANK_BEAT_WIDTH-1:0]             beat_data,
  input  logic                                   beat_valid,
  input  logic [BANK_INDEX_WIDTH-1:0]            beat_index,
  output logic [ROWS-1:0][BANK_BEAT_WIDTH-1:0]   row_data,
  output logic [ROWS-1:0]                        row_valid,
  output logic [ROWS-1:0][BANK_INDEX_WIDTH-1:0]  row_index
);

  // Every row has its own copy beside it. The copies share their inputs, so keep stops synthesis from
  // merging them.
  for (genvar row = 0; row < ROWS; row++) begin : g_row
    logic                        valid;
    logic                        row_clk;
    logic [BANK_BEAT_WIDTH-1:0]  data;
    logic [BANK_INDEX_WIDTH-1:0] index;

    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid <= 1'b0;
      end else begin
        valid <= beat_valid;
      end
    end

    mlse_clock_gate u_gate (
      .clk      (clk),
      .enable   (beat_valid),
      .test_mode(test_mode),
      .gated_clk(row_clk)
    );

    (* keep *)
    always_ff @(posedge row_clk) begin
      data <= beat_data;
      index <= beat_index;
    end

    assign row_valid[row] = valid;
    assign row_data[row] = data;
    assign row_index[row] = index;
  end

endmodule
