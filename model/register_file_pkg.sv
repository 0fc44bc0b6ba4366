package register_file_pkg;

  import bank_pkg::*;

  localparam int REGISTERS = 21;
  localparam int STATUS = 16;
  localparam int CE_COUNT = 17;
  localparam int UE_COUNT = 18;
  localparam int UE_ADDR = 19;
  localparam int INJECT = 20;

  typedef logic [REGISTERS-1:0][31:0] registers_t;

  typedef struct {
    int         cycle;
    registers_t regs;
    logic [REGISTERS-1:0] unknown;
  } snapshot_t;

  class register_file;

    registers_t regs;
    logic [REGISTERS-1:0] unknown;
    logic [31:0] alternative [REGISTERS];
    bit has_alternative [REGISTERS];
    int last_event [REGISTERS];
    snapshot_t history [$];

    function new();
      regs = '0;
      unknown = '0;
      foreach (last_event[i]) begin
        last_event[i] = -100;
        alternative[i] = '0;
        has_alternative[i] = 1'b0;
      end
      record(0);
    endfunction

    static function int index_of(int address);
      if (address % 4 != 0 || address < 0 || address > 8'h50) begin
        return -1;
      end
      if (address / 4 >= WAYS && address / 4 < STATUS) begin
        return -1;
      end
      return address / 4;
    endfunction

    static function bit mapped(int address);
      return index_of(address) >= 0;
    endfunction

    static function logic [31:0] field_mask(int index);
      if (index < WAYS) begin
        return 32'h0000_0007;
      end
      case (index)
        STATUS: return 32'h0000_0007;
        CE_COUNT: return 32'h0000_ffff;
        UE_COUNT: return 32'h0000_ffff;
        UE_ADDR: return 32'h00ff_1fff;
        INJECT: return 32'h01ff_1ff7;
        default: return 32'h0000_0000;
      endcase
    endfunction

    function void record(int cycle);
      snapshot_t snapshot;
      snapshot.cycle = cycle;
      snapshot.regs = regs;
      snapshot.unknown = unknown;
      if (history.size() > 0 && history[$].cycle == cycle) begin
        history[$] = snapshot;
      end else begin
        history.push_back(snapshot);
      end
      while (history.size() > 2 && history[1].cycle < cycle - 400) begin
        void'(history.pop_front());
      end
    endfunction

    function void reset_all(int cycle);
      regs = '0;
      unknown = '0;
      foreach (has_alternative[i]) begin
        has_alternative[i] = 1'b0;
      end
      record(cycle);
    endfunction

    // a write cut by a reset: performed or not
    function void either(int cycle, int address, logic [31:0] data, logic [3:0] strb);
      int index;
      index = index_of(address);
      if (index < 0) begin
        return;
      end

      // a second cut write would leave four candidates, so give the value up
      if (has_alternative[index]) begin
        unknown[index] = 1'b1;
        has_alternative[index] = 1'b0;
        record(cycle);
        return;
      end
      alternative[index] = written_value(index, data, strb);
      has_alternative[index] = 1'b1;
      record(cycle);
    endfunction

    function void forget_all(int cycle);
      unknown = '1;
      record(cycle);
    endfunction

    function logic [31:0] written_value(int index, logic [31:0] data, logic [3:0] strb);
      return written_over(index, regs[index], data, strb);
    endfunction

    function logic [31:0] written_over(int index, logic [31:0] base, logic [31:0] data, logic [3:0] strb);
      logic [31:0] lanes;
      logic [31:0] value;
      lanes = {{8{strb[3]}}, {8{strb[2]}}, {8{strb[1]}}, {8{strb[0]}}};
      value = base;
      if (index == STATUS) begin
        value = value & ~(data & lanes & field_mask(STATUS));
      end else if (index != UE_ADDR) begin
        value = ((value & ~lanes) | (data & lanes)) & field_mask(index);
      end
      return value;
    endfunction

    function void write(int cycle, int address, logic [31:0] data, logic [3:0] strb, int handshake_cycle);
      int index;
      logic [31:0] lanes;
      index = index_of(address);
      if (index < 0) begin
        return;
      end
      lanes = {{8{strb[3]}}, {8{strb[2]}}, {8{strb[1]}}, {8{strb[0]}}};

      // a write cut by a reset may have happened, so a later write that leaves
      // some bits alone applies to both values
      if (has_alternative[index]) begin
        alternative[index] = written_over(index, alternative[index], data, strb);
      end
      regs[index] = written_value(index, data, strb);
      has_alternative[index] = has_alternative[index] && alternative[index] != regs[index];
      if (index != STATUS && index != UE_ADDR && (field_mask(index) & ~lanes) == '0) begin
        unknown[index] = 1'b0;
      end
      if (last_event[index] >= handshake_cycle - 2) begin
        unknown[index] = 1'b1;
      end
      if (index == STATUS && last_event[UE_ADDR] >= handshake_cycle - 2) begin
        unknown[UE_ADDR] = 1'b1;
      end
      record(cycle);
    endfunction

    // a read taken while events changed the register leaves it unknown
    function void adopt(int cycle, int address, logic [31:0] value, int from_cycle);
      int index;
      index = index_of(address);
      if (index < 0 || last_event[index] >= from_cycle) begin
        return;
      end
      if (has_alternative[index] && value == alternative[index]) begin
        regs[index] = value;
      end else if (!unknown[index]) begin
        has_alternative[index] = 1'b0;
        return;
      end
      regs[index] = value & field_mask(index);
      unknown[index] = 1'b0;
      has_alternative[index] = 1'b0;
      record(cycle);
    endfunction

    // value of a register at any cycle from one edge to another, or the pending write's
    function bit acceptable(int address, logic [31:0] observed, int from_cycle, int to_cycle,
                            bit pending, logic [31:0] pending_data, logic [3:0] pending_strb);
      int index;
      int first;
      index = index_of(address);
      if (index < 0) begin
        return observed == 32'h0;
      end
      if (unknown[index]) begin
        return 1'b1;
      end
      if (has_alternative[index] && observed == alternative[index]) begin
        return 1'b1;
      end
      first = 0;
      for (int i = 0; i < history.size(); i++) begin
        if (history[i].cycle <= from_cycle) begin
          first = i;
        end
      end
      for (int i = first; i < history.size(); i++) begin
        if (i > first && history[i].cycle > to_cycle) begin
          break;
        end
        if (history[i].unknown[index] || history[i].regs[index] == observed) begin
          return 1'b1;
        end
      end
      if (pending && written_value(index, pending_data, pending_strb) == observed) begin
        return 1'b1;
      end
      if (pending && has_alternative[index]
          && written_over(index, alternative[index], pending_data, pending_strb) == observed) begin
        return 1'b1;
      end
      return 1'b0;
    endfunction

    // an event on a register whose last write may or may not have happened
    function void blur(int index);
      if (has_alternative[index]) begin
        unknown[index] = 1'b1;
        has_alternative[index] = 1'b0;
      end
    endfunction

    // one return beat; port 0 is taken first within a cycle
    function void beat(int cycle, int port, bit corrected, bit uncorrectable,
                       int set, int way, int chunk, int id);
      if (corrected) begin
        blur(CE_COUNT);
        blur(STATUS);
      end
      if (uncorrectable) begin
        blur(UE_COUNT);
        blur(STATUS);
      end
      if (corrected) begin
        if (regs[CE_COUNT][15:0] != 16'hffff) begin
          regs[CE_COUNT][15:0] = regs[CE_COUNT][15:0] + 16'd1;
        end
        regs[STATUS][0] = 1'b1;
        last_event[CE_COUNT] = cycle;
        last_event[STATUS] = cycle;
      end
      if (uncorrectable) begin
        if (regs[UE_COUNT][15:0] != 16'hffff) begin
          regs[UE_COUNT][15:0] = regs[UE_COUNT][15:0] + 16'd1;
        end
        if (unknown[STATUS]) begin
          unknown[UE_ADDR] = 1'b1;
          regs[STATUS][1] = 1'b1;
        end else if (!regs[STATUS][1]) begin
          regs[UE_ADDR] = {8'h00, id[7:0], 3'b000, port[0], chunk[1:0], way[3:0], set[5:0]};
          regs[STATUS][1] = 1'b1;
        end else begin
          regs[STATUS][2] = 1'b1;
        end
        last_event[UE_COUNT] = cycle;
        last_event[STATUS] = cycle;
        last_event[UE_ADDR] = cycle;
      end
      if (corrected || uncorrectable) begin
        record(cycle);
      end
    endfunction

    function bit repair_enable(int way);
      return regs[way][0];
    endfunction

    function int repair_index(int way);
      return int'(regs[way][2:1]);
    endfunction

    function bit known(int index);
      return !unknown[index] && !has_alternative[index];
    endfunction

    function bit repair_known(int way);
      return !unknown[way] && !has_alternative[way];
    endfunction

    function bit inject_enable();
      return regs[INJECT][0];
    endfunction

    function bit inject_double();
      return regs[INJECT][1];
    endfunction

    function bit inject_persistent();
      return regs[INJECT][2];
    endfunction

    function int inject_a();
      return int'(regs[INJECT][12:4]);
    endfunction

    function int inject_b();
      return int'(regs[INJECT][24:16]);
    endfunction

    function void inject_used(int cycle);
      if (!regs[INJECT][2]) begin
        regs[INJECT][0] = 1'b0;
        record(cycle);
      end
    endfunction

  endclass

endpackage
