// Loop 2 for one next state: add-compare-select over its 16 candidates, numbered 4 p + b.
// The least branch of each predecessor is found on the transition metrics alone, while the candidate path
// metrics PM[p] + TM are added beside it, so the least predecessor is a 14-bit modulo compare of the four
// branch winners. Each least-of-four is an all-pairs compare with ties to the lower index, which gives a
// one-hot select. The new path metric is selected in the cycle after loop 2 and then stored for its window.
module mlse_acs
  import mlse_pkg::*;
(
  input  logic                                              clk,
  input  logic                                              test_mode,
  input  logic                                              step_a,
  input  logic                                              step_b,
  input  logic                                              commit_a,
  input  logic                                              commit_b,
  input  logic [STATES-1:0][BRANCHES-1:0][METRIC_WIDTH-1:0] candidate_metric,
  input  logic [STATES-1:0][PATH_WIDTH-1:0]                 path_metric,
  output logic [PATH_WIDTH-1:0]                             new_path_metric,
  output logic [PATH_WIDTH-1:0]                             path_metric_a,
  output logic [PATH_WIDTH-1:0]                             path_metric_b,
  output logic [BRANCHES-1:0]                               branch_a,
  output logic [BRANCHES-1:0]                               branch_b,
  output logic [STATES-1:0]                                 predecessor
);

  logic                                            step_a_clk;
  logic                                            step_b_clk;
  logic                                            commit_a_clk;
  logic                                            commit_b_clk;
  logic [STATES-1:0][BRANCHES-1:0]                 branch_win;
  logic [STATES-1:0][BRANCHES-1:0][PATH_WIDTH-1:0] candidate_path;
  logic [STATES-1:0][PATH_WIDTH-1:0]               least_path;
  logic [STATES-1:0][STATES-1:0]                   predecessor_beats;
  logic [STATES-1:0]                               predecessor_win;
  logic [BRANCHES-1:0]                             new_branch;
  logic [STATES-1:0][PATH_WIDTH-1:0]               held_path;

  // least branch of each predecessor
  for (genvar p = 0; p < STATES; p++) begin : g_predecessor
    logic [BRANCHES-1:0][BRANCHES-1:0] beats;

    for (genvar i = 0; i < BRANCHES; i++) begin : g_row
      for (genvar j = 0; j < BRANCHES; j++) begin : g_column
        if (i == j) begin : g_self
          assign beats[i][j] = 1'b1;
        end else if (i < j) begin : g_lower
          assign beats[i][j] = (candidate_metric[p][i] <= candidate_metric[p][j]);
        end else begin : g_higher
          assign beats[i][j] = !beats[j][i];
        end
      end
      assign branch_win[p][i] = &beats[i];
      assign candidate_path[p][i] = path_metric[p] + PATH_WIDTH'(candidate_metric[p][i]);
    end

    assign least_path[p] =
        ({PATH_WIDTH{branch_win[p][0]}} & candidate_path[p][0])
      | ({PATH_WIDTH{branch_win[p][1]}} & candidate_path[p][1])
      | ({PATH_WIDTH{branch_win[p][2]}} & candidate_path[p][2])
      | ({PATH_WIDTH{branch_win[p][3]}} & candidate_path[p][3]);
  end

  // least predecessor
  // p beats q when least_path[p] - least_path[q] <= 0, the sign of least_path[p] + ~least_path[q]. Path
  // metrics of a window lie within 4,095 of each other and branch metrics within 4,095 of zero, so the true
  // value lies within -8,191 to 8,189 and the 14-bit sign is exact.
  for (genvar p = 0; p < STATES; p++) begin : g_row
    for (genvar q = 0; q < STATES; q++) begin : g_column
      if (p == q) begin : g_self
        assign predecessor_beats[p][q] = 1'b1;
      end else if (p < q) begin : g_lower
        logic [PATH_WIDTH-1:0] total;
        assign total = least_path[p] + ~least_path[q];
        assign predecessor_beats[p][q] = total[PATH_WIDTH-1];
      end else begin : g_higher
        assign predecessor_beats[p][q] = !predecessor_beats[q][p];
      end
    end
    assign predecessor_win[p] = &predecessor_beats[p];
  end

  // branch of the winner
  assign new_branch =
      ({BRANCHES{predecessor_win[0]}} & branch_win[0])
    | ({BRANCHES{predecessor_win[1]}} & branch_win[1])
    | ({BRANCHES{predecessor_win[2]}} & branch_win[2])
    | ({BRANCHES{predecessor_win[3]}} & branch_win[3]);

  // loop 2 registers
  // The branch is kept one-hot for each window, so that loop 1 selects its variant without a decoder.
  mlse_clock_gate u_step_a_gate (
    .clk      (clk),
    .enable   (step_a),
    .test_mode(test_mode),
    .gated_clk(step_a_clk)
  );

  mlse_clock_gate u_step_b_gate (
    .clk      (clk),
    .enable   (step_b),
    .test_mode(test_mode),
    .gated_clk(step_b_clk)
  );

  always_ff @(posedge step_a_clk) begin
    branch_a <= new_branch;
  end

  always_ff @(posedge step_b_clk) begin
    branch_b <= new_branch;
  end

  always_ff @(posedge clk) begin
    held_path <= least_path;
    predecessor <= predecessor_win;
  end

  // new path metric, stored for its window one cycle after loop 2
  assign new_path_metric =
      ({PATH_WIDTH{predecessor[0]}} & held_path[0])
    | ({PATH_WIDTH{predecessor[1]}} & held_path[1])
    | ({PATH_WIDTH{predecessor[2]}} & held_path[2])
    | ({PATH_WIDTH{predecessor[3]}} & held_path[3]);

  mlse_clock_gate u_commit_a_gate (
    .clk      (clk),
    .enable   (commit_a),
    .test_mode(test_mode),
    .gated_clk(commit_a_clk)
  );

  mlse_clock_gate u_commit_b_gate (
    .clk      (clk),
    .enable   (commit_b),
    .test_mode(test_mode),
    .gated_clk(commit_b_clk)
  );

  always_ff @(posedge commit_a_clk) begin
    path_metric_a <= new_path_metric;
  end

  always_ff @(posedge commit_b_clk) begin
    path_metric_b <= new_path_metric;
  end

endmodule
