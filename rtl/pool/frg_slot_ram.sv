// Reorder slot memory

module frg_slot_ram #(
  parameter int SLOTS = 256,
  localparam int SB = $clog2(SLOTS)
) (
  input  logic          clk,
  input  logic          scan_en,
  input  logic          read_en,
  input  logic [SB-1:0] read_slot,
  input  logic          write_en,
  input  logic [SB-1:0] write_slot,
  input  logic [511:0]  write_data,
  output logic [511:0]  read_data
);

  localparam int DEPTH = SLOTS / 2;
  localparam int ROWS  = (DEPTH + 255) / 256;
  localparam int RW    = (ROWS > 1) ? $clog2(ROWS) : 1;

  logic [15:0] read_addr;
  logic [15:0] write_addr;
  logic        read_bank_q;
  logic [RW-1:0] read_row_q;
  logic        read_q;

  logic [127:0] lane_data [2][ROWS][4];

  // Bank is the low slot bit, the rest addresses the bank
  assign read_addr  = 16'(read_slot >> 1);
  assign write_addr = 16'(write_slot >> 1);

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    for (genvar row = 0; row < ROWS; row++) begin : g_row
      logic       read_here;
      logic       write_here;
      logic       ce;
      logic [7:0] addr;

      assign read_here  = read_en && (read_slot[0] == 1'(bank)) && (read_addr[15:8] == 8'(row));
      assign write_here = write_en && (write_slot[0] == 1'(bank)) && (write_addr[15:8] == 8'(row));
      assign ce         = read_here || write_here;
      assign addr       = read_here ? read_addr[7:0] : write_addr[7:0];

      for (genvar lane = 0; lane < 4; lane++) begin : g_lane
        frg_ram_256x128 u_ram (
          .clk   (clk),
          .ce    (ce),
          .we    (write_here),
          .addr  (addr),
          .wdata (write_data[128*lane +: 128]),
          .rdata (lane_data[bank][row][lane])
        );
      end
    end
  end

  // Remember which macro row answers
  always_ff @(posedge clk) begin
    read_q      <= read_en;
    read_bank_q <= read_slot[0];
    read_row_q  <= read_addr[8 +: RW];
  end

  // Register the read data next to the macros
  logic read_clk;

  frg_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_q),
    .test_enable (scan_en),
    .gclk        (read_clk)
  );

  always_ff @(posedge read_clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      read_data[128*lane +: 128] <= lane_data[read_bank_q][read_row_q][lane];
    end
  end

  // A bank can not read and write in one cycle
  always_ff @(posedge clk) begin
    if (read_en && write_en) begin
      assert (read_slot[0] != write_slot[0]);
    end
  end

endmodule
