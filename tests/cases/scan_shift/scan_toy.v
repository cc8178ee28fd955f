// ============================================================================
// scan_toy.v : two chains, one flop with scan enable tied low
// ============================================================================
module scan_toy (core_clk, test_mode, scan_en, scan_in, scan_out);
  input        core_clk;
  input        test_mode;
  input        scan_en;
  input  [1:0] scan_in;
  output [1:0] scan_out;

  wire zero;
  wire first;
  wire second;
  wire third;
  wire fourth;

  TIELOx1_ASAP7_75t_L u_zero (.L(zero));

  SDFHx1_ASAP7_75t_L u_chain0_0 (.CLK(core_clk), .D(zero), .SE(scan_en), .SI(scan_in[0]), .QN(first));
  SDFHx1_ASAP7_75t_L u_chain0_1 (.CLK(core_clk), .D(zero), .SE(scan_en), .SI(first), .QN(second));
  BUFx2_ASAP7_75t_L u_out0 (.A(second), .Y(scan_out[0]));

  // Captures D in shift, so the chain loses its data
  SDFHx1_ASAP7_75t_L u_chain1_0 (.CLK(core_clk), .D(zero), .SE(scan_en), .SI(scan_in[1]), .QN(third));
  SDFHx1_ASAP7_75t_L u_chain1_1 (.CLK(core_clk), .D(zero), .SE(zero), .SI(third), .QN(fourth));
  BUFx2_ASAP7_75t_L u_out1 (.A(fourth), .Y(scan_out[1]));
endmodule
