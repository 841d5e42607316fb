// Event counters

module frg_ctrl_counter #(
  parameter int PORTS = 16
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                event_valid,
  input  logic [3:0]          event_port,
  input  logic                clear_valid,
  input  logic [3:0]          clear_port,
  output logic [PORTS*32-1:0] values
);

  logic [31:0] count [PORTS];
  logic [31:0] selected;
  logic [31:0] sum;

  // Share one incrementer, since at most one counter counts in a cycle
  if (PORTS == 1) begin : g_single
    assign selected = count[0];
  end else begin : g_ports
    assign selected = count[event_port];
  end

  assign sum = selected + 32'd1;

  // Clock each counter only when it counts, clears or resets
  // A count in the cycle of the clearing write is kept.
  for (genvar p = 0; p < PORTS; p++) begin : g_counter
    logic        event_hit;
    logic        clear_hit;
    logic        counter_clk;
    logic [31:0] value;

    assign event_hit = event_valid & (event_port == 4'(p));
    assign clear_hit = clear_valid & (clear_port == 4'(p));

    frg_clock_gate u_gate (
      .clk         (clk),
      .enable      (event_hit | clear_hit | ~rst_n),
      .test_enable (scan_en),
      .gclk        (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (!rst_n) begin
        value <= '0;
      end else if (clear_hit) begin
        value <= {31'd0, event_hit};
      end else begin
        value <= sum;
      end
    end

    assign count[p] = value;
    assign values[32*p +: 32] = value;
  end

endmodule
