// Round-robin arbiter

module frg_rr_arbiter #(
  parameter int N = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [N-1:0] request,
  input  logic         advance,
  output logic [N-1:0] grant
);

  logic [N-1:0] mask;
  logic [N-1:0] masked;
  logic [N-1:0] grant_masked;
  logic [N-1:0] grant_plain;

  // Prefer the requests above the last grant
  assign masked       = request & mask;
  assign grant_masked = masked & (~masked + N'(1));
  assign grant_plain  = request & (~request + N'(1));
  assign grant        = (|masked) ? grant_masked : grant_plain;

  // Move the boundary past the granted position
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mask <= '0;
    end else if (advance && (|grant)) begin
      mask <= ~(grant | (grant - N'(1)));
    end
  end

endmodule
