// Worker fragment planner

module frg_worker_planner (
  input  logic         clk,
  input  logic         core_rst_n,
  input  logic         scan_en,

  input  logic         header_ready,
  input  logic [7:0]   header_tos,
  input  logic [15:0]  header_ident,
  input  logic         header_reserved,
  input  logic         header_more,
  input  logic [12:0]  header_offset,
  input  logic [7:0]   header_ttl,
  input  logic [7:0]   header_protocol,
  input  logic [31:0]  header_source,
  input  logic [31:0]  header_destination,
  input  logic [319:0] header_options,
  input  logic [3:0]   header_first_words,
  input  logic [3:0]   header_later_words,
  input  logic [10:0]  header_first_blocks,
  input  logic [10:0]  header_later_blocks,
  input  logic [15:0]  header_payload,
  input  logic [15:0]  header_first_sum,
  input  logic [15:0]  header_later_sum,
  input  logic [7:0]   header_base,
  input  logic         header_parity,
  input  logic [3:0]   header_port,
  input  logic [5:0]   header_seq,

  output logic         load,
  input  logic         done,
  input  logic         header_pending,
  output logic         packet_busy,
  output logic [7:0]   packet_base,
  output logic         packet_parity,
  output logic [3:0]   packet_port,
  output logic [5:0]   packet_seq,
  output logic [31:0]  packet_source,
  output logic [31:0]  packet_destination,
  output logic [319:0] packet_options,

  input  logic         fragment_take,
  output logic         fragment_valid,
  output logic         fragment_first,
  output logic [11:0]  fragment_start,
  output logic [2:0]   fragment_shift,
  output logic [3:0]   fragment_replace,
  output logic [11:0]  fragment_last_beat,
  output logic         fragment_final,
  output logic [15:0]  fragment_end,
  output logic [4:0]   fragment_bytes,
  output logic [95:0]  fragment_words
);

  logic [7:0]   tos;
  logic [15:0]  ident;
  logic         reserved_flag;
  logic         more_fragments;
  logic [12:0]  original_offset;
  logic [7:0]   ttl;
  logic [7:0]   protocol;
  logic [3:0]   first_words;
  logic [3:0]   later_words;
  logic [10:0]  later_blocks;
  logic [10:0]  blocks;
  logic [15:0]  first_sum;
  logic [15:0]  later_sum;

  logic         more;
  logic         first;
  logic [12:0]  done_blocks;
  logic [15:0]  remaining;
  logic         flow;
  logic         running;
  logic         issue;

  // Sizes from the offset
  logic         size_valid;
  logic         size_first;
  logic [3:0]   size_header;
  logic [10:0]  size_piece;
  logic [15:0]  size_left;
  logic [16:0]  size_rest;
  logic [12:0]  size_done;
  logic [13:0]  size_start;
  logic [12:0]  size_offset;
  logic [15:0]  size_sum;

  // Fragment length
  logic         cut_valid;
  logic         cut_first;
  logic         cut_last;
  logic [3:0]   cut_header;
  logic [15:0]  cut_length;
  logic [13:0]  cut_start;
  logic [12:0]  cut_offset;
  logic [15:0]  cut_sum;
  logic         cut_ends;

  // Header fields
  logic         field_valid;
  logic         field_first;
  logic         field_last;
  logic [15:0]  field_total;
  logic [15:0]  field_end;
  logic [13:0]  field_skip;
  logic         field_more;
  logic [12:0]  field_offset;
  logic [16:0]  field_sum;

  // Unfolded checksum
  logic         wide_valid;
  logic         wide_first;
  logic         wide_last;
  logic [15:0]  wide_total;
  logic [15:0]  wide_end;
  logic [13:0]  wide_skip;
  logic         wide_more;
  logic [12:0]  wide_offset;
  logic [11:0]  wide_last_beat;
  logic [17:0]  wide_sum;

  logic [16:0]  fold_plain;
  logic [15:0]  fold_carry;
  logic [15:0]  checksum;
  logic         load_clock;
  logic         plan_clock;
  logic         plan_load;
  logic         plan_pending;
  logic         planned;
  logic         planned_ahead;
  logic         count_clock;
  logic         flow_clock;
  logic         fragment_clock;

  // Plan the next packet early, and take its stream fields once the last fragment's header is in the aligner
  assign plan_load = header_ready & ~plan_pending & ~more & ~running;
  assign load = header_ready & plan_pending & ~packet_busy & ~header_pending;
  assign fragment_valid = planned & ~planned_ahead;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      plan_pending <= 1'b0;
    end else if (plan_load) begin
      plan_pending <= 1'b1;
    end else if (load) begin
      plan_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      packet_busy <= 1'b0;
    end else if (load) begin
      packet_busy <= 1'b1;
    end else if (done) begin
      packet_busy <= 1'b0;
    end
  end

  frg_clock_gate u_load_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gclk        (load_clock)
  );

  always_ff @(posedge load_clock) begin
    packet_base        <= header_base;
    packet_parity      <= header_parity;
    packet_port        <= header_port;
    packet_seq         <= header_seq;
    packet_source      <= header_source;
    packet_destination <= header_destination;
    packet_options     <= header_options;
  end

  frg_clock_gate u_plan_gate (
    .clk         (clk),
    .enable      (plan_load),
    .test_enable (scan_en),
    .gclk        (plan_clock)
  );

  always_ff @(posedge plan_clock) begin
    tos                <= header_tos;
    ident              <= header_ident;
    reserved_flag      <= header_reserved;
    more_fragments     <= header_more;
    original_offset    <= header_offset;
    ttl                <= header_ttl;
    protocol           <= header_protocol;
    first_words        <= header_first_words;
    later_words        <= header_later_words;
    later_blocks       <= header_later_blocks;
    first_sum          <= header_first_sum;
    later_sum          <= header_later_sum;
  end

  // Start a fragment every other cycle, so the next one sees the new offset.
  // Move only into an empty result register, which keeps the reader's decision off the pipeline enables.
  assign running = size_valid | cut_valid | field_valid | wide_valid;
  assign flow = ~planned;
  assign issue = flow & more & ~size_valid & ~(done & ~plan_pending) & ~plan_load;
  assign cut_ends = size_rest[16] | (size_rest == '0);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      more          <= 1'b0;
      first         <= 1'b0;
      size_valid    <= 1'b0;
      cut_valid     <= 1'b0;
      field_valid   <= 1'b0;
      wide_valid    <= 1'b0;
      planned       <= 1'b0;
      planned_ahead <= 1'b0;
    end else begin
      if (fragment_take) begin
        planned <= 1'b0;
      end
      if (done && !planned_ahead) begin
        planned <= 1'b0;
      end
      if (load) begin
        planned_ahead <= 1'b0;
      end

      if (flow) begin
        size_valid  <= issue;
        cut_valid   <= size_valid;
        field_valid <= cut_valid;
        wide_valid  <= field_valid;
        if (wide_valid) begin
          planned       <= 1'b1;
          planned_ahead <= plan_pending & ~load;
        end
        if (issue) begin
          first <= 1'b0;
        end
        if (size_valid) begin
          more <= ~cut_ends;
        end
      end

      // Drop plans of a cut packet
      if (done && !plan_pending) begin
        more        <= 1'b0;
        size_valid  <= 1'b0;
        cut_valid   <= 1'b0;
        field_valid <= 1'b0;
        wide_valid  <= 1'b0;
        planned     <= 1'b0;
      end

      if (plan_load) begin
        more  <= 1'b1;
        first <= 1'b1;
      end
    end
  end

  // Count the packet's blocks
  // The reset is part of the gate enable, so that it still clears the counts.
  frg_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (~core_rst_n | plan_load | issue | (flow & size_valid)),
    .test_enable (scan_en),
    .gclk        (count_clock)
  );

  always_ff @(posedge count_clock) begin
    if (!core_rst_n) begin
      done_blocks <= '0;
      remaining   <= '0;
      blocks      <= '0;
    end else if (plan_load) begin
      done_blocks <= '0;
      remaining   <= header_payload;
      blocks      <= header_first_blocks;
    end else begin
      if (issue) begin
        blocks <= later_blocks;
      end
      if (flow && size_valid) begin
        remaining   <= size_rest[15:0];
        done_blocks <= size_done;
      end
    end
  end

  // Step the pipeline while the result register is empty
  frg_clock_gate u_flow_gate (
    .clk         (clk),
    .enable      (flow),
    .test_enable (scan_en),
    .gclk        (flow_clock)
  );

  always_ff @(posedge flow_clock) begin
    size_first  <= first;
    size_header <= first ? first_words : later_words;
    size_piece  <= blocks;
    size_left   <= remaining;
    size_rest   <= {1'b0, remaining} - {3'b000, blocks, 3'b000};
    size_done   <= done_blocks + 13'(blocks);
    size_start  <= 14'(first_words) + {done_blocks, 1'b0};
    size_offset <= original_offset + done_blocks;
    size_sum    <= first ? first_sum : later_sum;

    cut_first  <= size_first;
    cut_last   <= cut_ends;
    cut_header <= size_header;
    cut_length <= cut_ends ? size_left : {2'b00, size_piece, 3'b000};
    cut_start  <= size_start;
    cut_offset <= size_offset;
    cut_sum    <= size_sum;

    field_first  <= cut_first;
    field_last   <= cut_last;
    field_total  <= 16'({cut_header, 2'b00}) + cut_length;
    field_end    <= {cut_start, 2'b00} + cut_length;
    field_skip   <= cut_start - 14'(cut_header);
    field_more   <= cut_last ? more_fragments : 1'b1;
    field_offset <= cut_offset;
    field_sum    <= 17'(cut_sum) + 17'({reserved_flag, 1'b0, cut_last ? more_fragments : 1'b1, cut_offset});

    wide_first     <= field_first;
    wide_last      <= field_last;
    wide_total     <= field_total;
    wide_end       <= field_end;
    wide_skip      <= field_skip;
    wide_more      <= field_more;
    wide_offset    <= field_offset;
    wide_last_beat <= 12'((field_total - 16'd1) >> 5);
    wide_sum       <= 18'(field_sum) + 18'(field_total);
  end

  // Fold with the carry added ahead
  assign fold_plain = 17'(wide_sum[15:0]) + 17'(wide_sum[17:16]);
  assign fold_carry = wide_sum[15:0] + 16'(wide_sum[17:16]) + 16'd1;
  assign checksum = ~(fold_plain[16] ? fold_carry : fold_plain[15:0]);

  frg_clock_gate u_fragment_gate (
    .clk         (clk),
    .enable      (flow & wide_valid),
    .test_enable (scan_en),
    .gclk        (fragment_clock)
  );

  always_ff @(posedge fragment_clock) begin
    fragment_first     <= wide_first;
    fragment_start     <= 12'(wide_skip >> 3);
    fragment_shift     <= wide_skip[2:0];
    fragment_replace   <= wide_first ? 4'd3 : later_words;
    fragment_last_beat <= wide_last_beat;
    fragment_final     <= wide_last;
    fragment_end       <= wide_end;
    fragment_bytes     <= wide_total[4:0];
    fragment_words     <= {checksum[7:0], checksum[15:8], protocol, ttl,
                           wide_offset[7:0], reserved_flag, 1'b0, wide_more, wide_offset[12:8], ident[7:0], ident[15:8],
                           wide_total[7:0], wide_total[15:8], tos, 4'd4, wide_first ? first_words : later_words};
  end

endmodule
