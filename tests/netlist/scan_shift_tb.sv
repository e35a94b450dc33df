// Scan shift and capture through every chain of the stitched netlist.
`timescale 1ns/1ps

module scan_shift_tb;

`include "chains.svh"

  localparam real PERIOD_NS = 40.0;
  localparam int PATTERN_CYCLES = 320;

  // PORTS
  logic                   clk_core = 0;
  logic                   clk_reg = 0;
  logic                   rst_core_n = 1;
  logic                   rst_reg_n = 1;
  logic                   test_mode = 1;
  logic                   scan_en = 1;
  logic [CHAIN_COUNT-1:0] scan_in = '0;
  wire  [CHAIN_COUNT-1:0] scan_out;
  wire                    cls_ready;
  wire                    bw_valid;
  wire  [11:0]            bw_cell;
  wire                    bw_drop;
  wire                    sch_deq_ready;
  wire                    sch_cell_valid;
  wire  [11:0]            sch_cell;
  wire                    sch_cell_eop;
  wire                    sch_cell_err;
  wire                    sch_evt_valid;
  wire  [8:0]             sch_evt_ctx;
  wire                    sch_evt_nonempty;
  wire                    reg_ack;
  wire  [31:0]            reg_rdata;
  wire                    mbist_done;
  wire                    mbist_fail;

  roller_fqm dut (
    .clk_core         (clk_core),
    .clk_reg          (clk_reg),
    .rst_core_n       (rst_core_n),
    .rst_reg_n        (rst_reg_n),
    .cls_valid        (1'b0),
    .cls_ready        (cls_ready),
    .cls_key          (48'h0),
    .cls_sop          (1'b0),
    .cls_eop          (1'b0),
    .bw_valid         (bw_valid),
    .bw_cell          (bw_cell),
    .bw_drop          (bw_drop),
    .sch_deq_valid    (1'b0),
    .sch_deq_ready    (sch_deq_ready),
    .sch_deq_ctx      (9'h0),
    .sch_cell_valid   (sch_cell_valid),
    .sch_cell         (sch_cell),
    .sch_cell_eop     (sch_cell_eop),
    .sch_cell_err     (sch_cell_err),
    .sch_evt_valid    (sch_evt_valid),
    .sch_evt_ctx      (sch_evt_ctx),
    .sch_evt_nonempty (sch_evt_nonempty),
    .reg_req          (1'b0),
    .reg_ack          (reg_ack),
    .reg_we           (1'b0),
    .reg_addr         (12'h0),
    .reg_wdata        (32'h0),
    .reg_rdata        (reg_rdata),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .mbist_en         (1'b0),
    .mbist_done       (mbist_done),
    .mbist_fail       (mbist_fail)
  );

  // Both chains' clocks run in phase at the shift period.
  always #(PERIOD_NS / 2) clk_core = ~clk_core;
  always #(PERIOD_NS / 2) clk_reg = ~clk_reg;

  int errors = 0;
  int longest = 0;
  bit [31:0] lfsr [CHAIN_COUNT];

  // PATTERN
  // Each chain sees alternating bits, pairs, a walking one, a walking zero and then
  // a pseudo-random tail, so a chain one flop too short or too long shows at once.
  function automatic bit pattern_bit(int chain, int cycle, int seed);
    int position = cycle % PATTERN_CYCLES;
    if (position < 64)
      return (position[0] ^ chain[0] ^ seed[0]);
    if (position < 128)
      return position[1] ^ seed[0];
    if (position < 192)
      return position == 128 + 7 * chain + seed;
    if (position < 256)
      return position != 192 + 7 * chain + seed;
    lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
    return lfsr[chain][0];
  endfunction

  // SHIFT
  // Shifts the stream into every chain and checks that the bit sampled on each scan
  // output equals the bit that entered exactly CHAIN_LENGTH edges earlier. Both are
  // sampled at the falling edge, so the first CHAIN_LENGTH outputs of a chain show
  // what it held before the stream began. scan_en rises at the first falling edge.
  task automatic shift(input string phase, input int cycles, input int seed,
                       output logic unload [CHAIN_COUNT][$], output bit stream [CHAIN_COUNT][$]);
    int mismatches [CHAIN_COUNT];
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      lfsr[chain] = 32'h1 + 32'h9E37_79B9 * (chain + 1) * (seed + 1);
      mismatches[chain] = 0;
      unload[chain] = {};
      stream[chain] = {};
    end
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk_core);
      scan_en = 1;
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        logic expected;
        logic seen = scan_out[chain];
        bit next = pattern_bit(chain, cycle, seed);
        if (cycle < CHAIN_LENGTH[chain]) begin
          unload[chain].push_back(seen);
        end
        else begin
          expected = stream[chain][cycle - CHAIN_LENGTH[chain]] ^ CHAIN_INVERTED[chain];
          if (seen !== expected) begin
            if (mismatches[chain] < 5)
              $display("%s: chain %0d cycle %0d: scan_out %b, expected %b", phase, chain, cycle, seen, expected);
            mismatches[chain]++;
          end
        end
        stream[chain].push_back(next);
        scan_in[chain] = next;
      end
    end
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      $display("%s: chain %0d (%s, %0d flops): %0d bits checked, %0d mismatches", phase, chain,
               CHAIN_ON_CLK_REG[chain] ? "clk_reg" : "clk_core", CHAIN_LENGTH[chain],
               cycles - CHAIN_LENGTH[chain], mismatches[chain]);
      errors += mismatches[chain];
    end
  endtask

  // RUN
  logic load_unload [CHAIN_COUNT][$];
  logic capture_unload [CHAIN_COUNT][$];
  bit load_stream [CHAIN_COUNT][$];
  bit unload_stream [CHAIN_COUNT][$];

  initial begin
    int cycles;
    string lengths;
    foreach (CHAIN_LENGTH[chain])
      if (CHAIN_LENGTH[chain] > longest)
        longest = CHAIN_LENGTH[chain];
    cycles = longest + 2 * PATTERN_CYCLES;

    // Reset held off: in test mode the reset pins reach the flops directly.
    repeat (4) @(negedge clk_core);
    shift("load", cycles, 0, load_unload, load_stream);

    // One more shift edge takes the last bit, the next edge captures with scan_en low,
    // and the unload shifts a second stream through.
    @(negedge clk_core);
    scan_en = 0;
    shift("unload", cycles, 1, capture_unload, unload_stream);

    // CAPTURE
    // Had the capture edge been one more shift, unload bit k would be load bit
    // cycles - L + k + 1 (the last one repeated at k = L - 1). At least one known bit
    // of every chain must differ from that, or the capture edge did not act on it.
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      automatic int length = CHAIN_LENGTH[chain];
      automatic int known = 0;
      automatic int changed = 0;
      for (int k = 0; k < length; k++) begin
        automatic logic seen = capture_unload[chain][k];
        automatic bit shifted = load_stream[chain][k < length - 1 ? cycles - length + k + 1 : cycles - 1] ^ CHAIN_INVERTED[chain];
        if (!$isunknown(seen)) begin
          known++;
          if (seen !== shifted)
            changed++;
        end
      end
      $display("capture: chain %0d: %0d of %0d bits known, %0d differ from a shift", chain, known, length, changed);
      if (changed == 0) begin
        $display("capture: chain %0d shows no captured bit", chain);
        errors++;
      end
    end

    if (errors != 0)
      $fatal(1, "SCAN SHIFT FAIL: %0d errors", errors);
    lengths = "";
    foreach (CHAIN_LENGTH[chain])
      lengths = {lengths, $sformatf(" %0d", CHAIN_LENGTH[chain])};
    $display("SCAN SHIFT PASS: %0d chains, lengths%s", CHAIN_COUNT, lengths);
    $finish;
  end

  // WATCHDOG
  initial begin
    #(PERIOD_NS * 16000);
    $fatal(1, "SCAN SHIFT FAIL: watchdog expired");
  end

endmodule
