// Worker power and reset sequencer

module frg_ctrl_sequencer (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       power,
  input  logic       reset_request,
  input  logic       worker_idle,
  input  logic       worker_open,
  output logic [2:0] state,
  output logic       pass,
  output logic       worker_reset_n,
  output logic       clock_enable,
  output logic       reset_done
);

  localparam logic [2:0] OFF = 3'd1;
  localparam logic [2:0] STARTING = 3'd2;
  localparam logic [2:0] ON = 3'd3;
  localparam logic [2:0] DRAINING = 3'd4;
  localparam logic [2:0] RESETTING = 3'd5;

  // Worker clock edges with reset asserted before the clamps open
  localparam logic [3:0] RESET_EDGES = 4'd8;

  // The drain condition must hold this long, which covers a packet that the
  // dispatcher chose just before the accept fell and has not yet marked open.
  localparam logic [3:0] DRAIN_CYCLES = 4'd8;

  logic [3:0] step;
  logic       closing;
  logic       drained;

  assign drained = worker_idle & ~worker_open;

  // Clear the reset request in the cycle that returns to ON
  assign reset_done = (state == RESETTING) & (step == RESET_EDGES + 4'd2);

  // Step through the power and reset sequences
  // The clamp, reset and clock registers are never read here, so each can be
  // placed near its loads, far from the bus interface.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      closing <= 1'b0;
      state <= OFF;
      pass <= 1'b0;
      worker_reset_n <= 1'b0;
      clock_enable <= 1'b0;
      step <= '0;
    end else begin
      case (state)
        OFF: begin
          if (power) begin
            clock_enable <= 1'b1;
            step <= '0;
            state <= STARTING;
          end
        end

        // The clock gate passes its first edge one cycle after the enable
        STARTING: begin
          step <= step + 4'd1;
          if (step == RESET_EDGES) begin
            pass <= 1'b1;
          end
          if (step == RESET_EDGES + 4'd1) begin
            worker_reset_n <= 1'b1;
            state <= ON;
          end
        end

        ON: begin
          if (reset_request || !power) begin
            step <= '0;
            state <= DRAINING;
          end
        end

        DRAINING: begin
          if (closing) begin
            step <= step + 4'd1;
            if (step == 4'd0) begin
              worker_reset_n <= 1'b0;
            end
            if (step == 4'd1) begin
              clock_enable <= 1'b0;
              closing <= 1'b0;
              state <= OFF;
            end
          end else if (!drained) begin
            step <= '0;
          end else if (step == DRAIN_CYCLES - 4'd1) begin
            pass <= 1'b0;
            step <= '0;
            if (reset_request) begin
              state <= RESETTING;
            end else begin
              closing <= 1'b1;
            end
          end else begin
            step <= step + 4'd1;
          end
        end

        RESETTING: begin
          step <= step + 4'd1;
          if (step == 4'd0) begin
            worker_reset_n <= 1'b0;
          end
          if (step == RESET_EDGES + 4'd1) begin
            pass <= 1'b1;
          end
          if (step == RESET_EDGES + 4'd2) begin
            worker_reset_n <= 1'b1;
            state <= ON;
          end
        end

        default: begin
          closing <= 1'b0;
          pass <= 1'b0;
          worker_reset_n <= 1'b0;
          clock_enable <= 1'b0;
          state <= OFF;
        end
      endcase
    end
  end

endmodule
