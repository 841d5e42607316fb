// Scan shift testbench

`timescale 1ns/1ps

module gate_scan_tb;

  `include "chains.svh"

  localparam real SHIFT_PERIOD = 10.0;
  localparam int PATTERN_LENGTH = 80;

  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic scan_mode = 1'b1;
  logic [CHAIN_COUNT-1:0] scan_in = '0;
  wire  [CHAIN_COUNT-1:0] scan_out;

`ifdef GATE_POOL
  frg_pool dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .hclk          (clk),
    .hresetn       (1'b1),
    .in_valid      (1'b0),
    .in_ready      (),
    .in_data       ('0),
    .in_sop        (1'b0),
    .in_eop        (1'b0),
    .in_bytes      ('0),
    .in_port       ('0),
    .eg_valid      (),
    .eg_data       (),
    .eg_sop        (),
    .eg_eop        (),
    .eg_bytes      (),
    .eg_port       (),
    .eg_punt       (),
    .eg_error      (),
    .eg_credit     ('0),
    .ahb_hsel      (1'b0),
    .ahb_haddr     ('0),
    .ahb_htrans    ('0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hburst    ('0),
    .ahb_hprot     ('0),
    .ahb_hwdata    ('0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (),
    .ahb_hresp     (),
    .ahb_hrdata    (),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`else
  frg_worker dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .rx_valid  (1'b0),
    .rx_ready  (),
    .rx_data   ('0),
    .rx_sop    (1'b0),
    .rx_eop    (1'b0),
    .rx_bytes  ('0),
    .rx_port   ('0),
    .rx_seq    ('0),
    .rx_mtu    (14'd1500),
    .tx_valid  (),
    .tx_ready  (1'b0),
    .tx_data   (),
    .tx_sop    (),
    .tx_eop    (),
    .tx_last   (),
    .tx_error  (),
    .tx_bytes  (),
    .tx_port   (),
    .tx_seq    (),
    .idle      (),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`endif

  // Pattern of one chain: a walking 1, alternating bits, the chain number, pairs
  function automatic bit pattern(int chain, int position);
    if (position < 24) begin
      return position == 8 + chain % 16;
    end
    if (position < 56) begin
      return position[0];
    end
    if (position < 64) begin
      return chain[position - 56];
    end
    if (position < PATTERN_LENGTH) begin
      return position[1];
    end
    return 1'b0;
  endfunction

  always #(SHIFT_PERIOD / 2) clk = ~clk;

  int longest = 0;
  int mismatches[CHAIN_COUNT];
  int checked[CHAIN_COUNT];

  initial begin
    foreach (CHAIN_LENGTH[c]) begin
      if (CHAIN_LENGTH[c] > longest) begin
        longest = CHAIN_LENGTH[c];
      end
      mismatches[c] = 0;
      checked[c] = 0;
      $display("chain %0d: %0d flops, %s", c, CHAIN_LENGTH[c], CHAIN_INVERTS[c] ? "inverting" : "not inverting");
    end

    // Shift the pattern in at each falling edge and sample after each rising edge
    for (int shift = 1; shift <= longest + PATTERN_LENGTH; shift++) begin
      @(negedge clk);
      foreach (CHAIN_LENGTH[c]) begin
        scan_in[c] = pattern(c, shift - 1);
      end
      @(posedge clk);
      #(SHIFT_PERIOD / 4);
      foreach (CHAIN_LENGTH[c]) begin
        int position;
        bit expected;
        position = shift - CHAIN_LENGTH[c];
        if (position < 0 || position >= PATTERN_LENGTH) begin
          continue;
        end
        expected = pattern(c, position) ^ CHAIN_INVERTS[c];
        checked[c] += 1;
        if (scan_out[c] !== expected) begin
          mismatches[c] += 1;
          if (mismatches[c] <= 3) begin
            $display("chain %0d: shift %0d gives %b, expected %b (pattern bit %0d)", c, shift, scan_out[c], expected, position);
          end
        end
      end
      if (shift % 200 == 0) begin
        $display("%0d of %0d shifts", shift, longest + PATTERN_LENGTH);
      end
    end

    // Report each chain
    begin
      int failed;
      failed = 0;
      foreach (CHAIN_LENGTH[c]) begin
        if (mismatches[c] > 0 || checked[c] != PATTERN_LENGTH) begin
          failed += 1;
          $display("chain %0d: %0d of %0d bits wrong", c, mismatches[c], checked[c]);
        end
      end
      if (failed > 0) begin
        $display("CHECK FAIL: %0d of %0d chains do not shift their pattern through their length", failed, CHAIN_COUNT);
        $fatal(1, "scan shift");
      end
      $display("every chain shifts %0d bits through its length", PATTERN_LENGTH);
      $display("CHECK PASS");
      $finish;
    end
  end

endmodule
