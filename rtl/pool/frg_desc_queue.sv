// Packet descriptor queues

module frg_desc_queue #(
  parameter int SLOTS = 256,
  localparam int SB = $clog2(SLOTS),
  localparam int CB = SB + 2,
  localparam int DW = SB + CB + 9
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // Finished packet from the write port
  input  logic                 d_valid,
  input  logic [3:0]           d_port,
  input  logic [4:0]           d_seq,
  input  logic [DW-1:0]        d_desc,
  input  logic                 d_direct,

  // Port progress
  input  logic [15:0][5:0]     rd_seq,
  input  logic [15:0]          pop,
  input  logic [15:0]          has_credit,

  // Open packets of the writers
  input  logic [4:0]           st_active,
  input  logic [4:0][3:0]      st_port,
  input  logic [4:0][5:0]      st_seq,

  // Descriptor loads into the port registers
  output logic                 direct_valid,
  output logic [3:0]           direct_port,
  output logic [1:0]           direct_index,
  output logic [DW-1:0]        direct_desc,
  output logic [1:0]           capture_valid,
  output logic [1:0][3:0]      capture_port,
  output logic [1:0][1:0]      capture_index,
  output logic [1:0][DW-1:0]   capture_desc,

  output logic                 room,
  output logic                 room_next,
  output logic [15:0][5:0]     fetch_point,
  output logic [15:0]          fetch_advance
);

  localparam int DEPTH = 4;

  logic [15:0][5:0]            fetch_q;
  logic [15:0][31:0]           done_q;
  logic [15:0][1:0]            request_q;
  logic [1:0][15:0]            issue;
  logic [1:0]                  issue_any;
  logic [1:0][3:0]             issue_port;
  logic [15:0]                 direct;
  logic [15:0]                 skip;
  logic [15:0]                 advance;

  logic [1:0][DEPTH-1:0][3:0]    buf_port;
  logic [1:0][DEPTH-1:0][4:0]    buf_seq;
  logic [1:0][DEPTH-1:0][DW-1:0] buf_desc;
  logic [1:0][1:0]             buf_head;
  logic [1:0][1:0]             buf_tail;
  logic [1:0][2:0]             buf_count;
  logic [1:0]                  buf_push;
  logic [1:0]                  buf_write;
  logic [1:0]                  ram_write;
  logic [1:0][3:0]             write_port;
  logic [1:0][4:0]             write_seq;
  logic [1:0][DW-1:0]          write_desc;
  logic [1:0]                  write_fetched;
  logic [15:0]                 written;
  logic [1:0][2:0]             buf_count_next;

  logic [1:0][7:0]             ram_addr;
  logic [1:0][31:0]            ram_rdata;

  // Load a descriptor straight into its port when the port's fetch point has reached it;
  // the write port checks this a cycle ahead, when it loads the slot
  assign direct_valid    = d_valid && d_direct;
  assign direct_port     = d_port;
  assign direct_index    = d_seq[1:0];
  assign direct_desc     = d_desc;

  // A direct load moves the fetch point on only where it stands on that packet
  logic       direct_here;
  logic [4:0] writer_open;

  assign direct_here = d_seq == fetch_q[d_port][4:0];

  always_comb begin
    for (int p = 0; p < 16; p++) begin
      direct[p] = direct_valid && (d_port == 4'(p)) && direct_here;
    end
  end

  // Pass a packet that a writer has open and does not end in this cycle, and that lies in the
  // window without this cycle's pop; its descriptor then goes straight to the port, so the next
  // packets of the port can be fetched meanwhile
  always_comb begin
    for (int w = 0; w < 5; w++) begin
      writer_open[w] = st_active[w] && (st_seq[w] == fetch_q[st_port[w]]);
    end
  end

  always_comb begin
    for (int p = 0; p < 16; p++) begin
      logic       open;
      logic [5:0] distance;

      open = 1'b0;
      for (int w = 0; w < 5; w++) begin
        open = open || (writer_open[w] && (st_port[w] == 4'(p)));
      end
      distance = fetch_q[p] - rd_seq[p];
      skip[p]  = open
              && !(d_valid && (d_port == 4'(p)) && direct_here)
              && (distance <= 6'd3);
    end
  end

  // Write the others into the macro of their sequence parity, through the write buffer while that
  // macro reads or the buffer holds older ones
  always_comb begin
    buf_push = '0;
    buf_push[d_seq[0]] = d_valid && !direct_valid && (issue_any[d_seq[0]] || (buf_count[d_seq[0]] != 3'd0));
  end

  // Pick one access per macro: a read of a port with credits, else the waiting write, else a read of a
  // port without credits. A port without credits is not read, so its fetch must not delay a descriptor
  // that a draining port needs, in the macro's read or in its write.
  for (genvar par = 0; par < 2; par++) begin : g_par
    logic [15:0] request;
    logic [15:0] credit_request;
    logic [15:0] ranked;
    logic        write_waiting;

    for (genvar p = 0; p < 16; p++) begin : g_req
      assign request[p] = request_q[p][par];
    end

    assign credit_request = request & has_credit;
    assign write_waiting  = (buf_count[par] != 3'd0) || (d_valid && !direct_valid && (d_seq[0] == 1'(par)));
    assign ranked         = ((|credit_request) || write_waiting) ? credit_request : request;

    frg_rr_arbiter #(
      .N (16)
    ) u_arbiter (
      .clk     (clk),
      .rst_n   (rst_n),
      .request (ranked),
      .advance (1'b1),
      .grant   (issue[par])
    );

    assign issue_any[par] = |issue[par];

    always_comb begin
      issue_port[par] = '0;
      for (int p = 0; p < 16; p++) begin
        if (issue[par][p]) begin
          issue_port[par] = issue_port[par] | 4'(p);
        end
      end
    end

    assign buf_write[par] = !issue_any[par] && (buf_count[par] != 3'd0);
    assign ram_write[par] = !issue_any[par]
                         && ((buf_count[par] != 3'd0) || (d_valid && !direct_valid && (d_seq[0] == 1'(par))));
    assign write_port[par] = (buf_count[par] != 3'd0) ? buf_port[par][buf_head[par]] : d_port;
    assign write_seq[par]  = (buf_count[par] != 3'd0) ? buf_seq[par][buf_head[par]] : d_seq;
    assign write_desc[par] = (buf_count[par] != 3'd0) ? buf_desc[par][buf_head[par]] : d_desc;
    assign ram_addr[par]   = issue_any[par] ? {issue_port[par], fetch_q[issue_port[par]][4:1]}
                                            : {write_port[par], write_seq[par][4:1]};

    frg_ram_256x32 u_ram (
      .clk   (clk),
      .ce    (issue_any[par] || ram_write[par]),
      .we    (ram_write[par]),
      .addr  (ram_addr[par]),
      .wdata (32'(write_desc[par])),
      .rdata (ram_rdata[par])
    );

    // Write buffer
    assign buf_count_next[par] = buf_count[par] + 3'(buf_push[par]) - 3'(buf_write[par]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        buf_head[par]  <= '0;
        buf_tail[par]  <= '0;
        buf_count[par] <= '0;
      end else begin
        buf_count[par] <= buf_count_next[par];
        if (buf_push[par]) begin
          buf_tail[par] <= buf_tail[par] + 2'd1;
        end
        if (buf_write[par]) begin
          buf_head[par] <= buf_head[par] + 2'd1;
        end
      end
    end

    for (genvar e = 0; e < DEPTH; e++) begin : g_entry
      logic          entry_clk;
      logic [3:0]    port_value;
      logic [4:0]    seq_value;
      logic [DW-1:0] desc_value;

      frg_clock_gate u_gate (
        .clk         (clk),
        .enable      (buf_push[par] && (buf_tail[par] == 2'(e))),
        .test_enable (scan_en),
        .gclk        (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        port_value <= d_port;
        seq_value  <= d_seq;
        desc_value <= d_desc;
      end

      assign buf_port[par][e] = port_value;
      assign buf_seq[par][e]  = seq_value;
      assign buf_desc[par][e] = desc_value;
    end

    // Hand the read data to the port that asked
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        capture_valid[par] <= 1'b0;
      end else begin
        capture_valid[par] <= issue_any[par];
      end
    end

    always_ff @(posedge clk) begin
      capture_port[par]  <= issue_port[par];
      capture_index[par] <= {fetch_q[issue_port[par]][1], 1'(par)};
    end

    assign capture_desc[par] = ram_rdata[par][DW-1:0];
  end

  // Hold the write port while either buffer could overflow
  assign room_next = (buf_count_next[0] <= 3'd2) && (buf_count_next[1] <= 3'd2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      room <= 1'b0;
    end else begin
      room <= room_next;
    end
  end

  // Move of each port's fetch point at this edge
  always_comb begin
    for (int p = 0; p < 16; p++) begin
      advance[p] = issue[0][p] || issue[1][p] || direct[p] || skip[p];
    end
  end

  assign fetch_point   = fetch_q;
  assign fetch_advance = advance;

  // Let a port ask for a descriptor in the cycle that it is written into its macro, where the
  // port's fetch point stands on it after this edge
  for (genvar par = 0; par < 2; par++) begin : g_written
    logic [4:0] point;

    assign point              = fetch_q[write_port[par]][4:0];
    assign write_fetched[par] = ram_write[par]
                             && (advance[write_port[par]] ? (point + 5'd1 == write_seq[par]) : (point == write_seq[par]));
  end

  always_comb begin
    for (int p = 0; p < 16; p++) begin
      written[p] = (write_fetched[0] && (write_port[0] == 4'(p))) || (write_fetched[1] && (write_port[1] == 4'(p)));
    end
  end

  // Per-port fetch state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_q   <= '0;
      done_q    <= '0;
      request_q <= '0;
    end else begin
      for (int p = 0; p < 16; p++) begin
        logic [5:0] next_seq;
        logic [5:0] distance;
        logic       done_now;
        logic       done_next;
        logic       window_now;
        logic       window_next;
        logic       want;

        next_seq = fetch_q[p] + 6'd1;
        distance = fetch_q[p] - rd_seq[p];
        done_now  = done_q[p][fetch_q[p][4:0]];
        done_next = done_q[p][next_seq[4:0]];

        // The window counts the current packet and three more
        window_now  = pop[p] ? (distance <= 6'd4) : (distance <= 6'd3);
        window_next = pop[p] ? (distance <= 6'd3) : (distance <= 6'd2);

        if (advance[p]) begin
          fetch_q[p] <= next_seq;
          want = (done_next || written[p]) && window_next;
          request_q[p][0] <= want && !next_seq[0];
          request_q[p][1] <= want && next_seq[0];
        end else begin
          want = (done_now || written[p]) && window_now;
          request_q[p][0] <= want && !fetch_q[p][0];
          request_q[p][1] <= want && fetch_q[p][0];
        end

        if (issue[0][p] || issue[1][p]) begin
          done_q[p][fetch_q[p][4:0]] <= 1'b0;
        end
      end

      for (int par = 0; par < 2; par++) begin
        if (ram_write[par]) begin
          done_q[write_port[par]][write_seq[par]] <= 1'b1;
        end
      end
    end
  end

endmodule
