// Packet descriptor queues

module frg_desc_queue #(
  parameter int SLOTS = 512,
  localparam int SB = $clog2(SLOTS),
  localparam int CB = SB + 2,
  localparam int DW = SB + CB + 9
) (
  input  logic                 clk,
  input  logic                 rst_n,

  // Finished packet from the write port
  input  logic                 d_valid,
  input  logic [3:0]           d_port,
  input  logic [5:0]           d_seq,
  input  logic [DW-1:0]        d_desc,

  // Port progress
  input  logic [15:0][5:0]     rd_seq,
  input  logic [15:0]          pop,

  // Descriptor loads into the port registers
  output logic                 direct_valid,
  output logic [3:0]           direct_port,
  output logic [1:0]           direct_index,
  output logic [DW-1:0]        direct_desc,
  output logic [1:0]           capture_valid,
  output logic [1:0][3:0]      capture_port,
  output logic [1:0][1:0]      capture_index,
  output logic [1:0][DW-1:0]   capture_desc,

  output logic                 room
);

  localparam int DEPTH = 4;

  logic [15:0][5:0]            fetch_q;
  logic [15:0][31:0]           done_q;
  logic [15:0][1:0]            request_q;
  logic [1:0][15:0]            issue;
  logic [1:0]                  issue_any;
  logic [1:0][3:0]             issue_port;
  logic [15:0]                 direct;
  logic [5:0]                  direct_distance;

  logic [1:0][DEPTH-1:0][3:0]    buf_port;
  logic [1:0][DEPTH-1:0][4:0]    buf_seq;
  logic [1:0][DEPTH-1:0][DW-1:0] buf_desc;
  logic [1:0][1:0]             buf_head;
  logic [1:0][1:0]             buf_tail;
  logic [1:0][2:0]             buf_count;
  logic [1:0]                  buf_push;
  logic [1:0]                  buf_write;
  logic [1:0][2:0]             buf_count_next;

  logic [1:0][7:0]             ram_addr;
  logic [1:0][31:0]            ram_rdata;

  // Load a descriptor straight into its port when it is the next one the port fetches
  assign direct_distance = d_seq - rd_seq[d_port];
  assign direct_valid    = d_valid && (fetch_q[d_port] == d_seq) && (direct_distance < 6'd4);
  assign direct_port     = d_port;
  assign direct_index    = d_seq[1:0];
  assign direct_desc     = d_desc;

  always_comb begin
    direct = '0;
    direct[d_port] = direct_valid;
  end

  // Queue the others for the macro of their sequence parity
  always_comb begin
    buf_push = '0;
    buf_push[d_seq[0]] = d_valid && !direct_valid;
  end

  // Pick one port per macro to fetch from, reads first
  for (genvar par = 0; par < 2; par++) begin : g_par
    logic [15:0] request;

    for (genvar p = 0; p < 16; p++) begin : g_req
      assign request[p] = request_q[p][par];
    end

    frg_rr_arbiter #(
      .N (16)
    ) u_arbiter (
      .clk     (clk),
      .rst_n   (rst_n),
      .request (request),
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
    assign ram_addr[par]  = issue_any[par] ? {issue_port[par], fetch_q[issue_port[par]][4:1]}
                                           : {buf_port[par][buf_head[par]], buf_seq[par][buf_head[par]][4:1]};

    frg_ram_256x32 u_ram (
      .clk   (clk),
      .ce    (issue_any[par] || buf_write[par]),
      .we    (buf_write[par]),
      .addr  (ram_addr[par]),
      .wdata (32'(buf_desc[par][buf_head[par]])),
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

    always_ff @(posedge clk) begin
      if (buf_push[par]) begin
        buf_port[par][buf_tail[par]] <= d_port;
        buf_seq[par][buf_tail[par]]  <= d_seq[4:0];
        buf_desc[par][buf_tail[par]] <= d_desc;
      end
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
      capture_index[par] <= fetch_q[issue_port[par]][1:0];
    end

    assign capture_desc[par] = ram_rdata[par][DW-1:0];
  end

  // Hold the write port while either buffer could overflow
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      room <= 1'b0;
    end else begin
      room <= (buf_count_next[0] <= 3'd2) && (buf_count_next[1] <= 3'd2);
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
        logic       advance;
        logic [5:0] next_seq;
        logic [5:0] distance;
        logic       done_now;
        logic       done_next;
        logic       window_now;
        logic       window_next;
        logic       want;

        advance  = issue[0][p] || issue[1][p] || direct[p];
        next_seq = fetch_q[p] + 6'd1;
        distance = fetch_q[p] - rd_seq[p];
        done_now  = done_q[p][fetch_q[p][4:0]];
        done_next = done_q[p][next_seq[4:0]];

        // The window counts the current packet and three more
        window_now  = pop[p] ? (distance <= 6'd4) : (distance <= 6'd3);
        window_next = pop[p] ? (distance <= 6'd3) : (distance <= 6'd2);

        if (advance) begin
          fetch_q[p] <= next_seq;
          want = done_next && window_next;
          request_q[p][0] <= want && !next_seq[0];
          request_q[p][1] <= want && next_seq[0];
        end else begin
          want = done_now && window_now;
          request_q[p][0] <= want && !fetch_q[p][0];
          request_q[p][1] <= want && fetch_q[p][0];
        end

        if (issue[0][p] || issue[1][p]) begin
          done_q[p][fetch_q[p][4:0]] <= 1'b0;
        end
      end

      for (int par = 0; par < 2; par++) begin
        if (buf_write[par]) begin
          done_q[buf_port[par][buf_head[par]]][buf_seq[par][buf_head[par]]] <= 1'b1;
        end
      end
    end
  end

endmodule
