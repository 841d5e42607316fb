// Fragmentation worker

module frg_worker (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         rx_valid,
  output logic         rx_ready,
  input  logic [255:0] rx_data,
  input  logic         rx_sop,
  input  logic         rx_eop,
  input  logic [4:0]   rx_bytes,
  input  logic [3:0]   rx_port,
  input  logic [5:0]   rx_seq,
  input  logic [13:0]  rx_mtu,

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

  output logic         idle,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  logic         core_rst_n;
  logic         advance;

  logic         stage_write;
  logic [6:0]   stage_write_address;
  logic [255:0] stage_write_data;
  logic         stage_read;
  logic [6:0]   stage_read_address;
  logic [255:0] stage_read_data;

  logic         capture_first;
  logic         capture_second;
  logic         capture_end;
  logic [255:0] capture_data;
  logic [15:0]  rx_packet_length;
  logic [13:0]  rx_packet_mtu;
  logic [3:0]   rx_packet_port;
  logic [5:0]   rx_packet_seq;
  logic [7:0]   rx_packet_base;
  logic         rx_packet_parity;
  logic [11:0]  status_count;
  logic         status_done;
  logic         status_short;
  logic [16:0]  status_received;
  logic         ingress_busy;

  logic         header_ready;
  logic [7:0]   header_tos;
  logic [15:0]  header_ident;
  logic         header_reserved;
  logic         header_more;
  logic [12:0]  header_offset;
  logic [7:0]   header_ttl;
  logic [7:0]   header_protocol;
  logic [31:0]  header_source;
  logic [31:0]  header_destination;
  logic [319:0] header_options;
  logic [3:0]   header_first_words;
  logic [3:0]   header_later_words;
  logic [10:0]  header_first_blocks;
  logic [10:0]  header_later_blocks;
  logic [15:0]  header_payload;
  logic [15:0]  header_first_sum;
  logic [15:0]  header_later_sum;
  logic         header_busy;

  logic         packet_load;
  logic         packet_done;
  logic         packet_busy;
  logic [7:0]   packet_base;
  logic         packet_parity;
  logic [3:0]   packet_port;
  logic [5:0]   packet_seq;
  logic [31:0]  packet_source;
  logic [31:0]  packet_destination;
  logic [319:0] packet_options;
  logic [7:0]   release_pointer;
  logic         release_hold;
  logic         header_pending;

  logic         fragment_take;
  logic         fragment_valid;
  logic         fragment_first;
  logic [11:0]  fragment_start;
  logic [2:0]   fragment_shift;
  logic [3:0]   fragment_replace;
  logic [11:0]  fragment_last_beat;
  logic         fragment_final;
  logic [15:0]  fragment_end;
  logic [4:0]   fragment_bytes;
  logic [95:0]  fragment_words;

  logic         header_load;
  logic [95:0]  current_words;
  logic         load_valid;
  logic         load_zero;
  logic         beat_valid;
  logic         beat_prime;
  logic         beat_first;
  logic [2:0]   beat_shift;
  logic [7:0]   beat_replace;
  logic         beat_eop;
  logic         beat_last;
  logic         beat_error;
  logic [4:0]   beat_bytes;
  logic         reader_busy;

  logic         out_valid;
  logic [255:0] out_data;
  logic         out_sop;
  logic         out_eop;
  logic         out_last;
  logic         out_error;
  logic [4:0]   out_bytes;
  logic [3:0]   out_port;
  logic [5:0]   out_seq;
  logic         egress_busy;

  logic         idle_q;
  logic         unused_scan;

  // Register the reset once, since its input delay leaves no time for the tree to every register
  always_ff @(posedge clk) begin
    core_rst_n <= rst_n;
  end

  frg_worker_ingress u_ingress (
    .clk             (clk),
    .rst_n           (rst_n),
    .core_rst_n      (core_rst_n),
    .scan_en         (scan_en),
    .rx_valid        (rx_valid),
    .rx_ready        (rx_ready),
    .rx_data         (rx_data),
    .rx_sop          (rx_sop),
    .rx_eop          (rx_eop),
    .rx_bytes        (rx_bytes),
    .rx_port         (rx_port),
    .rx_seq          (rx_seq),
    .rx_mtu          (rx_mtu),
    .stage_write     (stage_write),
    .stage_address   (stage_write_address),
    .stage_data      (stage_write_data),
    .capture_first   (capture_first),
    .capture_second  (capture_second),
    .capture_end     (capture_end),
    .capture_data    (capture_data),
    .packet_length   (rx_packet_length),
    .packet_mtu      (rx_packet_mtu),
    .packet_port     (rx_packet_port),
    .packet_seq      (rx_packet_seq),
    .packet_base     (rx_packet_base),
    .packet_parity   (rx_packet_parity),
    .slot_taken      (packet_load),
    .read_busy       (packet_busy),
    .read_hold       (release_hold),
    .read_release    (release_pointer),
    .read_parity     (packet_parity),
    .status_count    (status_count),
    .status_done     (status_done),
    .status_short    (status_short),
    .status_received (status_received),
    .busy            (ingress_busy)
  );

  frg_worker_staging u_staging (
    .clk           (clk),
    .write_enable  (stage_write),
    .write_address (stage_write_address),
    .write_data    (stage_write_data),
    .read_enable   (stage_read),
    .read_address  (stage_read_address),
    .read_data     (stage_read_data)
  );

  frg_worker_header u_header (
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .scan_en        (scan_en),
    .capture_first  (capture_first),
    .capture_second (capture_second),
    .capture_end    (capture_end),
    .capture_data   (capture_data),
    .packet_length  (rx_packet_length),
    .packet_mtu     (rx_packet_mtu),
    .take           (packet_load),
    .ready          (header_ready),
    .tos            (header_tos),
    .ident          (header_ident),
    .reserved_flag  (header_reserved),
    .more_fragments (header_more),
    .offset         (header_offset),
    .ttl            (header_ttl),
    .protocol       (header_protocol),
    .source         (header_source),
    .destination    (header_destination),
    .options        (header_options),
    .first_words    (header_first_words),
    .later_words    (header_later_words),
    .first_blocks   (header_first_blocks),
    .later_blocks   (header_later_blocks),
    .payload_length (header_payload),
    .first_sum      (header_first_sum),
    .later_sum      (header_later_sum),
    .busy           (header_busy)
  );

  frg_worker_planner u_planner (
    .clk                 (clk),
    .core_rst_n          (core_rst_n),
    .scan_en             (scan_en),
    .header_ready        (header_ready),
    .header_tos          (header_tos),
    .header_ident        (header_ident),
    .header_reserved     (header_reserved),
    .header_more         (header_more),
    .header_offset       (header_offset),
    .header_ttl          (header_ttl),
    .header_protocol     (header_protocol),
    .header_source       (header_source),
    .header_destination  (header_destination),
    .header_options      (header_options),
    .header_first_words  (header_first_words),
    .header_later_words  (header_later_words),
    .header_first_blocks (header_first_blocks),
    .header_later_blocks (header_later_blocks),
    .header_payload      (header_payload),
    .header_first_sum    (header_first_sum),
    .header_later_sum    (header_later_sum),
    .header_base         (rx_packet_base),
    .header_parity       (rx_packet_parity),
    .header_port         (rx_packet_port),
    .header_seq          (rx_packet_seq),
    .load                (packet_load),
    .done                (packet_done),
    .header_pending      (header_pending),
    .packet_busy         (packet_busy),
    .packet_base         (packet_base),
    .packet_parity       (packet_parity),
    .packet_port         (packet_port),
    .packet_seq          (packet_seq),
    .packet_source       (packet_source),
    .packet_destination  (packet_destination),
    .packet_options      (packet_options),
    .fragment_take       (fragment_take),
    .fragment_valid      (fragment_valid),
    .fragment_first      (fragment_first),
    .fragment_start      (fragment_start),
    .fragment_shift      (fragment_shift),
    .fragment_replace    (fragment_replace),
    .fragment_last_beat  (fragment_last_beat),
    .fragment_final      (fragment_final),
    .fragment_end        (fragment_end),
    .fragment_bytes      (fragment_bytes),
    .fragment_words      (fragment_words)
  );

  frg_worker_reader u_reader (
    .clk                (clk),
    .core_rst_n         (core_rst_n),
    .scan_en            (scan_en),
    .advance            (advance),
    .packet_load        (packet_load),
    .packet_busy        (packet_busy),
    .packet_base        (packet_base),
    .packet_done        (packet_done),
    .release_pointer    (release_pointer),
    .release_hold       (release_hold),
    .header_pending     (header_pending),
    .status_count       (status_count),
    .status_done        (status_done),
    .status_short       (status_short),
    .status_received    (status_received),
    .fragment_take      (fragment_take),
    .fragment_valid     (fragment_valid),
    .fragment_first     (fragment_first),
    .fragment_start     (fragment_start),
    .fragment_shift     (fragment_shift),
    .fragment_replace   (fragment_replace),
    .fragment_last_beat (fragment_last_beat),
    .fragment_final     (fragment_final),
    .fragment_end       (fragment_end),
    .fragment_bytes     (fragment_bytes),
    .fragment_words     (fragment_words),
    .stage_read         (stage_read),
    .stage_address      (stage_read_address),
    .header_load        (header_load),
    .current_words      (current_words),
    .load_valid         (load_valid),
    .load_zero          (load_zero),
    .beat_valid         (beat_valid),
    .beat_prime         (beat_prime),
    .beat_first         (beat_first),
    .beat_shift         (beat_shift),
    .beat_replace       (beat_replace),
    .beat_eop           (beat_eop),
    .beat_last          (beat_last),
    .beat_error         (beat_error),
    .beat_bytes         (beat_bytes),
    .busy               (reader_busy)
  );

  frg_worker_aligner u_aligner (
    .clk                (clk),
    .core_rst_n         (core_rst_n),
    .scan_en            (scan_en),
    .advance            (advance),
    .stage_data         (stage_read_data),
    .load_valid         (load_valid),
    .load_zero          (load_zero),
    .beat_valid         (beat_valid),
    .beat_prime         (beat_prime),
    .beat_first         (beat_first),
    .beat_shift         (beat_shift),
    .beat_replace       (beat_replace),
    .beat_eop           (beat_eop),
    .beat_last          (beat_last),
    .beat_error         (beat_error),
    .beat_bytes         (beat_bytes),
    .header_load        (header_load),
    .current_words      (current_words),
    .packet_source      (packet_source),
    .packet_destination (packet_destination),
    .packet_options     (packet_options),
    .packet_port        (packet_port),
    .packet_seq         (packet_seq),
    .out_valid          (out_valid),
    .out_data           (out_data),
    .out_sop            (out_sop),
    .out_eop            (out_eop),
    .out_last           (out_last),
    .out_error          (out_error),
    .out_bytes          (out_bytes),
    .out_port           (out_port),
    .out_seq            (out_seq)
  );

  frg_worker_egress u_egress (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .advance   (advance),
    .out_valid (out_valid),
    .out_data  (out_data),
    .out_sop   (out_sop),
    .out_eop   (out_eop),
    .out_last  (out_last),
    .out_error (out_error),
    .out_bytes (out_bytes),
    .out_port  (out_port),
    .out_seq   (out_seq),
    .tx_valid  (tx_valid),
    .tx_ready  (tx_ready),
    .tx_data   (tx_data),
    .tx_sop    (tx_sop),
    .tx_eop    (tx_eop),
    .tx_last   (tx_last),
    .tx_error  (tx_error),
    .tx_bytes  (tx_bytes),
    .tx_port   (tx_port),
    .tx_seq    (tx_seq),
    .busy      (egress_busy)
  );

  // Report idle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_q <= 1'b0;
    end else begin
      idle_q <= ~(ingress_busy | header_busy | packet_busy | reader_busy | out_valid | egress_busy);
    end
  end

  assign idle = idle_q;

  // Tie off the chains
  assign scan_out = 4'd0;
  assign unused_scan = scan_mode | (|scan_in);

endmodule
