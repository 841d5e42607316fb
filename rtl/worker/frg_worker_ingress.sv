// Worker ingress and staging writer

module frg_worker_ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         core_rst_n,
  input  logic         scan_en,

  input  logic         rx_valid,
  output logic         rx_ready,
  input  logic [255:0] rx_data,
  input  logic         rx_sop,
  input  logic         rx_eop,
  input  logic [4:0]   rx_bytes,
  input  logic [3:0]   rx_port,
  input  logic [5:0]   rx_seq,
  input  logic [13:0]  rx_mtu,

  output logic         stage_write,
  output logic [6:0]   stage_address,
  output logic [255:0] stage_data,

  output logic         capture_first,
  output logic         capture_second,
  output logic         capture_end,
  output logic [255:0] capture_data,
  output logic [15:0]  packet_length,
  output logic [13:0]  packet_mtu,
  output logic [3:0]   packet_port,
  output logic [5:0]   packet_seq,
  output logic [7:0]   packet_base,
  output logic         packet_parity,

  input  logic         slot_taken,
  input  logic         read_busy,
  input  logic         read_hold,
  input  logic [7:0]   read_release,
  input  logic         read_parity,
  output logic [11:0]  status_count,
  output logic         status_done,
  output logic         status_short,
  output logic [16:0]  status_received,

  output logic         busy
);

  // Stop four entries short of 128, because four beats can be in flight behind the registered count
  localparam int unsigned STAGE_LIMIT = 124;

  logic         ready_q;
  logic         in_packet;
  logic         slot_claimed;
  logic         slot_based;

  logic         beat_valid;
  logic         beat_first;
  logic         beat_keep;
  logic         beat_eop;
  logic [4:0]   beat_bytes;
  logic [255:0] beat_data;

  logic [7:0]   write_pointer;
  logic [7:0]   release_pointer;
  logic [11:0]  write_count;
  logic [11:0]  needed_beats;
  logic         more_beats;
  logic [1:0]   beat_index;
  logic         eop_seen;
  logic [16:0]  received;

  logic [11:0]  even_count;
  logic         even_done;
  logic         even_short;
  logic [16:0]  even_received;
  logic [11:0]  odd_count;
  logic         odd_done;
  logic         odd_short;
  logic [16:0]  odd_received;

  logic         accept;
  logic         start_packet;
  logic         in_packet_next;
  logic         claimed_next;
  logic [7:0]   used;
  logic         space_ok;

  logic [31:0]  byte_keep;
  logic [255:0] bit_keep;
  logic [5:0]   beat_count;
  logic         write_beat;

  logic [3:0]   first_ihl;
  logic [15:0]  first_total;
  logic [5:0]   first_header;
  logic         first_small;
  logic [11:0]  first_needed_total;
  logic [11:0]  first_needed_header;
  logic [11:0]  first_needed;

  logic         start_clock;
  logic         first_clock;
  logic         received_clock;
  logic         even_slot_clock;
  logic         odd_slot_clock;

  // Accept and frame input beats
  assign accept = rx_valid & ready_q;
  assign start_packet = accept & rx_sop & ~in_packet;
  assign rx_ready = ready_q;

  always_comb begin
    in_packet_next = in_packet;
    if (accept && (in_packet || rx_sop)) begin
      in_packet_next = ~rx_eop;
    end
  end

  assign claimed_next = (slot_claimed & ~slot_taken) | start_packet;

  // Count used entries
  always_ff @(posedge clk) begin
    used <= write_pointer - release_pointer;
  end

  assign space_ok = used < 8'(STAGE_LIMIT);

  // Hold a first beat while the header slot is full
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q      <= 1'b0;
      in_packet    <= 1'b0;
      slot_claimed <= 1'b0;
    end else begin
      ready_q      <= space_ok & (in_packet_next | ~claimed_next);
      in_packet    <= in_packet_next;
      slot_claimed <= claimed_next;
    end
  end

  // Register the input beat
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      beat_valid <= 1'b0;
      beat_first <= 1'b0;
      beat_keep  <= 1'b0;
      beat_eop   <= 1'b0;
      beat_bytes <= '0;
    end else begin
      beat_valid <= accept;
      beat_first <= start_packet;
      beat_keep  <= accept & (in_packet | rx_sop);
      beat_eop   <= rx_eop;
      beat_bytes <= rx_bytes;
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= rx_data;
  end

  // Keep the packet's tags
  frg_clock_gate u_start_gate (
    .clk         (clk),
    .enable      (start_packet),
    .test_enable (scan_en),
    .gclk        (start_clock)
  );

  always_ff @(posedge start_clock) begin
    packet_mtu  <= rx_mtu;
    packet_port <= rx_port;
    packet_seq  <= rx_seq;
  end

  // Zero bytes past the end
  assign beat_count = (beat_eop && beat_bytes != 5'd0) ? {1'b0, beat_bytes} : 6'd32;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      byte_keep[i] = 6'(i) < beat_count;
    end
    for (int i = 0; i < 256; i++) begin
      bit_keep[i] = byte_keep[i/8];
    end
  end

  assign capture_data = beat_data & bit_keep;

  // Decode the first beat from its valid bytes, so that missing header bytes read as 0
  assign first_ihl = capture_data[3:0];
  assign first_total = {capture_data[23:16], capture_data[31:24]};
  assign first_header = (first_ihl < 4'd5) ? 6'd20 : {first_ihl, 2'b00};
  assign first_small = (first_total[15:6] == '0) && (first_total[5:0] < first_header);
  assign first_needed_total = {1'b0, first_total[15:5]} + {11'd0, first_total[4:0] != 5'd0};
  assign first_needed_header = (first_header > 6'd32) ? 12'd2 : 12'd1;
  assign first_needed = first_small ? first_needed_header : first_needed_total;

  // Drop beats past the stated length
  assign write_beat = beat_valid & beat_keep & (beat_first | more_beats);

  assign stage_write = write_beat;
  assign stage_address = write_pointer[6:0];
  assign stage_data = capture_data;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      write_pointer <= '0;
      write_count   <= '0;
      more_beats    <= 1'b0;
      beat_index    <= '0;
      eop_seen      <= 1'b0;
      slot_based    <= 1'b0;
    end else begin
      if (write_beat) begin
        write_pointer <= write_pointer + 8'd1;
      end

      if (beat_valid && beat_first) begin
        write_count   <= 12'd1;
        beat_index    <= 2'd1;
        eop_seen      <= beat_eop;
        more_beats    <= first_needed != 12'd1;
      end else if (beat_valid && beat_keep) begin
        if (write_beat) begin
          write_count <= write_count + 12'd1;
          more_beats  <= (write_count + 12'd1) != needed_beats;
        end
        if (beat_index == 2'd1) begin
          beat_index <= 2'd2;
        end
        if (beat_eop) begin
          eop_seen <= 1'b1;
        end
      end

      if (slot_taken) begin
        slot_based <= 1'b0;
      end else if (beat_valid && beat_first) begin
        slot_based <= 1'b1;
      end
    end
  end

  // Decode the first beat and count the bytes at its end
  // The reset is part of the gate enables, so that it still clears these registers.
  frg_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (~core_rst_n | capture_first),
    .test_enable (scan_en),
    .gclk        (first_clock)
  );

  always_ff @(posedge first_clock) begin
    if (!core_rst_n) begin
      needed_beats  <= 12'd1;
      packet_parity <= 1'b0;
      packet_base   <= '0;
      packet_length <= '0;
    end else begin
      needed_beats  <= first_needed;
      packet_parity <= ~packet_parity;
      packet_base   <= write_pointer;
      packet_length <= first_small ? 16'(first_header) : first_total;
    end
  end

  frg_clock_gate u_received_gate (
    .clk         (clk),
    .enable      (~core_rst_n | (beat_valid & (beat_first | (beat_keep & beat_eop)))),
    .test_enable (scan_en),
    .gclk        (received_clock)
  );

  always_ff @(posedge received_clock) begin
    if (!core_rst_n) begin
      received <= '0;
    end else if (beat_first) begin
      received <= 17'(beat_count);
    end else begin
      received <= {write_count, 5'd0} + 17'(beat_count);
    end
  end

  // Hand over the header beats
  assign capture_first = beat_valid & beat_first;
  assign capture_second = beat_valid & beat_keep & ~beat_first & (beat_index == 2'd1);
  assign capture_end = capture_second | (capture_first & beat_eop);

  // Publish packet progress, clocking only the slot of the current packet
  frg_clock_gate u_even_slot_gate (
    .clk         (clk),
    .enable      (~packet_parity),
    .test_enable (scan_en),
    .gclk        (even_slot_clock)
  );

  always_ff @(posedge even_slot_clock) begin
    even_count    <= write_count;
    even_done     <= eop_seen | ~more_beats;
    even_short    <= eop_seen & (received < {1'b0, packet_length});
    even_received <= received;
  end

  frg_clock_gate u_odd_slot_gate (
    .clk         (clk),
    .enable      (packet_parity),
    .test_enable (scan_en),
    .gclk        (odd_slot_clock)
  );

  always_ff @(posedge odd_slot_clock) begin
    odd_count    <= write_count;
    odd_done     <= eop_seen | ~more_beats;
    odd_short    <= eop_seen & (received < {1'b0, packet_length});
    odd_received <= received;
  end

  // Register the reader's view
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      status_count    <= '0;
      status_done     <= 1'b0;
      status_short    <= 1'b0;
      status_received <= '0;
    end else begin
      status_count    <= read_parity ? odd_count : even_count;
      status_done     <= read_parity ? odd_done : even_done;
      status_short    <= read_parity ? odd_short : even_short;
      status_received <= read_parity ? odd_received : even_received;
    end
  end

  // Track the oldest needed entry
  always_ff @(posedge clk) begin
    if (!read_hold) begin
      if (read_busy) begin
        release_pointer <= read_release;
      end else if (slot_based) begin
        release_pointer <= packet_base;
      end else begin
        release_pointer <= write_pointer;
      end
    end
  end

  assign busy = beat_valid | in_packet | slot_claimed | accept;

endmodule
