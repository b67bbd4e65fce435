// Bad case of the flat checks: the top's ports around two tiles, where the second tile's clock passes no root gate
module mlse_top (clk, rst_n, sample_data, sample_valid, sample_window_start, decision_data, decision_valid,
    config_data, config_valid, config_last, response_data, response_valid, response_last, scan_enable,
    test_mode, scan_in, scan_out);
  input clk;
  input rst_n;
  input [383:0] sample_data;
  input [11:0] sample_valid;
  input [11:0] sample_window_start;
  output [47:0] decision_data;
  output [11:0] decision_valid;
  input [63:0] config_data;
  input config_valid;
  input config_last;
  output [63:0] response_data;
  output response_valid;
  output response_last;
  input scan_enable;
  input test_mode;
  input [13:0] scan_in;
  output [13:0] scan_out;

  wire clock_root;
  wire enable_n;
  wire tile_clock_0;
  wire tile_clock_1;
  wire lane_valid_n;
  wire lane_valid_0;
  wire tile_decision_valid_0;
  wire decision_valid_n;

  BUFx12_ASAP7_75t_L clock_root_buffer (.A(clk), .Y(clock_root));
  DFFHQNx1_ASAP7_75t_L enable_reg (.CLK(clock_root), .D(sample_valid[1]), .QN(enable_n));
  ICGx1_ASAP7_75t_L root_gate_0 (.CLK(clock_root), .ENA(enable_n), .SE(test_mode), .GCLK(tile_clock_0));
  BUFx12_ASAP7_75t_L tile_clock_buffer_1 (.A(clock_root), .Y(tile_clock_1));
  DFFHQNx1_ASAP7_75t_L lane_valid_reg (.CLK(clock_root), .D(sample_valid[0]), .QN(lane_valid_n));
  INVx2_ASAP7_75t_L lane_valid_inverter (.A(lane_valid_n), .Y(lane_valid_0));
  DFFHQNx1_ASAP7_75t_L decision_valid_reg (.CLK(clock_root), .D(tile_decision_valid_0), .QN(decision_valid_n));
  INVx2_ASAP7_75t_L decision_valid_inverter (.A(decision_valid_n), .Y(decision_valid[0]));
  mlse_tile \g_tile[0].u_tile  (.clk(tile_clock_0), .rst_n(rst_n), .lane_valid(lane_valid_0),
    .decision_valid(tile_decision_valid_0), .scan_enable(scan_enable), .test_mode(test_mode));
  mlse_tile \g_tile[1].u_tile  (.clk(tile_clock_1), .rst_n(rst_n), .scan_enable(scan_enable), .test_mode(test_mode));
endmodule
