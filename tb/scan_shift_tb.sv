`timescale 1ns / 1ps

// Scan shift through every chain of the placed honiton_noc netlist, one clock domain at a time.
// Each chain is described by plusargs: +lengthN, +invertsN (1, 0, or -1 if the netlist gave no
// answer) and +cfgN (1 for a chain on cfg_clk).
module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MAX_CYCLES = 4096;
  localparam int MARGIN = 128;

  // Chain descriptions
  int length [CHAINS];
  int inverts [CHAINS];
  int on_cfg_clk [CHAINS];

  // Ports, test pins high and every other input low
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b1;
  logic cfg_rst_n = 1'b1;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;
  logic req0_valid = 1'b0, req1_valid = 1'b0, req2_valid = 1'b0, req3_valid = 1'b0;
  logic req4_valid = 1'b0, req5_valid = 1'b0, req6_valid = 1'b0, req7_valid = 1'b0;
  logic req8_valid = 1'b0, req9_valid = 1'b0, req10_valid = 1'b0, req11_valid = 1'b0;
  logic [127:0] req0_flit = '0, req1_flit = '0, req2_flit = '0, req3_flit = '0;
  logic [127:0] req4_flit = '0, req5_flit = '0, req6_flit = '0, req7_flit = '0;
  logic [127:0] req8_flit = '0, req9_flit = '0, req10_flit = '0, req11_flit = '0;
  wire req0_ready, req1_ready, req2_ready, req3_ready, req4_ready, req5_ready;
  wire req6_ready, req7_ready, req8_ready, req9_ready, req10_ready, req11_ready;
  wire rsp0_valid, rsp1_valid, rsp2_valid;
  logic rsp0_ready = 1'b0, rsp1_ready = 1'b0, rsp2_ready = 1'b0;
  wire [127:0] rsp0_flit, rsp1_flit, rsp2_flit;
  wire rsp0_last, rsp1_last, rsp2_last;
  wire [4:0] rsp0_id, rsp1_id, rsp2_id;
  wire mc_req_valid;
  wire [127:0] mc_req_flit;
  wire mc_req_last;
  logic mc_req_credit = 1'b0;
  logic mc_rsp_valid = 1'b0;
  wire mc_rsp_ready;
  logic [127:0] mc_rsp_flit = '0;
  logic mc_rsp_last = 1'b0;
  logic [6:0] mc_rsp_id = '0;
  logic cfg_req = 1'b0;
  wire cfg_ack;
  logic cfg_write = 1'b0;
  logic [7:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  wire [31:0] cfg_rdata;

  honiton_noc dut (.*);

  // Patterns in, scan_out as seen before each edge
  bit pattern [CHAINS][MAX_CYCLES];
  logic observed [CHAINS][MAX_CYCLES];
  int cycles [CHAINS];
  int failures = 0;
  bit [31:0] state = 32'h2545f491;

  task automatic shift_domain(bit cfg_domain);
    int count = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (on_cfg_clk[chain] == cfg_domain && length[chain] + MARGIN > count) begin
        count = length[chain] + MARGIN;
      end
    end
    for (int cycle = 0; cycle < count; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (on_cfg_clk[chain] == cfg_domain) begin
          scan_in[chain] = pattern[chain][cycle];
        end
      end
      #4;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (on_cfg_clk[chain] == cfg_domain) begin
          observed[chain][cycle] = scan_out[chain];
          cycles[chain] = cycle + 1;
        end
      end
      #1;
      if (cfg_domain) cfg_clk = 1'b1;
      else clk = 1'b1;
      #5;
      cfg_clk = 1'b0;
      clk = 1'b0;
    end
  endtask

  // Number of cycles after which the pattern comes out, and with which polarity; -1 if never
  task automatic find_delay(int chain, output int delay, output int inverted);
    delay = -1;
    inverted = 0;
    for (int candidate = 1; candidate + 16 <= cycles[chain] && delay < 0; candidate++) begin
      for (int polarity = 0; polarity < 2 && delay < 0; polarity++) begin
        bit match = 1'b1;
        for (int cycle = candidate; cycle < cycles[chain] && match; cycle++) begin
          match = observed[chain][cycle] === (pattern[chain][cycle - candidate] ^ polarity[0]);
        end
        if (match) begin
          delay = candidate;
          inverted = polarity;
        end
      end
    end
  endtask

  task automatic judge(int chain);
    int early = 0;
    int wrong = 0;
    int delay;
    int inverted;
    string seen;
    string clock = "clk";
    string polarity = "polarity unknown";
    for (int cycle = 0; cycle < cycles[chain]; cycle++) begin
      if (cycle < length[chain]) begin
        early += !$isunknown(observed[chain][cycle]);
      end else begin
        wrong += observed[chain][cycle] !== (pattern[chain][cycle - length[chain]] ^ (inverts[chain] == 1));
      end
    end
    if (on_cfg_clk[chain]) clock = "cfg_clk";
    if (inverts[chain] == 1) polarity = "inverted";
    if (inverts[chain] == 0) polarity = "not inverted";
    if (inverts[chain] >= 0 && early == 0 && wrong == 0) begin
      $display("scan_shift: chain %0d on %s, %0d flops, %s: pass", chain, clock, length[chain], polarity);
      return;
    end
    failures++;
    find_delay(chain, delay, inverted);
    if (delay < 0) begin
      seen = "the pattern never comes out";
    end else if (inverted) begin
      seen = $sformatf("the pattern comes out after %0d cycles, inverted", delay);
    end else begin
      seen = $sformatf("the pattern comes out after %0d cycles, not inverted", delay);
    end
    $display("scan_shift: FAIL chain %0d on %s, %0d flops, %s: %s (%0d known bits too early, %0d wrong)",
             chain, clock, length[chain], polarity, seen, early, wrong);
  endtask

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value_length;
      int value_inverts;
      int value_cfg;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value_length) ||
          !$value$plusargs($sformatf("inverts%0d=%%d", chain), value_inverts) ||
          !$value$plusargs($sformatf("cfg%0d=%%d", chain), value_cfg)) begin
        $display("scan_shift: FAIL chain %0d has no description", chain);
        $finish;
      end
      length[chain] = value_length;
      inverts[chain] = value_inverts;
      on_cfg_clk[chain] = value_cfg;
      if (length[chain] < 1 || length[chain] + MARGIN > MAX_CYCLES) begin
        $display("scan_shift: FAIL chain %0d length %0d is out of range", chain, length[chain]);
        $finish;
      end
    end

    // A different pseudo-random pattern in each chain (xorshift), so that crossed chains show
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int cycle = 0; cycle < MAX_CYCLES; cycle++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[chain][cycle] = state[0];
      end
    end

    // clk chains while cfg_clk rests, then the other way round
    shift_domain(1'b0);
    shift_domain(1'b1);

    for (int chain = 0; chain < CHAINS; chain++) begin
      judge(chain);
    end
    if (failures == 0) begin
      $display("scan_shift: PASS");
    end else begin
      $display("scan_shift: FAIL, %0d of %0d chains", failures, CHAINS);
    end
    $finish;
  end

endmodule
