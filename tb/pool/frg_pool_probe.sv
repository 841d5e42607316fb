// Pool refusal probe

// Not part of the bench's file list. Add it as a second top to see, beside a run, each first beat
// that the ingress takes in the cycle after a refusal term rises, which the bench cannot observe.
module frg_pool_probe;

  logic throttled_before;
  logic starving_before;

  // Report a first beat taken as the write throttle or a worker's starvation rises
  always @(posedge frg_pool_tb.dut.clk) begin
    if (frg_pool_tb.dut.in_valid && frg_pool_tb.dut.in_ready && frg_pool_tb.dut.in_sop
        && ((frg_pool_tb.dut.write_throttled && !throttled_before) || (frg_pool_tb.dut.worker_starving && !starving_before))) begin
      $display("[%0.1f ns] probe: first beat of port %0d taken as refusals rise: write_throttled %b (lost_next %b, bank_sure %b, %0d slots free), worker_starving %b%s",
        $realtime, frg_pool_tb.dut.in_port, frg_pool_tb.dut.write_throttled, frg_pool_tb.dut.u_rob.lost_next,
        frg_pool_tb.dut.u_rob.bank_sure, frg_pool_tb.dut.u_rob.free_count, frg_pool_tb.dut.worker_starving,
        (frg_pool_tb.dut.u_rob.lost_next && frg_pool_tb.dut.worker_starving) ? ", both in one cycle" : "");
    end
    throttled_before <= frg_pool_tb.dut.write_throttled;
    starving_before <= frg_pool_tb.dut.worker_starving;
  end

endmodule
