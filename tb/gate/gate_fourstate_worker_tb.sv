// Worker four-state testbench

`timescale 1ns/1ps

module gate_fourstate_worker_tb;

  localparam int MINIMUM_RESET_CYCLES = 8;
  localparam int SETTLE_CYCLES = 3;
  localparam int IDLE_CYCLES = 300;
  localparam int PACKET_BYTES = 200;
  localparam int PACKET_MTU = 100;
  localparam int EXPECTED_FRAGMENTS = 3;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         rx_valid = 1'b0;
  logic [255:0] rx_data = '0;
  logic         rx_sop = 1'b0;
  logic         rx_eop = 1'b0;
  logic [4:0]   rx_bytes = '0;
  logic [3:0]   rx_port = '0;
  logic [5:0]   rx_seq = '0;
  logic [13:0]  rx_mtu = 14'(PACKET_MTU);
  logic         tx_ready = 1'b1;
  wire          rx_ready;
  wire          tx_valid;
  wire  [255:0] tx_data;
  wire          tx_sop;
  wire          tx_eop;
  wire          tx_last;
  wire          tx_error;
  wire  [4:0]   tx_bytes;
  wire  [3:0]   tx_port;
  wire  [5:0]   tx_seq;
  wire          idle;
  wire  [3:0]   scan_out;

  frg_worker dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .rx_valid  (rx_valid),
    .rx_ready  (rx_ready),
    .rx_data   (rx_data),
    .rx_sop    (rx_sop),
    .rx_eop    (rx_eop),
    .rx_bytes  (rx_bytes),
    .rx_port   (rx_port),
    .rx_seq    (rx_seq),
    .rx_mtu    (rx_mtu),
    .tx_valid  (tx_valid),
    .tx_ready  (tx_ready),
    .tx_data   (tx_data),
    .tx_sop    (tx_sop),
    .tx_eop    (tx_eop),
    .tx_last   (tx_last),
    .tx_error  (tx_error),
    .tx_bytes  (tx_bytes),
    .tx_port   (tx_port),
    .tx_seq    (tx_seq),
    .idle      (idle),
    .scan_en   (1'b0),
    .scan_mode (1'b0),
    .scan_in   (4'b0),
    .scan_out  (scan_out)
  );

  // Clock of 941 ps
  always begin
    #0.470 clk = 1'b1;
    #0.471 clk = 1'b0;
  end

  int unsigned errors = 0;
  int unsigned checked_cycles = 0;
  int unsigned fragments = 0;
  int unsigned beats_sent = 0;
  bit          last_seen = 1'b0;
  bit          error_seen = 1'b0;
  bit          checking = 1'b0;

  // Check the control outputs in every cycle once the reset has settled, after the inputs have moved
  always @(negedge clk) begin
    #0.1;
    if (checking) begin
      checked_cycles += 1;
      if ($isunknown({rx_ready, tx_valid, tx_sop, tx_eop, tx_last, tx_error, idle})) begin
        errors += 1;
        if (errors <= 5) begin
          $display("[%0.3f ns] unknown control output: rx_ready %b tx_valid %b tx_sop %b tx_eop %b tx_last %b tx_error %b idle %b",
            $realtime, rx_ready, tx_valid, tx_sop, tx_eop, tx_last, tx_error, idle);
        end
      end
      if (tx_valid === 1'b1 && tx_ready) begin
        beats_sent += 1;
        if (tx_eop === 1'b1) begin
          fragments += 1;
          last_seen |= tx_last === 1'b1;
          error_seen |= tx_error === 1'b1;
        end
      end
    end
  end

  // Bytes of a fragmentable IPv4 packet with DF clear
  function automatic logic [7:0] packet_byte(int index);
    case (index)
      0: return 8'h45;
      2: return 8'(PACKET_BYTES >> 8);
      3: return 8'(PACKET_BYTES);
      4: return 8'h12;
      5: return 8'h34;
      8: return 8'd64;
      9: return 8'd17;
      12: return 8'd10;
      15: return 8'd1;
      16: return 8'd10;
      19: return 8'd2;
      default: return index < 20 ? 8'h00 : 8'(index * 7 + 3);
    endcase
  endfunction

  task automatic send_packet();
    int beats;
    beats = (PACKET_BYTES + 31) / 32;
    for (int beat = 0; beat < beats; beat++) begin
      @(negedge clk);
      for (int i = 0; i < 32; i++) begin
        rx_data[8 * i +: 8] = 32 * beat + i < PACKET_BYTES ? packet_byte(32 * beat + i) : 8'h00;
      end
      rx_valid = 1'b1;
      rx_sop = beat == 0;
      rx_eop = beat == beats - 1;
      rx_bytes = beat == beats - 1 ? 5'(PACKET_BYTES % 32) : 5'd0;
      rx_port = 4'd5;
      rx_seq = 6'd9;
      #0.1;
      while (rx_ready !== 1'b1) begin
        @(negedge clk);
        #0.1;
      end
      @(posedge clk);
    end
    @(negedge clk);
    rx_valid = 1'b0;
    rx_sop = 1'b0;
    rx_eop = 1'b0;
  endtask

  // Fail a run that hangs
  initial begin
    #20000;
    $display("CHECK FAIL: watchdog at %0.3f ns, %0d beats in %0d fragments so far", $realtime, beats_sent, fragments);
    $fatal(1, "watchdog");
  end

  initial begin
    int reset_cycles;

    // Hold the synchronous reset for its minimum length from an unknown start
    reset_cycles = MINIMUM_RESET_CYCLES;
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    $display("[%0.3f ns] reset for %0d cycles from an unknown state", $realtime, reset_cycles);
    rst_n = reset_cycles == 0;
    repeat (reset_cycles) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge clk);
    @(negedge clk);
    checking = 1'b1;
    $display("[%0.3f ns] checking the control outputs from %0d cycles after the release", $realtime, SETTLE_CYCLES);

    // Idle inputs with noise on the data lines
    repeat (IDLE_CYCLES) begin
      @(negedge clk);
      rx_data = {8{$urandom()}};
      rx_bytes = 5'($urandom());
      rx_port = 4'($urandom());
      rx_seq = 6'($urandom());
    end
    $display("[%0.3f ns] %0d idle cycles checked, idle %b", $realtime, IDLE_CYCLES, idle);
    if (idle !== 1'b1) begin
      errors += 1;
      $display("idle is %b after %0d idle cycles, expected 1", idle, IDLE_CYCLES);
    end

    // Cut one packet with back-pressure on transmit
    $display("[%0.3f ns] sending a packet of %0d bytes at MTU %0d", $realtime, PACKET_BYTES, PACKET_MTU);
    fork
      send_packet();
      repeat (400) begin
        @(negedge clk);
        tx_ready = $urandom_range(0, 3) != 0;
      end
    join
    tx_ready = 1'b1;
    repeat (100) @(posedge clk);
    $display("[%0.3f ns] %0d beats in %0d fragments, idle %b", $realtime, beats_sent, fragments, idle);

    // Verdict
    if (fragments != EXPECTED_FRAGMENTS || !last_seen || error_seen || idle !== 1'b1) begin
      errors += 1;
      $display("the packet gave %0d fragments (expected %0d), last %b, error %b, idle %b",
        fragments, EXPECTED_FRAGMENTS, last_seen, error_seen, idle);
    end
    if (errors > 0) begin
      $display("CHECK FAIL: %0d errors in %0d checked cycles", errors, checked_cycles);
      $fatal(1, "four-state");
    end
    $display("%0d cycles checked", checked_cycles);
    $display("CHECK PASS");
    $finish;
  end

endmodule
