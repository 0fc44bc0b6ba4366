`timescale 1ps / 1ps

module bank_four_state_tb;
  import bank_pkg::*;

  localparam int CLK_LOW_PS = 445;
  localparam int CLK_HIGH_PS = 444;
  localparam int DRIVE_DELAY_PS = 200;
  localparam int RESET_CYCLES = 8;
  localparam int IDLE_CYCLES = 400;
  localparam int TAIL_CYCLES = 100;
  localparam int TIMEOUT_CYCLES = 2000;
  localparam int REPORT_LIMIT = 20;

  localparam logic [AXI_ADDR_W-1:0] STATUS_ADDRESS = 8'h40;
  localparam logic [AXI_ADDR_W-1:0] CE_COUNT_ADDRESS = 8'h44;
  localparam logic [AXI_ADDR_W-1:0] INJECT_ADDRESS = 8'h50;
  localparam logic [AXI_ADDR_W-1:0] UNMAPPED_ADDRESS = 8'h60;

  logic                   clk = 1'b0;
  logic                   axi_clk = 1'b0;
  logic                   rst_n = 1'b0;
  logic                   axi_rst_n = 1'b0;

  logic                   req0_valid = 1'b0;
  logic                   req0_ready;
  logic [SET_W-1:0]       req0_set = '0;
  logic [WAY_W-1:0]       req0_way = '0;
  logic [CHUNK_W-1:0]     req0_chunk = '0;
  logic [ID_W-1:0]        req0_id = '0;

  logic                   req1_valid = 1'b0;
  logic                   req1_ready;
  logic                   req1_op = 1'b0;
  logic [SET_W-1:0]       req1_set = '0;
  logic [WAY_W-1:0]       req1_way = '0;
  logic [CHUNK_W-1:0]     req1_chunk = '0;
  logic [ID_W-1:0]        req1_id = '0;
  logic [DATA_W-1:0]      fill_data = '0;

  logic                   ret0_valid;
  logic [DATA_W-1:0]      ret0_data;
  logic [CHUNK_W-1:0]     ret0_chunk;
  logic [ID_W-1:0]        ret0_id;
  logic                   ret0_corrected;
  logic                   ret0_uncorrectable;
  logic                   ret1_valid;
  logic [DATA_W-1:0]      ret1_data;
  logic [CHUNK_W-1:0]     ret1_chunk;
  logic [ID_W-1:0]        ret1_id;
  logic                   ret1_corrected;
  logic                   ret1_uncorrectable;

  logic                   s_axi_awvalid = 1'b0;
  logic                   s_axi_awready;
  logic [AXI_ADDR_W-1:0]  s_axi_awaddr = '0;
  logic                   s_axi_wvalid = 1'b0;
  logic                   s_axi_wready;
  logic [AXI_DATA_W-1:0]  s_axi_wdata = '0;
  logic [3:0]             s_axi_wstrb = '0;
  logic                   s_axi_bvalid;
  logic                   s_axi_bready = 1'b0;
  logic [1:0]             s_axi_bresp;
  logic                   s_axi_arvalid = 1'b0;
  logic                   s_axi_arready;
  logic [AXI_ADDR_W-1:0]  s_axi_araddr = '0;
  logic                   s_axi_rvalid;
  logic                   s_axi_rready = 1'b0;
  logic [AXI_DATA_W-1:0]  s_axi_rdata;
  logic [1:0]             s_axi_rresp;

  logic [MESH_W-1:0]      mesh_east_in = '0;
  logic [MESH_W-1:0]      mesh_east_out;
  logic [MESH_W-1:0]      mesh_west_in = '0;
  logic [MESH_W-1:0]      mesh_west_out;

  logic                   scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  bank dut (.*);

  // clocks
  // axi_clk is clk divided by two, toggled in the same time step as each
  // rising edge of clk so that the two domains never race
  initial begin
    forever begin
      #(CLK_LOW_PS);
      clk = 1'b1;
      axi_clk = !axi_clk;
      #(CLK_HIGH_PS);
      clk = 1'b0;
    end
  end

  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // unknown checks
  // outputs are sampled at the falling edge of clk, where every register
  // output has settled and no input changes
  bit core_checked = 1'b0;
  bit axi_checked = 1'b0;
  int unknown_count = 0;
  int sample_count = 0;
  int port0_beats = 0;
  int port1_beats = 0;
  int corrected_count = 0;

  task automatic expect_known(input string name, input logic [DATA_W-1:0] value, input bit active);
    if (active && $isunknown(value)) begin
      unknown_count++;
      if (unknown_count <= REPORT_LIMIT) begin
        $display("ERROR cycle %0d: %s is unknown (%0h)", cycle, name, value);
      end
    end
  endtask

  always @(negedge clk) begin
    if (core_checked) begin
      sample_count++;
      expect_known("req0_ready", req0_ready, 1'b1);
      expect_known("req1_ready", req1_ready, 1'b1);
      expect_known("ret0_valid", ret0_valid, 1'b1);
      expect_known("ret0_corrected", ret0_corrected, 1'b1);
      expect_known("ret0_uncorrectable", ret0_uncorrectable, 1'b1);
      expect_known("ret1_valid", ret1_valid, 1'b1);
      expect_known("ret1_corrected", ret1_corrected, 1'b1);
      expect_known("ret1_uncorrectable", ret1_uncorrectable, 1'b1);
      expect_known("ret0_data", ret0_data, ret0_valid === 1'b1);
      expect_known("ret0_chunk", ret0_chunk, ret0_valid === 1'b1);
      expect_known("ret0_id", ret0_id, ret0_valid === 1'b1);
      expect_known("ret1_data", ret1_data, ret1_valid === 1'b1);
      expect_known("ret1_chunk", ret1_chunk, ret1_valid === 1'b1);
      expect_known("ret1_id", ret1_id, ret1_valid === 1'b1);
      expect_known("mesh_east_out[0]", mesh_east_out[0], 1'b1);
      expect_known("mesh_west_out[0]", mesh_west_out[0], 1'b1);
      expect_known("scan_out", scan_out, 1'b1);
      port0_beats += (ret0_valid === 1'b1);
      port1_beats += (ret1_valid === 1'b1);
      corrected_count += (ret0_valid === 1'b1 && ret0_corrected === 1'b1);
      corrected_count += (ret1_valid === 1'b1 && ret1_corrected === 1'b1);
    end
    if (axi_checked) begin
      expect_known("s_axi_awready", s_axi_awready, 1'b1);
      expect_known("s_axi_wready", s_axi_wready, 1'b1);
      expect_known("s_axi_bvalid", s_axi_bvalid, 1'b1);
      expect_known("s_axi_bresp", s_axi_bresp, 1'b1);
      expect_known("s_axi_arready", s_axi_arready, 1'b1);
      expect_known("s_axi_rvalid", s_axi_rvalid, 1'b1);
      expect_known("s_axi_rresp", s_axi_rresp, 1'b1);
      expect_known("s_axi_rdata", s_axi_rdata, s_axi_rvalid === 1'b1);
    end
  end

  task automatic report(input bit timed_out);
    $display("%0d cycles checked, beats %0d and %0d, %0d corrected", sample_count, port0_beats, port1_beats,
             corrected_count);
    if (unknown_count != 0) begin
      $display("FOUR-STATE FAIL: %0d unknown control or data samples", unknown_count);
    end else if (timed_out) begin
      $display("FOUR-STATE FAIL: timeout after %0d cycles", TIMEOUT_CYCLES);
    end else if (port0_beats != CHUNKS || port1_beats != CHUNKS || corrected_count != 1) begin
      $display("FOUR-STATE FAIL: expected %0d beats per port and one corrected beat", CHUNKS);
    end else begin
      $display("FOUR-STATE PASS");
    end
    $finish;
  endtask

  // drivers
  task automatic core_step();
    @(posedge clk);
    #(DRIVE_DELAY_PS);
  endtask

  task automatic axi_step();
    @(posedge axi_clk);
    #(DRIVE_DELAY_PS);
  endtask

  // a transfer happens at the edge after a cycle in which ready is seen,
  // since no ready output depends on its valid in the same cycle
  task automatic read_line(input logic [SET_W-1:0] set, input logic [WAY_W-1:0] way,
                           input logic [CHUNK_W-1:0] chunk, input logic [ID_W-1:0] id);
    req0_valid = 1'b1;
    req0_set = set;
    req0_way = way;
    req0_chunk = chunk;
    req0_id = id;
    while (req0_ready !== 1'b1) begin
      core_step();
    end
    core_step();
    req0_valid = 1'b0;
    req0_set = '0;
    req0_way = '0;
    req0_chunk = '0;
    req0_id = '0;
  endtask

  task automatic port1_transfer(input logic op, input logic [SET_W-1:0] set, input logic [WAY_W-1:0] way,
                                input logic [CHUNK_W-1:0] chunk, input logic [ID_W-1:0] id,
                                input logic [DATA_W-1:0] data);
    req1_valid = 1'b1;
    req1_op = op;
    req1_set = set;
    req1_way = way;
    req1_chunk = chunk;
    req1_id = id;
    fill_data = data;
    while (req1_ready !== 1'b1) begin
      core_step();
    end
    core_step();
    req1_valid = 1'b0;
    req1_op = 1'b0;
    req1_set = '0;
    req1_way = '0;
    req1_chunk = '0;
    req1_id = '0;
    fill_data = '0;
  endtask

  task automatic fill_line(input logic [SET_W-1:0] set, input logic [WAY_W-1:0] way);
    for (int chunk = 0; chunk < CHUNKS; chunk++) begin
      port1_transfer(1'b1, set, way, CHUNK_W'(chunk), '0, {8{set, way, CHUNK_W'(chunk), 20'h5a5a5}});
    end
  endtask

  task automatic axi_write(input logic [AXI_ADDR_W-1:0] address, input logic [AXI_DATA_W-1:0] data);
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = address;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hf;
    while (s_axi_awready !== 1'b1 || s_axi_wready !== 1'b1) begin
      axi_step();
    end
    axi_step();
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 1'b1;
    while (s_axi_bvalid !== 1'b1) begin
      axi_step();
    end
    $display("cycle %0d: write 0x%h to 0x%h, bresp %b", cycle, data, address, s_axi_bresp);
    axi_step();
    s_axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [AXI_ADDR_W-1:0] address);
    s_axi_arvalid = 1'b1;
    s_axi_araddr = address;
    while (s_axi_arready !== 1'b1) begin
      axi_step();
    end
    axi_step();
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_rready = 1'b1;
    while (s_axi_rvalid !== 1'b1) begin
      axi_step();
    end
    $display("cycle %0d: read 0x%h from 0x%h, rresp %b", cycle, s_axi_rdata, address, s_axi_rresp);
    axi_step();
    s_axi_rready = 1'b0;
  endtask

  // power-up and joint reset
  // both resets are low from time 0 for 8 clk cycles, which is 4 axi_clk
  // cycles, the shortest that also resets the register file
  initial begin
    repeat (RESET_CYCLES) begin
      @(posedge clk);
    end
    #(DRIVE_DELAY_PS);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    fork
      begin
        @(posedge clk);
        core_checked = 1'b1;
      end
      begin
        @(posedge axi_clk);
        axi_checked = 1'b1;
      end
    join
    $display("cycle %0d: both resets released", cycle);

    // idle inputs
    repeat (IDLE_CYCLES) begin
      core_step();
    end
    $display("cycle %0d: %0d idle cycles done", cycle, IDLE_CYCLES);

    // requests
    // the one-shot inverts data bit 3 of the first fill chunk, so one beat
    // carries the corrected flag
    axi_write(INJECT_ADDRESS, 32'h0000_0031);
    core_step();
    fill_line(6'd5, 4'd2);
    fill_line(6'd9, 4'd7);
    fork
      read_line(6'd5, 4'd2, 2'd2, 8'h11);
      port1_transfer(1'b0, 6'd9, 4'd7, 2'd1, 8'h22, '0);
    join
    read_line(6'd1, 4'd13, 2'd0, 8'h33);
    repeat (20) begin
      core_step();
    end
    axi_read(STATUS_ADDRESS);
    axi_read(CE_COUNT_ADDRESS);
    axi_read(UNMAPPED_ADDRESS);

    repeat (TAIL_CYCLES) begin
      core_step();
    end

    report(1'b0);
  end

  initial begin
    repeat (TIMEOUT_CYCLES) begin
      @(posedge clk);
    end
    report(1'b1);
  end

endmodule
