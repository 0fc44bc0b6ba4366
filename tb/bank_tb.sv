module bank_tb;

  import bank_pkg::*;
  import bank_ecc_pkg::*;
  import bank_storage_pkg::*;
  import register_file_pkg::*;
  import bank_model_pkg::*;
  import return_scoreboard_pkg::*;

  typedef logic [CHUNKS-1:0][DATA_W-1:0] line_data_t;

  typedef struct {
    int         start;
    bit         op;
    int         set;
    int         way;
    int         chunk;
    int         id;
    chunk_t     data;
    int         tag;
  } request_t;

  typedef struct {
    bit          write;
    int          address;
    logic [31:0] data;
    logic [3:0]  strb;
    int          delay;
    int          tag;
  } axi_op_t;

  typedef struct {
    bit          done;
    bit          aborted;
    logic [1:0]  resp;
    logic [31:0] data;
    int          start_cycle;
    int          handshake_cycle;
    int          bvalid_cycle;
    int          response_cycle;
  } axi_result_t;

  // clocks and resets
  real  period_ns = 0.889;
  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;

  // request ports
  logic                 req0_valid = 1'b0;
  logic                 req0_ready;
  logic [SET_W-1:0]     req0_set = '0;
  logic [WAY_W-1:0]     req0_way = '0;
  logic [CHUNK_W-1:0]   req0_chunk = '0;
  logic [ID_W-1:0]      req0_id = '0;
  logic                 req1_valid = 1'b0;
  logic                 req1_ready;
  logic                 req1_op = 1'b0;
  logic [SET_W-1:0]     req1_set = '0;
  logic [WAY_W-1:0]     req1_way = '0;
  logic [CHUNK_W-1:0]   req1_chunk = '0;
  logic [ID_W-1:0]      req1_id = '0;
  logic [DATA_W-1:0]    fill_data = '0;

  // return ports
  logic                 ret0_valid;
  logic [DATA_W-1:0]    ret0_data;
  logic [CHUNK_W-1:0]   ret0_chunk;
  logic [ID_W-1:0]      ret0_id;
  logic                 ret0_corrected;
  logic                 ret0_uncorrectable;
  logic                 ret1_valid;
  logic [DATA_W-1:0]    ret1_data;
  logic [CHUNK_W-1:0]   ret1_chunk;
  logic [ID_W-1:0]      ret1_id;
  logic                 ret1_corrected;
  logic                 ret1_uncorrectable;

  // axi4-lite
  logic                  s_axi_awvalid = 1'b0;
  logic                  s_axi_awready;
  logic [AXI_ADDR_W-1:0] s_axi_awaddr = '0;
  logic                  s_axi_wvalid = 1'b0;
  logic                  s_axi_wready;
  logic [AXI_DATA_W-1:0] s_axi_wdata = '0;
  logic [3:0]            s_axi_wstrb = '0;
  logic                  s_axi_bvalid;
  logic                  s_axi_bready = 1'b0;
  logic [1:0]            s_axi_bresp;
  logic                  s_axi_arvalid = 1'b0;
  logic                  s_axi_arready;
  logic [AXI_ADDR_W-1:0] s_axi_araddr = '0;
  logic                  s_axi_rvalid;
  logic                  s_axi_rready = 1'b0;
  logic [AXI_DATA_W-1:0] s_axi_rdata;
  logic [1:0]            s_axi_rresp;

  // valids drop in the cycle axi_rst_n falls, as an AXI master's must
  // this is an edge procedure, because Verilator updated an assign from the
  // pin only at clk edges
  always @(negedge axi_rst_n) begin
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
  end

  // mesh and scan
  logic [MESH_W-1:0]      mesh_east_in = '0;
  logic [MESH_W-1:0]      mesh_east_out;
  logic [MESH_W-1:0]      mesh_west_in = '0;
  logic [MESH_W-1:0]      mesh_west_out;
  logic                   scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  bank dut (.*);

  // bench state
  string            test_name = "workload";
  int               seed = 1;
  int               cycle = 0;
  int               cycle_limit = 200000;
  bit               trace = 1'b0;
  int               errors = 0;
  bit               finished = 1'b0;
  bit               shifting = 1'b0;
  bit               shift_clocks = 1'b0;
  event             edge_done;

  register_file     registers;
  bank_model        model;
  return_scoreboard scoreboard [2];

  request_t         port_queue [2][$];
  bit               presenting [2] = '{1'b0, 1'b0};
  request_t         presented [2];
  int               accepted_cycle [int];
  int               next_tag = 1;
  int               next_id = 1;
  int               tag_id [int];
  int               accepted_count [2] = '{0, 0};

  logic [3:0]       core_history = 4'b0000;
  logic [3:0]       axi_history = 4'b0000;
  bit               core_applied = 1'b1;
  bit               core_ready_allowed = 1'b0;
  int               core_high_cycle = 0;
  int               axi_high_cycle = 0;
  int               both_low = 0;
  int               core_resets = 0;
  int               axi_resets = 0;
  int               register_resets = 0;
  bit               ret_checks = 1'b0;
  bit               ready_checks = 1'b0;
  bit               axi_checks = 1'b0;
  bit               mesh_checks = 1'b0;
  logic [MESH_W-1:0] east_sampled = '0;
  logic [MESH_W-1:0] west_sampled = '0;
  int               mesh_flits = 0;
  int               mesh_reset_flits = 0;

  int               window_start = -1;
  int               window_end = -1;
  int               window_beats [2] = '{0, 0};

  axi_op_t          axi_queue [2][$];
  int               axi_state [2] = '{0, 0};
  axi_op_t          axi_current [2];
  int               axi_wait [2] = '{0, 0};
  bit               axi_seen [2] = '{1'b0, 1'b0};
  logic [1:0]       axi_first_resp [2];
  logic [31:0]      axi_first_data;
  axi_result_t      axi_results [int];
  int               axi_writes = 0;
  int               axi_reads = 0;

  logic [2:0]       repair_seen [WAYS];
  line_data_t       golden [WAYS][SETS];
  bit               golden_valid [WAYS][SETS];

  function automatic void fail(string text);
    errors++;
    if (errors <= 60) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
  endfunction

  function automatic chunk_t random_chunk();
    chunk_t value;
    for (int i = 0; i < DATA_W / 32; i++) begin
      value[i * 32 +: 32] = $urandom;
    end
    return value;
  endfunction

  function automatic line_data_t random_line();
    line_data_t line;
    for (int k = 0; k < CHUNKS; k++) begin
      line[k] = random_chunk();
    end
    return line;
  endfunction

  function automatic logic [MESH_W-1:0] random_flit();
    logic [MESH_W-1:0] flit;
    for (int i = 0; i < MESH_W / 32; i++) begin
      flit[i * 32 +: 32] = $urandom;
    end
    return flit;
  endfunction

  function automatic int new_id();
    next_id = (next_id + 1) % 256;
    return next_id;
  endfunction

  // clock generation
  initial begin
    int period_ps;
    int high_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = int'(period_ns * 1000.0);
    high_ps = period_ps / 2;
    forever begin
      if (shift_clocks) begin
        #2.5;
        clk = 1'b1;
        axi_clk = 1'b1;
        #2.5;
        clk = 1'b0;
        axi_clk = 1'b0;
      end else begin
        #((period_ps - high_ps) / 1000.0);
        clk = 1'b1;
        axi_clk = ~axi_clk;
        #(high_ps / 1000.0);
        clk = 1'b0;
      end
    end
  end

  // port driver
  task automatic drive_ports();
    for (int port = 0; port < 2; port++) begin
      presenting[port] = 1'b0;
      if (port_queue[port].size() > 0 && port_queue[port][0].start <= cycle + 1) begin
        presenting[port] = 1'b1;
        presented[port] = port_queue[port][0];
      end
    end
    if (presenting[0]) begin
      req0_valid <= 1'b1;
      req0_set <= presented[0].set[SET_W-1:0];
      req0_way <= presented[0].way[WAY_W-1:0];
      req0_chunk <= presented[0].chunk[CHUNK_W-1:0];
      req0_id <= presented[0].id[ID_W-1:0];
    end else begin
      req0_valid <= 1'b0;
      req0_set <= SET_W'($urandom);
      req0_way <= WAY_W'($urandom);
      req0_chunk <= CHUNK_W'($urandom);
      req0_id <= ID_W'($urandom);
    end
    if (presenting[1]) begin
      req1_valid <= 1'b1;
      req1_op <= presented[1].op;
      req1_set <= presented[1].set[SET_W-1:0];
      req1_way <= presented[1].way[WAY_W-1:0];
      req1_chunk <= presented[1].chunk[CHUNK_W-1:0];
      req1_id <= presented[1].id[ID_W-1:0];
      fill_data <= presented[1].data;
    end else begin
      req1_valid <= 1'b0;
      req1_op <= 1'($urandom);
      req1_set <= SET_W'($urandom);
      req1_way <= WAY_W'($urandom);
      req1_chunk <= CHUNK_W'($urandom);
      req1_id <= ID_W'($urandom);
      fill_data <= random_chunk();
    end
  endtask

  // axi master, one write and one read at a time
  task automatic axi_edge(bit awready, bit wready, bit bvalid, logic [1:0] bresp, bit arready, bit rvalid,
                          logic [31:0] rdata, logic [1:0] rresp);
    bit zero_required;
    axi_history = {axi_history[2:0], axi_rst_n};
    zero_required = !(axi_history[2] && axi_history[3]);
    if (axi_history[1:0] == 2'b01) begin
      axi_high_cycle = cycle;
    end
    if (axi_history[1:0] == 2'b10) begin
      axi_resets++;
    end

    if (axi_checks) begin
      if (zero_required && (awready || wready || arready || bvalid || rvalid)) begin
        fail($sformatf("axi outputs not 0 in reset: awready %0d wready %0d arready %0d bvalid %0d rvalid %0d",
                       awready, wready, arready, bvalid, rvalid));
      end
      if (awready != wready) begin
        fail($sformatf("awready %0d and wready %0d differ", awready, wready));
      end
    end

    // write channel
    if (axi_state[0] == 1) begin
      axi_wait[0]++;
      if (s_axi_awvalid && awready && wready) begin
        axi_state[0] = 2;
        axi_wait[0] = 0;
        axi_seen[0] = 1'b0;
        axi_results[axi_current[0].tag].handshake_cycle = cycle;
      end else if (axi_wait[0] > 200) begin
        fail($sformatf("axi write to %02h never accepted", axi_current[0].address));
        axi_state[0] = 3;
      end
    end else if (axi_state[0] == 2) begin
      axi_wait[0]++;
      if (bvalid) begin
        logic [1:0] expected;
        expected = register_file::mapped(axi_current[0].address) ? 2'b00 : 2'b10;
        if (!axi_seen[0]) begin
          axi_seen[0] = 1'b1;
          axi_first_resp[0] = bresp;
          axi_results[axi_current[0].tag].bvalid_cycle = cycle;
          if (bresp != expected) begin
            fail($sformatf("axi write to %02h bresp %0d, expected %0d", axi_current[0].address, bresp, expected));
          end
          registers.write(cycle, axi_current[0].address, axi_current[0].data, axi_current[0].strb,
                          axi_results[axi_current[0].tag].handshake_cycle);
          if (trace) begin
            $display("trace %0d: axi write %02h data %08h strb %b taken at %0d, bvalid", cycle,
                     axi_current[0].address, axi_current[0].data, axi_current[0].strb,
                     axi_results[axi_current[0].tag].handshake_cycle);
          end
          axi_writes++;
        end else if (bresp != axi_first_resp[0]) begin
          fail("axi bresp changed while bvalid");
        end
        if (s_axi_bready) begin
          axi_results[axi_current[0].tag].resp = bresp;
          axi_results[axi_current[0].tag].response_cycle = cycle;
          axi_results[axi_current[0].tag].done = 1'b1;
          axi_state[0] = 0;
        end
      end else if (axi_seen[0] && !zero_required) begin
        fail("axi bvalid dropped before bready");
      end else if (axi_wait[0] > 200) begin
        fail($sformatf("axi write to %02h got no response", axi_current[0].address));
        axi_state[0] = 3;
      end
    end else if (bvalid && axi_checks) begin
      fail("axi bvalid with no write outstanding");
    end

    // read channel
    if (axi_state[1] == 1) begin
      axi_wait[1]++;
      if (s_axi_arvalid && arready) begin
        axi_state[1] = 2;
        axi_wait[1] = 0;
        axi_seen[1] = 1'b0;
        axi_results[axi_current[1].tag].handshake_cycle = cycle;
      end else if (axi_wait[1] > 200) begin
        fail($sformatf("axi read of %02h never accepted", axi_current[1].address));
        axi_state[1] = 3;
      end
    end else if (axi_state[1] == 2) begin
      axi_wait[1]++;
      if (axi_checks && arready) begin
        fail($sformatf("axi arready while the read of %02h is in progress", axi_current[1].address));
      end
      if (rvalid) begin
        if (!axi_seen[1]) begin
          logic [1:0] expected;
          bit pending;
          expected = register_file::mapped(axi_current[1].address) ? 2'b00 : 2'b10;
          axi_seen[1] = 1'b1;
          axi_first_resp[1] = rresp;
          axi_first_data = rdata;
          if (rresp != expected) begin
            fail($sformatf("axi read of %02h rresp %0d, expected %0d", axi_current[1].address, rresp, expected));
          end
          pending = axi_state[0] == 2 && !axi_seen[0]
                    && register_file::index_of(axi_current[0].address)
                       == register_file::index_of(axi_current[1].address);
          if (!registers.acceptable(axi_current[1].address, rdata,
                                    axi_results[axi_current[1].tag].handshake_cycle - 2, cycle,
                                    pending, axi_current[0].data, axi_current[0].strb)) begin
            fail($sformatf("axi read of %02h returned %08h, model has %08h", axi_current[1].address, rdata,
                           register_file::mapped(axi_current[1].address)
                           ? registers.regs[register_file::index_of(axi_current[1].address)] : 32'h0));
          end
          registers.adopt(cycle, axi_current[1].address, rdata, axi_results[axi_current[1].tag].handshake_cycle - 2);
          if (trace) begin
            $display("trace %0d: axi read %02h returned %08h, taken at %0d", cycle, axi_current[1].address, rdata,
                     axi_results[axi_current[1].tag].handshake_cycle);
          end
          axi_reads++;
        end else if (rdata != axi_first_data || rresp != axi_first_resp[1]) begin
          fail("axi rdata or rresp changed while rvalid");
        end
        if (s_axi_rready) begin
          axi_results[axi_current[1].tag].resp = rresp;
          axi_results[axi_current[1].tag].data = rdata;
          axi_results[axi_current[1].tag].response_cycle = cycle;
          axi_results[axi_current[1].tag].done = 1'b1;
          axi_state[1] = 0;
        end
      end else if (axi_seen[1] && !zero_required) begin
        fail("axi rvalid dropped before rready");
      end else if (axi_wait[1] > 200) begin
        fail($sformatf("axi read of %02h got no data", axi_current[1].address));
        axi_state[1] = 3;
      end
    end else if (rvalid && axi_checks) begin
      fail("axi rvalid with no read outstanding");
    end

    // a request withdrawn by the reset pin is dropped, and responses are given
    // up once the reset is applied
    for (int channel = 0; channel < 2; channel++) begin
      if ((!axi_rst_n && axi_state[channel] == 1) || (zero_required && axi_state[channel] == 2)) begin
        if (channel == 0 && axi_state[0] == 2 && !axi_seen[0]) begin
          registers.either(cycle, axi_current[0].address, axi_current[0].data, axi_current[0].strb);
        end
        if (trace) begin
          $display("trace %0d: axi %s %02h data %08h strb %b cut in state %0d", cycle,
                   channel == 0 ? "write" : "read", axi_current[channel].address, axi_current[channel].data,
                   axi_current[channel].strb, axi_state[channel]);
        end
        axi_results[axi_current[channel].tag].aborted = 1'b1;
        axi_results[axi_current[channel].tag].done = 1'b1;
        axi_state[channel] = 0;
      end
    end
    for (int channel = 0; channel < 2; channel++) begin
      if (axi_state[channel] == 3) begin
        axi_results[axi_current[channel].tag].aborted = 1'b1;
        axi_results[axi_current[channel].tag].done = 1'b1;
        axi_state[channel] = 0;
      end
    end

    // start the next operations
    if (axi_rst_n) begin
      for (int channel = 0; channel < 2; channel++) begin
        if (axi_state[channel] == 0 && axi_queue[channel].size() > 0) begin
          axi_current[channel] = axi_queue[channel].pop_front();
          axi_results[axi_current[channel].tag].start_cycle = cycle;
          axi_state[channel] = 1;
          axi_wait[channel] = 0;
        end
      end
    end

    s_axi_awvalid <= axi_state[0] == 1;
    s_axi_wvalid <= axi_state[0] == 1;
    if (axi_state[0] == 1) begin
      s_axi_awaddr <= axi_current[0].address[AXI_ADDR_W-1:0];
      s_axi_wdata <= axi_current[0].data;
      s_axi_wstrb <= axi_current[0].strb;
    end else begin
      s_axi_awaddr <= AXI_ADDR_W'($urandom);
      s_axi_wdata <= $urandom;
      s_axi_wstrb <= 4'($urandom);
    end
    s_axi_bready <= axi_state[0] == 2 && axi_wait[0] >= axi_current[0].delay;
    s_axi_arvalid <= axi_state[1] == 1;
    if (axi_state[1] == 1) begin
      s_axi_araddr <= axi_current[1].address[AXI_ADDR_W-1:0];
    end else begin
      s_axi_araddr <= AXI_ADDR_W'($urandom);
    end
    s_axi_rready <= axi_state[1] == 2 && axi_wait[1] >= axi_current[1].delay;
  endtask

  // one core clock edge: sample, check, update the model, drive
  task automatic on_edge();
    bit ready [2];
    bit valid [2];
    chunk_t data [2];
    int chunk [2];
    int id [2];
    bit corrected [2];
    bit uncorrectable [2];
    beat_info_t info [2];
    logic [MESH_W-1:0] east_out;
    logic [MESH_W-1:0] west_out;
    bit axi_rise;
    bit aw_ready;
    bit w_ready;
    bit b_valid;
    logic [1:0] b_resp;
    bit ar_ready;
    bit r_valid;
    logic [31:0] r_data;
    logic [1:0] r_resp;

    cycle++;
    ready[0] = req0_ready;
    ready[1] = req1_ready;
    valid[0] = ret0_valid;
    valid[1] = ret1_valid;
    data[0] = ret0_data;
    data[1] = ret1_data;
    chunk[0] = int'(ret0_chunk);
    chunk[1] = int'(ret1_chunk);
    id[0] = int'(ret0_id);
    id[1] = int'(ret1_id);
    corrected[0] = ret0_corrected;
    corrected[1] = ret1_corrected;
    uncorrectable[0] = ret0_uncorrectable;
    uncorrectable[1] = ret1_uncorrectable;
    east_out = mesh_east_out;
    west_out = mesh_west_out;
    axi_rise = axi_clk;
    aw_ready = s_axi_awready;
    w_ready = s_axi_wready;
    b_valid = s_axi_bvalid;
    b_resp = s_axi_bresp;
    ar_ready = s_axi_arready;
    r_valid = s_axi_rvalid;
    r_data = s_axi_rdata;
    r_resp = s_axi_rresp;

    if (cycle > cycle_limit) begin
      fail("watchdog: cycle limit reached");
      finish();
    end

    // core reset as the synchronizer sees it
    core_history = {core_history[2:0], rst_n};
    core_applied = !core_history[2];
    core_ready_allowed = core_history[2] && core_history[3];
    if (core_history[1:0] == 2'b01) begin
      core_high_cycle = cycle;
    end
    if (core_history[1:0] == 2'b10) begin
      core_resets++;
    end
    if (trace && (core_history[1:0] == 2'b10 || core_history[1:0] == 2'b01)) begin
      $display("trace %0d: rst_n sampled %0d", cycle, rst_n);
    end
    if (trace && axi_rise && axi_history[0] != axi_rst_n) begin
      $display("trace %0d: axi_rst_n sampled %0d", cycle, axi_rst_n);
    end

    // register file reset needs both pins low together
    if (!rst_n && !axi_rst_n) begin
      both_low++;
      if (both_low == 8) begin
        // lines of a way whose pointer was disabled stay known, because the
        // index of a disabled pointer moves no chunk
        for (int way = 0; way < WAYS; way++) begin
          if (!registers.repair_known(way) || registers.repair_enable(way)) begin
            model.storage.forget_way(way);
          end
          repair_seen[way] = '0;
        end
        registers.reset_all(cycle);
        register_resets++;
      end
    end else begin
      if (both_low > 0 && both_low < 8) begin
        registers.forget_all(cycle);
      end
      both_low = 0;
    end

    // mesh station
    if (mesh_checks) begin
      if (east_out != east_sampled) begin
        fail("mesh_east_out is not mesh_east_in of the previous edge");
      end
      if (west_out != west_sampled) begin
        fail("mesh_west_out is not mesh_west_in of the previous edge");
      end
      if (east_sampled[0] || west_sampled[0]) begin
        mesh_flits++;
        if (!rst_n || core_applied) begin
          mesh_reset_flits++;
        end
      end
    end
    east_sampled = mesh_east_in;
    west_sampled = mesh_west_in;
    if (cycle >= 2) begin
      mesh_checks = 1'b1;
    end

    if (trace && (valid[0] || valid[1] || !core_ready_allowed)) begin
      $display("trace %0d: ret valid %0d %0d ready %0d %0d core reset applied %0d", cycle, valid[0], valid[1],
               ready[0], ready[1], core_applied);
    end

    // return ports
    if (ret_checks) begin
      if (!valid[0] && (data[0] != '0 || chunk[0] != 0 || id[0] != 0 || corrected[0] || uncorrectable[0])) begin
        fail("ret0 outputs not 0 while ret0_valid is 0");
      end
      if (!valid[1] && (data[1] != '0 || chunk[1] != 0 || id[1] != 0 || corrected[1] || uncorrectable[1])) begin
        fail("ret1 outputs not 0 while ret1_valid is 0");
      end
      while (model.faults.size() > 0) begin
        fail(model.faults.pop_front());
      end
      for (int port = 0; port < 2; port++) begin
        info[port] = scoreboard[port].sample(cycle, valid[port], data[port], chunk[port], id[port],
                                             corrected[port], uncorrectable[port]);
        while (scoreboard[port].messages.size() > 0) begin
          fail(scoreboard[port].messages.pop_front());
        end
        if (valid[port]) begin
          registers.beat(cycle, port, corrected[port], uncorrectable[port], info[port].set, info[port].way,
                         chunk[port], id[port]);
          if (trace && (corrected[port] || uncorrectable[port])) begin
            $display("trace %0d: ret%0d beat corrected %0d uncorrectable %0d, counts %0d %0d", cycle, port,
                     corrected[port], uncorrectable[port], registers.regs[CE_COUNT], registers.regs[UE_COUNT]);
          end
          if (cycle > window_start && cycle <= window_end) begin
            window_beats[port]++;
          end
        end
      end
    end

    // the return register is reset one edge after the ready gating, so the
    // beat sampled at the first edge of the applied reset is still checked
    if (core_applied) begin
      model.flush(cycle);
      scoreboard[0].drop_all();
      scoreboard[1].drop_all();
    end

    // request handshakes
    for (int port = 0; port < 2; port++) begin
      if (ready_checks) begin
        if (!core_ready_allowed && ready[port]) begin
          fail($sformatf("req%0d_ready is 1 during the core reset", port));
        end else if (core_ready_allowed && !model.uncertain && ready[port] != (model.occupancy(port) < 2)) begin
          fail($sformatf("req%0d_ready is %0d with %0d requests in its buffer", port, ready[port],
                         model.occupancy(port)));
        end
      end
      if (presenting[port] && ready[port] && ready_checks) begin
        request_t request;
        request = presented[port];
        if (port_queue[port].size() > 0 && port_queue[port][0].tag == request.tag) begin
          void'(port_queue[port].pop_front());
        end
        accepted_cycle[request.tag] = cycle;
        accepted_count[port]++;
        if (trace) begin
          $display("trace %0d: req%0d accepted op %0d set %0d way %0d chunk %0d id %0d%s", cycle, port, request.op,
                   request.set, request.way, request.chunk, request.id, core_applied ? " in reset" : "");
        end
        if (!core_applied) begin
          model.accept(cycle, port, request.op, request.set, request.way, request.chunk, request.id, request.data);
        end
      end
    end
    if (!core_applied) begin
      model.step(cycle, scoreboard[0].idle() && scoreboard[1].idle());
      model.commit(cycle);
    end

    if (axi_rise) begin
      axi_edge(aw_ready, w_ready, b_valid, b_resp, ar_ready, r_valid, r_data, r_resp);
    end

    // a line written under another repair pointer is no longer known
    for (int way = 0; way < WAYS; way++) begin
      if (!registers.repair_known(way) || registers.regs[way][2:0] != repair_seen[way]) begin
        model.storage.forget_way(way);
        repair_seen[way] = registers.regs[way][2:0];
      end
    end

    drive_ports();
    mesh_east_in <= random_flit();
    mesh_west_in <= random_flit();

    // scan data with scan_en low must change nothing, since the functional
    // constraints take the setup paths from scan_in as false
    scan_in <= SCAN_CHAINS'($urandom);
    -> edge_done;
  endtask

  always @(posedge clk) begin
    if (!finished && !shifting) begin
      on_edge();
    end
  end

  // request and axi stimulus
  function automatic int push_request(int port, bit op, int set, int way, int chunk, int id, chunk_t data,
                                      int start);
    request_t request;
    request.start = start;
    request.op = op;
    request.set = set;
    request.way = way;
    request.chunk = chunk;
    request.id = id;
    request.data = data;
    request.tag = next_tag;
    next_tag++;
    tag_id[request.tag] = id;
    port_queue[port].push_back(request);
    return request.tag;
  endfunction

  function automatic int read0(int set, int way, int chunk, int start = 0);
    return push_request(0, 1'b0, set, way, chunk, new_id(), '0, start);
  endfunction

  function automatic int evict1(int set, int way, int chunk, int start = 0);
    return push_request(1, 1'b0, set, way, chunk, new_id(), random_chunk(), start);
  endfunction

  function automatic int transfer1(int set, int way, int index, chunk_t data, int start = 0);
    return push_request(1, 1'b1, set, way, index, new_id(), data, start);
  endfunction

  // a whole fill, recorded in the bench copy
  function automatic int fill_line(int set, int way, line_data_t line, int start = 0, int gap = 0);
    int tag;
    tag = transfer1(set, way, 0, line[0], start);
    for (int k = 1; k < CHUNKS; k++) begin
      void'(transfer1(int'($urandom % SETS), int'($urandom % 16), k, line[k], start + k * gap));
    end
    if (way < WAYS) begin
      golden[way][set] = line;
      golden_valid[way][set] = 1'b1;
    end
    return tag;
  endfunction

  function automatic int fill_random(int set, int way);
    return fill_line(set, way, random_line());
  endfunction

  function automatic bit ports_idle();
    return port_queue[0].size() == 0 && port_queue[1].size() == 0 && model.idle()
           && scoreboard[0].idle() && scoreboard[1].idle() && model.quiet > 10;
  endfunction

  function automatic bit axi_idle();
    return axi_queue[0].size() == 0 && axi_queue[1].size() == 0 && axi_state[0] == 0 && axi_state[1] == 0;
  endfunction

  function automatic int axi_push(bit write, int address, logic [31:0] data, logic [3:0] strb, int delay = -1);
    axi_op_t op;
    op.write = write;
    op.address = address;
    op.data = data;
    op.strb = strb;
    op.delay = delay >= 0 ? delay : int'($urandom % 3);
    op.tag = next_tag;
    next_tag++;
    axi_results[op.tag] = '{1'b0, 1'b0, 2'b00, 32'h0, 0, 0, 0, 0};
    axi_queue[write ? 0 : 1].push_back(op);
    return op.tag;
  endfunction

  function automatic completed_t find_completed(int port, int id, int after);
    completed_t none;
    for (int i = scoreboard[port].completed.size() - 1; i >= 0; i--) begin
      if (scoreboard[port].completed[i].id == id && scoreboard[port].completed[i].accept_cycle >= after) begin
        return scoreboard[port].completed[i];
      end
    end
    none.port = -1;
    none.first_cycle = -1;
    return none;
  endfunction

  // reset pins change right after an edge, so the next edge samples them
  task automatic finish();
    finished = 1'b1;
    $display("summary: %0d cycles, %0d and %0d requests accepted, %0d and %0d lines returned, %0d timed exactly",
             cycle, accepted_count[0], accepted_count[1], scoreboard[0].lines, scoreboard[1].lines,
             scoreboard[0].exact_lines + scoreboard[1].exact_lines);
    $display("summary: %0d chunks checked, %0d unknown, %0d corrected and %0d uncorrectable beats",
             scoreboard[0].checked_chunks + scoreboard[1].checked_chunks,
             scoreboard[0].unknown_chunks + scoreboard[1].unknown_chunks,
             scoreboard[0].corrected_beats + scoreboard[1].corrected_beats,
             scoreboard[0].uncorrectable_beats + scoreboard[1].uncorrectable_beats);
    $display("summary: %0d fills, %0d ties, %0d dropped, %0d discarded, %0d abandoned, %0d axi writes, %0d axi reads",
             model.completed_fills, model.ties, model.dropped, model.discarded, model.abandoned, axi_writes,
             axi_reads);
    $display("summary: %0d core resets, %0d axi resets, %0d register file resets, %0d mesh flits (%0d in reset)",
             core_resets, axi_resets, register_resets, mesh_flits, mesh_reset_flits);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("ERROR count %0d", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  `include "bank_tests.svh"

  bank_tests tests;

  initial begin
    for (int way = 0; way < WAYS; way++) begin
      repair_seen[way] = '0;
      for (int set = 0; set < SETS; set++) begin
        golden[way][set] = '0;
        golden_valid[way][set] = 1'b0;
      end
    end
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    void'($urandom(seed));
    registers = new();
    model = new(registers);
    scoreboard[0] = new(model, 0);
    scoreboard[1] = new(model, 1);
    $display("test %s seed %0d period %0.3f ns", test_name, seed, period_ns);

    if (self_check(random_chunk(), test_name == "ecc") != 0) begin
      fail("ecc self-check of the model failed");
    end

    // power-up reset of both domains
    tests = new();
    tests.tick(12);
    rst_n <= 1'b1;
    axi_rst_n <= 1'b1;
    tests.tick(1);
    ret_checks = 1'b1;
    ready_checks = 1'b1;
    axi_checks = 1'b1;
    tests.tick(4);

    tests.run_test();
    if (!shifting) begin
      tests.drain();
    end
    finish();
  end

endmodule
