// Commit ports and pick

module frg_commit #(
  parameter int SLOTS = 256,
  localparam int SB = $clog2(SLOTS),
  localparam int CB = SB + 2,
  localparam int DW = SB + CB + 9
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // Descriptor loads
  input  logic                  direct_valid,
  input  logic                  direct_sure,
  input  logic [3:0]            direct_port,
  input  logic [1:0]            direct_index,
  input  logic [DW-1:0]         direct_desc,
  input  logic [1:0]            capture_valid,
  input  logic [1:0][3:0]       capture_port,
  input  logic [1:0][1:0]       capture_index,
  input  logic [1:0][DW-1:0]    capture_desc,

  // Slot write of this cycle
  input  logic                  w_valid,
  input  logic [2:0]            w_writer,
  input  logic [3:0]            w_port,
  input  logic [5:0]            w_seq,
  input  logic                  w_first,
  input  logic                  w_punt,
  input  logic [SB-1:0]         w_slot,

  // Open packets of the writers
  input  logic [4:0]            st_active,
  input  logic [4:0][3:0]       st_port,
  input  logic [4:0][5:0]       st_seq,
  input  logic [4:0][SB-1:0]    st_head,
  input  logic [4:0][CB-1:0]    st_count,
  input  logic [4:0]            st_punt,

  // Link record and link table
  input  logic                  rec_valid,
  input  logic [2:0]            rec_writer,
  input  logic [SB-1:0]         rec_to,
  input  logic [SB-1:0]         link_out,

  input  logic                  give_up,
  input  logic                  give_up_bank,
  output logic                  read_lost,
  input  logic                  give_up_next,
  input  logic [1:0]            bank_sure,
  input  logic [1:0]            bank_sure_next,
  output logic                  lost_next,

  // Credits
  input  logic [15:0]           credit_return,
  input  logic [7:0]            credit_init,
  input  logic                  credit_load,

  // Slot read
  output logic                  read_en,
  output logic [SB-1:0]         read_slot,
  output logic                  free_valid,
  output logic [4:0]            hold_set,

  // Beat description, one cycle after the pick
  output logic                  m_valid,
  output logic [3:0]            m_port,
  output logic                  m_first,
  output logic                  m_last,
  output logic                  m_kind,
  output logic                  m_punt,
  output logic                  m_error,
  output logic [5:0]            m_bytes,

  output logic [15:0][5:0]      rd_seq,
  output logic [15:0]           pop,
  output logic [15:0]           has_credit
);

  typedef enum logic [1:0] {
    IDLE = 2'd0,
    SLOT = 2'd1,
    LINK = 2'd2,
    WAIT = 2'd3
  } mode_t;

  // Descriptor fields
  localparam int HEAD  = 0;
  localparam int COUNT = SB;
  localparam int BYTES = SB + CB;
  localparam int KIND  = SB + CB + 6;
  localparam int PUNT  = SB + CB + 7;
  localparam int ERROR = SB + CB + 8;

  mode_t [15:0]             mode_q;
  logic [15:0][5:0]         rd_q;
  logic [15:0][SB-1:0]      slot_q;
  logic [15:0]              first_q;
  logic [15:0][CB-1:0]      rcount_next_q;
  logic [15:0][2:0]         writer_q;
  logic [15:0]              kind_q;
  logic [15:0]              punt_q;
  logic [15:0]              ready_q;
  logic [15:0]              prio_q;
  logic [15:0][3:0]         entry_valid_q;
  logic [15:0][3:0][DW-1:0] entry_q;

  logic [15:0][7:0]         credit_q;
  logic [15:0]              return_q;
  logic                     load_q;
  logic                     loaded_q;

  logic [15:0][DW-1:0]      current;
  logic [15:0][DW-1:0]      lookup;
  logic [15:0]              desc_mode;
  logic [15:0]              lookup_valid;
  logic [15:0]              is_last;
  logic [15:0]              more;
  logic [15:0]              hold;
  logic [15:0]              snoop;
  logic [15:0]              match;
  logic [15:0][2:0]         match_writer;
  logic [15:0]              credit_ok;
  logic [15:0]              credit_ok_next;

  logic [15:0]              other_bank;
  logic [15:0]              candidate;
  logic [15:0]              priority_ready;
  logic [15:0]              priority_pick;
  logic [15:0]              round_pick;
  logic [15:0]              pick;
  logic                     pick_link;
  logic [SB-1:0]            pick_slot;
  logic [3:0]               pick_port;

  // Compare each writer's tag and the ingress write with the packet that their port looks for: its
  // current one while idle, else the next one, which it takes at the current one's last beat
  logic [15:0][5:0] wanted;
  logic [4:0]       writer_hit;
  logic             snoop_hit;

  always_comb begin
    for (int p = 0; p < 16; p++) begin
      wanted[p] = rd_q[p] + 6'((mode_q[p] != IDLE));
    end
    for (int w = 0; w < 5; w++) begin
      writer_hit[w] = st_active[w] && (st_seq[w] == wanted[st_port[w]]);
    end
    snoop_hit = w_seq == wanted[w_port];
  end

  // Look at each port's current packet; one equality test against the registered count plus one
  // tells whether the slot about to be read is the last one written
  always_comb begin
    for (int p = 0; p < 16; p++) begin
      logic [CB-1:0] avail;
      logic          tail;
      logic          writing;

      current[p]   = entry_q[p][rd_q[p][1:0]];
      desc_mode[p] = entry_valid_q[p][rd_q[p][1:0]];

      // Look up the descriptor of the packet that the port looks for, also in the cycle that it is
      // loaded, straight or from a macro
      lookup[p]       = entry_q[p][wanted[p][1:0]];
      lookup_valid[p] = entry_valid_q[p][wanted[p][1:0]];
      for (int par = 0; par < 2; par++) begin
        if (capture_valid[par] && (capture_port[par] == 4'(p)) && (capture_index[par] == wanted[p][1:0])) begin
          lookup[p]       = capture_desc[par];
          lookup_valid[p] = 1'b1;
        end
      end
      if (direct_sure && (direct_port == 4'(p)) && (direct_index == wanted[p][1:0])) begin
        lookup[p]       = direct_desc;
        lookup_valid[p] = 1'b1;
      end

      avail   = desc_mode[p] ? current[p][COUNT +: CB] : st_count[writer_q[p]];
      tail    = avail == rcount_next_q[p];
      writing = w_valid && (w_writer == writer_q[p]);

      is_last[p] = desc_mode[p] && tail;
      more[p]    = !tail || (!desc_mode[p] && writing);
      hold[p]    = !desc_mode[p] && tail && !writing;

      snoop[p] = w_valid && w_first && (w_port == 4'(p)) && snoop_hit;

      match[p]        = 1'b0;
      match_writer[p] = '0;
      for (int w = 0; w < 5; w++) begin
        if (writer_hit[w] && (st_port[w] == 4'(p))) begin
          match[p]        = 1'b1;
          match_writer[p] = 3'(w);
        end
      end
    end
  end

  // While a write needs one bank, read only ports whose registered slot lies in the other
  always_comb begin
    for (int p = 0; p < 16; p++) begin
      other_bank[p] = (mode_q[p] == SLOT) && (slot_q[p][0] != give_up_bank);
    end
  end

  // A read counts as lost when every ready port waits on the bank the write needs, or a first beat with priority does
  assign read_lost = give_up && (((|ready_q) && !(|(ready_q & other_bank))) || (|(ready_q & prio_q & ~other_bank)));

  // Predict a lost read in the next cycle, for a write that gives up the read now or that will have
  // one usable bank: a port may be ready then, and no ready port reads the other bank now. An idle
  // port may start on a descriptor loaded now or on a writer of its port, both counted from
  // registers alone, since the read point's compares come too late for the ingress.
  logic [15:0] starting;

  always_comb begin
    for (int p = 0; p < 16; p++) begin
      starting[p] = (w_valid && (w_port == 4'(p)))
                 || (capture_valid[0] && (capture_port[0] == 4'(p)))
                 || (capture_valid[1] && (capture_port[1] == 4'(p)));
      for (int w = 0; w < 5; w++) begin
        starting[p] = starting[p] || (st_active[w] && (st_port[w] == 4'(p)));
      end
    end
  end

  always_comb begin
    logic          possible;
    logic [1:0]    escape;

    possible = 1'b0;
    escape   = '0;
    for (int p = 0; p < 16; p++) begin
      possible = possible
              || (((credit_q[p] != 8'd0) || return_q[p] || load_q)
                  && ((mode_q[p] != IDLE) || desc_mode[p] || starting[p]));
      for (int b = 0; b < 2; b++) begin
        escape[b] = escape[b] || (ready_q[p] && (mode_q[p] == SLOT) && (slot_q[p][0] != 1'(b)));
      end
    end
    lost_next = possible
             && ((!(&bank_sure_next) && !escape[bank_sure_next[1]])
                 || (give_up_next && !escape[bank_sure[1]]));
  end

  // Pick one port, a first beat with priority ahead of the round robin
  assign candidate      = give_up ? (ready_q & other_bank) : ready_q;
  assign priority_ready = candidate & prio_q;
  assign priority_pick  = priority_ready & (~priority_ready + 16'd1);

  frg_rr_arbiter #(
    .N (16)
  ) u_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (candidate),
    .advance (!(|priority_ready)),
    .grant   (round_pick)
  );

  assign pick    = (|priority_ready) ? priority_pick : round_pick;
  assign read_en = |pick;

  // Drive the read address from the picked port
  always_comb begin
    pick_link = 1'b0;
    pick_slot = '0;
    pick_port = '0;
    for (int p = 0; p < 16; p++) begin
      pick_link = pick_link | (pick[p] && (mode_q[p] == LINK));
      pick_slot = pick_slot | (pick[p] ? slot_q[p] : '0);
      pick_port = pick_port | (pick[p] ? 4'(p) : 4'd0);
    end
  end

  assign read_slot = pick_link ? link_out : pick_slot;

  // Free the slot unless it is the tail of the writer being followed
  always_comb begin
    free_valid = 1'b0;
    hold_set   = '0;
    for (int p = 0; p < 16; p++) begin
      if (pick[p]) begin
        free_valid = !hold[p];
        if (hold[p]) begin
          hold_set[writer_q[p]] = 1'b1;
        end
      end
    end
  end

  // Describe the beat for the egress stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_valid <= 1'b0;
    end else begin
      m_valid <= read_en;
    end
  end

  always_ff @(posedge clk) begin
    if (read_en) begin
      m_port  <= pick_port;
      m_first <= first_q[pick_port];
      m_last  <= is_last[pick_port];
      m_kind  <= kind_q[pick_port];
      m_punt  <= punt_q[pick_port];
      m_error <= is_last[pick_port] && current[pick_port][ERROR];
      m_bytes <= is_last[pick_port] ? current[pick_port][BYTES +: 6] : 6'd0;
    end
  end

  // Credits, loaded once after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_q <= '0;
      load_q   <= 1'b0;
      loaded_q <= 1'b0;
    end else begin
      return_q <= credit_return;
      load_q   <= credit_load && !loaded_q;
      loaded_q <= loaded_q || load_q;
    end
  end

  always_comb begin
    for (int p = 0; p < 16; p++) begin
      credit_ok[p] = credit_q[p] != 8'd0;
      if (load_q) begin
        credit_ok_next[p] = credit_init != 8'd0;
      end else if (loaded_q && return_q[p]) begin
        credit_ok_next[p] = 1'b1;
      end else if (pick[p]) begin
        credit_ok_next[p] = credit_q[p] >= 8'd2;
      end else begin
        credit_ok_next[p] = credit_ok[p];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 16; p++) begin
      if (!rst_n) begin
        credit_q[p] <= 8'd0;
      end else if (load_q) begin
        credit_q[p] <= credit_init;
      end else if (loaded_q) begin
        if (pick[p] && !return_q[p]) begin
          credit_q[p] <= credit_q[p] - 8'd1;
        end else if (!pick[p] && return_q[p] && (credit_q[p] != 8'hff)) begin
          credit_q[p] <= credit_q[p] + 8'd1;
        end
      end
    end
  end

  // Port state
  always_comb begin
    pop = '0;
    for (int p = 0; p < 16; p++) begin
      pop[p] = pick[p] && is_last[p];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode_q        <= {16{IDLE}};
      rd_q          <= '0;
      first_q       <= '1;
      rcount_next_q <= {16{CB'(1)}};
      ready_q       <= '0;
      prio_q        <= '0;
      entry_valid_q <= '0;
      writer_q      <= '0;
    end else begin
      for (int p = 0; p < 16; p++) begin
        mode_t mode_next;

        mode_next = mode_q[p];
        if (pick[p]) begin
          prio_q[p] <= 1'b0;
        end

        case (mode_q[p])
          IDLE: begin
            if (lookup_valid[p]) begin
              mode_next = SLOT;
              slot_q[p] <= lookup[p][HEAD +: SB];
              kind_q[p] <= lookup[p][KIND];
              punt_q[p] <= lookup[p][PUNT];
              if (snoop[p]) begin
                prio_q[p] <= credit_ok[p];
              end
            end else if (snoop[p]) begin
              mode_next = SLOT;
              slot_q[p]   <= w_slot;
              writer_q[p] <= w_writer;
              kind_q[p]   <= w_writer != 3'd0;
              punt_q[p]   <= w_punt;
              prio_q[p]   <= credit_ok[p];
            end else if (match[p]) begin
              mode_next = SLOT;
              slot_q[p]   <= st_head[match_writer[p]];
              writer_q[p] <= match_writer[p];
              kind_q[p]   <= match_writer[p] != 3'd0;
              punt_q[p]   <= st_punt[match_writer[p]];
            end
          end

          SLOT, LINK: begin
            if (pick[p]) begin
              if (is_last[p]) begin
                rd_q[p]          <= rd_q[p] + 6'd1;
                first_q[p]       <= 1'b1;
                rcount_next_q[p] <= CB'(1);
                entry_valid_q[p][rd_q[p][1:0]] <= 1'b0;
                if (lookup_valid[p]) begin
                  mode_next = SLOT;
                  slot_q[p] <= lookup[p][HEAD +: SB];
                  kind_q[p] <= lookup[p][KIND];
                  punt_q[p] <= lookup[p][PUNT];
                end else if (snoop[p]) begin
                  mode_next = SLOT;
                  slot_q[p]   <= w_slot;
                  writer_q[p] <= w_writer;
                  kind_q[p]   <= w_writer != 3'd0;
                  punt_q[p]   <= w_punt;
                end else if (match[p]) begin
                  mode_next = SLOT;
                  slot_q[p]   <= st_head[match_writer[p]];
                  writer_q[p] <= match_writer[p];
                  kind_q[p]   <= match_writer[p] != 3'd0;
                  punt_q[p]   <= st_punt[match_writer[p]];
                end else begin
                  mode_next = IDLE;
                end
              end else begin
                first_q[p]       <= 1'b0;
                rcount_next_q[p] <= rcount_next_q[p] + CB'(1);
                mode_next = more[p] ? LINK : WAIT;
              end
            end else if (mode_q[p] == LINK) begin
              mode_next = SLOT;
              slot_q[p] <= link_out;
            end
          end

          WAIT: begin
            if (rec_valid && (rec_writer == writer_q[p])) begin
              mode_next = SLOT;
              slot_q[p] <= rec_to;
            end
          end

          default: begin
            mode_next = IDLE;
          end
        endcase

        mode_q[p]  <= mode_next;
        ready_q[p] <= ((mode_next == SLOT) || (mode_next == LINK)) && credit_ok_next[p];
      end

      // Descriptor loads never meet the entry being retired
      if (direct_valid) begin
        entry_valid_q[direct_port][direct_index] <= 1'b1;
      end
      for (int par = 0; par < 2; par++) begin
        if (capture_valid[par]) begin
          entry_valid_q[capture_port[par]][capture_index[par]] <= 1'b1;
        end
      end
    end
  end

  // Each descriptor entry loads through its own clock gate
  for (genvar p = 0; p < 16; p++) begin : g_port
    for (genvar i = 0; i < 4; i++) begin : g_entry
      logic          direct_here;
      logic          capture0_here;
      logic          capture1_here;
      logic          entry_clk;
      logic [DW-1:0] value;

      assign direct_here   = direct_valid && (direct_port == 4'(p)) && (direct_index == 2'(i));
      assign capture0_here = capture_valid[0] && (capture_port[0] == 4'(p)) && (capture_index[0] == 2'(i));
      assign capture1_here = capture_valid[1] && (capture_port[1] == 4'(p)) && (capture_index[1] == 2'(i));

      frg_clock_gate u_gate (
        .clk         (clk),
        .enable      (direct_here || capture0_here || capture1_here),
        .test_enable (scan_en),
        .gclk        (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        value <= direct_here ? direct_desc : (capture0_here ? capture_desc[0] : capture_desc[1]);
      end

      assign entry_q[p][i] = value;
    end
  end

  assign rd_seq     = rd_q;
  assign has_credit = credit_ok;

endmodule
