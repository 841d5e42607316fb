// Control and status registers

module frg_ctrl_regs (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              request,
  input  logic [9:0]        request_address,
  input  logic              request_write,
  input  logic [13:0]       request_wdata,
  output logic              acknowledge,
  output logic [31:0]       response_rdata,
  output logic [16*14-1:0]  mtu,
  output logic [7:0]        credit_init,
  output logic              credit_load,
  output logic [3:0]        worker_power,
  output logic [3:0]        worker_reset,
  output logic [3:0]        worker_accept,
  input  logic [4*3-1:0]    worker_state,
  input  logic [3:0]        worker_reset_done,
  input  logic [3:0]        worker_idle,
  input  logic [3:0]        worker_open,
  input  logic              ev_rx,
  input  logic [3:0]        ev_rx_port,
  input  logic              ev_tx,
  input  logic [3:0]        ev_tx_port,
  input  logic              ev_frag,
  input  logic              ev_punt,
  input  logic              ev_error
);

  localparam logic [31:0] ID_VALUE = 32'h4652_4701;
  localparam logic [13:0] MTU_RESET = 14'd1500;
  localparam logic [7:0]  CREDIT_INIT_RESET = 8'h40;
  localparam logic [2:0]  STATE_ON = 3'd3;

  // Name the word addresses
  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_STATUS = 10'h001;
  localparam logic [9:0] ADDR_CREDIT_INIT = 10'h004;
  localparam logic [9:0] ADDR_CREDIT_LOAD = 10'h005;
  localparam logic [9:0] ADDR_WORKER_CTRL = 10'h008;
  localparam logic [9:0] ADDR_FRAG_PKTS = 10'h010;
  localparam logic [9:0] ADDR_PUNT_PKTS = 10'h011;
  localparam logic [9:0] ADDR_ERROR_PKTS = 10'h012;

  logic        request_sync;
  logic        capture;
  logic        access;
  logic [9:0]  address;
  logic        write;
  logic [13:0] wdata;
  logic        write_strobe;

  logic        credits_loaded;
  logic [3:0]  worker_enable;
  logic [13:0] mtu_value [16];
  logic [2:0]  worker_ctrl_state [4];

  logic        ev_rx_q;
  logic [3:0]  ev_rx_port_q;
  logic        ev_tx_q;
  logic [3:0]  ev_tx_port_q;
  logic        ev_frag_q;
  logic        ev_punt_q;
  logic        ev_error_q;

  logic [31:0] frag_count;
  logic [31:0] punt_count;
  logic [31:0] error_count;
  logic [16*32-1:0] rx_counts;
  logic [16*32-1:0] tx_counts;
  logic        capture_clk;
  logic        access_clk;
  logic        credit_clk;

  logic        select_misc;
  logic        select_mtu;
  logic        select_rx;
  logic        select_tx;
  logic [3:0]  index;
  logic [31:0] read_value;

  // Synchronize the request
  frg_sync2 #(.WIDTH(1)) u_sync_request (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  // Serve each request once
  assign capture = request_sync & ~acknowledge & ~access;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      access <= capture;
      if (access) begin
        acknowledge <= 1'b1;
      end else if (!request_sync) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // Capture the held address and data
  frg_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gclk        (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    address <= request_address;
    write <= request_write;
    wdata <= request_wdata;
  end

  assign write_strobe = access & write;

  // Decode the register groups
  assign select_misc = (address[9:5] == 5'd0);
  assign select_mtu = (address[9:4] == 6'h04);
  assign select_rx = (address[9:4] == 6'h08);
  assign select_tx = (address[9:4] == 6'h09);
  assign index = address[3:0];

  // Load the credit setup
  frg_clock_gate u_credit_gate (
    .clk         (clk),
    .enable      (~rst_n | (write_strobe & (address == ADDR_CREDIT_INIT))),
    .test_enable (scan_en),
    .gclk        (credit_clk)
  );

  always_ff @(posedge credit_clk) begin
    if (!rst_n) begin
      credit_init <= CREDIT_INIT_RESET;
    end else begin
      credit_init <= wdata[7:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_load <= 1'b0;
      credits_loaded <= 1'b0;
    end else begin
      credit_load <= 1'b0;
      if (write_strobe && address == ADDR_CREDIT_LOAD && wdata[0] && !credits_loaded) begin
        credit_load <= 1'b1;
        credits_loaded <= 1'b1;
      end
    end
  end

  // Write the port MTUs
  for (genvar p = 0; p < 16; p++) begin : g_mtu
    logic        mtu_clk;
    logic [13:0] value;

    frg_clock_gate u_gate (
      .clk         (clk),
      .enable      (~rst_n | (write_strobe & select_mtu & (index == p))),
      .test_enable (scan_en),
      .gclk        (mtu_clk)
    );

    always_ff @(posedge mtu_clk) begin
      if (!rst_n) begin
        value <= MTU_RESET;
      end else begin
        value <= wdata[13:0];
      end
    end

    assign mtu_value[p] = value;
    assign mtu[14*p +: 14] = value;
  end

  // Write the worker controls
  // RESET is taken only in state ON and is cleared by its sequencer alone.
  for (genvar w = 0; w < 4; w++) begin : g_worker
    assign worker_ctrl_state[w] = worker_state[3*w +: 3];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        worker_enable[w] <= 1'b0;
        worker_power[w] <= 1'b0;
        worker_reset[w] <= 1'b0;
        worker_accept[w] <= 1'b0;
      end else begin
        if (write_strobe && address == ADDR_WORKER_CTRL + 10'(w)) begin
          worker_enable[w] <= wdata[0];
          worker_power[w] <= wdata[1];
        end
        if (worker_reset_done[w]) begin
          worker_reset[w] <= 1'b0;
        end else if (write_strobe && address == ADDR_WORKER_CTRL + 10'(w) && wdata[2] && worker_ctrl_state[w] == STATE_ON) begin
          worker_reset[w] <= 1'b1;
        end
        worker_accept[w] <= worker_enable[w] & worker_power[w] & ~worker_reset[w] & (worker_ctrl_state[w] == STATE_ON);
      end
    end
  end

  // Register the events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_rx_q <= 1'b0;
      ev_tx_q <= 1'b0;
      ev_frag_q <= 1'b0;
      ev_punt_q <= 1'b0;
      ev_error_q <= 1'b0;
    end else begin
      ev_rx_q <= ev_rx;
      ev_tx_q <= ev_tx;
      ev_frag_q <= ev_frag;
      ev_punt_q <= ev_punt;
      ev_error_q <= ev_error;
    end
  end

  always_ff @(posedge clk) begin
    ev_rx_port_q <= ev_rx_port;
    ev_tx_port_q <= ev_tx_port;
  end

  // Count the events
  frg_ctrl_counter #(.PORTS(1)) u_frag_count (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .event_valid (ev_frag_q),
    .event_port  (4'd0),
    .clear_valid (write_strobe & (address == ADDR_FRAG_PKTS)),
    .clear_port  (4'd0),
    .values      (frag_count)
  );

  frg_ctrl_counter #(.PORTS(1)) u_punt_count (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .event_valid (ev_punt_q),
    .event_port  (4'd0),
    .clear_valid (write_strobe & (address == ADDR_PUNT_PKTS)),
    .clear_port  (4'd0),
    .values      (punt_count)
  );

  frg_ctrl_counter #(.PORTS(1)) u_error_count (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .event_valid (ev_error_q),
    .event_port  (4'd0),
    .clear_valid (write_strobe & (address == ADDR_ERROR_PKTS)),
    .clear_port  (4'd0),
    .values      (error_count)
  );

  frg_ctrl_counter #(.PORTS(16)) u_rx_count (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .event_valid (ev_rx_q),
    .event_port  (ev_rx_port_q),
    .clear_valid (write_strobe & select_rx),
    .clear_port  (index),
    .values      (rx_counts)
  );

  frg_ctrl_counter #(.PORTS(16)) u_tx_count (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .event_valid (ev_tx_q),
    .event_port  (ev_tx_port_q),
    .clear_valid (write_strobe & select_tx),
    .clear_port  (index),
    .values      (tx_counts)
  );

  // Select the read data
  always_comb begin
    read_value = '0;
    if (select_misc) begin
      case (address[4:0])
        ADDR_ID[4:0]: read_value = ID_VALUE;
        ADDR_STATUS[4:0]: read_value = {24'd0, worker_accept, 3'd0, credits_loaded};
        ADDR_CREDIT_INIT[4:0]: read_value = {24'd0, credit_init};
        5'h08: read_value = {29'd0, worker_reset[0], worker_power[0], worker_enable[0]};
        5'h09: read_value = {29'd0, worker_reset[1], worker_power[1], worker_enable[1]};
        5'h0a: read_value = {29'd0, worker_reset[2], worker_power[2], worker_enable[2]};
        5'h0b: read_value = {29'd0, worker_reset[3], worker_power[3], worker_enable[3]};
        5'h0c: read_value = {26'd0, worker_open[0], worker_idle[0], 1'b0, worker_ctrl_state[0]};
        5'h0d: read_value = {26'd0, worker_open[1], worker_idle[1], 1'b0, worker_ctrl_state[1]};
        5'h0e: read_value = {26'd0, worker_open[2], worker_idle[2], 1'b0, worker_ctrl_state[2]};
        5'h0f: read_value = {26'd0, worker_open[3], worker_idle[3], 1'b0, worker_ctrl_state[3]};
        ADDR_FRAG_PKTS[4:0]: read_value = frag_count;
        ADDR_PUNT_PKTS[4:0]: read_value = punt_count;
        ADDR_ERROR_PKTS[4:0]: read_value = error_count;
        default: read_value = '0;
      endcase
    end else if (select_mtu) begin
      read_value = {18'd0, mtu_value[index]};
    end else if (select_rx) begin
      read_value = rx_counts[32*index +: 32];
    end else if (select_tx) begin
      read_value = tx_counts[32*index +: 32];
    end
  end

  // Hold the read data until the next request
  frg_clock_gate u_access_gate (
    .clk         (clk),
    .enable      (access),
    .test_enable (scan_en),
    .gclk        (access_clk)
  );

  always_ff @(posedge access_clk) begin
    response_rdata <= write ? 32'd0 : read_value;
  end

endmodule
