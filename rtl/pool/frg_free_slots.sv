// Free slot list

module frg_free_slots #(
  parameter int SLOTS = 512,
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
  output logic [SB:0]        free_count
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

    assign load[bank]      = found[bank] && (!ready_valid[bank] || (take && (take_bank == 1'(bank))));
    assign bank_sure[bank] = found[bank] || (ready_valid[bank] && !write_pending);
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

  // Refill each bank's prefetched slot
  for (genvar bank = 0; bank < 2; bank++) begin : g_ready
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ready_valid[bank] <= 1'b0;
      end else if (load[bank]) begin
        ready_valid[bank] <= 1'b1;
      end else if (take && (take_bank == 1'(bank))) begin
        ready_valid[bank] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (load[bank]) begin
        ready_slot[bank] <= {first_index[bank], 1'(bank)};
      end
    end
  end

  // Count every slot that no packet holds
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_count <= (SB+1)'(SLOTS);
    end else begin
      free_count <= free_count - (SB+1)'(take) + (SB+1)'(free_q) + (SB+1)'(release_q);
    end
  end

  // A slot is taken only from a valid prefetch
  always_ff @(posedge clk) begin
    if (rst_n && take) begin
      assert (ready_valid[take_bank]);
    end
  end

endmodule
