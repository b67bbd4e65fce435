// One lane's MLSE: front end, two-cycle add-compare-select loop shared by windows A and B, survivors and output.
// A pair takes seven registers from lane_data to decision_data: input, projection, terms, loop 1, loop 2,
// output 1 and output 2. The survivor exchange and the path-metric select of a step run beside output 1.
module mlse_tile
  import mlse_pkg::*;
(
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

  // input stage
  logic [SAMPLE_WIDTH-1:0] slot_data;
  logic                    slot_valid;
  logic                    slot_window_start;
  logic                    slot_swap;

  // side-band
  logic projection_valid;
  logic projection_swap;
  logic terms_valid;
  logic terms_window;
  logic terms_start;
  logic [SELECT_COPIES-1:0] terms_start_copy;
  logic [SELECT_COPIES-1:0] terms_select_a;
  logic [SELECT_COPIES-1:0] terms_select_b;
  logic terms_follows;
  logic loop1_step_a;
  logic loop1_step_b;
  logic loop2_step_a;
  logic loop2_step_b;
  logic loop2_window;
  logic loop2_start;
  logic loop2_decision;

  // active bank
  logic [COEFFICIENT_BITS/COMPONENT_WIDTH-1:0][COMPONENT_WIDTH:0] rotated_coefficients;
  logic [3:0][ENERGY_WIDTH-1:0]                                   energy0;
  logic [3:0][ENERGY_WIDTH-1:0]                                   energy1;
  logic [CROSS_TERMS-1:0][CROSS_WIDTH-1:0]                        cross_terms;

  // projection and terms
  logic [CURRENT_TERM_WIDTH-1:0]             power_sum;
  logic [CURRENT_TERM_WIDTH-1:0]             power_carry;
  logic [3:0][CURRENT_TERM_WIDTH-2:0]        projection0_sum;
  logic [3:0][CURRENT_TERM_WIDTH-2:0]        projection0_carry;
  logic [3:0][PREVIOUS_TERM_WIDTH-2:0]       projection1_sum;
  logic [3:0][PREVIOUS_TERM_WIDTH-2:0]       projection1_carry;
  logic [PAIRS-1:0][CURRENT_TERM_WIDTH-1:0]  current_term;
  logic [PAIRS-1:0][PREVIOUS_TERM_WIDTH-1:0] previous_term;

  // loop
  logic [STATES-1:0][PAIRS-1:0][METRIC_WIDTH-1:0]                transition_metric;
  logic [STATES-1:0][PATH_WIDTH-1:0]                             path_metric;
  logic [STATES-1:0][STATES-1:0][BRANCHES-1:0][METRIC_WIDTH-1:0] candidate_metric;
  logic [STATES-1:0][PATH_WIDTH-1:0]                             new_path_metric;
  logic [STATES-1:0][PATH_WIDTH-1:0]                             path_metric_a;
  logic [STATES-1:0][PATH_WIDTH-1:0]                             path_metric_b;
  logic [STATES-1:0][BRANCHES-1:0]                               branch_a;
  logic [STATES-1:0][BRANCHES-1:0]                               branch_b;
  logic [STATES-1:0][STATES-1:0]                                 predecessor;
  logic [STATES-1:0][DECISION_WIDTH-1:0]                         dropped;

  // The scan chain is stitched by the flow, which drives scan_out and reads scan_enable and scan_in.
  assign scan_out = 1'b0;

  mlse_lane_input u_lane_input (
    .clk              (clk),
    .rst_n            (rst_n),
    .lane_data        (lane_data),
    .lane_valid       (lane_valid),
    .lane_window_start(lane_window_start),
    .bank_swap        (bank_swap),
    .slot_data        (slot_data),
    .slot_valid       (slot_valid),
    .slot_window_start(slot_window_start),
    .slot_swap        (slot_swap)
  );

  mlse_window_control u_window_control (
    .clk              (clk),
    .rst_n            (rst_n),
    .slot_valid       (slot_valid),
    .slot_window_start(slot_window_start),
    .slot_swap        (slot_swap),
    .projection_valid (projection_valid),
    .projection_swap  (projection_swap),
    .terms_valid      (terms_valid),
    .terms_window     (terms_window),
    .terms_start      (terms_start),
    .terms_start_copy (terms_start_copy),
    .terms_select_a   (terms_select_a),
    .terms_select_b   (terms_select_b),
    .terms_follows    (terms_follows),
    .loop1_step_a     (loop1_step_a),
    .loop1_step_b     (loop1_step_b),
    .loop2_step_a     (loop2_step_a),
    .loop2_step_b     (loop2_step_b),
    .loop2_window     (loop2_window),
    .loop2_start      (loop2_start),
    .loop2_decision   (loop2_decision)
  );

  // Each active register loads as the swap tag reaches the stage that reads it.
  mlse_bank_copy u_bank_copy (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .bank_data        (bank_data),
    .bank_valid       (bank_valid),
    .bank_index       (bank_index),
    .load_coefficients(bank_swap),
    .load_energies    (slot_swap),
    .load_cross       (projection_swap),
    .rotated_coefficients(rotated_coefficients),
    .energy0          (energy0),
    .energy1          (energy1),
    .cross_terms            (cross_terms)
  );

  mlse_projection u_projection (
    .clk                 (clk),
    .test_mode           (test_mode),
    .enable              (slot_valid),
    .slot_data           (slot_data),
    .rotated_coefficients(rotated_coefficients),
    .power_sum           (power_sum),
    .power_carry         (power_carry),
    .projection0_sum     (projection0_sum),
    .projection0_carry   (projection0_carry),
    .projection1_sum     (projection1_sum),
    .projection1_carry   (projection1_carry)
  );

  mlse_terms u_terms (
    .clk              (clk),
    .test_mode        (test_mode),
    .enable           (projection_valid),
    .power_sum        (power_sum),
    .power_carry      (power_carry),
    .projection0_sum  (projection0_sum),
    .projection0_carry(projection0_carry),
    .projection1_sum  (projection1_sum),
    .projection1_carry(projection1_carry),
    .energy0          (energy0),
    .energy1          (energy1),
    .current_term     (current_term),
    .previous_term    (previous_term)
  );

  mlse_metric_array u_metric_array (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .enable           (terms_valid),
    .window           (terms_window),
    .start            (terms_start),
    .start_copy       (terms_start_copy),
    .select_a         (terms_select_a),
    .select_b         (terms_select_b),
    .follows          (terms_follows),
    .current_term     (current_term),
    .previous_term    (previous_term),
    .cross_terms            (cross_terms),
    .variant_a        (branch_a),
    .variant_b        (branch_b),
    .new_path_metric  (new_path_metric),
    .path_metric_a    (path_metric_a),
    .path_metric_b    (path_metric_b),
    .transition_metric(transition_metric),
    .path_metric      (path_metric)
  );

  // candidates of next state s: predecessor p and branch b give the pair (s[1], b[1], s[0], b[0])
  for (genvar s = 0; s < STATES; s++) begin : g_acs
    for (genvar p = 0; p < STATES; p++) begin : g_predecessor
      for (genvar b = 0; b < BRANCHES; b++) begin : g_branch
        assign candidate_metric[s][p][b] = transition_metric[p][8 * (s / 2) + 4 * (b / 2) + 2 * (s % 2) + b % 2];
      end
    end

    mlse_acs u_acs (
      .clk              (clk),
      .test_mode        (test_mode),
      .step_a           (loop1_step_a),
      .step_b           (loop1_step_b),
      .commit_a         (loop2_step_a),
      .commit_b         (loop2_step_b),
      .candidate_metric (candidate_metric[s]),
      .path_metric      (path_metric),
      .new_path_metric  (new_path_metric[s]),
      .path_metric_a    (path_metric_a[s]),
      .path_metric_b    (path_metric_b[s]),
      .branch_a         (branch_a[s]),
      .branch_b         (branch_b[s]),
      .predecessor      (predecessor[s])
    );
  end

  mlse_survivor u_survivor (
    .clk        (clk),
    .test_mode  (test_mode),
    .enable_a   (loop2_step_a),
    .enable_b   (loop2_step_b),
    .window     (loop2_window),
    .start      (loop2_start),
    .predecessor(predecessor),
    .branch_a   (branch_a),
    .branch_b   (branch_b),
    .dropped    (dropped)
  );

  mlse_output u_output (
    .clk           (clk),
    .rst_n         (rst_n),
    .decision      (loop2_decision),
    .path_metric   (new_path_metric),
    .dropped       (dropped),
    .decision_data (decision_data),
    .decision_valid(decision_valid)
  );

endmodule
