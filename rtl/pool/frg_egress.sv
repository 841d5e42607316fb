// Egress register and fragment framing

module frg_egress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Beat description from the pick
  input  logic         m_valid,
  input  logic [3:0]   m_port,
  input  logic         m_first,
  input  logic         m_last,
  input  logic         m_kind,
  input  logic         m_punt,
  input  logic         m_error,
  input  logic [5:0]   m_bytes,

  // Registered read data, aligned with the description below
  input  logic [511:0] read_data,

  output logic         eg_valid,
  output logic [511:0] eg_data,
  output logic         eg_sop,
  output logic         eg_eop,
  output logic [5:0]   eg_bytes,
  output logic [3:0]   eg_port,
  output logic         eg_punt,
  output logic         eg_error,

  // Events
  output logic         ev_tx,
  output logic [3:0]   ev_tx_port,
  output logic         ev_punt,
  output logic         ev_error,
  output logic         packet_done,
  output logic [3:0]   packet_done_port
);

  logic              valid_q;
  logic [3:0]        port_q;
  logic              first_q;
  logic              last_q;
  logic              kind_q;
  logic              punt_q;
  logic              error_q;
  logic [5:0]        bytes_q;

  logic [15:0][10:0] frag_left_q;
  logic [15:0][5:0]  frag_bytes_q;

  logic [15:0]       total_length;
  logic [10:0]       frag_beats;
  logic [10:0]       left;
  logic              frag_start;
  logic              sop;
  logic              eop;
  logic [5:0]        bytes;

  // Delay the description by the read cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= m_valid;
    end
  end

  always_ff @(posedge clk) begin
    port_q  <= m_port;
    first_q <= m_first;
    last_q  <= m_last;
    kind_q  <= m_kind;
    punt_q  <= m_punt;
    error_q <= m_error;
    bytes_q <= m_bytes;
  end

  // Frame worker fragments from their own total length field
  assign total_length = {read_data[23:16], read_data[31:24]};
  assign frag_beats   = {1'b0, total_length[15:6]} + 11'(|total_length[5:0]);
  assign left         = frag_left_q[port_q];
  assign frag_start   = left == 11'd0;

  always_comb begin
    if (kind_q) begin
      sop   = frag_start;
      eop   = last_q || (frag_start ? (frag_beats <= 11'd1) : (left == 11'd1));
      bytes = !eop ? 6'd0 : (frag_start ? total_length[5:0] : frag_bytes_q[port_q]);
    end else begin
      sop   = first_q;
      eop   = last_q;
      bytes = bytes_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frag_left_q <= '0;
    end else if (valid_q && kind_q) begin
      if (eop) begin
        frag_left_q[port_q] <= 11'd0;
      end else if (frag_start) begin
        frag_left_q[port_q] <= frag_beats - 11'd1;
      end else begin
        frag_left_q[port_q] <= left - 11'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (valid_q && kind_q && frag_start) begin
      frag_bytes_q[port_q] <= total_length[5:0];
    end
  end

  // Egress register, idle fields at zero
  always_ff @(posedge clk) begin
    if (!rst_n || !valid_q) begin
      eg_valid <= 1'b0;
      eg_sop   <= 1'b0;
      eg_eop   <= 1'b0;
      eg_bytes <= 6'd0;
      eg_port  <= 4'd0;
      eg_punt  <= 1'b0;
      eg_error <= 1'b0;
    end else begin
      eg_valid <= 1'b1;
      eg_sop   <= sop;
      eg_eop   <= eop;
      eg_bytes <= bytes;
      eg_port  <= port_q;
      eg_punt  <= punt_q;
      eg_error <= error_q;
    end
  end

  logic data_clk;

  frg_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (valid_q),
    .test_enable (scan_en),
    .gclk        (data_clk)
  );

  always_ff @(posedge data_clk) begin
    eg_data <= read_data;
  end

  // Count packets and fragments as they leave
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_tx       <= 1'b0;
      ev_punt     <= 1'b0;
      ev_error    <= 1'b0;
      packet_done <= 1'b0;
    end else begin
      ev_tx       <= valid_q && eop;
      ev_punt     <= valid_q && last_q && punt_q;
      ev_error    <= valid_q && eop && error_q;
      packet_done <= valid_q && last_q;
    end
  end

  always_ff @(posedge clk) begin
    ev_tx_port       <= port_q;
    packet_done_port <= port_q;
  end

endmodule
