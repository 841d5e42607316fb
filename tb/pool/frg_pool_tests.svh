// Pool test sequences

    // Common end of a run
    task finish_run(input string step);
      generator_on = 1'b0;
      wait_drained(200000, step);
      check_counters(step);
      check_workers_settled(step);
    endtask

    // Packet of one size that every port passes on unchanged
    function frg_packet plain(input int unsigned port, input int unsigned size);
      frg_packet packet;
      packet = factory.other(port, size);
      packet.gap_percent = 0;
      return packet;
    endfunction

    // IPv4 packet with DF clear, total length equal to its size
    function frg_packet datagram(input int unsigned port, input int unsigned size, input int unsigned ihl);
      frg_packet packet;
      packet = factory.ipv4(port, 4, ihl, size, size, 1'b0, OPTIONS_RANDOM);
      packet.gap_percent = 0;
      return packet;
    endfunction

    function longint buffered_beats();
      return in_beats_total - eg_beats_total - beats_base;
    endfunction

    task wait_packet_done(input frg_packet packet, input int unsigned limit, input string step);
      int unsigned waited;
      waited = 0;
      while ((packet.items_left > 0 || packet.accept_cycle < 0) && waited < limit) begin
        @(posedge vif.clk);
        waited += 1;
      end
      if (packet.items_left > 0 || packet.accept_cycle < 0) begin
        fail($sformatf("%s: packet %0d of port %0d not out after %0d cycles", step, packet.id, packet.port, limit));
      end
    endtask

    task wait_accepted(input frg_packet packet, input int unsigned limit, input string step);
      int unsigned waited;
      waited = 0;
      while (packet.accept_cycle < 0 && waited < limit) begin
        @(posedge vif.clk);
        waited += 1;
      end
      if (packet.accept_cycle < 0) begin
        fail($sformatf("%s: packet %0d never accepted", step, packet.id));
      end
    endtask

    task wait_ports_empty(input logic [15:0] ports, input int unsigned limit, input string step);
      int unsigned waited;
      bit          busy;
      waited = 0;
      do begin
        busy = 1'b0;
        for (int p = 0; p < PORTS; p++) begin
          busy |= ports[p] && expected[p].size() > 0;
        end
        if (busy) begin
          @(posedge vif.clk);
          waited += 1;
        end
      end while (busy && waited < limit);
      if (busy) begin
        for (int p = 0; p < PORTS; p++) begin
          if (ports[p] && expected[p].size() > 0) begin
            fail($sformatf("%s: port %0d still waits for %0d items after %0d cycles", step, p, expected[p].size(), limit));
          end
        end
      end
    endtask

    // Fill the buffer with beats of held ports up to a number of slots
    task fill_held(input logic [15:0] ports, input longint target, input string step);
      int unsigned port;
      longint      need;
      port = 0;
      while (quiet_cycles < 40) begin
        @(posedge vif.clk);
      end
      need = target - buffered_beats();
      while (need > 0) begin
        while (!ports[port]) begin
          port = (port + 1) % PORTS;
        end
        send(plain(port, need >= 16 ? 1024 : 64 * need));
        need -= need >= 16 ? 16 : need;
        port = (port + 1) % PORTS;
        if (need == 0) begin
          wait_ingress_idle();
          while (quiet_cycles < 40) begin
            @(posedge vif.clk);
          end
          need = target - buffered_beats();
          $display("[%0.1f ns] %s: %0d beats held, %0d to go", $realtime, step, buffered_beats(), need);
        end
      end
      $display("[%0.1f ns] %s: %0d beats held in the buffer", $realtime, step, buffered_beats());
    endtask

    // Sustained traffic with credit holds, each followed by a measured window of full egress
    task test_workload();
      longint  start_cycle;
      longint  start_beats;
      real     start_ns;
      real     end_ns;
      real     ratio;
      real     worst;
      real     power_start_ns;
      real     power_end_ns;
      for (int p = 12; p < PORTS; p++) begin
        model.mtu[p] = 576;
      end
      software_start(64, 4'hF);
      factory.max_size = 4000;
      generator_ports = 16'hFFFF;
      generator_max_gap = 0;
      generator_on = 1'b1;
      worst = 1.0;
      for (int round = 0; round < 3; round++) begin

        // Fill with passthrough packets, so every beat held is readable at the release
        generator_on = 1'b0;
        wait_drained(100000, "workload");
        generator_fragment_percent = 0;
        hold_credits(16'hFFFF, 1'b1);
        generator_on = 1'b1;
        wait_cycles(300);
        if (round == 0) begin
          reg_write(ADDR_CREDIT_LOAD, 32'd1);
        end
        wait_stall(200, 60000, "workload fill");
        $display("[%0.1f ns] workload: buffer full, %0d beats held, credits released", $realtime, buffered_beats());

        // The window is shorter than the buffer holds, so it needs no refill to stay busy
        generator_fragment_percent = 15;
        hold_credits(16'hFFFF, 1'b0);
        wait_cycles(16);
        start_cycle = cycle;
        start_beats = eg_beats_total;
        start_ns = $realtime;
        wait_cycles(SLOTS - 64);
        end_ns = $realtime;
        ratio = real'(eg_beats_total - start_beats) / real'(cycle - start_cycle);
        $display("[%0.1f ns] workload: %0.4f egress beats per cycle from %0.3f to %0.3f ns", $realtime, ratio, start_ns, end_ns);
        if (round == 0) begin
          power_start_ns = start_ns;
          power_end_ns = end_ns;
        end
        if (ratio < worst) begin
          worst = ratio;
        end
        wait_cycles(1000);
      end
      $display("FIGURE egress_beats_per_cycle %0.4f", worst);
      $display("FIGURE power_window_start_ns %0.3f", power_start_ns);
      $display("FIGURE power_window_end_ns %0.3f", power_end_ns);
      if (worst < 0.99) begin
        fail($sformatf("workload: %0.4f egress beats per cycle with a full buffer and credits", worst));
      end
      finish_run("workload");
      $display("FIGURE cycles %0d", cycle);
    endtask

    // Packets for an idle port while the other 15 are busy
    task test_latency();
      frg_packet packet;
      int unsigned size;
      software_start(64, 4'hF);
      factory.max_size = 3000;

      // Busy ports and a near-full buffer
      generator_ports = 16'hFFFE;
      generator_fragment_percent = 30;
      set_return_percent(16'hFFFE, 55);
      generator_on = 1'b1;
      wait_cycles(1500);
      for (int i = 0; i < 24; i++) begin
        while (inflight[0] > 0) begin
          @(posedge vif.clk);
        end
        wait_cycles(rng.range(10, 150));
        size = rng.chance(50) ? 64 * rng.range(1, 3) : rng.range(64, 1500);
        packet = rng.chance(50) ? datagram(0, size, rng.range(5, 15)) : plain(0, size);
        send(packet);
      end
      generator_on = 1'b0;
      set_return_percent(16'hFFFE, 100);
      wait_drained(100000, "latency busy");

      // Credits returned to the 15 other ports at once, around the first beat
      for (int delay = -1; delay <= 7; delay++) begin
        hold_credits(16'hFFFE, 1'b1);
        fill_held(16'hFFFE, SLOTS - RESERVE - 2, $sformatf("latency release %0d", delay));

        // The pool may hold the first beat while the buffer is near its reserve, so the release
        // is timed from the cycle the beat is offered
        packet = plain(0, 64 * rng.range(1, 3));
        send(packet);
        while (!(in_active && in_packet == packet) && packet.accept_cycle < 0) begin
          @(posedge vif.clk);
        end
        wait_cycles(delay + 1);
        hold_credits(16'hFFFE, 1'b0);
        wait_packet_done(packet, 2000, "latency release");
        wait_cycles(64);
      end
      hold_credits(16'hFFFE, 1'b0);
      wait_drained(100000, "latency release");

      // Priority first beats next to a worker packet while half the buffer is held
      hold_credits(16'hFFFC, 1'b1);
      fill_held(16'hFFFC, SLOTS / 2, "latency give-up");
      for (int i = 0; i < 6; i++) begin
        send(datagram(2 + rng.below(14), rng.range(1600, 3000), 5));
        send(plain(0, 64));
        send(plain(1, 64));
        wait_cycles(rng.range(20, 200));
      end
      hold_credits(16'hFFFC, 1'b0);
      wait_drained(100000, "latency give-up");

      held_fill_latency();
      worker_ingress_rate();
      worker_drop_rate();

      // One-beat packets of a port after a credit hold, with an idle port's packet among them
      for (int i = 0; i < 4; i++) begin
        hold_credits(16'h0020, 1'b1);
        for (int j = 0; j < 112; j++) begin
          send(datagram(5, 64, 5));
        end
        wait_stall(50, 20000, "latency with older");
        hold_credits(16'h0020, 1'b0);
        wait_cycles(rng.range(0, 8));
        ingress_queue.insert(rng.below(4), plain(0, 64));
        wait_drained(100000, "latency with older");
      end
      if (latency_samples < 30) begin
        fail($sformatf("latency: only %0d packets met the latency conditions", latency_samples));
      end
      finish_run("latency");
    endtask

    // First beats of an idle port beside a streaming port, with held ports filling the buffer short of its reserve
    task held_fill_latency();
      frg_packet   packet;
      int          latency;
      held_fill_worst = 0;
      for (int level = 0; level < 3; level++) begin
        hold_credits(16'hFFFC, 1'b1);
        fill_held(16'hFFFC, SLOTS - RESERVE - 16 - 12 * level, $sformatf("held fill %0d", level));
        for (int i = 0; i < 12; i++) begin
          send(plain(1, rng.range(1024, 4096)));
          wait_cycles(rng.range(8, 40));
          packet = plain(0, 64 * rng.range(1, 3));
          send(packet);
          wait_packet_done(packet, 2000, "held fill");
          latency = int'(packet.first_beat_cycle - packet.offer_cycle);
          if (latency > held_fill_worst) begin
            held_fill_worst = latency;
          end
          if (latency > LATENCY_LIMIT) begin
            fail($sformatf("held fill: first beat latency %0d from arrival of port 0 with %0d beats of held ports in the buffer", latency, buffered_beats()));
          end
        end
        $display("[%0.1f ns] latency: worst %0d so far beside %0d beats of held ports", $realtime, held_fill_worst, buffered_beats());
        hold_credits(16'hFFFC, 1'b0);
        wait_drained(100000, "held fill");
      end
    endtask

    // A worker packet into an idle pool is held for one cycle after each of its beats, no more
    task worker_ingress_rate();
      frg_packet   packet;
      int unsigned beats;
      longint      span;
      for (int i = 0; i < 8; i++) begin
        wait_drained(20000, "worker ingress rate");
        packet = datagram(rng.below(PORTS), rng.range(1600, 4000), rng.range(5, 15));
        beats = beat_count(packet);
        send(packet);
        wait_packet_done(packet, 5000, "worker ingress rate");
        span = packet.last_accept_cycle - packet.accept_cycle;
        $display("[%0.1f ns] latency: worker packet of %0d beats taken in %0d cycles", $realtime, beats, span + 1);
        if (span > 2 * (beats - 1)) begin
          fail($sformatf("worker ingress rate: %0d beats taken over %0d cycles, expected at most %0d", beats, span + 1, 2 * beats - 1));
        end
      end
    endtask

    // Bytes past the total length enter a worker at the full rate, even while an earlier packet that
    // cannot leave fills part of its staging memory
    task worker_drop_rate();
      frg_packet   held;
      frg_packet   packet;
      int unsigned beats;
      longint      span;
      set_mtu(1, 68);
      set_mtu(3, 576);
      hold_credits(16'h00F8, 1'b1);
      fill_held(16'h00F8, SLOTS - RESERVE - 16, "worker drop rate");
      for (int w = 0; w < WORKERS; w++) begin
        enable_only(4'(1 << w));

        // Send a held port's worker packet, which fills the buffer to its reserve and stays in the worker
        held = datagram(3, 3000, 5);
        send(held);
        packet = factory.ipv4(1, 4, 5, 300, 3000, 1'b0, OPTIONS_RANDOM);
        packet.gap_percent = 0;
        send(packet);
        wait_accepted(held, 5000, $sformatf("worker %0d drop rate", w));
        while ((packet.accept_cycle < 0 || packet.last_accept_cycle < packet.accept_cycle) && cycle < held.accept_cycle + 3000) begin
          @(posedge vif.clk);
        end

        // Check the rate of the packet past its total length
        beats = beat_count(packet);
        if (packet.accept_cycle < 0 || packet.last_accept_cycle < packet.accept_cycle) begin
          fail($sformatf("worker %0d drop rate: a packet of %0d beats past its total length not taken within 3000 cycles", w, beats));
        end else begin
          span = packet.last_accept_cycle - packet.accept_cycle;
          $display("[%0.1f ns] latency: over-long packet of %0d beats taken in %0d cycles by worker %0d beside a held packet", $realtime, beats, span + 1, w);
          if (span > 2 * (beats - 1)) begin
            fail($sformatf("worker %0d drop rate: %0d beats of a packet past its total length taken in %0d cycles, expected at most %0d",
              w, beats, span + 1, 2 * beats - 1));
          end
        end
      end
      hold_credits(16'h00F8, 1'b0);
      wait_drained(50000, "worker drop rate");
      enable_only(4'hF);
      set_mtu(1, 1500);
      set_mtu(3, 1500);
    endtask

    // Random credit holds while the generator runs
    task toggle_holds(input int unsigned rounds);
      int unsigned port;
      for (int i = 0; i < rounds; i++) begin
        wait_cycles(rng.range(200, 800));
        port = rng.below(PORTS);
        hold_credits(16'(1 << port), !credit_hold[port] && rng.chance(70));
      end
      hold_credits(16'hFFFF, 1'b0);
    endtask

    // Random mixes of sizes, ports, MTUs, workers, credit rates and gaps
    task test_random();
      logic [3:0] workers;
      for (int p = 0; p < PORTS; p++) begin
        model.mtu[p] = random_mtu();
      end
      software_start(64, 4'hF);
      factory.max_size = 9216;
      generator_mixed = 1'b1;
      generator_max_gap = 25;
      for (int phase = 0; phase < 3; phase++) begin
        for (int p = 0; p < PORTS; p++) begin
          return_percent[p] = rng.range(20, 100);
        end
        generator_on = 1'b1;
        toggle_holds(6);
        generator_on = 1'b0;
        wait_ingress_idle();

        // New MTUs and workers between phases
        for (int p = 0; p < PORTS; p++) begin
          if (rng.chance(50)) begin
            set_mtu(p, random_mtu());
          end
        end
        workers = phase == 0 ? 4'b0000 : 4'(rng.range(1, 15));
        for (int w = 0; w < WORKERS; w++) begin
          if (worker_is_on[w] && !workers[w]) begin
            worker_power_down(w, 1'b0);
          end
          if (!worker_is_on[w] && workers[w]) begin
            worker_power_up(w, 1'b1);
          end
        end
        $display("[%0.1f ns] random: phase %0d done, workers now %b", $realtime, phase, workers);
      end
      generator_on = 1'b1;
      toggle_holds(3);
      finish_run("random");
    endtask

    function int unsigned random_mtu();
      int unsigned draw;
      draw = rng.below(100);
      if (draw < 25) return 1500;
      if (draw < 35) return 68;
      if (draw < 45) return 576;
      if (draw < 52) return rng.below(68);
      if (draw < 57) return 9216;
      return rng.range(68, 9216);
    endfunction

    // Fragment cases worked by hand, checked in the model and then sent through the pool
    task known_answers();
      string       path;
      string       line;
      int          file;
      int          fields;
      int          cases;
      int unsigned mtu;
      int unsigned ihl;
      int unsigned total;
      int unsigned received;
      logic [319:0] options;
      int unsigned count;
      int unsigned length [4];
      int unsigned offset [4];
      int unsigned more [4];
      int unsigned error;
      frg_packet   packet;
      frg_expect   items[$];
      byte_queue_t header;
      path = "tests/cases/pool/known_fragments.txt";
      file = $fopen(path, "r");
      if (file == 0) begin
        fail($sformatf("cannot open %s", path));
        return;
      end
      cases = 0;
      while ($fgets(line, file) > 0) begin
        if (line.len() < 2 || line[0] == "#") begin
          continue;
        end
        fields = $sscanf(line, "%d %d %d %d %h %d %d %d %d %d %d %d %d %d %d %d %d %d %d", mtu, ihl, total, received, options, count,
          length[0], offset[0], more[0], length[1], offset[1], more[1], length[2], offset[2], more[2], length[3], offset[3], more[3], error);
        if (fields != 19) begin
          fail($sformatf("%s: cannot read the line '%s'", path, line));
          continue;
        end
        cases += 1;

        // Build the packet with the option bytes of the line
        packet = factory.ipv4(12, 4, ihl, total, received, 1'b0, OPTIONS_RANDOM);
        packet.gap_percent = 0;
        packet.data[6] = 8'h00;
        packet.data[7] = 8'h00;
        for (int i = 20; i < 4 * ihl; i++) begin
          packet.data[i] = options[8 * (4 * ihl - 1 - i) +: 8];
        end
        header = {};
        for (int i = 0; i < 4 * ihl; i++) begin
          header.push_back(i == 10 || i == 11 ? 8'h00 : packet.data[i]);
        end
        {packet.data[10], packet.data[11]} = header_checksum(header);

        // Check the model against the line
        model.mtu[12] = mtu;
        model.worker_on = 1'b1;
        items = {};
        model.fragment(packet, items);
        if (items.size() != count) begin
          fail($sformatf("%s case %0d: the model cuts %0d fragments, expected %0d", path, cases, items.size(), count));
          continue;
        end
        foreach (items[i]) begin
          check_fragment_header(items[i], length[i], offset[i], more[i], i == 0 ? ihl : 0, i == count - 1 ? error : 0, $sformatf("%s case %0d fragment %0d", path, cases, i));
        end
        update_worker_on();

        // Send it through the pool
        set_mtu(12, mtu);
        send(packet);
        wait_drained(50000, $sformatf("known fragments case %0d", cases));
      end
      $fclose(file);
      if (cases < 7) begin
        fail($sformatf("%s: only %0d cases read", path, cases));
      end
      $display("[%0.1f ns] options: %0d known fragment cases checked", $realtime, cases);
    endtask

    // Check one predicted fragment against figures worked by hand, its checksum summed afresh
    function void check_fragment_header(frg_expect item, int unsigned length, int unsigned offset, int unsigned more,
                                        int unsigned ihl, int unsigned error, string name);
      int unsigned sum;
      int unsigned header_length;
      header_length = 4 * (item.data[0] & 8'h0F);
      sum = 0;
      for (int i = 0; i + 1 < header_length; i += 2) begin
        sum += {item.data[i], item.data[i + 1]};
      end
      sum = (sum & 32'hFFFF) + (sum >> 16);
      sum = (sum & 32'hFFFF) + (sum >> 16);
      if (item.data.size() != length || {item.data[2], item.data[3]} != length) begin
        fail($sformatf("%s: %0d bytes with total length %0d, expected %0d", name, item.data.size(), {item.data[2], item.data[3]}, length));
      end
      if ({item.data[6][4:0], item.data[7]} != offset || item.data[6][5] != more || item.data[6][6] != 1'b0) begin
        fail($sformatf("%s: flags and offset %02x%02x, expected MF %0d and offset %0d", name, item.data[6], item.data[7], more, offset));
      end
      if (ihl != 0 && header_length != 4 * ihl) begin
        fail($sformatf("%s: header of %0d bytes, expected %0d", name, header_length, 4 * ihl));
      end
      if (sum != 32'hFFFF) begin
        fail($sformatf("%s: header checksum does not sum to FFFF", name));
      end
      if (item.error != error) begin
        fail($sformatf("%s: error flag %0d, expected %0d", name, item.error, error));
      end
    endfunction

    // Options, header lengths and cut sizes at small and usual MTUs
    task test_options();
      frg_packet   packet;
      int unsigned port;
      int unsigned draw;
      for (int p = 0; p < PORTS; p++) begin
        model.mtu[p] = p < 4 ? 68 : p < 8 ? 1500 : p < 12 ? 576 : rng.range(68, 1500);
      end
      software_start(64, 4'hF);
      known_answers();
      set_mtu(12, 1500);
      factory.options_percent = 85;
      for (int i = 0; i < 220; i++) begin
        port = rng.below(PORTS);
        factory.max_size = model.mtu[port] == 68 ? 900 : 4000;
        factory.gap_percent = rng.chance(20) ? rng.below(30) : 0;
        draw = rng.below(100);
        packet = factory.make(draw < 70 ? KIND_FRAGMENT : draw < 78 ? KIND_FITS : draw < 90 ? KIND_TRUNCATED : KIND_OVERLONG,
                              port, model.mtu[port]);
        send(packet);
        while (ingress_queue.size() > 8) begin
          @(posedge vif.clk);
        end
      end
      finish_run("options");
    endtask

    // Read packets of one port while they are written, worker packets and passthrough mixed
    task cut_through(input int unsigned rounds);
      int unsigned port;
      frg_packet   packet;
      frg_packet   last;
      generator_fragment_percent = 0;
      factory.max_size = 1500;
      generator_max_gap = 0;
      for (int round = 0; round < rounds; round++) begin
        port = 1 + rng.below(6);

        // Keep the neighbouring ports writing at full rate
        generator_ports = 16'(16'h00FF & ~(16'h1 << port));
        generator_on = round % 2 == 1;
        for (int i = 0; i < 4; i++) begin
          send(datagram(port, rng.range(1200, 3000), 5));
          send(datagram(port, rng.range(600, 1400), rng.range(5, 8)));
          packet = plain(port, rng.range(64, 2000));
          packet.gap_percent = rng.chance(50) ? 0 : rng.range(20, 60);
          send(packet);
          send(datagram(port, rng.range(600, 2000), 5));
          last = plain(port, rng.range(64, 640));
          send(last);
          send(datagram(port - 1 + 2 * rng.below(2), rng.range(600, 2000), 5));
        end
        wait_packet_done(last, 20000, "cut-through");
        generator_on = 1'b0;
        wait_drained(100000, $sformatf("cut-through round %0d on port %0d", round, port));
      end
    endtask

    // Out-of-order completion in the workers and gaps inside passthrough packets
    task test_order();
      longint kept_before;
      longint kept_after;
      frg_packet heads[PORTS];
      for (int p = 0; p < 8; p++) begin
        model.mtu[p] = 576;
      end
      software_start(64, 4'hF);
      capacity_probe(kept_before, "order probe before");

      // A long packet, then shorter ones on the same port, through different workers and the
      // passthrough writer, four ports at a time over all sixteen, the last group twice
      for (int group = 0; group < 5; group++) begin
        for (int p = 4 * (group % 4); p < 4 * (group % 4) + 4; p++) begin
          set_mtu(p, 68);
        end
        for (int p = 4 * (group % 4); p < 4 * (group % 4) + 4; p++) begin
          send(datagram(p, 9216, 5));
          send(datagram(p, rng.range(69, 300), 5));
          send(plain(p, rng.range(64, 400)));
          send(datagram(p, rng.range(69, 300), rng.range(5, 8)));
          send(plain(p, rng.range(128, 400)));
        end
        wait_drained(100000, "order behind a long cut");
      end
      for (int p = 0; p < 8; p++) begin
        set_mtu(p, 576);
      end
      for (int round = 0; round < 2; round++) begin
        for (int p = 0; p < 8; p++) begin
          send(datagram(p, round == 0 ? 9000 : rng.range(3000, 9216), 5));
          send(datagram(p, rng.range(600, 1200), rng.range(5, 8)));
          send(plain(p, rng.range(64, 400)));
          send(datagram(p, rng.range(577, 2000), 5));
          send(datagram(p, 300, 5));
        end
        wait_drained(100000, "order out-of-order completion");
      end

      cut_through(6);

      // A slow port that finishes one packet while the next two are still being cut
      for (int p = 0; p < PORTS; p++) begin
        set_mtu(p, 68);
        return_percent[p] = 12;
        heads[p] = plain(p, 4096);
        send(heads[p]);
        send(datagram(p, 9216, 5));
        send(datagram(p, 9216, 5));
      end
      for (int p = 0; p < PORTS; p++) begin
        while (heads[p].accept_cycle < 0 || heads[p].items_left > 0) begin
          @(posedge vif.clk);
        end
        return_percent[p] = 100;
      end
      wait_drained(200000, "order slow port");

      // A port's worker packet queued behind long cuts in every worker, and its next packet, a
      // passthrough one of several beats, written while the port still waits for the first
      for (int p = 0; p < PORTS; p++) begin
        for (int w = 0; w < 4; w++) begin
          send(datagram((p + 1 + w) % PORTS, 4096, 5));
        end
        send(datagram(p, rng.range(300, 600), 5));
        send(plain(p, rng.range(256, 1024)));
        wait_drained(40000, "order passthrough ahead of a queued worker packet");
      end

      // Passthrough packets with parser gaps, read while they are written
      factory.max_size = 3000;
      generator_ports = 16'hFFFF;
      generator_fragment_percent = 35;
      generator_max_gap = 80;
      generator_on = 1'b1;
      wait_cycles(6000);
      generator_on = 1'b0;
      wait_drained(100000, "order gaps");
      capacity_probe(kept_after, "order probe after");
      if (kept_after != kept_before) begin
        fail($sformatf("order: the buffer kept %0d beats at the start and %0d at the end", kept_before, kept_after));
      end
      finish_run("order");
    endtask

    // Back-to-back 64-byte packets drained after a credit hold
    task drain_window(input logic [15:0] ports, input string name);
      longint start_cycle;
      longint start_beats;
      real    ratio;
      int unsigned port;
      hold_credits(ports, 1'b1);
      port = 0;

      // Use up the credits, then queue a full set of packets behind them
      for (int i = 0; i < 96 * $countones(ports) + 600; i++) begin
        while (!ports[port]) begin
          port = (port + 1) % PORTS;
        end
        send(datagram(port, 64, 5));
        port = (port + 1) % PORTS;
      end
      wait_stall(100, 20000, name);
      while (quiet_cycles < 50) begin
        @(posedge vif.clk);
      end
      hold_credits(ports, 1'b0);
      while (vif.eg_valid !== 1'b1) begin
        @(posedge vif.clk);
      end
      start_cycle = cycle;
      start_beats = eg_beats_total;
      wait_cycles(200);
      ratio = real'(eg_beats_total - start_beats) / real'(cycle - start_cycle);
      $display("FIGURE %s_beats_per_cycle %0.4f", name, ratio);
      if (ratio < 0.99) begin
        fail($sformatf("%s: %0.4f beats per cycle while one-beat packets drain", name, ratio));
      end
      wait_drained(100000, name);
    endtask

    // One-beat packets streamed into a port with credits leave as fast as they enter
    task stream_window(input int unsigned port, input int unsigned packets, input int unsigned window,
                       input string name, input bit figure);
      longint start_cycle;
      longint start_beats;
      longint port_start;
      real    ratio;
      port_start = port_beats[port];
      for (int i = 0; i < packets; i++) begin
        send(datagram(port, 64, 5));
      end

      // Measure once the stream has settled, while the ingress still has packets to offer
      while (port_beats[port] - port_start < 64) begin
        @(posedge vif.clk);
      end
      start_cycle = cycle;
      start_beats = eg_beats_total;
      wait_cycles(window);
      ratio = real'(eg_beats_total - start_beats) / real'(cycle - start_cycle);
      if (figure) begin
        $display("FIGURE %s_beats_per_cycle %0.4f", name, ratio);
      end else begin
        $display("[%0.1f ns] %s: port %0d streams at %0.4f beats per cycle", $realtime, name, port, ratio);
      end
      if (ratio < 0.99) begin
        fail($sformatf("%s: port %0d at %0.4f beats per cycle while one-beat packets stream in at one per cycle", name, port, ratio));
      end
      wait_drained(100000, name);
    endtask

    task test_drain();
      software_start(64, 4'h0);
      stream_window(0, 360, 200, "drain_stream", 1'b1);

      // Each port keeps its own descriptor window
      for (int port = 1; port < PORTS; port++) begin
        stream_window(port, 200, 100, "drain_stream", 1'b0);
      end
      drain_window(16'h0001, "drain_one_port");
      drain_window(16'h00FF, "drain_eight_ports");
      finish_run("drain");
    endtask

    // Poll until a worker has a packet open
    task wait_open(input int unsigned worker, input string step);
      int unsigned state;
      logic [31:0] status;
      for (int poll = 0; poll < 300; poll++) begin
        worker_state(worker, state, status);
        if (status[5]) begin
          return;
        end
      end
      fail($sformatf("%s: worker %0d never has a packet open", step, worker));
    endtask

    // Power-down, power-up, enable and reset requests on busy workers
    task test_power();
      longint      kept_before;
      longint      kept_after;
      int unsigned state;
      logic [31:0] status;
      for (int p = 12; p < PORTS; p++) begin
        model.mtu[p] = 576;
      end
      software_start(64, 4'hF);
      capacity_probe(kept_before, "power probe before");
      factory.max_size = 9216;
      generator_ports = 16'hFFFF;
      generator_fragment_percent = 60;
      generator_max_gap = 10;
      generator_on = 1'b1;
      for (int w = 0; w < WORKERS; w++) begin
        wait_open(w, "power-down");
        worker_power_down(w, 1'b1);
        $display("[%0.1f ns] power: worker %0d off", $realtime, w);
        wait_cycles(rng.range(0, 400));
        worker_power_up(w, 1'b1);
        $display("[%0.1f ns] power: worker %0d on", $realtime, w);
        wait_open(w, "reset");
        worker_reset(w);
        $display("[%0.1f ns] power: worker %0d reset", $realtime, w);

        // Clearing ENABLE stops dispatch, so OPEN falls and stays low
        wait_open(w, "disable");
        worker_ctrl[w] = 3'b010;
        update_worker_on();
        reg_write(ADDR_WORKER_CTRL + 12'(4 * w), 32'h2);
        worker_state(w, state, status);
        if (state != STATE_ON) begin
          fail($sformatf("power: worker %0d leaves ON when only ENABLE is cleared: %08x", w, status));
        end
        for (int poll = 0; poll < 300; poll++) begin
          worker_state(w, state, status);
          if (!status[5]) begin
            break;
          end
        end
        for (int poll = 0; poll < 30; poll++) begin
          worker_state(w, state, status);
          if (status[5] || state != STATE_ON) begin
            fail($sformatf("power: disabled worker %0d reads %08x", w, status));
          end
        end
        worker_ctrl[w] = 3'b011;
        reg_write(ADDR_WORKER_CTRL + 12'(4 * w), 32'h3);
        update_worker_on();
      end
      generator_on = 1'b0;
      wait_drained(200000, "power");
      reset_between_packets();
      drain_sweep();
      check_workers_settled("power");
      capacity_probe(kept_after, "power probe after");
      if (kept_after != kept_before) begin
        fail($sformatf("power: the buffer kept %0d beats at the start and %0d at the end", kept_before, kept_after));
      end
      reset_during_ingress();
      idle_while_entering();
      finish_run("power");
    endtask

    // Request a reset of each worker while a packet still enters it, then send that worker packets at once
    task reset_during_ingress();
      frg_packet   packet;
      int unsigned state;
      logic [31:0] status;
      logic [31:0] data;
      string       step;
      for (int w = WORKERS - 1; w >= 0; w--) begin
        step = $sformatf("reset of worker %0d during ingress", w);
        enable_only(4'(1 << w));
        packet = datagram(12 + rng.below(4), rng.range(4000, 6000), 5);
        send(packet);
        wait_accepted(packet, 5000, step);
        wait_cycles(rng.range(2, 24));

        // The reset waits in DRAINING until the packet has left the write logic
        worker_is_on[w] = 1'b0;
        update_worker_on();
        reg_write(ADDR_WORKER_CTRL + 12'(4 * w), {29'd0, 1'b1, worker_ctrl[w][1:0]});
        worker_state(w, state, status);
        if (state != STATE_DRAINING || !status[5]) begin
          fail($sformatf("%s: WORKER_STATUS reads %08x with the packet still entering, expected DRAINING and OPEN", step, status));
        end
        for (int poll = 0; poll < 400; poll++) begin
          reg_read(ADDR_WORKER_CTRL + 12'(4 * w), data);
          if (data[2] == 1'b0) begin
            break;
          end
        end
        worker_wait(w, STATE_ON, 8'b0011_1000);
        worker_is_on[w] = 1'b1;
        update_worker_on();
        if (packet.items_left > 0) begin
          fail($sformatf("%s: worker back ON with %0d fragments of its packet still to leave", step, packet.items_left));
        end

        // Short and long packets through the worker just out of reset
        send(datagram(12 + rng.below(4), rng.range(69, 127), 5));
        for (int i = 0; i < 5; i++) begin
          send(datagram(12 + rng.below(4), rng.range(600, 3000), rng.range(5, 9)));
          send(plain(12 + rng.below(4), rng.range(64, 300)));
        end
        wait_drained(50000, step);
        check_workers_settled(step);
        $display("[%0.1f ns] power: %s done", $realtime, step);
      end
      enable_only(4'hF);
    endtask

    // Read WORKER_STATUS of the only enabled worker while a packet still enters it. A read that starts
    // 6 cycles after the first beat is accepted and ends before the last one is accepted must see the
    // packet held, IDLE 0 and OPEN 1. The packets carry 60-byte headers, whose options keep the worker
    // longest between its first beat and its first read.
    task idle_while_entering();
      frg_packet   packet;
      logic [31:0] status;
      longint      start;
      int unsigned checked;
      string       step;
      checked = 0;
      for (int w = 0; w < WORKERS; w++) begin
        enable_only(4'(1 << w));
        for (int delay = 6; delay <= 15; delay += 9) begin
          step = $sformatf("IDLE of worker %0d while a packet enters", w);
          wait_drained(50000, step);
          packet = datagram(12 + rng.below(4), 3000, 15);
          send(packet);
          wait_accepted(packet, 5000, step);
          while (cycle < packet.accept_cycle + delay) begin
            @(posedge vif.clk);
          end
          start = cycle;
          reg_read(ADDR_WORKER_STATUS + 12'(4 * w), status);
          if (packet.last_accept_cycle < packet.accept_cycle) begin
            checked += 1;
            if (status[5:4] != 2'b10 || status[2:0] != STATE_ON) begin
              fail($sformatf("%s: WORKER_STATUS reads %08x in cycles %0d to %0d after the first beat, expected ON with OPEN and not IDLE",
                step, status, start - packet.accept_cycle, cycle - packet.accept_cycle));
            end
          end
        end
      end
      wait_drained(50000, "IDLE while a packet enters");
      enable_only(4'hF);
      $display("[%0.1f ns] power: %0d WORKER_STATUS reads while a packet entered its worker", $realtime, checked);
      if (checked < 8) begin
        fail($sformatf("power: only %0d WORKER_STATUS reads ended while their packet entered", checked));
      end
    endtask

    task test_worker_reset();
      software_start(64, 4'hF);
      reset_during_ingress();
      finish_run("worker reset");
    endtask

    // Set ENABLE on the workers of a mask and clear it on the others
    task enable_only(input logic [3:0] mask);
      for (int w = 0; w < WORKERS; w++) begin
        worker_ctrl[w] = {1'b0, worker_ctrl[w][1], mask[w]};
        reg_write(ADDR_WORKER_CTRL + 12'(4 * w), {29'd0, worker_ctrl[w]});
      end
      update_worker_on();
    endtask

    // Reset an idle worker between packets, then send traffic through it alone
    task reset_between_packets();
      for (int w = WORKERS - 1; w >= 0; w--) begin
        enable_only(4'(1 << w));
        for (int i = 0; i < 3; i++) begin
          send(datagram(12 + rng.below(4), rng.range(600, 3000), rng.range(5, 9)));
        end
        wait_drained(50000, $sformatf("worker %0d before its reset", w));
        worker_reset(w);
        $display("[%0.1f ns] power: worker %0d reset between packets", $realtime, w);
        for (int i = 0; i < 6; i++) begin
          send(datagram(12 + rng.below(4), rng.range(600, 3000), rng.range(5, 9)));
          send(plain(12 + rng.below(4), rng.range(64, 600)));
        end
        wait_drained(50000, $sformatf("worker %0d after its reset", w));
        check_workers_settled($sformatf("worker %0d after its reset", w));
      end
      enable_only(4'hF);
    endtask

    // Clear ENABLE or POWER of a worker in the cycles around a packet's first beat, with one other worker on
    task drain_sweep();
      int unsigned spare;
      int          delay;
      for (int w = 0; w < WORKERS; w++) begin
        spare = (w + 1) % WORKERS;
        for (int other = 0; other < WORKERS; other++) begin
          if (other != w && other != spare && worker_is_on[other]) begin
            worker_power_down(other, 1'b0);
          end
        end
        for (int step = 0; step < 12; step++) begin
          if (!worker_is_on[w]) begin
            worker_power_up(w, 1'b1);
          end
          if (!worker_is_on[spare]) begin
            worker_power_up(spare, 1'b1);
          end
          worker_ctrl[w] = 3'b011;
          reg_write(ADDR_WORKER_CTRL + 12'(4 * w), 32'h3);
          update_worker_on();
          delay = 4 * step - 24;
          fork
            begin
              wait_cycles(delay < 0 ? 0 : delay);
              send(datagram(rng.below(PORTS), rng.range(1600, 4000), 5));
              send(datagram(rng.below(PORTS), rng.range(1600, 4000), 5));
            end
            begin
              wait_cycles(delay < 0 ? -delay : 0);
              if (step % 2 == 0) begin
                worker_ctrl[w] = 3'b010;
                update_worker_on();
                reg_write(ADDR_WORKER_CTRL + 12'(4 * w), 32'h2);
              end else begin
                worker_power_down(w, 1'b1);
              end
            end
          join
          wait_drained(50000, $sformatf("drain sweep worker %0d step %0d", w, step));
        end
      end
      for (int w = 0; w < WORKERS; w++) begin
        if (!worker_is_on[w]) begin
          worker_power_up(w, 1'b1);
        end
        worker_ctrl[w] = 3'b011;
        reg_write(ADDR_WORKER_CTRL + 12'(4 * w), 32'h3);
      end
      update_worker_on();
    endtask

    // Assert rst_n for a time, at a random phase of clk
    task pulse_rst_n(input int unsigned cycles);
      #(real'(rng.below(940)) / 1000.0);
      vif.rst_n = 1'b0;
      #(real'(cycles * clk_period_ps) / 1000.0);
      vif.rst_n = 1'b1;
    endtask

    task pulse_hresetn(input int unsigned cycles);
      #(real'(rng.below(3990)) / 1000.0);
      vif.hresetn = 1'b0;
      #(real'(cycles) * 4.0);
      vif.hresetn = 1'b1;
    endtask

    // Assert rst_n in the middle of a packet that one worker takes, then send that worker more
    task reset_in_worker_packet(input int unsigned worker);
      frg_packet packet;
      generator_on = 1'b0;
      wait_drained(100000, "before rst_n in a worker packet");
      enable_only(4'(1 << worker));
      packet = datagram(rng.below(PORTS), rng.range(6000, 9216), 5);
      send(packet);
      wait_accepted(packet, 5000, "rst_n in a worker packet");
      wait_cycles(rng.range(4, 60));
      ingress_enable = 1'b0;
      pulse_rst_n(20);
      first_access(ADDR_ID, 32'h4652_4701, "rst_n in a worker packet");
      restart_after_rst_n("rst_n in a worker packet");
      enable_only(4'(1 << worker));
      for (int i = 0; i < 6; i++) begin
        send(datagram(rng.below(PORTS), rng.range(1600, 4000), rng.range(5, 9)));
        send(plain(rng.below(PORTS), rng.range(64, 600)));
      end
      wait_drained(50000, $sformatf("worker %0d after rst_n in its packet", worker));
      $display("[%0.1f ns] resets: worker %0d passes traffic after rst_n in its packet", $realtime, worker);
      enable_only(4'hF);
    endtask

    // Assert and release rst_n with scan_mode high and scan_en low, then pass traffic in test mode
    task scan_mode_reset();
      int unsigned low_edges;
      int unsigned busy_edges;
      int unsigned ready_edge;
      int unsigned state;
      logic [31:0] status;
      frg_packet   packets[$];
      vif.scan_mode = 1'b1;
      wait_cycles(8);
      ingress_enable = 1'b0;
      low_edges = 0;
      busy_edges = 0;
      ready_edge = 0;
      fork
        pulse_rst_n(20);
        begin
          // Sample the outputs at every edge of the reset after the first
          @(negedge vif.rst_n);
          @(posedge vif.clk);
          while (!vif.rst_n) begin
            @(posedge vif.clk);
            if (vif.rst_n) begin
              break;
            end
            low_edges += 1;
            if (vif.in_ready !== 1'b0 || vif.eg_valid !== 1'b0) begin
              busy_edges += 1;
            end
          end
        end
      join

      // Count the edges from the release to in_ready
      while (vif.in_ready !== 1'b1 && ready_edge < 50) begin
        @(posedge vif.clk);
        ready_edge += 1;
      end
      $display("[%0.1f ns] scan mode: %0d edges in rst_n, in_ready high at edge %0d after the release", $realtime, low_edges, ready_edge);
      if (low_edges < 15 || busy_edges > 0) begin
        fail($sformatf("scan mode: in_ready or eg_valid high at %0d of %0d edges of rst_n", busy_edges, low_edges));
      end
      if (ready_edge > 5) begin
        fail($sformatf("scan mode: in_ready high only %0d edges after the release of rst_n", ready_edge));
      end

      // Check the reset values; test mode opens the clamps, so IDLE shows the worker's own output
      first_access(ADDR_ID, 32'h4652_4701, "scan mode");
      reg_expect(ADDR_STATUS, 32'd0, "scan mode: STATUS");
      reg_expect(ADDR_CREDIT_INIT, 32'h40, "scan mode: CREDIT_INIT");
      for (int w = 0; w < WORKERS; w++) begin
        worker_state(w, state, status);
        if (state != STATE_OFF || status[5]) begin
          fail($sformatf("scan mode: WORKER_STATUS[%0d] reads %08x after rst_n, expected OFF", w, status));
        end
      end

      // Send passthrough and punted packets with every worker off
      software_start(64, 4'h0);
      ingress_enable = 1'b1;
      for (int i = 0; i < 24; i++) begin
        packets.push_back(i % 3 == 0 ? datagram(rng.below(PORTS), rng.range(1600, 3000), 5) : plain(rng.below(PORTS), rng.range(64, 1500)));
        send(packets[i]);
      end
      foreach (packets[i]) begin
        wait_packet_done(packets[i], 5000, "scan mode");
      end
      wait_drained(50000, "scan mode");

      // Leave test mode and power the workers up
      vif.scan_mode = 1'b0;
      wait_cycles(8);
      for (int w = 0; w < WORKERS; w++) begin
        worker_power_up(w, 1'b1);
      end
    endtask

    // Assert rst_n clear of the clk edges, then count the edges until in_ready is seen high between edges
    task release_to_ready(input bit test_mode, output int unsigned edges);
      vif.scan_mode = test_mode;
      wait_cycles(8);
      ingress_enable = 1'b0;
      @(posedge vif.clk);
      #(real'(rng.range(clk_period_ps / 8, clk_period_ps * 7 / 8)) / 1000.0);
      vif.rst_n = 1'b0;
      #(real'(20 * clk_period_ps) / 1000.0);
      vif.rst_n = 1'b1;
      edges = 0;
      do begin
        @(posedge vif.clk);
        edges += 1;
        @(negedge vif.clk);
      end while (vif.in_ready !== 1'b1 && edges < 50);
      vif.scan_mode = 1'b0;
      wait_cycles(8);
      first_access(ADDR_ID, 32'h4652_4701, test_mode ? "release in test mode" : "release in functional mode");
      restart_after_rst_n(test_mode ? "release in test mode" : "release in functional mode");
    endtask

    // The synchronizer of rst_n is bypassed in scan_mode, which takes its two stages out of the release
    task scan_release();
      int unsigned functional_edges;
      int unsigned test_edges;
      generator_on = 1'b0;
      wait_drained(100000, "before the release timing");
      for (int round = 0; round < 2; round++) begin
        release_to_ready(1'b0, functional_edges);
        release_to_ready(1'b1, test_edges);
        $display("[%0.1f ns] resets: in_ready high at edge %0d after the release in functional mode and at edge %0d in test mode",
          $realtime, functional_edges, test_edges);
        if (functional_edges > 5) begin
          fail($sformatf("release timing: in_ready high only at edge %0d after the release of rst_n", functional_edges));
        end
        if (test_edges + 2 > functional_edges) begin
          fail($sformatf("release timing: in_ready high at edge %0d in test mode and %0d in functional mode, expected two edges earlier in test mode",
            test_edges, functional_edges));
        end
      end
      send(datagram(rng.below(PORTS), rng.range(1600, 3000), 5));
      send(plain(rng.below(PORTS), rng.range(64, 1500)));
      wait_drained(50000, "after the release timing");
    endtask

    // An access at once after a reset: a correct OKAY or an ERROR, never a wrong OKAY
    task first_access(input logic [11:0] address, input logic [31:0] value, input string step);
      logic [31:0] data;
      int          status;
      ahb_access(1'b0, address, 32'd0, 3'd2, 1'b1, data, status);
      if (status == AHB_OKAY && data !== value) begin
        fail($sformatf("%s: first read of %03x returns %08x with OKAY, expected %08x", step, address, data, value));
      end
      if (status == AHB_ABORTED) begin
        fail($sformatf("%s: first access aborted", step));
      end
      $display("[%0.1f ns] %s: first access ends %s", $realtime, step, status == AHB_OKAY ? "OKAY" : "ERROR");
      reg_expect(address, value, step);
    endtask

    // A write at once after a reset: OKAY and written, or ERROR and written by a retry
    task first_write(input logic [11:0] address, input logic [31:0] value, input string step);
      logic [31:0] data;
      int          status;
      ahb_access(1'b1, address, value, 3'd2, 1'b1, data, status);
      if (status == AHB_ABORTED) begin
        fail($sformatf("%s: first access aborted", step));
      end
      if (status == AHB_ERROR) begin
        reg_write(address, value);
      end
      $display("[%0.1f ns] %s: first write ends %s", $realtime, step, status == AHB_OKAY ? "OKAY" : "ERROR");
      if (address == ADDR_CREDIT_INIT) begin
        credit_init = value;
      end
      reg_expect(address, value, {step, ": value of the first write"});
    endtask

    task check_reset_values(input string step);
      reg_expect(ADDR_STATUS, 32'd0, {step, ": STATUS"});
      reg_expect(ADDR_CREDIT_INIT, 32'h40, {step, ": CREDIT_INIT"});
      reg_expect(ADDR_MTU + 12'(4 * rng.below(PORTS)), 32'd1500, {step, ": MTU"});
      reg_expect(ADDR_WORKER_CTRL + 12'(4 * rng.below(WORKERS)), 32'd0, {step, ": WORKER_CTRL"});
      reg_expect(ADDR_WORKER_STATUS + 12'(4 * rng.below(WORKERS)), 32'd1, {step, ": WORKER_STATUS"});
      reg_expect(ADDR_RX_PKTS + 12'(4 * rng.below(PORTS)), 32'd0, {step, ": RX_PKTS"});
      reg_expect(ADDR_FRAG_PKTS, 32'd0, {step, ": FRAG_PKTS"});
    endtask

    task check_kept_values(input string step);
      reg_expect(ADDR_CREDIT_INIT, credit_init, {step, ": CREDIT_INIT"});
      for (int p = 0; p < PORTS; p++) begin
        reg_expect(ADDR_MTU + 12'(4 * p), model.mtu[p], $sformatf("%s: MTU[%0d]", step, p));
      end
      for (int w = 0; w < WORKERS; w++) begin
        reg_expect(ADDR_WORKER_CTRL + 12'(4 * w), {29'd0, worker_ctrl[w]}, $sformatf("%s: WORKER_CTRL[%0d]", step, w));
      end
    endtask

    // Restart software and traffic after rst_n
    task restart_after_rst_n(input string step);
      check_reset_values(step);
      software_start(64, 4'hF);
      ingress_enable = 1'b1;
    endtask

    task test_resets();
      logic [31:0] data;
      logic [31:0] value;
      int          status;
      realtime     end_time;
      longint      kept_before;
      longint      kept_after;
      software_start(64, 4'hF);
      capacity_probe(kept_before, "resets probe before");
      factory.max_size = 3000;
      generator_mixed = 1'b1;
      generator_max_gap = 20;
      generator_ports = 16'hFFFF;
      generator_on = 1'b1;

      // rst_n alone in mid-traffic, then an access in the first hclk cycle
      for (int i = 0; i < 3; i++) begin
        wait_cycles(rng.range(300, 1500));
        ingress_enable = 1'b0;
        pulse_rst_n(20);
        first_access(ADDR_ID, 32'h4652_4701, "rst_n alone");
        restart_after_rst_n("rst_n alone");
      end

      // hresetn alone in mid-traffic, with a read, a write or a refused access at once after it
      for (int i = 0; i < 3; i++) begin
        wait_cycles(rng.range(100, 800));
        pulse_hresetn(4);
        case (i)
          0: first_access(ADDR_MTU + 12'(4 * i), model.mtu[i], "hresetn alone");
          1: first_write(ADDR_CREDIT_INIT, 32'(rng.range(1, 255)), "hresetn alone");
          default: begin
            ahb_access(1'b1, ADDR_MTU + 12'h2, 32'd100, 3'd2, 1'b1, data, status);
            if (status != AHB_ERROR) begin
              fail($sformatf("hresetn alone: misaligned write at once after the reset ends with %0d, expected ERROR", status));
            end
          end
        endcase
        check_kept_values("hresetn alone");
      end

      // Both resets together
      wait_cycles(rng.range(300, 1000));
      ingress_enable = 1'b0;
      fork
        pulse_rst_n(20);
        pulse_hresetn(4);
      join
      first_access(ADDR_ID, 32'h4652_4701, "both resets");
      restart_after_rst_n("both resets");

      // rst_n while a single worker takes a packet, then traffic through that worker
      for (int w = WORKERS - 1; w >= 0; w--) begin
        reset_in_worker_packet(w);
      end

      // rst_n in test mode with the shift off
      generator_on = 1'b0;
      wait_drained(100000, "before scan mode");
      scan_mode_reset();
      generator_on = 1'b1;

      // hresetn in each cycle of a write crossing the clocks, to MTUs of ports without traffic
      generator_on = 1'b0;
      wait_ingress_idle();
      generator_ports = 16'hFC00;
      generator_on = 1'b1;
      for (int k = 0; k < 10; k++) begin
        value = 32'(rng.range(68, 9216));
        fork
          ahb_access(1'b1, ADDR_MTU + 12'(4 * k), value, 3'd2, 1'b0, data, status);
          begin
            repeat (k + 1) begin
              @(posedge vif.hclk);
            end
            pulse_hresetn(4);
          end
        join
        first_access(ADDR_MTU + 12'(4 * ((k + 5) % PORTS)), model.mtu[(k + 5) % PORTS], $sformatf("hresetn in cycle %0d", k));
        reg_read(ADDR_MTU + 12'(4 * k), data);
        if (data != value && data != model.mtu[k]) begin
          fail($sformatf("hresetn in cycle %0d of a write: MTU[%0d] reads %08x, neither %08x nor %08x", k, k, data, value, model.mtu[k]));
        end
        model.mtu[k] = data;
      end
      check_kept_values("hresetn in a write");

      // rst_n in each cycle of a write crossing the clocks
      for (int k = 0; k < 10; k++) begin
        value = 32'(rng.range(68, 9216));
        ingress_enable = 1'b0;
        fork
          begin
            ahb_access(1'b1, ADDR_MTU + 12'(4 * k), value, 3'd2, 1'b0, data, status);
            end_time = $realtime;
          end
          begin
            repeat (k + 1) begin
              @(posedge vif.hclk);
            end
            pulse_rst_n(20);
          end
        join
        wait_cycles(10);
        reg_read(ADDR_MTU + 12'(4 * k), data);
        if (data != 1500 && !(data == value && status == AHB_OKAY && end_time > rst_release_time)) begin
          fail($sformatf("rst_n in cycle %0d of a write: MTU[%0d] reads %0d, status %0d", k, k, data, status));
        end
        model.mtu[k] = data;
        software_start(64, 4'hF);
        ingress_enable = 1'b1;
      end

      // A long rst_n refuses every transfer
      wait_cycles(rng.range(300, 1000));
      ingress_enable = 1'b0;
      vif.rst_n = 1'b0;
      wait_cycles(16);
      for (int i = 0; i < 4; i++) begin
        ahb_access(i % 2, ADDR_MTU + 12'(4 * i), 32'd200, 3'd2, 1'b0, data, status);
        if (status != AHB_ERROR) begin
          fail($sformatf("transfer %0d during rst_n ends with status %0d, expected ERROR", i, status));
        end
      end
      #(real'(rng.below(940)) / 1000.0);
      vif.rst_n = 1'b1;
      first_access(ADDR_ID, 32'h4652_4701, "long rst_n");
      restart_after_rst_n("long rst_n");
      wait_cycles(2000);
      generator_on = 1'b0;
      wait_drained(100000, "resets");
      $display("[%0.1f ns] resets: %0d packets straddled a reset", $realtime, straddled);
      if (straddled == 0) begin
        fail("resets: no packet straddled the release of rst_n");
      end
      capacity_probe(kept_after, "resets probe after");
      if (kept_after != kept_before) begin
        fail($sformatf("resets: the buffer kept %0d beats at the start and %0d at the end", kept_before, kept_after));
      end
      scan_release();
      finish_run("resets");
    endtask

    // Register map, access errors and counters
    task access_expect(input bit write, input logic [11:0] address, input logic [2:0] size, input int expected_status, input string step);
      logic [31:0] data;
      int          status;
      ahb_access(write, address, 32'hFFFF_FFFF, size, 1'b0, data, status);
      if (status != expected_status) begin
        fail($sformatf("%s: %s of %03x size %0d ends with %0d, expected %0d", step, write ? "write" : "read", address, size, status, expected_status));
      end
    endtask

    task force_credits(input logic [15:0] ports, input int unsigned count);
      @(posedge vif.clk);
      credit_force = ports;
      wait_cycles(count);
      credit_force = '0;
      @(posedge vif.clk);
    endtask

    task test_registers();
      logic [11:0] unmapped [10];
      int unsigned port;
      logic [31:0] data;
      longint      start_count;
      longint      address_count;
      longint      done_count;
      frg_packet   packet;

      // Reset values
      reg_expect(ADDR_ID, 32'h4652_4701, "ID");
      reg_expect(ADDR_STATUS, 32'd0, "STATUS");
      reg_expect(ADDR_CREDIT_INIT, 32'h40, "CREDIT_INIT");
      reg_expect(ADDR_CREDIT_LOAD, 32'd0, "CREDIT_LOAD");
      for (int w = 0; w < WORKERS; w++) begin
        reg_expect(ADDR_WORKER_CTRL + 12'(4 * w), 32'd0, $sformatf("WORKER_CTRL[%0d]", w));
        reg_expect(ADDR_WORKER_STATUS + 12'(4 * w), 32'd1, $sformatf("WORKER_STATUS[%0d]", w));
      end
      check_counters("reset values");
      for (int p = 0; p < PORTS; p++) begin
        reg_expect(ADDR_MTU + 12'(4 * p), 32'd1500, $sformatf("MTU[%0d]", p));
      end

      // Unmapped addresses read 0 and ignore writes
      unmapped = '{12'h008, 12'h00C, 12'h018, 12'h01C, 12'h04C, 12'h0FC, 12'h140, 12'h1FC, 12'h280, 12'hFFC};
      foreach (unmapped[i]) begin
        reg_write(unmapped[i], 32'hFFFF_FFFF);
        reg_expect(unmapped[i], 32'd0, $sformatf("unmapped %03x", unmapped[i]));
      end

      // Field widths and read-only registers
      reg_write(ADDR_CREDIT_INIT, 32'hFFFF_FFFF);
      reg_expect(ADDR_CREDIT_INIT, 32'hFF, "CREDIT_INIT width");
      for (int p = 0; p < PORTS; p++) begin
        reg_write(ADDR_MTU + 12'(4 * p), 32'hA5A5_0000 | 32'(p * 1031 + 7));
      end
      for (int p = 0; p < PORTS; p++) begin
        reg_expect(ADDR_MTU + 12'(4 * p), 32'(p * 1031 + 7) & 32'h3FFF, $sformatf("MTU[%0d] width", p));
      end
      reg_write(ADDR_MTU + 12'h3C, 32'hFFFF_FFFF);
      reg_expect(ADDR_MTU + 12'h3C, 32'h3FFF, "MTU[15] width");
      reg_write(ADDR_WORKER_CTRL + 12'h4, 32'hFFFF_FFF8);
      reg_expect(ADDR_WORKER_CTRL + 12'h4, 32'd0, "WORKER_CTRL width");
      reg_write(ADDR_WORKER_CTRL + 12'h8, 32'h4);
      reg_expect(ADDR_WORKER_CTRL + 12'h8, 32'd0, "RESET while OFF");
      reg_write(ADDR_ID, 32'd0);
      reg_expect(ADDR_ID, 32'h4652_4701, "ID after a write");
      reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
      reg_expect(ADDR_STATUS, 32'd0, "STATUS after a write");
      reg_write(ADDR_WORKER_STATUS + 12'hC, 32'd0);
      reg_expect(ADDR_WORKER_STATUS + 12'hC, 32'd1, "WORKER_STATUS after a write");
      for (int p = 0; p < PORTS; p++) begin
        reg_write(ADDR_MTU + 12'(4 * p), 32'd1500);
      end

      // Sizes and alignments other than a word end in ERROR and change nothing
      for (int size = 0; size < 8; size++) begin
        if (size != 2) begin
          access_expect(1'b1, ADDR_MTU + 12'h8, 3'(size), AHB_ERROR, "bad size");
          access_expect(1'b0, ADDR_ID, 3'(size), AHB_ERROR, "bad size");
        end
      end
      for (int offset = 1; offset < 4; offset++) begin
        access_expect(1'b1, ADDR_MTU + 12'h8 + 12'(offset), 3'd2, AHB_ERROR, "misaligned");
        access_expect(1'b0, ADDR_CREDIT_INIT + 12'(offset), 3'd2, AHB_ERROR, "misaligned");
      end
      reg_expect(ADDR_MTU + 12'h8, 32'd1500, "MTU[2] after refused writes");
      access_expect(1'b1, 12'h300, 3'd2, AHB_OKAY, "unmapped write");

      // Credit counters start at 0 and ignore returns before the load
      packet = plain(0, 640);
      send(packet);
      force_credits(16'h0001, 40);
      wait_cycles(300);
      if (port_beats[0] != 0) begin
        fail("a beat leaves before CREDIT_LOAD");
      end
      credit_init = 3;
      reg_write(ADDR_CREDIT_INIT, 32'd3);
      foreach (credit_avail[p]) begin
        credit_avail[p] = 3;
      end
      hold_credits(16'hFFFF, 1'b1);
      reg_write(ADDR_CREDIT_LOAD, 32'd1);
      credits_loaded = 1'b1;
      reg_expect(ADDR_STATUS, 32'h1, "STATUS after CREDIT_LOAD");
      wait_cycles(300);
      if (port_beats[0] != 3) begin
        fail($sformatf("%0d beats leave on 3 loaded credits", port_beats[0]));
      end

      // A second load is ignored
      credit_init = 100;
      reg_write(ADDR_CREDIT_INIT, 32'd100);
      reg_write(ADDR_CREDIT_LOAD, 32'd1);
      wait_cycles(300);
      if (port_beats[0] != 3) begin
        fail($sformatf("%0d beats leave after a second CREDIT_LOAD", port_beats[0]));
      end
      reg_expect(ADDR_CREDIT_INIT, 32'd100, "CREDIT_INIT after the second load");
      force_credits(16'h0001, 7);
      wait_packet_done(packet, 2000, "credits returned after the load");

      // A counter saturates at 255
      force_credits(16'h0002, 300);
      for (int i = 0; i < 6; i++) begin
        send(plain(1, 60 * 64));
      end
      wait_ingress_idle();
      wait_cycles(400);
      if (port_beats[1] != 255) begin
        fail($sformatf("%0d beats leave on a saturated credit counter, expected 255", port_beats[1]));
      end
      hold_credits(16'hFFFF, 1'b0);
      force_credits(16'h0002, 110);
      wait_drained(100000, "saturation");

      // Workers and STATUS
      worker_power_up(2, 1'b1);
      worker_power_up(0, 1'b0);
      reg_expect(ADDR_STATUS, 32'h41, "STATUS with worker 2 enabled");
      reg_expect(ADDR_WORKER_CTRL, 32'h2, "WORKER_CTRL[0] powered");
      reg_expect(ADDR_WORKER_STATUS, 32'h13, "WORKER_STATUS[0] on and idle");
      worker_ctrl[0] = 3'b011;
      reg_write(ADDR_WORKER_CTRL, 32'h3);
      update_worker_on();

      // Counters against the model, then cleared by any write
      set_return_percent(16'hFFFF, 100);
      for (int i = 0; i < 40; i++) begin
        send(factory.make(factory.pick_kind(), rng.below(PORTS), 1500));
      end
      wait_drained(100000, "counters");
      check_counters("counters");

      // Clearing one counter leaves the others
      for (int i = 0; i < 3; i++) begin
        port = rng.below(PORTS);
        reg_write(ADDR_RX_PKTS + 12'(4 * port), 32'd0);
        model.rx_pkts[port] = 0;
        port = rng.below(PORTS);
        reg_write(ADDR_TX_PKTS + 12'(4 * port), 32'd0);
        model.tx_pkts[port] = 0;
      end
      reg_write(ADDR_PUNT_PKTS, 32'd1);
      model.punt_pkts = 0;
      check_counters("one counter cleared");
      reg_write(ADDR_FRAG_PKTS, 32'(rng.next()));
      reg_write(ADDR_PUNT_PKTS, 32'd0);
      reg_write(ADDR_ERROR_PKTS, 32'hFFFF_FFFF);
      model.frag_pkts = 0;
      model.punt_pkts = 0;
      model.error_pkts = 0;
      for (int p = 0; p < PORTS; p++) begin
        reg_write(ADDR_RX_PKTS + 12'(4 * p), 32'(rng.next()));
        reg_write(ADDR_TX_PKTS + 12'(4 * p), 32'(rng.next()));
        model.rx_pkts[p] = 0;
        model.tx_pkts[p] = 0;
      end
      check_counters("counters cleared");

      // A clear during a stream keeps the counts from its own cycle on
      for (int i = 0; i < 300; i++) begin
        send(datagram(3, 64, 5));
      end
      wait_cycles(100);
      start_count = model.rx_pkts[3];
      ahb_clear_during_stream(ADDR_RX_PKTS + 12'hC, address_count, done_count);
      wait_drained(100000, "clear during a stream");
      reg_read(ADDR_RX_PKTS + 12'hC, data);
      if (data < model.rx_pkts[3] - done_count || data > model.rx_pkts[3] - address_count) begin
        fail($sformatf("RX_PKTS[3] reads %0d after a clear during a stream, expected %0d to %0d",
          data, model.rx_pkts[3] - done_count, model.rx_pkts[3] - address_count));
      end
      $display("[%0.1f ns] registers: RX_PKTS[3] kept %0d of %0d packets after a clear", $realtime, data, model.rx_pkts[3] - start_count);
      model.rx_pkts[3] = data;
      finish_run("registers");
    endtask

    // Clear a counter while packets arrive, noting the packet count at the address phase and at the end
    task ahb_clear_during_stream(input logic [11:0] address, output longint address_count, output longint done_count);
      logic [31:0] data;
      int          status;
      address_count = 0;
      fork
        ahb_access(1'b1, address, 32'd0, 3'd2, 1'b0, data, status);
        begin
          @(posedge vif.hclk);
          address_count = model.rx_pkts[3];
        end
      join
      done_count = model.rx_pkts[3];
      if (status != AHB_OKAY) begin
        fail("clear of RX_PKTS[3] ends in ERROR");
      end
    endtask

    // Reuse the top slots of a nearly full buffer: worker packets of a port with credits end in them
    // and leave while later ones wait in order, and two-beat packets of a held port take them over
    task link_reuse();
      int unsigned link_port;
      set_mtu(12, 68);
      hold_credits(16'hEF00, 1'b1);

      // Leave 17 slots free, so that every burst below cycles through the same few slots of each bank
      fill_held(16'hE000, SLOTS - 17, "link reuse");
      for (int burst = 0; burst < 32; burst++) begin
        link_port = 8 + burst % 4;
        for (int i = 0; i < 4; i++) begin
          send(datagram(12, rng.range(69, 600), 5));
          send(plain(link_port, 128));
        end

        // Release the linking port alone, so that the fill stays for the next burst
        while ((ingress_queue.size() > 0 || in_active) && stall_cycles < 100) begin
          @(posedge vif.clk);
        end
        wait_cycles(40);
        hold_credits(16'(1 << link_port), 1'b0);
        wait_ports_empty(16'(1 << link_port) | 16'h1000, 5000, "link reuse");
        hold_credits(16'(1 << link_port), 1'b1);
        if (burst % 8 == 7) begin
          $display("[%0.1f ns] starve: link reuse burst %0d done, %0d packets in", $realtime, burst, packets_accepted);
        end
      end
      wait_drained(50000, "link reuse");
      set_mtu(12, 1500);
    endtask

    // Ports without credits hold the reserve and delay only through it
    task test_starve();
      logic [15:0] held;
      frg_packet   other_port;
      frg_packet   extra;
      longint      in_start;
      software_start(64, 4'hF);
      factory.max_size = 3000;

      // 32 packets of a held port enter whole and a 33rd waits
      hold_credits(16'h0001, 1'b1);
      for (int i = 0; i < 8; i++) begin
        send(plain(0, 512));
      end
      wait_ingress_idle();
      in_start = in_beats_total;
      for (int i = 0; i < 32; i++) begin
        send(plain(0, 256));
      end
      other_port = plain(1, 256);
      send(other_port);
      extra = plain(0, 64);
      send(extra);
      wait_cycles(800);
      if (in_beats_total - in_start < 32 * 4) begin
        fail($sformatf("port limit: %0d beats of 32 packets of a held port enter, expected 128", in_beats_total - in_start));
      end
      if (extra.accept_cycle >= 0) begin
        fail("port limit: a 33rd packet of the held port enters");
      end
      hold_credits(16'h0001, 1'b0);
      wait_drained(50000, "port limit");
      for (int round = 0; round < 2; round++) begin
        held = round == 0 ? 16'h0001 : 16'h0F00;
        hold_credits(held, 1'b1);
        set_return_percent(~held, 80);
        for (int i = 0; i < 200; i++) begin
          if (rng.chance(40)) begin
            send(plain(round == 0 ? 0 : 8 + rng.below(4), 1500));
          end else begin
            send(factory.make(rng.chance(25) ? KIND_FRAGMENT : KIND_FITS, 1 + rng.below(7), 1500));
          end
        end
        wait_stall(500, 60000, "starve");
        $display("[%0.1f ns] starve: ingress held with %0d beats in the buffer", $realtime, buffered_beats());
        wait_ports_empty(~held, 20000, "starve: ports with credits");
        hold_credits(held, 1'b0);
        wait_drained(200000, "starve");
      end
      link_reuse();
      finish_run("starve");
    endtask

    // Cases from the review of the reserve, the bank rule and the write arbitration
    task test_review();
      frg_packet packet;
      frg_packet writers[$];
      int unsigned slots;
      int unsigned took;

      // MTU below 68 sends an over-MTU packet to the punt path
      software_start(64, 4'hF);
      set_mtu(2, 64);
      set_mtu(3, 67);
      set_mtu(4, 68);
      set_mtu(5, 0);
      send(datagram(2, 100, 5));
      send(datagram(3, 100, 5));
      send(datagram(4, 100, 5));
      send(datagram(4, 69, 5));
      send(datagram(5, 100, 5));
      send(datagram(2, 64, 5));
      wait_drained(20000, "MTU below 68");
      for (int p = 2; p < 6; p++) begin
        set_mtu(p, 1500);
      end

      // Five writers at the reserve, each holding a tail
      for (int round = 0; round < 3; round++) begin
        hold_credits(16'h8001, 1'b1);
        for (int i = 0; i < 4; i++) begin
          send(plain(0, 1024));
          send(plain(15, 1024));
        end
        wait_ingress_idle();
        fill_held(16'h8001, SLOTS - RESERVE - 6 - round, "reserve tails");
        writers = {};
        for (int w = 0; w < 4; w++) begin
          packet = datagram(1 + w, rng.range(1600, 3000), rng.range(5, 9));
          writers.push_back(packet);
          send(packet);
        end
        packet = plain(5, rng.range(2000, 6000));
        packet.gap_percent = 70;
        writers.push_back(packet);
        send(packet);
        foreach (writers[w]) begin
          wait_packet_done(writers[w], 30000, "reserve tails");
        end
        hold_credits(16'h8001, 1'b0);
        wait_drained(50000, "reserve tails");
      end

      // A full buffer with writes waiting on both banks
      hold_credits(16'h8001, 1'b1);
      for (int i = 0; i < 4; i++) begin
        send(plain(0, 1024));
        send(plain(15, 1024));
      end
      wait_ingress_idle();
      fill_held(16'h8001, SLOTS - RESERVE - 1, "bank full");
      generator_ports = 16'h7FFE;
      generator_fragment_percent = 30;
      factory.max_size = 2000;
      generator_on = 1'b1;
      wait_cycles(3000);
      generator_on = 1'b0;
      wait_ports_empty(16'h7FFE, 30000, "bank full");
      hold_credits(16'h8001, 1'b0);
      wait_drained(50000, "bank full");

      // A worker packet among full-rate passthrough
      set_mtu(1, 576);
      generator_ports = 16'hFFFC;
      generator_fragment_percent = 0;
      factory.max_size = 1500;
      generator_on = 1'b1;
      for (int i = 0; i < 5; i++) begin
        wait_cycles(300);
        packet = datagram(1, i == 4 ? 9000 : rng.range(1200, 1500), 5);
        ingress_queue.push_front(packet);
        wait_accepted(packet, 5000, "worker among passthrough");
        slots = 0;
        for (int j = 0; j < expected[1].size(); j++) begin
          if (expected[1][j].source == packet) begin
            slots += (expected[1][j].data.size() + 63) / 64 + 1;
          end
        end
        while (packet.last_accept_cycle < packet.accept_cycle) begin
          @(posedge vif.clk);
        end
        took = 0;
        while (packet.items_left > 0 && took < 9 * slots + 200) begin
          @(posedge vif.clk);
          took += 1;
        end
        $display("[%0.1f ns] review: worker packet out %0d cycles after its last beat, bound %0d", $realtime, took, 9 * slots + 200);
        if (packet.items_left > 0) begin
          fail($sformatf("worker packet %0d waits over %0d cycles behind passthrough", packet.id, 9 * slots + 200));
        end
      end
      generator_on = 1'b0;
      worker_beside_stream();
      finish_run("review");
    endtask

    // Largest number of cycles between two egress beats of a packet, from its first beat to its last
    task packet_egress_gap(input frg_packet packet, input int unsigned limit, output longint gap);
      longint last_beat;
      longint beats_seen;
      int unsigned waited;
      gap = 0;
      last_beat = -1;
      beats_seen = port_beats[packet.port];
      waited = 0;
      while ((packet.items_left > 0 || packet.accept_cycle < 0) && waited < limit) begin
        @(posedge vif.clk);
        waited += 1;
        if (port_beats[packet.port] != beats_seen) begin
          if (last_beat >= 0 && cycle - last_beat > gap) begin
            gap = cycle - last_beat;
          end
          last_beat = cycle;
          beats_seen = port_beats[packet.port];
        end
      end
      if (packet.items_left > 0) begin
        fail($sformatf("packet %0d of port %0d not out after %0d cycles", packet.id, packet.port, limit));
      end
    endtask

    // A worker packet of an idle port while one other port streams long passthrough packets at the full rate;
    // the limit is the sum in the specification, section Latency and throughput
    task worker_beside_stream();
      frg_packet packet;
      longint    gap;
      wait_drained(100000, "worker beside a stream");
      set_mtu(1, 576);
      for (int i = 0; i < 2; i++) begin
        for (int j = 0; j < 3; j++) begin
          send(plain(2, 9000));
        end
        wait_cycles(40);
        packet = datagram(1, 3000, 5);
        ingress_queue.insert(1, packet);
        packet_egress_gap(packet, 5000, gap);
        $display("[%0.1f ns] review: worker packet beside a stream, longest egress gap %0d", $realtime, gap);
        if (gap > WORKER_GAP_LIMIT) begin
          fail($sformatf("worker beside a stream: %0d cycles between two beats of packet %0d, expected at most %0d",
            gap, packet.id, WORKER_GAP_LIMIT));
        end
        wait_drained(100000, "worker beside a stream");
      end
    endtask

    // First beats of an idle port offered right behind short young packets of a port with credits,
    // while that port's slow worker packet ahead of them is cut and the buffer falls to its reserve.
    // The last packet of the fill sets where among the short packets the reserve is reached, and the
    // two calls use different ones.
    task young_at_reserve(input int unsigned extra, input int unsigned size);
      wait_drained(100000, "young at reserve");
      send(datagram(9, 9000, 5));
      for (int i = 0; i < 14; i++) begin
        send(plain(9, 1024));
      end
      send(plain(9, 64 * extra));
      for (int i = 0; i < 14; i++) begin
        send(plain(9, size));
        send(plain(0, 64));
      end
      wait_drained(100000, "young at reserve");
      $display("[%0.1f ns] throttle: worst first-beat latency %0d after first beats behind young packets at the reserve", $realtime, latency_worst);
    endtask

    // A first beat of an idle port taken right behind a one-beat young packet of a port with credits,
    // while the head and the passthrough writer hold packets that are the oldest of their own ports.
    // With young_first the young packet goes ahead of a two-beat packet of port 2 instead, so that it is
    // in the passthrough writer when the first beat of port 0 is offered. The port's passthrough fill
    // waits behind its own slow worker packet, and its size sets how close to the reserve the young
    // packet finds the buffer.
    task young_behind_oldest(input int unsigned fill, input bit young_first);
      frg_packet   worker;
      frg_packet   last_fill;
      frg_packet   oldest_one;
      frg_packet   oldest_two;
      frg_packet   young;
      frg_packet   idle;
      int unsigned left;
      wait_drained(100000, "young behind oldest");

      // Queue the worker packet and the fill behind it
      worker = datagram(9, 4000, 5);
      send(worker);
      left = fill;
      while (left > 0) begin
        last_fill = plain(9, left >= 16 ? 1024 : 64 * left);
        send(last_fill);
        left -= left >= 16 ? 16 : left;
      end

      // Queue the packets of ports 2, 3, 9 and 0 back to back
      oldest_one = plain(2, young_first ? 128 : 64);
      oldest_two = plain(3, 64);
      young = plain(9, 64);
      idle = plain(0, 64);
      if (young_first) begin
        send(oldest_two);
        send(young);
        send(oldest_one);
      end else begin
        send(oldest_one);
        send(oldest_two);
        send(young);
      end
      send(idle);
      wait_packet_done(idle, 20000, "young behind oldest");

      // Report the round
      $display("[%0.1f ns] throttle: fill of %0d slots%s, ports 2, 3, 9 and 0 taken %0d, %0d, %0d and %0d cycles after it, port 0 latency %0d with %0d fragments of the worker packet still to leave",
        $realtime, fill, young_first ? " with port 9 ahead of port 2" : "", oldest_one.accept_cycle - last_fill.last_accept_cycle, oldest_two.accept_cycle - last_fill.last_accept_cycle,
        young.accept_cycle - last_fill.last_accept_cycle, idle.accept_cycle - last_fill.last_accept_cycle,
        idle.first_beat_cycle - idle.offer_cycle, worker.items_left);
    endtask

    // Idle-port first beats while ports with credits keep the buffer at its reserve behind their own
    // slow worker packets, and workers wait on full-rate passthrough writes
    task test_throttle();
      frg_packet packet;
      int        port;
      for (int p = 1; p < 8; p++) begin
        model.mtu[p] = 576;
      end
      for (int p = 8; p < 12; p++) begin
        model.mtu[p] = 68;
      end
      software_start(64, 4'hF);
      fork
        begin
          for (int i = 0; i < 400; i++) begin
            wait_cycles(rng.range(0, 12));
            packet = plain(0, 64 * rng.range(1, 2));
            ingress_queue.push_front(packet);
            wait_packet_done(packet, 20000, "throttle");
          end
        end
        begin
          for (int round = 0; round < 6; round++) begin
            port = 8 + round % 4;
            send(datagram(port, 9000, 5));
            for (int j = 0; j < 30; j++) begin
              send(plain(port, 1024));
              send(rng.chance(40) ? datagram(1 + rng.below(7), rng.range(600, 1500), 5) : plain(1 + rng.below(7), 64 * rng.range(1, 4)));
            end
            while (ingress_queue.size() > 2) begin
              @(posedge vif.clk);
            end
            $display("[%0.1f ns] throttle: round %0d queued, worst first-beat latency %0d so far", $realtime, round, latency_worst);
          end
        end
      join
      young_at_reserve(3, 192);
      young_at_reserve(4, 128);

      // Sweep the fill across the reserve, because the worker's own slots shift the free count by one or two
      for (int fill = SLOTS - RESERVE - 6; fill <= SLOTS - RESERVE + 1; fill++) begin
        young_behind_oldest(fill, 1'b0);
      end
      for (int fill = SLOTS - RESERVE - 6; fill <= SLOTS - RESERVE + 1; fill++) begin
        young_behind_oldest(fill, 1'b1);
      end
      finish_run("throttle");
    endtask

    // Check that packets of one port leave on consecutive cycles, within each packet and at each boundary.
    // A boundary is skipped where the next packet was not wholly taken margin cycles before it was due,
    // since its beats were then not written well before.
    // With shared set, other ports share the egress, and their beats may fill a port's gap (interface
    // specification, section Egress: beats of different ports are interleaved), so a gap fails only where
    // the egress log shows an idle egress cycle in it, and a gap filled by other ports is counted in
    // shared_gaps.
    function int unsigned check_back_to_back(frg_packet packets[$], bit worker_first, int unsigned margin, string step,
                                             bit shared = 1'b0);
      longint due;
      int unsigned beats;
      int unsigned skipped;
      int unsigned gaps;
      string       idle;
      skipped = 0;
      gaps = 0;
      foreach (packets[i]) begin
        beats = beat_count(packets[i]);
        if (packets[i].first_beat_cycle < 0 || packets[i].last_beat_cycle < 0) begin
          fail($sformatf("%s: packet %0d of port %0d never left", step, packets[i].id, packets[i].port));
          continue;
        end
        if (i > 0) begin
          due = packets[i - 1].last_beat_cycle + 1;
          if (!written_in_time(packets[i], due, margin)) begin
            skipped += 1;
          end else if (packets[i].first_beat_cycle != due && shared) begin
            idle = idle_edges(due, packets[i].first_beat_cycle - 1, -1);
            if (idle == "") begin
              shared_gaps += 1;
            end else begin
              gaps += 1;
              fail($sformatf("%s: port %0d idles %0d cycles between packet %0d and packet %0d (%0d beats), whose first beat was taken %0d cycles before it was due, with the egress idle at edges %s",
                step, packets[i].port, packets[i].first_beat_cycle - due, packets[i - 1].id, packets[i].id, beats, due - packets[i].accept_cycle, idle));
            end
          end else if (packets[i].first_beat_cycle != due) begin
            gaps += 1;
            fail($sformatf("%s: port %0d idles %0d cycles between packet %0d and packet %0d (%0d beats), whose first beat was taken %0d cycles before it was due",
              step, packets[i].port, packets[i].first_beat_cycle - due, packets[i - 1].id, packets[i].id, beats, due - packets[i].accept_cycle));
          end
        end
        if (i > 0 || !worker_first) begin
          if (packets[i].last_beat_cycle - packets[i].first_beat_cycle != beats - 1 && shared) begin
            idle = idle_edges(packets[i].first_beat_cycle + 1, packets[i].last_beat_cycle - 1, packets[i].last_accept_cycle + margin);
            if (idle == "") begin
              shared_gaps += 1;
            end else begin
              fail($sformatf("%s: packet %0d of port %0d sends %0d beats over %0d cycles, with the egress idle at edges %s, each %0d or more cycles after its last beat was taken",
                step, packets[i].id, packets[i].port, beats, packets[i].last_beat_cycle - packets[i].first_beat_cycle + 1, idle, margin));
            end
          end else if (packets[i].last_beat_cycle - packets[i].first_beat_cycle != beats - 1) begin
            fail($sformatf("%s: packet %0d of port %0d sends %0d beats over %0d cycles", step, packets[i].id, packets[i].port,
              beats, packets[i].last_beat_cycle - packets[i].first_beat_cycle + 1));
          end
        end
      end
      if (gaps > 0) begin
        $display("[%0.1f ns] %s: %0d of %0d boundaries with an idle egress cycle", $realtime, step, gaps, packets.size() - 1);
      end
      return skipped;
    endfunction

    // Every beat of a packet taken at least margin cycles before it is due, counted at the full rate from the first
    function bit written_in_time(frg_packet packet, longint due, int unsigned margin);
      if (packet.last_accept_cycle - packet.accept_cycle == beat_count(packet) - 1) begin
        return packet.accept_cycle + margin <= due;
      end
      return packet.last_accept_cycle + margin <= due;
    endfunction

    // Print when each packet was taken and sent, counted from the first packet's first beat
    function void print_timeline(frg_packet packets[$], string step);
      longint origin;
      origin = packets[0].accept_cycle;
      foreach (packets[i]) begin
        $display("[%0.1f ns] %s: port %0d packet %0d, %0d beats, taken at edges %0d to %0d, on egress at edges %0d to %0d",
          $realtime, step, packets[i].port, packets[i].id, beat_count(packets[i]), packets[i].accept_cycle - origin,
          packets[i].last_accept_cycle - origin, packets[i].first_beat_cycle - origin, packets[i].last_beat_cycle - origin);
      end
    endfunction

    // Send packets of one port back to back into an empty pool and check that they leave without a gap
    task stream_back_to_back(input frg_packet packets[$], input string step);
      wait_drained(20000, step);
      foreach (packets[i]) begin
        send(packets[i]);
      end
      wait_packet_done(packets[packets.size() - 1], 5000, step);
      print_timeline(packets, step);
      for (int i = 1; i < packets.size(); i++) begin
        if (packets[i].accept_cycle != packets[i - 1].last_accept_cycle + 1) begin
          $display("[%0.1f ns] %s: note, packet %0d taken %0d cycles after the one before", $realtime, step,
            packets[i].id, packets[i].accept_cycle - packets[i - 1].last_accept_cycle);
        end
      end
      void'(check_back_to_back(packets, 1'b0, 7, step));
    endtask

    // A worker packet followed by four passthrough packets of its port, which must follow the last
    // fragment without a gap
    task worker_then_stream(input int unsigned port, input int unsigned size, input int unsigned beats[4], input string step,
                            output int unsigned skipped);
      frg_packet packets[$];
      packets = {};
      wait_drained(20000, step);
      packets.push_back(datagram(port, size, 5));
      foreach (beats[i]) begin
        packets.push_back(plain(port, 64 * beats[i] - rng.below(64)));
      end
      foreach (packets[i]) begin
        send(packets[i]);
      end
      wait_packet_done(packets[packets.size() - 1], 10000, step);
      print_timeline(packets, step);
      skipped = check_back_to_back(packets, 1'b1, 8, step);
    endtask

    // Packets of one port that follow each other on the ingress leave without a gap
    task test_egress_gap();
      frg_packet   packets[$];
      int unsigned beats[4];
      int unsigned port;
      int unsigned count;
      int unsigned skipped;
      int unsigned checked;
      software_start(255, 4'h0);

      // Three packets of port 8: 11 beats, one beat, 5 beats
      packets = {plain(8, 696), plain(8, 59), plain(8, 312)};
      stream_back_to_back(packets, "back-to-back ends");

      // Six one-beat packets and a 5-beat packet of one port
      packets = {};
      for (int i = 0; i < 6; i++) begin
        packets.push_back(plain(3, rng.range(1, 64)));
      end
      packets.push_back(plain(3, 257 + rng.below(64)));
      stream_back_to_back(packets, "one-beat stream");

      // Random sizes and ports
      for (int round = 0; round < 12; round++) begin
        port = rng.below(PORTS);
        count = rng.range(3, 6);
        packets = {};
        for (int i = 0; i < count; i++) begin
          packets.push_back(plain(port, rng.chance(40) ? rng.range(1, 64) : rng.range(65, 1024)));
        end
        stream_back_to_back(packets, $sformatf("back-to-back round %0d", round));
      end

      // A 3,000-byte worker packet at MTU 576 and four passthrough packets of its port
      wait_drained(20000, "after a worker packet");
      worker_power_up(0, 1'b1);
      set_mtu(5, 576);
      beats = '{2, 5, 1, 3};
      worker_then_stream(5, 3000, beats, "after a worker packet", skipped);
      if (skipped > 0) begin
        fail($sformatf("after a worker packet: %0d passthrough packets not taken 8 cycles before they were due", skipped));
      end

      // Random workers, ports, MTUs and sizes
      checked = 0;
      for (int round = 0; round < 10; round++) begin
        wait_drained(20000, "after a worker packet");
        enable_only(4'(1 << (round % WORKERS)));
        if (!worker_is_on[round % WORKERS]) begin
          worker_power_up(round % WORKERS, 1'b1);
        end
        port = rng.below(PORTS);
        set_mtu(port, rng.chance(50) ? 576 : 1500);
        foreach (beats[i]) begin
          beats[i] = rng.range(1, 5);
        end
        worker_then_stream(port, rng.range(model.mtu[port] + 1 > 1000 ? model.mtu[port] + 1 : 1000, 3000), beats,
          $sformatf("after a worker packet round %0d", round), skipped);
        checked += 4 - skipped;
      end
      $display("[%0.1f ns] egress gap: %0d boundaries after worker packets checked", $realtime, checked);
      if (checked < 30) begin
        fail($sformatf("egress gap: only %0d of 40 boundaries after worker packets had their beats written in time", checked));
      end

      // Drains behind a worker packet while more packets of the port arrive
      stream_after_worker();
      drain_while_arriving();
      finish_run("egress gap");
    endtask

    // Drain checks of the egress gap run. The commit sends one beat per cycle while it holds readable beats
    // of ports with credits, except in a cycle that it gives to a waiting write because the bank that is not
    // being read has no free slot (interface specification, section Latency and throughput), and a port
    // moves from one packet to the next without a gap (design specification, section Descriptors).

    // Egress log: whether a beat is on egress at each edge, kept from the negative edge before it
    bit          egress_log_on = 1'b0;
    bit          egress_monitor_started = 1'b0;
    bit          egress_busy[longint];

    // Packets that the drain sequences send to a worker
    bit          worker_ids[int unsigned];

    // Idle egress cycles while a port with credits holds a packet taken at least idle_margin cycles before
    bit          idle_check_on = 1'b0;
    int unsigned idle_margin = 12;
    string       idle_step = "";
    int unsigned idle_found = 0;
    int unsigned idle_reported = 0;
    int unsigned idle_excused = 0;
    longint      idle_at[$];
    longint      idle_last_excused = -2;
    longint      slots_worst = 0;
    longint      slots_now = 0;
    int unsigned shared_gaps = 0;

    task start_egress_monitor();
      if (!egress_monitor_started) begin
        egress_monitor_started = 1'b1;
        fork
          egress_monitor();
        join_none
      end
    endtask

    // At the negative edge before edge cycle, the registered egress outputs show what that edge samples
    task egress_monitor();
      forever begin
        @(negedge vif.clk);
        if (egress_log_on && vif.rst_n) begin
          egress_busy[cycle] = vif.eg_valid === 1'b1;
          if (idle_check_on) begin
            slots_now = slots_bound();
            if (slots_now > slots_worst) begin
              slots_worst = slots_now;
            end
            if (vif.eg_valid !== 1'b1) begin
              check_idle_egress(cycle);
            end
          end
        end
      end
    endtask

    // Edges from first to last at which the egress log shows no beat, from edge since on
    function string idle_edges(longint first, longint last, longint since);
      string       text;
      int unsigned count;
      text = "";
      count = 0;
      for (longint e = first; e <= last; e++) begin
        if (e >= since && egress_busy.exists(e) && !egress_busy[e]) begin
          count += 1;
          if (count <= 12) begin
            text = text == "" ? $sformatf("%0d", e) : $sformatf("%s, %0d", text, e);
          end
        end
      end
      if (count > 12) begin
        text = $sformatf("%s and %0d more", text, count - 12);
      end
      return text;
    endfunction

    // Upper bound of the slots in use: every beat still to leave, and a tail for each of the five writers
    function longint slots_bound();
      longint bound;
      bound = WORKERS + 1;
      for (int p = 0; p < PORTS; p++) begin
        for (int i = 0; i < expected[p].size(); i++) begin
          bound += expected[p][i].data.size() == 0 ? 1 : (expected[p][i].data.size() + 63) / 64;
        end
        if (open_packet[p]) begin
          bound -= capture[p].size() / 64;
        end
      end
      return bound;
    endfunction

    // An idle egress edge fails when a port with credits has, as its next packet, a passthrough packet whose
    // beats were all taken idle_margin cycles before. The commit may give such a cycle to a waiting write only
    // while the bank not being read has no free slot, which needs 128 slots in use, and never in two cycles in
    // a row; only then is the cycle counted in idle_excused instead.
    function void check_idle_egress(longint edge_now);
      frg_expect   item;
      int          oldest_port;
      frg_expect   oldest;
      longint      bound;
      oldest_port = -1;
      oldest = null;
      for (int p = 0; p < PORTS; p++) begin
        if (credit_avail[p] > 0 && expected[p].size() > 0) begin
          item = expected[p][0];
          if (!worker_ids.exists(item.source.id) && item.source.last_accept_cycle >= 0
              && edge_now - item.source.last_accept_cycle >= idle_margin
              && (oldest == null || item.source.accept_cycle < oldest.source.accept_cycle)) begin
            oldest = item;
            oldest_port = p;
          end
        end
      end
      if (oldest == null) begin
        return;
      end
      bound = slots_now;
      if (bound >= SLOTS / 2 && idle_last_excused != edge_now - 1) begin
        idle_excused += 1;
        idle_last_excused = edge_now;
        return;
      end
      idle_found += 1;
      idle_at.push_back(edge_now);
      if (idle_reported < 4) begin
        idle_reported += 1;
        fail($sformatf("%s: egress idle at edge %0d while port %0d (%0d credits) holds packet %0d of %0d beats as its next, taken %0d cycles before (last beat %0d), %0d beats of it already sent, at most %0d slots in use",
          idle_step, edge_now, oldest_port, credit_avail[oldest_port], oldest.source.id, beat_count(oldest.source),
          edge_now - oldest.source.accept_cycle, edge_now - oldest.source.last_accept_cycle,
          open_packet[oldest_port] ? capture[oldest_port].size() / 64 : 0, bound));
      end
    endfunction

    task idle_check_start(input string step);
      idle_step = step;
      idle_found = 0;
      idle_reported = 0;
      idle_excused = 0;
      idle_at = {};
      idle_last_excused = -2;
      slots_worst = 0;
      idle_check_on = 1'b1;
    endtask

    // Stop the idle check and report the round
    task idle_check_end();
      idle_check_on = 1'b0;
      if (idle_found > idle_reported) begin
        fail($sformatf("%s: %0d idle egress cycles in all while a port with credits held a packet taken %0d cycles before, %0d shown above",
          idle_step, idle_found, idle_margin, idle_reported));
      end
      $display("[%0.1f ns] %s: %0d idle egress cycles with an old packet waiting, %0d left to a possible bank-full write, at most %0d slots in use",
        $realtime, idle_step, idle_found, idle_excused, slots_worst);
    endtask

    // Worker 0 alone on and enabled, the others off
    task worker_zero_only();
      for (int w = 1; w < WORKERS; w++) begin
        if (worker_is_on[w]) begin
          worker_power_down(w, 1'b0);
        end
      end
      if (!worker_is_on[0]) begin
        worker_power_up(0, 1'b1);
      end
      enable_only(4'b0001);
    endtask

    // A worker packet of port 0 with one-beat packets queued behind it, then one-beat packets S1 to S20 taken
    // one per edge from the edge after the one at which the worker packet's last beat is on egress (edge 0).
    // With q packets queued, they must leave at edges 1 to q and S1 to S20 at edges q + 1 to q + 20, with no
    // idle egress cycle. Each round takes one worker packet size with q = 8 and with q = 9 + round; S1, taken
    // at edge 1, is then due 8 to 12 cycles after it was taken, at least one more than the 7 of a first beat
    // that meets no wait. Needs 255 credits loaded.
    task stream_after_worker();
      int unsigned size;
      int unsigned checked;
      int unsigned cases;
      wait_drained(20000, "stream after a worker packet");
      set_return_percent(16'hFFFF, 100);
      worker_zero_only();
      set_mtu(0, 576);
      start_egress_monitor();
      checked = 0;
      cases = 0;
      for (int round = 0; round < 4; round++) begin
        size = rng.range(1500, 3000);
        for (int queued = 8; queued <= 9 + round; queued += 1 + round) begin
          stream_after_worker_case($sformatf("stream after a worker packet round %0d, %0d queued", round, queued), size, queued, checked);
          cases += 1;
        end
      end
      $display("[%0.1f ns] stream after a worker packet: %0d of %0d cases with S1 to S20 taken one per edge from edge 1 checked", $realtime, checked, cases);
      if (checked < cases - 2) begin
        fail($sformatf("stream after a worker packet: only %0d of %0d cases took S1 to S20 one per edge from edge 1", checked, cases));
      end
    endtask

    task stream_after_worker_case(input string step, input int unsigned size, input int unsigned count, inout int unsigned checked);
      frg_packet   worker;
      frg_packet   queued[$];
      frg_packet   stream[$];
      longint      edge0;
      longint      earliest;
      int unsigned waited;
      string       taken;
      string       sent;
      string       late;
      string       idle;
      int unsigned misses;
      bit          on_time;
      wait_drained(20000, step);
      worker = datagram(0, size, 5);
      worker_ids[worker.id] = 1'b1;
      queued = {};
      stream = {};
      for (int i = 0; i < count; i++) begin
        queued.push_back(plain(0, rng.range(1, 64)));
      end
      for (int i = 0; i < 20; i++) begin
        stream.push_back(plain(0, rng.range(1, 64)));
      end
      egress_busy.delete();
      egress_log_on = 1'b1;
      send(worker);
      foreach (queued[i]) begin
        send(queued[i]);
      end

      // Between edge -1 and edge 0 the registered egress shows the last beat of the last fragment. S1 queued
      // now is driven at edge 0 and offered at edge 1, and S2 to S20 follow it on the ingress without a gap.
      waited = 0;
      while (!(vif.eg_valid === 1'b1 && vif.eg_eop === 1'b1 && vif.eg_port == 4'd0 && expected[0].size() > 0
               && expected[0][0].source == worker && expected[0][0].last_item) && waited < 20000) begin
        @(negedge vif.clk);
        waited += 1;
      end
      if (waited >= 20000) begin
        fail($sformatf("%s: the last fragment of worker packet %0d never leaves", step, worker.id));
        egress_log_on = 1'b0;
        return;
      end
      edge0 = cycle;
      if (in_active || ingress_queue.size() > 0) begin
        fail($sformatf("%s: the queued packets are still on the ingress at edge 0", step));
      end
      foreach (stream[i]) begin
        send(stream[i]);
      end
      wait_packet_done(stream[19], 5000, step);
      egress_log_on = 1'b0;

      // Where the packets were taken and sent, counted from edge 0
      earliest = edge0;
      foreach (queued[i]) begin
        if (queued[i].accept_cycle >= 0 && edge0 - queued[i].accept_cycle < earliest) begin
          earliest = edge0 - queued[i].accept_cycle;
        end
      end
      taken = "";
      sent = "";
      on_time = 1'b1;
      foreach (stream[i]) begin
        taken = {taken, $sformatf(" %0d", stream[i].accept_cycle - edge0)};
        sent = {sent, $sformatf(" %0d", stream[i].first_beat_cycle - edge0)};
        on_time &= stream[i].accept_cycle == edge0 + 1 + i;
      end
      $display("[%0.1f ns] %s: worker packet %0d of %0d bytes, its last beat at edge 0 (cycle %0d); the %0d queued packets taken %0d or more cycles before edge 0, on egress at edges %0d to %0d",
        $realtime, step, worker.id, worker.data.size(), edge0, count, earliest, queued[0].first_beat_cycle - edge0, queued[count - 1].first_beat_cycle - edge0);
      $display("[%0.1f ns] %s: S1 taken at edge %0d; S1 to S20 taken at edges%s, on egress at edges%s", $realtime, step,
        stream[0].accept_cycle - edge0, taken, sent);
      if (worker.last_beat_cycle != edge0) begin
        fail($sformatf("%s: edge 0 taken at cycle %0d, but the worker packet's last beat left at cycle %0d", step, edge0, worker.last_beat_cycle));
      end
      if (earliest < 20) begin
        fail($sformatf("%s: a queued packet was taken only %0d cycles before edge 0, not long before", step, earliest));
      end

      // The queued packets at edges 1 to count, S1 to S20 after them, and no idle egress edge in between
      late = "";
      misses = 0;
      foreach (queued[i]) begin
        if (queued[i].first_beat_cycle != edge0 + 1 + i) begin
          misses += 1;
          if (misses <= 4) begin
            late = {late, $sformatf(" Q%0d at %0d (expected %0d)", i + 1, queued[i].first_beat_cycle - edge0, i + 1)};
          end
        end
      end
      if (!on_time) begin
        $display("[%0.1f ns] %s: note, S1 to S20 not taken one per edge from edge 1; only the queued packets are checked", $realtime, step);
        idle = idle_edges(edge0 + 1, queued[count - 1].last_beat_cycle, -1);
      end else begin
        checked += 1;
        foreach (stream[i]) begin
          if (stream[i].first_beat_cycle != edge0 + count + 1 + i) begin
            misses += 1;
            if (misses <= 4) begin
              late = {late, $sformatf(" S%0d at %0d (expected %0d)", i + 1, stream[i].first_beat_cycle - edge0, count + 1 + i)};
            end
          end
        end
        idle = idle_edges(edge0 + 1, stream[19].last_beat_cycle, -1);
      end
      if (misses > 4) begin
        late = $sformatf("%s and %0d more", late, misses - 4);
      end
      if (idle != "") begin
        fail($sformatf("%s: egress idle at edges%s after edge 0 (cycles %s), while port 0 with 255 credits drains %0d queued packets and S1 to S20, taken one per edge from edge 1; on egress at edges%s",
          step, relative_idle(edge0 + 1, on_time ? stream[19].last_beat_cycle : queued[count - 1].last_beat_cycle, edge0), idle, count, late));
      end else if (late != "") begin
        fail($sformatf("%s: on egress, counted from edge 0, at edges%s", step, late));
      end
    endtask

    // Idle edges of the egress log, counted from an origin
    function string relative_idle(longint first, longint last, longint origin);
      string text;
      text = "";
      for (longint e = first; e <= last; e++) begin
        if (egress_busy.exists(e) && !egress_busy[e]) begin
          text = {text, $sformatf(" %0d", e - origin)};
        end
      end
      return text;
    endfunction

    // Short packets of all 16 ports at the full ingress rate, around a worker packet of a busy port with a few
    // of its packets queued behind it. In round r port r is the busy port. Packets of the other ports come
    // first, then the busy port's worker packet and its queue. In the cycle before the worker packet's last
    // beat is on egress a stream of the busy port's short packets goes on the ingress, so that the port
    // drains its queue while more of its packets arrive, followed by packets of all ports with a worker packet
    // of another port and its queue among them. The queue's length moves the stream across the end of the
    // queue from round to round. Every port's packets leave back to back where the egress has a free cycle,
    // and the egress is never idle while a port with credits holds a packet whose beats were all taken 12
    // cycles before. Needs 255 credits loaded.
    task drain_while_arriving();
      frg_packet   packets[$];
      frg_packet   per_port[PORTS][$];
      frg_packet   segment[$];
      frg_packet   stream[$];
      frg_packet   worker;
      frg_packet   last_queued;
      frg_packet   packet;
      int unsigned busy;
      int unsigned queued;
      int unsigned port;
      int unsigned place;
      int unsigned skipped;
      int unsigned boundaries;
      int unsigned waited;
      int unsigned rounds_idle;
      longint      edge0;
      string       step;
      wait_drained(20000, "drain while arriving");
      set_return_percent(16'hFFFF, 100);
      for (int w = 0; w < WORKERS; w++) begin
        if (!worker_is_on[w]) begin
          worker_power_up(w, 1'b1);
        end
      end
      enable_only(4'hF);
      for (int p = 0; p < PORTS; p++) begin
        set_mtu(p, 576);
      end
      start_egress_monitor();
      rounds_idle = 0;
      for (int round = 0; round < PORTS; round++) begin
        step = $sformatf("drain while arriving round %0d", round);
        wait_drained(20000, step);
        busy = round;
        packets = {};
        stream = {};
        egress_busy.delete();
        egress_log_on = 1'b1;
        idle_check_start(step);
        shared_gaps = 0;

        // Packets of the other ports, the busy port's worker packet and the packets queued behind it
        repeat (rng.range(6, 16)) begin
          packets.push_back(short_packet(other_port(busy), 25));
        end
        worker = datagram(busy, rng.range(1500, 3000), 5);
        worker_ids[worker.id] = 1'b1;
        packets.push_back(worker);
        queued = rng.range(3, 12);
        repeat (queued) begin
          packets.push_back(short_packet(busy, 90));
        end
        last_queued = packets[packets.size() - 1];
        foreach (packets[i]) begin
          send(packets[i]);
        end

        // At the negative edge before edge 0 the registered egress shows the worker packet's last beat
        waited = 0;
        while (!(vif.eg_valid === 1'b1 && vif.eg_eop === 1'b1 && vif.eg_port == 4'(busy) && expected[busy].size() > 0
                 && expected[busy][0].source == worker && expected[busy][0].last_item) && waited < 20000) begin
          @(negedge vif.clk);
          waited += 1;
        end
        if (waited >= 20000) begin
          fail($sformatf("%s: the last fragment of worker packet %0d never leaves", step, worker.id));
        end
        edge0 = cycle;
        if (last_queued.last_accept_cycle < 0) begin
          fail($sformatf("%s: the packets queued behind worker packet %0d are still on the ingress at its last beat", step, worker.id));
        end

        // The busy port's stream, then all ports with a worker packet of another port and its queue
        for (int i = 0; i < 20; i++) begin
          stream.push_back(short_packet(busy, 90));
          packets.push_back(stream[i]);
          send(stream[i]);
        end
        place = rng.range(5, 30);
        for (int i = 0; i < 40; i++) begin
          if (i == place) begin
            port = other_port(busy);
            packet = datagram(port, rng.range(700, 2000), 5);
            worker_ids[packet.id] = 1'b1;
            packets.push_back(packet);
            send(packet);
            repeat (rng.range(2, 5)) begin
              packet = short_packet(port, 50);
              packets.push_back(packet);
              send(packet);
            end
          end
          packet = short_packet(rng.below(PORTS), 40);
          packets.push_back(packet);
          send(packet);
        end
        wait_drained(50000, step);
        egress_log_on = 1'b0;
        idle_check_end();
        if (idle_found > 0) begin
          rounds_idle += 1;
        end

        // Each port's packets in order, cut at its worker packets, whose fragments are not checked
        skipped = 0;
        boundaries = 0;
        foreach (per_port[p]) begin
          per_port[p] = {};
        end
        foreach (packets[i]) begin
          per_port[packets[i].port].push_back(packets[i]);
        end
        for (int p = 0; p < PORTS; p++) begin
          segment = {};
          for (int i = 0; i <= per_port[p].size(); i++) begin
            if (i == per_port[p].size() || (worker_ids.exists(per_port[p][i].id) && segment.size() > 0)) begin
              if (segment.size() > 1) begin
                skipped += check_back_to_back(segment, worker_ids.exists(segment[0].id), idle_margin, step, 1'b1);
                boundaries += segment.size() - 1;
              end
              segment = {};
            end
            if (i < per_port[p].size()) begin
              segment.push_back(per_port[p][i]);
            end
          end
        end
        $display("[%0.1f ns] %s: busy port %0d, worker packet %0d of %0d bytes, its last beat at edge 0 (cycle %0d); %0d packets queued behind it, on egress at edges %0d to %0d; the stream taken from edge %0d, on egress from edge %0d; %0d packets, %0d port boundaries of which %0d checked, %0d port gaps filled by other ports",
          $realtime, step, busy, worker.id, worker.data.size(), edge0, queued, per_port[busy][1].first_beat_cycle - edge0,
          last_queued.last_beat_cycle - edge0, stream[0].accept_cycle - edge0, stream[0].first_beat_cycle - edge0, packets.size(),
          boundaries, boundaries - skipped, shared_gaps);
      end
      $display("[%0.1f ns] drain while arriving: %0d of %0d rounds with an idle egress cycle while a port held an old packet", $realtime, rounds_idle, PORTS);
    endtask

    function int unsigned other_port(input int unsigned port);
      return (port + rng.range(1, PORTS - 1)) % PORTS;
    endfunction

    // A passthrough packet of 1 to 4 beats, of one beat with the given chance: another protocol, or IPv4
    // within the MTU of 576
    function frg_packet short_packet(input int unsigned port, input int unsigned one_beat_percent);
      int unsigned beats;
      beats = rng.chance(one_beat_percent) ? 1 : rng.range(2, 4);
      if (rng.chance(50)) begin
        return plain(port, 64 * (beats - 1) + rng.range(1, 64));
      end
      return datagram(port, 64 * (beats - 1) + rng.range(beats == 1 ? 20 : 1, 64), 5);
    endfunction

    task test_stream_after_worker();
      software_start(255, 4'h1);
      stream_after_worker();
      finish_run("stream after a worker packet");
    endtask

    task test_drain_while_arriving();
      software_start(255, 4'hF);
      drain_while_arriving();
      finish_run("drain while arriving");
    endtask

    // A port drains a worker packet and q one-beat packets queued behind it, and from the edge after the one at
    // which the worker packet's last beat is on egress (edge 0) takes one-beat packets S1 to S18 one per edge.
    // Beside it a port without credits has its own worker packet behind that one in worker 0 and short packets
    // behind it, whose descriptors use the macros in those cycles. The queue must leave at edges 1 to q and
    // the stream right behind it with no idle egress edge, from edge q + 1 once q is 8 or more, one cycle more
    // than a first beat without waits needs. With a shorter queue the stream need only follow S1 without a
    // gap. A stream is checked as far as the ingress took it one per edge. Needs CREDIT_INIT 16 loaded since
    // the last rst_n, so that 16 one-beat packets take every credit of the held port. A second part runs the
    // same traffic beside a port that keeps its credits.
    task drain_beside_held_port();
      int unsigned cases;
      int unsigned checked;
      int unsigned drain;
      int unsigned held;
      int unsigned queued;
      int unsigned sender;
      int unsigned sending_cases;
      int unsigned sending_failed;
      wait_drained(20000, "drain beside a held port");
      if (credit_init != 16) begin
        fail($sformatf("drain beside a held port: credits loaded at %0d, expected 16", credit_init));
      end
      set_return_percent(16'hFFFF, 100);
      worker_zero_only();
      start_egress_monitor();
      cases = 0;
      checked = 0;

      // Run ports 7 and 2 with 8 queued
      drain_beside_held_port_case(cases, 7, 2, 404, 569, 5830, 1013, 8, 4, 1'b0, 2, checked);
      cases += 1;

      // Sweep the queue from 0 to 12, on ports 7 and 2, then on random pairs
      for (int round = 0; round < 2; round++) begin
        for (queued = 0; queued <= 12; queued++) begin
          drain = round == 0 ? 7 : rng.below(PORTS);
          held = round == 0 ? 2 : other_port(drain);
          drain_beside_held_port_case(cases, drain, held, rng.range(240, 576), rng.range(400, 700), rng.range(1500, 6000),
            rng.range(735, 1350), queued, rng.range(1, 6), rng.chance(50), cases % 2, checked);
          cases += 1;
        end
      end

      // Repeat queues of 8 to 10 on random pairs, in both macros. Three or more packets behind the held
      // port's worker packet fill its four descriptor registers, so its later descriptors use the macros.
      for (int i = 0; i < 24; i++) begin
        drain = rng.below(PORTS);
        held = other_port(drain);
        drain_beside_held_port_case(cases, drain, held, rng.range(240, 576), rng.range(400, 700), rng.range(1500, 6000),
          rng.range(735, 1350), 8 + (i / 2) % 3, rng.range(3, 6), rng.chance(50), i % 2, checked);
        cases += 1;
      end

      // Sweep the queue from 0 to 12 twice beside a port with credits, on random pairs, in both macros
      sending_cases = 0;
      sending_failed = 0;
      for (int i = 0; i < 24; i++) begin
        drain = rng.below(PORTS);
        sender = other_port(drain);
        drain_beside_sending_port_case(cases + sending_cases, drain, sender, rng.range(240, 576), rng.range(400, 700),
          rng.range(1500, 6000), rng.range(735, 1350), i % 13, rng.range(1, 6), rng.chance(50), i % 2, sending_failed);
        sending_cases += 1;
      end
      $display("[%0.1f ns] drain beside a held port: %0d of %0d cases checked beside a port without credits, %0d of %0d cases passed beside a port with credits",
        $realtime, checked, cases, sending_cases - sending_failed, sending_cases);
      if (2 * checked <= cases) begin
        fail($sformatf("drain beside a held port: only %0d of %0d cases took S1 at edge 1 with the queue taken 20 cycles before edge 0", checked, cases));
      end
    endtask

    // Each port's descriptors alternate between the two macros by sequence number. With macro 0 or 1 the held
    // port's worker packet takes the macro of S1 or the other one, and with 2 the numbers stay as they come.
    // With held_first set, the held port's worker packet goes on the ingress ahead of the queue.
    task drain_beside_held_port_case(input int unsigned index, input int unsigned drain, input int unsigned held,
                                     input int unsigned drain_mtu, input int unsigned held_mtu, input int unsigned drain_size,
                                     input int unsigned held_size, input int unsigned count, input int unsigned behind,
                                     input bit held_first, input int unsigned macro, inout int unsigned checked);
      frg_packet   worker;
      frg_packet   held_worker;
      frg_packet   spent;
      frg_packet   shift;
      frg_packet   queued[$];
      frg_packet   trailing[$];
      frg_packet   stream[$];
      string       step;
      string       reason;
      string       taken;
      string       sent;
      string       late;
      string       idle;
      string       idle_cycles;
      string       more;
      longint      edge0;
      longint      earliest;
      longint      held_taken;
      longint      start;
      int unsigned waited;
      int unsigned prefix;
      int unsigned misses;
      int          drain_credits;
      int          held_credits;
      bit          same_macro;
      step = $sformatf("drain beside a held port case %0d (port %0d at MTU %0d, %0d-byte worker packet, %0d queued; port %0d at MTU %0d without credits, %0d-byte worker packet, %0d behind)",
        index, drain, drain_mtu, drain_size, count, held, held_mtu, held_size, behind);
      wait_drained(20000, step);
      set_mtu(drain, drain_mtu);
      set_mtu(held, held_mtu);

      // Move the draining port on by one sequence number if the macro asked for needs it. Sequence numbers
      // count from 0 at rst_n as RX_PKTS does, and nothing clears RX_PKTS in this sequence.
      same_macro = (model.rx_pkts[drain] + count + 1) % 2 == model.rx_pkts[held] % 2;
      shift = null;
      if (macro < 2 && same_macro != (macro == 0)) begin
        shift = plain(drain, rng.range(1, 64));
        send(shift);
        same_macro = !same_macro;
      end

      // Spend the held port's 16 credits on one-beat packets and keep them from coming back
      hold_credits(16'(1 << held), 1'b1);
      for (int i = 0; i < 16; i++) begin
        spent = plain(held, rng.range(1, 64));
        send(spent);
      end
      if (shift != null) begin
        wait_packet_done(shift, 2000, step);
      end
      wait_packet_done(spent, 2000, step);

      // Send both worker packets and the packets behind them at the full ingress rate
      worker = datagram(drain, drain_size, 5);
      held_worker = datagram(held, held_size, 5);
      queued = {};
      trailing = {};
      stream = {};
      for (int i = 0; i < count; i++) begin
        queued.push_back(plain(drain, rng.range(1, 64)));
      end
      for (int i = 0; i < behind; i++) begin
        trailing.push_back(plain(held, rng.chance(70) ? rng.range(1, 64) : rng.range(65, 192)));
      end
      for (int i = 0; i < 18; i++) begin
        stream.push_back(plain(drain, rng.range(1, 64)));
      end
      egress_busy.delete();
      egress_log_on = 1'b1;
      send(worker);
      if (held_first) begin
        send(held_worker);
      end
      foreach (queued[i]) begin
        send(queued[i]);
      end
      if (!held_first) begin
        send(held_worker);
      end
      foreach (trailing[i]) begin
        send(trailing[i]);
      end

      // Put S1 on the ingress at edge 0, as in the stream after a worker packet
      waited = 0;
      while (!(vif.eg_valid === 1'b1 && vif.eg_eop === 1'b1 && vif.eg_port == 4'(drain) && expected[drain].size() > 0
               && expected[drain][0].source == worker && expected[drain][0].last_item) && waited < 20000) begin
        @(negedge vif.clk);
        waited += 1;
      end
      if (waited >= 20000) begin
        fail($sformatf("%s: the last fragment of worker packet %0d never leaves", step, worker.id));
        egress_log_on = 1'b0;
        wait_drained(20000, step);
        return;
      end
      edge0 = cycle;
      drain_credits = credit_avail[drain];
      held_credits = credit_avail[held];
      foreach (stream[i]) begin
        send(stream[i]);
      end
      wait_packet_done(stream[stream.size() - 1], 5000, step);
      egress_log_on = 1'b0;

      // Log where the packets were taken and sent, counted from edge 0
      earliest = edge0;
      foreach (queued[i]) begin
        if (edge0 - queued[i].accept_cycle < earliest) begin
          earliest = edge0 - queued[i].accept_cycle;
        end
      end
      held_taken = held_worker.last_accept_cycle;
      foreach (trailing[i]) begin
        if (trailing[i].last_accept_cycle > held_taken) begin
          held_taken = trailing[i].last_accept_cycle;
        end
      end
      prefix = 0;
      while (prefix < stream.size() && stream[prefix].accept_cycle == edge0 + 1 + prefix) begin
        prefix += 1;
      end
      taken = "";
      sent = "";
      foreach (stream[i]) begin
        taken = {taken, $sformatf(" %0d", stream[i].accept_cycle - edge0)};
        sent = {sent, $sformatf(" %0d", stream[i].first_beat_cycle - edge0)};
      end
      if (count > 0) begin
        more = $sformatf("the queue taken %0d or more cycles before, on egress at edges %0d to %0d", earliest,
          queued[0].first_beat_cycle - edge0, queued[count - 1].first_beat_cycle - edge0);
      end else begin
        more = "nothing queued";
      end
      $display("[%0.1f ns] %s: last beat of worker packet %0d at edge 0 (cycle %0d) with %0d credits; %s; port %0d's packets taken by edge %0d, its worker packet %s the queue on the ingress and in the %s macro",
        $realtime, step, worker.id, edge0, drain_credits, more, held, held_taken - edge0, held_first ? "ahead of" : "behind",
        same_macro ? "same" : "other");
      $display("[%0.1f ns] %s: S1 to S18 taken at edges%s, on egress at edges%s", $realtime, step, taken, sent);

      // Check the bench's own setup
      if (worker.last_beat_cycle != edge0) begin
        fail($sformatf("%s: edge 0 taken at cycle %0d, but the worker packet's last beat left at cycle %0d", step, edge0, worker.last_beat_cycle));
      end
      if (held_credits != 0) begin
        fail($sformatf("%s: port %0d holds %0d credits at edge 0, expected none", step, held, held_credits));
      end

      // Skip a case whose traffic did not take the intended shape
      reason = "";
      if (count > 0 && earliest < 20) begin
        reason = $sformatf("a queued packet was taken only %0d cycles before edge 0", earliest);
      end else if (prefix == 0) begin
        reason = $sformatf("S1 was taken at edge %0d", stream[0].accept_cycle - edge0);
      end
      if (reason != "") begin
        $display("[%0.1f ns] %s: not checked, %s", $realtime, step, reason);
        wait_drained(20000, step);
        return;
      end
      checked += 1;
      if (prefix < stream.size()) begin
        $display("[%0.1f ns] %s: S1 to S%0d taken one per edge from edge 1 and checked", $realtime, step, prefix);
      end

      // Check the queue at edges 1 to q and the stream behind it
      late = "";
      misses = 0;
      foreach (queued[i]) begin
        if (queued[i].first_beat_cycle != edge0 + 1 + i) begin
          misses += 1;
          if (misses <= 4) begin
            late = {late, $sformatf(" Q%0d at %0d (expected %0d)", i + 1, queued[i].first_beat_cycle - edge0, i + 1)};
          end
        end
      end
      start = edge0 + count + 1;
      if (count < 8 && stream[0].first_beat_cycle > start) begin
        start = stream[0].first_beat_cycle;
      end
      for (int i = 0; i < prefix; i++) begin
        if (stream[i].first_beat_cycle != start + i) begin
          misses += 1;
          if (misses <= 4) begin
            late = {late, $sformatf(" S%0d at %0d (expected %0d)", i + 1, stream[i].first_beat_cycle - edge0, start + i - edge0)};
          end
        end
      end
      if (misses > 4) begin
        late = $sformatf("%s and %0d more", late, misses - 4);
      end
      idle = {relative_idle(edge0 + 1, edge0 + count, edge0), relative_idle(start, stream[prefix - 1].last_beat_cycle, edge0)};
      idle_cycles = idle_edges(edge0 + 1, edge0 + count, -1);
      more = idle_edges(start, stream[prefix - 1].last_beat_cycle, -1);
      if (more != "") begin
        idle_cycles = idle_cycles == "" ? more : {idle_cycles, ", ", more};
      end
      if (idle != "") begin
        fail($sformatf("%s: egress idle at edges%s after edge 0 (cycles %s), while port %0d with %0d credits drains %0d queued packets and S1 to S%0d, taken one per edge from edge 1; on egress at edges%s",
          step, idle, idle_cycles, drain, drain_credits, count, prefix, late));
      end else if (late != "") begin
        fail($sformatf("%s: on egress, counted from edge 0, at edges%s", step, late));
      end
      wait_drained(20000, step);
    endtask

    // The second port keeps its credits, so its worker packet and the short packets behind it share the egress
    // with the draining port's queue and stream, and no edge of the draining port is fixed. From edge 1 until
    // the stream and the second port's packets have left, the egress must not be idle while a port with
    // credits holds a packet whose beats were all taken idle_margin cycles before, and every packet of both
    // ports must leave in order. Arguments as in drain_beside_held_port_case.
    task drain_beside_sending_port_case(input int unsigned index, input int unsigned drain, input int unsigned sender,
                                        input int unsigned drain_mtu, input int unsigned sender_mtu, input int unsigned drain_size,
                                        input int unsigned sender_size, input int unsigned count, input int unsigned behind,
                                        input bit sender_first, input int unsigned macro, inout int unsigned failed);
      frg_packet   worker;
      frg_packet   sender_worker;
      frg_packet   shift;
      frg_packet   sender_last;
      frg_packet   queued[$];
      frg_packet   trailing[$];
      frg_packet   stream[$];
      frg_packet   drain_packets[$];
      frg_packet   sender_packets[$];
      string       step;
      string       taken;
      string       sent;
      string       trailing_sent;
      string       more;
      string       idle;
      string       found;
      string       found_cycles;
      longint      edge0;
      longint      earliest;
      longint      stream_edge;
      longint      last_edge;
      int unsigned waited;
      int unsigned prefix;
      int unsigned misses;
      int          drain_credits;
      int          sender_credits;
      bit          same_macro;
      step = $sformatf("drain beside a sending port case %0d (port %0d at MTU %0d, %0d-byte worker packet, %0d queued; port %0d at MTU %0d with credits, %0d-byte worker packet, %0d behind)",
        index, drain, drain_mtu, drain_size, count, sender, sender_mtu, sender_size, behind);
      wait_drained(20000, step);
      set_mtu(drain, drain_mtu);
      set_mtu(sender, sender_mtu);

      // Move the draining port on by one sequence number if the macro asked for needs it
      same_macro = (model.rx_pkts[drain] + count + 1) % 2 == model.rx_pkts[sender] % 2;
      if (macro < 2 && same_macro != (macro == 0)) begin
        shift = plain(drain, rng.range(1, 64));
        send(shift);
        wait_packet_done(shift, 2000, step);
        same_macro = !same_macro;
      end

      // Send both worker packets and the packets behind them at the full ingress rate
      worker = datagram(drain, drain_size, 5);
      sender_worker = datagram(sender, sender_size, 5);
      worker_ids[worker.id] = 1'b1;
      worker_ids[sender_worker.id] = 1'b1;
      queued = {};
      trailing = {};
      stream = {};
      for (int i = 0; i < count; i++) begin
        queued.push_back(plain(drain, rng.range(1, 64)));
      end
      for (int i = 0; i < behind; i++) begin
        trailing.push_back(plain(sender, rng.chance(70) ? rng.range(1, 64) : rng.range(65, 192)));
      end
      for (int i = 0; i < 18; i++) begin
        stream.push_back(plain(drain, rng.range(1, 64)));
      end
      egress_busy.delete();
      egress_log_on = 1'b1;
      send(worker);
      if (sender_first) begin
        send(sender_worker);
      end
      foreach (queued[i]) begin
        send(queued[i]);
      end
      if (!sender_first) begin
        send(sender_worker);
      end
      foreach (trailing[i]) begin
        send(trailing[i]);
      end

      // Put S1 on the ingress at edge 0
      waited = 0;
      while (!(vif.eg_valid === 1'b1 && vif.eg_eop === 1'b1 && vif.eg_port == 4'(drain) && expected[drain].size() > 0
               && expected[drain][0].source == worker && expected[drain][0].last_item) && waited < 20000) begin
        @(negedge vif.clk);
        waited += 1;
      end
      if (waited >= 20000) begin
        fail($sformatf("%s: the last fragment of worker packet %0d never leaves", step, worker.id));
        egress_log_on = 1'b0;
        failed += 1;
        wait_drained(20000, step);
        return;
      end
      edge0 = cycle;
      drain_credits = credit_avail[drain];
      sender_credits = credit_avail[sender];

      // Check the idle rule from edge 1, which the monitor samples at the next negative edge, until both
      // ports are done. The second port's short packets wait for its worker packet and usually leave after
      // the stream, so the check runs on past the stream to cover them.
      idle_check_start(step);
      foreach (stream[i]) begin
        send(stream[i]);
      end
      sender_last = behind > 0 ? trailing[behind - 1] : sender_worker;
      wait_packet_done(stream[stream.size() - 1], 5000, step);
      wait_packet_done(sender_last, 5000, step);
      idle_check_end();
      egress_log_on = 1'b0;
      stream_edge = stream[stream.size() - 1].last_beat_cycle;
      last_edge = stream_edge > sender_last.last_beat_cycle ? stream_edge : sender_last.last_beat_cycle;

      // Log where the packets were taken and sent, counted from edge 0
      earliest = edge0;
      foreach (queued[i]) begin
        if (edge0 - queued[i].accept_cycle < earliest) begin
          earliest = edge0 - queued[i].accept_cycle;
        end
      end
      prefix = 0;
      while (prefix < stream.size() && stream[prefix].accept_cycle == edge0 + 1 + prefix) begin
        prefix += 1;
      end
      taken = "";
      sent = "";
      foreach (stream[i]) begin
        taken = {taken, $sformatf(" %0d", stream[i].accept_cycle - edge0)};
        sent = {sent, $sformatf(" %0d", stream[i].first_beat_cycle - edge0)};
      end
      trailing_sent = "";
      foreach (trailing[i]) begin
        trailing_sent = {trailing_sent, $sformatf(" %0d", trailing[i].first_beat_cycle - edge0)};
      end
      if (count > 0) begin
        more = $sformatf("the queue taken %0d or more cycles before, on egress at edges %0d to %0d", earliest,
          queued[0].first_beat_cycle - edge0, queued[count - 1].first_beat_cycle - edge0);
      end else begin
        more = "nothing queued";
      end
      $display("[%0.1f ns] %s: last beat of worker packet %0d at edge 0 (cycle %0d) with %0d credits; %s; port %0d with %0d credits, its worker packet %s the queue on the ingress and in the %s macro",
        $realtime, step, worker.id, edge0, drain_credits, more, sender, sender_credits, sender_first ? "ahead of" : "behind",
        same_macro ? "same" : "other");
      $display("[%0.1f ns] %s: S1 to S18 taken at edges%s (S1 to S%0d one per edge from edge 1), on egress at edges%s",
        $realtime, step, taken, prefix, sent);
      $display("[%0.1f ns] %s: port %0d's worker packet on egress at edges %0d to %0d, the packets behind it at edges%s",
        $realtime, step, sender, sender_worker.first_beat_cycle - edge0, sender_worker.last_beat_cycle - edge0, trailing_sent);

      // Check the bench's own setup
      if (worker.last_beat_cycle != edge0) begin
        fail($sformatf("%s: edge 0 taken at cycle %0d, but the worker packet's last beat left at cycle %0d", step, edge0, worker.last_beat_cycle));
      end
      if (sender_credits <= 0) begin
        fail($sformatf("%s: port %0d holds no credits at edge 0", step, sender));
      end

      // Check that every packet of both ports left, in order per port
      drain_packets = {worker};
      foreach (queued[i]) begin
        drain_packets.push_back(queued[i]);
      end
      foreach (stream[i]) begin
        drain_packets.push_back(stream[i]);
      end
      sender_packets = {sender_worker};
      foreach (trailing[i]) begin
        sender_packets.push_back(trailing[i]);
      end
      misses = check_port_order(drain_packets, step) + check_port_order(sender_packets, step);

      // Report the idle edges that break the rule
      idle = relative_idle(edge0 + 1, last_edge, edge0);
      found = "";
      found_cycles = "";
      foreach (idle_at[i]) begin
        found = {found, $sformatf(" %0d", idle_at[i] - edge0)};
        found_cycles = found_cycles == "" ? $sformatf("%0d", idle_at[i]) : $sformatf("%s, %0d", found_cycles, idle_at[i]);
      end
      $display("[%0.1f ns] %s: checked edges 1 to %0d (the stream out by edge %0d), egress idle at edges%s, %0d of them with a packet taken %0d cycles before waiting; %0d packets of port %0d and %0d of port %0d left, %0d out of order or missing",
        $realtime, step, last_edge - edge0, stream_edge - edge0, idle == "" ? " none" : idle, idle_found, idle_margin,
        drain_packets.size(), drain, sender_packets.size(), sender, misses);
      if (idle_found > 0) begin
        fail($sformatf("%s: egress idle at edges%s after edge 0 (cycles %s) while a port with credits held a packet taken %0d or more cycles before",
          step, found, found_cycles, idle_margin));
      end
      if (idle_found > 0 || misses > 0) begin
        failed += 1;
      end
      wait_drained(20000, step);
    endtask

    // Every packet of one port out, each after the one ahead of it
    function int unsigned check_port_order(frg_packet packets[$], string step);
      int unsigned misses;
      misses = 0;
      foreach (packets[i]) begin
        if (packets[i].items_left > 0 || packets[i].first_beat_cycle < 0 || packets[i].last_beat_cycle < 0) begin
          misses += 1;
          fail($sformatf("%s: packet %0d of port %0d (%0d bytes) did not leave", step, packets[i].id, packets[i].port,
            packets[i].data.size()));
        end else if (i > 0 && packets[i - 1].last_beat_cycle >= 0 && packets[i].first_beat_cycle <= packets[i - 1].last_beat_cycle) begin
          misses += 1;
          fail($sformatf("%s: packet %0d of port %0d starts at cycle %0d, before packet %0d ahead of it ends at cycle %0d",
            step, packets[i].id, packets[i].port, packets[i].first_beat_cycle, packets[i - 1].id, packets[i - 1].last_beat_cycle));
        end
      end
      return misses;
    endfunction

    task test_drain_beside_held_port();
      software_start(16, 4'h1);
      drain_beside_held_port();
      finish_run("drain beside a held port");
    endtask

    // First beats of idle ports while port 0 keeps the buffer close to its reserve, often with one bank
    // free, and workers wait on full-rate passthrough writes. Port 0 gets its credits back at 40 percent,
    // which fills the buffer, and port 1's punted packet follows port 2's long one on the ingress.
    task test_bank_wait();
      frg_packet filler;
      frg_packet longer;
      frg_packet probe;
      int        worst;
      int        rounds_done;
      for (int p = 3; p < 8; p++) begin
        model.mtu[p] = 576;
      end
      model.mtu[1] = 128;
      software_start(5, 4'b0111);
      set_return_percent(16'h0001, 40);
      worst = -1;
      rounds_done = 0;
      fork
        begin
          while (rounds_done < 300) begin
            while (ingress_queue.size() < 4) begin
              if (rng.chance(5)) begin
                filler = datagram(3 + rng.below(5), rng.range(600, 1200), 5);
              end else begin
                filler = plain(0, 64 * rng.range(1, 16));
              end
              send(filler);
            end
            @(posedge vif.clk);
          end
        end
        begin
          wait_cycles(600);
          for (int round = 0; round < 300; round++) begin
            wait_cycles(rng.range(20, 120));

            // Put the two packets next on the ingress
            longer = plain(2, rng.range(640, 1280));
            probe = factory.ipv4(1, 4, 5, 205, 205, 1'b1, OPTIONS_RANDOM);
            probe.gap_percent = 0;
            ingress_queue.push_front(probe);
            ingress_queue.push_front(longer);
            wait_packet_done(probe, 20000, "bank wait");
            if (int'(probe.first_beat_cycle - probe.offer_cycle) > worst) begin
              worst = int'(probe.first_beat_cycle - probe.offer_cycle);
            end
            if (round % 20 == 0 || probe.first_beat_cycle - probe.offer_cycle > LATENCY_LIMIT) begin
              $display("[%0.1f ns] bank wait: round %0d, port 2 latency %0d, port 1 offered %0d and taken %0d cycles after port 2's last beat, latency %0d",
                $realtime, round, longer.first_beat_cycle - longer.offer_cycle, probe.offer_cycle - longer.last_accept_cycle,
                probe.accept_cycle - longer.last_accept_cycle, probe.first_beat_cycle - probe.offer_cycle);
            end
            rounds_done += 1;
          end
        end
      join
      $display("[%0.1f ns] bank wait: worst latency of port 1 %0d, of every timed packet %0d", $realtime, worst, latency_worst);
      finish_run("bank wait");
    endtask

    // The peak workload: all four workers cut 9,000-byte packets while 11 ports take full-rate
    // passthrough traffic, with one packet of an idle port in each round
    task test_peak();
      frg_packet   packet;
      frg_packet   idle[$];
      int unsigned slot;
      int unsigned ports[11] = '{0, 1, 2, 3, 4, 5, 6, 7, 12, 13, 14};
      int          worst;
      software_start(255, 4'hF);
      worst = -1;
      idle = {};
      for (int round = 0; round < 40; round++) begin
        if (round % 4 == 0) begin
          for (int p = 8; p < 12; p++) begin
            send(datagram(p, 9000, 5));
          end
        end
        slot = rng.below(60);
        for (int i = 0; i < 60; i++) begin
          if (i == slot) begin
            packet = plain(15, 64);
            idle.push_back(packet);
            send(packet);
          end
          send(rng.chance(50) ? plain(ports[rng.below(11)], rng.range(1, 700)) : datagram(ports[rng.below(11)], rng.range(64, 700), 5));
        end
        while (ingress_queue.size() > 8) begin
          @(posedge vif.clk);
        end
        wait_packet_done(idle[idle.size() - 1], 20000, "peak");
        packet = idle[idle.size() - 1];
        $display("[%0.1f ns] peak: round %0d, port 15 offered at cycle %0d, taken %0d cycles later, on egress %0d cycles after arrival, %0d credits",
          $realtime, round, packet.offer_cycle, packet.accept_cycle - packet.offer_cycle, packet.first_beat_cycle - packet.offer_cycle, packet.credits_at_offer);
        if (!packet.idle_at_offer) begin
          fail($sformatf("peak: round %0d, port 15 still had a packet in the pool", round));
        end
        if (int'(packet.first_beat_cycle - packet.offer_cycle) > worst) begin
          worst = int'(packet.first_beat_cycle - packet.offer_cycle);
        end
      end
      $display("FIGURE peak_first_beat_latency %0d", worst);
      if (worst > LATENCY_LIMIT) begin
        fail($sformatf("peak: port 15 first beat latency %0d from arrival, expected at most %0d", worst, LATENCY_LIMIT));
      end
      finish_run("peak");
    endtask

    // Reset the pool between two sequences of one run
    task reset_between_sequences(input string step);
      ingress_enable = 1'b0;
      pulse_rst_n(20);
      wait_cycles(8);
      ingress_enable = 1'b1;
      $display("[%0.1f ns] %s: pool reset", $realtime, step);
    endtask

    task run_test();
      case (test_name)
        "workload": test_workload();
        "latency": begin
          test_latency();
          reset_between_sequences("latency");
          test_peak();
          $display("FIGURE first_beat_latency %0d", latency_worst);
        end
        "random": test_random();
        "options": test_options();
        "order": test_order();
        "drain": test_drain();
        "power": test_power();
        "resets": test_resets();
        "registers": test_registers();
        "starve": test_starve();
        "review": begin
          test_review();
          reset_between_sequences("review");
          test_egress_gap();
          reset_between_sequences("egress gap");
          test_drain_beside_held_port();
        end
        "throttle": begin
          test_throttle();
          reset_between_sequences("throttle");
          test_bank_wait();
        end
        "worker_reset": test_worker_reset();
        "peak": test_peak();
        "egress_gap": test_egress_gap();
        "bank_wait": test_bank_wait();
        "stream_after_worker": test_stream_after_worker();
        "drain_while_arriving": test_drain_while_arriving();
        "drain_beside_held_port": test_drain_beside_held_port();
        default: fail($sformatf("no test named %s", test_name));
      endcase
    endtask
