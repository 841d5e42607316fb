// Worker transmit register

module frg_worker_egress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  output logic         advance,
  input  logic         out_valid,
  input  logic [255:0] out_data,
  input  logic         out_sop,
  input  logic         out_eop,
  input  logic         out_last,
  input  logic         out_error,
  input  logic [4:0]   out_bytes,
  input  logic [3:0]   out_port,
  input  logic [5:0]   out_seq,

  output logic         tx_valid,
  input  logic         tx_ready,
  output logic [255:0] tx_data,
  output logic         tx_sop,
  output logic         tx_eop,
  output logic         tx_last,
  output logic         tx_error,
  output logic [4:0]   tx_bytes,
  output logic [3:0]   tx_port,
  output logic [5:0]   tx_seq,

  output logic         busy
);

  logic         spare_valid;
  logic [255:0] spare_data;
  logic         spare_sop;
  logic         spare_eop;
  logic         spare_last;
  logic         spare_error;
  logic [4:0]   spare_bytes;
  logic [3:0]   spare_port;
  logic [5:0]   spare_seq;

  logic         push;
  logic         open;
  logic         tx_clock;
  logic         spare_clock;

  // Stall the pipeline on the spare register, not on tx_ready, to keep the input off the wide enables
  assign advance = ~spare_valid;
  assign push = advance & out_valid;
  assign open = ~tx_valid | tx_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_valid    <= 1'b0;
      tx_sop      <= 1'b0;
      tx_eop      <= 1'b0;
      tx_last     <= 1'b0;
      tx_error    <= 1'b0;
      tx_bytes    <= '0;
      tx_port     <= '0;
      tx_seq      <= '0;
      spare_valid <= 1'b0;
    end else if (open) begin
      if (spare_valid) begin
        tx_valid    <= 1'b1;
        tx_sop      <= spare_sop;
        tx_eop      <= spare_eop;
        tx_last     <= spare_last;
        tx_error    <= spare_error;
        tx_bytes    <= spare_bytes;
        tx_port     <= spare_port;
        tx_seq      <= spare_seq;
        spare_valid <= 1'b0;
      end else begin
        tx_valid <= push;
        tx_sop   <= push & out_sop;
        tx_eop   <= push & out_eop;
        tx_last  <= push & out_last;
        tx_error <= push & out_error;
        tx_bytes <= push ? out_bytes : 5'd0;
        tx_port  <= push ? out_port : 4'd0;
        tx_seq   <= push ? out_seq : 6'd0;
      end
    end else if (push) begin
      spare_valid <= 1'b1;
    end
  end

  // Gate the data register clocks
  frg_clock_gate u_tx_gate (
    .clk         (clk),
    .enable      ((open & (spare_valid | push)) | ~rst_n),
    .test_enable (scan_en),
    .gclk        (tx_clock)
  );

  always_ff @(posedge tx_clock) begin
    tx_data <= spare_valid ? spare_data : out_data;
  end

  frg_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (~open & push),
    .test_enable (scan_en),
    .gclk        (spare_clock)
  );

  always_ff @(posedge spare_clock) begin
    spare_data  <= out_data;
    spare_sop   <= out_sop;
    spare_eop   <= out_eop;
    spare_last  <= out_last;
    spare_error <= out_error;
    spare_bytes <= out_bytes;
    spare_port  <= out_port;
    spare_seq   <= out_seq;
  end

  assign busy = tx_valid | spare_valid;

endmodule
