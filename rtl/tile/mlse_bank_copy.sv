// Shadow and active copies of the coefficient bank.
// The shadow copy takes the 15 beats of a broadcast from the bank bus, each beat behind its own clock gate.
// The three active registers (coefficients, energies, cross terms) copy their fields from the shadow on
// their own load strobes, which the tile raises as the swap tag reaches the stage that reads each one.
// The coefficients are held turned by 1+j (re - im, re + im), the form the projection multiplies by, so
// those adds sit on the load path instead of the projection's.
module mlse_bank_copy
  import mlse_pkg::*;
(
  input  logic                                                           clk,
  input  logic                                                           rst_n,
  input  logic                                                           test_mode,
  input  logic [BANK_BEAT_WIDTH-1:0]                                     bank_data,
  input  logic                                                           bank_valid,
  input  logic [BANK_INDEX_WIDTH-1:0]                                    bank_index,
  input  logic                                                           load_coefficients,
  input  logic                                                           load_energies,
  input  logic                                                           load_cross,
  output logic [COEFFICIENT_BITS/COMPONENT_WIDTH-1:0][COMPONENT_WIDTH:0] rotated_coefficients,
  output logic [3:0][ENERGY_WIDTH-1:0]                                   energy0,
  output logic [3:0][ENERGY_WIDTH-1:0]                                   energy1,
  output logic [CROSS_TERMS-1:0][CROSS_WIDTH-1:0]                        cross_terms
);

  localparam int COEFFICIENTS = COEFFICIENT_BITS / COMPONENT_WIDTH;

  logic [BANK_BITS-1:0] shadow;

  // shadow beats
  for (genvar beat = 0; beat < BANK_BEATS; beat++) begin : g_beat
    logic                       beat_write;
    logic                       beat_clk;
    logic [BANK_BEAT_WIDTH-1:0] beat_data;

    assign beat_write = bank_valid && (bank_index == BANK_INDEX_WIDTH'(beat));

    mlse_clock_gate u_gate (
      .clk      (clk),
      .enable   (beat_write),
      .test_mode(test_mode),
      .gated_clk(beat_clk)
    );

    always_ff @(posedge beat_clk) begin
      beat_data <= bank_data;
    end

    assign shadow[BANK_BEAT_WIDTH*beat +: BANK_BEAT_WIDTH] = beat_data;
  end

  // The active registers clear synchronously, so each gate is also open while rst_n is low.
  logic coefficients_enable;
  logic energies_enable;
  logic cross_enable;
  logic coefficients_clk;
  logic energies_clk;
  logic cross_clk;

  assign coefficients_enable = load_coefficients || !rst_n;
  assign energies_enable = load_energies || !rst_n;
  assign cross_enable = load_cross || !rst_n;

  // Each entry h of H0 and H1 is stored as h (1+j): real part re - im at index 2e, imaginary part re + im
  // at 2e + 1, in the order of the bank bytes.
  logic [COEFFICIENTS-1:0][COMPONENT_WIDTH:0] rotated_next;

  for (genvar entry = 0; entry < COEFFICIENTS / 2; entry++) begin : g_rotate
    localparam int REAL_BIT = 2 * COMPONENT_WIDTH * entry;
    localparam int IMAGINARY_BIT = REAL_BIT + COMPONENT_WIDTH;

    logic [COMPONENT_WIDTH:0] real_part;
    logic [COMPONENT_WIDTH:0] imaginary_part;

    assign real_part = (COMPONENT_WIDTH + 1)'(signed'(shadow[REAL_BIT +: COMPONENT_WIDTH]));
    assign imaginary_part = (COMPONENT_WIDTH + 1)'(signed'(shadow[IMAGINARY_BIT +: COMPONENT_WIDTH]));
    assign rotated_next[2*entry] = real_part - imaginary_part;
    assign rotated_next[2*entry + 1] = real_part + imaginary_part;
  end

  // coefficients
  mlse_clock_gate u_coefficients_gate (
    .clk      (clk),
    .enable   (coefficients_enable),
    .test_mode(test_mode),
    .gated_clk(coefficients_clk)
  );

  always_ff @(posedge coefficients_clk) begin
    if (!rst_n) begin
      rotated_coefficients <= '0;
    end else begin
      rotated_coefficients <= rotated_next;
    end
  end

  // energies
  mlse_clock_gate u_energies_gate (
    .clk      (clk),
    .enable   (energies_enable),
    .test_mode(test_mode),
    .gated_clk(energies_clk)
  );

  always_ff @(posedge energies_clk) begin
    if (!rst_n) begin
      energy0 <= '0;
      energy1 <= '0;
    end else begin
      energy0 <= shadow[ENERGY1_OFFSET-1:ENERGY0_OFFSET];
      energy1 <= shadow[CROSS_OFFSET-1:ENERGY1_OFFSET];
    end
  end

  // cross terms
  mlse_clock_gate u_cross_gate (
    .clk      (clk),
    .enable   (cross_enable),
    .test_mode(test_mode),
    .gated_clk(cross_clk)
  );

  always_ff @(posedge cross_clk) begin
    if (!rst_n) begin
      cross_terms <= '0;
    end else begin
      cross_terms <= shadow[BANK_BITS-1:CROSS_OFFSET];
    end
  end

endmodule
