// Isolation clamp

module frg_clamp #(
  parameter int WIDTH = 1
) (
  input  logic [WIDTH-1:0] d,
  input  logic             pass,
  output logic [WIDTH-1:0] q
);

  // Build each clamp from a discrete AND cell so that it stays at the domain edge
  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    AND2x2_ASAP7_75t_R u_and (
      .A (d[i]),
      .B (pass),
      .Y (q[i])
    );
  end

endmodule
