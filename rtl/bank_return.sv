module bank_return
  import bank_pkg::*;
(
  input  logic                             clk,
  input  logic                             reset,

  // beat registers of the sub-banks
  input  logic [SUBBANKS-1:0][1:0]         beat_valid,
  input  logic [SUBBANKS-1:0][DATA_W-1:0]  beat_data,
  input  logic [SUBBANKS-1:0][CHUNK_W-1:0] beat_chunk,
  input  logic [SUBBANKS-1:0][ID_W-1:0]    beat_id,
  input  logic [SUBBANKS-1:0][SET_W-1:0]   beat_set,
  input  logic [SUBBANKS-1:0]              beat_way,
  input  logic [SUBBANKS-1:0]              beat_corrected,
  input  logic [SUBBANKS-1:0]              beat_uncorrectable,

  // return ports
  output logic [1:0]                       return_valid,
  output logic [1:0][DATA_W-1:0]           return_data,
  output logic [1:0][CHUNK_W-1:0]          return_chunk,
  output logic [1:0][ID_W-1:0]             return_id,
  output logic [1:0]                       return_corrected,
  output logic [1:0]                       return_uncorrectable,

  // error log taps
  output logic [1:0][SET_W-1:0]            return_set,
  output logic [1:0][WAY_W-1:0]            return_way
);

  logic [1:0]               merged_valid;
  logic [1:0][DATA_W-1:0]   merged_data;
  logic [1:0][CHUNK_W-1:0]  merged_chunk;
  logic [1:0][ID_W-1:0]     merged_id;
  logic [1:0][SET_W-1:0]    merged_set;
  logic [1:0][WAY_W-1:0]    merged_way;
  logic [1:0]               merged_corrected;
  logic [1:0]               merged_uncorrectable;
  logic [1:0]               subbank_valid;

  // 6-to-2 and-or, one level for every sub-bank
  // at most one sub-bank drives a port in a cycle, so every field of a port
  // is 0 while no beat is on it
  always_comb begin
    merged_valid = '0;
    merged_data = '0;
    merged_chunk = '0;
    merged_id = '0;
    merged_set = '0;
    merged_way = '0;
    merged_corrected = '0;
    merged_uncorrectable = '0;
    for (int port = 0; port < 2; port++) begin
      for (int subbank = 0; subbank < SUBBANKS; subbank++) begin
        // Icarus takes no second variable index into a packed array
        subbank_valid = beat_valid[subbank];
        merged_valid[port] |= subbank_valid[port];
        merged_data[port] |= beat_data[subbank] & {DATA_W{subbank_valid[port]}};
        merged_chunk[port] |= beat_chunk[subbank] & {CHUNK_W{subbank_valid[port]}};
        merged_id[port] |= beat_id[subbank] & {ID_W{subbank_valid[port]}};
        merged_set[port] |= beat_set[subbank] & {SET_W{subbank_valid[port]}};
        merged_way[port] |= {(WAY_W - 1)'(subbank), beat_way[subbank]} & {WAY_W{subbank_valid[port]}};
        merged_corrected[port] |= beat_corrected[subbank] && subbank_valid[port];
        merged_uncorrectable[port] |= beat_uncorrectable[subbank] && subbank_valid[port];
      end
    end
  end

  // return output register
  // every field is cleared in reset, because a sub-bank leaves reset one
  // cycle after the top and may still present a beat
  always_ff @(posedge clk) begin
    if (reset) begin
      return_valid <= '0;
      return_data <= '0;
      return_chunk <= '0;
      return_id <= '0;
      return_corrected <= '0;
      return_uncorrectable <= '0;
      return_set <= '0;
      return_way <= '0;
    end else begin
      return_valid <= merged_valid;
      return_data <= merged_data;
      return_chunk <= merged_chunk;
      return_id <= merged_id;
      return_corrected <= merged_corrected;
      return_uncorrectable <= merged_uncorrectable;
      return_set <= merged_set;
      return_way <= merged_way;
    end
  end

endmodule
