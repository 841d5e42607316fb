// Pool stimulus

package frg_pool_stim_pkg;

  import frg_pool_model_pkg::*;

  typedef enum int {
    KIND_FITS,
    KIND_FRAGMENT,
    KIND_DF,
    KIND_NOT_IPV4,
    KIND_BAD_IHL,
    KIND_BAD_LENGTH,
    KIND_SHORT_HEADER,
    KIND_TRUNCATED,
    KIND_OVERLONG
  } kind_t;

  typedef enum int {
    OPTIONS_RANDOM,
    OPTIONS_ALL_COPIED,
    OPTIONS_NONE_COPIED,
    OPTIONS_BROKEN,
    OPTIONS_EARLY_END
  } options_t;

  class frg_factory;
    frg_random   rng;
    int unsigned next_id;
    int unsigned gap_percent;
    int unsigned max_size;
    int unsigned options_percent;

    function new(longint unsigned seed);
      rng = new(seed);
      next_id = 0;
      gap_percent = 0;
      max_size = 9216;
      options_percent = 40;
    endfunction

    // Fill the option area between byte 20 and the header end
    function void fill_options(frg_packet packet, int unsigned header_length, options_t style);
      int unsigned index;
      int unsigned room;
      int unsigned length;
      byte unsigned kind;
      index = 20;
      while (index < header_length) begin
        room = header_length - index;
        if (style == OPTIONS_EARLY_END && rng.chance(40)) begin
          packet.data[index] = 8'd0;
          index += 1;
          while (index < header_length) begin
            packet.data[index] = 8'(rng.next());
            index += 1;
          end
          break;
        end
        if (room == 1 || rng.chance(15)) begin
          packet.data[index] = 8'd1;
          index += 1;
          continue;
        end
        length = rng.range(2, room > 12 ? 12 : room);
        case (style)
          OPTIONS_ALL_COPIED: kind = 8'h80 | 8'(rng.range(2, 127));
          OPTIONS_NONE_COPIED: kind = 8'(rng.range(2, 127));
          default: kind = 8'(rng.range(2, 255));
        endcase
        if (kind == 8'h80 || kind == 8'h81) begin
          kind = 8'h83;
        end
        packet.data[index] = kind;
        if (style == OPTIONS_BROKEN && rng.chance(30)) begin
          packet.data[index + 1] = rng.chance(50) ? 8'(rng.below(2)) : 8'(room + rng.range(1, 8));
          index += 2;
          while (index < header_length) begin
            packet.data[index] = 8'(rng.next());
            index += 1;
          end
          break;
        end
        packet.data[index + 1] = 8'(length);
        for (int i = 2; i < length; i++) begin
          packet.data[index + i] = 8'(rng.next());
        end
        index += length;
      end
    endfunction

    // Build a packet with a chosen header and received length
    function frg_packet ipv4(int unsigned port, int unsigned version, int unsigned ihl, int unsigned total_length, int unsigned received, bit df, options_t style);
      frg_packet   packet;
      int unsigned header_length;
      int unsigned offset;
      bit [15:0]   checksum;
      byte_queue_t header;
      packet = new();
      packet.id = next_id;
      next_id += 1;
      packet.port = port;
      packet.gap_percent = gap_percent;
      packet.data = {};
      for (int i = 0; i < received; i++) begin
        packet.data.push_back(8'(rng.next()));
      end
      if (received >= 1) begin
        packet.data[0] = {4'(version), 4'(ihl)};
      end
      if (received >= 4) begin
        packet.data[2] = 8'(total_length >> 8);
        packet.data[3] = 8'(total_length);
      end
      if (received >= 8) begin
        offset = rng.chance(70) ? 0 : rng.below(4096);
        packet.data[6] = {rng.chance(10) ? 1'b1 : 1'b0, df, rng.chance(20) ? 1'b1 : 1'b0, 5'(offset >> 8)};
        packet.data[7] = 8'(offset);
      end
      header_length = 4 * ihl;
      if (version == 4 && ihl > 5 && received >= header_length) begin
        fill_options(packet, header_length, style);
      end
      if (version == 4 && ihl >= 5 && received >= header_length) begin
        header = {};
        for (int i = 0; i < header_length; i++) begin
          header.push_back(packet.data[i]);
        end
        checksum = header_checksum(header);
        packet.data[10] = checksum[15:8];
        packet.data[11] = checksum[7:0];
      end
      return packet;
    endfunction

    // Packet of another protocol, always passed on unchanged
    function frg_packet other(int unsigned port, int unsigned received);
      int unsigned version;
      version = rng.below(16);
      if (version == 4) begin
        version = 6;
      end
      return ipv4(port, version, rng.below(16), rng.range(0, 65535), received, rng.chance(50), OPTIONS_RANDOM);
    endfunction

    function int unsigned pick_size(int unsigned low, int unsigned high);
      if (high > max_size) begin
        high = max_size;
      end
      if (low > high) begin
        low = high;
      end
      if (rng.chance(70) && high > low + 1500) begin
        return rng.range(low, low + 1500);
      end
      return rng.range(low, high);
    endfunction

    // One packet of the given kind for a port with the given MTU
    function frg_packet make(kind_t kind, int unsigned port, int unsigned mtu);
      int unsigned ihl;
      int unsigned total;
      int unsigned low;
      options_t    style;
      ihl = rng.chance(options_percent) ? rng.range(6, 15) : 5;
      style = options_t'(rng.below(5));
      case (kind)
        KIND_FITS: begin
          if (mtu < 20) begin
            return make(KIND_FRAGMENT, port, mtu);
          end
          low = 4 * ihl > 64 ? 4 * ihl : 64;
          if (mtu < low) begin
            ihl = 5;
            low = 20;
          end
          total = pick_size(low, mtu < 9216 ? mtu : 9216);
          return ipv4(port, 4, ihl, total, total, rng.chance(30), style);
        end
        KIND_FRAGMENT, KIND_DF: begin
          low = mtu + 1 > 64 ? mtu + 1 : 64;
          total = pick_size(low, 9216);
          if (total <= mtu) begin
            return make(KIND_FITS, port, mtu);
          end
          return ipv4(port, 4, ihl, total, total, kind == KIND_DF, style);
        end
        KIND_NOT_IPV4: begin
          return other(port, pick_size(64, 9216));
        end
        KIND_BAD_IHL: begin
          total = pick_size(64, 9216);
          return ipv4(port, 4, rng.below(5), total, total, rng.chance(50), style);
        end
        KIND_BAD_LENGTH: begin
          total = rng.below(4 * ihl);
          return ipv4(port, 4, ihl, total, pick_size(64, 9216), rng.chance(50), style);
        end
        KIND_SHORT_HEADER: begin
          ihl = rng.range(6, 15);
          return ipv4(port, 4, ihl, rng.range(4 * ihl, 9216), rng.range(8, 4 * ihl - 1), rng.chance(50), style);
        end
        KIND_TRUNCATED: begin
          total = pick_size(128, 9216);
          return ipv4(port, 4, ihl, total, rng.range(4 * ihl > 64 ? 4 * ihl : 64, total - 1), rng.chance(20), style);
        end
        default: begin
          total = pick_size(4 * ihl, 9000);
          return ipv4(port, 4, ihl, total, total + rng.range(1, 200), rng.chance(20), style);
        end
      endcase
    endfunction

    // A kind drawn from the usual mix
    function kind_t pick_kind();
      int unsigned draw;
      draw = rng.below(100);
      if (draw < 34) return KIND_FITS;
      if (draw < 60) return KIND_FRAGMENT;
      if (draw < 67) return KIND_DF;
      if (draw < 73) return KIND_NOT_IPV4;
      if (draw < 76) return KIND_BAD_IHL;
      if (draw < 79) return KIND_BAD_LENGTH;
      if (draw < 82) return KIND_SHORT_HEADER;
      if (draw < 92) return KIND_TRUNCATED;
      return KIND_OVERLONG;
    endfunction
  endclass

endpackage
