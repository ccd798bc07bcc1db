// good.v with flop1/SE behind one inverter: the check must fail.
module mau_partition (clk,
    scan_en,
    d,
    scan_in,
    q);
 input clk;
 input scan_en;
 input d;
 input [1:0] scan_in;
 output q;

 BUFx2_ASAP7_75t_L input1 (.A(scan_in[0]),
    .Y(net1));
 INVx1_ASAP7_75t_L input2 (.A(scan_in[1]),
    .Y(net2));
 INVx1_ASAP7_75t_L enable1 (.A(scan_en),
    .Y(net3));
 INVx1_ASAP7_75t_L enable2 (.A(net3),
    .Y(net4));
 SDFHx1_ASAP7_75t_L flop1 (.CLK(clk),
    .D(d),
    .QN(net5),
    .SE(net3),
    .SI(net1));
 SDFHx1_ASAP7_75t_L flop2 (.CLK(clk),
    .D(net5),
    .QN(q),
    .SE(scan_en),
    .SI(net2));
endmodule
