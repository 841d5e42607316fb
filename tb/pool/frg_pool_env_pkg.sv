// Pool test environment

package frg_pool_env_pkg;

  import frg_pool_model_pkg::*;
  import frg_pool_stim_pkg::*;

  localparam int PORTS = 16;
  localparam int WORKERS = 4;
  localparam int LATENCY_LIMIT = 10;
  localparam int WORKER_GAP_LIMIT = 19;

  // Reorder buffer size and reserve of the specification, section Slot reserve
  localparam int SLOTS = 256;
  localparam int RESERVE = 6;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_CREDIT_INIT = 12'h010;
  localparam logic [11:0] ADDR_CREDIT_LOAD = 12'h014;
  localparam logic [11:0] ADDR_WORKER_CTRL = 12'h020;
  localparam logic [11:0] ADDR_WORKER_STATUS = 12'h030;
  localparam logic [11:0] ADDR_FRAG_PKTS = 12'h040;
  localparam logic [11:0] ADDR_PUNT_PKTS = 12'h044;
  localparam logic [11:0] ADDR_ERROR_PKTS = 12'h048;
  localparam logic [11:0] ADDR_MTU = 12'h100;
  localparam logic [11:0] ADDR_RX_PKTS = 12'h200;
  localparam logic [11:0] ADDR_TX_PKTS = 12'h240;

  localparam int STATE_OFF = 1;
  localparam int STATE_STARTING = 2;
  localparam int STATE_ON = 3;
  localparam int STATE_DRAINING = 4;
  localparam int STATE_RESETTING = 5;

  localparam int AHB_OKAY = 0;
  localparam int AHB_ERROR = 1;
  localparam int AHB_ABORTED = 2;

  class frg_pool_env;

    // Run settings
    virtual frg_pool_if vif;
    string             test_name = "random";
    int unsigned       seed = 1;
    int unsigned       clk_period_ps = 941;
    frg_random         rng;
    frg_factory        factory;
    frg_pool_model     model;

    // Scoreboard state
    int unsigned       errors = 0;
    longint            cycle = 0;
    frg_packet         ingress_queue[$];
    frg_packet         in_packet = null;
    bit                in_active = 1'b0;
    int unsigned       in_beat = 0;
    bit                ingress_enable = 1'b1;
    longint            in_beats_total = 0;
    longint            eg_beats_total = 0;
    longint            beats_base = 0;
    longint            packets_accepted = 0;
    int unsigned       stall_cycles = 0;
    longint            last_stall_cycle = -1;
    int unsigned       quiet_cycles = 0;
    frg_expect         expected[PORTS][$];
    byte_queue_t       capture[PORTS];
    bit                open_packet[PORTS];
    bit                open_punt[PORTS];
    int unsigned       inflight[PORTS];
    longint            port_beats[PORTS];
    longint            port_packets_done[PORTS];
    longint            port_done_cycle[PORTS];

    // Traffic manager state
    int                credit_avail[PORTS];
    int                credit_owed[PORTS];
    bit                credit_hold[PORTS];
    longint            hold_start[PORTS];
    int unsigned       return_percent[PORTS];
    bit                credits_loaded = 1'b0;
    int unsigned       credit_init = 8'h40;

    // Latency and reset observation
    int                latency_worst = -1;
    int unsigned       latency_samples = 0;
    int                held_fill_worst = 0;
    int unsigned       reset_edges = 0;
    int unsigned       release_edges = 100;
    bit                ready_after_release = 1'b1;
    bit                checks_on = 1'b0;
    realtime           rst_release_time = 0.0;
    int unsigned       straddled = 0;
    int unsigned       hreset_edges = 0;
    int unsigned       hreset_low_edges = 0;

    // AHB state
    bit                ahb_pending = 1'b0;
    bit                ahb_error_first = 1'b0;
    realtime           ahb_address_time = 0.0;

    // Software view of the workers
    logic [2:0]        worker_ctrl[WORKERS];
    bit                worker_is_on[WORKERS];

    // Background traffic
    bit                generator_on = 1'b0;
    logic [15:0]       credit_force = '0;
    logic [15:0]       generator_ports = 16'hFFFF;
    int unsigned       generator_fragment_percent = 20;
    bit                generator_mixed = 1'b0;
    int unsigned       generator_max_gap = 0;

    // Report a failed check
    function void fail(string message);
      errors += 1;
      if (errors <= 30) begin
        $display("BENCH FAIL %0.1f ns, cycle %0d: %s", $realtime, cycle, message);
      end
    endfunction

    function int unsigned beat_count(frg_packet packet);
      return packet.data.size() == 0 ? 1 : (packet.data.size() + 63) / 64;
    endfunction

    // Clear what the pool loses on rst_n
    function void flush_on_reset();
      foreach (expected[p]) begin
        expected[p].delete();
        capture[p] = {};
        open_packet[p] = 1'b0;
        inflight[p] = 0;
        credit_avail[p] = 0;
        credit_owed[p] = 0;
      end
      credits_loaded = 1'b0;
      model.reset();
      foreach (worker_ctrl[w]) begin
        worker_ctrl[w] = 3'b000;
        worker_is_on[w] = 1'b0;
      end
      if (reset_edges == 1 && in_active && in_beat > 0) begin
        straddled += 1;
      end
    endfunction

    // Note each release of rst_n, and idle the master in hresetn
    task watch_resets();
      fork
        forever begin
          @(posedge vif.rst_n);
          rst_release_time = $realtime;
        end
        forever begin
          @(negedge vif.hresetn);
          vif.ahb_hsel <= 1'b0;
          vif.ahb_htrans <= 2'b00;
        end
      join
    endtask

    // Ingress, egress and credits, in one process so that their order is fixed
    task clk_process();
      forever begin
        @(posedge vif.clk);
        clk_edge();
      end
    endtask

    function void clk_edge();
      logic [15:0] returned;
      returned = vif.eg_credit;

      // Track the reset as the pool sees it
      if (!vif.rst_n) begin
        reset_edges += 1;
        release_edges = 0;
        ready_after_release = 1'b0;
      end else begin
        reset_edges = 0;
        if (release_edges < 100) begin
          release_edges += 1;
        end
      end

      // Check outputs during and after rst_n
      if (checks_on) begin
        if (!vif.rst_n && reset_edges >= 2 && (vif.in_ready !== 1'b0 || vif.eg_valid !== 1'b0)) begin
          fail($sformatf("in_ready %b eg_valid %b during rst_n", vif.in_ready, vif.eg_valid));
        end
        if (vif.rst_n && release_edges <= 5 && vif.in_ready === 1'b1) begin
          ready_after_release = 1'b1;
        end
        if (vif.rst_n && release_edges == 5 && !ready_after_release) begin
          fail("in_ready still low 5 edges after the release of rst_n");
        end
        if (reset_edges != 1 && (^{vif.in_ready, vif.eg_valid}) === 1'bx) begin
          fail("in_ready or eg_valid unknown");
        end
      end

      // First edge at which a first beat is offered, whether or not it is taken
      if (in_active && in_beat == 0 && vif.in_valid === 1'b1 && in_packet.offer_cycle < 0) begin
        note_arrival(in_packet);
      end

      // Ingress transfer
      if (vif.in_valid && vif.in_ready === 1'b1) begin
        in_beats_total += 1;
        if (in_beat == 0) begin
          packets_accepted += 1;
          accept_first_beat(in_packet);
        end
        in_beat += 1;
        if (in_beat == beat_count(in_packet)) begin
          in_packet.last_accept_cycle = cycle;
          in_active = 1'b0;
          in_beat = 0;
        end
      end
      if (vif.in_valid && vif.in_ready !== 1'b1) begin
        stall_cycles += 1;
        last_stall_cycle = cycle;
      end else begin
        stall_cycles = 0;
      end

      // Egress beat
      if (checks_on && reset_edges != 1) begin
        check_egress();
      end
      if (vif.eg_valid === 1'b1) begin
        quiet_cycles = 0;
      end else begin
        quiet_cycles += 1;
      end

      // Take the credits that the pool samples at this edge
      if (credits_loaded) begin
        for (int p = 0; p < PORTS; p++) begin
          if (returned[p]) begin
            credit_avail[p] = credit_avail[p] >= 255 ? 255 : credit_avail[p] + 1;
          end
        end
      end

      // Lose everything on rst_n
      if (!vif.rst_n) begin
        flush_on_reset();
      end

      // Return credits
      for (int p = 0; p < PORTS; p++) begin
        returned[p] = credits_loaded && vif.rst_n && !credit_hold[p] && credit_owed[p] > 0 && rng.chance(return_percent[p]);
        if (returned[p]) begin
          credit_owed[p] -= 1;
        end
      end
      vif.eg_credit <= returned | credit_force;

      // Offer the next beat
      if (!in_active && ingress_enable && ingress_queue.size() > 0) begin
        in_packet = ingress_queue.pop_front();
        in_active = 1'b1;
        in_beat = 0;
      end
      if (!in_active) begin
        drive_idle();
      end else if (vif.in_valid && vif.in_ready !== 1'b1) begin
        vif.in_valid <= 1'b1;
      end else if (in_beat > 0 && rng.chance(in_packet.gap_percent)) begin
        drive_idle();
      end else begin
        drive_beat(in_packet, in_beat);
      end
      cycle += 1;
    endfunction

    // Drive an idle cycle with noise on the data lines
    function void drive_idle();
      logic [511:0] noise;
      for (int i = 0; i < 16; i++) begin
        noise[32 * i +: 32] = 32'(rng.next());
      end
      vif.in_valid <= 1'b0;
      vif.in_data <= noise;
      vif.in_sop <= rng.chance(50);
      vif.in_eop <= rng.chance(50);
      vif.in_bytes <= 6'(rng.next());
      vif.in_port <= 4'(rng.next());
    endfunction

    function void drive_beat(frg_packet packet, int unsigned beat);
      logic [511:0] data;
      int unsigned  size;
      int unsigned  last;
      size = packet.data.size();
      last = beat_count(packet) - 1;
      for (int i = 0; i < 64; i++) begin
        if (64 * beat + i < size) begin
          data[8 * i +: 8] = packet.data[64 * beat + i];
        end else begin
          data[8 * i +: 8] = 8'(rng.next());
        end
      end
      vif.in_valid <= 1'b1;
      vif.in_data <= data;
      vif.in_sop <= beat == 0;
      vif.in_eop <= beat == last;
      vif.in_bytes <= beat == last ? 6'(size % 64) : 6'd0;
      vif.in_port <= 4'(packet.port);
    endfunction

    // Note the port's state when a first beat arrives, from which its latency counts
    function void note_arrival(frg_packet packet);
      packet.offer_cycle = cycle;
      packet.idle_at_offer = inflight[packet.port] == 0;
      packet.credits_at_offer = credit_avail[packet.port];
      packet.hold_since = held_since(packet.port);
      packet.idle_since = port_done_cycle[packet.port];
      packet.beats_at_offer = eg_beats_total;
    endfunction

    // Predict a packet when its first beat is taken
    function void accept_first_beat(frg_packet packet);
      frg_expect items[$];
      path_t     path;
      bit        error;
      packet.accept_cycle = cycle;
      path = model.classify(packet, error);
      packet.measure_latency = path != PATH_WORKER && packet.idle_at_offer && packet.credits_at_offer >= 1;

      // A hold that starts while the beat waits at the ingress excuses it as one that was there at arrival
      if (packet.hold_since < 0) begin
        packet.hold_since = held_since(packet.port);
      end
      model.predict(packet, items);
      foreach (items[i]) begin
        expected[packet.port].push_back(items[i]);
      end
      inflight[packet.port] += 1;
    endfunction

    // Start of the oldest credit hold on another port with packets waiting, or -1
    function longint held_since(int unsigned port);
      longint since;
      since = -1;
      for (int p = 0; p < PORTS; p++) begin
        if (p != port && credit_hold[p] && expected[p].size() > 0 && (since < 0 || hold_start[p] < since)) begin
          since = hold_start[p];
        end
      end
      return since;
    endfunction

    // Compare one egress beat with the prediction of its port
    function void check_egress();
      int unsigned port;
      int unsigned count;
      frg_expect   item;
      int          latency;
      if (vif.eg_valid === 1'b0) begin
        if ({vif.eg_sop, vif.eg_eop, vif.eg_bytes, vif.eg_port, vif.eg_punt, vif.eg_error} !== '0) begin
          fail("egress outputs other than eg_data not 0 while eg_valid is low");
        end
        return;
      end
      if (vif.eg_valid !== 1'b1 || $isunknown({vif.eg_sop, vif.eg_eop, vif.eg_bytes, vif.eg_port, vif.eg_punt, vif.eg_error})) begin
        fail("egress control unknown");
        return;
      end
      port = vif.eg_port;
      eg_beats_total += 1;
      port_beats[port] += 1;

      // Credit
      if (credit_avail[port] <= 0) begin
        fail($sformatf("port %0d sends a beat without a credit", port));
      end
      credit_avail[port] -= 1;
      credit_owed[port] += 1;

      // Framing
      if (vif.eg_sop) begin
        if (open_packet[port]) begin
          fail($sformatf("port %0d starts a packet inside another", port));
        end
        open_packet[port] = 1'b1;
        open_punt[port] = vif.eg_punt;
        capture[port] = {};
        if (expected[port].size() > 0) begin
          item = expected[port][0];
          if (item.first_item) begin
            item.source.first_beat_cycle = cycle;
          end
          // Ports held without credits that fill the buffer to its reserve may delay other ports, as
          // the specification allows, so a first beat that waited through such a stall is not timed.
          if (item.first_item && item.source.measure_latency && !(item.source.hold_since >= 0 && last_stall_cycle >= item.source.hold_since)) begin
            latency = int'(cycle - item.source.offer_cycle);
            latency_samples += 1;
            if (latency > latency_worst) begin
              latency_worst = latency;
            end
            if (latency > LATENCY_LIMIT) begin
              fail($sformatf("port %0d packet %0d first beat latency %0d from arrival, taken %0d cycles after arrival (%0d bytes, punt %b, offered %0d cycles after the port's last packet left, %0d credits, %0d beats of other ports meanwhile)",
                port, item.source.id, latency, item.source.accept_cycle - item.source.offer_cycle, item.source.data.size(), item.punt,
                item.source.offer_cycle - item.source.idle_since, item.source.credits_at_offer, eg_beats_total - 1 - item.source.beats_at_offer));
            end
          end
        end
      end else if (!open_packet[port]) begin
        fail($sformatf("port %0d sends a beat outside a packet", port));
        return;
      end
      if (vif.eg_punt != open_punt[port]) begin
        fail($sformatf("port %0d eg_punt changes inside a packet", port));
      end
      if (!vif.eg_eop && vif.eg_bytes != 0) begin
        fail($sformatf("port %0d eg_bytes %0d on a beat that is not the last", port, vif.eg_bytes));
      end
      if (!vif.eg_eop && vif.eg_error) begin
        fail($sformatf("port %0d eg_error on a beat that is not the last", port));
      end
      count = (vif.eg_eop && vif.eg_bytes != 0) ? vif.eg_bytes : 64;
      for (int i = 0; i < count; i++) begin
        if ($isunknown(vif.eg_data[8 * i +: 8])) begin
          fail($sformatf("port %0d eg_data byte %0d unknown", port, i));
          break;
        end
      end
      for (int i = 0; i < count; i++) begin
        capture[port].push_back(vif.eg_data[8 * i +: 8]);
      end
      if (vif.eg_eop) begin
        open_packet[port] = 1'b0;
        finish_item(port, vif.eg_punt, vif.eg_error);
      end
    endfunction

    // Compare a whole packet or fragment
    function void finish_item(int unsigned port, bit punt, bit error);
      frg_expect item;
      int        first_difference;
      if (expected[port].size() == 0) begin
        fail($sformatf("port %0d sends an unexpected packet of %0d bytes", port, capture[port].size()));
        return;
      end
      item = expected[port].pop_front();
      first_difference = -1;
      for (int i = 0; i < item.data.size() && i < capture[port].size(); i++) begin
        if (item.data[i] != capture[port][i]) begin
          first_difference = i;
          break;
        end
      end
      if (item.data.size() != capture[port].size() || first_difference >= 0) begin
        fail($sformatf("port %0d packet %0d: %0d bytes, expected %0d, first difference at byte %0d (%02x, expected %02x)",
          port, item.source.id, capture[port].size(), item.data.size(), first_difference,
          first_difference >= 0 ? capture[port][first_difference] : 0,
          first_difference >= 0 ? item.data[first_difference] : 0));
      end
      if (punt != item.punt) begin
        fail($sformatf("port %0d packet %0d eg_punt %b, expected %b", port, item.source.id, punt, item.punt));
      end
      if (error != item.error) begin
        fail($sformatf("port %0d packet %0d eg_error %b, expected %b", port, item.source.id, error, item.error));
      end
      item.source.items_left -= 1;
      if (item.last_item) begin
        item.source.last_beat_cycle = cycle;
        inflight[port] -= 1;
        port_packets_done[port] += 1;
        port_done_cycle[port] = cycle;
      end
    endfunction

    // AHB protocol checks
    task hclk_process();
      forever begin
        @(posedge vif.hclk);
        hclk_edge();
      end
    endtask

    function void hclk_edge();
      if (!vif.hresetn) begin
        hreset_edges = 0;
        ahb_error_first = 1'b0;
        ahb_pending = 1'b0;

        // The slave is idle from the first edge of hresetn on, even with a transfer in its wait states
        if (hreset_low_edges < 100) begin
          hreset_low_edges += 1;
        end
        if (checks_on && hreset_low_edges >= 2 && !(vif.ahb_hreadyout === 1'b1 && vif.ahb_hresp === 1'b0)) begin
          fail($sformatf("ahb_hreadyout %b ahb_hresp %b at edge %0d of hresetn", vif.ahb_hreadyout, vif.ahb_hresp, hreset_low_edges));
        end
      end else begin
        hreset_low_edges = 0;
        if (hreset_edges < 100) begin
          hreset_edges += 1;
        end
        if (checks_on && $isunknown({vif.ahb_hreadyout, vif.ahb_hresp})) begin
          fail("ahb_hreadyout or ahb_hresp unknown");
        end
        if (ahb_error_first && !(vif.ahb_hreadyout === 1'b1 && vif.ahb_hresp === 1'b1)) begin
          fail("ERROR response without its second cycle");
        end
        if (vif.ahb_hreadyout === 1'b1 && vif.ahb_hresp === 1'b1 && !ahb_error_first) begin
          fail("ERROR response without its first cycle");
        end
        if (checks_on && !ahb_pending && hreset_edges >= 4 && !(vif.ahb_hreadyout === 1'b1 && vif.ahb_hresp === 1'b0)) begin
          fail("AHB slave not ready and OKAY while no transfer is in its data phase");
        end
        ahb_error_first = vif.ahb_hreadyout === 1'b0 && vif.ahb_hresp === 1'b1;
        if (ahb_pending && vif.ahb_hreadyout === 1'b1) begin
          ahb_pending = 1'b0;
        end
        if (vif.ahb_hsel && vif.ahb_htrans[1] && vif.ahb_hreadyout === 1'b1) begin
          ahb_pending = 1'b1;
        end
      end
    endfunction

    // One AHB-Lite transfer; start_now drives the address phase before the next edge
    task ahb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata, input logic [2:0] size,
                              input bit start_now, output logic [31:0] rdata, output int status);
      int waits;
      rdata = '0;
      if (!start_now) begin
        @(posedge vif.hclk);
      end
      while (!vif.hresetn) begin
        @(posedge vif.hclk);
      end
      vif.ahb_hsel <= 1'b1;
      vif.ahb_htrans <= 2'b10;
      vif.ahb_haddr <= address;
      vif.ahb_hwrite <= write;
      vif.ahb_hsize <= size;
      vif.ahb_hburst <= 3'(rng.next());
      vif.ahb_hprot <= 4'(rng.next());
      ahb_address_time = $realtime;

      // Address phase
      waits = 0;
      do begin
        @(posedge vif.hclk);
        waits += 1;
      end while (vif.hresetn && vif.ahb_hreadyout !== 1'b1 && waits < 2000);
      if (!vif.hresetn) begin
        status = AHB_ABORTED;
        return;
      end
      vif.ahb_hsel <= rng.chance(50);
      vif.ahb_htrans <= 2'b00;
      vif.ahb_haddr <= 12'(rng.next());
      vif.ahb_hwrite <= rng.chance(50);
      vif.ahb_hwdata <= write ? wdata : 32'(rng.next());

      // Data phase
      waits = 0;
      do begin
        @(posedge vif.hclk);
        waits += 1;
      end while (vif.hresetn && vif.ahb_hreadyout !== 1'b1 && waits < 2000);
      vif.ahb_hsel <= 1'b0;
      if (!vif.hresetn) begin
        status = AHB_ABORTED;
        return;
      end
      if (waits >= 2000) begin
        fail($sformatf("AHB transfer to %03x never ends", address));
        status = AHB_ERROR;
        return;
      end
      status = vif.ahb_hresp === 1'b1 ? AHB_ERROR : AHB_OKAY;
      rdata = vif.ahb_hrdata;
      if (status == AHB_OKAY && !write && $isunknown(vif.ahb_hrdata)) begin
        fail($sformatf("read of %03x returns unknown bits", address));
      end
    endtask

    // An ERROR is allowed while the clk domain is in reset and shortly after
    function bit error_allowed();
      return !vif.rst_n || ahb_address_time < rst_release_time + 16.5;
    endfunction

    task reg_write(input logic [11:0] address, input logic [31:0] data);
      logic [31:0] rdata;
      int          status;
      for (int attempt = 0; attempt < 50; attempt++) begin
        ahb_access(1'b1, address, data, 3'd2, 1'b0, rdata, status);
        if (status == AHB_OKAY) begin
          return;
        end
        if (status == AHB_ERROR && !error_allowed()) begin
          fail($sformatf("write of %08x to %03x ends in ERROR", data, address));
          return;
        end
      end
      fail($sformatf("write to %03x never succeeds", address));
    endtask

    task reg_read(input logic [11:0] address, output logic [31:0] data);
      int status;
      data = '0;
      for (int attempt = 0; attempt < 50; attempt++) begin
        ahb_access(1'b0, address, 32'd0, 3'd2, 1'b0, data, status);
        if (status == AHB_OKAY) begin
          return;
        end
        if (status == AHB_ERROR && !error_allowed()) begin
          fail($sformatf("read of %03x ends in ERROR", address));
          return;
        end
      end
      fail($sformatf("read of %03x never succeeds", address));
    endtask

    task reg_expect(input logic [11:0] address, input logic [31:0] value, input string name);
      logic [31:0] data;
      reg_read(address, data);
      if (data !== value) begin
        fail($sformatf("%s reads %08x, expected %08x", name, data, value));
      end
    endtask

    task wait_cycles(input int unsigned count);
      repeat (count) begin
        @(posedge vif.clk);
      end
    endtask

    // Worker control
    function void update_worker_on();
      bit any;
      any = 1'b0;
      foreach (worker_ctrl[w]) begin
        any |= worker_ctrl[w][0] && worker_is_on[w];
      end
      model.worker_on = any;
    endfunction

    task worker_state(input int unsigned worker, output int unsigned state, output logic [31:0] status);
      reg_read(ADDR_WORKER_STATUS + 12'(4 * worker), status);
      state = status[2:0];
      if (status[31:6] != 0 || status[3] != 0) begin
        fail($sformatf("WORKER_STATUS[%0d] reads %08x with unused bits set", worker, status));
      end
      if (state < STATE_OFF || state > STATE_RESETTING) begin
        fail($sformatf("WORKER_STATUS[%0d] state %0d is not a state", worker, state));
      end
    endtask

    // Poll a worker until it reaches a state, checking the states on the way
    task worker_wait(input int unsigned worker, input int unsigned target, input logic [7:0] allowed);
      int unsigned state;
      logic [31:0] status;
      for (int poll = 0; poll < 400; poll++) begin
        worker_state(worker, state, status);
        if (!allowed[state]) begin
          fail($sformatf("worker %0d passes through state %0d", worker, state));
        end
        if (state == target) begin
          if (state == STATE_OFF && status[5:4] != 2'b00) begin
            fail($sformatf("worker %0d OFF with IDLE or OPEN set: %08x", worker, status));
          end
          return;
        end
        wait_cycles(rng.range(0, 40));
      end
      fail($sformatf("worker %0d never reaches state %0d", worker, target));
    endtask

    task worker_power_up(input int unsigned worker, input bit enable);
      worker_ctrl[worker] = {1'b0, 1'b1, enable};
      reg_write(ADDR_WORKER_CTRL + 12'(4 * worker), {29'd0, worker_ctrl[worker]});
      worker_wait(worker, STATE_ON, 8'b0000_1110);
      worker_is_on[worker] = 1'b1;
      update_worker_on();
    endtask

    task worker_power_down(input int unsigned worker, input bit keep_enable);
      worker_ctrl[worker] = {1'b0, 1'b0, keep_enable};
      worker_is_on[worker] = 1'b0;
      update_worker_on();
      reg_write(ADDR_WORKER_CTRL + 12'(4 * worker), {29'd0, worker_ctrl[worker]});
      worker_wait(worker, STATE_OFF, 8'b0001_1010);
    endtask

    task worker_reset(input int unsigned worker);
      logic [31:0] data;
      worker_is_on[worker] = 1'b0;
      update_worker_on();
      reg_write(ADDR_WORKER_CTRL + 12'(4 * worker), {29'd0, 1'b1, worker_ctrl[worker][1:0]});
      for (int poll = 0; poll < 400; poll++) begin
        reg_read(ADDR_WORKER_CTRL + 12'(4 * worker), data);
        if (data[2] == 1'b0) begin
          break;
        end
        wait_cycles(rng.range(0, 40));
      end
      if (data !== {29'd0, 1'b0, worker_ctrl[worker][1:0]}) begin
        fail($sformatf("WORKER_CTRL[%0d] reads %08x after its reset", worker, data));
      end
      worker_wait(worker, STATE_ON, 8'b0011_1000);
      worker_is_on[worker] = 1'b1;
      update_worker_on();
    endtask

    // Software start after rst_n: MTUs, credits and workers
    task software_start(input int unsigned init, input logic [3:0] workers);
      for (int p = 0; p < PORTS; p++) begin
        if (model.mtu[p] != 1500) begin
          reg_write(ADDR_MTU + 12'(4 * p), model.mtu[p]);
        end
      end
      load_credits(init);
      for (int w = 0; w < WORKERS; w++) begin
        if (workers[w]) begin
          worker_power_up(w, 1'b1);
        end
      end
    endtask

    task set_mtu(input int unsigned port, input int unsigned mtu);
      model.mtu[port] = mtu;
      reg_write(ADDR_MTU + 12'(4 * port), mtu);
    endtask

    // Count credits from the start of the CREDIT_LOAD write, the earliest the pool can load them
    task load_credits(input int unsigned init);
      credit_init = init;
      reg_write(ADDR_CREDIT_INIT, init);
      if (!credits_loaded) begin
        foreach (credit_avail[p]) begin
          credit_avail[p] = init;
        end
      end
      reg_write(ADDR_CREDIT_LOAD, 32'd1);
      wait_cycles(4);
      credits_loaded = 1'b1;
      reg_expect(ADDR_STATUS, {24'd0, model_status_workers(), 4'b0001}, "STATUS after CREDIT_LOAD");
    endtask

    function logic [3:0] model_status_workers();
      logic [3:0] bits;
      foreach (worker_ctrl[w]) begin
        bits[w] = worker_ctrl[w][0] && worker_is_on[w];
      end
      return bits;
    endfunction

    // Traffic helpers
    task send(frg_packet packet);
      ingress_queue.push_back(packet);
    endtask

    task wait_ingress_idle();
      int unsigned waited;
      waited = 0;
      while ((ingress_queue.size() > 0 || in_active) && waited < 200000) begin
        @(posedge vif.clk);
        waited += 1;
      end
      if (waited >= 200000) begin
        fail($sformatf("ingress still holds %0d packets after %0d cycles", ingress_queue.size() + in_active, waited));
      end
      wait_cycles(8);
    endtask

    function int unsigned expected_total();
      int unsigned total;
      total = 0;
      foreach (expected[p]) begin
        total += expected[p].size();
      end
      return total;
    endfunction

    task hold_credits(input logic [15:0] ports, input bit hold);
      for (int p = 0; p < PORTS; p++) begin
        if (ports[p]) begin
          if (hold && !credit_hold[p]) begin
            hold_start[p] = cycle;
          end
          credit_hold[p] = hold;
        end
      end
    endtask

    task set_return_percent(input logic [15:0] ports, input int unsigned percent);
      for (int p = 0; p < PORTS; p++) begin
        if (ports[p]) begin
          return_percent[p] = percent;
        end
      end
    endtask

    // Wait until every prediction has left and every credit is home
    task wait_drained(input int unsigned limit, input string step);
      int unsigned waited;
      bit          owed;
      hold_credits(16'hFFFF, 1'b0);
      wait_ingress_idle();
      waited = 0;
      while (expected_total() > 0 && waited < limit) begin
        @(posedge vif.clk);
        waited += 1;
      end
      if (expected_total() > 0) begin
        for (int p = 0; p < PORTS; p++) begin
          if (expected[p].size() > 0) begin
            fail($sformatf("%s: port %0d still waits for %0d items, the first of packet %0d (%0d bytes), %0d credits left",
              step, p, expected[p].size(), expected[p][0].source.id, expected[p][0].data.size(), credit_avail[p]));
          end
        end
        return;
      end
      hold_credits(16'hFFFF, 1'b0);
      waited = 0;
      do begin
        @(posedge vif.clk);
        waited += 1;
        owed = 1'b0;
        foreach (credit_owed[p]) begin
          owed |= credit_owed[p] > 0;
        end
      end while (owed && waited < 20000);
      wait_cycles(20);
      beats_base = in_beats_total - eg_beats_total;
      foreach (open_packet[p]) begin
        if (open_packet[p]) begin
          fail($sformatf("%s: port %0d left a packet open", step, p));
        end
      end
      $display("[%0.1f ns] %s: drained, %0d packets in, %0d beats out", $realtime, step, packets_accepted, eg_beats_total);
    endtask

    // Background traffic from the factory
    task generator_process();
      forever begin
        @(posedge vif.clk);
        generate_packet();
      end
    endtask

    function void generate_packet();
      frg_packet   packet;
      int unsigned port;
      kind_t       kind;
      if (generator_on && ingress_queue.size() < 4) begin
        do begin
          port = rng.below(PORTS);
        end while (!generator_ports[port]);
        if (generator_mixed) begin
          kind = factory.pick_kind();
        end else begin
          kind = rng.chance(generator_fragment_percent) ? KIND_FRAGMENT : KIND_FITS;
        end
        factory.gap_percent = generator_max_gap == 0 ? 0 : rng.below(generator_max_gap + 1);
        packet = factory.make(kind, port, model.mtu[port]);
        ingress_queue.push_back(packet);
      end
    endfunction

    // Wait until the ingress has been held for a number of cycles
    task wait_stall(input int unsigned cycles, input int unsigned limit, input string step);
      int unsigned waited;
      waited = 0;
      while (stall_cycles < cycles && waited < limit) begin
        @(posedge vif.clk);
        waited += 1;
      end
      if (stall_cycles < cycles) begin
        fail($sformatf("%s: the ingress never fills", step));
      end
    endtask

    // Read every counter and compare it with the model
    task check_counters(input string step);
      reg_expect(ADDR_FRAG_PKTS, model.frag_pkts, {step, ": FRAG_PKTS"});
      reg_expect(ADDR_PUNT_PKTS, model.punt_pkts, {step, ": PUNT_PKTS"});
      reg_expect(ADDR_ERROR_PKTS, model.error_pkts, {step, ": ERROR_PKTS"});
      for (int p = 0; p < PORTS; p++) begin
        reg_expect(ADDR_RX_PKTS + 12'(4 * p), model.rx_pkts[p], $sformatf("%s: RX_PKTS[%0d]", step, p));
        reg_expect(ADDR_TX_PKTS + 12'(4 * p), model.tx_pkts[p], $sformatf("%s: TX_PKTS[%0d]", step, p));
      end
    endtask

    task check_workers_settled(input string step);
      int unsigned state;
      logic [31:0] status;
      for (int w = 0; w < WORKERS; w++) begin
        worker_state(w, state, status);
        if (status[5]) begin
          fail($sformatf("%s: worker %0d still has a packet open", step, w));
        end
        if (worker_is_on[w] && (state != STATE_ON || !status[4])) begin
          fail($sformatf("%s: worker %0d reads %08x, expected ON and idle", step, w, status));
        end
        if (!worker_is_on[w] && state != STATE_OFF) begin
          fail($sformatf("%s: worker %0d reads %08x, expected OFF", step, w, status));
        end
      end
    endtask

    // Fill the buffer with every credit held and count the beats it keeps
    task capacity_probe(output longint kept, input string step);
      frg_packet packet;
      longint    in_start;
      longint    eg_start;
      int unsigned waited;
      hold_credits(16'hFFFF, 1'b1);
      in_start = in_beats_total;
      eg_start = eg_beats_total;
      for (int i = 0; i < 16 * 14; i++) begin
        packet = factory.other(i % PORTS, 512);
        packet.gap_percent = 0;
        send(packet);
      end
      waited = 0;
      while (!(stall_cycles >= 300 && quiet_cycles >= 300) && waited < 20000) begin
        @(posedge vif.clk);
        waited += 1;
      end
      kept = (in_beats_total - in_start) - (eg_beats_total - eg_start);
      $display("[%0.1f ns] %s: the buffer keeps %0d beats with every credit held", $realtime, step, kept);
      if (stall_cycles < 300) begin
        fail($sformatf("%s: the buffer never fills", step));
      end
      hold_credits(16'hFFFF, 1'b0);
      wait_drained(60000, step);
    endtask

    `include "frg_pool_tests.svh"

    function new(virtual frg_pool_if bus, int unsigned period_ps);
      vif = bus;
      clk_period_ps = period_ps;
      void'($value$plusargs("test=%s", test_name));
      void'($value$plusargs("seed=%d", seed));
      rng = new(seed);
      factory = new(seed * 7919 + 1);
      model = new();
      foreach (credit_hold[p]) begin
        credit_hold[p] = 1'b0;
        hold_start[p] = 0;
        return_percent[p] = 100;
        credit_avail[p] = 0;
        credit_owed[p] = 0;
        open_packet[p] = 1'b0;
        open_punt[p] = 1'b0;
        inflight[p] = 0;
        port_beats[p] = 0;
        port_packets_done[p] = 0;
        port_done_cycle[p] = 0;
      end
      foreach (worker_ctrl[w]) begin
        worker_ctrl[w] = 3'b000;
        worker_is_on[w] = 1'b0;
      end
    endfunction

    // Print where the run stands, for a watchdog
    function void dump_state();
      $display("[%0.1f ns] state: %0d packets queued, packet on the bus %0d (beat %0d), in_ready %b, stalled %0d cycles, %0d beats in, %0d out, %0d held",
        $realtime, ingress_queue.size(), in_active ? int'(in_packet.id) : -1, in_beat, vif.in_ready, stall_cycles,
        in_beats_total, eg_beats_total, buffered_beats());
      for (int p = 0; p < PORTS; p++) begin
        if (expected[p].size() > 0 || credit_hold[p]) begin
          $display("  port %0d: %0d items waiting, credits %0d, owed %0d, hold %b", p, expected[p].size(), credit_avail[p], credit_owed[p], credit_hold[p]);
        end
      end
    endfunction

    // Run the named test from the power-on reset to its verdict
    task run();
      fork
        clk_process();
        hclk_process();
        generator_process();
        watch_resets();
      join_none
      $display("[%0.1f ns] test %s, seed %0d, clk %0d ps, hclk 4000 ps", $realtime, test_name, seed, clk_period_ps);

      // Power-on reset of both domains, with an edge that the reset synchronizers see before any clock
      vif.rst_n = 1'b0;
      vif.hresetn = 1'b0;
      #(25.0 + real'(rng.below(3000)) / 1000.0);
      vif.hresetn = 1'b1;
      #(real'(rng.below(2000)) / 1000.0);
      vif.rst_n = 1'b1;
      wait_cycles(8);
      checks_on = 1'b1;

      run_test();

      if (latency_samples > 0 && test_name != "latency") begin
        $display("[%0.1f ns] worst first-beat latency %0d over %0d packets", $realtime, latency_worst, latency_samples);
      end
      $display("[%0.1f ns] %0d packets in, %0d beats in, %0d beats out, %0d cycles", $realtime, packets_accepted, in_beats_total, eg_beats_total, cycle);
      if (errors > 0) begin
        $display("BENCH FAIL: %0d failed checks", errors);
        $fatal(1, "failed checks");
      end
      $display("BENCH PASS");
      $finish;
    endtask
  endclass

endpackage
