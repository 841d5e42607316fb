// Worker power-off testbench

`timescale 1ns/1ps

`define GATE_TOP dut

module gate_poweroff_pool_tb;

  import frg_pool_env_pkg::*;
  import frg_pool_stim_pkg::*;

  `include "gate_pool_harness.svh"
  `include "top_flops.svh"
  `include "worker_outputs.svh"

  localparam int OFF_CYCLES = 3000;

  int unsigned worker = 1;
  bit          skip_power_down = 1'b0;
  bit          watching = 1'b0;
  int unsigned lost_errors = 0;
  bit [TOP_FLOPS-1:0] known_flops;
  wire [84:0]  top_outputs = {bus.in_ready, bus.eg_valid, bus.eg_sop, bus.eg_eop, bus.eg_bytes, bus.eg_port, bus.eg_punt,
                              bus.eg_error, bus.ahb_hreadyout, bus.ahb_hresp, bus.ahb_hrdata, scan_out};
  bit [84:0]   known_outputs;
  longint      worker_beats[4];
  wire [3:0]   worker_tx = {dut.u_worker3.tx_valid & dut.u_worker3.tx_ready, dut.u_worker2.tx_valid & dut.u_worker2.tx_ready,
                            dut.u_worker1.tx_valid & dut.u_worker1.tx_ready, dut.u_worker0.tx_valid & dut.u_worker0.tx_ready};

  // Fail a run that hangs
  initial begin
    int watchdog_ns;
    watchdog_ns = 200000;
    void'($value$plusargs("watchdog_ns=%d", watchdog_ns));
    #(watchdog_ns);
    $display("CHECK FAIL: watchdog at %0.3f ns, %0d flops or outputs lost their value", $realtime, lost_errors);
    $fatal(1, "watchdog");
  end

  // Count the beats that each worker sends
  always @(negedge bus.clk) begin
    for (int w = 0; w < 4; w++) begin
      if (worker_tx[w] === 1'b1) begin
        worker_beats[w] += 1;
      end
    end
  end

  // Flag every top flop and output that was known when the worker went off and is unknown now
  always @(negedge bus.clk) begin
    if (watching) begin
      bit [TOP_FLOPS-1:0] now_known;
      bit [TOP_FLOPS-1:0] lost;
      bit [84:0]          outputs_now;
      now_known = ~(top_flop_state ^ top_flop_state);
      lost = known_flops & ~now_known;
      if (|lost) begin
        for (int i = 0; i < TOP_FLOPS && lost_errors < 10; i++) begin
          if (lost[i]) begin
            lost_errors += 1;
            $display("[%0.3f ns] top flop %s is unknown", $realtime, top_flop_names[i]);
          end
        end
        known_flops &= now_known;
      end
      outputs_now = ~(top_outputs ^ top_outputs);
      if (|(known_outputs & ~outputs_now)) begin
        lost_errors += 1;
        $display("[%0.3f ns] top outputs unknown: %b", $realtime, top_outputs);
        known_outputs &= outputs_now;
      end
      if (bus.eg_valid === 1'b1 && $isunknown(bus.eg_data)) begin
        lost_errors += 1;
        $display("[%0.3f ns] eg_data unknown on a valid beat", $realtime);
      end
    end
  end

  task automatic force_worker_outputs(input int unsigned index);
    case (index)
      0: begin `FORCE_U_WORKER0_OUTPUTS end
      1: begin `FORCE_U_WORKER1_OUTPUTS end
      2: begin `FORCE_U_WORKER2_OUTPUTS end
      3: begin `FORCE_U_WORKER3_OUTPUTS end
    endcase
  endtask

  task automatic release_worker_outputs(input int unsigned index);
    case (index)
      0: begin `RELEASE_U_WORKER0_OUTPUTS end
      1: begin `RELEASE_U_WORKER1_OUTPUTS end
      2: begin `RELEASE_U_WORKER2_OUTPUTS end
      3: begin `RELEASE_U_WORKER3_OUTPUTS end
    endcase
  endtask

  initial begin
    longint beats_before;
    int unsigned state;
    logic [31:0] status;

    void'($value$plusargs("worker=%d", worker));
    skip_power_down = $test$plusargs("skip_power_down");
    foreach (worker_beats[w]) begin
      worker_beats[w] = 0;
    end
    start_environment();
    minimum_resets(CORE_RESET_CYCLES, BUS_RESET_CYCLES);
    env.checks_on = 1'b1;

    // Every worker on, traffic through all of them
    for (int p = 8; p < 16; p++) begin
      env.model.mtu[p] = 576;
    end
    env.software_start(64, 4'hF);
    $display("[%0.3f ns] credits loaded, every worker on", $realtime);
    send_traffic(KIND_FITS, 16, "warm-up passthrough");
    send_traffic(KIND_FRAGMENT, 12, "warm-up fragments");
    $display("[%0.3f ns] beats sent by the workers: %0d %0d %0d %0d", $realtime, worker_beats[0], worker_beats[1],
      worker_beats[2], worker_beats[3]);

    // Power the worker off through its registers
    if (skip_power_down) begin
      $display("[%0.3f ns] worker %0d left on, a case that must fail", $realtime, worker);
    end else begin
      env.worker_power_down(worker, 1'b0);
      $display("[%0.3f ns] worker %0d is OFF", $realtime, worker);
    end

    // Rail off: the worker's outputs go unknown
    known_flops = ~(top_flop_state ^ top_flop_state);
    known_outputs = ~(top_outputs ^ top_outputs);
    $display("[%0.3f ns] %0d of %0d top flops known, forcing the outputs of u_worker%0d unknown", $realtime,
      $countones(known_flops), TOP_FLOPS, worker);
    watching = 1'b1;
    force_worker_outputs(worker);
    send_traffic(KIND_FRAGMENT, 8, "fragments while off");
    send_traffic(KIND_FITS, 16, "passthrough while off");
    env.worker_state(worker, state, status);
    if (!skip_power_down && (state != STATE_OFF || status[5:4] != 2'b00)) begin
      env.fail($sformatf("WORKER_STATUS[%0d] reads %08x while off", worker, status));
    end
    env.wait_cycles(OFF_CYCLES);
    $display("[%0.3f ns] worker off for the traffic and %0d more cycles, %0d top flops lost their value", $realtime,
      OFF_CYCLES, lost_errors);

    // Rail on, then power-up through the registers with the other workers disabled
    release_worker_outputs(worker);
    env.worker_power_up(worker, 1'b1);
    $display("[%0.3f ns] worker %0d is ON", $realtime, worker);
    for (int w = 0; w < 4; w++) begin
      if (w != worker) begin
        env.worker_ctrl[w] = 3'b010;
        env.reg_write(ADDR_WORKER_CTRL + 12'(4 * w), 32'h2);
      end
    end
    env.update_worker_on();
    beats_before = worker_beats[worker];
    send_traffic(KIND_FRAGMENT, 12, "fragments after power-up");
    send_traffic(KIND_FITS, 8, "passthrough after power-up");
    env.check_counters("counters");
    $display("[%0.3f ns] worker %0d sent %0d beats after power-up", $realtime, worker, worker_beats[worker] - beats_before);
    if (worker_beats[worker] == beats_before) begin
      env.fail($sformatf("worker %0d sent nothing after power-up", worker));
    end

    // Verdict
    if (lost_errors > 0 || control_errors > 0 || env.errors > 0) begin
      $display("CHECK FAIL: %0d top flops or outputs lost their value, %0d unknown control outputs, %0d bench errors",
        lost_errors, control_errors, env.errors);
      $fatal(1, "power-off");
    end
    $display("%0d packets in, %0d beats out, ordered traffic through worker %0d after power-up", env.packets_accepted,
      env.eg_beats_total, worker);
    $display("CHECK PASS");
    $finish;
  end

endmodule
