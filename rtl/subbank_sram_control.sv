module subbank_sram_control
  import bank_pkg::*;
#(
  parameter int SUBARRAYS = CHUNKS + 1,
  parameter int CHECK_WORD_W = 28
) (
  input  logic                         clk,
  input  logic                         reset,

  input  logic                         request_read,
  input  logic                         request_fill,
  input  logic                         request_port,
  input  logic [SET_W-1:0]             request_set,
  input  logic                         request_way,
  input  logic [CHUNK_W-1:0]           request_chunk,
  input  logic [ID_W-1:0]              request_id,
  input  logic [CHECK_W-1:0]           request_check,
  input  logic                         pointer_enable,
  input  logic [1:0]                   pointer_index,

  // macro pins, way a in index 0 and way b in index 1
  output logic [1:0][SUBARRAYS-1:0]    data_enable,
  output logic [1:0][1:0]              check_enable,
  output logic                         write,
  output logic [CHECK_WORD_W-1:0]      check_write_data,

  // read control at the access edge
  output logic                         access_read,
  output logic                         access_port,
  output logic [CHUNK_W-1:0]           access_chunk,
  output logic [ID_W-1:0]              access_id,
  output logic [SET_W-1:0]             access_set,
  output logic                         way_select,
  output logic [SUBARRAYS-1:0][1:0]    data_way_select,
  output logic [1:0][1:0]              check_way_select,
  output logic [CHUNKS-1:0]            shift_select
);

  logic [SUBARRAYS-1:0] read_subarrays;
  logic [SUBARRAYS-1:0] fill_subarray;
  logic [1:0]           fill_check_macro;
  logic [CHECK_W-1:0]   held_check;

  // subarrays of the mapping and target of a fill chunk
  for (genvar subarray = 0; subarray < SUBARRAYS; subarray++) begin : subarray_map
    assign read_subarrays[subarray] = pointer_enable ? subarray != int'(pointer_index) : subarray != CHUNKS;
    assign fill_subarray[subarray] = (pointer_enable && request_chunk >= pointer_index)
                                     ? subarray == int'(request_chunk) + 1
                                     : subarray == int'(request_chunk);
  end

  // a check word goes in with the second chunk of its pair
  for (genvar macro = 0; macro < 2; macro++) begin : check_map
    assign fill_check_macro[macro] = request_chunk == CHUNK_W'(2 * macro + 1);
  end

  // enables per way
  for (genvar way = 0; way < 2; way++) begin : way_enable
    localparam logic WAY = 1'(way);
    for (genvar subarray = 0; subarray < SUBARRAYS; subarray++) begin : data_macro
      assign data_enable[way][subarray] = request_way == WAY
                                          && ((request_read && read_subarrays[subarray])
                                              || (request_fill && fill_subarray[subarray]));
    end
    for (genvar macro = 0; macro < 2; macro++) begin : check_macro
      assign check_enable[way][macro] = request_way == WAY
                                        && (request_read || (request_fill && fill_check_macro[macro]));
    end
  end

  assign write = request_fill;

  // check bits of the first chunk of a pair
  always_ff @(posedge clk) begin
    if (request_fill && !request_chunk[0]) begin
      held_check <= request_check;
    end
  end

  assign check_write_data = {{(CHECK_WORD_W - 2 * CHECK_W){1'b0}}, request_check, held_check};

  // access stage
  always_ff @(posedge clk) begin
    if (reset) begin
      access_read <= 1'b0;
    end else begin
      access_read <= request_read;
    end
  end

  always_ff @(posedge clk) begin
    access_port <= request_port;
    access_chunk <= request_chunk;
    access_id <= request_id;
    access_set <= request_set;
  end

  // way select copies
  // one copy is kept per facing pair, per check macro pair and for the
  // sequencer
  // keep stops synthesis from merging these registers, which hold the same
  // bit, into one whose buffer tree spans the sub-bank
  (* keep *)
  always_ff @(posedge clk) begin
    way_select <= request_way;
  end

  for (genvar subarray = 0; subarray < SUBARRAYS; subarray++) begin : data_pair
    (* keep *)
    always_ff @(posedge clk) begin
      data_way_select[subarray] <= {request_way, !request_way};
    end
  end

  for (genvar macro = 0; macro < 2; macro++) begin : check_pair
    (* keep *)
    always_ff @(posedge clk) begin
      check_way_select[macro] <= {request_way, !request_way};
    end
  end

  // chunks f and up move one subarray up
  always_ff @(posedge clk) begin
    shift_select <= pointer_enable ? {CHUNKS{1'b1}} << pointer_index : '0;
  end

endmodule
