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
      $display("FIGURE first_beat_latency %0d", latency_worst);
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
          latency = int'(packet.first_beat_cycle - packet.accept_cycle);
          if (latency > held_fill_worst) begin
            held_fill_worst = latency;
          end
          if (latency > LATENCY_LIMIT) begin
            fail($sformatf("held fill: first beat latency %0d of port 0 with %0d beats of held ports in the buffer", latency, buffered_beats()));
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

      // A long packet, then shorter ones on the same port, through different workers
      for (int p = 8; p < 12; p++) begin
        set_mtu(p, 68);
      end
      for (int p = 8; p < 12; p++) begin
        send(datagram(p, 9216, 5));
        send(datagram(p, rng.range(69, 300), 5));
        send(plain(p, rng.range(64, 400)));
        send(datagram(p, rng.range(69, 300), rng.range(5, 8)));
      end
      wait_drained(100000, "order behind a long cut");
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

    task test_drain();
      software_start(64, 4'h0);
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
      finish_run("review");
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
      finish_run("throttle");
    endtask

    task run_test();
      case (test_name)
        "workload": test_workload();
        "latency": test_latency();
        "random": test_random();
        "options": test_options();
        "order": test_order();
        "drain": test_drain();
        "power": test_power();
        "resets": test_resets();
        "registers": test_registers();
        "starve": test_starve();
        "review": test_review();
        "throttle": test_throttle();
        "worker_reset": test_worker_reset();
        default: fail($sformatf("no test named %s", test_name));
      endcase
    endtask
