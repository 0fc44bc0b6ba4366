module bank_register_file
  import bank_pkg::*;
(
  input  logic                         clk,
  input  logic                         core_reset,
  input  logic                         axi_reset,

  // register access from the axi slave
  input  logic                         write_enable,
  input  logic [AXI_ADDR_W-1:0]        write_address,
  // upper write data bits hold no field
  // verilator lint_off UNUSEDSIGNAL
  input  logic [AXI_DATA_W-1:0]        write_data,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [3:0]                   write_strobe,
  output logic                         write_error,
  input  logic [AXI_ADDR_W-1:0]        read_address,
  output logic [AXI_DATA_W-1:0]        read_data,
  output logic                         read_error,

  // error log taps from the return ports
  input  logic [1:0]                   log_corrected,
  input  logic [1:0]                   log_uncorrectable,
  input  logic [1:0][SET_W-1:0]        log_set,
  input  logic [1:0][WAY_W-1:0]        log_way,
  input  logic [1:0][CHUNK_W-1:0]      log_chunk,
  input  logic [1:0][ID_W-1:0]         log_id,

  // repair pointers
  output logic [WAYS-1:0]              repair_enable,
  output logic [WAYS-1:0][1:0]         repair_index,

  // error injection
  input  logic                         inject_used,
  output logic                         inject_enable,
  output logic                         inject_double,
  output logic [INJECT_POSITION_W-1:0] inject_position_a,
  output logic [INJECT_POSITION_W-1:0] inject_position_b
);

  localparam logic [AXI_ADDR_W-1:0] REPAIR_END = 8'h30;
  localparam logic [AXI_ADDR_W-1:0] STATUS_ADDRESS = 8'h40;
  localparam logic [AXI_ADDR_W-1:0] CE_COUNT_ADDRESS = 8'h44;
  localparam logic [AXI_ADDR_W-1:0] UE_COUNT_ADDRESS = 8'h48;
  localparam logic [AXI_ADDR_W-1:0] UE_ADDR_ADDRESS = 8'h4C;
  localparam logic [AXI_ADDR_W-1:0] INJECT_ADDRESS = 8'h50;

  // only the listed byte addresses are mapped
  function automatic logic address_mapped(input logic [AXI_ADDR_W-1:0] address);
    return (address[1:0] == 2'b00) && ((address < REPAIR_END) || ((address >= STATUS_ADDRESS) && (address <= INJECT_ADDRESS)));
  endfunction

  // reset only while both domains are in reset
  logic reset;

  assign reset = core_reset && axi_reset;

  logic [2:0]                   status_q;
  logic [15:0]                  ce_count_q;
  logic [15:0]                  ue_count_q;
  logic [23:0]                  ue_address_q;
  logic                         inject_persistent_q;

  logic [24:0]                  strobe_mask;
  logic [WAYS-1:0][AXI_DATA_W-1:0] repair_word;
  logic [AXI_DATA_W-1:0]        status_word;
  logic [AXI_DATA_W-1:0]        ce_count_word;
  logic [AXI_DATA_W-1:0]        ue_count_word;
  logic [AXI_DATA_W-1:0]        ue_address_word;
  logic [AXI_DATA_W-1:0]        inject_word;

  // register words
  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      repair_word[way] = {29'd0, repair_index[way], repair_enable[way]};
    end
    status_word = {29'd0, status_q};
    ce_count_word = {16'd0, ce_count_q};
    ue_count_word = {16'd0, ue_count_q};
    ue_address_word = {8'd0, ue_address_q};
    inject_word = {7'd0, inject_position_b, 3'd0, inject_position_a, 1'b0, inject_persistent_q, inject_double, inject_enable};
  end

  // read mux
  always_comb begin
    read_data = '0;
    for (int way = 0; way < WAYS; way++) begin
      if (read_address == AXI_ADDR_W'(4 * way)) begin
        read_data = repair_word[way];
      end
    end
    case (read_address)
      STATUS_ADDRESS: read_data = status_word;
      CE_COUNT_ADDRESS: read_data = ce_count_word;
      UE_COUNT_ADDRESS: read_data = ue_count_word;
      UE_ADDR_ADDRESS: read_data = ue_address_word;
      INJECT_ADDRESS: read_data = inject_word;
      default: ;
    endcase
  end

  assign read_error = !address_mapped(read_address);
  assign write_error = !address_mapped(write_address);

  // byte lanes without strobe keep their value
  assign strobe_mask = {write_strobe[3], {8{write_strobe[2]}}, {8{write_strobe[1]}}, {8{write_strobe[0]}}};

  logic [WAYS-1:0] repair_write;
  logic            status_write;
  logic            ce_count_write;
  logic            ue_count_write;
  logic            inject_write;

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      repair_write[way] = write_enable && (write_address == AXI_ADDR_W'(4 * way));
    end
  end

  assign status_write = write_enable && (write_address == STATUS_ADDRESS);
  assign ce_count_write = write_enable && (write_address == CE_COUNT_ADDRESS);
  assign ue_count_write = write_enable && (write_address == UE_COUNT_ADDRESS);
  assign inject_write = write_enable && (write_address == INJECT_ADDRESS);

  // repair pointers
  logic [WAYS-1:0][2:0] repair_merged;

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      repair_merged[way] = ({repair_index[way], repair_enable[way]} & ~strobe_mask[2:0]) | (write_data[2:0] & strobe_mask[2:0]);
    end
  end

  always_ff @(posedge clk) begin
    for (int way = 0; way < WAYS; way++) begin
      if (reset) begin
        repair_enable[way] <= 1'b0;
        repair_index[way] <= '0;
      end else if (repair_write[way]) begin
        {repair_index[way], repair_enable[way]} <= repair_merged[way];
      end
    end
  end

  // saturating error counts, where a write in the same cycle wins
  logic [16:0]           ce_count_sum;
  logic [16:0]           ue_count_sum;
  logic [15:0]           ce_count_merged;
  logic [15:0]           ue_count_merged;

  assign ce_count_sum = 17'(ce_count_q) + 17'(log_corrected[0]) + 17'(log_corrected[1]);
  assign ue_count_sum = 17'(ue_count_q) + 17'(log_uncorrectable[0]) + 17'(log_uncorrectable[1]);
  assign ce_count_merged = (ce_count_q & ~strobe_mask[15:0]) | (write_data[15:0] & strobe_mask[15:0]);
  assign ue_count_merged = (ue_count_q & ~strobe_mask[15:0]) | (write_data[15:0] & strobe_mask[15:0]);

  always_ff @(posedge clk) begin
    if (reset) begin
      ce_count_q <= '0;
    end else if (ce_count_write) begin
      ce_count_q <= ce_count_merged;
    end else if (ce_count_sum[16]) begin
      ce_count_q <= '1;
    end else begin
      ce_count_q <= ce_count_sum[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ue_count_q <= '0;
    end else if (ue_count_write) begin
      ue_count_q <= ue_count_merged;
    end else if (ue_count_sum[16]) begin
      ue_count_q <= '1;
    end else begin
      ue_count_q <= ue_count_sum[15:0];
    end
  end

  // status and first uncorrectable address
  // an event's set wins over a clear in the same cycle, and an uncorrectable
  // beat in the cycle of a clear of bit 1 counts as after the clear, so that
  // it loads the address that bit 1 then reports
  logic [2:0] status_clear;
  logic [2:0] status_set;
  logic       any_uncorrectable;
  logic       ue_logged;

  assign any_uncorrectable = |log_uncorrectable;
  assign status_clear = {3{status_write && write_strobe[0]}} & write_data[2:0];
  assign ue_logged = status_q[1] && !status_clear[1];
  assign status_set[0] = |log_corrected;
  assign status_set[1] = any_uncorrectable;
  assign status_set[2] = (any_uncorrectable && ue_logged) || (&log_uncorrectable);

  always_ff @(posedge clk) begin
    if (reset) begin
      status_q <= '0;
    end else begin
      status_q <= (status_q & ~status_clear) | status_set;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ue_address_q <= '0;
    end else if (any_uncorrectable && !ue_logged) begin
      if (log_uncorrectable[0]) begin
        ue_address_q <= {log_id[0], 3'd0, 1'b0, log_chunk[0], log_way[0], log_set[0]};
      end else begin
        ue_address_q <= {log_id[1], 3'd0, 1'b1, log_chunk[1], log_way[1], log_set[1]};
      end
    end
  end

  // error injection
  // a one-shot clears its enable once it has been applied
  logic [2:0]                   inject_control_merged;
  logic [INJECT_POSITION_W-1:0] inject_position_a_merged;
  logic [INJECT_POSITION_W-1:0] inject_position_b_merged;

  assign inject_control_merged = ({inject_persistent_q, inject_double, inject_enable} & ~strobe_mask[2:0]) | (write_data[2:0] & strobe_mask[2:0]);
  assign inject_position_a_merged = (inject_position_a & ~strobe_mask[12:4]) | (write_data[12:4] & strobe_mask[12:4]);
  assign inject_position_b_merged = (inject_position_b & ~strobe_mask[24:16]) | (write_data[24:16] & strobe_mask[24:16]);

  always_ff @(posedge clk) begin
    if (reset) begin
      inject_enable <= 1'b0;
      inject_double <= 1'b0;
      inject_persistent_q <= 1'b0;
      inject_position_a <= '0;
      inject_position_b <= '0;
    end else if (inject_write) begin
      inject_enable <= inject_control_merged[0];
      inject_double <= inject_control_merged[1];
      inject_persistent_q <= inject_control_merged[2];
      inject_position_a <= inject_position_a_merged;
      inject_position_b <= inject_position_b_merged;
    end else if (inject_used && !inject_persistent_q) begin
      inject_enable <= 1'b0;
    end
  end

endmodule
