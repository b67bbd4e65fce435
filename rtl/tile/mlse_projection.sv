// Sample power and projections of the sample on the channel's response to each symbol, in carry-save form.
// For each polarization of H0 and H1 we project on the responses to the symbols 1+j and 1-j, which are the
// column sums c_XI + c_XQ, c_XI - c_XQ, c_YI + c_YQ and c_YI - c_YQ. Each is a dot product of the sample
// with four rotated coefficients from the bank copy, formed as radix-4 Booth rows of the sample and
// reduced by a 4:2 compressor tree. The carry-propagate adds are left to the terms stage.
module mlse_projection
  import mlse_pkg::*;
(
  input  logic                                                           clk,
  input  logic                                                           test_mode,
  input  logic                                                           enable,
  input  logic [SAMPLE_WIDTH-1:0]                                        slot_data,
  input  logic [COEFFICIENT_BITS/COMPONENT_WIDTH-1:0][COMPONENT_WIDTH:0] rotated_coefficients,
  output logic [CURRENT_TERM_WIDTH-1:0]                                  power_sum,
  output logic [CURRENT_TERM_WIDTH-1:0]                                  power_carry,
  // index 3 to 0: X symbol 1+j, X symbol 1-j, Y symbol 1+j, Y symbol 1-j
  output logic [3:0][CURRENT_TERM_WIDTH-2:0]                             projection0_sum,
  output logic [3:0][CURRENT_TERM_WIDTH-2:0]                             projection0_carry,
  output logic [3:0][PREVIOUS_TERM_WIDTH-2:0]                            projection1_sum,
  output logic [3:0][PREVIOUS_TERM_WIDTH-2:0]                            projection1_carry
);

  // Every tree is reduced modulo 2^TREE_WIDTH, and each output keeps the bits that its term needs.
  localparam int TREE_WIDTH = CURRENT_TERM_WIDTH;
  localparam int MULTIPLICAND_WIDTH = COMPONENT_WIDTH + 1;
  localparam int ROW_WIDTH = MULTIPLICAND_WIDTH + 1;

  // Each row is offset by 2^9 to make it unsigned. The offsets of a tree add up to -4 x 85 x 2^9, which
  // is put back as a constant in bits 11 and up.
  localparam logic [TREE_WIDTH-1:0] ROW_OFFSETS = TREE_WIDTH'(-(4 * 85 * (1 << (ROW_WIDTH - 1))));

  typedef logic [TREE_WIDTH-1:0] tree_word_t;

  // Booth rows of one product. A negative digit takes the inverted row plus one, and that one goes into
  // the free low bits of the next row. The one of the last row is counted into the early word instead.
  function automatic tree_word_t [3:0] product_rows(
    input  logic [3:0]                    one,
    input  logic [3:0]                    two,
    input  logic [3:0]                    negative,
    input  logic [MULTIPLICAND_WIDTH-1:0] multiplicand
  );
    logic [ROW_WIDTH-1:0] selected;
    tree_word_t           word;
    for (int digit = 0; digit < 4; digit++) begin
      selected = ({ROW_WIDTH{one[digit]}} & ROW_WIDTH'(signed'(multiplicand)))
               | ({ROW_WIDTH{two[digit]}} & {multiplicand, 1'b0});
      selected = selected ^ {ROW_WIDTH{negative[digit]}};
      word = tree_word_t'({~selected[ROW_WIDTH-1], selected[ROW_WIDTH-2:0]}) << (2 * digit);
      if (digit > 0) begin
        word[2*digit-2] = negative[digit-1];
      end
      product_rows[digit] = word;
    end
  endfunction

  // the ones of the four last rows, counted into bits 6 to 8
  function automatic tree_word_t last_row_ones(input logic [3:0] ones);
    logic [2:0] count;
    count = 3'(ones[0]) + 3'(ones[1]) + 3'(ones[2]) + 3'(ones[3]);
    last_row_ones = tree_word_t'(count) << 6;
  endfunction

  // 3:2 carry-save add, with the latest input first
  function automatic tree_word_t [1:0] carry_save(
    input tree_word_t late,
    input tree_word_t first,
    input tree_word_t second
  );
    carry_save[1] = late ^ (first ^ second);
    carry_save[0] = ((late & first) | (late & second) | (first & second)) << 1;
  endfunction

  // 4:2 compressor from two 3:2 adds, the last word entering the second
  function automatic tree_word_t [1:0] compress(input tree_word_t [3:0] words);
    tree_word_t [1:0] partial;
    partial = carry_save(words[0], words[1], words[2]);
    compress = carry_save(partial[1], partial[0], words[3]);
  endfunction

  // 16 rows and one early word to sum and carry. The early word joins the first group with the first
  // carry, which keeps that group at four XOR levels, and the group's outputs enter level 2 last.
  function automatic tree_word_t [1:0] reduce(input tree_word_t [15:0] rows, input tree_word_t early);
    tree_word_t [1:0] first;
    tree_word_t [1:0] side;
    tree_word_t [7:0] level1;
    tree_word_t [3:0] level2;
    first = carry_save(rows[0], rows[1], rows[2]);
    side = carry_save(first[0], rows[3], early);
    level1[1:0] = carry_save(first[1], side[1], side[0]);
    for (int group = 1; group < 4; group++) begin
      level1[2*group +: 2] = compress(rows[4*group +: 4]);
    end
    level2[1:0] = compress({level1[1], level1[4], level1[3], level1[2]});
    level2[3:2] = compress({level1[0], level1[7], level1[6], level1[5]});
    reduce = compress(level2);
  endfunction

  // Booth digits of the sample components, index 3 to 0 = XI, XQ, YI, YQ
  logic [3:0][COMPONENT_WIDTH-1:0] component;
  logic [3:0][3:0]                 one;
  logic [3:0][3:0]                 two;
  logic [3:0][3:0]                 negative;

  assign component = slot_data;

  for (genvar index = 0; index < 4; index++) begin : g_component
    logic [COMPONENT_WIDTH:0] padded;

    assign padded = {component[index], 1'b0};

    for (genvar digit = 0; digit < 4; digit++) begin : g_digit
      logic [2:0] triplet;

      assign triplet = padded[2*digit +: 3];
      assign one[index][digit] = triplet[1] ^ triplet[0];
      assign two[index][digit] = (triplet == 3'b100) || (triplet == 3'b011);
      assign negative[index][digit] = triplet[2];
    end
  end

  // power
  tree_word_t [15:0] power_rows;
  logic [3:0]        power_last_negative;
  tree_word_t        power_early;
  tree_word_t [1:0]  power_next;

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      power_rows[4*index +: 4] = product_rows(one[index], two[index], negative[index],
                                              MULTIPLICAND_WIDTH'(signed'(component[index])));
      power_last_negative[index] = negative[index][3];
    end
    power_early = ROW_OFFSETS | last_row_ones(power_last_negative);
    power_next = reduce(power_rows, power_early);
  end

  // Symbol projections. Write h (1+j) = h_r + j h_i for each entry, and take the entries a and c of a
  // polarization (xx and yx for X, xy and yy for Y). The symbol 1+j then gives
  // yXI a_r + yXQ a_i + yYI c_r + yYQ c_i, and the symbol 1-j gives yXI a_i - yXQ a_r + yYI c_i - yYQ c_r.
  tree_word_t [1:0][3:0][1:0] projection_next;

  for (genvar matrix = 0; matrix < 2; matrix++) begin : g_matrix
    for (genvar output_index = 0; output_index < 4; output_index++) begin : g_output
      localparam int FIRST_ENTRY = (output_index >= 2) ? 0 : 1;
      localparam int SECOND_ENTRY = FIRST_ENTRY + 2;
      localparam bit SYMBOL_PLUS = (output_index % 2) == 1;

      tree_word_t [15:0] rows;
      tree_word_t        early;
      logic [3:0]        last_negative;

      always_comb begin
        int         entry;
        bit         in_phase;
        bit         imaginary;
        logic [3:0] sign;
        for (int index = 0; index < 4; index++) begin
          entry = (index >= 2) ? FIRST_ENTRY : SECOND_ENTRY;
          in_phase = (index % 2) == 1;
          imaginary = in_phase != SYMBOL_PLUS;
          sign = (!SYMBOL_PLUS && !in_phase) ? 4'b1111 : 4'b0000;
          rows[4*index +: 4] = product_rows(one[index], two[index], negative[index] ^ sign,
                                            rotated_coefficients[8*matrix + 2*entry + int'(imaginary)]);
          last_negative[index] = negative[index][3] ^ sign[3];
        end
        early = ROW_OFFSETS | last_row_ones(last_negative);
        projection_next[matrix][output_index] = reduce(rows, early);
      end
    end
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
    power_sum <= power_next[1];
    power_carry <= power_next[0];
    for (int index = 0; index < 4; index++) begin
      projection0_sum[index] <= (CURRENT_TERM_WIDTH - 1)'(projection_next[0][index][1]);
      projection0_carry[index] <= (CURRENT_TERM_WIDTH - 1)'(projection_next[0][index][0]);
      projection1_sum[index] <= (PREVIOUS_TERM_WIDTH - 1)'(projection_next[1][index][1]);
      projection1_carry[index] <= (PREVIOUS_TERM_WIDTH - 1)'(projection_next[1][index][0]);
    end
  end

endmodule
