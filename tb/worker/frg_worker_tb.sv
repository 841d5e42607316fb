// Worker testbench

module frg_worker_tb;

  import frg_worker_model_pkg::*;

  typedef struct packed {
    logic [255:0] data;
    logic         sop;
    logic         eop;
    logic [4:0]   bytes;
    logic [3:0]   port;
    logic [5:0]   seq;
    logic [13:0]  mtu;
    int           packet;
    int           pause;
    bit           opens;
  } rx_beat_t;

  typedef struct packed {
    logic         valid;
    logic [255:0] data;
    logic         sop;
    logic         eop;
    logic         last;
    logic         error;
    logic [4:0]   bytes;
    logic [3:0]   port;
    logic [5:0]   seq;
  } tx_view_t;

  logic         clk;
  logic         rst_n;
  logic         rx_valid;
  logic         rx_ready;
  logic [255:0] rx_data;
  logic         rx_sop;
  logic         rx_eop;
  logic [4:0]   rx_bytes;
  logic [3:0]   rx_port;
  logic [5:0]   rx_seq;
  logic [13:0]  rx_mtu;
  logic         tx_valid;
  logic         tx_ready;
  logic [255:0] tx_data;
  logic         tx_sop;
  logic         tx_eop;
  logic         tx_last;
  logic         tx_error;
  logic [4:0]   tx_bytes;
  logic [3:0]   tx_port;
  logic [5:0]   tx_seq;
  logic         idle;
  logic         scan_en;
  logic         scan_mode;
  logic [3:0]   scan_in;
  logic [3:0]   scan_out;

  frg_worker dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .rx_valid  (rx_valid),
    .rx_ready  (rx_ready),
    .rx_data   (rx_data),
    .rx_sop    (rx_sop),
    .rx_eop    (rx_eop),
    .rx_bytes  (rx_bytes),
    .rx_port   (rx_port),
    .rx_seq    (rx_seq),
    .rx_mtu    (rx_mtu),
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
    .idle      (idle),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Run settings
  string test;
  int    seed;
  real   period_ns;
  int    packet_count;
  int    size_min;
  int    size_max;
  int    mtu_min;
  int    mtu_max;
  int    near_mtu_pct;
  int    ihl_min;
  int    ihl_max;
  int    option_pct;
  int    fragmented_pct;
  int    truncate_pct;
  int    overlong_pct;
  int    gap_pct;
  int    ready_pct;
  int    stall_pct;
  int    reset_count;
  int    phase_length;
  int    cycle_limit;
  int    edge_pct;
  int    low_mtu_pct;
  int    huge_pct;
  int    end_stall_pct;
  int    rewind_pct;

  // Idle and progress limits in cycles
  localparam int IDLE_DELAY = 16;
  localparam int STALL_LIMIT = 4000;
  localparam int MOST_ERRORS = 8;

  // Bounds on the output pace in cycles
  localparam int START_LIMIT = 80;
  localparam int FILL_DELAY = 16;
  localparam int PACE_DELAY = 10;
  localparam int TAIL_ROOM = 100;
  localparam int TAIL_DELAY = 2;
  localparam int TAIL_STALL = 500;

  // Inputs change at the falling edge, so outputs that follow them within a cycle are seen
  logic         rst_n_next;
  logic         rx_valid_next;
  logic [255:0] rx_data_next;
  logic         rx_sop_next;
  logic         rx_eop_next;
  logic [4:0]   rx_bytes_next;
  logic [3:0]   rx_port_next;
  logic [5:0]   rx_seq_next;
  logic [13:0]  rx_mtu_next;
  logic         tx_ready_next;
  logic         middle_rx_ready;
  logic         middle_tx_valid;
  bit           middle_seen;

  frg_worker_model model;
  rx_beat_t        rx_queue[$];
  logic [31:0]     random_state;
  logic [31:0]     timing_state;
  logic [5:0]      next_seq[16];

  int       cycle;
  int       errors;
  int       generated;
  int       accepted_packets;
  int       finished_packets;
  bit       rx_open;
  int       rx_beats_in_packet;
  int       tx_beats;
  int       rx_beats;
  int       quiet_cycles;
  int       free_cycles;
  int       idle_wait;
  int       stall_left;
  int       resets_done;
  int       reset_age;
  bit       in_reset;
  int       reset_mode;
  tx_view_t previous;
  bit       previous_stalled;
  int       first_tx_cycle;
  int       last_tx_cycle;
  realtime  first_tx_time;
  realtime  last_tx_time;
  int       next_report;
  bit       finished;
  int       reported_packet;
  int       overlaps;
  int       packet_gap;
  int       fragment_gap;
  int       paced_fragments;
  int       stated_beats[int];
  int       taken_beats[int];
  bit       long_tail[int];
  int       tail_beats;
  int       ready_cycle[int];
  int       complete_cycle[int];
  int       started_packet;
  int       release_cycle;
  int       start_wait;
  int       pause_left;
  int       ready_low_cycle;
  int       edge_packets;
  int       stall_packet;
  int       stall_mark;

  // Draw reproducible numbers
  function automatic logic [31:0] random_word();
    logic [31:0] state;
    state = random_state;
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    random_state = state;
    return state;
  endfunction

  function automatic int random_range(input int low, input int high);
    if (high <= low) begin
      return low;
    end
    return low + int'(random_word() % 32'(high - low + 1));
  endfunction

  function automatic bit chance(input int percent);
    return int'(random_word() % 32'd100) < percent;
  endfunction

  // Draw handshake timing from its own sequence, so packets depend on the seed alone
  function automatic int timing_below(input int limit);
    logic [31:0] state;
    state = timing_state;
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    timing_state = state;
    return int'(state % 32'(limit));
  endfunction

  function automatic logic [255:0] random_beat();
    logic [255:0] value;
    for (int w = 0; w < 8; w++) begin
      value[32 * w +: 32] = random_word();
    end
    return value;
  endfunction

  function automatic int smaller(input int a, input int b);
    return (a < b) ? a : b;
  endfunction

  function automatic int larger(input int a, input int b);
    return (a > b) ? a : b;
  endfunction

  // Report a miss
  function automatic void fail(input string message);
    if (finished) begin
      return;
    end
    errors = errors + 1;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors >= MOST_ERRORS) begin
      finish_run();
    end
  endfunction

  function automatic void finish_run();
    if (finished) begin
      return;
    end
    finished = 1;
    $display("RESULT test=%s seed=%0d cycles=%0d packets=%0d edge=%0d fragments=%0d cut=%0d rx_beats=%0d tx_beats=%0d resets=%0d start_wait=%0d paced=%0d tail=%0d rewinds=%0d errors=%0d",
             test, seed, cycle, model.packets, edge_packets, model.fragments, model.cut_packets, rx_beats, tx_beats, resets_done,
             start_wait, paced_fragments, tail_beats, model.rewinds, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  // Choose the settings of the run
  function automatic void set_profile();
    packet_count = 360;
    size_min = 69;
    size_max = 9216;
    mtu_min = 68;
    mtu_max = 9216;
    near_mtu_pct = 30;
    ihl_min = 5;
    ihl_max = 15;
    option_pct = 70;
    fragmented_pct = 25;
    truncate_pct = 8;
    overlong_pct = 8;
    gap_pct = 20;
    ready_pct = 80;
    stall_pct = 0;
    reset_count = 0;
    phase_length = 0;
    cycle_limit = 200000;
    edge_pct = 0;
    low_mtu_pct = 0;
    huge_pct = 0;
    end_stall_pct = 0;
    rewind_pct = 0;
    if (test == "workload") begin
      packet_count = 20;
      size_min = 9000;
      size_max = 9000;
      mtu_min = 1500;
      mtu_max = 1500;
      near_mtu_pct = 0;
      ihl_min = 5;
      ihl_max = 5;
      option_pct = 0;
      fragmented_pct = 0;
      truncate_pct = 0;
      overlong_pct = 0;
      gap_pct = 0;
      ready_pct = 100;
    end else if (test == "random") begin
      phase_length = 1500;
    end else if (test == "truncated") begin
      packet_count = 600;
      size_max = 3000;
      truncate_pct = 50;
      overlong_pct = 40;
      edge_pct = 30;
    end else if (test == "mtu68") begin
      packet_count = 200;
      size_max = 1200;
      mtu_max = 68;
      near_mtu_pct = 40;
      ihl_min = 13;
      truncate_pct = 10;
      low_mtu_pct = 30;
    end else if (test == "backpressure") begin
      packet_count = 100;
      size_max = 5000;
      gap_pct = 50;
      ready_pct = 15;
      stall_pct = 2;
      cycle_limit = 500000;
    end else if (test == "reset") begin
      packet_count = 300;
      size_max = 3000;
      reset_count = 16;
    end else if (test == "options") begin
      packet_count = 800;
      size_max = 1600;
      mtu_max = 700;
      ihl_min = 6;
      option_pct = 100;
      near_mtu_pct = 50;
    end else if (test == "small") begin
      packet_count = 1500;
      size_max = 700;
      near_mtu_pct = 80;
      gap_pct = 5;
      ready_pct = 95;
    end else if (test == "jumbo") begin
      packet_count = 60;
      size_min = 6000;
      mtu_min = 576;
      huge_pct = 10;
      end_stall_pct = 100;
      rewind_pct = 25;
      gap_pct = 10;
      ready_pct = 70;
      stall_pct = 1;
    end else begin
      $display("ERROR: unknown test %s", test);
      errors = errors + 1;
      finish_run();
    end
  endfunction

  // Fill bytes 20 to h1 with options
  function automatic void add_options(input int h1);
    int index;
    int room;
    int choice;
    int length;
    if (!chance(option_pct)) begin
      while (model.packet.size() < h1) begin
        model.packet.push_back(chance(50) ? 8'h01 : 8'h00);
      end
      return;
    end
    index = 20;
    while (index < h1) begin
      room = h1 - index;
      choice = random_range(0, 99);
      if (choice < 12 || room < 2) begin
        model.packet.push_back(8'h01);
        index = index + 1;
      end else if (choice < 17) begin
        model.packet.push_back(8'h00);
        index = index + 1;
        while (index < h1) begin
          model.packet.push_back(8'(random_word()));
          index = index + 1;
        end
      end else if (choice < 22) begin
        model.packet.push_back(8'(random_range(2, 255)) | (chance(50) ? 8'h80 : 8'h00));
        length = chance(50) ? random_range(0, 1) : random_range(room + 1, 255);
        model.packet.push_back(8'(length));
        index = index + 2;
        while (index < h1) begin
          model.packet.push_back(8'(random_word()));
          index = index + 1;
        end
      end else begin
        length = random_range(2, smaller(room, chance(70) ? 12 : 40));
        if (chance(50)) begin
          model.packet.push_back(8'h80 | 8'(random_range(0, 127)));
        end else begin
          model.packet.push_back(8'(random_range(2, 127)));
        end
        model.packet.push_back(8'(length));
        for (int k = 2; k < length; k++) begin
          model.packet.push_back(8'(random_word()));
        end
        index = index + length;
      end
    end
  endfunction

  // Fill bytes 20 to h1 with options that are all copied
  function automatic void add_copied_options(input int h1);
    int index;
    int length;
    index = 20;
    while (index < h1) begin
      length = random_range(2, h1 - index);
      if (h1 - index - length == 1) begin
        length = h1 - index;
      end
      model.packet.push_back(8'h80 | 8'(random_range(0, 127)));
      model.packet.push_back(8'(length));
      for (int k = 2; k < length; k++) begin
        model.packet.push_back(8'(random_word()));
      end
      index = index + length;
    end
  endfunction

  // Pick a length that ends the packet early, often on a fragment boundary
  function automatic int short_length(input int h1, input int total, input int mtu);
    int h2;
    int p1;
    int p2;
    int boundary;
    int choice;
    h2 = model.later_header_length(h1);
    p1 = model.piece_length(mtu, h1);
    p2 = model.piece_length(mtu, h2);
    boundary = h1 + p1 + p2 * random_range(0, (total - h1 - p1) / p2);
    choice = random_range(0, 5);
    case (choice)
      0: return h1;
      1: return total - 1;
      2: return larger(h1, smaller(total - 1, boundary));
      3: return larger(h1, smaller(total - 1, boundary + 1));
      4: return larger(h1, smaller(total - 1, boundary - 1));
      default: return random_range(h1, total - 1);
    endcase
  endfunction

  // Choose the identification so that the first fragment's checksum comes out as 0000
  function automatic void zero_first_checksum(input int h1, input int mtu);
    logic [31:0] sum;
    logic [15:0] word;
    int first_total;
    first_total = h1 + model.piece_length(mtu, h1);
    sum = 32'd0;
    for (int k = 0; k < h1; k += 2) begin
      word = {model.packet[k], model.packet[k + 1]};
      if (k == 2) begin
        word = 16'(first_total);
      end else if (k == 4 || k == 10) begin
        word = 16'h0000;
      end else if (k == 6) begin
        word = word | 16'h2000;
      end
      sum = sum + {16'h0000, word};
    end
    while (sum[31:16] != 16'h0000) begin
      sum = {16'h0000, sum[15:0]} + {16'h0000, sum[31:16]};
    end
    word = ~sum[15:0];
    model.packet[4] = word[15:8];
    model.packet[5] = word[7:0];
  endfunction

  // Make one packet, queue its beats and the expected fragments
  function automatic void make_packet();
    int ihl;
    int h1;
    int h2;
    int total;
    int effective_total;
    int mtu;
    int port;
    int received;
    int offset;
    int beats;
    int kind;
    int opening_beat;
    bit more_fragments;
    bit rewind;
    rx_beat_t beat;

    // Pick an input outside the worker's contract now and then
    kind = -1;
    if (chance(edge_pct)) begin
      kind = random_range(0, 5);
      edge_packets = edge_packets + 1;
    end

    ihl = random_range(ihl_min, ihl_max);
    if (kind == 1) begin
      ihl = random_range(5, 8);
    end

    // Start most later fragments three beats back, with 60-byte headers throughout and pieces of 32n + 8 bytes
    rewind = (rewind_pct > 0) && chance(rewind_pct);
    if (rewind) begin
      ihl = 15;
    end
    h1 = 4 * ihl;
    total = random_range(size_min, size_max);
    if (chance(huge_pct)) begin
      total = random_range(32829, 65535);
    end
    if (chance(near_mtu_pct)) begin
      mtu = total - random_range(1, 40);
    end else begin
      mtu = random_range(mtu_min, smaller(mtu_max, total - 1));
    end
    mtu = smaller(larger(mtu, mtu_min), smaller(mtu_max, total - 1));
    if (rewind) begin
      mtu = 100 + 32 * random_range(0, 2);
    end
    case (kind)
      0: begin
        total = random_range(0, h1 - 1);
        mtu = random_range(68, 1500);
      end
      1: begin
        total = random_range(h1, 32);
        mtu = random_range(68, 1500);
      end
      2: begin
        ihl = random_range(0, 4);
        h1 = 20;
      end
      default: begin
      end
    endcase
    port = random_range(0, 15);
    more_fragments = 0;
    offset = 0;
    if (chance(fragmented_pct)) begin
      more_fragments = chance(60);
      offset = random_range(chance(20) ? 0 : 1, 8190 - total / 8);
    end

    // Fixed header
    model.packet.delete();
    model.packet.push_back(8'h40 | 8'(ihl));
    model.packet.push_back(8'(random_word()));
    model.packet.push_back(8'(total >> 8));
    model.packet.push_back(8'(total));
    model.packet.push_back(8'(random_word()));
    model.packet.push_back(8'(random_word()));
    model.packet.push_back({chance(15) ? 1'b1 : 1'b0, 1'b0, more_fragments, 5'(offset >> 8)});
    model.packet.push_back(8'(offset));
    for (int k = 8; k < 20; k++) begin
      model.packet.push_back(8'(random_word()));
    end
    if (rewind) begin
      add_copied_options(h1);
    end else begin
      add_options(h1);
    end

    // Bring the MTU below 68, often to within 8 bytes of a header length
    if (kind == 5 || chance(low_mtu_pct)) begin
      h2 = model.later_header_length(h1);
      case (random_range(0, 2))
        0: mtu = h2 + random_range(0, 7);
        1: mtu = h1 + random_range(0, 7);
        default: mtu = random_range(0, 67);
      endcase
    end

    // Push the checksum sums to their corners now and then
    if (chance(8)) begin
      foreach (model.packet[k]) begin
        if (k == 1 || k == 4 || k == 5 || k >= 8) begin
          model.packet[k] = 8'hff;
        end
      end
    end
    if (chance(5)) begin
      zero_first_checksum(h1, mtu);
    end

    // Payload and length as received
    received = total;
    effective_total = larger(total, h1);
    if (kind == 0 || kind == 1) begin
      case (random_range(0, 2))
        0: received = random_range(1, effective_total);
        1: received = effective_total + random_range(0, 40);
        default: received = effective_total + (chance(50) ? random_range(4000, 4400) : random_range(33, 3999));
      endcase
    end else if (chance(truncate_pct)) begin
      received = short_length(h1, total, mtu);
    end else if (chance(overlong_pct)) begin
      received = total + (chance(70) ? random_range(1, 40) : random_range(41, 300));
    end
    while (model.packet.size() < received) begin
      model.packet.push_back(8'(random_word()));
    end
    while (model.packet.size() > received) begin
      void'(model.packet.pop_back());
    end

    // Receive beats; the first fragment can start once the first two beats are in
    beats = (received + 31) / 32;
    opening_beat = smaller(2, beats) - 1;
    for (int b = 0; b < beats; b++) begin
      beat.data = random_beat();
      for (int i = 0; i < 32; i++) begin
        if (32 * b + i < received) begin
          beat.data[8 * i +: 8] = model.packet[32 * b + i];
        end
      end
      beat.sop = (b == 0) || (kind == 3 && chance(30));
      beat.eop = (b == beats - 1);
      beat.bytes = (b == beats - 1) ? 5'(received % 32) : 5'd0;
      beat.port = 4'(port);
      beat.seq = next_seq[port];
      beat.mtu = 14'(mtu);
      beat.packet = model.packets;
      beat.pause = 0;
      beat.opens = (b == opening_beat);
      if (b == 1 && (kind == 0 || kind == 1)) begin
        beat.pause = random_range(20, 300);
      end
      rx_queue.push_back(beat);
    end

    // Beats between packets
    if (kind == 4) begin
      for (int k = random_range(1, 3); k > 0; k--) begin
        beat.data = random_beat();
        beat.sop = 1'b0;
        beat.eop = chance(50);
        beat.bytes = 5'(random_range(0, 31));
        beat.packet = -1;
        beat.pause = 0;
        beat.opens = 0;
        rx_queue.push_back(beat);
      end
    end

    stated_beats[model.packets] = (effective_total + 31) / 32;
    if ((kind == 0 || kind == 1) && received - effective_total >= 4000) begin
      long_tail[model.packets] = 1;
    end
    model.add_packet(port, int'(next_seq[port]), mtu);
    next_seq[port] = next_seq[port] + 6'd1;
    generated = generated + 1;
  endfunction

  // Compare one sent beat with the model
  function automatic void check_beat();
    frg_beat_t want;
    logic [4:0] want_bytes;
    int count;
    int errors_before;
    string where;
    string place;
    if (model.expected.size() == 0) begin
      fail($sformatf("beat sent with no fragment expected (sop %0d eop %0d port %0d seq %0d)", tx_sop, tx_eop, tx_port, tx_seq));
      return;
    end
    want = model.expected.pop_front();
    where = $sformatf("packet %0d fragment %0d beat %0d", want.packet, want.fragment, want.beat);
    errors_before = errors;
    if (int'(want.packet) >= accepted_packets) begin
      fail($sformatf("%s sent before its first beat was taken", where));
    end
    count = int'(want.count);
    want_bytes = want.eop ? 5'(count % 32) : 5'd0;
    if (tx_sop !== want.sop || tx_eop !== want.eop) begin
      fail($sformatf("%s: sop/eop %0d/%0d, expected %0d/%0d", where, tx_sop, tx_eop, want.sop, want.eop));
    end
    if (tx_bytes !== want_bytes) begin
      fail($sformatf("%s: bytes %0d, expected %0d", where, tx_bytes, want_bytes));
    end
    if (tx_port !== want.port || tx_seq !== want.seq) begin
      fail($sformatf("%s: port/seq %0d/%0d, expected %0d/%0d", where, tx_port, tx_seq, want.port, want.seq));
    end
    if (want.eop && (tx_last !== want.last || tx_error !== want.error)) begin
      fail($sformatf("%s: last/error %0d/%0d, expected %0d/%0d", where, tx_last, tx_error, want.last, want.error));
    end
    for (int i = 0; i < 32; i++) begin
      if (tx_data[8 * i +: 8] !== want.data[8 * i +: 8]) begin
        place = (i < count) ? $sformatf("fragment byte %0d", 32 * int'(want.beat) + i) : "past tx_bytes";
        fail($sformatf("%s: byte %0d of the beat (%s) is %02h, expected %02h", where, i, place, tx_data[8 * i +: 8],
                       want.data[8 * i +: 8]));
        break;
      end
    end
    if (errors > errors_before && reported_packet != int'(want.packet)) begin
      reported_packet = int'(want.packet);
      $display("  packet %0d: %s", want.packet, model.summary[int'(want.packet)]);
    end
    if (want.eop && want.last) begin
      finished_packets = finished_packets + 1;
    end
  endfunction

  // Offer the next beat, holding one not taken, and set tx_ready
  function automatic void drive_inputs(input bit rx_fire, input bit at_once);
    bit offer;
    if (rx_queue.size() > 0 && !(rx_valid && !rx_fire) && rx_queue[0].pause > 0 && pause_left == 0) begin
      pause_left = rx_queue[0].pause;
      rx_queue[0].pause = 0;
    end
    if (pause_left > 0) begin
      pause_left = pause_left - 1;
    end
    offer = rx_queue.size() > 0 && pause_left == 0 && (at_once || (rx_valid && !rx_fire) || timing_below(100) >= gap_pct);
    if (offer) begin
      rx_valid_next = 1'b1;
      rx_data_next = rx_queue[0].data;
      rx_sop_next = rx_queue[0].sop;
      rx_eop_next = rx_queue[0].eop;
      rx_bytes_next = rx_queue[0].bytes;
      rx_port_next = rx_queue[0].port;
      rx_seq_next = rx_queue[0].seq;
      rx_mtu_next = rx_queue[0].mtu;
    end else begin
      rx_valid_next = 1'b0;
      rx_data_next = {8{32'(timing_below(1 << 30))}};
      rx_sop_next = timing_below(2) == 1;
      rx_eop_next = timing_below(2) == 1;
      rx_bytes_next = 5'(timing_below(32));
    end

    // Backpressure, with long stalls in some runs
    if (stall_left > 0) begin
      stall_left = stall_left - 1;
      tx_ready_next = 1'b0;
    end else if (timing_below(100) < stall_pct) begin
      stall_left = 20 + timing_below(281);
      tx_ready_next = 1'b0;
    end else begin
      tx_ready_next = timing_below(100) < ready_pct;
    end
  endfunction

  // Start a reset in the middle of traffic
  function automatic void start_reset();
    string moment;
    case (reset_mode)
      0: moment = "mid-packet on receive";
      1: moment = "mid-fragment on transmit";
      default: moment = "first beat just taken";
    endcase
    $display("cycle %0d: reset of 8 cycles (%s), %0d beats still expected", cycle, moment, model.expected.size());
    rst_n_next = 1'b0;
    rx_valid_next = 1'b0;
    in_reset = 1;
    reset_age = 0;
    rx_queue.delete();
    pause_left = 0;
    model.expected.delete();
    accepted_packets = model.packets;
    finished_packets = model.packets;
    rx_open = 0;
    resets_done = resets_done + 1;
    reset_mode = (reset_mode + 1) % 3;
  endfunction

  // Check the model on worked examples before the run
  function automatic void check_model();
    frg_worker_model example;
    logic [7:0] header[20];
    logic [7:0] options[8];
    frg_beat_t beat;
    int h2;

    // Header of the usual checksum example, DF cleared, cut to MTU 68
    header = '{8'h45, 8'h00, 8'h00, 8'h73, 8'h00, 8'h00, 8'h00, 8'h00, 8'h40, 8'h11,
               8'hb8, 8'h61, 8'hc0, 8'ha8, 8'h00, 8'h01, 8'hc0, 8'ha8, 8'h00, 8'hc7};
    example = new();
    foreach (header[k]) begin
      example.packet.push_back(header[k]);
    end
    for (int k = 20; k < 115; k++) begin
      example.packet.push_back(8'(k));
    end
    example.add_packet(3, 9, 68);
    if (example.fragments != 2 || example.expected.size() != 6) begin
      fail($sformatf("model example: %0d fragments in %0d beats, expected 2 in 6", example.fragments, example.expected.size()));
      return;
    end
    beat = example.expected[0];
    if (beat.data[31:16] != 16'h4400 || beat.data[63:48] != 16'h0020 || beat.data[95:80] != 16'h90d8 || beat.data[167:160] != 8'h14) begin
      fail($sformatf("model example: first header length %h flags %h checksum %h", beat.data[31:16], beat.data[63:48], beat.data[95:80]));
    end
    beat = example.expected[3];
    if (beat.data[31:16] != 16'h4300 || beat.data[63:48] != 16'h0600 || beat.data[95:80] != 16'h8bf8 || beat.data[167:160] != 8'h44) begin
      fail($sformatf("model example: second header length %h flags %h checksum %h", beat.data[31:16], beat.data[63:48], beat.data[95:80]));
    end
    if (example.expected[5].count != 6'd3 || !example.expected[5].last || example.expected[2].count != 6'd4) begin
      fail("model example: wrong byte counts or last flag");
    end

    // Option filter: router alert is copied, record route is not
    options = '{8'h94, 8'h04, 8'h00, 8'h00, 8'h07, 8'h03, 8'h04, 8'h01};
    example.packet.delete();
    for (int k = 0; k < 20; k++) begin
      example.packet.push_back(8'h00);
    end
    foreach (options[k]) begin
      example.packet.push_back(options[k]);
    end
    h2 = example.later_header_length(28);
    if (h2 != 24 || example.copied.size() != 4 || example.copied[0] != 8'h94) begin
      fail($sformatf("model example: h2 %0d with %0d copied bytes, expected 24 with 4", h2, example.copied.size()));
    end

    // End of list stops the filter
    example.packet[20] = 8'h00;
    example.packet[21] = 8'h94;
    h2 = example.later_header_length(28);
    if (h2 != 20) begin
      fail($sformatf("model example: h2 %0d after end of list, expected 20", h2));
    end
  endfunction

  // Apply the inputs chosen at the last rising edge
  function automatic void apply_inputs();
    rst_n = rst_n_next;
    rx_valid = rx_valid_next;
    rx_data = rx_data_next;
    rx_sop = rx_sop_next;
    rx_eop = rx_eop_next;
    rx_bytes = rx_bytes_next;
    rx_port = rx_port_next;
    rx_seq = rx_seq_next;
    rx_mtu = rx_mtu_next;
    tx_ready = tx_ready_next;
  endfunction

  // Clock
  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.941;
    end
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // Start
  initial begin
    if (!$value$plusargs("test=%s", test)) begin
      test = "random";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state = 32'h9e3779b9 ^ (32'(seed) * 32'h01000193);
    timing_state = 32'h7f4a7c15 ^ (32'(seed) * 32'h0019660d);
    if (random_state == 32'd0) begin
      random_state = 32'h1;
    end
    if (timing_state == 32'd0) begin
      timing_state = 32'h1;
    end
    model = new();
    finished = 0;
    errors = 0;
    cycle = 0;
    generated = 0;
    accepted_packets = 0;
    finished_packets = 0;
    rx_open = 0;
    rx_beats_in_packet = 0;
    tx_beats = 0;
    rx_beats = 0;
    quiet_cycles = 0;
    free_cycles = 0;
    idle_wait = 0;
    stall_left = 0;
    resets_done = 0;
    reset_mode = 0;
    previous = '0;
    previous_stalled = 0;
    first_tx_cycle = -1;
    reported_packet = -1;
    overlaps = 0;
    packet_gap = 0;
    fragment_gap = 0;
    paced_fragments = 0;
    tail_beats = 0;
    last_tx_cycle = -1;
    next_report = 2000;
    started_packet = -1;
    release_cycle = 0;
    start_wait = 0;
    pause_left = 0;
    ready_low_cycle = 0;
    edge_packets = 0;
    stall_packet = -1;
    stall_mark = 0;
    for (int p = 0; p < 16; p++) begin
      next_seq[p] = 6'(random_range(0, 63));
    end
    set_profile();
    check_model();
    if ($value$plusargs("cycle_limit=%d", cycle_limit)) begin
      $display("cycle limit %0d", cycle_limit);
    end
    $display("test %s seed %0d period %0.3f ns: %0d packets", test, seed, period_ns, packet_count);

    in_reset = 1;
    reset_age = 0;
    middle_seen = 0;
    rst_n_next = 1'b0;
    rx_valid_next = 1'b0;
    rx_data_next = random_beat();
    rx_sop_next = 1'b0;
    rx_eop_next = 1'b0;
    rx_bytes_next = 5'd0;
    rx_port_next = 4'd0;
    rx_seq_next = 6'd0;
    rx_mtu_next = 14'd1500;
    tx_ready_next = 1'b0;
    apply_inputs();
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = 4'd0;
  end

  // Watchdog on simulated time
  initial begin
    #1;
    #(period_ns * real'(cycle_limit + 1000));
    fail("watchdog: the run did not end");
    finish_run();
  end

  // Sample the handshake outputs, then change the inputs
  always @(negedge clk) begin
    middle_rx_ready = rx_ready;
    middle_tx_valid = tx_valid;
    middle_seen = !in_reset && rst_n === 1'b1;
    apply_inputs();
  end

  // Check and drive at each edge
  always @(posedge clk) begin
    bit rx_fire;
    bit tx_fire;
    bit held;
    int gap;
    int delay;
    int packet;
    tx_view_t now;

    cycle = cycle + 1;
    now = {tx_valid, tx_data, tx_sop, tx_eop, tx_last, tx_error, tx_bytes, tx_port, tx_seq};

    if (in_reset) begin
      // Outputs settle one edge into the reset
      reset_age = reset_age + 1;
      if (reset_age >= 2 && (rx_ready !== 1'b0 || tx_valid !== 1'b0)) begin
        fail($sformatf("in reset: rx_ready %b tx_valid %b, expected both 0", rx_ready, tx_valid));
      end
      previous_stalled = 0;

      // Release and offer traffic in the same cycle
      if (reset_age >= (resets_done == 0 ? 10 : 8)) begin
        in_reset = 0;
        rst_n_next = 1'b1;
        release_cycle = cycle;
        quiet_cycles = 0;
        free_cycles = 0;
        idle_wait = 0;
        while (rx_queue.size() < 64 && generated < packet_count) begin
          make_packet();
        end
        drive_inputs(0, 1);
      end
    end else begin
      rx_fire = rx_valid && rx_ready === 1'b1;
      tx_fire = tx_valid === 1'b1 && tx_ready;
      held = rx_open || (accepted_packets != finished_packets);

      // Handshake outputs hold through the cycle
      if (middle_seen && (rx_ready !== middle_rx_ready || tx_valid !== middle_tx_valid)) begin
        fail($sformatf("rx_ready or tx_valid changed between clock edges (%b%b, then %b%b)", middle_rx_ready, middle_tx_valid, rx_ready, tx_valid));
      end

      // Control outputs are known
      if ($isunknown({rx_ready, tx_valid, idle})) begin
        fail($sformatf("unknown control output: rx_ready %b tx_valid %b idle %b", rx_ready, tx_valid, idle));
      end
      if (tx_valid === 1'b1 && $isunknown({tx_sop, tx_eop, tx_bytes, tx_port, tx_seq})) begin
        fail("unknown tx field with tx_valid");
      end

      // Held beat does not change
      if (previous_stalled && now !== previous) begin
        fail($sformatf("tx changed while stalled: valid %b sop %b eop %b bytes %0d (was valid %b sop %b eop %b bytes %0d), data %s",
                       now.valid, now.sop, now.eop, now.bytes, previous.valid, previous.sop, previous.eop, previous.bytes,
                       now.data === previous.data ? "same" : "changed"));
      end
      previous = now;
      previous_stalled = (tx_valid === 1'b1) && !tx_ready;

      // Nothing offered beyond the model
      if (tx_valid === 1'b1 && !tx_fire && model.expected.size() == 0) begin
        fail("tx_valid with no fragment expected");
      end

      // Idle follows what the worker holds
      if (held && idle === 1'b1) begin
        fail($sformatf("idle high while a packet is held (%0d taken, %0d finished, receive open %0d)",
                       accepted_packets, finished_packets, rx_open));
      end
      if (!held && idle !== 1'b1) begin
        idle_wait = idle_wait + 1;
        if (idle_wait == IDLE_DELAY) begin
          fail($sformatf("idle low for %0d cycles with no packet held", IDLE_DELAY));
        end
      end else begin
        idle_wait = 0;
      end

      // Start a packet's first fragment soon after its first beats are in and the packet before it has left
      if (tx_valid === 1'b1 && model.expected.size() > 0 && model.expected[0].sop && model.expected[0].fragment == 0 &&
          int'(model.expected[0].packet) != started_packet) begin
        started_packet = int'(model.expected[0].packet);
        if (ready_cycle.exists(started_packet)) begin
          delay = cycle - larger(ready_cycle[started_packet], larger(last_tx_cycle, release_cycle));
          start_wait = larger(start_wait, delay);
          if (delay > START_LIMIT) begin
            fail($sformatf("packet %0d: first fragment offered %0d cycles after it could start, more than %0d",
                           started_packet, delay, START_LIMIT));
          end
        end
      end

      // Send a fragment without holes once its packet is in and tx_ready has stayed high
      if (tx_ready !== 1'b1) begin
        ready_low_cycle = cycle;
      end
      if (tx_valid !== 1'b1 && model.expected.size() > 0 && !model.expected[0].sop && cycle - ready_low_cycle > FILL_DELAY) begin
        packet = int'(model.expected[0].packet);
        if (complete_cycle.exists(packet) && cycle - complete_cycle[packet] > FILL_DELAY) begin
          fail($sformatf("tx_valid low inside packet %0d fragment %0d, before beat %0d, %0d cycles after the packet's last beat was taken",
                         packet, model.expected[0].fragment, model.expected[0].beat, cycle - complete_cycle[packet]));
        end
      end

      // Idle before a later fragment exactly as the fragment geometry gives, once the packet is in and tx_ready has stayed high
      if (tx_fire && tx_sop && last_tx_cycle >= 0 && model.expected.size() > 0 && model.expected[0].fragment > 0 &&
          ready_low_cycle < last_tx_cycle - PACE_DELAY) begin
        packet = int'(model.expected[0].packet);
        gap = cycle - last_tx_cycle - 1;
        if (complete_cycle.exists(packet) && complete_cycle[packet] < last_tx_cycle - FILL_DELAY) begin
          paced_fragments = paced_fragments + 1;
          if (gap != int'(model.expected[0].pause)) begin
            fail($sformatf("packet %0d fragment %0d: %0d idle cycles before it with tx_ready high, expected %0d", packet,
                           model.expected[0].fragment, gap, model.expected[0].pause));
          end
        end
      end

      // Transmit, idle in the workload only where a first fragment's header goes in
      if (tx_fire) begin
        if (test == "workload" && last_tx_cycle >= 0 && model.expected.size() > 0) begin
          gap = cycle - last_tx_cycle - 1;
          if (!(model.expected[0].sop && model.expected[0].fragment == 0) && gap > 0) begin
            fail($sformatf("%0d idle cycles with tx_ready high inside packet %0d, before fragment %0d beat %0d", gap,
                           model.expected[0].packet, model.expected[0].fragment, model.expected[0].beat));
          end else if (model.expected[0].fragment == 0) begin
            packet_gap = larger(packet_gap, gap);
          end else begin
            fragment_gap = larger(fragment_gap, gap);
          end
        end
        check_beat();
        tx_beats = tx_beats + 1;
        if (first_tx_cycle < 0) begin
          first_tx_cycle = cycle;
          first_tx_time = $realtime;
        end
        last_tx_cycle = cycle;
        last_tx_time = $realtime;
      end

      // Stall transmit for long just before a packet's last beats, while the next packet streams in
      if (tx_fire && end_stall_pct > 0 && model.expected.size() > 0 && int'(model.expected[0].packet) != stall_packet) begin
        packet = int'(model.expected[0].packet);
        gap = 0;
        while (gap < model.expected.size() && int'(model.expected[gap].packet) == packet && gap <= 8) begin
          gap = gap + 1;
        end
        if (stall_mark == 0) begin
          stall_mark = 2 + timing_below(7);
        end
        if (gap == stall_mark) begin
          stall_packet = packet;
          stall_mark = 0;
          if (timing_below(100) < end_stall_pct) begin
            stall_left = 150 + timing_below(151);
          end
        end
      end

      // Drop beats past the stated length without using room, while the packets held fit the staging memory
      if (rx_open && rx_beats_in_packet > stated_beats[accepted_packets - 1] + TAIL_DELAY) begin
        gap = 0;
        for (int p = finished_packets; p < accepted_packets; p++) begin
          gap = gap + smaller(taken_beats[p], stated_beats[p]);
        end
        if (gap <= TAIL_ROOM) begin
          tail_beats = tail_beats + 1;
          if (rx_ready !== 1'b1) begin
            fail($sformatf("packet %0d: rx_ready low at beat %0d, past its %0d stated beats, with %0d stated beats held",
                           accepted_packets - 1, rx_beats_in_packet + 1, stated_beats[accepted_packets - 1], gap));
          end
        end
      end

      // Receive, ignoring rx_sop inside a packet and beats outside one
      if (rx_fire) begin
        if (rx_sop && !rx_open) begin
          if (accepted_packets != finished_packets) begin
            overlaps = overlaps + 1;
          end
          accepted_packets = accepted_packets + 1;
          rx_open = 1;
          rx_beats_in_packet = 0;

          // Stall transmit behind an older packet while a long tail streams in
          if (long_tail.exists(rx_queue[0].packet) && model.expected.size() > 1 &&
              int'(model.expected[1].packet) != rx_queue[0].packet) begin
            stall_left = TAIL_STALL;
          end
        end
        if (rx_open) begin
          rx_beats_in_packet = rx_beats_in_packet + 1;
          taken_beats[accepted_packets - 1] = rx_beats_in_packet;
          if (rx_queue[0].opens) begin
            ready_cycle[rx_queue[0].packet] = cycle;
          end
          if (rx_eop) begin
            rx_open = 0;
            complete_cycle[rx_queue[0].packet] = cycle;
          end
        end
        rx_beats = rx_beats + 1;
        void'(rx_queue.pop_front());
      end

      // Progress
      if (rx_fire || tx_fire || (!held && rx_queue.size() == 0)) begin
        free_cycles = 0;
      end else begin
        free_cycles = free_cycles + 1;
        if (free_cycles == STALL_LIMIT) begin
          fail($sformatf("no transfer for %0d cycles: %0d receive beats and %0d transmit beats waiting",
                         STALL_LIMIT, rx_queue.size(), model.expected.size()));
          finish_run();
        end
      end

      // Refill the receive queue
      while (rx_queue.size() < 64 && generated < packet_count) begin
        make_packet();
      end

      // Reset in mid traffic
      if (resets_done < reset_count && generated > ((resets_done + 1) * packet_count) / (reset_count + 1)) begin
        if ((reset_mode == 0 && rx_open && rx_beats_in_packet >= 2 && timing_below(100) < 30) ||
            (reset_mode == 1 && !rx_open && model.expected.size() > 0 && model.expected[0].beat > 0 && timing_below(100) < 30) ||
            (reset_mode == 2 && rx_open && rx_beats_in_packet == 1)) begin
          start_reset();
        end
      end

      if (!in_reset) begin
        drive_inputs(rx_fire, 0);
      end

      // Change the handshake pace: bursts, a trickle that lets the output catch up, and backpressure
      if (phase_length > 0 && cycle % phase_length == 0) begin
        case (timing_below(4))
          0: begin
            gap_pct = 0;
            ready_pct = 100;
          end
          1: begin
            gap_pct = 85;
            ready_pct = 100;
          end
          2: begin
            gap_pct = 10;
            ready_pct = 30;
          end
          default: begin
            gap_pct = 20;
            ready_pct = 80;
          end
        endcase
      end

      // Progress report
      if (cycle >= next_report) begin
        $display("cycle %0d: %0d of %0d packets made, %0d taken, %0d fragments checked, %0d beats sent",
                 cycle, generated, packet_count, accepted_packets, model.fragments, tx_beats);
        next_report = next_report + 5000;
      end

      // End of run
      if (generated >= packet_count && rx_queue.size() == 0 && model.expected.size() == 0 && !held) begin
        quiet_cycles = quiet_cycles + 1;
        if (quiet_cycles == 2 * IDLE_DELAY) begin
          // Back-to-back packets overlap input and output
          if (test == "workload" && overlaps < packet_count - 1) begin
            fail($sformatf("only %0d of %0d packets were taken while an older one was still being sent", overlaps, packet_count - 1));
          end
          if (test == "workload" && last_tx_cycle > first_tx_cycle) begin
            $display("FIGURE worker_beats_per_cycle %0.4f", real'(tx_beats) / real'(last_tx_cycle - first_tx_cycle + 1));
            $display("FIGURE worker_packet_gap_cycles %0d", packet_gap);
            $display("FIGURE worker_fragment_gap_cycles %0d", fragment_gap);
            $display("FIGURE workload_start_ns %0d", longint'(first_tx_time));
            $display("FIGURE workload_end_ns %0d", longint'(last_tx_time));
            $display("FIGURE cycles %0d", cycle);
          end
          finish_run();
        end
      end else begin
        quiet_cycles = 0;
      end
    end

    if (cycle >= cycle_limit) begin
      fail($sformatf("watchdog: %0d cycles", cycle_limit));
      finish_run();
    end
  end

endmodule
