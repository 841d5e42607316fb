// Reorder buffer write port

module frg_write_port #(
  parameter int SLOTS = 256,
  localparam int SB = $clog2(SLOTS),
  localparam int CB = SB + 2,
  localparam int DW = SB + CB + 9
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // Passthrough writer
  input  logic                  pass_valid,
  input  logic [511:0]          pass_data,
  input  logic [3:0]            pass_port,
  input  logic [5:0]            pass_seq,
  input  logic                  pass_first,
  input  logic                  pass_last,
  input  logic [5:0]            pass_bytes,
  input  logic                  pass_punt,
  input  logic                  pass_error,
  input  logic                  pass_new,
  input  logic                  pass_oldest,
  input  logic                  pass_urgent,
  output logic                  pass_take,
  output logic                  pass_next,

  // Worker writers
  input  logic [3:0]            work_valid,
  input  logic [3:0][511:0]     work_data,
  input  logic [3:0][3:0]       work_port,
  input  logic [3:0][5:0]       work_seq,
  input  logic [3:0]            work_first,
  input  logic [3:0]            work_last,
  input  logic [3:0]            work_error,
  input  logic [3:0]            work_new,
  output logic [3:0]            work_take,

  // Buffer state
  input  logic [15:0][5:0]      rd_seq,
  input  logic [15:0]           pop,
  input  logic [15:0][5:0]      fetch_point,
  input  logic [15:0]           fetch_advance,
  input  logic [1:0]            bank_sure,
  input  logic [SB:0]           free_count,
  input  logic [SB:0]           free_count_next,
  input  logic                  desc_room,
  input  logic                  desc_room_next,
  input  logic [1:0]            ready_valid,
  input  logic [1:0][SB-1:0]    ready_slot,

  // Read side of this cycle
  input  logic                  read_en,
  input  logic                  read_bank,
  input  logic [4:0]            hold_set,
  output logic                  give_up,
  output logic                  give_up_next,
  output logic                  give_up_bank,
  input  logic                  read_lost,
  output logic                  pass_young,
  output logic                  worker_starving,

  // Slot write
  output logic                  w_valid,
  output logic                  w_bank,
  output logic [SB-1:0]         w_slot,
  output logic [511:0]          w_data,
  output logic [2:0]            w_writer,
  output logic [3:0]            w_port,
  output logic [5:0]            w_seq,
  output logic                  w_first,
  output logic                  w_punt,

  // Open packets of each writer
  output logic [4:0]            st_active,
  output logic [4:0][3:0]       st_port,
  output logic [4:0][5:0]       st_seq,
  output logic [4:0][SB-1:0]    st_head,
  output logic [4:0][CB-1:0]    st_count,
  output logic [4:0]            st_punt,

  // Link record
  output logic                  rec_valid,
  output logic [SB-1:0]         rec_from,
  output logic [SB-1:0]         rec_to,
  output logic [2:0]            rec_writer,

  // Tail release
  output logic                  release_valid,
  output logic [SB-1:0]         release_slot,

  // Finished packet
  output logic                  d_valid,
  output logic [3:0]            d_port,
  output logic [4:0]            d_seq,
  output logic [DW-1:0]         d_desc,
  output logic                  d_direct,
  output logic                  d_sure
);

  logic [4:0]       cand_valid;
  logic [4:0]       cand_last;
  logic [4:0]       oldest_q;
  logic [4:0]       oldest_next;
  logic [4:0]       eligible;
  logic             room;
  logic             both_banks;
  logic             one_bank;
  logic             give_up_q;
  logic             can_write;
  logic [3:0][3:0]  wait_q;
  logic [3:0]       starving;
  logic             use_starve;
  logic             starve_q;
  logic [3:0]       worker_request;
  logic [3:0]       worker_grant;
  logic             grant_pass;
  logic [3:0]       grant_work;
  logic             load;
  logic [511:0]     load_data;

  logic             w_last;
  logic [5:0]       w_bytes;
  logic             w_error;

  logic             last_bank_q;
  logic [4:0]       held_q;
  logic [4:0]       direct_ok;
  logic [4:0]       direct_sure;
  logic             w_direct;
  logic             w_sure;
  logic [4:0][SB-1:0] tail_q;

  // Offer every full writer slot
  assign cand_valid = {work_valid, pass_valid};
  assign cand_last  = {work_last, pass_last};

  // Check the reserve against the count left after this cycle's write
  assign room = free_count >= ((SB+1)'(7) + (SB+1)'(w_valid));

  always_comb begin
    for (int i = 0; i < 5; i++) begin
      eligible[i] = cand_valid[i] && (oldest_q[i] || room) && (!cand_last[i] || desc_room);
    end
    eligible[0] = pass_valid && (oldest_q[0] || pass_oldest || room) && (!pass_last || desc_room);
  end

  // A write with one usable bank takes that bank from the read; the read is never lost twice in a row,
  // nor in the cycle after a first beat is written, whose read comes then
  assign both_banks = bank_sure[0] && bank_sure[1];
  assign one_bank   = bank_sure[0] || bank_sure[1];
  assign can_write  = both_banks || (one_bank && !read_lost && !(w_valid && w_first));

  // Give a worker that waited 8 cycles the next write
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      starving[i] = eligible[i+1] && (wait_q[i] == 4'd8);
    end
  end

  // After a starved grant, and while a first beat is on its way from the ingress, the passthrough
  // takes the write if it can
  assign use_starve     = (|starving) && !((starve_q || pass_urgent) && eligible[0]);
  assign worker_request = use_starve ? starving : eligible[4:1];

  frg_rr_arbiter #(
    .N (4)
  ) u_worker_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (worker_request),
    .advance (load && !grant_pass),
    .grant   (worker_grant)
  );

  assign grant_pass = can_write && !use_starve && eligible[0];
  assign grant_work = (can_write && !grant_pass) ? worker_grant : 4'b0;
  assign load       = grant_pass || (|grant_work);
  assign pass_take  = grant_pass;

  // A starved grant gives a waiting passthrough beat the next write
  assign pass_next  = load && use_starve;
  assign work_take  = grant_work;

  always_comb begin
    load_data = grant_pass ? pass_data : 512'b0;
    for (int i = 0; i < 4; i++) begin
      load_data = load_data | (grant_work[i] ? work_data[i] : 512'b0);
    end
  end

  assign give_up_next = load && !both_banks;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      give_up_q <= 1'b0;
      starve_q  <= 1'b0;
    end else begin
      give_up_q <= give_up_next;
      if (load) begin
        starve_q <= use_starve;
      end
    end
  end

  always_ff @(posedge clk) begin
    give_up_bank <= bank_sure[1];
  end

  assign give_up = give_up_q;

  // Flag a worker that may have waited 8 cycles and be eligible in the next cycle, so that the
  // ingress refuses a first beat in time
  always_comb begin
    worker_starving = 1'b0;
    for (int i = 0; i < 4; i++) begin
      worker_starving = worker_starving
                     || (work_valid[i] && !grant_work[i] && (wait_q[i] >= 4'd7)
                         && (oldest_next[i+1] || (free_count_next >= ((SB+1)'(7) + (SB+1)'(load))))
                         && (!work_last[i] || desc_room_next));
    end
  end

  // Count the cycles each full worker slot waits
  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (!rst_n || grant_work[i] || !work_valid[i]) begin
        wait_q[i] <= 4'd0;
      end else if (wait_q[i] != 4'd8) begin
        wait_q[i] <= wait_q[i] + 4'd1;
      end
    end
  end

  // Note whether each writer's packet is the oldest of its port; a new worker packet starts as not oldest,
  // and a new passthrough packet brings its own flag from the dispatcher
  always_comb begin
    oldest_next[0] = !pass_new && (pass_seq == rd_seq[pass_port]);
    for (int i = 0; i < 4; i++) begin
      oldest_next[i+1] = !work_new[i] && (work_seq[i] == rd_seq[work_port[i]]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      oldest_q <= '0;
    end else begin
      oldest_q <= oldest_next;
    end
  end

  // A passthrough slot of a packet that is not the oldest of its port can stall at the reserve
  assign pass_young = pass_valid && !(oldest_q[0] || pass_oldest);

  // Check a cycle ahead whether each offered packet end can go straight to its port: the port's
  // fetch point after this edge has reached the packet, and the packet lies in the port's window
  // after this edge, which moves on by the port's pop of this cycle. The fetch point passes an
  // unfinished packet only while its writer has it open, and the read point only moves on, so the
  // check holds at the load. The fetch point's move and the pop come late, so they only pick
  // between comparisons made on registers. A port may take the descriptor in the cycle of its load
  // only where the check holds without them, since that flag has to reach the ports early.
  always_comb begin
    logic [5:0] distance;
    logic [5:0] lead;

    distance     = pass_seq - rd_seq[pass_port];
    lead         = fetch_point[pass_port] - rd_seq[pass_port];
    direct_ok[0] = ((distance < 6'd4) || ((distance == 6'd4) && pop[pass_port]))
                && ((distance <= lead) || ((distance == lead + 6'd1) && fetch_advance[pass_port]));
    direct_sure[0] = (distance < 6'd4) && (distance <= lead);
    for (int i = 0; i < 4; i++) begin
      distance       = work_seq[i] - rd_seq[work_port[i]];
      lead           = fetch_point[work_port[i]] - rd_seq[work_port[i]];
      direct_ok[i+1] = ((distance < 6'd4) || ((distance == 6'd4) && pop[work_port[i]]))
                    && ((distance <= lead) || ((distance == lead + 6'd1) && fetch_advance[work_port[i]]));
      direct_sure[i+1] = (distance < 6'd4) && (distance <= lead);
    end
  end

  // Load the write register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_valid <= 1'b0;
    end else begin
      w_valid <= load;
    end
  end

  logic data_clk;

  frg_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gclk        (data_clk)
  );

  always_ff @(posedge data_clk) begin
    w_data <= load_data;
  end

  always_ff @(posedge clk) begin
    if (load) begin
      if (grant_pass) begin
        w_direct <= direct_ok[0];
        w_sure   <= direct_sure[0];
        w_writer <= 3'd0;
        w_port   <= pass_port;
        w_seq    <= pass_seq;
        w_first  <= pass_first;
        w_last   <= pass_last;
        w_bytes  <= pass_bytes;
        w_punt   <= pass_punt;
        w_error  <= pass_error;
      end else begin
        for (int i = 0; i < 4; i++) begin
          if (grant_work[i]) begin
            w_direct <= direct_ok[i+1];
            w_sure   <= direct_sure[i+1];
            w_writer <= 3'(i + 1);
            w_port   <= work_port[i];
            w_seq    <= work_seq[i];
            w_first  <= work_first[i];
            w_last   <= work_last[i];
            w_bytes  <= 6'd0;
            w_punt   <= 1'b0;
            w_error  <= work_error[i];
          end
        end
      end
    end
  end

  // Write to the bank that is not being read; without a read, alternate so that packets spread over both banks
  assign w_bank = read_en ? !read_bank : (ready_valid[!last_bank_q] ? !last_bank_q : last_bank_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_bank_q <= 1'b1;
    end else if (w_valid) begin
      last_bank_q <= w_bank;
    end
  end
  assign w_slot = ready_slot[w_bank];

  // Track each writer's open packet
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      st_active <= '0;
    end else if (w_valid) begin
      st_active[w_writer] <= !w_last;
    end
  end

  always_ff @(posedge clk) begin
    if (w_valid) begin
      tail_q[w_writer] <= w_slot;
      if (w_first) begin
        st_port[w_writer]  <= w_port;
        st_seq[w_writer]   <= w_seq;
        st_head[w_writer]  <= w_slot;
        st_count[w_writer] <= CB'(1);
        st_punt[w_writer]  <= w_punt;
      end else begin
        st_count[w_writer] <= st_count[w_writer] + CB'(1);
      end
    end
  end

  // Register each new link for the table and for ports that follow a writer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rec_valid <= 1'b0;
    end else begin
      rec_valid <= w_valid && !w_first;
    end
  end

  always_ff @(posedge clk) begin
    if (w_valid) begin
      rec_from   <= tail_q[w_writer];
      rec_to     <= w_slot;
      rec_writer <= w_writer;
    end
  end

  // Free a held tail once its writer links past it
  assign release_valid = w_valid && held_q[w_writer];
  assign release_slot  = tail_q[w_writer];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_q <= '0;
    end else begin
      for (int i = 0; i < 5; i++) begin
        if (hold_set[i]) begin
          held_q[i] <= 1'b1;
        end else if (w_valid && (w_writer == 3'(i))) begin
          held_q[i] <= 1'b0;
        end
      end
    end
  end

  // Describe the packet when its last slot is written
  assign d_valid = w_valid && w_last;
  assign d_port  = w_port;
  assign d_seq   = w_seq[4:0];
  assign d_direct = w_direct;
  assign d_sure   = w_sure;
  assign d_desc  = {w_error,
                    w_punt,
                    (w_writer != 3'd0),
                    w_bytes,
                    (w_first ? CB'(1) : st_count[w_writer] + CB'(1)),
                    (w_first ? w_slot : st_head[w_writer])};

  // A held tail is never set while its writer writes
  always_ff @(posedge clk) begin
    if (rst_n && w_valid) begin
      assert (!hold_set[w_writer]);
    end
  end

endmodule
