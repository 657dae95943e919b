// reset_reach test netlist
module top(clk, rst_n, scan_mode, scan_en, valid, din, dout);
  input clk;
  input rst_n;
  input scan_mode;
  input scan_en;
  input valid;
  input din;
  output dout;
  wire one;
  wire s0_qn;
  wire s1_qn;
  wire sync_rst;
  wire rst_port;
  wire scan_n;
  wire leg_scan;
  wire leg_sync;
  wire rst;
  wire rst_n_int;
  wire left_d;
  wire left_qn;
  wire right_d;
  wire right_qn;
  wire both_d;
  wire both_qn;
  TIEHIx1_ASAP7_75t_R u_tie (
    .H(one)
  );
  DFFASRHQNx1_ASAP7_75t_L \u_rst_sync.g_stage[0].u_flop  (
    .QN(s0_qn),
    .CLK(clk),
    .D(one),
    .SETN(one),
    .RESETN(rst_n)
  );
  DFFASRHQNx1_ASAP7_75t_L \u_rst_sync.g_stage[1].u_flop  (
    .QN(s1_qn),
    .CLK(clk),
    .D(s0_qn),
    .SETN(rst_n),
    .RESETN(one)
  );
  INVx1_ASAP7_75t_R u_sync_inv (
    .Y(sync_rst),
    .A(s1_qn)
  );
  INVx1_ASAP7_75t_R u_port_inv (
    .Y(rst_port),
    .A(rst_n)
  );
  INVx1_ASAP7_75t_R u_scan_inv (
    .Y(scan_n),
    .A(scan_mode)
  );
  AND2x2_ASAP7_75t_R u_leg_scan (
    .Y(leg_scan),
    .A(scan_mode),
    .B(rst_port)
  );
  AND2x2_ASAP7_75t_R u_leg_sync (
    .Y(leg_sync),
    .A(scan_n),
    .B(sync_rst)
  );
  OR2x2_ASAP7_75t_R u_rst_or (
    .Y(rst),
    .A(leg_scan),
    .B(leg_sync)
  );
  INVx1_ASAP7_75t_R u_rst_inv (
    .Y(rst_n_int),
    .A(rst)
  );
  AND2x2_ASAP7_75t_R u_left_d (
    .Y(left_d),
    .A(rst_n_int),
    .B(din)
  );
  DFFHQNx1_ASAP7_75t_L \u_a.left[0]$_DFF_P_  (
    .QN(left_qn),
    .CLK(clk),
    .D(left_d)
  );
  AND2x2_ASAP7_75t_R u_right_d (
    .Y(right_d),
    .A(rst_n_int),
    .B(valid)
  );
  DFFHQNx1_ASAP7_75t_L \u_a.right[0]$_DFF_P_  (
    .QN(right_qn),
    .CLK(clk),
    .D(right_d)
  );
  XOR2x2_ASAP7_75t_R u_both_d (
    .Y(both_d),
    .A(left_qn),
    .B(right_qn)
  );
  DFFHQNx1_ASAP7_75t_L \u_b.both$_DFF_P_  (
    .QN(both_qn),
    .CLK(clk),
    .D(both_d)
  );
  INVx1_ASAP7_75t_R u_out_inv (
    .Y(dout),
    .A(both_qn)
  );
endmodule
