module subbank_ecc_decoder
  import bank_pkg::*;
(
  input  logic [CODE_W-1:0] code,
  output logic [DATA_W-1:0] data,
  output logic              corrected,
  output logic              uncorrectable
);

  logic [CHECK_W-1:0] syndrome;
  logic [DATA_W-1:0]  data_error;

  assign syndrome = ecc_encode(code[DATA_W-1:0]) ^ code[CODE_W-1:DATA_W];

  // syndrome equal to a data column
  for (genvar position = 0; position < DATA_W; position++) begin : data_column
    logic [CHECK_W-1:0] column;
    for (genvar check = 0; check < CHECK_W; check++) begin : column_bit
      assign column[check] = ECC_ROWS[check * DATA_W + position];
    end
    assign data_error[position] = syndrome == column;
  end

  // the flags come from a table of the syndrome rather than from the or of
  // the column matches, which keeps the 266-input or off the critical path
  assign data = code[DATA_W-1:0] ^ data_error;
  assign corrected = ECC_CORRECTABLE[syndrome];
  assign uncorrectable = syndrome != '0 && !ECC_CORRECTABLE[syndrome];

endmodule
