// Loop 1: the 64 transition metrics of a step, and the path metrics of its window for loop 2.
// Each predecessor takes the quadrature bits of its survivor's newest entry, one-hot from loop 2, as its
// variant, which selects K(x') and, for every current pair x, one of four cross terms X(x, x').
// A metric is A(x) + K(x') + X(x, x') in carry-save form, then a 12-bit add and a carry-free zero test of the
// upper bits for saturation at 4,095. At a window start the variants and path metrics read as zero.
module mlse_metric_array
  import mlse_pkg::*;
(
  input  logic                                           clk,
  input  logic                                           rst_n,
  input  logic                                           test_mode,
  input  logic                                           enable,
  input  logic                                           window,
  input  logic                                           start,
  input  logic [SELECT_COPIES-1:0]                       start_copy,
  input  logic [SELECT_COPIES-1:0]                       select_a,
  input  logic [SELECT_COPIES-1:0]                       select_b,
  input  logic                                           follows,
  input  logic [PAIRS-1:0][CURRENT_TERM_WIDTH-1:0]       current_term,
  input  logic [PAIRS-1:0][PREVIOUS_TERM_WIDTH-1:0]      previous_term,
  input  logic [CROSS_TERMS-1:0][CROSS_WIDTH-1:0]        cross_terms,
  input  logic [STATES-1:0][BRANCHES-1:0]                variant_a,
  input  logic [STATES-1:0][BRANCHES-1:0]                variant_b,
  input  logic [STATES-1:0][PATH_WIDTH-1:0]              new_path_metric,
  input  logic [STATES-1:0][PATH_WIDTH-1:0]              path_metric_a,
  input  logic [STATES-1:0][PATH_WIDTH-1:0]              path_metric_b,
  output logic [STATES-1:0][PAIRS-1:0][METRIC_WIDTH-1:0] transition_metric,
  output logic [STATES-1:0][PATH_WIDTH-1:0]              path_metric
);

  localparam int VARIANTS = BRANCHES;

  // previous pair of state p with variant v (XI, XQ, YI, YQ)
  function automatic int previous_pair(input int state, input int variant);
    return 8 * (state / 2) + 4 * (variant / 2) + 2 * (state % 2) + variant % 2;
  endfunction

  function automatic int quadrant(input int in_phase, input int quadrature);
    return 2 * quadrature + (in_phase ^ quadrature);
  endfunction

  // cross term of (x, x') as a sign and an index into the 32 stored values
  function automatic int cross_index(input int current, input int previous);
    int current_x;
    int current_y;
    int previous_x;
    int previous_y;
    int k;
    int m;
    int n;
    current_x = quadrant((current >> 3) & 1, (current >> 2) & 1);
    current_y = quadrant((current >> 1) & 1, current & 1);
    previous_x = quadrant((previous >> 3) & 1, (previous >> 2) & 1);
    previous_y = quadrant((previous >> 1) & 1, previous & 1);
    k = (current_y - current_x + 4) % 4;
    m = (previous_x - current_x + 4) % 4;
    n = (previous_y - current_x + 4) % 4;
    if (m >= 2) begin
      m = m - 2;
      n = (n + 2) % 4;
    end
    return 8 * k + 4 * m + n;
  endfunction

  function automatic bit cross_negative(input int current, input int previous);
    int current_x;
    int previous_x;
    current_x = quadrant((current >> 3) & 1, (current >> 2) & 1);
    previous_x = quadrant((previous >> 3) & 1, (previous >> 2) & 1);
    return ((previous_x - current_x + 4) % 4) >= 2;
  endfunction

  logic                                           metric_clk;
  logic [STATES-1:0][PREVIOUS_TERM_WIDTH-1:0]     previous_selected;
  logic [STATES-1:0][PAIRS-1:0][METRIC_WIDTH-1:0] metric_next;
  logic [STATES-1:0][PATH_WIDTH-1:0]              path_metric_next;

`ifndef SYNTHESIS
  // hold-off of the checks
  // A scan shift leaves every register with shifted data, and the block is reset in functional mode after it.
  // The checks stop while test_mode is 1 and stay off until the reset has reached this tile, so that they
  // start again from the first window start after the reset, as at power-up.
  logic shifted = 1'b0;
  logic checks_held;

  always @(posedge clk) begin
    if (test_mode) shifted <= 1'b1;
    else if (!rst_n) shifted <= 1'b0;
  end

  assign checks_held = test_mode || !rst_n || shifted;

  // path metrics of one window lie within 4,095 of each other
  // The stored path metrics have no reset, so a window is checked only from its first start on. Gate-level
  // runs of the top begin from random register states, in which the check would otherwise fire.
  logic defined_a = 1'b0;
  logic defined_b = 1'b0;

  always @(posedge clk) begin
    if (checks_held) begin
      defined_a <= 1'b0;
      defined_b <= 1'b0;
    end else if (enable && start) begin
      if (window) defined_b <= 1'b1;
      else defined_a <= 1'b1;
    end
  end

  for (genvar p = 0; p < STATES; p++) begin : g_first
    for (genvar q = p + 1; q < STATES; q++) begin : g_second
      logic [PATH_WIDTH-1:0] offset_difference;

      assign offset_difference = path_metric_next[p] - path_metric_next[q] + PATH_WIDTH'(METRIC_MAX);

      always @(posedge clk) begin
        if (!checks_held && enable && (start || (window ? defined_b : defined_a))) begin
          assert (offset_difference <= PATH_WIDTH'(2 * METRIC_MAX));
        end
      end
    end
  end
`endif

  // variant of a predecessor, from the select copy of state p and pair group g
  function automatic logic [VARIANTS-1:0] variant_of(input int p, input int g,
                                                     input logic [SELECT_COPIES-1:0] start_copy,
                                                     input logic [SELECT_COPIES-1:0] select_a,
                                                     input logic [SELECT_COPIES-1:0] select_b,
                                                     input logic [VARIANTS-1:0] variant_a,
                                                     input logic [VARIANTS-1:0] variant_b);
    logic [VARIANTS-1:0] selected;
    selected = ({VARIANTS{select_a[PAIR_GROUPS * p + g]}} & variant_a)
             | ({VARIANTS{select_b[PAIR_GROUPS * p + g]}} & variant_b);
    selected[0] = selected[0] || start_copy[PAIR_GROUPS * p + g];
    return selected;
  endfunction

  // previous term of each predecessor
  for (genvar p = 0; p < STATES; p++) begin : g_variant
    logic [VARIANTS-1:0] variant_select;

    assign variant_select = variant_of(p, 0, start_copy, select_a, select_b, variant_a[p], variant_b[p]);
    assign previous_selected[p] =
        ({PREVIOUS_TERM_WIDTH{variant_select[0]}} & previous_term[previous_pair(p, 0)])
      | ({PREVIOUS_TERM_WIDTH{variant_select[1]}} & previous_term[previous_pair(p, 1)])
      | ({PREVIOUS_TERM_WIDTH{variant_select[2]}} & previous_term[previous_pair(p, 2)])
      | ({PREVIOUS_TERM_WIDTH{variant_select[3]}} & previous_term[previous_pair(p, 3)]);
  end

  // transition metrics
  for (genvar p = 0; p < STATES; p++) begin : g_state
    for (genvar x = 0; x < PAIRS; x++) begin : g_pair
      logic [VARIANTS-1:0]                  variant_select;
      logic [VARIANTS-1:0][CROSS_WIDTH-1:0] cross_option;
      logic [VARIANTS-1:0]                  negative_option;
      logic [CROSS_WIDTH-1:0]               cross_selected;
      logic                                 negative;
      logic [DISTANCE_WIDTH-1:0]            current_operand;
      logic [DISTANCE_WIDTH-1:0]            previous_operand;
      logic [DISTANCE_WIDTH-1:0]            cross_operand;
      logic [DISTANCE_WIDTH-1:0]            sum_vector;
      logic [DISTANCE_WIDTH-1:0]            carry_vector;
      logic [METRIC_WIDTH:0]                low_sum;
      logic [DISTANCE_WIDTH-1:METRIC_WIDTH] upper_zero;
      logic                                 saturated;

      // cross term options, sign folded into the stored value
      for (genvar v = 0; v < VARIANTS; v++) begin : g_option
        localparam int INDEX = cross_index(x, previous_pair(p, v));
        localparam bit NEGATIVE = cross_negative(x, previous_pair(p, v));
        assign cross_option[v] = cross_terms[INDEX] ^ {CROSS_WIDTH{NEGATIVE}};
        assign negative_option[v] = NEGATIVE;
      end

      assign variant_select = variant_of(p, x / (PAIRS / PAIR_GROUPS), start_copy, select_a, select_b,
                                         variant_a[p], variant_b[p]);
      assign cross_selected =
          ({CROSS_WIDTH{variant_select[0]}} & cross_option[0])
        | ({CROSS_WIDTH{variant_select[1]}} & cross_option[1])
        | ({CROSS_WIDTH{variant_select[2]}} & cross_option[2])
        | ({CROSS_WIDTH{variant_select[3]}} & cross_option[3]);
      assign negative = |(variant_select & negative_option);

      // carry-save form of A + K + 2 xd, or of A + K + ~(2 xd) + 1 when negative
      // The carry-in of the negation sits in bit 0 of the carry vector, which the shift leaves free.
      assign current_operand = DISTANCE_WIDTH'(current_term[x]);
      assign previous_operand = {{(DISTANCE_WIDTH - PREVIOUS_TERM_WIDTH){previous_selected[p][PREVIOUS_TERM_WIDTH-1]}},
                                 previous_selected[p]};
      assign cross_operand = {cross_selected[CROSS_WIDTH-1], cross_selected, negative};
      assign sum_vector = current_operand ^ previous_operand ^ cross_operand;
      assign carry_vector = {(current_operand[DISTANCE_WIDTH-2:0] & previous_operand[DISTANCE_WIDTH-2:0])
                           | (current_operand[DISTANCE_WIDTH-2:0] & cross_operand[DISTANCE_WIDTH-2:0])
                           | (previous_operand[DISTANCE_WIDTH-2:0] & cross_operand[DISTANCE_WIDTH-2:0]),
                             negative};

      // low 12 bits
      assign low_sum = {1'b0, sum_vector[METRIC_WIDTH-1:0]} + {1'b0, carry_vector[METRIC_WIDTH-1:0]};

      // saturation
      // The distance is never negative, so it is above 4,095 exactly when its upper bits are not all zero.
      // Each upper bit of sum_vector + carry_vector is zero when its sum and carry bits match the carry that a
      // zero result below it would produce, which needs no carry chain.
      assign upper_zero[METRIC_WIDTH] = !(sum_vector[METRIC_WIDTH] ^ carry_vector[METRIC_WIDTH] ^ low_sum[METRIC_WIDTH]);
      for (genvar i = METRIC_WIDTH + 1; i < DISTANCE_WIDTH; i++) begin : g_upper
        assign upper_zero[i] = !(sum_vector[i] ^ carry_vector[i] ^ (sum_vector[i-1] | carry_vector[i-1]));
      end
      assign saturated = !(&upper_zero);
      assign metric_next[p][x] = low_sum[METRIC_WIDTH-1:0] | {METRIC_WIDTH{saturated}};

`ifndef SYNTHESIS
      // distance is never negative
      // The terms come from registers without reset, so the check starts after the first window start. Gate-level
      // runs of the top begin from random register states, in which it fired at the first clock edge; a start
      // in the first two edges, before the window control's reset has taken, does not count.
      logic [DISTANCE_WIDTH-1:0] distance;
      logic [1:0] settled = 2'b00;
      logic terms_defined = 1'b0;

      assign distance = sum_vector + carry_vector;

      always @(posedge clk) begin
        if (checks_held) begin
          settled <= 2'b00;
          terms_defined <= 1'b0;
        end else begin
          settled <= {settled[0], 1'b1};
          if (settled[1] && enable && start) terms_defined <= 1'b1;
          if (enable && terms_defined) begin
            assert (!distance[DISTANCE_WIDTH-1]);
          end
        end
      end
`endif
    end
  end

  // path metrics of the window
  // When the window's previous step has just left loop 2, its path metrics are not stored yet and come from
  // the select beside the survivor exchange instead.
  for (genvar p = 0; p < STATES; p++) begin : g_path
    logic [PATH_WIDTH-1:0] stored;

    assign stored = window ? path_metric_b[p] : path_metric_a[p];
    assign path_metric_next[p] = start ? '0 : (follows ? new_path_metric[p] : stored);
  end

  // loop 1 registers
  mlse_clock_gate u_gate (
    .clk      (clk),
    .enable   (enable),
    .test_mode(test_mode),
    .gated_clk(metric_clk)
  );

  always_ff @(posedge metric_clk) begin
    transition_metric <= metric_next;
    path_metric <= path_metric_next;
  end

endmodule
