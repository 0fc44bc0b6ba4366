module subbank_beat
  import bank_pkg::*;
#(
  parameter int CORRECTORS = 4,
  parameter int SOURCE_COPIES = 4
) (
  input  logic                              clk,
  input  logic                              reset,

  input  logic [1:0]                        pick_valid,
  input  logic [SOURCE_COPIES-1:0][CORRECTORS-1:0] pick_source,
  input  logic [CHUNK_W-1:0]                pick_chunk,
  input  logic [ID_W-1:0]                   pick_id,
  input  logic [SET_W-1:0]                  pick_set,
  input  logic                              pick_way,

  input  logic [CORRECTORS-1:0][DATA_W-1:0] chunk_data,
  input  logic [CORRECTORS-1:0]             chunk_corrected,
  input  logic [CORRECTORS-1:0]             chunk_uncorrectable,

  output logic [1:0]                        beat_valid,
  output logic [DATA_W-1:0]                 beat_data,
  output logic [CHUNK_W-1:0]                beat_chunk,
  output logic [ID_W-1:0]                   beat_id,
  output logic [SET_W-1:0]                  beat_set,
  output logic                              beat_way,
  output logic                              beat_corrected,
  output logic                              beat_uncorrectable
);

  localparam int SLICE_W = DATA_W / SOURCE_COPIES;

  logic [SOURCE_COPIES-1:0][SLICE_W-1:0] merged_data;
  logic                                  merged_corrected;
  logic                                  merged_uncorrectable;
  logic [CORRECTORS-1:0]                 flag_source;

  // beat select chain over the corrected chunks
  // each data slice has a separate copy of the source
  // the chain runs up the left stack's channel through the correctors' chunks
  // to the right stack's chunk, and each link is a kept net so that one slice
  // of wires runs between neighbouring correctors
  // without the kept links, synthesis takes all chunks to one or gate and the
  // channel carries their wires to it
  for (genvar copy = 0; copy < SOURCE_COPIES; copy++) begin : slice
    logic [CORRECTORS-1:0] source;
    logic [SLICE_W-1:0]    chunk_slice [CORRECTORS];

    assign source = pick_source[copy];
    for (genvar index = 0; index < CORRECTORS; index++) begin : corrector
      assign chunk_slice[index] = chunk_data[index][copy * SLICE_W +: SLICE_W];
    end

    for (genvar index = 0; index < CORRECTORS; index++) begin : link
      (* keep *)
      logic [SLICE_W-1:0] data;
      if (index == 0) begin : first
        assign data = chunk_slice[index] & {SLICE_W{source[index]}};
      end else begin : next
        assign data = link[index-1].data | (chunk_slice[index] & {SLICE_W{source[index]}});
      end
    end

    assign merged_data[copy] = link[CORRECTORS-1].data;
  end

  // the flags on the copy of slice 0
  assign flag_source = pick_source[0];

  always_comb begin
    merged_corrected = 1'b0;
    merged_uncorrectable = 1'b0;
    for (int index = 0; index < CORRECTORS; index++) begin
      merged_corrected = merged_corrected | (chunk_corrected[index] & flag_source[index]);
      merged_uncorrectable = merged_uncorrectable | (chunk_uncorrectable[index] & flag_source[index]);
    end
  end

  // beat register
  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid <= '0;
    end else begin
      beat_valid <= pick_valid;
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= merged_data;
    beat_chunk <= pick_chunk;
    beat_id <= pick_id;
    beat_set <= pick_set;
    beat_way <= pick_way;
    beat_corrected <= merged_corrected;
    beat_uncorrectable <= merged_uncorrectable;
  end

endmodule
