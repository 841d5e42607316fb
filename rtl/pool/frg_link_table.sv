// Slot link table

module frg_link_table #(
  parameter int SLOTS = 256,
  localparam int SB = $clog2(SLOTS)
) (
  input  logic          clk,
  input  logic          scan_en,
  input  logic          record_valid,
  input  logic [SB-1:0] record_from,
  input  logic [SB-1:0] record_to,
  input  logic          read_en,
  input  logic [SB-1:0] read_slot,
  output logic [SB-1:0] link_out
);

  logic [SB-1:0] link [SLOTS];
  logic [SB-1:0] read_addr_q;

  // Write the registered link record; each entry loads through its own clock gate
  for (genvar i = 0; i < SLOTS; i++) begin : g_entry
    logic          entry_clk;
    logic [SB-1:0] value;

    frg_clock_gate u_gate (
      .clk         (clk),
      .enable      (record_valid && (record_from == SB'(i))),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= record_to;
    end

    assign link[i] = value;
  end

  // Keep the slot just read for the next cycle
  always_ff @(posedge clk) begin
    if (read_en) begin
      read_addr_q <= read_slot;
    end
  end

  // Take a link written in the previous cycle from the record
  assign link_out = (record_valid && (record_from == read_addr_q)) ? record_to : link[read_addr_q];

endmodule
