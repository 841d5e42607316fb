// Ingress dispatcher

module frg_dispatch (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // Ingress
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [511:0]     in_data,
  input  logic             in_sop,
  input  logic             in_eop,
  input  logic [5:0]       in_bytes,
  input  logic [3:0]       in_port,

  // Settings
  input  logic [16*14-1:0] mtu,
  input  logic [3:0]       worker_accept,
  input  logic [15:0][5:0] rd_seq,
  input  logic             write_throttled,
  input  logic             worker_starving,
  input  logic             near_reserve,
  input  logic             reserve_close,

  // Packets leaving on egress
  input  logic             packet_done,
  input  logic [3:0]       packet_done_port,

  // Passthrough writer
  output logic             first_pending,
  output logic             pass_valid,
  output logic [511:0]     pass_data,
  output logic [3:0]       pass_port,
  output logic [5:0]       pass_seq,
  output logic             pass_first,
  output logic             pass_last,
  output logic [5:0]       pass_bytes,
  output logic             pass_punt,
  output logic             pass_error,
  output logic             pass_new,
  output logic             pass_oldest,
  input  logic             pass_take,
  input  logic             pass_next,

  // Workers
  output logic [3:0]       rx_valid,
  input  logic [3:0]       rx_ready,
  output logic [255:0]     rx_data,
  output logic             rx_sop,
  output logic             rx_eop,
  output logic [4:0]       rx_bytes,
  output logic [3:0]       rx_port,
  output logic [5:0]       rx_seq,
  output logic [13:0]      rx_mtu,
  output logic [3:0]       tag_push,
  output logic [3:0]       tag_port,
  output logic [5:0]       tag_seq,
  input  logic [3:0]       tag_room,

  // Events
  output logic             ev_rx,
  output logic [3:0]       ev_rx_port,
  output logic             ev_frag
);

  // Ingress buffer: head and one skid entry
  logic         head_valid;
  logic [511:0] head_data;
  logic         head_sop;
  logic         head_eop;
  logic [5:0]   head_bytes;
  logic [3:0]   head_port;
  logic         skid_valid;
  logic [511:0] skid_data;
  logic         skid_sop;
  logic         skid_eop;
  logic [5:0]   skid_bytes;
  logic [3:0]   skid_port;
  logic         push;
  logic         pop;
  logic [1:0]   fill_next;

  // Packets of each port in the pool
  logic                  accept_sop_q;
  logic [3:0]            accept_port_q;
  logic [15:0][5:0]      count_q;
  logic [15:0][5:0]      count_next;
  logic                  any_31;
  logic                  any_32;
  logic                  inside_q;
  logic                  inside_next;
  logic                  first_ok;
  logic                  ingress_young;

  // Packet in progress
  logic         in_packet_q;
  logic         to_worker_q;
  logic [1:0]   worker_q;
  logic [3:0]   port_q;
  logic [5:0]   seq_q;
  logic [13:0]  mtu_q;
  logic         punt_q;
  logic         check_q;
  logic [16:0]  need_q;
  logic         high_q;
  logic [15:0][5:0] next_seq_q;

  // Header decode
  logic [3:0]   version;
  logic [3:0]   ihl;
  logic [15:0]  total_length;
  logic [5:0]   header_bytes;
  logic [6:0]   beat_bytes;
  logic [13:0]  port_mtu;
  logic         is_v4;
  logic         malformed;
  logic         over;
  logic         worker_path;
  logic         punt;
  logic         check;
  logic         first_error;
  logic         next_error;
  logic [16:0]  need_after_first;
  logic [16:0]  need_after_next;

  logic         start;
  logic         drop;
  logic         pass_free;
  logic         load_pass;
  logic [3:0]   worker_free;
  logic [3:0]   worker_pick;
  logic [1:0]   worker_index;
  logic         start_worker;
  logic         low_ends;
  logic         send_half;
  logic         send_high;

  // Worker beat queue
  logic         queue_room;
  logic         queue_push;
  logic         queue_pop;
  logic [1:0]   queue_target_in;
  logic [255:0] queue_data_in;
  logic         queue_sop_in;
  logic         queue_eop_in;
  logic [4:0]   queue_bytes_in;
  logic [3:0]   queue_port_in;
  logic [5:0]   queue_seq_in;
  logic [13:0]  queue_mtu_in;
  logic         q0_valid;
  logic [1:0]   q0_target;
  logic         q1_valid;
  logic [1:0]   q1_target;
  logic [255:0] q1_data;
  logic         q1_sop;
  logic         q1_eop;
  logic [4:0]   q1_bytes;
  logic [3:0]   q1_port;
  logic [5:0]   q1_seq;
  logic [13:0]  q1_mtu;

  // Take a beat while there is room for it
  assign push = in_valid && in_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (!head_valid || pop) begin
        head_valid <= skid_valid || push;
        skid_valid <= skid_valid && push;
      end else begin
        skid_valid <= skid_valid || push;
      end
    end
  end

  logic head_clk;
  logic skid_clk;

  frg_clock_gate u_head_gate (
    .clk         (clk),
    .enable      ((!head_valid || pop) && (skid_valid || push)),
    .test_enable (scan_en),
    .gclk        (head_clk)
  );

  frg_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (push && (skid_valid || (head_valid && !pop))),
    .test_enable (scan_en),
    .gclk        (skid_clk)
  );

  always_ff @(posedge head_clk) begin
    if (skid_valid) begin
      head_data  <= skid_data;
      head_sop   <= skid_sop;
      head_eop   <= skid_eop;
      head_bytes <= skid_bytes;
      head_port  <= skid_port;
    end else begin
      head_data  <= in_data;
      head_sop   <= in_sop;
      head_eop   <= in_eop;
      head_bytes <= in_bytes;
      head_port  <= in_port;
    end
  end

  always_ff @(posedge skid_clk) begin
    skid_data  <= in_data;
    skid_sop   <= in_sop;
    skid_eop   <= in_eop;
    skid_bytes <= in_bytes;
    skid_port  <= in_port;
  end

  assign fill_next = 2'(head_valid) + 2'(skid_valid) + 2'(push) - 2'(pop);

  // Count packets per port from the first beat to the last egress beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accept_sop_q <= 1'b0;
    end else begin
      accept_sop_q <= push && in_sop;
    end
  end

  always_ff @(posedge clk) begin
    accept_port_q <= in_port;
  end

  always_comb begin
    any_31 = 1'b0;
    any_32 = 1'b0;
    for (int p = 0; p < 16; p++) begin
      count_next[p] = count_q[p] + 6'(accept_sop_q && (accept_port_q == 4'(p)))
                                 - 6'(packet_done && (packet_done_port == 4'(p)));
      any_31 = any_31 || (count_next[p] >= 6'd31);
      any_32 = any_32 || (count_next[p] >= 6'd32);
    end
  end

  // Hold only where the next beat can be a first beat; one accepted now is counted only next cycle
  assign inside_next = push ? !in_eop : inside_q;

  // Flag a first beat taken but not yet written, for which the write port holds back a waiting worker
  assign first_pending = (head_valid && head_sop) || (skid_valid && skid_sop) || (pass_valid && pass_first);

  // Flag a passthrough beat between the ingress and the writer that may belong to a packet
  // with an older one of its port, which can stall at the reserve with a first beat behind it.
  // The port of a first beat taken in this cycle is not known in time, so that beat counts too.
  assign ingress_young = (in_packet_q && !to_worker_q && (seq_q != rd_seq[port_q]))
                      || (start && (next_seq_q[head_port] != rd_seq[head_port]))
                      || (skid_valid && skid_sop)
                      || (push && in_sop);

  // Take no beat behind a head that stalls, and a first beat only where it will not wait behind
  // a worker packet, a stalled passthrough slot, a write port that loses read cycles, a buffer
  // close to its reserve or a worker that waited 8 cycles to write, so that its latency starts when
  // it can move. in_ready is a register, so each term tells what the next cycle may hold.
  assign first_ok = !((push && in_sop) ? any_31 : any_32)
                  && !(to_worker_q && (fill_next != 2'd0))
                  && !(pass_valid && !pass_take && !pass_next)
                  && !write_throttled
                  && !near_reserve
                  && !(reserve_close && ingress_young)
                  && !worker_starving;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q  <= '0;
      inside_q <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      count_q  <= count_next;
      inside_q <= inside_next;
      in_ready <= (fill_next <= 2'd1) && !(head_valid && !pop) && (inside_next || first_ok);
    end
  end

  // Decode the header of a first beat
  assign version      = head_data[7:4];
  assign ihl          = head_data[3:0];
  assign total_length = {head_data[23:16], head_data[31:24]};
  assign header_bytes = {ihl, 2'b00};
  assign beat_bytes   = (head_eop && (head_bytes != 6'd0)) ? {1'b0, head_bytes} : 7'd64;
  assign port_mtu     = mtu[14*head_port +: 14];

  assign is_v4       = version == 4'd4;
  assign malformed   = (ihl < 4'd5) || (total_length < 16'(header_bytes)) || (beat_bytes < 7'(header_bytes));
  assign over        = total_length > 16'(port_mtu);
  assign worker_path = is_v4 && !malformed && over && !head_data[54] && (port_mtu >= 14'd68) && (|worker_accept);
  assign punt        = is_v4 && (malformed || (over && !worker_path));
  assign check       = is_v4 && !malformed;

  // Flag a passthrough packet that ends short of its total length
  assign first_error      = check && head_eop && (17'(total_length) > 17'(beat_bytes));
  assign need_after_first = (total_length > 16'd64) ? 17'(total_length - 16'd64) : 17'd0;
  assign next_error       = check_q && head_eop && (need_q > 17'(beat_bytes));
  assign need_after_next  = (need_q > 17'd64) ? need_q - 17'd64 : 17'd0;

  // Choose a worker among those that take packets and have a free tag
  assign worker_free = worker_accept & tag_room;

  frg_rr_arbiter #(
    .N (4)
  ) u_worker_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (worker_free),
    .advance (start_worker),
    .grant   (worker_pick)
  );

  always_comb begin
    worker_index = '0;
    for (int w = 0; w < 4; w++) begin
      if (worker_pick[w]) begin
        worker_index = worker_index | 2'(w);
      end
    end
  end

  // Route the head beat
  assign start     = head_valid && head_sop && !in_packet_q;
  assign drop      = head_valid && !head_sop && !in_packet_q;
  assign pass_free = !pass_valid || pass_take;

  assign load_pass    = pass_free && ((start && !worker_path) || (head_valid && in_packet_q && !to_worker_q));
  assign start_worker = start && worker_path && queue_room && (|worker_free);
  assign low_ends     = head_eop && (head_bytes != 6'd0) && (head_bytes <= 6'd32);
  assign send_half    = queue_room && (start_worker || (head_valid && in_packet_q && to_worker_q));
  assign send_high    = high_q;

  assign pop = drop || load_pass || (send_half && (send_high || low_ends));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_packet_q <= 1'b0;
      high_q      <= 1'b0;
      next_seq_q  <= '0;
    end else begin
      if (load_pass || send_half) begin
        in_packet_q <= !(head_eop && pop);
      end
      if (send_half) begin
        high_q <= !send_high && !low_ends;
      end
      if (load_pass && start) begin
        next_seq_q[head_port] <= next_seq_q[head_port] + 6'd1;
      end
      if (start_worker) begin
        next_seq_q[head_port] <= next_seq_q[head_port] + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      to_worker_q <= 1'b0;
    end else if (start && (load_pass || start_worker)) begin
      to_worker_q <= start_worker;
    end
  end

  always_ff @(posedge clk) begin
    if (start && (load_pass || start_worker)) begin
      worker_q    <= worker_index;
      port_q      <= head_port;
      seq_q       <= next_seq_q[head_port];
      mtu_q       <= port_mtu;
      punt_q      <= punt;
      check_q     <= check;
      need_q      <= need_after_first;
    end else if (load_pass || (send_half && send_high)) begin
      need_q <= need_after_next;
    end
  end

  // Passthrough slot register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_valid <= 1'b0;
    end else if (load_pass) begin
      pass_valid <= 1'b1;
    end else if (pass_take) begin
      pass_valid <= 1'b0;
    end
  end

  logic pass_clk;

  frg_clock_gate u_pass_gate (
    .clk         (clk),
    .enable      (load_pass),
    .test_enable (scan_en),
    .gclk        (pass_clk)
  );

  always_ff @(posedge pass_clk) begin
    pass_data   <= head_data;
    pass_port   <= start ? head_port : port_q;
    pass_seq    <= start ? next_seq_q[head_port] : seq_q;
    pass_first  <= start;
    pass_last   <= head_eop;
    pass_bytes  <= head_eop ? head_bytes : 6'd0;
    pass_punt   <= start ? punt : punt_q;
    pass_error  <= start ? first_error : next_error;
    pass_oldest <= start && (next_seq_q[head_port] == rd_seq[head_port]);
  end

  assign pass_new = load_pass && start;

  // Split each 64-byte beat into two 32-byte worker beats
  assign queue_push      = send_half;
  assign queue_target_in = start ? worker_index : worker_q;
  assign queue_data_in   = send_high ? head_data[511:256] : head_data[255:0];
  assign queue_sop_in    = start;
  assign queue_eop_in    = send_high ? head_eop : low_ends;
  assign queue_bytes_in  = (send_high ? head_eop : low_ends) ? head_bytes[4:0] : 5'd0;
  assign queue_port_in   = start ? head_port : port_q;
  assign queue_seq_in    = start ? next_seq_q[head_port] : seq_q;
  assign queue_mtu_in    = start ? port_mtu : mtu_q;

  assign tag_port = head_port;
  assign tag_seq  = next_seq_q[head_port];

  always_comb begin
    tag_push = '0;
    tag_push[worker_index] = start_worker;
  end

  // Two-entry queue to the workers; the head drives their receive ports
  assign queue_room = !q1_valid;
  assign queue_pop  = q0_valid && rx_ready[q0_target];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      q0_valid <= 1'b0;
      q1_valid <= 1'b0;
    end else begin
      if (!q0_valid || queue_pop) begin
        q0_valid <= q1_valid || queue_push;
        q1_valid <= 1'b0;
      end else begin
        q1_valid <= q1_valid || queue_push;
      end
    end
  end

  logic q0_clk;
  logic q1_clk;

  frg_clock_gate u_q0_gate (
    .clk         (clk),
    .enable      ((!q0_valid || queue_pop) && (q1_valid || queue_push)),
    .test_enable (scan_en),
    .gclk        (q0_clk)
  );

  frg_clock_gate u_q1_gate (
    .clk         (clk),
    .enable      (queue_push && (q1_valid || (q0_valid && !queue_pop))),
    .test_enable (scan_en),
    .gclk        (q1_clk)
  );

  always_ff @(posedge q0_clk) begin
    if (q1_valid) begin
      q0_target <= q1_target;
      rx_data   <= q1_data;
      rx_sop    <= q1_sop;
      rx_eop    <= q1_eop;
      rx_bytes  <= q1_bytes;
      rx_port   <= q1_port;
      rx_seq    <= q1_seq;
      rx_mtu    <= q1_mtu;
    end else begin
      q0_target <= queue_target_in;
      rx_data   <= queue_data_in;
      rx_sop    <= queue_sop_in;
      rx_eop    <= queue_eop_in;
      rx_bytes  <= queue_bytes_in;
      rx_port   <= queue_port_in;
      rx_seq    <= queue_seq_in;
      rx_mtu    <= queue_mtu_in;
    end
  end

  always_ff @(posedge q1_clk) begin
    q1_target <= queue_target_in;
    q1_data   <= queue_data_in;
    q1_sop    <= queue_sop_in;
    q1_eop    <= queue_eop_in;
    q1_bytes  <= queue_bytes_in;
    q1_port   <= queue_port_in;
    q1_seq    <= queue_seq_in;
    q1_mtu    <= queue_mtu_in;
  end

  always_comb begin
    rx_valid = '0;
    rx_valid[q0_target] = q0_valid;
  end

  // Events for the counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_rx   <= 1'b0;
      ev_frag <= 1'b0;
    end else begin
      ev_rx   <= push && in_sop;
      ev_frag <= start_worker;
    end
  end

  assign ev_rx_port = accept_port_q;

endmodule
