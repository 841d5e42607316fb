// Pool netlist harness

  localparam int CORE_RESET_CYCLES = 20;
  localparam int BUS_RESET_CYCLES = 4;
  localparam int SETTLE_CYCLES = 5;

  frg_pool_if   bus ();
  logic [31:0]  scan_out;
  frg_pool_env  env;

  frg_pool dut (
    .clk           (bus.clk),
    .rst_n         (bus.rst_n),
    .hclk          (bus.hclk),
    .hresetn       (bus.hresetn),
    .in_valid      (bus.in_valid),
    .in_ready      (bus.in_ready),
    .in_data       (bus.in_data),
    .in_sop        (bus.in_sop),
    .in_eop        (bus.in_eop),
    .in_bytes      (bus.in_bytes),
    .in_port       (bus.in_port),
    .eg_valid      (bus.eg_valid),
    .eg_data       (bus.eg_data),
    .eg_sop        (bus.eg_sop),
    .eg_eop        (bus.eg_eop),
    .eg_bytes      (bus.eg_bytes),
    .eg_port       (bus.eg_port),
    .eg_punt       (bus.eg_punt),
    .eg_error      (bus.eg_error),
    .eg_credit     (bus.eg_credit),
    .ahb_hsel      (bus.ahb_hsel),
    .ahb_haddr     (bus.ahb_haddr),
    .ahb_htrans    (bus.ahb_htrans),
    .ahb_hwrite    (bus.ahb_hwrite),
    .ahb_hsize     (bus.ahb_hsize),
    .ahb_hburst    (bus.ahb_hburst),
    .ahb_hprot     (bus.ahb_hprot),
    .ahb_hwdata    (bus.ahb_hwdata),
    .ahb_hready    (bus.ahb_hready),
    .ahb_hreadyout (bus.ahb_hreadyout),
    .ahb_hresp     (bus.ahb_hresp),
    .ahb_hrdata    (bus.ahb_hrdata),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (32'd0),
    .scan_out      (scan_out)
  );

  // Core clock of 941 ps
  always begin
    #0.470 bus.clk = 1'b1;
    #0.471 bus.clk = 1'b0;
  end

  // Bus clock of 4 ns, out of phase with the core clock
  initial begin
    #1.337;
    forever begin
      #2.0 bus.hclk = ~bus.hclk;
    end
  end

  bit core_checks = 1'b0;
  bit bus_checks = 1'b0;
  int unsigned control_errors = 0;
  longint core_cycles_checked = 0;
  longint bus_cycles_checked = 0;

  // Check the core control outputs in the middle of every cycle
  always @(negedge bus.clk) begin
    if (core_checks) begin
      core_cycles_checked += 1;
      if ($isunknown({bus.in_ready, bus.eg_valid, bus.eg_sop, bus.eg_eop, bus.eg_punt, bus.eg_error, bus.eg_port,
                      bus.eg_bytes})) begin
        control_errors += 1;
        if (control_errors <= 5) begin
          $display("[%0.3f ns] unknown control output: in_ready %b eg_valid %b eg_sop %b eg_eop %b eg_punt %b eg_error %b eg_port %b eg_bytes %b",
            $realtime, bus.in_ready, bus.eg_valid, bus.eg_sop, bus.eg_eop, bus.eg_punt, bus.eg_error, bus.eg_port, bus.eg_bytes);
        end
      end
    end
  end

  // Check the bus control outputs in the middle of every bus cycle
  always @(negedge bus.hclk) begin
    if (bus_checks) begin
      bus_cycles_checked += 1;
      if ($isunknown({bus.ahb_hreadyout, bus.ahb_hresp})) begin
        control_errors += 1;
        if (control_errors <= 5) begin
          $display("[%0.3f ns] unknown control output: ahb_hreadyout %b ahb_hresp %b", $realtime, bus.ahb_hreadyout,
            bus.ahb_hresp);
        end
      end
    end
  end

  // Apply both resets at their minimum lengths from time 0, then start the checks; a length of 0 leaves a reset off
  task automatic minimum_resets(input int core_cycles, input int bus_cycles);
    bus.rst_n = core_cycles == 0;
    bus.hresetn = bus_cycles == 0;
    $display("[%0.3f ns] rst_n for %0d clk cycles, hresetn for %0d hclk cycles", $realtime, core_cycles, bus_cycles);
    fork
      begin
        repeat (bus_cycles) @(posedge bus.hclk);
        @(negedge bus.hclk);
        bus.hresetn = 1'b1;
        repeat (SETTLE_CYCLES) @(posedge bus.hclk);
        @(negedge bus.hclk);
        bus_checks = 1'b1;
        $display("[%0.3f ns] bus outputs checked from here", $realtime);
      end
      begin
        repeat (core_cycles) @(posedge bus.clk);
        @(negedge bus.clk);
        bus.rst_n = 1'b1;
        repeat (SETTLE_CYCLES) @(posedge bus.clk);
        @(negedge bus.clk);
        core_checks = 1'b1;
        $display("[%0.3f ns] core outputs checked from here", $realtime);
      end
    join
  endtask

  // Start the bench's drivers, scoreboard and traffic manager
  function automatic void start_environment();
    env = new(bus, 941);
    fork
      env.clk_process();
      env.hclk_process();
      env.generator_process();
      env.watch_resets();
    join_none
  endfunction

  // Send packets of the given kind on every port and wait until they have left
  task automatic send_traffic(input kind_t kind, input int count, input string step);
    for (int i = 0; i < count; i++) begin
      int unsigned port;
      port = i % 16;
      env.send(env.factory.make(kind, port, env.model.mtu[port]));
    end
    env.wait_drained(200000, step);
  endtask
