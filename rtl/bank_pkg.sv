package bank_pkg;

  // geometry
  localparam int SETS = 64;
  localparam int SET_W = 6;
  localparam int WAYS = 12;
  localparam int WAY_W = 4;
  localparam int SUBBANKS = 6;
  localparam int CHUNKS = 4;
  localparam int CHUNK_W = 2;
  localparam int DATA_W = 256;
  localparam int CHECK_W = 10;
  localparam int CODE_W = DATA_W + CHECK_W;
  localparam int ID_W = 8;
  localparam int MESH_W = 288;
  localparam int SCAN_CHAINS = 28;
  localparam int SUBBANK_CHAINS = 4;
  localparam int AXI_ADDR_W = 8;
  localparam int AXI_DATA_W = 32;
  localparam int INJECT_POSITION_W = 9;

  // (266,256) Hsiao code
  // data bit i takes the i-th odd-weight column of weight 3 or more, weight 3
  // first and each weight in ascending order
  // the matrix is one flat vector, row j in bits j*DATA_W and up, because
  // Icarus takes no packed-array parameter
  function automatic logic [CHECK_W*DATA_W-1:0] ecc_rows();
    logic [CHECK_W*DATA_W-1:0] rows;
    int bit_index;
    rows = '0;
    bit_index = 0;
    for (int weight = 3; weight <= 5; weight += 2) begin
      for (int value = 0; value < 1024; value++) begin
        if ($countones(value) == weight && bit_index < DATA_W) begin
          for (int check = 0; check < CHECK_W; check++) begin
            rows[check * DATA_W + bit_index] = value[check];
          end
          bit_index++;
        end
      end
    end
    return rows;
  endfunction

  localparam logic [CHECK_W*DATA_W-1:0] ECC_ROWS = ecc_rows();

  function automatic logic [CHECK_W-1:0] ecc_column(input int bit_index);
    logic [CHECK_W-1:0] column;
    for (int check = 0; check < CHECK_W; check++) begin
      column[check] = ECC_ROWS[check * DATA_W + bit_index];
    end
    return column;
  endfunction

  function automatic logic [CHECK_W-1:0] ecc_encode(input logic [DATA_W-1:0] data);
    logic [CHECK_W-1:0] check_bits;
    for (int check = 0; check < CHECK_W; check++) begin
      check_bits[check] = ^(data & ECC_ROWS[check * DATA_W +: DATA_W]);
    end
    return check_bits;
  endfunction

  // single-bit error syndromes (data columns and unit vectors)
  // the rows come in as an argument, because a constant function that reads
  // ECC_ROWS itself makes some simulators evaluate the matrix on every call
  function automatic logic [(1 << CHECK_W)-1:0] ecc_correctable(input logic [CHECK_W*DATA_W-1:0] rows);
    logic [(1 << CHECK_W)-1:0] table_bits;
    logic [CHECK_W-1:0] column;
    table_bits = '0;
    for (int bit_index = 0; bit_index < DATA_W; bit_index++) begin
      for (int check = 0; check < CHECK_W; check++) begin
        column[check] = rows[check * DATA_W + bit_index];
      end
      table_bits[column] = 1'b1;
    end
    for (int check = 0; check < CHECK_W; check++) begin
      table_bits[1 << check] = 1'b1;
    end
    return table_bits;
  endfunction

  localparam logic [(1 << CHECK_W)-1:0] ECC_CORRECTABLE = ecc_correctable(ECC_ROWS);

endpackage
