// Energy unit.
// A commit starts a sequencer that sends the two coefficient beats of the snapshot and then works through
// the 40 energy terms in bank order (e0, e1, xd). Each term is a 4D dot product of two H x vectors, taken
// two components a cycle through select, vector, partial product, product and accumulate registers, and the
// finished terms are packed into 64-bit beats. The sequencer counts on and arms the swap ARM_DELAY cycles
// after the COMMIT beat.
module mlse_energy_unit
  import mlse_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        test_mode,
  input  logic                        commit_start,
  input  logic [COEFFICIENT_BITS-1:0] snapshot,
  output logic [BANK_BEAT_WIDTH-1:0]  beat_data,
  output logic                        beat_valid,
  output logic [BANK_INDEX_WIDTH-1:0] beat_index,
  output logic                        swap_arm
);

  localparam int ENERGY_TERMS = 8;
  localparam int TERMS = ENERGY_TERMS + CROSS_TERMS;
  localparam int ISSUES = 2 * TERMS;
  localparam int COEFFICIENT_BEATS = COEFFICIENT_BITS / BANK_BEAT_WIDTH;
  localparam int SEQUENCE_WIDTH = 7;
  localparam int WORD_WIDTH = 32;
  localparam int COLUMN_WIDTH = 9;
  localparam int VECTOR_WIDTH = 11;
  localparam int SPLIT = 6;
  localparam int LOW_WIDTH = VECTOR_WIDTH + SPLIT;
  localparam int HIGH_WIDTH = 2 * VECTOR_WIDTH - SPLIT;
  localparam int PRODUCT_WIDTH = 20;
  localparam int PACK_WIDTH = BANK_BEAT_WIDTH + CROSS_WIDTH - 1;
  localparam int FILL_WIDTH = 6;

  // h (1 + j) of one coefficient, the column sum that a symbol in quadrant 0 picks up
  typedef struct packed {
    logic signed [COLUMN_WIDTH-1:0] re;
    logic signed [COLUMN_WIDTH-1:0] im;
  } column_t;

  typedef struct packed {
    logic signed [VECTOR_WIDTH-1:0] re;
    logic signed [VECTOR_WIDTH-1:0] im;
  } vector_t;

  function automatic column_t column_sum(logic [15:0] coefficient);
    logic signed [7:0] re;
    logic signed [7:0] im;
    column_t sum;
    re = coefficient[7:0];
    im = coefficient[15:8];
    sum.re = COLUMN_WIDTH'(re) - COLUMN_WIDTH'(im);
    sum.im = COLUMN_WIDTH'(re) + COLUMN_WIDTH'(im);
    return sum;
  endfunction

  // j^turns times a column sum, for a symbol in quadrant turns
  function automatic vector_t turned(column_t column, logic [1:0] turns);
    vector_t result;
    case (turns)
      2'd0: begin
        result.re = VECTOR_WIDTH'(column.re);
        result.im = VECTOR_WIDTH'(column.im);
      end
      2'd1: begin
        result.re = -VECTOR_WIDTH'(column.im);
        result.im = VECTOR_WIDTH'(column.re);
      end
      2'd2: begin
        result.re = -VECTOR_WIDTH'(column.re);
        result.im = -VECTOR_WIDTH'(column.im);
      end
      default: begin
        result.re = VECTOR_WIDTH'(column.im);
        result.im = -VECTOR_WIDTH'(column.re);
      end
    endcase
    return result;
  endfunction

  function automatic vector_t vector_sum(vector_t left, vector_t right);
    vector_t sum;
    sum.re = left.re + right.re;
    sum.im = left.im + right.im;
    return sum;
  endfunction

  logic [SEQUENCE_WIDTH-1:0] step;
  logic                      sequencing;
  logic                      issue;
  logic                      coefficient_beat;

  logic [5:0]                term;
  logic                      cross_term;
  logic [1:0]                cross_turns;
  logic [1:0]                group_a;
  logic [1:0]                group_b;
  logic [WORD_WIDTH-1:0]     word_a;
  logic [WORD_WIDTH-1:0]     word_b;

  logic                      pipeline_enable;
  logic                      pipeline_clk;
  logic                      select_valid;
  logic                      select_second;
  logic                      select_energy;
  column_t                   select_ax;
  column_t                   select_ay;
  column_t                   select_bx;
  column_t                   select_by;
  logic [1:0]                select_turns_ay;
  logic                      select_turns_bx;
  logic [1:0]                select_turns_by;

  logic                      vector_valid;
  logic                      vector_second;
  logic                      vector_energy;
  vector_t                   vector_a;
  vector_t                   vector_b;

  logic                      partial_valid;
  logic                      partial_second;
  logic                      partial_energy;
  logic signed [LOW_WIDTH-1:0]  partial_re_low;
  logic signed [HIGH_WIDTH-1:0] partial_re_high;
  logic signed [LOW_WIDTH-1:0]  partial_im_low;
  logic signed [HIGH_WIDTH-1:0] partial_im_high;

  logic                      product_valid;
  logic                      product_second;
  logic                      product_energy;
  logic signed [PRODUCT_WIDTH-1:0] product_re;
  logic signed [PRODUCT_WIDTH-1:0] product_im;

  logic                      value_valid;
  logic                      value_energy;
  logic [CROSS_WIDTH-1:0]    value;

  logic [BANK_BEAT_WIDTH-1:0] collect;
  logic [FILL_WIDTH-1:0]      fill;
  logic [PACK_WIDTH-1:0]      packed_bits;
  logic [FILL_WIDTH:0]        fill_sum;
  logic                       beat_full;
  logic                       beat_load;
  logic                       beat_clk;

  // sequencer
  // Step 0 is cycle c + 2 for a COMMIT on the pins in cycle c. So we arm at step ARM_DELAY - 2, and the
  // swap applies from the slot of cycle c + ARM_DELAY, which is then in the sample port register.
  assign issue = sequencing && (step < SEQUENCE_WIDTH'(ISSUES));
  assign coefficient_beat = sequencing && (step < SEQUENCE_WIDTH'(COEFFICIENT_BEATS));
  assign swap_arm = sequencing && (step == SEQUENCE_WIDTH'(ARM_DELAY - 2));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sequencing <= 1'b0;
    end else if (commit_start) begin
      sequencing <= 1'b1;
    end else if (swap_arm) begin
      sequencing <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (commit_start) begin
      step <= '0;
    end else if (sequencing) begin
      step <= step + 1'b1;
    end
  end

  // term decode
  // A term takes two steps, rows XI and XQ first. Operand A is H0 x (H1 x for e1) with x in quadrants
  // (0, k), and operand B is the same vector for an energy or H1 x' with x' in quadrants (m, n) for
  // xd[8 k + 4 m + n]. Bank word 2 matrix + half holds the two coefficients that those rows need.
  assign term = step[SEQUENCE_WIDTH-1:1];
  assign cross_term = (term >= 6'(ENERGY_TERMS));
  assign cross_turns = 2'(term[5:3] - 3'd1);
  assign group_a = {!cross_term && term[2], step[0]};
  assign group_b = {cross_term || term[2], step[0]};
  assign word_a = snapshot[WORD_WIDTH*group_a +: WORD_WIDTH];
  assign word_b = snapshot[WORD_WIDTH*group_b +: WORD_WIDTH];

  // The data registers sit behind the gate, and their valid bits run on clk so that they clear.
  assign pipeline_enable = commit_start || issue || select_valid || vector_valid || partial_valid || product_valid
    || value_valid;

  mlse_clock_gate u_pipeline_gate (
    .clk      (clk),
    .enable   (pipeline_enable),
    .test_mode(test_mode),
    .gated_clk(pipeline_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
      vector_valid <= 1'b0;
      partial_valid <= 1'b0;
      product_valid <= 1'b0;
      value_valid <= 1'b0;
    end else begin
      select_valid <= issue;
      vector_valid <= select_valid;
      partial_valid <= vector_valid;
      product_valid <= partial_valid;
      value_valid <= product_valid && product_second;
    end
  end

  // select
  always_ff @(posedge pipeline_clk) begin
    select_second <= step[0];
    select_energy <= !cross_term;
    select_ax <= column_sum(word_a[15:0]);
    select_ay <= column_sum(word_a[31:16]);
    select_bx <= column_sum(word_b[15:0]);
    select_by <= column_sum(word_b[31:16]);
    select_turns_ay <= cross_term ? cross_turns : term[1:0];
    select_turns_bx <= cross_term && term[2];
    select_turns_by <= term[1:0];
  end

  // vectors
  always_ff @(posedge pipeline_clk) begin
    vector_second <= select_second;
    vector_energy <= select_energy;
    vector_a <= vector_sum(turned(select_ax, 2'd0), turned(select_ay, select_turns_ay));
    vector_b <= vector_sum(turned(select_bx, {1'b0, select_turns_bx}), turned(select_by, select_turns_by));
  end

  // partial products
  // We split each product at bit SPLIT of its B component and add the halves in the next stage, because
  // a whole 11 x 11 multiplier left little margin in one cycle.
  always_ff @(posedge pipeline_clk) begin
    partial_second <= vector_second;
    partial_energy <= vector_energy;
    partial_re_low <= vector_a.re * signed'({1'b0, vector_b.re[SPLIT-1:0]});
    partial_re_high <= vector_a.re * signed'(vector_b.re[VECTOR_WIDTH-1:SPLIT]);
    partial_im_low <= vector_a.im * signed'({1'b0, vector_b.im[SPLIT-1:0]});
    partial_im_high <= vector_a.im * signed'(vector_b.im[VECTOR_WIDTH-1:SPLIT]);
  end

  // products, within 2^18 since every component lies in -512 to 511
  always_ff @(posedge pipeline_clk) begin
    product_second <= partial_second;
    product_energy <= partial_energy;
    product_re <= PRODUCT_WIDTH'(partial_re_low) + (PRODUCT_WIDTH'(partial_re_high) <<< SPLIT);
    product_im <= PRODUCT_WIDTH'(partial_im_low) + (PRODUCT_WIDTH'(partial_im_high) <<< SPLIT);
  end

  // accumulate
  // The sum wraps at 2^21, which is exact because every finished term lies within 2^19.
  always_ff @(posedge pipeline_clk) begin
    value_energy <= product_energy;
    if (product_second) begin
      value <= value + CROSS_WIDTH'(product_re) + CROSS_WIDTH'(product_im);
    end else begin
      value <= CROSS_WIDTH'(product_re) + CROSS_WIDTH'(product_im);
    end
  end

  // pack
  // An energy goes in with its bit 20, which is zero, and the next term is ORed over it.
  assign packed_bits = PACK_WIDTH'(collect) | (PACK_WIDTH'(value) << fill);
  assign fill_sum = fill + (value_energy ? (FILL_WIDTH + 1)'(ENERGY_WIDTH) : (FILL_WIDTH + 1)'(CROSS_WIDTH));
  assign beat_full = value_valid && fill_sum[FILL_WIDTH];

  always_ff @(posedge pipeline_clk) begin
    if (commit_start) begin
      collect <= '0;
      fill <= '0;
    end else if (value_valid) begin
      fill <= fill_sum[FILL_WIDTH-1:0];
      if (beat_full) begin
        collect <= BANK_BEAT_WIDTH'(packed_bits[PACK_WIDTH-1:BANK_BEAT_WIDTH]);
      end else begin
        collect <= packed_bits[BANK_BEAT_WIDTH-1:0];
      end
    end
  end

  // beat register
  assign beat_load = coefficient_beat || beat_full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= beat_load;
    end
  end

  mlse_clock_gate u_beat_gate (
    .clk      (clk),
    .enable   (beat_load),
    .test_mode(test_mode),
    .gated_clk(beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    if (coefficient_beat) begin
      beat_data <= snapshot[BANK_BEAT_WIDTH*step[0] +: BANK_BEAT_WIDTH];
      beat_index <= BANK_INDEX_WIDTH'(step);
    end else begin
      beat_data <= packed_bits[BANK_BEAT_WIDTH-1:0];
      beat_index <= beat_index + 1'b1;
    end
  end

endmodule
