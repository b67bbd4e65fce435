// Behavioural model of the ASAP7 integrated clock gates for Icarus, since the kit's own model exists only
// under the RVT name and yosys read_liberty leaves clock-gating cells out

// The latch is transparent while CLK is low and holds ENA | SE from the rising edge, so a change of the
// enable during the high phase never cuts a pulse. An unknown enable gives an unknown GCLK pulse.
module asap7_icg_latch (
  input  wire ENA,
  input  wire SE,
  input  wire CLK,
  output wire GCLK
);

  reg enable_latched;

  always @(CLK or ENA or SE) begin
    if (CLK === 1'b0) begin
      enable_latched = ENA | SE;
    end else if (CLK !== 1'b1) begin
      enable_latched = 1'bx;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule

`define ASAP7_ICG(name) \
module name (input wire ENA, input wire SE, input wire CLK, output wire GCLK); \
  asap7_icg_latch u_latch (.ENA(ENA), .SE(SE), .CLK(CLK), .GCLK(GCLK)); \
endmodule

// drive strengths and Vt flavours
`ASAP7_ICG(ICGx1_ASAP7_75t_L)
`ASAP7_ICG(ICGx2_ASAP7_75t_L)
`ASAP7_ICG(ICGx3_ASAP7_75t_L)
`ASAP7_ICG(ICGx4_ASAP7_75t_L)
`ASAP7_ICG(ICGx5_ASAP7_75t_L)
`ASAP7_ICG(ICGx1_ASAP7_75t_SL)
`ASAP7_ICG(ICGx2_ASAP7_75t_SL)
`ASAP7_ICG(ICGx3_ASAP7_75t_SL)
`ASAP7_ICG(ICGx4_ASAP7_75t_SL)
`ASAP7_ICG(ICGx5_ASAP7_75t_SL)
`ASAP7_ICG(ICGx1_ASAP7_75t_R)
`ASAP7_ICG(ICGx2_ASAP7_75t_R)
`ASAP7_ICG(ICGx3_ASAP7_75t_R)
`ASAP7_ICG(ICGx4_ASAP7_75t_R)
`ASAP7_ICG(ICGx5_ASAP7_75t_R)

`undef ASAP7_ICG
