// Register-exchange survivors of windows A and B, 32 entries of 4 bits for each state.
// A step's exchange runs in the cycle after its loop 2, from the predecessor and branch that loop 2 kept, so
// the wide select stays out of the recursion. Loop 1 reads its variants from loop 2's one-hot branch registers.
// At a window start the old contents read as zero, which resets the window's survivors.
module mlse_survivor
  import mlse_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  test_mode,
  input  logic                                  enable_a,
  input  logic                                  enable_b,
  input  logic                                  window,
  input  logic                                  start,
  input  logic [STATES-1:0][STATES-1:0]         predecessor,
  input  logic [STATES-1:0][BRANCHES-1:0]       branch_a,
  input  logic [STATES-1:0][BRANCHES-1:0]       branch_b,
  output logic [STATES-1:0][DECISION_WIDTH-1:0] dropped
);

  localparam int ENTRY_BITS = SURVIVOR_DEPTH * DECISION_WIDTH;

  logic                                                      window_a_clk;
  logic                                                      window_b_clk;
  logic [STATES-1:0][SURVIVOR_DEPTH-1:0][DECISION_WIDTH-1:0] survivor_a;
  logic [STATES-1:0][SURVIVOR_DEPTH-1:0][DECISION_WIDTH-1:0] survivor_b;
  logic [STATES-1:0][SURVIVOR_DEPTH-1:0][DECISION_WIDTH-1:0] current;
  logic [STATES-1:0][SURVIVOR_DEPTH-1:0][DECISION_WIDTH-1:0] updated;
  logic [STATES-1:0][BRANCHES-1:0]                           branch;

  assign current = window ? survivor_b : survivor_a;
  assign branch = window ? branch_b : branch_a;

  // exchange
  for (genvar s = 0; s < STATES; s++) begin : g_state
    logic [STATES-1:0]                             select;
    logic [SURVIVOR_DEPTH-1:0][DECISION_WIDTH-1:0] chosen;
    logic                                          quadrature_x;
    logic                                          quadrature_y;

    assign select = predecessor[s] & {STATES{!start}};
    assign chosen =
        ({ENTRY_BITS{select[0]}} & current[0])
      | ({ENTRY_BITS{select[1]}} & current[1])
      | ({ENTRY_BITS{select[2]}} & current[2])
      | ({ENTRY_BITS{select[3]}} & current[3]);
    assign quadrature_x = branch[s][2] || branch[s][3];
    assign quadrature_y = branch[s][1] || branch[s][3];
    assign updated[s] = {chosen[SURVIVOR_DEPTH-2:0], 1'(s / 2), quadrature_x, 1'(s % 2), quadrature_y};
    assign dropped[s] = chosen[SURVIVOR_DEPTH-1];
  end

  // survivors of each window
  mlse_clock_gate u_gate_a (
    .clk      (clk),
    .enable   (enable_a),
    .test_mode(test_mode),
    .gated_clk(window_a_clk)
  );

  mlse_clock_gate u_gate_b (
    .clk      (clk),
    .enable   (enable_b),
    .test_mode(test_mode),
    .gated_clk(window_b_clk)
  );

  always_ff @(posedge window_a_clk) begin
    survivor_a <= updated;
  end

  always_ff @(posedge window_b_clk) begin
    survivor_b <= updated;
  end

endmodule
