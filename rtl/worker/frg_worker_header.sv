// Worker header decoder and option filter

module frg_worker_header (
  input  logic         clk,
  input  logic         core_rst_n,
  input  logic         scan_en,

  input  logic         capture_first,
  input  logic         capture_second,
  input  logic         capture_end,
  input  logic [255:0] capture_data,
  input  logic [15:0]  packet_length,
  input  logic [13:0]  packet_mtu,

  input  logic         take,
  output logic         ready,
  output logic [7:0]   tos,
  output logic [15:0]  ident,
  output logic         reserved_flag,
  output logic         more_fragments,
  output logic [12:0]  offset,
  output logic [7:0]   ttl,
  output logic [7:0]   protocol,
  output logic [31:0]  source,
  output logic [31:0]  destination,
  output logic [319:0] options,
  output logic [3:0]   first_words,
  output logic [3:0]   later_words,
  output logic [10:0]  first_blocks,
  output logic [10:0]  later_blocks,
  output logic [15:0]  payload_length,
  output logic [15:0]  first_sum,
  output logic [15:0]  later_sum,

  output logic         busy
);

  typedef enum logic [2:0] {
    IDLE,
    WALK,
    SUM_PAIRS,
    SUM_QUADS,
    SUM_BASE,
    SUM_TOTAL,
    SUM_FOLD,
    READY
  } step_t;

  typedef enum logic [1:0] {
    OPT_START,
    OPT_BODY,
    OPT_END
  } option_t;

  step_t        step;
  option_t      option_state;

  logic [3:0]   ihl;
  logic [3:0]   option_words;
  logic [5:0]   header_bytes;
  logic [5:0]   limit;
  logic [319:0] option_bytes;

  logic [5:0]   position;
  logic [5:0]   copied;
  logic [7:0]   remaining;
  logic         copy_flag;
  logic [13:0]  all_even;
  logic [13:0]  all_odd;
  logic [13:0]  copied_even;
  logic [13:0]  copied_odd;

  logic [16:0]  pair_a;
  logic [16:0]  pair_b;
  logic [16:0]  pair_c;
  logic [16:0]  pair_d;
  logic [13:0]  first_even;
  logic [13:0]  later_even;
  logic [17:0]  quad_a;
  logic [17:0]  quad_b;
  logic [21:0]  first_options;
  logic [21:0]  later_options;
  logic [18:0]  base_sum;
  logic [21:0]  first_total;
  logic [21:0]  later_total;
  logic [16:0]  first_plain;
  logic [15:0]  first_carry;
  logic [16:0]  later_plain;
  logic [15:0]  later_carry;

  logic [3:0]   captured_ihl;
  logic [7:0]   current;
  logic [7:0]   next;
  logic         has_length;
  logic         length_fits;
  logic         emit;
  logic         sum_valid;
  logic         sum_emit;
  logic         sum_odd;
  logic         sum_copied_odd;
  logic [7:0]   sum_byte;
  logic [14:0]  first_room;
  logic [14:0]  later_room;
  logic [2:0]   unused_room;

  logic         capture_clock;
  logic         option_clock;
  logic         options_clock;
  logic         sums_clock;
  logic         pairs_clock;
  logic         quads_clock;
  logic         base_clock;
  logic         total_clock;
  logic         fold_clock;
  logic         options_set;
  logic         sums_set;

  // Decode the header length
  assign captured_ihl = (capture_data[3:0] < 4'd5) ? 4'd5 : capture_data[3:0];

  assign first_words = ihl;
  assign header_bytes = {ihl, 2'b00};
  assign limit = {option_words, 2'b00};

  // Capture the header beats
  frg_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture_first),
    .test_enable (scan_en),
    .gclk        (capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    ihl            <= captured_ihl;
    option_words   <= captured_ihl - 4'd5;
    tos            <= capture_data[15:8];
    ident          <= {capture_data[39:32], capture_data[47:40]};
    reserved_flag  <= capture_data[55];
    more_fragments <= capture_data[53];
    offset         <= {capture_data[52:48], capture_data[63:56]};
    ttl            <= capture_data[71:64];
    protocol       <= capture_data[79:72];
    source         <= capture_data[127:96];
    destination    <= capture_data[159:128];
  end

  // Walk the options bytewise
  assign current = option_bytes[7:0];
  assign next = option_bytes[15:8];
  assign has_length = (position + 6'd1) < limit;
  assign length_fits = (next >= 8'd2) && (9'(position) + 9'(next) <= 9'(limit));

  always_comb begin
    emit = 1'b0;
    if (step == WALK && position != limit) begin
      if (option_state == OPT_START) begin
        emit = (current > 8'd1) & has_length & length_fits & current[7];
      end else if (option_state == OPT_BODY) begin
        emit = copy_flag;
      end
    end
  end

  // Delay each byte to the adders
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      sum_valid <= 1'b0;
      sum_emit  <= 1'b0;
    end else begin
      sum_valid <= (step == WALK) && (position != limit);
      sum_emit  <= emit;
    end
  end

  always_ff @(posedge clk) begin
    sum_odd        <= position[0];
    sum_copied_odd <= copied[0];
    sum_byte       <= current;
  end

  // Sum upper and lower bytes apart
  // The clear in IDLE opens the gate only while a sum is not yet zero, because clearing a zero sum changes nothing.
  // The gate also opens in reset, which clears the sums once step is IDLE, so that their test is never unknown.
  assign sums_set = (all_even | all_odd | copied_even | copied_odd) != '0;

  frg_clock_gate u_sums_gate (
    .clk         (clk),
    .enable      (!core_rst_n | sum_valid | ((step == IDLE) & sums_set)),
    .test_enable (scan_en),
    .gclk        (sums_clock)
  );

  always_ff @(posedge sums_clock) begin
    if (step == IDLE) begin
      all_even    <= '0;
      all_odd     <= '0;
      copied_even <= '0;
      copied_odd  <= '0;
    end else begin
      if (sum_odd) begin
        all_odd <= all_odd + 14'(sum_byte);
      end else begin
        all_even <= all_even + 14'(sum_byte);
      end
      if (sum_emit && sum_copied_odd) begin
        copied_odd <= copied_odd + 14'(sum_byte);
      end
      if (sum_emit && !sum_copied_odd) begin
        copied_even <= copied_even + 14'(sum_byte);
      end
    end
  end

  // Shift the option bytes
  frg_clock_gate u_option_gate (
    .clk         (clk),
    .enable      (capture_first | capture_second | (step == WALK)),
    .test_enable (scan_en),
    .gclk        (option_clock)
  );

  always_ff @(posedge option_clock) begin
    if (capture_first) begin
      option_bytes <= {224'd0, capture_data[255:160]};
    end else if (capture_second) begin
      option_bytes <= {capture_data[223:0], option_bytes[95:0]};
    end else begin
      option_bytes <= {8'd0, option_bytes[319:8]};
    end
  end

  // Copy the kept options
  // As with the sums, the clear in IDLE opens the gate only while a byte is set, and in reset.
  assign options_set = options != '0;

  frg_clock_gate u_options_gate (
    .clk         (clk),
    .enable      (!core_rst_n | emit | ((step == IDLE) & options_set)),
    .test_enable (scan_en),
    .gclk        (options_clock)
  );

  always_ff @(posedge options_clock) begin
    if (step == IDLE) begin
      options <= '0;
    end else begin
      for (int i = 0; i < 40; i++) begin
        if (copied == 6'(i)) begin
          options[8*i +: 8] <= current;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      step         <= IDLE;
      option_state <= OPT_START;
      position     <= '0;
      copied       <= '0;
      remaining    <= '0;
      copy_flag    <= 1'b0;
    end else begin
      case (step)
        IDLE: begin
          if (capture_end) begin
            step         <= WALK;
            option_state <= OPT_START;
            position     <= '0;
            copied       <= '0;
          end
        end

        WALK: begin
          if (position == limit) begin
            step <= SUM_PAIRS;
          end else begin
            position <= position + 6'd1;
            if (emit) begin
              copied <= copied + 6'd1;
            end
            case (option_state)
              OPT_START: begin
                if (current == 8'd0) begin
                  option_state <= OPT_END;
                end else if (current != 8'd1) begin
                  if (has_length && length_fits) begin
                    option_state <= OPT_BODY;
                    copy_flag    <= current[7];
                    remaining    <= next - 8'd1;
                  end else begin
                    option_state <= OPT_END;
                  end
                end
              end
              OPT_BODY: begin
                remaining <= remaining - 8'd1;
                if (remaining == 8'd1) begin
                  option_state <= OPT_START;
                end
              end
              default: begin
              end
            endcase
          end
        end

        SUM_PAIRS: step <= SUM_QUADS;
        SUM_QUADS: step <= SUM_BASE;
        SUM_BASE:  step <= SUM_TOTAL;
        SUM_TOTAL: step <= SUM_FOLD;
        SUM_FOLD:  step <= READY;

        READY: begin
          if (take) begin
            step <= IDLE;
          end
        end

        default: step <= IDLE;
      endcase
    end
  end

  // Sum the fixed fields and options
  assign first_room = {1'b0, packet_mtu} - 15'(header_bytes);
  assign later_room = {1'b0, packet_mtu} - 15'({later_words, 2'b00});
  assign unused_room = first_room[2:0] | later_room[2:0];

  assign first_plain = 17'(first_total[15:0]) + 17'(first_total[21:16]);
  assign first_carry = first_total[15:0] + 16'(first_total[21:16]) + 16'd1;
  assign later_plain = 17'(later_total[15:0]) + 17'(later_total[21:16]);
  assign later_carry = later_total[15:0] + 16'(later_total[21:16]) + 16'd1;

  // Clock each summing step's registers in that step alone
  frg_clock_gate u_pairs_gate (
    .clk         (clk),
    .enable      (step == SUM_PAIRS),
    .test_enable (scan_en),
    .gclk        (pairs_clock)
  );

  always_ff @(posedge pairs_clock) begin
    pair_a       <= 17'(tos) + 17'(ident);
    pair_b       <= 17'({ttl, protocol}) + 17'({source[7:0], source[15:8]});
    pair_c       <= 17'({source[23:16], source[31:24]}) + 17'({destination[7:0], destination[15:8]});
    pair_d       <= 17'({destination[23:16], destination[31:24]}) + 17'h4000;
    first_even   <= all_even + 14'(ihl);
    later_words  <= 4'd5 + 4'((copied + 6'd3) >> 2);
    first_blocks <= (first_room[14] || first_room[13:3] == '0) ? 11'd1 : first_room[13:3];
  end

  frg_clock_gate u_quads_gate (
    .clk         (clk),
    .enable      (step == SUM_QUADS),
    .test_enable (scan_en),
    .gclk        (quads_clock)
  );

  always_ff @(posedge quads_clock) begin
    quad_a         <= 18'(pair_a) + 18'(pair_b);
    quad_b         <= 18'(pair_c) + 18'(pair_d);
    first_options  <= {first_even, 8'd0} + 22'(all_odd);
    later_even     <= copied_even + 14'(later_words);
    later_blocks   <= (later_room[14] || later_room[13:3] == '0) ? 11'd1 : later_room[13:3];
    payload_length <= packet_length - 16'(header_bytes);
  end

  frg_clock_gate u_base_gate (
    .clk         (clk),
    .enable      (step == SUM_BASE),
    .test_enable (scan_en),
    .gclk        (base_clock)
  );

  always_ff @(posedge base_clock) begin
    base_sum      <= 19'(quad_a) + 19'(quad_b);
    later_options <= {later_even, 8'd0} + 22'(copied_odd);
  end

  frg_clock_gate u_total_gate (
    .clk         (clk),
    .enable      (step == SUM_TOTAL),
    .test_enable (scan_en),
    .gclk        (total_clock)
  );

  always_ff @(posedge total_clock) begin
    first_total <= 22'(base_sum) + first_options;
    later_total <= 22'(base_sum) + later_options;
  end

  frg_clock_gate u_fold_gate (
    .clk         (clk),
    .enable      (step == SUM_FOLD),
    .test_enable (scan_en),
    .gclk        (fold_clock)
  );

  always_ff @(posedge fold_clock) begin
    first_sum <= first_plain[16] ? first_carry : first_plain[15:0];
    later_sum <= later_plain[16] ? later_carry : later_plain[15:0];
  end

  assign ready = step == READY;
  assign busy = step != IDLE;

endmodule
