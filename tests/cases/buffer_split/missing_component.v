module frg_pool (in_valid, eg_valid);
 input in_valid;
 output eg_valid;
 wire net1;
 BUFx2_ASAP7_75t_R rebuffer1 (.A(in_valid), .Y(net1));
endmodule
