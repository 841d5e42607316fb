// Fragmentation pool

module frg_pool #(
  parameter int SLOTS = 256
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,

  // Ingress
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [511:0] in_data,
  input  logic         in_sop,
  input  logic         in_eop,
  input  logic [5:0]   in_bytes,
  input  logic [3:0]   in_port,

  // Egress
  output logic         eg_valid,
  output logic [511:0] eg_data,
  output logic         eg_sop,
  output logic         eg_eop,
  output logic [5:0]   eg_bytes,
  output logic [3:0]   eg_port,
  output logic         eg_punt,
  output logic         eg_error,
  input  logic [15:0]  eg_credit,

  // AHB-Lite slave
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,

  // Test
  input  logic         scan_en,
  input  logic         scan_mode,
  // The top's own chains are stitched in the layout, so their inputs have no load here
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [31:0]  scan_out
);

  localparam int CLAMP_WIDTH = 282;

  logic                  core_rst_n;

  // Control
  logic [16*14-1:0]      mtu;
  logic [7:0]            credit_init;
  logic                  credit_load;
  logic [3:0]            worker_accept;
  logic [3:0]            worker_clk_en;
  logic [3:0]            worker_pass;
  logic [3:0]            worker_rst_n;
  logic [3:0]            worker_idle;
  logic [3:0]            worker_open;
  logic                  ev_rx;
  logic [3:0]            ev_rx_port;
  logic                  ev_tx;
  logic [3:0]            ev_tx_port;
  logic                  ev_frag;
  logic                  ev_punt;
  logic                  ev_error;

  // Dispatcher to writers and workers
  logic                  pass_valid;
  logic [511:0]          pass_data;
  logic [3:0]            pass_port;
  logic [5:0]            pass_seq;
  logic                  pass_first;
  logic                  pass_last;
  logic [5:0]            pass_bytes;
  logic                  pass_punt;
  logic                  pass_error;
  logic                  pass_new;
  logic                  pass_oldest;
  logic [15:0][5:0]      rd_seq;
  logic                  write_throttled;
  logic                  worker_starving;
  logic                  first_pending;
  logic                  near_reserve;
  logic                  reserve_close;
  logic                  pass_take;
  logic                  pass_next;
  logic [3:0]            rx_valid;
  logic [255:0]          rx_data;
  logic                  rx_sop;
  logic                  rx_eop;
  logic [4:0]            rx_bytes;
  logic [3:0]            rx_port;
  logic [5:0]            rx_seq;
  logic [13:0]           rx_mtu;
  logic [3:0]            tag_push;
  logic [3:0]            tag_port;
  logic [5:0]            tag_seq;
  logic [3:0]            tag_room;
  logic                  packet_done;
  logic [3:0]            packet_done_port;

  // Worker outputs after the clamps
  logic [3:0]            rx_ready;
  logic [3:0]            tx_valid;
  logic [3:0]            tx_ready;
  logic [3:0][255:0]     tx_data;
  logic [3:0]            tx_sop;
  logic [3:0]            tx_eop;
  logic [3:0]            tx_last;
  logic [3:0]            tx_error;
  logic [3:0][4:0]       tx_bytes;
  logic [3:0][3:0]       tx_port;
  logic [3:0][5:0]       tx_seq;
  logic [3:0][3:0]       worker_scan_out;

  // Worker outputs before the clamps
  logic [3:0]            worker_clk;
  logic [3:0]            raw_rx_ready;
  logic [3:0]            raw_tx_valid;
  logic [3:0][255:0]     raw_tx_data;
  logic [3:0]            raw_tx_sop;
  logic [3:0]            raw_tx_eop;
  logic [3:0]            raw_tx_last;
  logic [3:0]            raw_tx_error;
  logic [3:0][4:0]       raw_tx_bytes;
  logic [3:0][3:0]       raw_tx_port;
  logic [3:0][5:0]       raw_tx_seq;
  logic [3:0]            raw_idle;
  logic [3:0][3:0]       raw_scan_out;

  // Worker slots
  logic [3:0]            work_valid;
  logic [3:0][511:0]     work_data;
  logic [3:0][3:0]       work_port;
  logic [3:0][5:0]       work_seq;
  logic [3:0]            work_first;
  logic [3:0]            work_last;
  logic [3:0]            work_error;
  logic [3:0]            work_new;
  logic [3:0]            work_take;
  logic [3:0]            tags_open;

  // Core reset
  frg_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_rst_n)
  );

  frg_ctrl u_ctrl (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .mtu           (mtu),
    .credit_init   (credit_init),
    .credit_load   (credit_load),
    .worker_accept (worker_accept),
    .worker_clk_en (worker_clk_en),
    .worker_pass   (worker_pass),
    .worker_rst_n  (worker_rst_n),
    .worker_idle   (worker_idle),
    .worker_open   (worker_open),
    .ev_rx         (ev_rx),
    .ev_rx_port    (ev_rx_port),
    .ev_tx         (ev_tx),
    .ev_tx_port    (ev_tx_port),
    .ev_frag       (ev_frag),
    .ev_punt       (ev_punt),
    .ev_error      (ev_error)
  );

  frg_dispatch u_dispatch (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .in_valid         (in_valid),
    .in_ready         (in_ready),
    .in_data          (in_data),
    .in_sop           (in_sop),
    .in_eop           (in_eop),
    .in_bytes         (in_bytes),
    .in_port          (in_port),
    .mtu              (mtu),
    .worker_accept    (worker_accept),
    .rd_seq           (rd_seq),
    .write_throttled  (write_throttled),
    .worker_starving  (worker_starving),
    .near_reserve     (near_reserve),
    .reserve_close    (reserve_close),
    .packet_done      (packet_done),
    .packet_done_port (packet_done_port),
    .pass_valid       (pass_valid),
    .pass_data        (pass_data),
    .pass_port        (pass_port),
    .pass_seq         (pass_seq),
    .pass_first       (pass_first),
    .pass_last        (pass_last),
    .pass_bytes       (pass_bytes),
    .pass_punt        (pass_punt),
    .pass_error       (pass_error),
    .pass_new         (pass_new),
    .first_pending    (first_pending),
    .pass_oldest      (pass_oldest),
    .pass_take        (pass_take),
    .pass_next        (pass_next),
    .rx_valid         (rx_valid),
    .rx_ready         (rx_ready),
    .rx_data          (rx_data),
    .rx_sop           (rx_sop),
    .rx_eop           (rx_eop),
    .rx_bytes         (rx_bytes),
    .rx_port          (rx_port),
    .rx_seq           (rx_seq),
    .rx_mtu           (rx_mtu),
    .tag_push         (tag_push),
    .tag_port         (tag_port),
    .tag_seq          (tag_seq),
    .tag_room         (tag_room),
    .ev_rx            (ev_rx),
    .ev_rx_port       (ev_rx_port),
    .ev_frag          (ev_frag)
  );

  // Worker clock gates and output clamps
  for (genvar w = 0; w < 4; w++) begin : g_worker
    logic [CLAMP_WIDTH-1:0] raw_outputs;
    logic [CLAMP_WIDTH-1:0] clamped_outputs;

    frg_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (worker_clk_en[w]),
      .test_enable (scan_en),
      .gclk        (worker_clk[w])
    );

    assign raw_outputs = {raw_rx_ready[w], raw_tx_valid[w], raw_tx_data[w], raw_tx_sop[w], raw_tx_eop[w],
                          raw_tx_last[w], raw_tx_error[w], raw_tx_bytes[w], raw_tx_port[w], raw_tx_seq[w],
                          raw_idle[w], raw_scan_out[w]};

    frg_clamp #(
      .WIDTH (CLAMP_WIDTH)
    ) u_clamp (
      .d    (raw_outputs),
      .pass (worker_pass[w]),
      .q    (clamped_outputs)
    );

    assign {rx_ready[w], tx_valid[w], tx_data[w], tx_sop[w], tx_eop[w],
            tx_last[w], tx_error[w], tx_bytes[w], tx_port[w], tx_seq[w],
            worker_idle[w], worker_scan_out[w]} = clamped_outputs;
  end

  // Workers
  frg_worker u_worker0 (
    .clk       (worker_clk[0]),
    .rst_n     (worker_rst_n[0]),
    .rx_valid  (rx_valid[0]),
    .rx_ready  (raw_rx_ready[0]),
    .rx_data   (rx_data),
    .rx_sop    (rx_sop),
    .rx_eop    (rx_eop),
    .rx_bytes  (rx_bytes),
    .rx_port   (rx_port),
    .rx_seq    (rx_seq),
    .rx_mtu    (rx_mtu),
    .tx_valid  (raw_tx_valid[0]),
    .tx_ready  (tx_ready[0]),
    .tx_data   (raw_tx_data[0]),
    .tx_sop    (raw_tx_sop[0]),
    .tx_eop    (raw_tx_eop[0]),
    .tx_last   (raw_tx_last[0]),
    .tx_error  (raw_tx_error[0]),
    .tx_bytes  (raw_tx_bytes[0]),
    .tx_port   (raw_tx_port[0]),
    .tx_seq    (raw_tx_seq[0]),
    .idle      (raw_idle[0]),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (scan_in[3:0]),
    .scan_out  (raw_scan_out[0])
  );

  frg_worker u_worker1 (
    .clk       (worker_clk[1]),
    .rst_n     (worker_rst_n[1]),
    .rx_valid  (rx_valid[1]),
    .rx_ready  (raw_rx_ready[1]),
    .rx_data   (rx_data),
    .rx_sop    (rx_sop),
    .rx_eop    (rx_eop),
    .rx_bytes  (rx_bytes),
    .rx_port   (rx_port),
    .rx_seq    (rx_seq),
    .rx_mtu    (rx_mtu),
    .tx_valid  (raw_tx_valid[1]),
    .tx_ready  (tx_ready[1]),
    .tx_data   (raw_tx_data[1]),
    .tx_sop    (raw_tx_sop[1]),
    .tx_eop    (raw_tx_eop[1]),
    .tx_last   (raw_tx_last[1]),
    .tx_error  (raw_tx_error[1]),
    .tx_bytes  (raw_tx_bytes[1]),
    .tx_port   (raw_tx_port[1]),
    .tx_seq    (raw_tx_seq[1]),
    .idle      (raw_idle[1]),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (scan_in[7:4]),
    .scan_out  (raw_scan_out[1])
  );

  frg_worker u_worker2 (
    .clk       (worker_clk[2]),
    .rst_n     (worker_rst_n[2]),
    .rx_valid  (rx_valid[2]),
    .rx_ready  (raw_rx_ready[2]),
    .rx_data   (rx_data),
    .rx_sop    (rx_sop),
    .rx_eop    (rx_eop),
    .rx_bytes  (rx_bytes),
    .rx_port   (rx_port),
    .rx_seq    (rx_seq),
    .rx_mtu    (rx_mtu),
    .tx_valid  (raw_tx_valid[2]),
    .tx_ready  (tx_ready[2]),
    .tx_data   (raw_tx_data[2]),
    .tx_sop    (raw_tx_sop[2]),
    .tx_eop    (raw_tx_eop[2]),
    .tx_last   (raw_tx_last[2]),
    .tx_error  (raw_tx_error[2]),
    .tx_bytes  (raw_tx_bytes[2]),
    .tx_port   (raw_tx_port[2]),
    .tx_seq    (raw_tx_seq[2]),
    .idle      (raw_idle[2]),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (scan_in[11:8]),
    .scan_out  (raw_scan_out[2])
  );

  frg_worker u_worker3 (
    .clk       (worker_clk[3]),
    .rst_n     (worker_rst_n[3]),
    .rx_valid  (rx_valid[3]),
    .rx_ready  (raw_rx_ready[3]),
    .rx_data   (rx_data),
    .rx_sop    (rx_sop),
    .rx_eop    (rx_eop),
    .rx_bytes  (rx_bytes),
    .rx_port   (rx_port),
    .rx_seq    (rx_seq),
    .rx_mtu    (rx_mtu),
    .tx_valid  (raw_tx_valid[3]),
    .tx_ready  (tx_ready[3]),
    .tx_data   (raw_tx_data[3]),
    .tx_sop    (raw_tx_sop[3]),
    .tx_eop    (raw_tx_eop[3]),
    .tx_last   (raw_tx_last[3]),
    .tx_error  (raw_tx_error[3]),
    .tx_bytes  (raw_tx_bytes[3]),
    .tx_port   (raw_tx_port[3]),
    .tx_seq    (raw_tx_seq[3]),
    .idle      (raw_idle[3]),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (scan_in[15:12]),
    .scan_out  (raw_scan_out[3])
  );

  assign worker_open = tags_open;

  // Worker slot writers
  for (genvar w = 0; w < 4; w++) begin : g_writer
    frg_worker_writer u_writer (
      .clk        (clk),
      .rst_n      (core_rst_n),
      .scan_en    (scan_en),
      .tag_push   (tag_push[w]),
      .tag_port   (tag_port),
      .tag_seq    (tag_seq),
      .tag_room   (tag_room[w]),
      .tx_valid   (tx_valid[w]),
      .tx_ready   (tx_ready[w]),
      .tx_data    (tx_data[w]),
      .tx_sop     (tx_sop[w]),
      .tx_eop     (tx_eop[w]),
      .tx_last    (tx_last[w]),
      .tx_error   (tx_error[w]),
      .tx_bytes   (tx_bytes[w]),
      .tx_port    (tx_port[w]),
      .tx_seq     (tx_seq[w]),
      .slot_valid (work_valid[w]),
      .slot_data  (work_data[w]),
      .slot_port  (work_port[w]),
      .slot_seq   (work_seq[w]),
      .slot_first (work_first[w]),
      .slot_last  (work_last[w]),
      .slot_error (work_error[w]),
      .slot_new   (work_new[w]),
      .slot_take  (work_take[w]),
      .open       (tags_open[w])
    );
  end

  frg_rob #(
    .SLOTS (SLOTS)
  ) u_rob (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .pass_valid       (pass_valid),
    .pass_data        (pass_data),
    .pass_port        (pass_port),
    .pass_seq         (pass_seq),
    .pass_first       (pass_first),
    .pass_last        (pass_last),
    .pass_bytes       (pass_bytes),
    .pass_punt        (pass_punt),
    .pass_error       (pass_error),
    .pass_new         (pass_new),
    .pass_oldest      (pass_oldest),
    .pass_urgent      (first_pending),
    .pass_take        (pass_take),
    .pass_next        (pass_next),
    .work_valid       (work_valid),
    .work_data        (work_data),
    .work_port        (work_port),
    .work_seq         (work_seq),
    .work_first       (work_first),
    .work_last        (work_last),
    .work_error       (work_error),
    .work_new         (work_new),
    .work_take        (work_take),
    .credit_return    (eg_credit),
    .credit_init      (credit_init),
    .credit_load      (credit_load),
    .rd_seq           (rd_seq),
    .write_throttled  (write_throttled),
    .worker_starving  (worker_starving),
    .near_reserve     (near_reserve),
    .reserve_close    (reserve_close),
    .eg_valid         (eg_valid),
    .eg_data          (eg_data),
    .eg_sop           (eg_sop),
    .eg_eop           (eg_eop),
    .eg_bytes         (eg_bytes),
    .eg_port          (eg_port),
    .eg_punt          (eg_punt),
    .eg_error         (eg_error),
    .ev_tx            (ev_tx),
    .ev_tx_port       (ev_tx_port),
    .ev_punt          (ev_punt),
    .ev_error         (ev_error),
    .packet_done      (packet_done),
    .packet_done_port (packet_done_port)
  );

  // Worker chains reach the pins; the top's own chains are stitched in the layout
  assign scan_out = {16'b0, worker_scan_out[3], worker_scan_out[2], worker_scan_out[1], worker_scan_out[0]};

endmodule
