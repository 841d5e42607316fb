// AHB-Lite slave, bus side

module frg_ctrl_ahb (
  input  logic        hclk,
  input  logic        hreset_sync_n,
  input  logic        scan_en,
  input  logic        clk_reset_n,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic        ahb_transfer,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [13:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  output logic        request,
  output logic [9:0]  request_address,
  output logic        request_write,
  output logic [13:0] request_wdata,
  input  logic        acknowledge,
  input  logic [31:0] response_rdata
);

  typedef enum logic [2:0] {
    IDLE,
    WRITE_DATA,
    ISSUE,
    WAIT_ACK,
    ERROR_FIRST,
    ERROR_SECOND
  } bus_state_t;

  bus_state_t  state;
  logic        hreadyout_q;
  logic        hresp_q;
  logic [31:0] hrdata_q;
  logic        acknowledge_sync;
  logic        clk_reset_sync_n;
  logic        clk_in_reset;
  logic        address_phase;
  logic        transfer_legal;
  logic [9:0]  bus_address;
  logic        bus_write;
  logic [13:0] bus_wdata;
  logic        handshake_idle;
  logic        issue;
  logic        accepted_in_reset;
  logic        complete;
  logic        address_clk;
  logic        wdata_clk;
  logic        issue_clk;
  logic        hrdata_clk;

  // Synchronize the acknowledge and the core reset
  frg_sync2 #(.WIDTH(1)) u_sync_acknowledge (
    .clk (hclk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  frg_sync2 #(.WIDTH(1)) u_sync_clk_reset (
    .clk (hclk),
    .d   (clk_reset_n),
    .q   (clk_reset_sync_n)
  );

  assign clk_in_reset = ~clk_reset_sync_n;

  // Decode the address phase
  assign address_phase = ahb_hsel & ahb_transfer & ahb_hready & hreadyout_q;
  assign transfer_legal = (ahb_hsize == 3'd2) & (ahb_haddr[1:0] == 2'b00) & ~clk_in_reset;

  // Capture address, control and write data
  frg_clock_gate u_address_gate (
    .clk         (hclk),
    .enable      (address_phase),
    .test_enable (scan_en),
    .gclk        (address_clk)
  );

  always_ff @(posedge address_clk) begin
    bus_address <= ahb_haddr[11:2];
    bus_write <= ahb_hwrite;
  end

  frg_clock_gate u_wdata_gate (
    .clk         (hclk),
    .enable      (state == WRITE_DATA),
    .test_enable (scan_en),
    .gclk        (wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    bus_wdata <= ahb_hwdata;
  end

  // Start a request only with the handshake at rest
  assign handshake_idle = ~request & ~acknowledge_sync;
  assign issue = (state == ISSUE) & hreset_sync_n & ~clk_in_reset & handshake_idle;

  // Hold the crossing inputs from the request until the next one
  frg_clock_gate u_issue_gate (
    .clk         (hclk),
    .enable      (issue),
    .test_enable (scan_en),
    .gclk        (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    request_address <= bus_address;
    request_write <= bus_write;
    request_wdata <= bus_wdata;
  end

  // Raise the request and drop it on the acknowledge
  // hresetn leaves the request alone, so a request in flight completes in the
  // background and its acknowledge can never be taken for a later one. Only a
  // core reset, which clears the acknowledge, drops it early.
  always_ff @(posedge hclk) begin
    if (clk_in_reset) begin
      request <= 1'b0;
    end else if (issue) begin
      request <= 1'b1;
    end else if (acknowledge_sync) begin
      request <= 1'b0;
    end
  end

  // Return the read data
  assign complete = (state == WAIT_ACK) & hreset_sync_n & ~clk_in_reset & acknowledge_sync;

  frg_clock_gate u_hrdata_gate (
    .clk         (hclk),
    .enable      (complete | ~hreset_sync_n),
    .test_enable (scan_en),
    .gclk        (hrdata_clk)
  );

  always_ff @(posedge hrdata_clk) begin
    if (!hreset_sync_n) begin
      hrdata_q <= '0;
    end else begin
      hrdata_q <= response_rdata;
    end
  end

  // Remember an address phase taken during the reset
  always_ff @(posedge hclk) begin
    accepted_in_reset <= ~hreset_sync_n & address_phase;
  end

  // Run the transfer state machine
  // The synchronized reset abandons the transfer in progress. The master is
  // idle while hresetn is asserted, so in reset the next state rests on the
  // inputs alone and any power-up state leads to IDLE. A transfer whose
  // address phase falls in the two cycles between the release of hresetn and
  // the release of the synchronized reset is taken and issued once the reset
  // ends, because the master may already be running.
  always_ff @(posedge hclk) begin
    if (!hreset_sync_n) begin
      if (address_phase) begin
        hreadyout_q <= 1'b0;
        hresp_q <= ~transfer_legal;
        if (!transfer_legal) begin
          state <= ERROR_FIRST;
        end else if (ahb_hwrite) begin
          state <= WRITE_DATA;
        end else begin
          state <= ISSUE;
        end
      end else if (accepted_in_reset && state == ERROR_FIRST) begin
        hreadyout_q <= 1'b1;
        state <= ERROR_SECOND;
      end else if (accepted_in_reset) begin
        state <= ISSUE;
      end else begin
        hreadyout_q <= 1'b1;
        hresp_q <= 1'b0;
        state <= IDLE;
      end
    end else begin
      case (state)
        IDLE, ERROR_SECOND: begin
          hreadyout_q <= 1'b1;
          hresp_q <= 1'b0;
          state <= IDLE;
          if (address_phase) begin
            hreadyout_q <= 1'b0;
            if (!transfer_legal) begin
              hresp_q <= 1'b1;
              state <= ERROR_FIRST;
            end else if (ahb_hwrite) begin
              state <= WRITE_DATA;
            end else begin
              state <= ISSUE;
            end
          end
        end

        ERROR_FIRST: begin
          hreadyout_q <= 1'b1;
          state <= ERROR_SECOND;
        end

        WRITE_DATA: begin
          state <= ISSUE;
        end

        ISSUE: begin
          if (clk_in_reset) begin
            hresp_q <= 1'b1;
            state <= ERROR_FIRST;
          end else if (issue) begin
            state <= WAIT_ACK;
          end
        end

        WAIT_ACK: begin
          if (clk_in_reset) begin
            hresp_q <= 1'b1;
            state <= ERROR_FIRST;
          end else if (acknowledge_sync) begin
            hreadyout_q <= 1'b1;
            state <= IDLE;
          end
        end

        default: begin
          hreadyout_q <= 1'b1;
          hresp_q <= 1'b0;
          state <= IDLE;
        end
      endcase
    end
  end

  assign ahb_hreadyout = hreadyout_q;
  assign ahb_hresp = hresp_q;
  assign ahb_hrdata = hrdata_q;

endmodule
