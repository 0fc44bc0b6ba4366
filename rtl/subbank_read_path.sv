module subbank_read_path
  import bank_pkg::*;
#(
  parameter int SUBARRAYS = CHUNKS + 1
) (
  input  logic                                  line_clk,

  input  logic [SUBARRAYS-1:0][1:0]             data_way_select,
  input  logic [1:0][1:0]                       check_way_select,
  input  logic [CHUNKS-1:0]                     shift_select,
  input  logic [1:0][SUBARRAYS-1:0][DATA_W-1:0] data_read,
  input  logic [1:0][1:0][2*CHECK_W-1:0]        check_read,

  output logic [CHUNKS-1:0][CODE_W-1:0]         line
);

  logic [SUBARRAYS-1:0][DATA_W-1:0] subarray_data;
  logic [1:0][2*CHECK_W-1:0]        check_word;
  logic [CHUNKS-1:0][CODE_W-1:0]    chunk_code;

  // way and-or
  // the outputs of the disabled way are unknown
  for (genvar subarray = 0; subarray < SUBARRAYS; subarray++) begin : subarray_or
    assign subarray_data[subarray] = (data_read[0][subarray] & {DATA_W{data_way_select[subarray][0]}})
                                     | (data_read[1][subarray] & {DATA_W{data_way_select[subarray][1]}});
  end

  for (genvar macro = 0; macro < 2; macro++) begin : check_or
    assign check_word[macro] = (check_read[0][macro] & {(2 * CHECK_W){check_way_select[macro][0]}})
                               | (check_read[1][macro] & {(2 * CHECK_W){check_way_select[macro][1]}});
  end

  // repair shift on the data bits
  for (genvar chunk = 0; chunk < CHUNKS; chunk++) begin : shift
    assign chunk_code[chunk][DATA_W-1:0] = shift_select[chunk] ? subarray_data[chunk + 1] : subarray_data[chunk];
    assign chunk_code[chunk][CODE_W-1:DATA_W] = check_word[chunk / 2][(chunk % 2) * CHECK_W +: CHECK_W];
  end

  // line register
  always_ff @(posedge line_clk) begin
    line <= chunk_code;
  end

endmodule
