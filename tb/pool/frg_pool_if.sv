// Pool bench signals

interface frg_pool_if;

  logic         clk = 1'b0;
  logic         hclk = 1'b0;
  logic         rst_n = 1'b1;
  logic         hresetn = 1'b1;

  logic         in_valid = 1'b0;
  logic         in_ready;
  logic [511:0] in_data = '0;
  logic         in_sop = 1'b0;
  logic         in_eop = 1'b0;
  logic [5:0]   in_bytes = '0;
  logic [3:0]   in_port = '0;

  logic         eg_valid;
  logic [511:0] eg_data;
  logic         eg_sop;
  logic         eg_eop;
  logic [5:0]   eg_bytes;
  logic [3:0]   eg_port;
  logic         eg_punt;
  logic         eg_error;
  logic [15:0]  eg_credit = '0;

  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = '0;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [2:0]   ahb_hburst = '0;
  logic [3:0]   ahb_hprot = 4'b0011;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;

  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;

  // The only slave on the bus drives its own HREADY
  assign ahb_hready = ahb_hreadyout;

endinterface
