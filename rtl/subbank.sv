module subbank
  import bank_pkg::*;
#(
  parameter int CORRECTORS = 4
) (
  input  logic                      clk,
  input  logic                      rst_n,

  // port 0 bus for hit reads
  input  logic                      p0_valid,
  input  logic [SET_W-1:0]          p0_set,
  input  logic                      p0_way,
  input  logic [CHUNK_W-1:0]        p0_chunk,
  input  logic [ID_W-1:0]           p0_id,

  // port 1 bus for evictions and fill chunks
  input  logic                      p1_valid,
  input  logic                      p1_fill,
  input  logic [SET_W-1:0]          p1_set,
  input  logic                      p1_way,
  input  logic [CHUNK_W-1:0]        p1_chunk,
  input  logic [ID_W-1:0]           p1_id,
  input  logic [DATA_W-1:0]         p1_data,
  input  logic [CHECK_W-1:0]        p1_check,

  // repair pointers of way a (even) and way b (odd)
  input  logic                      repair_a_enable,
  input  logic [1:0]                repair_a_index,
  input  logic                      repair_b_enable,
  input  logic [1:0]                repair_b_index,

  // beat register
  output logic [1:0]                beat_valid,
  output logic [DATA_W-1:0]         beat_data,
  output logic [CHUNK_W-1:0]        beat_chunk,
  output logic [ID_W-1:0]           beat_id,
  output logic [SET_W-1:0]          beat_set,
  output logic                      beat_way,
  output logic                      beat_corrected,
  output logic                      beat_uncorrectable,

  // scan
  input  logic                      scan_en,
  input  logic [SUBBANK_CHAINS-1:0] scan_in,
  output logic [SUBBANK_CHAINS-1:0] scan_out
);

  localparam int SUBARRAYS = CHUNKS + 1;
  localparam int CHECK_WORD_W = 28;
  localparam int SOURCE_COPIES = 4;

  logic                                  local_reset;
  logic                                  line_clk;

  logic                                  request_read;
  logic                                  request_fill;
  logic                                  request_port;
  logic [SET_W-1:0]                      request_set;
  logic                                  request_way;
  logic [CHUNK_W-1:0]                    request_chunk;
  logic [ID_W-1:0]                       request_id;
  logic [DATA_W-1:0]                     request_data;
  logic [CHECK_W-1:0]                    request_check;
  logic                                  pointer_enable;
  logic [1:0]                            pointer_index;

  logic [1:0][SUBARRAYS-1:0]             data_enable;
  logic [1:0][1:0]                       check_enable;
  logic                                  write;
  logic [CHECK_WORD_W-1:0]               check_write_data;
  logic [1:0][SUBARRAYS-1:0][DATA_W-1:0] data_read;
  // verilator lint_off UNUSEDSIGNAL
  logic [1:0][1:0][CHECK_WORD_W-1:0]     check_word_read;
  logic                                  scan_unused;
  // verilator lint_on UNUSEDSIGNAL
  logic [1:0][1:0][2*CHECK_W-1:0]        check_read;

  logic                                  access_read;
  logic                                  access_port;
  logic [CHUNK_W-1:0]                    access_chunk;
  logic [ID_W-1:0]                       access_id;
  logic [SET_W-1:0]                      access_set;
  logic                                  way_select;
  logic [SUBARRAYS-1:0][1:0]             data_way_select;
  logic [1:0][1:0]                       check_way_select;
  logic [CHUNKS-1:0]                     shift_select;

  logic [CHUNKS-1:0][CODE_W-1:0]         line;
  logic [CORRECTORS-1:0][CHUNKS-1:0]     corrector_select;
  logic [CORRECTORS-1:0][DATA_W-1:0]     chunk_data;
  logic [CORRECTORS-1:0]                 chunk_corrected;
  logic [CORRECTORS-1:0]                 chunk_uncorrectable;

  logic [1:0]                            pick_valid;
  logic [SOURCE_COPIES-1:0][CORRECTORS-1:0] pick_source;
  logic [CHUNK_W-1:0]                    pick_chunk;
  logic [ID_W-1:0]                       pick_id;
  logic [SET_W-1:0]                      pick_set;
  logic                                  pick_way;

  // local reset stage
  always_ff @(posedge clk) begin
    local_reset <= !rst_n;
  end

  // request register
  subbank_request u_request (
    .clk             (clk),
    .reset           (local_reset),
    .p0_valid        (p0_valid),
    .p0_set          (p0_set),
    .p0_way          (p0_way),
    .p0_chunk        (p0_chunk),
    .p0_id           (p0_id),
    .p1_valid        (p1_valid),
    .p1_fill         (p1_fill),
    .p1_set          (p1_set),
    .p1_way          (p1_way),
    .p1_chunk        (p1_chunk),
    .p1_id           (p1_id),
    .p1_data         (p1_data),
    .p1_check        (p1_check),
    .repair_a_enable (repair_a_enable),
    .repair_a_index  (repair_a_index),
    .repair_b_enable (repair_b_enable),
    .repair_b_index  (repair_b_index),
    .request_read    (request_read),
    .request_fill    (request_fill),
    .request_port    (request_port),
    .request_set     (request_set),
    .request_way     (request_way),
    .request_chunk   (request_chunk),
    .request_id      (request_id),
    .request_data    (request_data),
    .request_check   (request_check),
    .pointer_enable  (pointer_enable),
    .pointer_index   (pointer_index)
  );

  // sram control
  subbank_sram_control #(
    .SUBARRAYS    (SUBARRAYS),
    .CHECK_WORD_W (CHECK_WORD_W)
  ) u_sram_control (
    .clk              (clk),
    .reset            (local_reset),
    .request_read     (request_read),
    .request_fill     (request_fill),
    .request_port     (request_port),
    .request_set      (request_set),
    .request_way      (request_way),
    .request_chunk    (request_chunk),
    .request_id       (request_id),
    .request_check    (request_check),
    .pointer_enable   (pointer_enable),
    .pointer_index    (pointer_index),
    .data_enable      (data_enable),
    .check_enable     (check_enable),
    .write            (write),
    .check_write_data (check_write_data),
    .access_read      (access_read),
    .access_port      (access_port),
    .access_chunk     (access_chunk),
    .access_id        (access_id),
    .access_set       (access_set),
    .way_select       (way_select),
    .data_way_select  (data_way_select),
    .check_way_select (check_way_select),
    .shift_select     (shift_select)
  );

  // way a data subarrays
  sram_64x256 u_data_a0 (
    .clk        (clk),
    .enable     (data_enable[0][0]),
    .write      (write),
    .address    (request_set),
    .write_data (request_data),
    .read_data  (data_read[0][0])
  );

  sram_64x256 u_data_a1 (
    .clk        (clk),
    .enable     (data_enable[0][1]),
    .write      (write),
    .address    (request_set),
    .write_data (request_data),
    .read_data  (data_read[0][1])
  );

  sram_64x256 u_data_a2 (
    .clk        (clk),
    .enable     (data_enable[0][2]),
    .write      (write),
    .address    (request_set),
    .write_data (request_data),
    .read_data  (data_read[0][2])
  );

  sram_64x256 u_data_a3 (
    .clk        (clk),
    .enable     (data_enable[0][3]),
    .write      (write),
    .address    (request_set),
    .write_data (request_data),
    .read_data  (data_read[0][3])
  );

  sram_64x256 u_data_a4 (
    .clk        (clk),
    .enable     (data_enable[0][4]),
    .write      (write),
    .address    (request_set),
    .write_data (request_data),
    .read_data  (data_read[0][4])
  );

  // way b data subarrays
  sram_64x256 u_data_b0 (
    .clk        (clk),
    .enable     (data_enable[1][0]),
    .write      (write),
    .address    (request_set),
    .write_data (request_data),
    .read_data  (data_read[1][0])
  );

  sram_64x256 u_data_b1 (
    .clk        (clk),
    .enable     (data_enable[1][1]),
    .write      (write),
    .address    (request_set),
    .write_data (request_data),
    .read_data  (data_read[1][1])
  );

  sram_64x256 u_data_b2 (
    .clk        (clk),
    .enable     (data_enable[1][2]),
    .write      (write),
    .address    (request_set),
    .write_data (request_data),
    .read_data  (data_read[1][2])
  );

  sram_64x256 u_data_b3 (
    .clk        (clk),
    .enable     (data_enable[1][3]),
    .write      (write),
    .address    (request_set),
    .write_data (request_data),
    .read_data  (data_read[1][3])
  );

  sram_64x256 u_data_b4 (
    .clk        (clk),
    .enable     (data_enable[1][4]),
    .write      (write),
    .address    (request_set),
    .write_data (request_data),
    .read_data  (data_read[1][4])
  );

  // check macros
  sram_64x28 u_check_a0 (
    .clk        (clk),
    .enable     (check_enable[0][0]),
    .write      (write),
    .address    (request_set),
    .write_data (check_write_data),
    .read_data  (check_word_read[0][0])
  );

  sram_64x28 u_check_a1 (
    .clk        (clk),
    .enable     (check_enable[0][1]),
    .write      (write),
    .address    (request_set),
    .write_data (check_write_data),
    .read_data  (check_word_read[0][1])
  );

  sram_64x28 u_check_b0 (
    .clk        (clk),
    .enable     (check_enable[1][0]),
    .write      (write),
    .address    (request_set),
    .write_data (check_write_data),
    .read_data  (check_word_read[1][0])
  );

  sram_64x28 u_check_b1 (
    .clk        (clk),
    .enable     (check_enable[1][1]),
    .write      (write),
    .address    (request_set),
    .write_data (check_write_data),
    .read_data  (check_word_read[1][1])
  );

  // bits 27 to 20 of a check word are unused
  for (genvar way = 0; way < 2; way++) begin : check_word
    for (genvar macro = 0; macro < 2; macro++) begin : macro_bits
      assign check_read[way][macro] = check_word_read[way][macro][2*CHECK_W-1:0];
    end
  end

  // line register
  clock_gate u_line_gate (
    .clk         (clk),
    .enable      (access_read),
    .test_enable (scan_en),
    .gated_clk   (line_clk)
  );

  subbank_read_path #(
    .SUBARRAYS (SUBARRAYS)
  ) u_read_path (
    .line_clk         (line_clk),
    .data_way_select  (data_way_select),
    .check_way_select (check_way_select),
    .shift_select     (shift_select),
    .data_read        (data_read),
    .check_read       (check_read),
    .line             (line)
  );

  // beat sequence
  subbank_sequencer #(
    .CORRECTORS    (CORRECTORS),
    .SOURCE_COPIES (SOURCE_COPIES)
  ) u_sequencer (
    .clk              (clk),
    .line_clk         (line_clk),
    .reset            (local_reset),
    .access_read      (access_read),
    .access_port      (access_port),
    .access_chunk     (access_chunk),
    .access_id        (access_id),
    .access_set       (access_set),
    .access_way       (way_select),
    .corrector_select (corrector_select),
    .pick_valid       (pick_valid),
    .pick_source      (pick_source),
    .pick_chunk       (pick_chunk),
    .pick_id          (pick_id),
    .pick_set         (pick_set),
    .pick_way         (pick_way)
  );

  // correctors
  for (genvar index = 0; index < CORRECTORS; index++) begin : corrector
    subbank_corrector u_corrector (
      .clk                 (clk),
      .line                (line),
      .chunk_select        (corrector_select[index]),
      .chunk_data          (chunk_data[index]),
      .chunk_corrected     (chunk_corrected[index]),
      .chunk_uncorrectable (chunk_uncorrectable[index])
    );
  end

  // beat register
  subbank_beat #(
    .CORRECTORS    (CORRECTORS),
    .SOURCE_COPIES (SOURCE_COPIES)
  ) u_beat (
    .clk                 (clk),
    .reset               (local_reset),
    .pick_valid          (pick_valid),
    .pick_source         (pick_source),
    .pick_chunk          (pick_chunk),
    .pick_id             (pick_id),
    .pick_set            (pick_set),
    .pick_way            (pick_way),
    .chunk_data          (chunk_data),
    .chunk_corrected     (chunk_corrected),
    .chunk_uncorrectable (chunk_uncorrectable),
    .beat_valid          (beat_valid),
    .beat_data           (beat_data),
    .beat_chunk          (beat_chunk),
    .beat_id             (beat_id),
    .beat_set            (beat_set),
    .beat_way            (beat_way),
    .beat_corrected      (beat_corrected),
    .beat_uncorrectable  (beat_uncorrectable)
  );

  // chains are stitched after synthesis
  assign scan_unused = &{1'b0, scan_in};
  assign scan_out = '0;

endmodule
