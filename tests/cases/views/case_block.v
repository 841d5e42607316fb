module case_block (clk,
    in_valid,
    out_valid,
    rst_n,
    scan_en,
    in_data,
    out_data);
 input clk;
 input in_valid;
 output out_valid;
 input rst_n;
 input scan_en;
 input [3:0] in_data;
 output [3:0] out_data;

 wire valid_q;

 DFFHQNx1_ASAP7_75t_R valid_reg (.CLK(clk),
    .D(in_valid),
    .QN(valid_q));
 INVx2_ASAP7_75t_R valid_out (.A(valid_q),
    .Y(out_valid));
 BUFx2_ASAP7_75t_R data_out_0 (.A(in_data[0]),
    .Y(out_data[0]));
 BUFx2_ASAP7_75t_R data_out_1 (.A(in_data[1]),
    .Y(out_data[1]));
 BUFx2_ASAP7_75t_R data_out_2 (.A(in_data[2]),
    .Y(out_data[2]));
 BUFx2_ASAP7_75t_R data_out_3 (.A(in_data[3]),
    .Y(out_data[3]));
endmodule
