// Reset synchronizer

module frg_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic stage1;
  logic stage2;
  logic bypass;

  // Assert at once, release after two edges
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Pass the reset pin straight through in test mode so that it stays controllable.
  // The bypass is built from kit cells so that synthesis cannot merge the raw pin into a
  // hazard-free mux, which would leave it on every register's input with scan_mode at 0.
  AND2x2_ASAP7_75t_R u_bypass_and (
    .A (scan_mode),
    .B (rst_in_n),
    .Y (bypass)
  );

  OR2x2_ASAP7_75t_R u_bypass_or (
    .A (stage2),
    .B (bypass),
    .Y (rst_out_n)
  );

endmodule
