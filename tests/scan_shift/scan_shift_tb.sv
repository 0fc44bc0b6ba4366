`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 28;
  localparam int MAX_CYCLES = 4096;
  localparam int SNAPSHOTS = 16;
  localparam int MATCH_CYCLES = 64;
  localparam real PERIOD = 5.0;

  parameter int LISTED_FLOPS = 1;

  logic clk;
  logic axi_clk;
  logic scan_en;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  logic [CHAINS-1:0] sent [MAX_CYCLES];
  logic [CHAINS-1:0] received [MAX_CYCLES];
  int expected_length [CHAINS];
  int expected_inversions [CHAINS];
  logic measured_inverted [CHAINS];
  int listed_chain [LISTED_FLOPS];
  int listed_position [LISTED_FLOPS];
  logic listed_qn [LISTED_FLOPS];
  int misplaced [CHAINS];

  // shift mode gives axi_clk the same 200 MHz waveform as clk
  assign axi_clk = clk;

  bank dut (
    .clk                (clk),
    .axi_clk            (axi_clk),
    .rst_n              (1'b1),
    .axi_rst_n          (1'b1),
    .req0_valid         (1'b0),
    .req0_ready         (),
    .req0_set           ('0),
    .req0_way           ('0),
    .req0_chunk         ('0),
    .req0_id            ('0),
    .req1_valid         (1'b0),
    .req1_ready         (),
    .req1_op            (1'b0),
    .req1_set           ('0),
    .req1_way           ('0),
    .req1_chunk         ('0),
    .req1_id            ('0),
    .fill_data          ('0),
    .ret0_valid         (),
    .ret0_data          (),
    .ret0_chunk         (),
    .ret0_id            (),
    .ret0_corrected     (),
    .ret0_uncorrectable (),
    .ret1_valid         (),
    .ret1_data          (),
    .ret1_chunk         (),
    .ret1_id            (),
    .ret1_corrected     (),
    .ret1_uncorrectable (),
    .s_axi_awvalid      (1'b0),
    .s_axi_awready      (),
    .s_axi_awaddr       ('0),
    .s_axi_wvalid       (1'b0),
    .s_axi_wready       (),
    .s_axi_wdata        ('0),
    .s_axi_wstrb        ('0),
    .s_axi_bvalid       (),
    .s_axi_bready       (1'b0),
    .s_axi_bresp        (),
    .s_axi_arvalid      (1'b0),
    .s_axi_arready      (),
    .s_axi_araddr       ('0),
    .s_axi_rvalid       (),
    .s_axi_rready       (1'b0),
    .s_axi_rdata        (),
    .s_axi_rresp        (),
    .mesh_east_in       ('0),
    .mesh_east_out      (),
    .mesh_west_in       ('0),
    .mesh_west_out      (),
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  `include "scan_listing.svh"

  // lag at which a chain's output repeats its input, -1 if none
  function automatic int measure_lag(input int chain, input int cycles);
    logic match;
    for (int lag = 0; lag + MATCH_CYCLES <= cycles; lag++) begin
      measured_inverted[chain] = received[lag][chain] ^ sent[0][chain];
      match = !$isunknown(measured_inverted[chain]);
      for (int m = lag; m < cycles && match; m++) begin
        match = received[m][chain] === (sent[m - lag][chain] ^ measured_inverted[chain]);
      end
      if (match) return lag;
    end
    return -1;
  endfunction

  // the listing is compared after each of the last few cycles, because a
  // swap of two neighbours shows only where their bits differ
  task automatic check_listing(input int cycle);
    int step;
    logic expected_bit;
    sample_listing();
    for (int i = 0; i < LISTED_FLOPS; i++) begin
      step = cycle - listed_position[i];
      expected_bit = step < 0 ? 1'bx : sent[step][listed_chain[i]] ^ (listed_position[i] % 2 == 0);
      if (listed_qn[i] !== expected_bit) begin
        if (misplaced[listed_chain[i]] < 4) begin
          $display("cycle %0d: chain %0d position %0d holds %b, expected %b", cycle, listed_chain[i],
                   listed_position[i], listed_qn[i], expected_bit);
        end
        misplaced[listed_chain[i]]++;
      end
    end
  endtask

  initial begin
    string chains_file;
    string listing_file;
    int cycles;
    int seed;
    int file;
    int chain;
    int length;
    int inversions;
    int position;
    int index;
    int failures;
    int lag;
    logic inverted;

    if (!$value$plusargs("chains=%s", chains_file) || !$value$plusargs("listing=%s", listing_file)
        || !$value$plusargs("cycles=%d", cycles)) begin
      $display("scan_shift: +chains, +listing and +cycles are required");
      $fatal(1);
    end
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (cycles > MAX_CYCLES) begin
      $display("scan_shift: %0d cycles asked for, at most %0d", cycles, MAX_CYCLES);
      $fatal(1);
    end

    // chain table and flop listing
    for (int c = 0; c < CHAINS; c++) expected_length[c] = -1;
    file = $fopen(chains_file, "r");
    if (file == 0) begin
      $display("scan_shift: cannot read %s", chains_file);
      $fatal(1);
    end
    while ($fscanf(file, "%d %d %d", chain, length, inversions) == 3) begin
      expected_length[chain] = length;
      expected_inversions[chain] = inversions;
    end
    $fclose(file);
    file = $fopen(listing_file, "r");
    if (file == 0) begin
      $display("scan_shift: cannot read %s", listing_file);
      $fatal(1);
    end
    while ($fscanf(file, "%d %d %d", index, chain, position) == 3) begin
      listed_chain[index] = chain;
      listed_position[index] = position;
    end
    $fclose(file);

    // shift with scan_en high and both resets inactive
    for (int m = 0; m < cycles; m++) begin
      sent[m] = $random(seed);
    end
    clk = 1'b0;
    scan_en = 1'b1;
    for (int c = 0; c < CHAINS; c++) misplaced[c] = 0;
    for (int m = 0; m < cycles; m++) begin
      scan_in = sent[m];
      #(PERIOD / 2);
      received[m] = scan_out;
      clk = 1'b1;
      #(PERIOD / 2);
      if (m >= cycles - SNAPSHOTS) check_listing(m);
      clk = 1'b0;
    end

    // length, polarity and flop order per chain
    failures = 0;
    $display("chain  expected  measured  inversion  result");
    for (int c = 0; c < CHAINS; c++) begin
      lag = measure_lag(c, cycles);
      inverted = measured_inverted[c];
      if (expected_length[c] < 0) begin
        $display("%5d  %8s  %8d  %9s  FAIL, not in the stitch report", c, "-", lag, "-");
        failures++;
      end else if (lag < 0) begin
        $display("%5d  %8d  %8s  %9s  FAIL, scan_out never repeats scan_in", c, expected_length[c], "none", "-");
        failures++;
      end else if (lag != expected_length[c] || inverted != expected_inversions[c] % 2) begin
        $display("%5d  %8d  %8d  %9s  FAIL", c, expected_length[c], lag, inverted ? "inverted" : "true");
        failures++;
      end else if (misplaced[c] > 0) begin
        $display("%5d  %8d  %8d  %9s  FAIL, %0d flop states out of order", c, expected_length[c], lag,
                 inverted ? "inverted" : "true", misplaced[c]);
        failures++;
      end else begin
        $display("%5d  %8d  %8d  %9s  pass", c, expected_length[c], lag, inverted ? "inverted" : "true");
      end
    end

    $display("scan_shift: %0d chains fail", failures);
    $finish;
  end

endmodule
