module bank
  import bank_pkg::*;
(
  // clocks and resets
  input  logic                   clk,
  input  logic                   axi_clk,
  input  logic                   rst_n,
  input  logic                   axi_rst_n,

  // request port 0 for hit reads
  input  logic                   req0_valid,
  output logic                   req0_ready,
  input  logic [SET_W-1:0]       req0_set,
  input  logic [WAY_W-1:0]       req0_way,
  input  logic [CHUNK_W-1:0]     req0_chunk,
  input  logic [ID_W-1:0]        req0_id,

  // request port 1 for evictions and fills
  input  logic                   req1_valid,
  output logic                   req1_ready,
  input  logic                   req1_op,
  input  logic [SET_W-1:0]       req1_set,
  input  logic [WAY_W-1:0]       req1_way,
  input  logic [CHUNK_W-1:0]     req1_chunk,
  input  logic [ID_W-1:0]        req1_id,
  input  logic [DATA_W-1:0]      fill_data,

  // return ports
  output logic                   ret0_valid,
  output logic [DATA_W-1:0]      ret0_data,
  output logic [CHUNK_W-1:0]     ret0_chunk,
  output logic [ID_W-1:0]        ret0_id,
  output logic                   ret0_corrected,
  output logic                   ret0_uncorrectable,
  output logic                   ret1_valid,
  output logic [DATA_W-1:0]      ret1_data,
  output logic [CHUNK_W-1:0]     ret1_chunk,
  output logic [ID_W-1:0]        ret1_id,
  output logic                   ret1_corrected,
  output logic                   ret1_uncorrectable,

  // axi4-lite slave on axi_clk
  input  logic                   s_axi_awvalid,
  output logic                   s_axi_awready,
  input  logic [AXI_ADDR_W-1:0]  s_axi_awaddr,
  input  logic                   s_axi_wvalid,
  output logic                   s_axi_wready,
  input  logic [AXI_DATA_W-1:0]  s_axi_wdata,
  input  logic [3:0]             s_axi_wstrb,
  output logic                   s_axi_bvalid,
  input  logic                   s_axi_bready,
  output logic [1:0]             s_axi_bresp,
  input  logic                   s_axi_arvalid,
  output logic                   s_axi_arready,
  input  logic [AXI_ADDR_W-1:0]  s_axi_araddr,
  output logic                   s_axi_rvalid,
  input  logic                   s_axi_rready,
  output logic [AXI_DATA_W-1:0]  s_axi_rdata,
  output logic [1:0]             s_axi_rresp,

  // mesh link station
  input  logic [MESH_W-1:0]      mesh_east_in,
  output logic [MESH_W-1:0]      mesh_east_out,
  input  logic [MESH_W-1:0]      mesh_west_in,
  output logic [MESH_W-1:0]      mesh_west_out,

  // scan
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // reset synchronizers
  logic core_reset;
  logic axi_reset;

  reset_sync u_core_reset_sync (
    .clk        (clk),
    .reset_in_n (rst_n),
    .reset      (core_reset)
  );

  reset_sync u_axi_reset_sync (
    .clk        (axi_clk),
    .reset_in_n (axi_rst_n),
    .reset      (axi_reset)
  );

  // issue stage
  logic [SUBBANKS-1:0]                 p0_valid;
  logic [SET_W-1:0]                    p0_set;
  logic                                p0_way;
  logic [CHUNK_W-1:0]                  p0_chunk;
  logic [ID_W-1:0]                     p0_id;
  logic [SUBBANKS-1:0]                 p1_valid;
  logic                                p1_fill;
  logic [SET_W-1:0]                    p1_set;
  logic                                p1_way;
  logic [CHUNK_W-1:0]                  p1_chunk;
  logic [ID_W-1:0]                     p1_id;
  logic [DATA_W-1:0]                   p1_data;
  logic [CHECK_W-1:0]                  p1_check;
  logic                                inject_enable;
  logic                                inject_double;
  logic [INJECT_POSITION_W-1:0]        inject_position_a;
  logic [INJECT_POSITION_W-1:0]        inject_position_b;
  logic                                inject_used;

  bank_issue u_issue (
    .clk               (clk),
    .reset             (core_reset),
    .scan_en           (scan_en),
    .req0_valid        (req0_valid),
    .req0_ready        (req0_ready),
    .req0_set          (req0_set),
    .req0_way          (req0_way),
    .req0_chunk        (req0_chunk),
    .req0_id           (req0_id),
    .req1_valid        (req1_valid),
    .req1_ready        (req1_ready),
    .req1_op           (req1_op),
    .req1_set          (req1_set),
    .req1_way          (req1_way),
    .req1_chunk        (req1_chunk),
    .req1_id           (req1_id),
    .fill_data         (fill_data),
    .inject_enable     (inject_enable),
    .inject_double     (inject_double),
    .inject_position_a (inject_position_a),
    .inject_position_b (inject_position_b),
    .inject_used       (inject_used),
    .p0_valid          (p0_valid),
    .p0_set            (p0_set),
    .p0_way            (p0_way),
    .p0_chunk          (p0_chunk),
    .p0_id             (p0_id),
    .p1_valid          (p1_valid),
    .p1_fill           (p1_fill),
    .p1_set            (p1_set),
    .p1_way            (p1_way),
    .p1_chunk          (p1_chunk),
    .p1_id             (p1_id),
    .p1_data           (p1_data),
    .p1_check          (p1_check)
  );

  // sub-banks
  logic                                subbank_rst_n;
  logic [WAYS-1:0]                     repair_enable;
  logic [WAYS-1:0][1:0]                repair_index;
  logic [SUBBANKS-1:0][1:0]            beat_valid;
  logic [SUBBANKS-1:0][DATA_W-1:0]     beat_data;
  logic [SUBBANKS-1:0][CHUNK_W-1:0]    beat_chunk;
  logic [SUBBANKS-1:0][ID_W-1:0]       beat_id;
  logic [SUBBANKS-1:0][SET_W-1:0]      beat_set;
  logic [SUBBANKS-1:0]                 beat_way;
  logic [SUBBANKS-1:0]                 beat_corrected;
  logic [SUBBANKS-1:0]                 beat_uncorrectable;
  logic [SUBBANKS-1:0][SUBBANK_CHAINS-1:0] subbank_scan_out;

  assign subbank_rst_n = !core_reset;

  subbank u_subbank0 (
    .clk                (clk),
    .rst_n              (subbank_rst_n),
    .p0_valid           (p0_valid[0]),
    .p0_set             (p0_set),
    .p0_way             (p0_way),
    .p0_chunk           (p0_chunk),
    .p0_id              (p0_id),
    .p1_valid           (p1_valid[0]),
    .p1_fill            (p1_fill),
    .p1_set             (p1_set),
    .p1_way             (p1_way),
    .p1_chunk           (p1_chunk),
    .p1_id              (p1_id),
    .p1_data            (p1_data),
    .p1_check           (p1_check),
    .repair_a_enable    (repair_enable[0]),
    .repair_a_index     (repair_index[0]),
    .repair_b_enable    (repair_enable[1]),
    .repair_b_index     (repair_index[1]),
    .beat_valid         (beat_valid[0]),
    .beat_data          (beat_data[0]),
    .beat_chunk         (beat_chunk[0]),
    .beat_id            (beat_id[0]),
    .beat_set           (beat_set[0]),
    .beat_way           (beat_way[0]),
    .beat_corrected     (beat_corrected[0]),
    .beat_uncorrectable (beat_uncorrectable[0]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[3:0]),
    .scan_out           (subbank_scan_out[0])
  );

  subbank u_subbank1 (
    .clk                (clk),
    .rst_n              (subbank_rst_n),
    .p0_valid           (p0_valid[1]),
    .p0_set             (p0_set),
    .p0_way             (p0_way),
    .p0_chunk           (p0_chunk),
    .p0_id              (p0_id),
    .p1_valid           (p1_valid[1]),
    .p1_fill            (p1_fill),
    .p1_set             (p1_set),
    .p1_way             (p1_way),
    .p1_chunk           (p1_chunk),
    .p1_id              (p1_id),
    .p1_data            (p1_data),
    .p1_check           (p1_check),
    .repair_a_enable    (repair_enable[2]),
    .repair_a_index     (repair_index[2]),
    .repair_b_enable    (repair_enable[3]),
    .repair_b_index     (repair_index[3]),
    .beat_valid         (beat_valid[1]),
    .beat_data          (beat_data[1]),
    .beat_chunk         (beat_chunk[1]),
    .beat_id            (beat_id[1]),
    .beat_set           (beat_set[1]),
    .beat_way           (beat_way[1]),
    .beat_corrected     (beat_corrected[1]),
    .beat_uncorrectable (beat_uncorrectable[1]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[7:4]),
    .scan_out           (subbank_scan_out[1])
  );

  subbank u_subbank2 (
    .clk                (clk),
    .rst_n              (subbank_rst_n),
    .p0_valid           (p0_valid[2]),
    .p0_set             (p0_set),
    .p0_way             (p0_way),
    .p0_chunk           (p0_chunk),
    .p0_id              (p0_id),
    .p1_valid           (p1_valid[2]),
    .p1_fill            (p1_fill),
    .p1_set             (p1_set),
    .p1_way             (p1_way),
    .p1_chunk           (p1_chunk),
    .p1_id              (p1_id),
    .p1_data            (p1_data),
    .p1_check           (p1_check),
    .repair_a_enable    (repair_enable[4]),
    .repair_a_index     (repair_index[4]),
    .repair_b_enable    (repair_enable[5]),
    .repair_b_index     (repair_index[5]),
    .beat_valid         (beat_valid[2]),
    .beat_data          (beat_data[2]),
    .beat_chunk         (beat_chunk[2]),
    .beat_id            (beat_id[2]),
    .beat_set           (beat_set[2]),
    .beat_way           (beat_way[2]),
    .beat_corrected     (beat_corrected[2]),
    .beat_uncorrectable (beat_uncorrectable[2]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[11:8]),
    .scan_out           (subbank_scan_out[2])
  );

  subbank u_subbank3 (
    .clk                (clk),
    .rst_n              (subbank_rst_n),
    .p0_valid           (p0_valid[3]),
    .p0_set             (p0_set),
    .p0_way             (p0_way),
    .p0_chunk           (p0_chunk),
    .p0_id              (p0_id),
    .p1_valid           (p1_valid[3]),
    .p1_fill            (p1_fill),
    .p1_set             (p1_set),
    .p1_way             (p1_way),
    .p1_chunk           (p1_chunk),
    .p1_id              (p1_id),
    .p1_data            (p1_data),
    .p1_check           (p1_check),
    .repair_a_enable    (repair_enable[6]),
    .repair_a_index     (repair_index[6]),
    .repair_b_enable    (repair_enable[7]),
    .repair_b_index     (repair_index[7]),
    .beat_valid         (beat_valid[3]),
    .beat_data          (beat_data[3]),
    .beat_chunk         (beat_chunk[3]),
    .beat_id            (beat_id[3]),
    .beat_set           (beat_set[3]),
    .beat_way           (beat_way[3]),
    .beat_corrected     (beat_corrected[3]),
    .beat_uncorrectable (beat_uncorrectable[3]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[15:12]),
    .scan_out           (subbank_scan_out[3])
  );

  subbank u_subbank4 (
    .clk                (clk),
    .rst_n              (subbank_rst_n),
    .p0_valid           (p0_valid[4]),
    .p0_set             (p0_set),
    .p0_way             (p0_way),
    .p0_chunk           (p0_chunk),
    .p0_id              (p0_id),
    .p1_valid           (p1_valid[4]),
    .p1_fill            (p1_fill),
    .p1_set             (p1_set),
    .p1_way             (p1_way),
    .p1_chunk           (p1_chunk),
    .p1_id              (p1_id),
    .p1_data            (p1_data),
    .p1_check           (p1_check),
    .repair_a_enable    (repair_enable[8]),
    .repair_a_index     (repair_index[8]),
    .repair_b_enable    (repair_enable[9]),
    .repair_b_index     (repair_index[9]),
    .beat_valid         (beat_valid[4]),
    .beat_data          (beat_data[4]),
    .beat_chunk         (beat_chunk[4]),
    .beat_id            (beat_id[4]),
    .beat_set           (beat_set[4]),
    .beat_way           (beat_way[4]),
    .beat_corrected     (beat_corrected[4]),
    .beat_uncorrectable (beat_uncorrectable[4]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[19:16]),
    .scan_out           (subbank_scan_out[4])
  );

  subbank u_subbank5 (
    .clk                (clk),
    .rst_n              (subbank_rst_n),
    .p0_valid           (p0_valid[5]),
    .p0_set             (p0_set),
    .p0_way             (p0_way),
    .p0_chunk           (p0_chunk),
    .p0_id              (p0_id),
    .p1_valid           (p1_valid[5]),
    .p1_fill            (p1_fill),
    .p1_set             (p1_set),
    .p1_way             (p1_way),
    .p1_chunk           (p1_chunk),
    .p1_id              (p1_id),
    .p1_data            (p1_data),
    .p1_check           (p1_check),
    .repair_a_enable    (repair_enable[10]),
    .repair_a_index     (repair_index[10]),
    .repair_b_enable    (repair_enable[11]),
    .repair_b_index     (repair_index[11]),
    .beat_valid         (beat_valid[5]),
    .beat_data          (beat_data[5]),
    .beat_chunk         (beat_chunk[5]),
    .beat_id            (beat_id[5]),
    .beat_set           (beat_set[5]),
    .beat_way           (beat_way[5]),
    .beat_corrected     (beat_corrected[5]),
    .beat_uncorrectable (beat_uncorrectable[5]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[23:20]),
    .scan_out           (subbank_scan_out[5])
  );

  // return ports
  logic [1:0]                          return_valid;
  logic [1:0][DATA_W-1:0]              return_data;
  logic [1:0][CHUNK_W-1:0]             return_chunk;
  logic [1:0][ID_W-1:0]                return_id;
  logic [1:0]                          return_corrected;
  logic [1:0]                          return_uncorrectable;
  logic [1:0][SET_W-1:0]               return_set;
  logic [1:0][WAY_W-1:0]               return_way;

  bank_return u_return (
    .clk                  (clk),
    .reset                (core_reset),
    .beat_valid           (beat_valid),
    .beat_data            (beat_data),
    .beat_chunk           (beat_chunk),
    .beat_id              (beat_id),
    .beat_set             (beat_set),
    .beat_way             (beat_way),
    .beat_corrected       (beat_corrected),
    .beat_uncorrectable   (beat_uncorrectable),
    .return_valid         (return_valid),
    .return_data          (return_data),
    .return_chunk         (return_chunk),
    .return_id            (return_id),
    .return_corrected     (return_corrected),
    .return_uncorrectable (return_uncorrectable),
    .return_set           (return_set),
    .return_way           (return_way)
  );

  assign ret0_valid = return_valid[0];
  assign ret0_data = return_data[0];
  assign ret0_chunk = return_chunk[0];
  assign ret0_id = return_id[0];
  assign ret0_corrected = return_corrected[0];
  assign ret0_uncorrectable = return_uncorrectable[0];
  assign ret1_valid = return_valid[1];
  assign ret1_data = return_data[1];
  assign ret1_chunk = return_chunk[1];
  assign ret1_id = return_id[1];
  assign ret1_corrected = return_corrected[1];
  assign ret1_uncorrectable = return_uncorrectable[1];

  // axi4-lite slave and register file
  logic                                write_enable;
  logic [AXI_ADDR_W-1:0]               write_address;
  logic [AXI_DATA_W-1:0]               write_data;
  logic [3:0]                          write_strobe;
  logic                                write_error;
  logic [AXI_ADDR_W-1:0]               read_address;
  logic [AXI_DATA_W-1:0]               read_data;
  logic                                read_error;

  bank_axi_slave u_axi_slave (
    .clk           (clk),
    .axi_clk       (axi_clk),
    .axi_reset     (axi_reset),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .write_strobe  (write_strobe),
    .write_error   (write_error),
    .read_address  (read_address),
    .read_data     (read_data),
    .read_error    (read_error)
  );

  bank_register_file u_register_file (
    .clk               (clk),
    .core_reset        (core_reset),
    .axi_reset         (axi_reset),
    .write_enable      (write_enable),
    .write_address     (write_address),
    .write_data        (write_data),
    .write_strobe      (write_strobe),
    .write_error       (write_error),
    .read_address      (read_address),
    .read_data         (read_data),
    .read_error        (read_error),
    .log_corrected     (return_corrected),
    .log_uncorrectable (return_uncorrectable),
    .log_set           (return_set),
    .log_way           (return_way),
    .log_chunk         (return_chunk),
    .log_id            (return_id),
    .repair_enable     (repair_enable),
    .repair_index      (repair_index),
    .inject_used       (inject_used),
    .inject_enable     (inject_enable),
    .inject_double     (inject_double),
    .inject_position_a (inject_position_a),
    .inject_position_b (inject_position_b)
  );

  // mesh link station
  bank_mesh_station u_mesh_station (
    .clk      (clk),
    .east_in  (mesh_east_in),
    .east_out (mesh_east_out),
    .west_in  (mesh_west_in),
    .west_out (mesh_west_out)
  );

  // top chains 24 to 27 are stitched after synthesis
  assign scan_out = {4'd0, subbank_scan_out};

endmodule
