// Worker without registers
module frg_worker (clk);
 input clk;
endmodule
