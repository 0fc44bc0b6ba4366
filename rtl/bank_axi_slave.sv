module bank_axi_slave
  import bank_pkg::*;
(
  input  logic                  clk,
  input  logic                  axi_clk,
  input  logic                  axi_reset,

  // axi4-lite slave
  input  logic                  s_axi_awvalid,
  output logic                  s_axi_awready,
  input  logic [AXI_ADDR_W-1:0] s_axi_awaddr,
  input  logic                  s_axi_wvalid,
  output logic                  s_axi_wready,
  input  logic [AXI_DATA_W-1:0] s_axi_wdata,
  input  logic [3:0]            s_axi_wstrb,
  output logic                  s_axi_bvalid,
  input  logic                  s_axi_bready,
  output logic [1:0]            s_axi_bresp,
  input  logic                  s_axi_arvalid,
  output logic                  s_axi_arready,
  input  logic [AXI_ADDR_W-1:0] s_axi_araddr,
  output logic                  s_axi_rvalid,
  input  logic                  s_axi_rready,
  output logic [AXI_DATA_W-1:0] s_axi_rdata,
  output logic [1:0]            s_axi_rresp,

  // register file on the core clock
  output logic                  write_enable,
  output logic [AXI_ADDR_W-1:0] write_address,
  output logic [AXI_DATA_W-1:0] write_data,
  output logic [3:0]            write_strobe,
  input  logic                  write_error,
  output logic [AXI_ADDR_W-1:0] read_address,
  input  logic [AXI_DATA_W-1:0] read_data,
  input  logic                  read_error
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // write channel
  logic                  write_ready_q;
  logic                  write_pending_q;
  logic                  write_toggle_q;
  logic                  write_seen_q;
  logic                  bvalid_q;
  logic [1:0]            bresp_q;
  logic                  write_done;
  logic                  write_start;

  // handshake outputs are off from the first cycle of the axi reset
  assign s_axi_awready = write_ready_q && !axi_reset;
  assign s_axi_wready = write_ready_q && !axi_reset;
  assign s_axi_bvalid = bvalid_q && !axi_reset;
  assign s_axi_bresp = bresp_q;

  // aw and w are taken together on the edge after both are seen, since
  // ready is registered and a master holds valid until the handshake
  assign write_done = write_pending_q && (write_seen_q == write_toggle_q);

  // a master drops both valids as its reset starts, so the registered ready
  // alone is no handshake
  assign write_start = write_ready_q && s_axi_awvalid && s_axi_wvalid;

  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      write_ready_q <= 1'b0;
      write_pending_q <= 1'b0;
      write_toggle_q <= 1'b0;
      bvalid_q <= 1'b0;
      bresp_q <= RESP_OKAY;
    end else begin
      write_ready_q <= !write_ready_q && !write_pending_q && !bvalid_q && s_axi_awvalid && s_axi_wvalid;
      if (write_start) begin
        write_pending_q <= 1'b1;
        write_toggle_q <= !write_toggle_q;
      end else if (write_done) begin
        write_pending_q <= 1'b0;
        bvalid_q <= 1'b1;
        bresp_q <= write_error ? RESP_SLVERR : RESP_OKAY;
      end else if (s_axi_bready) begin
        bvalid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge axi_clk) begin
    if (write_start) begin
      write_address <= s_axi_awaddr;
      write_data <= s_axi_wdata;
      write_strobe <= s_axi_wstrb;
    end
  end

  // core side of the write handshake, in the axi reset scope
  // the toggle and the captured write are timed as single-cycle paths, since
  // axi_clk is clk divided by two with aligned edges
  assign write_enable = (write_toggle_q != write_seen_q) && !axi_reset;

  always_ff @(posedge clk) begin
    if (axi_reset) begin
      write_seen_q <= 1'b0;
    end else begin
      write_seen_q <= write_toggle_q;
    end
  end

  // read channel
  // the register file is sampled directly on the address handshake
  logic                  read_ready_q;
  logic                  rvalid_q;
  logic [1:0]            rresp_q;
  logic                  read_start;

  assign s_axi_arready = read_ready_q && !axi_reset;
  assign s_axi_rvalid = rvalid_q && !axi_reset;
  assign s_axi_rresp = rresp_q;
  assign read_address = s_axi_araddr;
  assign read_start = read_ready_q && s_axi_arvalid;

  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      read_ready_q <= 1'b0;
      rvalid_q <= 1'b0;
      rresp_q <= RESP_OKAY;
    end else if (read_start) begin
      read_ready_q <= 1'b0;
      rvalid_q <= 1'b1;
      rresp_q <= read_error ? RESP_SLVERR : RESP_OKAY;
    end else begin
      read_ready_q <= !rvalid_q || s_axi_rready;
      rvalid_q <= rvalid_q && !s_axi_rready;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (read_start) begin
      s_axi_rdata <= read_data;
    end
  end

endmodule
