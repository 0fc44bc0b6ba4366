module subbank_sequencer
  import bank_pkg::*;
#(
  parameter int CORRECTORS = 4,
  parameter int SOURCE_COPIES = 4
) (
  input  logic                                 clk,
  input  logic                                 line_clk,
  input  logic                                 reset,

  input  logic                                 access_read,
  input  logic                                 access_port,
  input  logic [CHUNK_W-1:0]                   access_chunk,
  input  logic [ID_W-1:0]                      access_id,
  input  logic [SET_W-1:0]                     access_set,
  input  logic                                 access_way,

  output logic [CORRECTORS-1:0][CHUNKS-1:0]    corrector_select,

  output logic [1:0]                           pick_valid,
  output logic [SOURCE_COPIES-1:0][CORRECTORS-1:0] pick_source,
  output logic [CHUNK_W-1:0]                   pick_chunk,
  output logic [ID_W-1:0]                      pick_id,
  output logic [SET_W-1:0]                     pick_set,
  output logic                                 pick_way
);

  localparam logic [CHUNK_W-1:0] LAST_STEP = CHUNK_W'(CHUNKS - 1);

  logic               line_port;
  logic [CHUNK_W-1:0] line_chunk;
  logic [ID_W-1:0]    line_id;
  logic [SET_W-1:0]   line_set;
  logic               line_way;
  logic               active;
  logic [CHUNK_W-1:0] step;
  logic [CHUNK_W-1:0] next_step;
  logic [CHUNK_W-1:0] beat_chunk;

  function automatic logic [CHUNKS-1:0] owned_chunks(input int index);
    logic [CHUNKS-1:0] owned;
    for (int chunk = 0; chunk < CHUNKS; chunk++) begin
      owned[chunk] = chunk % CORRECTORS == index;
    end
    return owned;
  endfunction

  // a corrector stays on its chunk of the earliest beat not yet sent, and the
  // chunk of beat p is registered at E5+p
  // one register per corrector is enough while the line register holds the
  // line until E8
  function automatic logic takes_chunk(input int index,
                                       input logic [CHUNK_W-1:0] chunk,
                                       input logic [CHUNK_W-1:0] critical,
                                       input logic [CHUNK_W-1:0] position);
    logic [CHUNKS-1:0]  owned;
    logic [CHUNK_W-1:0] current;
    logic               found;
    logic               taken;
    owned = owned_chunks(index);
    found = 1'b0;
    taken = 1'b0;
    for (int beat = 0; beat < CHUNKS; beat++) begin
      current = critical + CHUNK_W'(beat);
      if (!found && CHUNK_W'(beat) >= position && owned[current]) begin
        found = 1'b1;
        taken = current == chunk;
      end
    end
    return taken;
  endfunction

  // line fields, held from the line edge to the next line
  always_ff @(posedge line_clk) begin
    line_port <= access_port;
    line_chunk <= access_chunk;
    line_id <= access_id;
    line_set <= access_set;
    line_way <= access_way;
  end

  // beat steps 0 to 3, idle at the last one
  always_ff @(posedge clk) begin
    if (reset) begin
      active <= 1'b0;
      step <= LAST_STEP;
    end else begin
      active <= access_read || (active && step != LAST_STEP);
      step <= next_step;
    end
  end

  assign next_step = access_read ? '0 : (step == LAST_STEP ? LAST_STEP : step + 1'b1);

  // corrector schedule, registered one step ahead
  for (genvar index = 0; index < CORRECTORS; index++) begin : schedule
    for (genvar chunk = 0; chunk < CHUNKS; chunk++) begin : slot
      if (chunk % CORRECTORS != index) begin : foreign
        assign corrector_select[index][chunk] = 1'b0;
      end else if (chunk + CORRECTORS >= CHUNKS && chunk < CORRECTORS) begin : only
        assign corrector_select[index][chunk] = 1'b1;
      end else begin : shared
        logic taken;
        always_ff @(posedge clk) begin
          taken <= takes_chunk(index, CHUNK_W'(chunk), access_read ? access_chunk : line_chunk, next_step);
        end
        assign corrector_select[index][chunk] = taken;
      end
    end
  end

  // beat selection
  assign beat_chunk = line_chunk + step;

  always_ff @(posedge clk) begin
    if (reset) begin
      pick_valid <= '0;
    end else begin
      pick_valid <= {active && line_port, active && !line_port};
    end
  end

  // beat select per data slice
  // one copy per slice keeps any buffer tree from spanning the band, and keep
  // stops synthesis from merging the copies
  for (genvar copy = 0; copy < SOURCE_COPIES; copy++) begin : source_copy
    for (genvar index = 0; index < CORRECTORS; index++) begin : source
      localparam logic [CHUNKS-1:0] OWNED = owned_chunks(index);
      (* keep *)
      always_ff @(posedge clk) begin
        pick_source[copy][index] <= OWNED[beat_chunk];
      end
    end
  end

  always_ff @(posedge clk) begin
    pick_chunk <= beat_chunk;
    pick_id <= line_id;
    pick_set <= line_set;
    pick_way <= line_way;
  end

endmodule
