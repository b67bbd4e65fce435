// Best state and decision of a step, then the tile output register
module mlse_output
  import mlse_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  decision,
  input  logic [STATES-1:0][PATH_WIDTH-1:0]     path_metric,
  input  logic [STATES-1:0][DECISION_WIDTH-1:0] dropped,
  output logic [DECISION_WIDTH-1:0]             decision_data,
  output logic                                  decision_valid
);

  logic [STATES-1:0][STATES-1:0] beats;
  logic [STATES-1:0]             best;
  logic [DECISION_WIDTH-1:0]     best_entry;
  logic [DECISION_WIDTH-1:0]     stage_data;
  logic                          stage_valid;

  // best state
  // i beats j when PM[i] - PM[j] <= 0, the sign of PM[i] + ~PM[j], exact since new metrics lie within 4,095.
  for (genvar i = 0; i < STATES; i++) begin : g_row
    for (genvar j = 0; j < STATES; j++) begin : g_column
      if (i == j) begin : g_self
        assign beats[i][j] = 1'b1;
      end else if (i < j) begin : g_lower
        logic [PATH_WIDTH-1:0] total;
        assign total = path_metric[i] + ~path_metric[j];
        assign beats[i][j] = total[PATH_WIDTH-1];
      end else begin : g_higher
        assign beats[i][j] = !beats[j][i];
      end
    end
    assign best[i] = &beats[i];
  end

  assign best_entry =
      ({DECISION_WIDTH{best[0]}} & dropped[0])
    | ({DECISION_WIDTH{best[1]}} & dropped[1])
    | ({DECISION_WIDTH{best[2]}} & dropped[2])
    | ({DECISION_WIDTH{best[3]}} & dropped[3]);

  // output 1
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= decision;
    end
  end

  always_ff @(posedge clk) begin
    stage_data <= best_entry;
  end

  // output 2, zero between decisions
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decision_valid <= 1'b0;
      decision_data <= '0;
    end else begin
      decision_valid <= stage_valid;
      decision_data <= stage_valid ? stage_data : '0;
    end
  end

endmodule
