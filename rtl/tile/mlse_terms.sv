// Current and previous terms of the transition metric for all 16 pairs.
// A(x) = |y|^2 - 2 y.(H0 x) + E0(x) and K(x') = -2 y.(H1 x') + E1(x'), with the energies expanded from the
// bank by the quadrant rule. For a pair x whose XI bit is 0, y.(H x) is the sum or difference of the symbol
// projections of its X and Y symbols, and the complement pair (every bit inverted) has the negated sum and
// the same energy. We form these 8 sums in carry-save form, and each term then takes one 4:2 or 3:2
// compression and one carry-propagate add.
module mlse_terms
  import mlse_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      test_mode,
  input  logic                                      enable,
  input  logic [CURRENT_TERM_WIDTH-1:0]             power_sum,
  input  logic [CURRENT_TERM_WIDTH-1:0]             power_carry,
  input  logic [3:0][CURRENT_TERM_WIDTH-2:0]        projection0_sum,
  input  logic [3:0][CURRENT_TERM_WIDTH-2:0]        projection0_carry,
  input  logic [3:0][PREVIOUS_TERM_WIDTH-2:0]       projection1_sum,
  input  logic [3:0][PREVIOUS_TERM_WIDTH-2:0]       projection1_carry,
  input  logic [3:0][ENERGY_WIDTH-1:0]              energy0,
  input  logic [3:0][ENERGY_WIDTH-1:0]              energy1,
  output logic [PAIRS-1:0][CURRENT_TERM_WIDTH-1:0]  current_term,
  output logic [PAIRS-1:0][PREVIOUS_TERM_WIDTH-1:0] previous_term
);

  // Every sum is formed modulo the width of its term, which is exact because each term lies within its
  // width. The doubled pair sums therefore need one bit less than their term.
  localparam int CURRENT_SUM_WIDTH = CURRENT_TERM_WIDTH - 1;
  localparam int PREVIOUS_SUM_WIDTH = PREVIOUS_TERM_WIDTH - 1;

  typedef logic [PREVIOUS_TERM_WIDTH-1:0] word_t;

  // energy index
  function automatic int quadrant(input int in_phase, input int quadrature);
    return 2 * quadrature + (in_phase ^ quadrature);
  endfunction

  function automatic int energy_index(input int pair);
    return (quadrant(pair / 2 % 2, pair % 2) - quadrant(pair / 8 % 2, pair / 4 % 2) + 4) % 4;
  endfunction

  // 3:2 carry-save add with the latest input first, and fill in the free low bit of the carry
  function automatic word_t [1:0] carry_save(
    input word_t late,
    input word_t first,
    input word_t second,
    input logic  fill
  );
    logic [PREVIOUS_TERM_WIDTH-2:0] majority;
    majority = (PREVIOUS_TERM_WIDTH - 1)'((late & first) | (late & second) | (first & second));
    carry_save[1] = late ^ (first ^ second);
    carry_save[0] = {majority, fill};
  endfunction

  // 4:2 compressor that also adds ones (0 to 2) through the free carry bits
  function automatic word_t [1:0] compress(
    input word_t late,
    input word_t first,
    input word_t second,
    input word_t last,
    input int    ones
  );
    word_t [1:0] partial;
    partial = carry_save(late, first, second, ones >= 1);
    compress = carry_save(partial[1], partial[0], last, ones >= 2);
  endfunction

  // power plus energy, carry-save
  word_t [3:0][1:0] base;

  for (genvar index = 0; index < 4; index++) begin : g_base
    assign base[index] = carry_save(word_t'(power_sum), word_t'(power_carry), word_t'(energy0[index]), 1'b0);
  end

  // pair terms
  logic [PAIRS-1:0][CURRENT_TERM_WIDTH-1:0]  current_next;
  logic [PAIRS-1:0][PREVIOUS_TERM_WIDTH-1:0] previous_next;

  for (genvar pair = 0; pair < PAIRS / 2; pair++) begin : g_pair
    localparam int XQ_BIT = pair / 4 % 2;
    localparam int YI_BIT = pair / 2 % 2;
    localparam int YQ_BIT = pair % 2;
    localparam int X_INDEX = (XQ_BIT == 1) ? 2 : 3;
    localparam int Y_INDEX = (YI_BIT != YQ_BIT) ? 0 : 1;
    localparam int COMPLEMENT = PAIRS - 1 - pair;
    localparam int INDEX = energy_index(pair);

    logic [CURRENT_SUM_WIDTH-1:0]  current_y_sum;
    logic [CURRENT_SUM_WIDTH-1:0]  current_y_carry;
    logic [PREVIOUS_SUM_WIDTH-1:0] previous_y_sum;
    logic [PREVIOUS_SUM_WIDTH-1:0] previous_y_carry;
    word_t [1:0]                   current_pair;
    word_t [1:0]                   previous_pair;
    logic [CURRENT_SUM_WIDTH-1:0]  current_pair_sum;
    logic [CURRENT_SUM_WIDTH-1:0]  current_pair_carry;
    logic [PREVIOUS_SUM_WIDTH-1:0] previous_pair_sum;
    logic [PREVIOUS_SUM_WIDTH-1:0] previous_pair_carry;
    word_t [1:0]                   current_minus;
    word_t [1:0]                   current_plus;
    word_t [1:0]                   previous_minus;
    word_t [1:0]                   previous_plus;

    // The Y projection is subtracted as its inverted vectors plus 2.
    if (YI_BIT == 1) begin : g_subtract
      assign current_y_sum = ~projection0_sum[Y_INDEX];
      assign current_y_carry = ~projection0_carry[Y_INDEX];
      assign previous_y_sum = ~projection1_sum[Y_INDEX];
      assign previous_y_carry = ~projection1_carry[Y_INDEX];
    end else begin : g_add
      assign current_y_sum = projection0_sum[Y_INDEX];
      assign current_y_carry = projection0_carry[Y_INDEX];
      assign previous_y_sum = projection1_sum[Y_INDEX];
      assign previous_y_carry = projection1_carry[Y_INDEX];
    end

    assign current_pair = compress(word_t'(projection0_sum[X_INDEX]), word_t'(projection0_carry[X_INDEX]),
                                   word_t'(current_y_sum), word_t'(current_y_carry), 2 * YI_BIT);
    assign previous_pair = compress(word_t'(projection1_sum[X_INDEX]), word_t'(projection1_carry[X_INDEX]),
                                    word_t'(previous_y_sum), word_t'(previous_y_carry), 2 * YI_BIT);

    assign current_pair_sum = CURRENT_SUM_WIDTH'(current_pair[1]);
    assign current_pair_carry = CURRENT_SUM_WIDTH'(current_pair[0]);
    assign previous_pair_sum = PREVIOUS_SUM_WIDTH'(previous_pair[1]);
    assign previous_pair_carry = PREVIOUS_SUM_WIDTH'(previous_pair[0]);

    // -2S is taken as {~S, 1} + 1 for each vector, and the two ones go into free carry bits.
    assign current_minus = compress(word_t'({~current_pair_sum, 1'b1}), base[INDEX][1], base[INDEX][0],
                                    word_t'({~current_pair_carry, 1'b1}), 2);
    assign current_plus = compress(word_t'({current_pair_sum, 1'b0}), base[INDEX][1], base[INDEX][0],
                                   word_t'({current_pair_carry, 1'b0}), 0);
    assign previous_minus = carry_save(word_t'({~previous_pair_sum, 1'b1}), word_t'(energy1[INDEX]),
                                       word_t'({~previous_pair_carry, 1'b1}), 1'b1);
    assign previous_plus = carry_save(word_t'({previous_pair_sum, 1'b0}), word_t'(energy1[INDEX]),
                                      word_t'({previous_pair_carry, 1'b0}), 1'b0);

    assign current_next[pair] = CURRENT_TERM_WIDTH'(current_minus[1] + current_minus[0]);
    assign current_next[COMPLEMENT] = CURRENT_TERM_WIDTH'(current_plus[1] + current_plus[0]);
    // a - ~b is a + b + 1 in one adder, which supplies the last one
    assign previous_next[pair] = previous_minus[1] - ~previous_minus[0];
    assign previous_next[COMPLEMENT] = previous_plus[1] + previous_plus[0];
  end

  // output register
  logic stage_clk;

  mlse_clock_gate u_gate (
    .clk      (clk),
    .enable   (enable),
    .test_mode(test_mode),
    .gated_clk(stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    current_term <= current_next;
    previous_term <= previous_next;
  end

endmodule
