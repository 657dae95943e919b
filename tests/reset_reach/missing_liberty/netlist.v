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
  wire copy_qn;
  wire state0_d;
  wire state0_qn;
  wire state1_d;
  wire state1_qn;
  wire enable;
  wire load;
  wire count_d;
  wire count_qn;
  wire flag_d;
  wire flag_qn;
  wire seen_d;
  wire seen_qn;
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
  DFFHQNx1_ASAP7_75t_L \u_rst_copy.q$_DFF_P_  (
    .QN(copy_qn),
    .CLK(clk),
    .D(rst)
  );
  AND2x2_ASAP7_75t_R u_state0_d (
    .Y(state0_d),
    .A(copy_qn),
    .B(din)
  );
  DFFHQNx1_ASAP7_75t_L \u_ctl.state[0]$_DFF_P_  (
    .QN(state0_qn),
    .CLK(clk),
    .D(state0_d)
  );
  AND2x2_ASAP7_75t_R u_state1_d (
    .Y(state1_d),
    .A(copy_qn),
    .B(valid)
  );
  DFFHQNx1_ASAP7_75t_L \u_ctl.state[1]$_DFF_P_  (
    .QN(state1_qn),
    .CLK(clk),
    .D(state1_d)
  );
  AND2x2_ASAP7_75t_R u_enable (
    .Y(enable),
    .A(state0_qn),
    .B(state1_qn)
  );
  AND2x2_ASAP7_75t_R u_load (
    .Y(load),
    .A(enable),
    .B(copy_qn)
  );
  XOR2x2_ASAP7_75t_R u_count_d (
    .Y(count_d),
    .A(count_qn),
    .B(load)
  );
  DFFHQNx1_ASAP7_75t_L \u_out.count[0]$_DFF_P_  (
    .QN(count_qn),
    .CLK(clk),
    .D(count_d)
  );
  AND2x2_ASAP7_75t_R u_flag_d (
    .Y(flag_d),
    .A(rst_n_int),
    .B(din)
  );
  DFFHQNx1_ASAP7_75t_L \u_in.flag$_DFF_P_  (
    .QN(flag_qn),
    .CLK(clk),
    .D(flag_d)
  );
  OR2x2_ASAP7_75t_R u_seen_d (
    .Y(seen_d),
    .A(seen_qn),
    .B(flag_qn)
  );
  DFFHQNx1_ASAP7_75t_L \u_out.seen$_DFF_P_  (
    .QN(seen_qn),
    .CLK(clk),
    .D(seen_d)
  );
  AND2x2_ASAP7_75t_R u_out_and (
    .Y(dout),
    .A(count_qn),
    .B(seen_qn)
  );
endmodule
