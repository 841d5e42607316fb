// Pool reference model

package frg_pool_model_pkg;

  typedef byte unsigned byte_queue_t[$];

  typedef enum int {
    PATH_PASS,
    PATH_PUNT,
    PATH_WORKER
  } path_t;

  // Seeded generator, the same in every simulator
  class frg_random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0) begin
        state = 64'h1;
      end
      repeat (8) begin
        void'(next());
      end
    endfunction

    function longint unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state;
    endfunction

    function int unsigned below(int unsigned count);
      if (count == 0) begin
        return 0;
      end
      return int'(next() % longint'(count));
    endfunction

    function int unsigned range(int unsigned low, int unsigned high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int unsigned percent);
      return below(100) < percent;
    endfunction
  endclass

  // One packet as the parser offers it
  class frg_packet;
    int unsigned id;
    int unsigned port;
    byte_queue_t data;
    int unsigned gap_percent;
    bit          measure_latency;
    longint      offer_cycle = -1;
    longint      accept_cycle = -1;
    longint      first_beat_cycle = -1;
    longint      last_beat_cycle = -1;
    longint      last_accept_cycle = -1;
    int unsigned items_left;
    bit          idle_at_offer;
    longint      idle_since;
    int          credits_at_offer;
    longint      beats_at_offer;
    longint      hold_since = -1;
  endclass

  // One packet or fragment expected on egress
  class frg_expect;
    frg_packet   source;
    int unsigned port;
    byte_queue_t data;
    bit          punt;
    bit          error;
    bit          first_item;
    bit          last_item;
  endclass

  // Header checksum over a header held in a queue
  function automatic bit [15:0] header_checksum(byte_queue_t header);
    int unsigned sum;
    sum = 0;
    for (int i = 0; i + 1 < header.size(); i += 2) begin
      if (i != 10) begin
        sum += {header[i], header[i + 1]};
      end
    end
    while ((sum >> 16) != 0) begin
      sum = (sum & 32'hFFFF) + (sum >> 16);
    end
    return ~sum[15:0];
  endfunction

  // Options whose copied flag is set, in order, as later fragments carry them
  function automatic byte_queue_t copied_options(byte_queue_t data, int unsigned header_length);
    byte_queue_t copied;
    int unsigned index;
    int unsigned option_length;
    copied = {};
    index = 20;
    while (index < header_length) begin
      if (data[index] == 8'd0) begin
        break;
      end
      if (data[index] == 8'd1) begin
        index += 1;
        continue;
      end
      if (index + 1 >= header_length) begin
        break;
      end
      option_length = data[index + 1];
      if (option_length < 2 || index + option_length > header_length) begin
        break;
      end
      if (data[index][7]) begin
        for (int j = 0; j < option_length; j++) begin
          copied.push_back(data[index + j]);
        end
      end
      index += option_length;
    end
    return copied;
  endfunction

  class frg_pool_model;
    int unsigned mtu [16];
    bit          worker_on;

    int unsigned frag_pkts;
    int unsigned punt_pkts;
    int unsigned error_pkts;
    int unsigned rx_pkts [16];
    int unsigned tx_pkts [16];

    function new();
      reset();
    endfunction

    // Return to the state after rst_n
    function void reset();
      foreach (mtu[p]) begin
        mtu[p] = 1500;
        rx_pkts[p] = 0;
        tx_pkts[p] = 0;
      end
      worker_on = 1'b0;
      frag_pkts = 0;
      punt_pkts = 0;
      error_pkts = 0;
    endfunction

    // Decide the path and the error flag of a passthrough packet
    function path_t classify(frg_packet packet, output bit error);
      int unsigned received;
      int unsigned version;
      int unsigned header_length;
      int unsigned total_length;
      int unsigned first_beat;
      int unsigned port_mtu;
      bit          malformed;
      received = packet.data.size();
      first_beat = (received < 64) ? received : 64;
      version = packet.data[0] >> 4;
      header_length = 4 * (packet.data[0] & 8'h0F);
      total_length = received >= 4 ? {packet.data[2], packet.data[3]} : 0;
      port_mtu = mtu[packet.port];
      error = 1'b0;
      if (version != 4) begin
        return PATH_PASS;
      end
      malformed = header_length < 20 || total_length < header_length || first_beat < header_length;
      if (malformed) begin
        return PATH_PUNT;
      end
      error = received < total_length;
      if (total_length <= port_mtu) begin
        return PATH_PASS;
      end
      if (packet.data[6][6]) begin
        return PATH_PUNT;
      end
      if (port_mtu < 68) begin
        return PATH_PUNT;
      end
      if (!worker_on) begin
        return PATH_PUNT;
      end
      return PATH_WORKER;
    endfunction

    // Cut a packet into the fragments that a worker sends
    function void fragment(frg_packet packet, ref frg_expect items[$]);
      byte_queue_t data;
      byte_queue_t copied;
      int unsigned received;
      int unsigned header_length;
      int unsigned later_length;
      int unsigned total_length;
      int unsigned payload_length;
      int unsigned first_piece;
      int unsigned later_piece;
      int unsigned start;
      int unsigned piece;
      int unsigned offset;
      int unsigned this_header;
      int unsigned this_total;
      bit          original_mf;
      bit          last;
      bit          truncated;
      bit [15:0]   checksum;
      frg_expect   item;
      data = packet.data;
      received = data.size();
      header_length = 4 * (data[0] & 8'h0F);
      total_length = {data[2], data[3]};
      payload_length = total_length - header_length;
      copied = copied_options(data, header_length);
      later_length = 20 + ((copied.size() + 3) / 4) * 4;
      first_piece = ((mtu[packet.port] - header_length) / 8) * 8;
      later_piece = ((mtu[packet.port] - later_length) / 8) * 8;
      original_mf = data[6][5];
      offset = {data[6][4:0], data[7]};
      start = 0;
      last = 1'b0;
      while (!last) begin
        this_header = (start == 0) ? header_length : later_length;
        piece = (start == 0) ? first_piece : later_piece;
        if (start + piece >= payload_length) begin
          piece = payload_length - start;
          last = 1'b1;
        end
        truncated = header_length + start + piece > received;
        this_total = this_header + piece;
        item = new();
        item.source = packet;
        item.port = packet.port;
        item.punt = 1'b0;
        item.data = {};

        // Fixed header fields
        item.data.push_back(8'h40 | 8'(this_header / 4));
        item.data.push_back(data[1]);
        item.data.push_back(8'(this_total >> 8));
        item.data.push_back(8'(this_total));
        item.data.push_back(data[4]);
        item.data.push_back(data[5]);
        item.data.push_back({data[6][7], 1'b0, last ? original_mf : 1'b1, 5'((offset + start / 8) >> 8)});
        item.data.push_back(8'(offset + start / 8));
        item.data.push_back(data[8]);
        item.data.push_back(data[9]);
        item.data.push_back(8'h00);
        item.data.push_back(8'h00);
        for (int i = 12; i < 20; i++) begin
          item.data.push_back(data[i]);
        end

        // Options
        if (start == 0) begin
          for (int i = 20; i < header_length; i++) begin
            item.data.push_back(data[i]);
          end
        end else begin
          foreach (copied[i]) begin
            item.data.push_back(copied[i]);
          end
          while (item.data.size() < later_length) begin
            item.data.push_back(8'h00);
          end
        end
        checksum = header_checksum(item.data);
        item.data[10] = checksum[15:8];
        item.data[11] = checksum[7:0];

        // Payload, zero past the last received byte
        for (int i = 0; i < piece; i++) begin
          if (header_length + start + i < received) begin
            item.data.push_back(data[header_length + start + i]);
          end else begin
            item.data.push_back(8'h00);
          end
        end

        // The fragment that holds the first missing byte ends the packet
        item.error = truncated;
        if (truncated) begin
          last = 1'b1;
        end
        item.last_item = last;
        items.push_back(item);
        start += piece;
      end
    endfunction

    // Predict the egress items of an accepted packet and count its events
    function void predict(frg_packet packet, ref frg_expect items[$]);
      path_t     path;
      bit        error;
      frg_expect item;
      int unsigned first;
      first = items.size();
      path = classify(packet, error);
      rx_pkts[packet.port] += 1;
      if (path == PATH_WORKER) begin
        fragment(packet, items);
        frag_pkts += 1;
      end else begin
        item = new();
        item.source = packet;
        item.port = packet.port;
        item.data = packet.data;
        item.punt = path == PATH_PUNT;
        item.error = error;
        item.last_item = 1'b1;
        items.push_back(item);
        if (item.punt) begin
          punt_pkts += 1;
        end
      end
      packet.items_left = items.size() - first;
      items[first].first_item = 1'b1;
      for (int i = first; i < items.size(); i++) begin
        tx_pkts[packet.port] += 1;
        if (items[i].error) begin
          error_pkts += 1;
        end
      end
    endfunction
  endclass

endpackage
