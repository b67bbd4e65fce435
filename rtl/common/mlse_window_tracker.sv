// Window period tracker of one lane.
// A lane is idle until a valid pair with window start begins a period of 544 valid pairs, which alternate
// between windows A and B. The period ends after its last pair, or is abandoned after 256 consecutive cycles
// without a valid pair. The tile and the top each run one per lane on the same slots, so they agree.
module mlse_window_tracker
  import mlse_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      slot_valid,
  input  logic                      slot_window_start,
  output logic                      lane_idle,
  output logic                      pair_taken,
  output logic [POSITION_WIDTH-1:0] pair_position
);

  logic                      in_period;
  logic [POSITION_WIDTH-1:0] position;
  logic [GAP_WIDTH-1:0]      gap;
  logic                      last_pair;
  logic                      gap_expired;

  assign lane_idle = !in_period;
  assign pair_taken = slot_valid && (in_period || slot_window_start);
  assign pair_position = in_period ? position : '0;
  assign last_pair = (pair_position == POSITION_WIDTH'(PERIOD_PAIRS - 1));
  assign gap_expired = (gap == GAP_WIDTH'(GAP_LIMIT - 1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_period <= 1'b0;
      position <= '0;
      gap <= '0;
    end else if (pair_taken) begin
      in_period <= !last_pair;
      position <= last_pair ? '0 : pair_position + 1'b1;
      gap <= '0;
    end else if (in_period && !slot_valid) begin
      in_period <= !gap_expired;
      position <= gap_expired ? '0 : position;
      gap <= gap_expired ? '0 : gap + 1'b1;
    end
  end

endmodule
