// Worker staging memory

module frg_worker_staging (
  input  logic         clk,
  input  logic         write_enable,
  input  logic [6:0]   write_address,
  input  logic [255:0] write_data,
  input  logic         read_enable,
  input  logic [6:0]   read_address,
  output logic [255:0] read_data
);

  // Four 64-bit macros side by side make one 32-byte entry
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    frg_rf_128x64 u_rf (
      .clk   (clk),
      .ren   (read_enable),
      .raddr (read_address),
      .rdata (read_data[64*lane +: 64]),
      .wen   (write_enable),
      .waddr (write_address),
      .wdata (write_data[64*lane +: 64])
    );
  end

endmodule
