// Free slot list

module frg_free_slots #(
  parameter int SLOTS = 256,
  localparam int SB = $clog2(SLOTS)
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               take,
  input  logic               take_bank,
  input  logic               write_pending,
  input  logic               free_valid,
  input  logic [SB-1:0]      free_slot,
  input  logic               release_valid,
  input  logic [SB-1:0]      release_slot,
  output logic [1:0]         ready_valid,
  output logic [1:0][SB-1:0] ready_slot,
  output logic [1:0]         bank_sure,
  output logic [1:0]         bank_sure_next,
  output logic [SB:0]        free_count,
  output logic [SB:0]        free_count_next
);

  localparam int DEPTH = SLOTS / 2;

  logic [SLOTS-1:0]      free_vec;
  logic [SLOTS-1:0]      set_vec;
  logic [SLOTS-1:0]      clear_vec;
  logic                  free_q;
  logic [SB-1:0]         free_slot_q;
  logic                  release_q;
  logic [SB-1:0]         release_slot_q;
  logic [1:0]            found;
  logic [1:0][DEPTH-1:0] first;
  logic [1:0][SB-2:0]    first_index;
  logic [1:0]            load;
  logic [1:0][1:0]       count_q;
  logic [1:0][SB-1:0]    second_q;

  // Register the frees before they reach the vector
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_q    <= 1'b0;
      release_q <= 1'b0;
    end else begin
      free_q    <= free_valid;
      release_q <= release_valid;
    end
  end

  always_ff @(posedge clk) begin
    free_slot_q    <= free_slot;
    release_slot_q <= release_slot;
  end

  // Find the lowest free slot of each bank
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic [DEPTH-1:0] bank_vec;

    for (genvar i = 0; i < DEPTH; i++) begin : g_bit
      assign bank_vec[i] = free_vec[2*i+bank];
    end

    assign found[bank] = |bank_vec;
    assign first[bank] = bank_vec & (~bank_vec + DEPTH'(1));

    always_comb begin
      first_index[bank] = '0;
      for (int i = 0; i < DEPTH; i++) begin
        if (first[bank][i]) begin
          first_index[bank] = first_index[bank] | (SB-1)'(i);
        end
      end
    end

    // Refill from the registered count alone, so that the late bank choice never reaches the vector
    assign load[bank]      = found[bank] && (count_q[bank] != 2'd2);
    assign bank_sure[bank] = (2'(count_q[bank]) + 2'(load[bank])) > 2'(write_pending);

    // Tell whether the bank will surely have a slot for a write in the next cycle, counting this
    // cycle's write against it whichever bank it takes and no slot that is freed meanwhile
    logic [1:0] held;
    logic [1:0] left;
    logic       more;

    assign held = 2'(count_q[bank]) + 2'(load[bank]);
    assign left = (take && (held != 2'd0)) ? held - 2'd1 : held;
    assign more = (|(bank_vec & ~first[bank])) || (found[bank] && !load[bank]);

    assign bank_sure_next[bank] = (left == 2'd2) || ((left == 2'd1) && more);
  end

  // Update the vector with the frees and the prefetched slots
  always_comb begin
    set_vec   = '0;
    clear_vec = '0;
    if (free_q) begin
      set_vec[free_slot_q] = 1'b1;
    end
    if (release_q) begin
      set_vec[release_slot_q] = 1'b1;
    end
    for (int i = 0; i < DEPTH; i++) begin
      clear_vec[2*i]   = load[0] && first[0][i];
      clear_vec[2*i+1] = load[1] && first[1][i];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_vec <= '1;
    end else begin
      free_vec <= (free_vec | set_vec) & ~clear_vec;
    end
  end

  // Keep two prefetched slots per bank, the first offered to the write port
  for (genvar bank = 0; bank < 2; bank++) begin : g_ready
    logic          taken;
    logic [SB-1:0] found_slot;

    assign taken      = take && (take_bank == 1'(bank));
    assign found_slot = {first_index[bank], 1'(bank)};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count_q[bank] <= 2'd0;
      end else begin
        count_q[bank] <= count_q[bank] + 2'(load[bank]) - 2'(taken);
      end
    end

    always_ff @(posedge clk) begin
      if (taken) begin
        ready_slot[bank] <= (count_q[bank] == 2'd2) ? second_q[bank] : found_slot;
      end else if (count_q[bank] == 2'd0) begin
        ready_slot[bank] <= found_slot;
      end
      if (count_q[bank] == (taken ? 2'd2 : 2'd1)) begin
        second_q[bank] <= found_slot;
      end
    end

    assign ready_valid[bank] = count_q[bank] != 2'd0;
  end

  // Count every slot that no packet holds
  assign free_count_next = free_count - (SB+1)'(take) + (SB+1)'(free_q) + (SB+1)'(release_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_count <= (SB+1)'(SLOTS);
    end else begin
      free_count <= free_count_next;
    end
  end

  // A slot is taken only from a valid prefetch
  always_ff @(posedge clk) begin
    if (rst_n && take) begin
      assert (ready_valid[take_bank]);
    end
  end

endmodule
