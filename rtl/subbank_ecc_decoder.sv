module subbank_ecc_decoder
  import bank_pkg::*;
(
  input  logic [DATA_W-1:0]  raw_data,
  input  logic [CHECK_W-1:0] syndrome,
  output logic [DATA_W-1:0]  data,
  output logic               corrected,
  output logic               uncorrectable
);

  logic [DATA_W-1:0] data_error;

  // syndrome equal to a data column
  for (genvar position = 0; position < DATA_W; position++) begin : data_column
    logic [CHECK_W-1:0] column;
    for (genvar check = 0; check < CHECK_W; check++) begin : column_bit
      assign column[check] = ECC_ROWS[check * DATA_W + position];
    end
    assign data_error[position] = syndrome == column;
  end

  assign data = raw_data ^ data_error;

  // the flags come from a table of the syndrome rather than from the or of
  // the column matches, which keeps the 266-input or off the critical path
  // the table is read by a shift, because Yosys turns an indexed read into a
  // rom and moves the syndrome register into its read port, which puts the
  // lookup back in front of the register
  assign corrected = 1'(ECC_CORRECTABLE >> syndrome);
  assign uncorrectable = syndrome != '0 && !corrected;

endmodule
