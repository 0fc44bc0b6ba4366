module bank_issue
  import bank_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset,
  input  logic                         scan_en,

  // request port 0
  input  logic                         req0_valid,
  output logic                         req0_ready,
  input  logic [SET_W-1:0]             req0_set,
  input  logic [WAY_W-1:0]             req0_way,
  input  logic [CHUNK_W-1:0]           req0_chunk,
  input  logic [ID_W-1:0]              req0_id,

  // request port 1
  input  logic                         req1_valid,
  output logic                         req1_ready,
  input  logic                         req1_op,
  input  logic [SET_W-1:0]             req1_set,
  input  logic [WAY_W-1:0]             req1_way,
  input  logic [CHUNK_W-1:0]           req1_chunk,
  input  logic [ID_W-1:0]              req1_id,
  input  logic [DATA_W-1:0]            fill_data,

  // error injection
  input  logic                         inject_enable,
  input  logic                         inject_double,
  input  logic [INJECT_POSITION_W-1:0] inject_position_a,
  input  logic [INJECT_POSITION_W-1:0] inject_position_b,
  output logic                         inject_used,

  // port 0 bus
  output logic [SUBBANKS-1:0]          p0_valid,
  output logic [SET_W-1:0]             p0_set,
  output logic                         p0_way,
  output logic [CHUNK_W-1:0]           p0_chunk,
  output logic [ID_W-1:0]              p0_id,

  // port 1 bus
  output logic [SUBBANKS-1:0]          p1_valid,
  output logic                         p1_fill,
  output logic [SET_W-1:0]             p1_set,
  output logic                         p1_way,
  output logic [CHUNK_W-1:0]           p1_chunk,
  output logic [ID_W-1:0]              p1_id,
  output logic [DATA_W-1:0]            p1_data,
  output logic [CHECK_W-1:0]           p1_check
);

  localparam int READ_W = SET_W + 1 + CHUNK_W + ID_W;
  localparam int LINE_W = 1 + SET_W + 1 + CHUNK_W + ID_W + DATA_W;

  // a request to ways 12 to 15 selects no sub-bank and is dropped
  function automatic logic [SUBBANKS-1:0] subbank_select(input logic [WAY_W-2:0] way_pair);
    logic [SUBBANKS-1:0] select;
    for (int subbank = 0; subbank < SUBBANKS; subbank++) begin
      select[subbank] = (way_pair == (WAY_W - 1)'(subbank));
    end
    return select;
  endfunction

  logic [SUBBANKS-1:0]        request0_target;
  logic [SUBBANKS-1:0]        request1_target;
  logic [1:0]                 write_slot0;
  logic [1:0]                 write_slot1;
  logic [1:0]                 entry0_valid;
  logic [1:0]                 entry1_valid;
  logic [1:0][SUBBANKS-1:0]   entry0_target;
  logic [1:0][SUBBANKS-1:0]   entry1_target;
  logic                       head0_slot;
  logic                       head1_slot;
  logic                       head0_valid;
  logic                       head1_valid;
  logic [SUBBANKS-1:0]        head0_target;
  logic [SUBBANKS-1:0]        head1_target;
  logic [READ_W-1:0]          head0_payload;
  logic [LINE_W-1:0]          head1_payload;
  logic [SET_W-1:0]           head0_set;
  logic                       head0_way;
  logic [CHUNK_W-1:0]         head0_chunk;
  logic [ID_W-1:0]            head0_id;
  logic                       head1_op;
  logic [SET_W-1:0]           head1_set;
  logic                       head1_way;
  logic [CHUNK_W-1:0]         head1_chunk;
  logic [ID_W-1:0]            head1_id;
  logic [DATA_W-1:0]          head1_data;
  logic                       pop0;
  logic                       pop1;

  // acceptance decode
  // later fill transfers carry no sub-bank and follow the open fill
  assign request0_target = subbank_select(req0_way[WAY_W-1:1]);
  assign request1_target = (req1_op && (req1_chunk != '0)) ? '0 : subbank_select(req1_way[WAY_W-1:1]);

  bank_request_buffer #(
    .WIDTH (READ_W)
  ) u_request0_buffer (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .in_valid     (req0_valid),
    .in_ready     (req0_ready),
    .in_target    (request0_target),
    .in_payload   ({req0_set, req0_way[0], req0_chunk, req0_id}),
    .write_slot   (write_slot0),
    .pop          (pop0),
    .entry_valid  (entry0_valid),
    .entry_target (entry0_target),
    .head_slot    (head0_slot),
    .head_valid   (head0_valid),
    .head_target  (head0_target),
    .head_payload (head0_payload)
  );

  bank_request_buffer #(
    .WIDTH (LINE_W)
  ) u_request1_buffer (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .in_valid     (req1_valid),
    .in_ready     (req1_ready),
    .in_target    (request1_target),
    .in_payload   ({req1_op, req1_set, req1_way[0], req1_chunk, req1_id, fill_data}),
    .write_slot   (write_slot1),
    .pop          (pop1),
    .entry_valid  (entry1_valid),
    .entry_target (entry1_target),
    .head_slot    (head1_slot),
    .head_valid   (head1_valid),
    .head_target  (head1_target),
    .head_payload (head1_payload)
  );

  assign {head0_set, head0_way, head0_chunk, head0_id} = head0_payload;
  assign {head1_op, head1_set, head1_way, head1_chunk, head1_id, head1_data} = head1_payload;

  // acceptance order between the ports
  // port1_older_q[e][i] is set when port 1 entry i was accepted before port 0
  // entry e, and a tie on one edge takes the round-robin pointer, which moves
  // on after each tie for one sub-bank
  // the array is unpacked because Icarus takes no two variable indices into
  // a packed one
  logic [1:0]      port1_older_q [2];
  logic            tie_port1_first_q;
  logic            tie;

  assign tie = (|write_slot0) && (|write_slot1) && (|(request0_target & request1_target));

  always_ff @(posedge clk) begin
    if (reset) begin
      tie_port1_first_q <= 1'b0;
    end else if (tie) begin
      tie_port1_first_q <= !tie_port1_first_q;
    end
  end

  always_ff @(posedge clk) begin
    for (int entry0 = 0; entry0 < 2; entry0++) begin
      for (int entry1 = 0; entry1 < 2; entry1++) begin
        if (write_slot0[entry0] && write_slot1[entry1]) begin
          port1_older_q[entry0][entry1] <= tie_port1_first_q;
        end else if (write_slot0[entry0]) begin
          port1_older_q[entry0][entry1] <= 1'b1;
        end else if (write_slot1[entry1]) begin
          port1_older_q[entry0][entry1] <= 1'b0;
        end
      end
    end
  end

  logic older1_waiting;
  logic older0_waiting;

  always_comb begin
    older1_waiting = 1'b0;
    older0_waiting = 1'b0;
    for (int entry = 0; entry < 2; entry++) begin
      older1_waiting |= entry1_valid[entry] && port1_older_q[head0_slot][entry] && (|(entry1_target[entry] & head0_target));
      older0_waiting |= entry0_valid[entry] && !port1_older_q[entry][head1_slot] && (|(entry0_target[entry] & head1_target));
    end
  end

  // fill sequence and reservation
  logic                fill_open_q;
  logic [CHUNK_W-1:0]  fill_expect_q;
  logic [SUBBANKS-1:0] fill_target_q;
  logic [SET_W-1:0]    fill_set_q;
  logic                fill_way_q;
  logic                head1_line;
  logic                head1_fill_chunk;
  logic                fill_live;
  logic [SUBBANKS-1:0] reserved;

  assign head1_line = head1_valid && (|head1_target);
  assign head1_fill_chunk = head1_valid && head1_op && fill_open_q && (head1_chunk == fill_expect_q);

  // a new line at the head ends the open fill before it is checked
  assign fill_live = fill_open_q && !head1_line;
  assign reserved = {SUBBANKS{fill_live}} & fill_target_q;

  // busy and port rate
  logic [SUBBANKS-1:0][1:0] busy_count_q;
  logic [SUBBANKS-1:0]      busy;
  logic [SUBBANKS-1:0]      blocked;
  logic [SUBBANKS-1:0]      busy_start;
  logic [1:0]               rate0_count_q;
  logic [1:0]               rate1_count_q;

  always_comb begin
    for (int subbank = 0; subbank < SUBBANKS; subbank++) begin
      busy[subbank] = (busy_count_q[subbank] != '0);
    end
  end

  assign blocked = busy | reserved;

  // issue decision
  logic issue0;
  logic issue1_line;
  logic eviction_issue;

  assign issue0 = head0_valid && (|(head0_target & ~blocked)) && (rate0_count_q == '0) && !older1_waiting;
  assign issue1_line = head1_line && (|(head1_target & ~blocked)) && (head1_op || (rate1_count_q == '0)) && !older0_waiting;
  assign eviction_issue = issue1_line && !head1_op;

  // dropped reads, dropped lines and out-of-sequence fill transfers leave
  // the buffer without issue
  assign pop0 = issue0 || (head0_valid && !(|head0_target));
  assign pop1 = issue1_line || (head1_valid && !head1_line);

  assign busy_start = ({SUBBANKS{issue0}} & head0_target) | ({SUBBANKS{eviction_issue}} & head1_target);

  always_ff @(posedge clk) begin
    for (int subbank = 0; subbank < SUBBANKS; subbank++) begin
      if (reset) begin
        busy_count_q[subbank] <= '0;
      end else if (busy_start[subbank]) begin
        busy_count_q[subbank] <= 2'd3;
      end else if (busy[subbank]) begin
        busy_count_q[subbank] <= busy_count_q[subbank] - 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      rate0_count_q <= '0;
    end else if (issue0) begin
      rate0_count_q <= 2'd3;
    end else if (rate0_count_q != '0) begin
      rate0_count_q <= rate0_count_q - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      rate1_count_q <= '0;
    end else if (eviction_issue) begin
      rate1_count_q <= 2'd3;
    end else if (rate1_count_q != '0) begin
      rate1_count_q <= rate1_count_q - 2'd1;
    end
  end

  // fill state
  always_ff @(posedge clk) begin
    if (reset) begin
      fill_open_q <= 1'b0;
      fill_expect_q <= '0;
    end else if (issue1_line && head1_op) begin
      fill_open_q <= 1'b1;
      fill_expect_q <= 2'd1;
    end else if (head1_line) begin
      fill_open_q <= 1'b0;
    end else if (head1_fill_chunk) begin
      fill_open_q <= (head1_chunk != 2'd3);
      fill_expect_q <= fill_expect_q + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (issue1_line && head1_op) begin
      fill_target_q <= head1_target;
      fill_set_q <= head1_set;
      fill_way_q <= head1_way;
    end
  end

  // fill encoder
  logic [DATA_W-1:0]  code_data;
  logic [CHECK_W-1:0] code_check;

  bank_fill_encoder u_fill_encoder (
    .data              (head1_data),
    .inject_enable     (inject_enable),
    .inject_double     (inject_double),
    .inject_position_a (inject_position_a),
    .inject_position_b (inject_position_b),
    .code_data         (code_data),
    .code_check        (code_check)
  );

  // a one-shot stays armed in reset for a later chunk, because the issue
  // register is cleared on the first reset edge
  assign inject_used = inject_enable && head1_op && (issue1_line || head1_fill_chunk) && !reset;

  // issue register
  always_ff @(posedge clk) begin
    if (reset) begin
      p0_valid <= '0;
      p1_valid <= '0;
    end else begin
      p0_valid <= {SUBBANKS{issue0}} & head0_target;
      p1_valid <= ({SUBBANKS{issue1_line}} & head1_target) | ({SUBBANKS{head1_fill_chunk}} & fill_target_q);
    end
  end

  always_ff @(posedge clk) begin
    p0_set <= head0_set;
    p0_way <= head0_way;
    p0_chunk <= head0_chunk;
    p0_id <= head0_id;
    p1_fill <= head1_op;
    p1_set <= head1_line ? head1_set : fill_set_q;
    p1_way <= head1_line ? head1_way : fill_way_q;
    p1_chunk <= head1_chunk;
    p1_id <= head1_id;
    p1_data <= code_data;
    p1_check <= code_check;
  end

endmodule
