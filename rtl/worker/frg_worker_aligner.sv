// Worker payload aligner

module frg_worker_aligner (
  input  logic         clk,
  input  logic         core_rst_n,
  input  logic         scan_en,
  input  logic         advance,

  input  logic [255:0] stage_data,
  input  logic         load_valid,
  input  logic         load_zero,

  input  logic         beat_valid,
  input  logic         beat_prime,
  input  logic         beat_first,
  input  logic [2:0]   beat_shift,
  input  logic [7:0]   beat_replace,
  input  logic         beat_eop,
  input  logic         beat_last,
  input  logic         beat_error,
  input  logic [4:0]   beat_bytes,

  input  logic         header_load,
  input  logic [95:0]  current_words,
  input  logic [31:0]  packet_source,
  input  logic [31:0]  packet_destination,
  input  logic [319:0] packet_options,
  input  logic [3:0]   packet_port,
  input  logic [5:0]   packet_seq,

  output logic         out_valid,
  output logic [255:0] out_data,
  output logic         out_sop,
  output logic         out_eop,
  output logic         out_last,
  output logic         out_error,
  output logic [4:0]   out_bytes,
  output logic [3:0]   out_port,
  output logic [5:0]   out_seq
);

  logic [255:0] lower;
  logic [255:0] upper;
  logic [95:0]  header_words;
  logic [31:0]  source;
  logic [31:0]  destination;
  logic [319:0] options;
  logic [3:0]   port;
  logic [5:0]   seq;
  logic         header_clock;

  logic [31:0]  window    [16];
  logic [31:0]  insert    [16];
  logic [31:0]  assembled [8];
  logic [5:0]   keep_count;
  logic [255:0] keep;
  logic         window_clock;
  logic         out_clock;

  // Shift in the staging beat
  frg_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (advance & load_valid),
    .test_enable (scan_en),
    .gclk        (window_clock)
  );

  always_ff @(posedge window_clock) begin
    lower <= upper;
    upper <= load_zero ? '0 : stage_data;
  end

  // Keep the fragment's header and tags, so that the planner can take the next packet at once
  frg_clock_gate u_header_gate (
    .clk         (clk),
    .enable      (header_load),
    .test_enable (scan_en),
    .gclk        (header_clock)
  );

  always_ff @(posedge header_clock) begin
    header_words <= current_words;
    source       <= packet_source;
    destination  <= packet_destination;
    options      <= packet_options;
    port         <= packet_port;
    seq          <= packet_seq;
  end

  // Shift the payload, insert the header
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      window[i]     = lower[32*i +: 32];
      window[i + 8] = upper[32*i +: 32];
    end

    insert[0]  = header_words[31:0];
    insert[1]  = header_words[63:32];
    insert[2]  = header_words[95:64];
    insert[3]  = source;
    insert[4]  = destination;
    for (int i = 5; i < 15; i++) begin
      insert[i] = options[32*(i-5) +: 32];
    end
    insert[15] = '0;

    for (int i = 0; i < 8; i++) begin
      if (beat_replace[i]) begin
        assembled[i] = beat_first ? insert[i] : insert[i + 8];
      end else begin
        assembled[i] = window[4'(i) + 4'(beat_shift)];
      end
    end
  end

  // Zero bytes past the end, and the whole beat in reset so that tx_data leaves reset known
  always_comb begin
    if (!core_rst_n) begin
      keep_count = 6'd0;
    end else if (beat_eop && beat_bytes != 5'd0) begin
      keep_count = {1'b0, beat_bytes};
    end else begin
      keep_count = 6'd32;
    end
  end

  always_comb begin
    for (int i = 0; i < 256; i++) begin
      keep[i] = 6'(i / 8) < keep_count;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      out_valid <= 1'b0;
      out_sop   <= 1'b0;
      out_eop   <= 1'b0;
      out_last  <= 1'b0;
      out_error <= 1'b0;
      out_bytes <= '0;
      out_port  <= '0;
      out_seq   <= '0;
    end else if (advance) begin
      out_valid <= beat_valid & ~beat_prime;
      out_sop   <= beat_first;
      out_eop   <= beat_eop;
      out_last  <= beat_last;
      out_error <= beat_error;
      out_bytes <= beat_bytes;
      out_port  <= port;
      out_seq   <= seq;
    end
  end

  frg_clock_gate u_out_gate (
    .clk         (clk),
    .enable      ((advance & beat_valid & ~beat_prime) | ~core_rst_n),
    .test_enable (scan_en),
    .gclk        (out_clock)
  );

  always_ff @(posedge out_clock) begin
    for (int i = 0; i < 8; i++) begin
      out_data[32*i +: 32] <= assembled[i] & keep[32*i +: 32];
    end
  end

endmodule
