// Pool testbench

module frg_pool_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import frg_pool_env_pkg::*;

  frg_pool_if   bus ();
  logic [31:0]  scan_in = '0;
  logic [31:0]  scan_out;
  real          period_ns = 0.941;
  int unsigned  period_ps = 941;
  int unsigned  seed = 1;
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
    .scan_en       (bus.scan_en),
    .scan_mode     (bus.scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Core clock at the period given, split into whole picoseconds
  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      period_ps = int'(period_ns * 1000.0);
    end
    forever begin
      #(real'(period_ps - period_ps / 2) / 1000.0);
      bus.clk = 1'b1;
      #(real'(period_ps / 2) / 1000.0);
      bus.clk = 1'b0;
    end
  end

  // Fabric clock at 250 MHz, its phase set by the seed
  initial begin
    void'($value$plusargs("seed=%d", seed));
    #(real'(137 + (seed * 577) % 3700) / 1000.0);
    forever begin
      #2.0;
      bus.hclk = ~bus.hclk;
    end
  end

  // Watchdog
  initial begin
    int unsigned limit_us;
    limit_us = 400;
    void'($value$plusargs("watchdog_us=%d", limit_us));
    #(real'(limit_us) * 1000.0);
    env.dump_state();
    $display("BENCH FAIL: watchdog after %0d us", limit_us);
    $fatal(1, "watchdog");
  end

  // Start once the clock has read its period
  initial begin
    #0.001;
    env = new(bus, period_ps);
    env.run();
  end

endmodule
