// Pool control block

module frg_ctrl (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             hclk,
  input  logic             hresetn,
  input  logic             scan_mode,
  input  logic             scan_en,
  input  logic             ahb_hsel,
  input  logic [11:0]      ahb_haddr,
  // Burst type, protection, the low transfer bit and the write data above
  // the widest field are not used
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]       ahb_htrans,
  input  logic             ahb_hwrite,
  input  logic [2:0]       ahb_hsize,
  input  logic [2:0]       ahb_hburst,
  input  logic [3:0]       ahb_hprot,
  input  logic [31:0]      ahb_hwdata,
  // verilator lint_on UNUSEDSIGNAL
  input  logic             ahb_hready,
  output logic             ahb_hreadyout,
  output logic             ahb_hresp,
  output logic [31:0]      ahb_hrdata,
  output logic [16*14-1:0] mtu,
  output logic [7:0]       credit_init,
  output logic             credit_load,
  output logic [3:0]       worker_accept,
  output logic [3:0]       worker_clk_en,
  output logic [3:0]       worker_pass,
  output logic [3:0]       worker_rst_n,
  input  logic [3:0]       worker_idle,
  input  logic [3:0]       worker_open,
  input  logic             ev_rx,
  input  logic [3:0]       ev_rx_port,
  input  logic             ev_tx,
  input  logic [3:0]       ev_tx_port,
  input  logic             ev_frag,
  input  logic             ev_punt,
  input  logic             ev_error
);

  logic        hreset_sync_n;
  logic        request;
  logic [9:0]  request_address;
  logic        request_write;
  logic [13:0] request_wdata;
  logic        acknowledge;
  logic [31:0] response_rdata;

  logic [3:0]   worker_power;
  logic [3:0]   worker_reset;
  logic [4*3-1:0] worker_state;
  logic [3:0]   worker_reset_done;
  logic [3:0]   worker_idle_q;
  logic [3:0]   worker_open_q;
  logic [3:0]   sequencer_pass;
  logic [3:0]   sequencer_reset_n;
  logic [3:0]   sequencer_clock_enable;

  // Synchronize the bus reset
  frg_reset_sync u_hreset_sync (
    .clk       (hclk),
    .rst_in_n  (hresetn),
    .scan_mode (scan_mode),
    .rst_out_n (hreset_sync_n)
  );

  // Cross each transfer between hclk and clk
  // The request and acknowledge form a four-phase handshake. Address and data
  // are loaded with the request and held until the next one, and the read data
  // is held from the acknowledge until the next request. The minimum reset
  // lengths follow from its round trip, with hclk at 250 MHz (4 ns) and clk
  // at 941 ps:
  //   rst_n. The core reset reaches the bus side through a two-stage
  //   synchronizer and drops the request by the third hclk edge (12 ns). The
  //   request synchronizer in clk needs up to three more clk cycles (2.8 ns)
  //   to see it low, 16 clk cycles in all, so the specified 20 leave the
  //   handshake at rest when rst_n releases and no stale request is served.
  //   hresetn. The bus reset does not touch the handshake. A request in
  //   flight completes in the background and the next one waits until both
  //   request and acknowledge are low, so a late acknowledge never completes a
  //   later transfer, whatever the clock ratio. The specified 4 cycles only
  //   have to cover the two-stage reset synchronizer.
  frg_ctrl_ahb u_ahb (
    .hclk            (hclk),
    .hreset_sync_n   (hreset_sync_n),
    .scan_en         (scan_en),
    .clk_reset_n     (rst_n),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_transfer    (ahb_htrans[1]),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata[13:0]),
    .ahb_hready      (ahb_hready),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .ahb_hrdata      (ahb_hrdata),
    .request         (request),
    .request_address (request_address),
    .request_write   (request_write),
    .request_wdata   (request_wdata),
    .acknowledge     (acknowledge),
    .response_rdata  (response_rdata)
  );

  // Register the worker status inputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      worker_idle_q <= '0;
      worker_open_q <= '0;
    end else begin
      worker_idle_q <= worker_idle;
      worker_open_q <= worker_open;
    end
  end

  // Decode and hold the registers
  frg_ctrl_regs u_regs (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .request           (request),
    .request_address   (request_address),
    .request_write     (request_write),
    .request_wdata     (request_wdata),
    .acknowledge       (acknowledge),
    .response_rdata    (response_rdata),
    .mtu               (mtu),
    .credit_init       (credit_init),
    .credit_load       (credit_load),
    .worker_power      (worker_power),
    .worker_reset      (worker_reset),
    .worker_accept     (worker_accept),
    .worker_state      (worker_state),
    .worker_reset_done (worker_reset_done),
    .worker_idle       (worker_idle_q),
    .worker_open       (worker_open_q),
    .ev_rx             (ev_rx),
    .ev_rx_port        (ev_rx_port),
    .ev_tx             (ev_tx),
    .ev_tx_port        (ev_tx_port),
    .ev_frag           (ev_frag),
    .ev_punt           (ev_punt),
    .ev_error          (ev_error)
  );

  // Sequence each worker
  for (genvar w = 0; w < 4; w++) begin : g_sequencer
    frg_ctrl_sequencer u_sequencer (
      .clk            (clk),
      .rst_n          (rst_n),
      .power          (worker_power[w]),
      .reset_request  (worker_reset[w]),
      .worker_idle    (worker_idle_q[w]),
      .worker_open    (worker_open_q[w]),
      .state          (worker_state[3*w +: 3]),
      .pass           (sequencer_pass[w]),
      .worker_reset_n (sequencer_reset_n[w]),
      .clock_enable   (sequencer_clock_enable[w]),
      .reset_done     (worker_reset_done[w])
    );
  end

  // Force the workers on in scan mode
  assign worker_pass = sequencer_pass | {4{scan_mode}};
  assign worker_rst_n = sequencer_reset_n | {4{scan_mode}};
  assign worker_clk_en = sequencer_clock_enable | {4{scan_mode}};

endmodule
