`timescale 1ns / 1fs

// Four-state reset check of honiton_noc: no control output is X or Z after either reset
module reset_xcheck_tb;

  localparam real CLK_PERIOD_NS = 1.1765;
  localparam real CFG_CLK_PERIOD_NS = 10.0;

  // Clocks
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;

  always #(CLK_PERIOD_NS / 2.0) clk = ~clk;

  initial begin
    #3.3;
    forever #(CFG_CLK_PERIOD_NS / 2.0) cfg_clk = ~cfg_clk;
  end

  // Inputs, held for the whole run. Every requester offers one-flit reads, the controller
  // returns response flits for port 0 and cfg_req reads ID, so that valid, ready and ack
  // outputs are high when a reset arrives. The controller also returns a credit for each
  // request flit a cycle later, which keeps traffic moving without overfilling the count.
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic req_valid = 1'b1;
  logic [127:0] req_flit = '0;
  logic rsp_ready = 1'b1;
  logic mc_req_credit = 1'b0;
  logic mc_rsp_valid = 1'b1;
  logic [127:0] mc_rsp_flit = '0;
  logic mc_rsp_last = 1'b1;
  logic [6:0] mc_rsp_id = '0;
  logic cfg_req = 1'b1;
  logic cfg_write = 1'b0;
  logic [7:0] cfg_addr = 8'h00;
  logic [31:0] cfg_wdata = '0;

  // Outputs
  wire [11:0] req_ready;
  wire [2:0] rsp_valid;
  wire [2:0][127:0] rsp_flit;
  wire [2:0] rsp_last;
  wire [2:0][4:0] rsp_id;
  wire mc_req_valid;
  wire [127:0] mc_req_flit;
  wire mc_req_last;
  wire mc_rsp_ready;
  wire cfg_ack;
  wire [31:0] cfg_rdata;
  wire [15:0] scan_out;

  honiton_noc dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .req0_valid(req_valid), .req0_ready(req_ready[0]), .req0_flit(req_flit),
    .req1_valid(req_valid), .req1_ready(req_ready[1]), .req1_flit(req_flit),
    .req2_valid(req_valid), .req2_ready(req_ready[2]), .req2_flit(req_flit),
    .req3_valid(req_valid), .req3_ready(req_ready[3]), .req3_flit(req_flit),
    .req4_valid(req_valid), .req4_ready(req_ready[4]), .req4_flit(req_flit),
    .req5_valid(req_valid), .req5_ready(req_ready[5]), .req5_flit(req_flit),
    .req6_valid(req_valid), .req6_ready(req_ready[6]), .req6_flit(req_flit),
    .req7_valid(req_valid), .req7_ready(req_ready[7]), .req7_flit(req_flit),
    .req8_valid(req_valid), .req8_ready(req_ready[8]), .req8_flit(req_flit),
    .req9_valid(req_valid), .req9_ready(req_ready[9]), .req9_flit(req_flit),
    .req10_valid(req_valid), .req10_ready(req_ready[10]), .req10_flit(req_flit),
    .req11_valid(req_valid), .req11_ready(req_ready[11]), .req11_flit(req_flit),
    .rsp0_valid(rsp_valid[0]), .rsp0_ready(rsp_ready), .rsp0_flit(rsp_flit[0]),
    .rsp0_last(rsp_last[0]), .rsp0_id(rsp_id[0]),
    .rsp1_valid(rsp_valid[1]), .rsp1_ready(rsp_ready), .rsp1_flit(rsp_flit[1]),
    .rsp1_last(rsp_last[1]), .rsp1_id(rsp_id[1]),
    .rsp2_valid(rsp_valid[2]), .rsp2_ready(rsp_ready), .rsp2_flit(rsp_flit[2]),
    .rsp2_last(rsp_last[2]), .rsp2_id(rsp_id[2]),
    .mc_req_valid(mc_req_valid),
    .mc_req_flit(mc_req_flit),
    .mc_req_last(mc_req_last),
    .mc_req_credit(mc_req_credit),
    .mc_rsp_valid(mc_rsp_valid),
    .mc_rsp_ready(mc_rsp_ready),
    .mc_rsp_flit(mc_rsp_flit),
    .mc_rsp_last(mc_rsp_last),
    .mc_rsp_id(mc_rsp_id),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .cfg_req(cfg_req),
    .cfg_ack(cfg_ack),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rdata(cfg_rdata)
  );

  always @(posedge clk) mc_req_credit <= mc_req_valid === 1'b1;

  // Bookkeeping
  int failures = 0;
  int clk_edges = 0;
  int cfg_clk_edges = 0;
  int req_ready_high = 0;
  int mc_rsp_ready_high = 0;
  int rsp_valid_high = 0;
  int mc_req_valid_high = 0;
  int ack_high = 0;
  bit checking = 1'b0;
  bit fabric_first_edge = 1'b0;
  bit config_first_edge = 1'b0;
  string phase = "power-up reset";

  function automatic void fail(string message);
    failures++;
    if (failures <= 40) begin
      $display("reset_xcheck: FAIL at %0.3f ns (%s): %s", $realtime, phase, message);
    end
  endfunction

  function automatic void known(string name, logic [15:0] value, int width);
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      string label = name;
      if (width > 1) begin
        label = $sformatf("%s[%0d]", name, bit_index);
      end
      if ($isunknown(value[bit_index])) begin
        fail($sformatf("%s is %b", label, value[bit_index]));
      end
    end
  endfunction

  function automatic void check_known();
    for (int port = 0; port < 12; port++) begin
      known($sformatf("req%0d_ready", port), 16'(req_ready[port]), 1);
    end
    for (int group = 0; group < 3; group++) begin
      known($sformatf("rsp%0d_valid", group), 16'(rsp_valid[group]), 1);
      known($sformatf("rsp%0d_last", group), 16'(rsp_last[group]), 1);
      known($sformatf("rsp%0d_id", group), 16'(rsp_id[group]), 5);
    end
    known("mc_req_valid", 16'(mc_req_valid), 1);
    known("mc_req_last", 16'(mc_req_last), 1);
    known("mc_rsp_ready", 16'(mc_rsp_ready), 1);
    known("cfg_ack", 16'(cfg_ack), 1);
    known("scan_out", scan_out, 16);
  endfunction

  // Outputs are sampled at each edge before it acts, as the neighbour sees them
  always @(posedge clk) begin
    if (checking) begin
      clk_edges++;
      check_known();
      req_ready_high += req_ready != '0;
      mc_rsp_ready_high += mc_rsp_ready;
      rsp_valid_high += rsp_valid != '0;
      mc_req_valid_high += mc_req_valid;
    end
    if (!rst_n && (fabric_first_edge || checking)) begin
      if (req_ready != '0 || mc_rsp_ready || rsp_valid != '0 || mc_req_valid) begin
        fail($sformatf("%s edge of clk in fabric reset: req ready %b, mc_rsp_ready %b, rsp valid %b, mc_req_valid %b",
                       fabric_first_edge ? "first" : "later", req_ready, mc_rsp_ready, rsp_valid, mc_req_valid));
      end
      fabric_first_edge = 1'b0;
    end
  end

  always @(posedge cfg_clk) begin
    if (checking) begin
      cfg_clk_edges++;
      check_known();
      ack_high += cfg_ack;
    end
    if (!cfg_rst_n && (config_first_edge || checking)) begin
      if (cfg_ack !== 1'b0) begin
        fail($sformatf("%s edge of cfg_clk in configuration reset: cfg_ack %b",
                       config_first_edge ? "first" : "later", cfg_ack));
      end
      config_first_edge = 1'b0;
    end
  end

  task automatic clk_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic cfg_clk_cycles(int count);
    repeat (count) @(posedge cfg_clk);
  endtask

  // Power-up reset: both resets from time 0, checked from the fourth cfg_clk edge on
  initial begin
    cfg_clk_cycles(4);
    checking = 1'b1;
    cfg_clk_cycles(2);
    #1.3;
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    phase = "after power-up reset";
    cfg_clk_cycles(40);
    $display("reset_xcheck: before the fabric reset: req ready %b, mc_rsp_ready %b, rsp valid %b, mc_req_valid %b, cfg_ack %b",
             req_ready, mc_rsp_ready, rsp_valid, mc_req_valid, cfg_ack);

    // Fabric reset alone, off the clock edges
    #0.3;
    rst_n = 1'b0;
    fabric_first_edge = 1'b1;
    phase = "fabric reset";
    clk_cycles(8);
    #0.2;
    rst_n = 1'b1;
    phase = "after fabric reset";
    cfg_clk_cycles(30);

    // Configuration reset alone, off the clock edges. cfg_ack pulses every other cfg_clk
    // cycle, so the reset goes in while it is high.
    wait (cfg_ack === 1'b1);
    #0.7;
    cfg_rst_n = 1'b0;
    config_first_edge = 1'b1;
    phase = "configuration reset";
    cfg_clk_cycles(3);
    #2.1;
    cfg_rst_n = 1'b1;
    phase = "after configuration reset";
    cfg_clk_cycles(20);

    $display("reset_xcheck: %0d clk and %0d cfg_clk edges checked", clk_edges, cfg_clk_edges);
    $display("reset_xcheck: edges with a req ready high %0d, mc_rsp_ready %0d, an rsp valid %0d, mc_req_valid %0d, cfg_ack %0d",
             req_ready_high, mc_rsp_ready_high, rsp_valid_high, mc_req_valid_high, ack_high);
    if (req_ready_high == 0 || mc_rsp_ready_high == 0 || rsp_valid_high == 0 || mc_req_valid_high == 0 || ack_high == 0) begin
      fail("an output class never rose, so the stimulus did not exercise the resets");
    end
    if (failures == 0) begin
      $display("reset_xcheck: PASS");
    end else begin
      $display("reset_xcheck: FAIL, %0d failures", failures);
    end
    $finish;
  end

endmodule
