// Worker slot writer

module frg_worker_writer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Tags of the packets sent to the worker
  input  logic         tag_push,
  input  logic [3:0]   tag_port,
  input  logic [5:0]   tag_seq,
  output logic         tag_room,

  // Worker transmit side, after the clamps
  input  logic         tx_valid,
  output logic         tx_ready,
  input  logic [255:0] tx_data,
  input  logic         tx_sop,
  input  logic         tx_eop,
  input  logic         tx_last,
  input  logic         tx_error,
  input  logic [4:0]   tx_bytes,
  input  logic [3:0]   tx_port,
  input  logic [5:0]   tx_seq,

  // Slot offered to the write port
  output logic         slot_valid,
  output logic [511:0] slot_data,
  output logic [3:0]   slot_port,
  output logic [5:0]   slot_seq,
  output logic         slot_first,
  output logic         slot_last,
  output logic         slot_error,
  output logic         slot_new,
  input  logic         slot_take,

  output logic         open
);

  typedef enum logic [1:0] {
    EMPTY = 2'd0,
    LOW   = 2'd1,
    FULL  = 2'd2
  } fill_t;

  logic [3:0][3:0] tag_port_q;
  logic [3:0][5:0] tag_seq_q;
  logic [1:0]      tag_head;
  logic [1:0]      tag_tail;
  logic [2:0]      tag_count;
  logic            tag_pop;
  logic [2:0]      tag_count_next;

  fill_t           fill_q;
  fill_t           fill_next;
  logic            fresh_q;
  logic            accept;

  // Tag queue, popped when the packet's last slot leaves
  assign tag_pop        = slot_take && slot_last;
  assign tag_count_next = tag_count + 3'(tag_push) - 3'(tag_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_head  <= '0;
      tag_tail  <= '0;
      tag_count <= '0;
    end else begin
      tag_count <= tag_count_next;
      if (tag_push) begin
        tag_tail <= tag_tail + 2'd1;
      end
      if (tag_pop) begin
        tag_head <= tag_head + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (tag_push) begin
      tag_port_q[tag_tail] <= tag_port;
      tag_seq_q[tag_tail]  <= tag_seq;
    end
  end

  assign tag_room  = tag_count != 3'd4;
  assign slot_port = tag_port_q[tag_head];
  assign slot_seq  = tag_seq_q[tag_head];
  assign slot_new  = tag_pop || (tag_push && (tag_count == 3'd0));
  assign open      = tag_count != 3'd0;

  // Pack two 32-byte beats per slot; a fragment end closes the slot
  assign accept = tx_valid && tx_ready;

  always_comb begin
    fill_next = fill_q;
    if (slot_take) begin
      fill_next = EMPTY;
    end else if (accept) begin
      fill_next = (tx_eop || (fill_q == LOW)) ? FULL : LOW;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_q   <= EMPTY;
      fresh_q  <= 1'b1;
      tx_ready <= 1'b0;
    end else begin
      fill_q   <= fill_next;
      tx_ready <= (fill_next != FULL) && (tag_count_next != 3'd0);
      if (slot_take) begin
        fresh_q <= slot_last;
      end
    end
  end

  // The high half repeats a lone low half so that no byte is left unknown
  logic high_clk;
  logic low_clk;

  frg_clock_gate u_high_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gclk        (high_clk)
  );

  frg_clock_gate u_low_gate (
    .clk         (clk),
    .enable      (accept && (fill_q == EMPTY)),
    .test_enable (scan_en),
    .gclk        (low_clk)
  );

  logic [255:0] high_q;
  logic [255:0] low_q;

  always_ff @(posedge high_clk) begin
    high_q     <= tx_data;
    slot_last  <= tx_eop && tx_last;
    slot_error <= tx_eop && tx_last && tx_error;
  end

  always_ff @(posedge low_clk) begin
    low_q      <= tx_data;
    slot_first <= fresh_q;
  end

  assign slot_data = {high_q, low_q};

  assign slot_valid = fill_q == FULL;

  // Check the worker's beats against the slot framing and the queued tag
  always_ff @(posedge clk) begin
    if (rst_n && accept) begin
      assert (fill_q != FULL);
      assert (!tx_sop || (fill_q == EMPTY));
      assert (tx_eop || (tx_bytes == 5'd0));
      assert ((tx_port == slot_port) && (tx_seq == slot_seq));
    end
  end

endmodule
