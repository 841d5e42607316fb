// Worker staging reader

module frg_worker_reader (
  input  logic         clk,
  input  logic         core_rst_n,
  input  logic         scan_en,
  input  logic         advance,

  input  logic         packet_load,
  input  logic         packet_busy,
  input  logic [7:0]   packet_base,
  output logic         packet_done,
  output logic [7:0]   release_pointer,
  output logic         release_hold,
  output logic         header_pending,

  input  logic [11:0]  status_count,
  input  logic         status_done,
  input  logic         status_short,
  input  logic [16:0]  status_received,

  output logic         fragment_take,
  input  logic         fragment_valid,
  input  logic         fragment_first,
  input  logic [11:0]  fragment_start,
  input  logic [2:0]   fragment_shift,
  input  logic [3:0]   fragment_replace,
  input  logic [11:0]  fragment_last_beat,
  input  logic         fragment_final,
  input  logic [15:0]  fragment_end,
  input  logic [4:0]   fragment_bytes,
  input  logic [95:0]  fragment_words,

  output logic         stage_read,
  output logic [6:0]   stage_address,

  output logic         header_load,
  output logic [95:0]  current_words,

  output logic         load_valid,
  output logic         load_zero,
  output logic         beat_valid,
  output logic         beat_prime,
  output logic         beat_first,
  output logic [2:0]   beat_shift,
  output logic [7:0]   beat_replace,
  output logic         beat_eop,
  output logic         beat_last,
  output logic         beat_error,
  output logic [4:0]   beat_bytes,

  output logic         busy
);

  typedef enum logic [1:0] {
    FRAGMENT,
    PRIME,
    BEATS
  } state_t;

  // Token of one step
  typedef struct packed {
    logic       valid;
    logic       prime;
    logic       hold;
    logic       start;
    logic       first;
    logic [2:0] shift;
    logic [7:0] replace;
    logic       eop;
    logic       last;
    logic       error;
    logic [4:0] bytes;
    logic       zero;
    logic       read;
    logic [6:0] address;
  } token_t;

  state_t      state;
  logic [11:0] read_beat;
  logic [11:0] beat_number;
  logic [11:0] release_beat;
  logic        hold_first;
  logic        reused;
  logic        draining;

  logic [11:0] last_beat_number;
  logic        final_fragment;
  logic [15:0] end_position;
  logic [4:0]  end_bytes;
  logic [2:0]  shift;
  logic [7:0]  replace_first;
  logic [7:0]  replace_second;

  token_t      token1;
  token_t      token2;
  token_t      token_next;
  logic        token3_valid;
  logic        token3_prime;
  logic        token3_first;
  logic [2:0]  token3_shift;
  logic [7:0]  token3_replace;
  logic        token3_eop;
  logic        token3_last;
  logic        token3_error;
  logic [4:0]  token3_bytes;

  logic        holding;
  logic        written;
  logic        available;
  logic        issue;
  logic        last_beat;
  logic        truncated;
  logic        packet_end;
  logic        start_clear;
  logic        next_ready;
  logic        take_at_end;
  logic [11:0] start_distance;
  logic        reuse_read;
  logic        reuse_hold;
  logic [12:0] release_candidate;
  logic        read_done;
  logic        take_clock;

  // Decide the step
  assign holding = (state == BEATS) & hold_first & (beat_number == 12'd0);
  assign written = read_beat < status_count;
  assign available = written | status_done | holding;
  assign issue = advance & available & ((state == PRIME) | (state == BEATS));
  assign last_beat = (state == BEATS) & (beat_number == last_beat_number);
  assign truncated = status_short & (status_received < {1'b0, end_position});
  assign packet_end = final_fragment | truncated;

  // Take the next fragment once this one's header words are on their way to the aligner,
  // which a one-beat fragment without a prime read is not yet in its only step.
  assign start_clear = ~(token1.valid & token1.start) & ~(issue & token_next.start);
  assign next_ready = advance & fragment_valid & start_clear & packet_busy;
  assign take_at_end = issue & last_beat & ~packet_end;
  assign fragment_take = next_ready & ((state == FRAGMENT) | take_at_end);

  // Skip the prime read when the window already holds the start of the next fragment.
  // A packet's first fragment is never one beat behind, since every packet reads two beats at least.
  assign start_distance = read_beat - fragment_start;
  assign reuse_read = take_at_end ? (start_distance == 12'd0) : (start_distance == 12'd1);
  assign reuse_hold = take_at_end ? (start_distance == 12'd1) : (~fragment_first & (start_distance == 12'd2));

  assign packet_done = issue & last_beat & packet_end;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      state       <= FRAGMENT;
      read_beat   <= '0;
      beat_number <= '0;
      hold_first  <= 1'b0;
      reused      <= 1'b0;
    end else begin
      if (issue && !holding) begin
        read_beat <= read_beat + 12'd1;
      end
      if (issue) begin
        beat_number <= beat_number + 12'd1;
      end

      case (state)
        PRIME: begin
          if (issue) begin
            state       <= BEATS;
            beat_number <= '0;
          end
        end
        BEATS: begin
          if (issue && last_beat) begin
            state <= FRAGMENT;
          end
        end
        default: begin
        end
      endcase

      if (fragment_take) begin
        beat_number <= '0;
        hold_first  <= reuse_hold;
        reused      <= reuse_read | reuse_hold;
        if (reuse_read || reuse_hold) begin
          state <= BEATS;
        end else begin
          state     <= PRIME;
          read_beat <= fragment_start;
        end
      end
    end
  end

  frg_clock_gate u_take_gate (
    .clk         (clk),
    .enable      (fragment_take),
    .test_enable (scan_en),
    .gclk        (take_clock)
  );

  always_ff @(posedge take_clock) begin
    last_beat_number <= fragment_last_beat;
    final_fragment   <= fragment_final;
    end_position     <= fragment_end;
    end_bytes        <= fragment_bytes;
    current_words    <= fragment_words;
    shift            <= fragment_shift;
    for (int i = 0; i < 8; i++) begin
      replace_first[i]  <= 4'(i) < fragment_replace;
      replace_second[i] <= 4'(i + 8) < fragment_replace;
    end
  end

  // Release three beats behind the read, because the next fragment can rewind that far
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      read_done <= 1'b0;
    end else begin
      read_done <= issue & written & ~holding & ~packet_load;
    end
  end

  always_ff @(posedge clk) begin
    release_candidate <= {1'b0, read_beat} - 13'd3;
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      release_beat <= '0;
    end else if (packet_load) begin
      release_beat <= '0;
    end else if (read_done && !release_candidate[12] && release_candidate[11:0] > release_beat) begin
      release_beat <= release_candidate[11:0];
    end
  end

  assign release_pointer = packet_base + release_beat[7:0];

  // Hold the release while reads of the packet just ended are still in flight
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      draining <= 1'b0;
    end else if (packet_done) begin
      draining <= 1'b1;
    end else if (!token1.valid && !token2.valid) begin
      draining <= 1'b0;
    end
  end

  assign release_hold = draining;

  // Build the token
  always_comb begin
    token_next.valid   = issue;
    token_next.prime   = state == PRIME;
    token_next.hold    = holding;
    token_next.start   = (state == PRIME) | ((state == BEATS) & (beat_number == 12'd0) & reused);
    token_next.first   = (state == BEATS) & (beat_number == 12'd0);
    token_next.shift   = shift;
    token_next.replace = 8'd0;
    if (state == BEATS && beat_number == 12'd0) begin
      token_next.replace = replace_first;
    end else if (state == BEATS && beat_number == 12'd1) begin
      token_next.replace = replace_second;
    end
    token_next.eop     = last_beat;
    token_next.last    = last_beat & packet_end;
    token_next.error   = last_beat & truncated;
    token_next.bytes   = last_beat ? end_bytes : 5'd0;
    token_next.zero    = ~written;
    token_next.read    = issue & written & ~holding;
    token_next.address = packet_base[6:0] + read_beat[6:0];
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      token1       <= '0;
      token2       <= '0;
      token3_valid <= 1'b0;
    end else if (advance) begin
      token1       <= token_next;
      token2       <= token1;
      token3_valid <= token2.valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      token3_prime   <= token2.prime;
      token3_first   <= token2.first;
      token3_shift   <= token2.shift;
      token3_replace <= token2.replace;
      token3_eop     <= token2.eop;
      token3_last    <= token2.last;
      token3_error   <= token2.error;
      token3_bytes   <= token2.bytes;
    end
  end

  // Re-read the held entry in a stall, since the macro output follows its latest read
  assign stage_read = advance ? token1.read : token2.read;
  assign stage_address = advance ? token1.address : token2.address;

  // Load the header words as the fragment's first step leaves for the aligner
  assign header_load = advance & token2.valid & token2.start;
  assign header_pending = (token1.valid & token1.start) | (token2.valid & token2.start & ~advance);

  assign load_valid = token2.valid & ~token2.hold;
  assign load_zero = token2.zero;
  assign beat_valid = token3_valid;
  assign beat_prime = token3_prime;
  assign beat_first = token3_first;
  assign beat_shift = token3_shift;
  assign beat_replace = token3_replace;
  assign beat_eop = token3_eop;
  assign beat_last = token3_last;
  assign beat_error = token3_error;
  assign beat_bytes = token3_bytes;

  assign busy = (state != FRAGMENT) | token1.valid | token2.valid | token3_valid;

endmodule
