// Worker power-off testbench

`timescale 1ns/1ps

`define GATE_TOP dut

module gate_poweroff_pool_tb;

  import frg_pool_model_pkg::*;
  import frg_pool_env_pkg::*;
  import frg_pool_stim_pkg::*;

  `include "gate_pool_harness.svh"
  `include "top_flops.svh"
  `include "worker_outputs.svh"
  `include "worker_state.svh"
  `include "worker_clamps.svh"

  localparam int OFF_CYCLES = 3000;
  localparam int TRAFFIC_CYCLES = 4000;

  int unsigned worker = 1;
  bit          skip_power_down = 1'b0;
  bit          watching = 1'b0;
  longint      watched_cycles = 0;
  int unsigned state_errors = 0;
  longint      worker_beats[4];
  wire [81:0]  top_outputs = {bus.in_ready, bus.eg_valid, bus.eg_sop, bus.eg_eop, bus.eg_bytes, bus.eg_port, bus.eg_punt,
                              bus.eg_error, bus.ahb_hreadyout, bus.ahb_hresp, bus.ahb_hrdata, scan_out};
  wire [3:0]   worker_tx = {dut.u_worker3.tx_valid & dut.u_worker3.tx_ready, dut.u_worker2.tx_valid & dut.u_worker2.tx_ready,
                            dut.u_worker1.tx_valid & dut.u_worker1.tx_ready, dut.u_worker0.tx_valid & dut.u_worker0.tx_ready};

  // Fail a run that hangs
  initial begin
    int watchdog_ns;
    watchdog_ns = 400000;
    void'($value$plusargs("watchdog_ns=%d", watchdog_ns));
    #(watchdog_ns);
    $display("CHECK FAIL: watchdog at %0.3f ns", $realtime);
    env.dump_state();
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

  // Print what of the top is unknown now
  function automatic void report_unknown(input string step);
    int unsigned shown;
    shown = 0;
    for (int i = 0; i < TOP_FLOPS; i++) begin
      if ($isunknown(top_flop_state[i])) begin
        if (shown < 10) begin
          $display("[%0.3f ns] %s: top flop %s is unknown", $realtime, step, top_flop_names[i]);
        end
        shown += 1;
      end
    end
    if (shown > 0) begin
      $display("[%0.3f ns] %s: %0d of %0d top flops unknown", $realtime, step, shown, TOP_FLOPS);
    end
    if ($isunknown(top_outputs)) begin
      $display("[%0.3f ns] %s: top outputs unknown: in_ready %b eg_valid %b eg_sop %b eg_eop %b eg_bytes %b eg_port %b eg_punt %b eg_error %b",
        $realtime, step, bus.in_ready, bus.eg_valid, bus.eg_sop, bus.eg_eop, bus.eg_bytes, bus.eg_port, bus.eg_punt,
        bus.eg_error);
      $display("[%0.3f ns] %s: ahb_hreadyout %b ahb_hresp %b ahb_hrdata %h scan_out %h", $realtime, step,
        bus.ahb_hreadyout, bus.ahb_hresp, bus.ahb_hrdata, scan_out);
    end
    if (bus.eg_valid === 1'b1 && $isunknown(bus.eg_data)) begin
      $display("[%0.3f ns] %s: eg_data unknown on a valid beat: %h", $realtime, step, bus.eg_data);
    end
  endfunction

  function automatic bit top_unknown();
    return $isunknown(top_flop_state) || $isunknown(top_outputs) || (bus.eg_valid === 1'b1 && $isunknown(bus.eg_data));
  endfunction

  // Clamp check state
  bit                      skip_clamp_check = 1'b0;
  bit [CLAMP_WORKERS-1:0]  rail_is_off = '0;
  logic [CLAMP_WORKERS-1:0] enable_before = '1;
  longint                  rail_off_cycles[CLAMP_WORKERS];
  longint                  clamp_cycles[CLAMP_WORKERS];
  longint                  clamp_off_cycles[CLAMP_WORKERS];
  longint                  clamp_unknown_cycles[CLAMP_WORKERS];
  longint                  clamp_bits_checked = 0;

  // Print the clamp bits of a worker that are not 0, and stop
  function automatic void clamp_failure(input int unsigned index);
    int unsigned wrong;
    wrong = 0;
    for (int i = 0; i < CLAMP_BITS; i++) begin
      if (clamp_out[index][i] !== 1'b0) begin
        if (wrong < 8) begin
          $display("[%0.3f ns] clamp %s (u_worker%0d.%s): output %b, input %b, enable %b", $realtime,
            clamp_cells[index][i], index, clamp_ports[i], clamp_out[index][i], clamp_in[index][i], clamp_enable[index]);
        end
        wrong += 1;
      end
    end
    $display("CHECK FAIL: clamp of u_worker%0d lets %0d of %0d bits through while closed, after %0d checked cycles",
      index, wrong, CLAMP_BITS, clamp_cycles[index]);
    $fatal(1, "power-off");
  endfunction

  // Check every clamp output of each worker whose clamps were already closed a cycle ago
  function automatic void check_clamps();
    for (int w = 0; w < CLAMP_WORKERS; w++) begin
      if (rail_is_off[w]) begin
        rail_off_cycles[w] += 1;
      end
      if ($isunknown(clamp_enable[w])) begin
        $display("CHECK FAIL: clamp enable of u_worker%0d is unknown at %0.3f ns", w, $realtime);
        $fatal(1, "power-off");
      end
      if (clamp_enable[w] === 1'b0 && enable_before[w] === 1'b0) begin
        clamp_cycles[w] += 1;
        clamp_bits_checked += CLAMP_BITS;
        if (rail_is_off[w]) begin
          clamp_off_cycles[w] += 1;
          if ($countbits(clamp_in[w], 1'bx, 1'bz) == CLAMP_BITS) begin
            clamp_unknown_cycles[w] += 1;
          end
        end
        if (clamp_out[w] !== '0) begin
          clamp_failure(w);
        end
      end
      enable_before[w] = clamp_enable[w];
    end
  endfunction

  // Fail unless every cycle with a rail off was checked with every input of its clamps unknown, and each rail
  // was off at least as long as the steps of this run hold it off
  function automatic void check_clamp_count();
    longint least;
    longint least_total;
    least_total = 0;
    for (int w = 0; w < CLAMP_WORKERS; w++) begin
      least = OFF_CYCLES * (w == worker ? 2 : 1);
      least_total += least;
      $display("u_worker%0d clamps checked in %0d cycles, in %0d of %0d cycles with the rail off (at least %0d), %0d of them with every input unknown",
        w, clamp_cycles[w], clamp_off_cycles[w], rail_off_cycles[w], least, clamp_unknown_cycles[w]);
      if (rail_off_cycles[w] < least || clamp_off_cycles[w] != rail_off_cycles[w] ||
          clamp_unknown_cycles[w] != rail_off_cycles[w]) begin
        $display("CHECK FAIL: clamp of u_worker%0d checked in %0d of %0d cycles with the rail off, %0d with every input unknown, at least %0d expected",
          w, clamp_off_cycles[w], rail_off_cycles[w], clamp_unknown_cycles[w], least);
        $fatal(1, "power-off");
      end
    end
    $display("%0d clamp bits checked in %0d worker cycles, %0d of them with the rail off", clamp_bits_checked,
      clamp_cycles.sum(), clamp_off_cycles.sum());
    if (clamp_bits_checked < longint'(CLAMP_BITS) * least_total) begin
      $display("CHECK FAIL: clamp bits checked %0d, below the %0d that the off windows imply", clamp_bits_checked,
        longint'(CLAMP_BITS) * least_total);
      $fatal(1, "power-off");
    end
  endfunction

  // Check the clamps, then every top flop and top output, in the middle of every clk cycle, and stop at the first
  // unknown. The clamps go first so that an open clamp is named before the flops that it reaches.
  always @(negedge bus.clk) begin
    if (core_checks && !skip_clamp_check) begin
      check_clamps();
    end
    if (watching) begin
      watched_cycles += 1;
      if (top_unknown()) begin
        report_unknown("watch");
        $display("CHECK FAIL: the top lost a value after %0d watched cycles", watched_cycles);
        $fatal(1, "power-off");
      end
    end
  end

  task automatic force_outputs(input int unsigned index);
    case (index)
      0: begin `FORCE_U_WORKER0_OUTPUTS end
      1: begin `FORCE_U_WORKER1_OUTPUTS end
      2: begin `FORCE_U_WORKER2_OUTPUTS end
      3: begin `FORCE_U_WORKER3_OUTPUTS end
    endcase
  endtask

  task automatic release_outputs(input int unsigned index);
    case (index)
      0: begin `RELEASE_U_WORKER0_OUTPUTS end
      1: begin `RELEASE_U_WORKER1_OUTPUTS end
      2: begin `RELEASE_U_WORKER2_OUTPUTS end
      3: begin `RELEASE_U_WORKER3_OUTPUTS end
    endcase
  endtask

  task automatic force_words(input int unsigned index);
    case (index)
      0: force_words_u_worker0();
      1: force_words_u_worker1();
      2: force_words_u_worker2();
      3: force_words_u_worker3();
    endcase
  endtask

  task automatic release_words(input int unsigned index);
    case (index)
      0: release_words_u_worker0();
      1: release_words_u_worker1();
      2: release_words_u_worker2();
      3: release_words_u_worker3();
    endcase
  endtask

  function automatic int known_flops(input int unsigned index);
    case (index)
      0: return known_flops_u_worker0();
      1: return known_flops_u_worker1();
      2: return known_flops_u_worker2();
      default: return known_flops_u_worker3();
    endcase
  endfunction

  function automatic int known_words(input int unsigned index);
    case (index)
      0: return known_words_u_worker0();
      1: return known_words_u_worker1();
      2: return known_words_u_worker2();
      default: return known_words_u_worker3();
    endcase
  endfunction

  // Shift x through the worker's scan chains until every flop holds x. A force or a deposit on each flop
  // output or notifier slowed the whole simulation about a hundredfold, while these few port forces cost
  // nothing. The clock, scan enable and scan inputs of each worker are nets of its own (checked by
  // netlist_query.py), and the clock is left low as the stopped clock of an OFF worker is.
  logic shift_clock = 1'b0;

  task automatic force_shift(input int unsigned index);
    case (index)
      0: begin force `GATE_TOP.u_worker0.clk = shift_clock; force `GATE_TOP.u_worker0.scan_en = 1'b1; force `GATE_TOP.u_worker0.scan_in = 'x; end
      1: begin force `GATE_TOP.u_worker1.clk = shift_clock; force `GATE_TOP.u_worker1.scan_en = 1'b1; force `GATE_TOP.u_worker1.scan_in = 'x; end
      2: begin force `GATE_TOP.u_worker2.clk = shift_clock; force `GATE_TOP.u_worker2.scan_en = 1'b1; force `GATE_TOP.u_worker2.scan_in = 'x; end
      3: begin force `GATE_TOP.u_worker3.clk = shift_clock; force `GATE_TOP.u_worker3.scan_en = 1'b1; force `GATE_TOP.u_worker3.scan_in = 'x; end
    endcase
  endtask

  task automatic release_shift(input int unsigned index);
    case (index)
      0: begin release `GATE_TOP.u_worker0.clk; release `GATE_TOP.u_worker0.scan_en; release `GATE_TOP.u_worker0.scan_in; end
      1: begin release `GATE_TOP.u_worker1.clk; release `GATE_TOP.u_worker1.scan_en; release `GATE_TOP.u_worker1.scan_in; end
      2: begin release `GATE_TOP.u_worker2.clk; release `GATE_TOP.u_worker2.scan_en; release `GATE_TOP.u_worker2.scan_in; end
      3: begin release `GATE_TOP.u_worker3.clk; release `GATE_TOP.u_worker3.scan_en; release `GATE_TOP.u_worker3.scan_in; end
    endcase
  endtask

  task automatic lose_state(input int unsigned index);
    int unsigned cycles;
    shift_clock = 1'b0;
    force_shift(index);
    cycles = 0;
    while (known_flops(index) != 0 && cycles < FRG_WORKER_FLOPS) begin
      repeat (64) begin
        #0.05 shift_clock = 1'b1;
        #0.05 shift_clock = 1'b0;
      end
      cycles += 64;
    end
    #0.05;
    release_shift(index);
    force_words(index);
    $display("[%0.3f ns] u_worker%0d: x shifted through its chains for %0d cycles", $realtime, index, cycles);
  endtask

  // Fail unless every flop and register file word of the worker is unknown
  function automatic void expect_lost(input int unsigned index, input string step);
    int flops;
    int words;
    flops = known_flops(index);
    words = known_words(index);
    $display("[%0.3f ns] u_worker%0d %s: %0d of %0d flops and %0d of %0d register file words known", $realtime, index,
      step, flops, FRG_WORKER_FLOPS, words, FRG_WORKER_WORDS);
    if (flops != 0 || words != 0) begin
      state_errors += 1;
      env.fail($sformatf("u_worker%0d %s: %0d flops and %0d words are known", index, step, flops, words));
    end
  endfunction

  // Rail off: the worker's outputs, flops and register files go unknown
  task automatic rail_off(input int unsigned index);
    rail_is_off[index] = 1'b1;
    force_outputs(index);
    lose_state(index);
    #0.001;
    $display("[%0.3f ns] rail of u_worker%0d off", $realtime, index);
    expect_lost(index, "with the rail off");
  endtask

  // Rail on: the forces go, and the state stays unknown until the power-up clocks the reset into it
  task automatic rail_on(input int unsigned index);
    expect_lost(index, "at the end of the off window");
    release_outputs(index);
    release_words(index);
    rail_is_off[index] = 1'b0;
    #0.001;
    $display("[%0.3f ns] rail of u_worker%0d on", $realtime, index);
    expect_lost(index, "with the rail on before power-up");
  endtask

  // Write POWER to 0 while the worker holds an open packet of 9000 bytes, and wait through DRAINING to OFF.
  // The other workers are disabled until the packet is taken, so that it goes to this one.
  task automatic power_down_open(input int unsigned index);
    frg_packet   packet;
    logic [3:0]  enables;
    int unsigned state;
    logic [31:0] status;
    foreach (enables[w]) begin
      enables[w] = env.worker_ctrl[w][0];
    end
    set_enables(4'(1 << index));
    packet = env.factory.ipv4(8 + index, 4, 5, 9000, 9000, 1'b0, OPTIONS_RANDOM);
    env.send(packet);
    while (packet.accept_cycle < 0) begin
      env.wait_cycles(1);
    end
    env.wait_open(index, "power-down");
    env.worker_ctrl[index] = 3'b000;
    env.worker_is_on[index] = 1'b0;
    env.update_worker_on();
    env.reg_write(ADDR_WORKER_CTRL + 12'(4 * index), 32'h0);
    env.worker_state(index, state, status);
    $display("[%0.3f ns] power-down of u_worker%0d written with packet %0d open, WORKER_STATUS %08x", $realtime, index,
      packet.id, status);
    if (state != STATE_DRAINING) begin
      env.fail($sformatf("u_worker%0d reads %08x after the power-down with a packet open, expected DRAINING", index,
        status));
    end
    enables[index] = 1'b0;
    set_enables(enables);
    env.worker_wait(index, STATE_OFF, 8'b0001_0010);
    $display("[%0.3f ns] u_worker%0d is OFF", $realtime, index);
  endtask

  // Fail unless the worker reads OFF with IDLE and OPEN clear
  task automatic expect_off(input int unsigned index, input string step);
    int unsigned state;
    logic [31:0] status;
    env.worker_state(index, state, status);
    if (state != STATE_OFF || status[5:4] != 2'b00) begin
      env.fail($sformatf("%s: WORKER_STATUS[%0d] reads %08x, expected OFF", step, index, status));
    end
  endtask

  task automatic set_enables(input logic [3:0] enables);
    for (int w = 0; w < 4; w++) begin
      if (enables[w] != env.worker_ctrl[w][0]) begin
        env.worker_ctrl[w][0] = enables[w];
        env.update_worker_on();
        env.reg_write(ADDR_WORKER_CTRL + 12'(4 * w), {29'd0, env.worker_ctrl[w]});
      end
    end
  endtask

  task automatic traffic_cycles(input int unsigned cycles, input int unsigned fragment_percent);
    env.generator_fragment_percent = fragment_percent;
    env.generator_on = 1'b1;
    env.wait_cycles(cycles);
  endtask

  task automatic stop_traffic(input string step);
    env.generator_on = 1'b0;
    env.wait_drained(400000, step);
  endtask

  // Fill the buffer with every credit held, after 9000-byte worker packets when asked, then drain it
  task automatic fill_buffer(input int unsigned size, input int unsigned worker_packets, input string step);
    int unsigned waited;
    env.hold_credits(16'hFFFF, 1'b1);
    for (int i = 0; i < worker_packets; i++) begin
      env.send(env.factory.ipv4(8 + i % 8, 4, 5, 9000, 9000, 1'b0, OPTIONS_RANDOM));
    end
    for (int i = 0; i < 16 * 14; i++) begin
      env.send(env.factory.other(i % 16, size));
    end
    waited = 0;
    while (!(env.stall_cycles >= 300 && env.quiet_cycles >= 300) && waited < 40000) begin
      env.wait_cycles(1);
      waited += 1;
    end
    $display("[%0.3f ns] %s: %0d beats in, %0d out, ingress held for %0d cycles", $realtime, step, env.in_beats_total,
      env.eg_beats_total, env.stall_cycles);
    env.wait_drained(400000, step);
  endtask

  // Write every table of the top: slot links, commit entries, descriptors, writer tags, fragment sizes and the
  // dispatcher's second queue entry
  task automatic warm_up();
    fill_buffer(512, 0, "warm-up fill of 8-slot packets");
    fill_buffer(576, 8, "warm-up fill of 9-slot packets after worker packets");
    send_traffic(KIND_FRAGMENT, 64, "warm-up fragments");
    send_traffic(KIND_FITS, 32, "warm-up passthrough");

    // Queue descriptors behind the commit entries with short packets of one port held past its
    // 64 credits, since a descriptor inside the port's window goes straight to the port
    env.hold_credits(16'h0001, 1'b1);
    for (int i = 0; i < 64 + 24; i++) begin
      env.send(env.factory.other(0, 64));
    end
    env.wait_cycles(1000);
    env.wait_drained(400000, "warm-up descriptor queue");

    // Fill the descriptor write buffer. A descriptor goes there only when its macro reads in the same
    // cycle, so port 1 drains 30 packets from the macros while port 0, held with a full window, takes
    // one- and two-beat packets whose descriptors go to the macros.
    env.hold_credits(16'h0003, 1'b1);
    for (int i = 0; i < 64 + 30; i++) begin
      env.send(env.factory.other(1, 64));
    end
    for (int i = 0; i < 64 + 4; i++) begin
      env.send(env.factory.other(0, 64));
    end
    env.wait_cycles(1000);
    for (int i = 0; i < 40; i++) begin
      env.send(env.factory.other(0, (i % 3 == 2) ? 128 : 64));
    end
    env.wait_cycles(8);
    env.hold_credits(16'h0002, 1'b0);
    env.wait_cycles(1000);
    env.wait_drained(400000, "warm-up descriptor write buffer");
    $display("[%0.3f ns] beats sent by the workers: %0d %0d %0d %0d", $realtime, worker_beats[0], worker_beats[1],
      worker_beats[2], worker_beats[3]);
  endtask

  // One worker off while the other three cut packets, then its power-up in the middle of traffic
  task automatic one_worker_off();
    longint beats_before[4];
    $display("[%0.3f ns] case a: u_worker%0d off while the other three cut packets", $realtime, worker);
    env.generator_on = 1'b1;
    env.generator_fragment_percent = 60;
    if (skip_power_down) begin
      $display("[%0.3f ns] u_worker%0d left on, a case that must fail", $realtime, worker);
      env.wait_open(worker, "left on");
    end else begin
      power_down_open(worker);
    end
    rail_off(worker);
    foreach (beats_before[w]) begin
      beats_before[w] = worker_beats[w];
    end
    env.wait_cycles(OFF_CYCLES);
    if (!skip_power_down) begin
      expect_off(worker, "case a");
    end
    $display("[%0.3f ns] case a: beats sent by the workers in %0d cycles off: %0d %0d %0d %0d", $realtime, OFF_CYCLES,
      worker_beats[0] - beats_before[0], worker_beats[1] - beats_before[1], worker_beats[2] - beats_before[2],
      worker_beats[3] - beats_before[3]);
    for (int w = 0; w < 4; w++) begin
      if (w != worker && worker_beats[w] == beats_before[w]) begin
        env.fail($sformatf("case a: u_worker%0d cut nothing while u_worker%0d was off", w, worker));
      end
    end

    $display("[%0.3f ns] case c: power-up of u_worker%0d in the middle of traffic", $realtime, worker);
    rail_on(worker);
    env.worker_power_up(worker, 1'b1);
    $display("[%0.3f ns] u_worker%0d is ON, %0d of %0d flops and %0d of %0d words known after its reset", $realtime,
      worker, known_flops(worker), FRG_WORKER_FLOPS, known_words(worker), FRG_WORKER_WORDS);
    beats_before[worker] = worker_beats[worker];
    set_enables(4'(1 << worker));
    traffic_cycles(TRAFFIC_CYCLES, 60);
    stop_traffic("case c: traffic through the powered-up worker alone");
    $display("[%0.3f ns] case c: u_worker%0d sent %0d beats after power-up", $realtime, worker,
      worker_beats[worker] - beats_before[worker]);
    if (worker_beats[worker] == beats_before[worker]) begin
      env.fail($sformatf("case c: u_worker%0d sent nothing after power-up", worker));
    end
    set_enables(4'hF);
    env.check_counters("case c");
  endtask

  // Every worker off, one at a time with a packet open, and fragmentation packets punted meanwhile
  task automatic all_workers_off();
    longint punts_before;
    $display("[%0.3f ns] case b: every worker off", $realtime);
    env.generator_fragment_percent = 60;
    env.generator_on = 1'b1;
    for (int w = 0; w < 3; w++) begin
      power_down_open(w);
      rail_off(w);
    end

    // Offer no packet behind the last open worker packet, since the reference model takes the punt decision
    // from the moment the power-down is written
    stop_traffic("case b: three workers off");
    for (int i = 0; i < 48; i++) begin
      env.send(env.factory.make(KIND_FITS, i % 16, env.model.mtu[i % 16]));
    end
    power_down_open(3);
    rail_off(3);
    env.wait_drained(400000, "case b: last worker off");

    punts_before = env.model.punt_pkts;
    send_traffic(KIND_FRAGMENT, 32, "case b: fragmentation packets punted");
    traffic_cycles(OFF_CYCLES, 60);
    stop_traffic("case b: mixed traffic with every worker off");
    $display("[%0.3f ns] case b: %0d packets punted with every worker off", $realtime, env.model.punt_pkts - punts_before);
    for (int w = 0; w < 4; w++) begin
      expect_off(w, "case b");
    end
    env.check_counters("case b");

    // Power-up of each worker, then traffic through each alone
    for (int w = 0; w < 4; w++) begin
      rail_on(w);
    end
    for (int w = 0; w < 4; w++) begin
      env.worker_power_up(w, 1'b1);
      $display("[%0.3f ns] u_worker%0d is ON, %0d of %0d flops and %0d of %0d words known after its reset", $realtime,
        w, known_flops(w), FRG_WORKER_FLOPS, known_words(w), FRG_WORKER_WORDS);
    end
    for (int w = 0; w < 4; w++) begin
      longint beats_before;
      beats_before = worker_beats[w];
      set_enables(4'(1 << w));
      send_traffic(KIND_FRAGMENT, 16, $sformatf("case b: fragments through u_worker%0d alone", w));
      $display("[%0.3f ns] case b: u_worker%0d sent %0d beats after power-up", $realtime, w, worker_beats[w] - beats_before);
      if (worker_beats[w] == beats_before) begin
        env.fail($sformatf("case b: u_worker%0d sent nothing after power-up", w));
      end
    end
    set_enables(4'hF);
    traffic_cycles(TRAFFIC_CYCLES, 60);
    stop_traffic("case b: traffic through every worker");
    env.check_counters("case b");
    env.check_workers_settled("case b");
  endtask

  initial begin
    void'($value$plusargs("worker=%d", worker));
    skip_power_down = $test$plusargs("skip_power_down");
    skip_clamp_check = $test$plusargs("skip_clamp_check");
    foreach (worker_beats[w]) begin
      worker_beats[w] = 0;
    end
    for (int w = 0; w < CLAMP_WORKERS; w++) begin
      rail_off_cycles[w] = 0;
      clamp_cycles[w] = 0;
      clamp_off_cycles[w] = 0;
      clamp_unknown_cycles[w] = 0;
    end
    if (skip_clamp_check) begin
      $display("clamp outputs not checked in this run");
    end else begin
      $display("%0d clamp outputs of %0d workers checked in every cycle with their clamps closed", CLAMP_BITS,
        CLAMP_WORKERS);
    end
    start_environment();
    minimum_resets(CORE_RESET_CYCLES, BUS_RESET_CYCLES);
    env.checks_on = 1'b1;

    // Every worker on, and every table of the top written
    for (int p = 8; p < 16; p++) begin
      env.model.mtu[p] = 576;
    end
    env.generator_ports = 16'hFFFF;
    env.generator_max_gap = 10;
    env.factory.max_size = 4096;
    env.software_start(64, 4'hF);
    $display("[%0.3f ns] credits loaded, every worker on", $realtime);
    warm_up();
    if (top_unknown()) begin
      report_unknown("warm-up");
      $display("CHECK FAIL: the top is not fully known after the warm-up");
      $fatal(1, "power-off");
    end
    $display("[%0.3f ns] every one of %0d top flops and every top output known, watched from here", $realtime,
      TOP_FLOPS);
    watching = 1'b1;

    one_worker_off();
    if (!skip_power_down) begin
      all_workers_off();
    end

    // Verdict
    watching = 1'b0;
    if (!skip_clamp_check) begin
      check_clamp_count();
    end
    if (control_errors > 0 || state_errors > 0 || env.errors > 0) begin
      $display("CHECK FAIL: %0d unknown control outputs, %0d worker state errors, %0d bench errors", control_errors,
        state_errors, env.errors);
      $fatal(1, "power-off");
    end
    $display("%0d cycles with all %0d top flops and every top output known, %0d packets in, %0d beats out",
      watched_cycles, TOP_FLOPS, env.packets_accepted, env.eg_beats_total);
    $display("CHECK PASS");
    $finish;
  end

endmodule
