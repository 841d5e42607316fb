// Pool four-state testbench

`timescale 1ns/1ps

module gate_fourstate_pool_tb;

  import frg_pool_env_pkg::*;
  import frg_pool_stim_pkg::*;

  `include "gate_pool_harness.svh"

  localparam int IDLE_CYCLES = 400;

  // Fail a run that hangs
  initial begin
    #100000;
    $display("CHECK FAIL: watchdog at %0.3f ns", $realtime);
    $fatal(1, "watchdog");
  end

  initial begin
    int core_reset;
    int bus_reset;

    core_reset = CORE_RESET_CYCLES;
    bus_reset = BUS_RESET_CYCLES;
    void'($value$plusargs("core_reset_cycles=%d", core_reset));
    void'($value$plusargs("bus_reset_cycles=%d", bus_reset));
    start_environment();
    minimum_resets(core_reset, bus_reset);
    env.checks_on = 1'b1;

    // Idle inputs
    env.wait_cycles(IDLE_CYCLES);
    $display("[%0.3f ns] %0d idle cycles done", $realtime, IDLE_CYCLES);

    // Registers, one worker and a little traffic
    for (int p = 8; p < 16; p++) begin
      env.model.mtu[p] = 576;
    end
    env.software_start(64, 4'b0001);
    $display("[%0.3f ns] credits loaded, worker 0 on", $realtime);
    send_traffic(KIND_FITS, 16, "passthrough");
    send_traffic(KIND_FRAGMENT, 4, "fragments");
    send_traffic(KIND_DF, 2, "punts");
    env.check_counters("counters");

    // Verdict
    if (control_errors > 0 || env.errors > 0) begin
      $display("CHECK FAIL: %0d unknown control outputs, %0d bench errors", control_errors, env.errors);
      $fatal(1, "four-state");
    end
    $display("%0d clk and %0d hclk cycles checked, %0d packets in, %0d beats out", core_cycles_checked,
      bus_cycles_checked, env.packets_accepted, env.eg_beats_total);
    $display("CHECK PASS");
    $finish;
  end

endmodule
