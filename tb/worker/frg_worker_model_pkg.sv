// Worker reference model

package frg_worker_model_pkg;

  typedef struct packed {
    logic [255:0] data;
    logic [5:0]   count;
    logic         sop;
    logic         eop;
    logic         last;
    logic         error;
    logic [3:0]   port;
    logic [5:0]   seq;
    logic [15:0]  packet;
    logic [15:0]  fragment;
    logic [15:0]  beat;
    logic [1:0]   pause;
  } frg_beat_t;

  class frg_worker_model;

    // Bytes of the packet as received, filled by the caller
    logic [7:0] packet[$];

    frg_beat_t expected[$];
    string summary[int];
    int packets;
    int fragments;
    int cut_packets;
    int rewinds;

    logic [7:0] copied[$];
    logic [7:0] fragment_bytes[$];

    function new();
      packets = 0;
      fragments = 0;
      cut_packets = 0;
      rewinds = 0;
    endfunction

    function int larger(input int a, input int b);
      return (a > b) ? a : b;
    endfunction

    function logic [7:0] packet_byte(input int index);
      if (index < packet.size()) begin
        return packet[index];
      end
      return 8'h00;
    endfunction

    // Collect the options with the copied flag and return h2
    function int later_header_length(input int h1);
      int index;
      int kind;
      int length;
      copied.delete();
      index = 20;
      while (index < h1) begin
        kind = int'(packet_byte(index));
        if (kind == 0) begin
          break;
        end
        if (kind == 1) begin
          index = index + 1;
          continue;
        end
        if (index + 1 >= h1) begin
          break;
        end
        length = int'(packet_byte(index + 1));
        if (length < 2 || index + length > h1) begin
          break;
        end
        if (kind >= 128) begin
          for (int k = 0; k < length; k++) begin
            copied.push_back(packet_byte(index + k));
          end
        end
        index = index + length;
      end
      return 20 + ((copied.size() + 3) / 4) * 4;
    endfunction

    // Payload bytes that fit the MTU behind a header, at least 8
    function int piece_length(input int mtu, input int header_length);
      if (mtu - header_length < 8) begin
        return 8;
      end
      return ((mtu - header_length) / 8) * 8;
    endfunction

    // Fill the checksum of the header in fragment_bytes
    function void set_checksum(input int header_length);
      logic [31:0] sum;
      logic [15:0] result;
      fragment_bytes[10] = 8'h00;
      fragment_bytes[11] = 8'h00;
      sum = 32'd0;
      for (int k = 0; k < header_length; k += 2) begin
        sum = sum + {16'h0000, fragment_bytes[k], fragment_bytes[k + 1]};
      end
      while (sum[31:16] != 16'h0000) begin
        sum = {16'h0000, sum[15:0]} + {16'h0000, sum[31:16]};
      end
      result = ~sum[15:0];
      fragment_bytes[10] = result[15:8];
      fragment_bytes[11] = result[7:0];
    endfunction

    // Split fragment_bytes into beats
    function void push_beats(input int port, input int seq, input int fragment, input bit last, input bit error,
                             input int pause);
      int length;
      int beats;
      frg_beat_t beat;
      length = fragment_bytes.size();
      beats = (length + 31) / 32;
      for (int b = 0; b < beats; b++) begin
        beat = '0;
        for (int i = 0; i < 32; i++) begin
          if (32 * b + i < length) begin
            beat.data[8 * i +: 8] = fragment_bytes[32 * b + i];
          end
        end
        beat.count = (b == beats - 1) ? 6'(length - 32 * b) : 6'd32;
        beat.sop = (b == 0);
        beat.eop = (b == beats - 1);
        beat.last = beat.eop && last;
        beat.error = beat.eop && error;
        beat.port = 4'(port);
        beat.seq = 6'(seq);
        beat.packet = 16'(packets);
        beat.fragment = 16'(fragment);
        beat.beat = 16'(b);
        beat.pause = 2'(pause);
        expected.push_back(beat);
      end
    endfunction

    // Append the expected beats of the packet in packet[]
    function void add_packet(input int port, input int seq, input int mtu);
      int h1;
      int h2;
      int total;
      int received;
      int payload;
      int p1;
      int p2;
      int offset;
      int piece;
      int header_length;
      int index;
      int position;
      int original_offset;
      int new_offset;
      int new_total;
      logic [7:0] flags;
      bit original_mf;
      bit reserved;
      bit last;
      bit missing;
      int start_beat;
      int beats;
      int pause;
      int before_start;
      int before_beats;
      bit before_primed;
      bit primed;

      // Take an IHL below 5 as 5, and raise a total length below the header length to it
      h1 = 4 * int'(packet_byte(0) & 8'h0f);
      if (h1 < 20) begin
        h1 = 20;
      end
      total = {packet_byte(2), packet_byte(3)};
      if (total < h1) begin
        total = h1;
      end
      received = packet.size();
      h2 = later_header_length(h1);
      p1 = piece_length(mtu, h1);
      p2 = piece_length(mtu, h2);
      payload = total - h1;
      original_offset = int'({packet_byte(6) & 8'h1f, packet_byte(7)});
      flags = packet_byte(6);
      original_mf = flags[5];
      reserved = flags[7];

      // Keep a line on the packet for messages
      summary[packets] = $sformatf("port %0d seq %0d mtu %0d total %0d received %0d h1 %0d h2 %0d p1 %0d p2 %0d header", port, seq, mtu,
                                   total, received, h1, h2, p1, p2);
      for (int k = 0; k < h1; k++) begin
        summary[packets] = {summary[packets], $sformatf(" %02h", packet_byte(k))};
      end

      // A packet of header alone still leaves as one fragment
      offset = 0;
      index = 0;
      while (offset < payload || index == 0) begin
        piece = (index == 0) ? p1 : p2;
        if (piece > payload - offset) begin
          piece = payload - offset;
        end
        last = (offset + piece >= payload);
        header_length = (index == 0) ? h1 : h2;

        // Build the header
        fragment_bytes.delete();
        if (index == 0) begin
          for (int k = 0; k < h1; k++) begin
            fragment_bytes.push_back(packet_byte(k));
          end
        end else begin
          for (int k = 0; k < 20; k++) begin
            fragment_bytes.push_back(packet_byte(k));
          end
          foreach (copied[k]) begin
            fragment_bytes.push_back(copied[k]);
          end
          while (fragment_bytes.size() < h2) begin
            fragment_bytes.push_back(8'h00);
          end
        end
        new_total = header_length + piece;
        new_offset = (original_offset + offset / 8) % 8192;
        fragment_bytes[0] = {4'h4, 4'(header_length / 4)};
        fragment_bytes[2] = 8'(new_total >> 8);
        fragment_bytes[3] = 8'(new_total);
        fragment_bytes[6] = {reserved, 1'b0, last ? original_mf : 1'b1, 5'(new_offset >> 8)};
        fragment_bytes[7] = 8'(new_offset);
        set_checksum(header_length);

        // Append the payload and pad what never arrived
        missing = (index == 0 && received < h1);
        for (int k = 0; k < piece; k++) begin
          position = h1 + offset + k;
          if (position < received) begin
            fragment_bytes.push_back(packet[position]);
          end else begin
            fragment_bytes.push_back(8'h00);
            missing = 1;
          end
        end

        // Idle cycles before the fragment with tx_ready high
        // A fragment reads received beats start_beat to start_beat + beats, and needs a read of its own first unless
        // the fragment before it read no further than start_beat + 1. Fewer than three reads delay the next fragment.
        start_beat = (index == 0) ? 0 : (h1 + offset - h2) / 32;
        beats = (header_length + piece + 31) / 32;
        primed = (index == 0) || (start_beat <= before_start + before_beats - 2);
        pause = 0;
        if (index > 0) begin
          pause = int'(primed) + larger(0, 3 - before_beats - int'(before_primed));
          if (start_beat == before_start + before_beats - 3) begin
            rewinds = rewinds + 1;
          end
        end
        before_start = start_beat;
        before_beats = beats;
        before_primed = primed;

        push_beats(port, seq, index, last || missing, missing, pause);
        fragments = fragments + 1;
        if (missing) begin
          cut_packets = cut_packets + 1;
          break;
        end
        offset = offset + piece;
        index = index + 1;
      end
      packets = packets + 1;
    endfunction

  endclass

endpackage
