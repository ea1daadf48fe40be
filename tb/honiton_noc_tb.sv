`timescale 1ns / 1ps

// Parameters of the dut, none by default (for example +define+HONITON_TB_DUT_PARAMS=#(.FLOWS(32)))
`ifndef HONITON_TB_DUT_PARAMS
`define HONITON_TB_DUT_PARAMS
`endif

// Self-checking testbench of honiton_noc, one run per +test=NAME
module honiton_noc_tb;
  import noc_tb_pkg::*;

  // Run
  string test_name = "workload";
  int seed = 1;
  bit verbose = 0;
  real period_ns = 1.1765;
  longint watchdog_cycles = 200000;

  // Clocks and resets
  logic clk = 0;
  logic cfg_clk = 0;
  logic rst_n = 0;
  logic cfg_rst_n = 0;
  longint cycle = 0;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.1765;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // cfg_clk runs at 100 MHz with its own phase
  initial begin
    #3.3;
    forever #5.0 cfg_clk = ~cfg_clk;
  end

  always @(posedge clk) cycle <= cycle + 1;

  // Block ports
  logic req_valid [PORTS];
  logic [127:0] req_flit [PORTS];
  wire req_ready [PORTS];
  wire rsp_valid [GROUPS];
  logic rsp_ready [GROUPS];
  wire [127:0] rsp_flit [GROUPS];
  wire rsp_last [GROUPS];
  wire [4:0] rsp_id [GROUPS];
  wire mc_req_valid;
  wire [127:0] mc_req_flit;
  wire mc_req_last;
  logic mc_req_credit = 0;
  logic mc_rsp_valid = 0;
  wire mc_rsp_ready;
  logic [127:0] mc_rsp_flit = '0;
  logic mc_rsp_last = 0;
  logic [6:0] mc_rsp_id = '0;
  logic cfg_req = 0;
  logic cfg_write = 0;
  logic [7:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  wire cfg_ack;
  wire [31:0] cfg_rdata;
  wire [15:0] scan_out;

  honiton_noc `HONITON_TB_DUT_PARAMS dut (
    .clk(clk), .rst_n(rst_n), .test_mode(1'b0), .scan_en(1'b0), .scan_in(16'h0), .scan_out(scan_out),
    .req0_valid(req_valid[0]), .req0_ready(req_ready[0]), .req0_flit(req_flit[0]),
    .req1_valid(req_valid[1]), .req1_ready(req_ready[1]), .req1_flit(req_flit[1]),
    .req2_valid(req_valid[2]), .req2_ready(req_ready[2]), .req2_flit(req_flit[2]),
    .req3_valid(req_valid[3]), .req3_ready(req_ready[3]), .req3_flit(req_flit[3]),
    .req4_valid(req_valid[4]), .req4_ready(req_ready[4]), .req4_flit(req_flit[4]),
    .req5_valid(req_valid[5]), .req5_ready(req_ready[5]), .req5_flit(req_flit[5]),
    .req6_valid(req_valid[6]), .req6_ready(req_ready[6]), .req6_flit(req_flit[6]),
    .req7_valid(req_valid[7]), .req7_ready(req_ready[7]), .req7_flit(req_flit[7]),
    .req8_valid(req_valid[8]), .req8_ready(req_ready[8]), .req8_flit(req_flit[8]),
    .req9_valid(req_valid[9]), .req9_ready(req_ready[9]), .req9_flit(req_flit[9]),
    .req10_valid(req_valid[10]), .req10_ready(req_ready[10]), .req10_flit(req_flit[10]),
    .req11_valid(req_valid[11]), .req11_ready(req_ready[11]), .req11_flit(req_flit[11]),
    .rsp0_valid(rsp_valid[0]), .rsp0_ready(rsp_ready[0]), .rsp0_flit(rsp_flit[0]), .rsp0_last(rsp_last[0]),
    .rsp0_id(rsp_id[0]),
    .rsp1_valid(rsp_valid[1]), .rsp1_ready(rsp_ready[1]), .rsp1_flit(rsp_flit[1]), .rsp1_last(rsp_last[1]),
    .rsp1_id(rsp_id[1]),
    .rsp2_valid(rsp_valid[2]), .rsp2_ready(rsp_ready[2]), .rsp2_flit(rsp_flit[2]), .rsp2_last(rsp_last[2]),
    .rsp2_id(rsp_id[2]),
    .mc_req_valid(mc_req_valid), .mc_req_flit(mc_req_flit), .mc_req_last(mc_req_last),
    .mc_req_credit(mc_req_credit),
    .mc_rsp_valid(mc_rsp_valid), .mc_rsp_ready(mc_rsp_ready), .mc_rsp_flit(mc_rsp_flit),
    .mc_rsp_last(mc_rsp_last), .mc_rsp_id(mc_rsp_id),
    .cfg_clk(cfg_clk), .cfg_rst_n(cfg_rst_n), .cfg_req(cfg_req), .cfg_ack(cfg_ack), .cfg_write(cfg_write),
    .cfg_addr(cfg_addr), .cfg_wdata(cfg_wdata), .cfg_rdata(cfg_rdata)
  );

  noc_reference model (
    .clk(clk), .rst_n(rst_n), .cfg_clk(cfg_clk), .cfg_rst_n(cfg_rst_n), .cycle(cycle),
    .req_valid(req_valid), .req_ready(req_ready), .req_flit(req_flit),
    .mc_req_valid(mc_req_valid), .mc_req_flit(mc_req_flit), .mc_req_last(mc_req_last),
    .mc_req_credit(mc_req_credit),
    .mc_rsp_valid(mc_rsp_valid), .mc_rsp_ready(mc_rsp_ready), .mc_rsp_flit(mc_rsp_flit),
    .mc_rsp_last(mc_rsp_last), .mc_rsp_id(mc_rsp_id),
    .rsp_valid(rsp_valid), .rsp_ready(rsp_ready), .rsp_flit(rsp_flit), .rsp_last(rsp_last), .rsp_id(rsp_id),
    .cfg_req(cfg_req), .cfg_ack(cfg_ack), .cfg_write(cfg_write), .cfg_addr(cfg_addr), .cfg_wdata(cfg_wdata),
    .cfg_rdata(cfg_rdata)
  );

  task automatic fail(string message);
    bench_fail(test_name, cycle, message);
  endtask

  task automatic note(string message);
    $display("BENCH [%s] cycle %0d: %s", test_name, cycle, message);
  endtask

  // Watchdog
  always @(posedge clk) begin
    if (cycle > watchdog_cycles) fail($sformatf("watchdog: the run did not finish within %0d cycles", watchdog_cycles));
  end

  // Requester knobs, set by the tests
  bit gen_on [PORTS];
  logic [7:0] gen_flows [PORTS];
  bit gen_flow_round_robin [PORTS];
  int gen_write_percent [PORTS];
  int gen_write_len_min [PORTS];
  int gen_write_len_max [PORTS];
  int gen_read_len_min [PORTS];
  int gen_read_len_max [PORTS];
  int gen_idle_max [PORTS];
  int gen_interval [PORTS];
  int gen_urgent [PORTS];
  bit gen_pairs [PORTS];

  // Flow field of data flits, random when negative
  int data_flow [PORTS];

  // Scripted packets go ahead of generated ones (associative, since Verilator 5.046 mishandles
  // pop_front() on an array of queues)
  localparam longint SLOT = 64'h1_0000_0000;
  packet_t script_entry [longint];
  longint script_head [PORTS];
  longint script_tail [PORTS];

  function automatic int script_size(int p);
    return int'(script_tail[p] - script_head[p]);
  endfunction

  function automatic void script_push(int p, packet_t packet);
    script_entry[longint'(p) * SLOT + script_tail[p]] = packet;
    script_tail[p]++;
  endfunction

  function automatic packet_t script_pop(int p);
    packet_t packet = script_entry[longint'(p) * SLOT + script_head[p]];
    script_entry.delete(longint'(p) * SLOT + script_head[p]);
    script_head[p]++;
    return packet;
  endfunction

  // Requester state
  bit busy [PORTS];
  logic [127:0] packet_flit [PORTS][9];
  int packet_size [PORTS];
  int packet_index [PORTS];
  int gap_after [PORTS];
  int gap_cycles [PORTS];
  int gap_left [PORTS];
  int idle_left [PORTS];
  int interval_left [PORTS];
  logic [63:0] port_state [PORTS];
  int sequence_number [PORTS];
  bit urgent_next [PORTS];
  bit pair_read_next [PORTS];
  logic [39:0] pair_addr [PORTS];
  int pair_flow [PORTS];
  int flow_cursor [PORTS];
  longint heads_accepted [PORTS];

  function automatic void default_generator(int p);
    gen_on[p] = 0;
    gen_flows[p] = 8'hFF;
    gen_flow_round_robin[p] = 0;
    gen_write_percent[p] = 50;
    gen_write_len_min[p] = 0;
    gen_write_len_max[p] = 7;
    gen_read_len_min[p] = 0;
    gen_read_len_max[p] = 7;
    gen_idle_max[p] = 0;
    gen_interval[p] = 0;
    gen_urgent[p] = 0;
    gen_pairs[p] = 0;
  endfunction

  initial begin
    for (int p = 0; p < PORTS; p++) begin
      default_generator(p);
      script_head[p] = 0;
      script_tail[p] = 0;
      busy[p] = 0;
      packet_size[p] = 1;
      packet_index[p] = 0;
      gap_after[p] = -1;
      gap_cycles[p] = 0;
      gap_left[p] = 0;
      idle_left[p] = 0;
      interval_left[p] = 0;
      port_state[p] = 64'd1;
      sequence_number[p] = 0;
      urgent_next[p] = 0;
      pair_read_next[p] = 0;
      pair_addr[p] = '0;
      pair_flow[p] = 0;
      flow_cursor[p] = 7;
      heads_accepted[p] = 0;
      data_flow[p] = -1;
      req_valid[p] = 0;
      req_flit[p] = '0;
      for (int index = 0; index < 9; index++) packet_flit[p][index] = '0;
    end
  end

  function automatic logic [63:0] port_random(int p);
    port_state[p] = random_step(port_state[p]);
    return random_output(port_state[p]);
  endfunction

  function automatic int port_range(int p, int low, int high);
    if (high <= low) return low;
    return low + int'(port_random(p) % 64'(high - low + 1));
  endfunction

  function automatic int pick_flow(int p);
    logic [7:0] mask = (gen_flows[p] == 0) ? 8'h01 : gen_flows[p];
    if (gen_flow_round_robin[p]) begin
      for (int step = 1; step <= 8; step++) begin
        int candidate = (flow_cursor[p] + step) % 8;
        if (mask[candidate]) begin
          flow_cursor[p] = candidate;
          return candidate;
        end
      end
    end
    for (int tries = 0; tries < 64; tries++) begin
      int candidate = port_range(p, 0, 7);
      if (mask[candidate]) return candidate;
    end
    for (int candidate = 0; candidate < 8; candidate++) if (mask[candidate]) return candidate;
    return 0;
  endfunction

  function automatic bit draw_packet(int p, output packet_t packet);
    logic [63:0] value;
    packet.gap_after = -1;
    packet.gap_cycles = 0;
    packet.urgent = 0;
    if (script_size(p) > 0) begin
      packet = script_pop(p);
      return 1;
    end
    if (!gen_on[p]) return 0;
    value = port_random(p);
    if (gen_pairs[p] && pair_read_next[p]) begin
      packet.write = 0;
      packet.len = port_range(p, gen_read_len_min[p], gen_read_len_max[p]);
      packet.flow = pair_flow[p];
      packet.addr = pair_addr[p];
      pair_read_next[p] = 0;
    end else begin
      packet.flow = pick_flow(p);
      packet.write = gen_pairs[p] || port_range(p, 0, 99) < gen_write_percent[p];
      packet.len = packet.write ? port_range(p, gen_write_len_min[p], gen_write_len_max[p]) :
                                  port_range(p, gen_read_len_min[p], gen_read_len_max[p]);
      packet.addr = {value[39:6], 6'b0};
      if (gen_pairs[p]) begin
        pair_read_next[p] = 1;
        pair_addr[p] = packet.addr;
        pair_flow[p] = packet.flow;
      end
    end
    case (gen_urgent[p])
      0: packet.urgent = 0;
      1: packet.urgent = 1;
      2: begin
        packet.urgent = urgent_next[p];
        urgent_next[p] = !urgent_next[p];
      end
      default: packet.urgent = value[63];
    endcase
    return 1;
  endfunction

  // Source and reserved bits stay random: the block must stamp the one and carry the others
  function automatic void load_packet(int p, packet_t packet);
    logic [127:0] head = {port_random(p), port_random(p)};
    head[ADDR_LSB +: 40] = packet.addr;
    head[LEN_LSB +: 3] = 3'(packet.len);
    head[WRITE_BIT] = packet.write;
    head[FLOW_LSB +: 3] = 3'(packet.flow);
    head[URGENT_BIT] = packet.urgent;
    head[USER_LSB +: 32] = 32'(sequence_number[p]);
    head[USER_LSB + 32 +: 4] = 4'(p);
    sequence_number[p]++;
    packet_flit[p][0] = head;
    packet_size[p] = packet.write ? packet.len + 2 : 1;
    for (int index = 1; index < packet_size[p]; index++) begin
      logic [127:0] data = {port_random(p), port_random(p)};
      data[7:0] = 8'(index);
      data[15:8] = 8'(p);
      if (data_flow[p] >= 0) data[FLOW_LSB +: 3] = 3'(data_flow[p]);
      packet_flit[p][index] = data;
    end
    packet_index[p] = 0;
    gap_after[p] = packet.gap_after;
    gap_cycles[p] = packet.gap_cycles;
    busy[p] = 1;
  endfunction

  // Requesters: valid is held until ready, data flits follow the head on consecutive cycles
  always @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) requester_edge(p);
  end

  task automatic requester_edge(int p);
      if (!rst_n) begin
        busy[p] = 0;
        gap_left[p] = 0;
        idle_left[p] = 0;
        interval_left[p] = 0;
        pair_read_next[p] = 0;
        req_valid[p] <= 0;
      end else begin
        packet_t next;
        if (interval_left[p] > 0) interval_left[p]--;
        if (gap_left[p] > 0) gap_left[p]--;
        if (req_valid[p] && req_ready[p]) begin
          if (packet_index[p] == 0) heads_accepted[p]++;
          packet_index[p]++;
          if (packet_index[p] == packet_size[p]) begin
            busy[p] = 0;
            idle_left[p] = port_range(p, 0, gen_idle_max[p]);
          end else if (packet_index[p] - 1 == gap_after[p]) begin
            gap_left[p] = gap_cycles[p];
          end
        end
        if (!busy[p]) begin
          if (idle_left[p] > 0) idle_left[p]--;
          else if (interval_left[p] == 0 && draw_packet(p, next)) begin
            load_packet(p, next);
            interval_left[p] = gen_interval[p];
          end
        end
        req_valid[p] <= busy[p] && gap_left[p] == 0;
        if (busy[p]) req_flit[p] <= packet_flit[p][packet_index[p]];
      end
  endtask

  // Response channels of the requester groups
  int rsp_ready_percent [GROUPS];
  bit rsp_hold [GROUPS];
  logic [63:0] sink_state = 64'd1;

  initial begin
    for (int g = 0; g < GROUPS; g++) begin
      rsp_ready_percent[g] = 100;
      rsp_hold[g] = 0;
      rsp_ready[g] = 0;
    end
  end

  always @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      if (!rst_n) begin
        rsp_ready[g] <= 0;
      end else begin
        sink_state = random_step(sink_state);
        rsp_ready[g] <= !rsp_hold[g] &&
                        (rsp_ready_percent[g] >= 100 || int'(random_output(sink_state) % 100) < rsp_ready_percent[g]);
      end
    end
  end

  // Memory controller model
  typedef struct {
    logic [127:0] flit;
    logic last;
  } request_entry_t;

  int ctrl_entries = 8;
  int ctrl_pop_percent = 100;
  bit ctrl_hold = 0;
  int ctrl_response_delay = 4;
  int ctrl_response_idle_percent = 0;
  int ctrl_unknown_pending = 0;
  longint ctrl_unknown_sent = 0;
  request_entry_t ctrl_buffer [$];
  bit ctrl_expect_head = 1;
  response_job_t ctrl_jobs [$];
  bit ctrl_job_active = 0;
  response_job_t ctrl_job;
  int ctrl_beat = 0;
  logic [63:0] ctrl_state = 64'd1;

  function automatic int ctrl_roll();
    ctrl_state = random_step(ctrl_state);
    return int'(random_output(ctrl_state) % 100);
  endfunction

  function automatic logic [127:0] ctrl_data();
    logic [127:0] data;
    ctrl_state = random_step(ctrl_state);
    data[63:0] = random_output(ctrl_state);
    ctrl_state = random_step(ctrl_state);
    data[127:64] = random_output(ctrl_state);
    return data;
  endfunction

  always @(posedge clk) controller_edge();

  task automatic controller_edge();
    if (!rst_n) begin
      ctrl_buffer.delete();
      ctrl_jobs.delete();
      ctrl_job_active = 0;
      ctrl_expect_head = 1;
      mc_req_credit <= 0;
      mc_rsp_valid <= 0;
      mc_rsp_last <= 0;
    end else begin
      bit pop = 0;

      // Response beat taken
      if (mc_rsp_valid && mc_rsp_ready) begin
        ctrl_beat++;
        if (ctrl_beat == ctrl_job.beats) ctrl_job_active = 0;
      end

      // One flit leaves the request buffer and its credit goes back
      if (!ctrl_hold && ctrl_buffer.size() > 0 && (ctrl_pop_percent >= 100 || ctrl_roll() < ctrl_pop_percent)) begin
        request_entry_t entry = ctrl_buffer.pop_front();
        pop = 1;
        if (ctrl_expect_head && !entry.flit[WRITE_BIT]) begin
          response_job_t job;
          job.id = {entry.flit[SOURCE_LSB +: 4], entry.flit[FLOW_LSB +: 3]};
          job.beats = int'(entry.flit[LEN_LSB +: 3]) + 1;
          job.due = cycle + longint'(ctrl_response_delay);
          ctrl_jobs.push_back(job);
        end
        ctrl_expect_head = entry.last;
      end
      mc_req_credit <= pop;

      // Request flit arrives
      if (mc_req_valid) begin
        request_entry_t entry;
        if (ctrl_buffer.size() >= ctrl_entries) begin
          fail($sformatf("controller request buffer of %0d entries overflowed: a flit arrived with every entry full",
                         ctrl_entries));
        end
        entry.flit = mc_req_flit;
        entry.last = mc_req_last;
        ctrl_buffer.push_back(entry);
      end

      // Next response beat
      if (!mc_rsp_valid || mc_rsp_ready) begin
        bit present = 0;
        if (!ctrl_job_active) begin
          if (ctrl_unknown_pending > 0) begin
            ctrl_job.id = {4'(12 + ctrl_unknown_sent % 4), 3'(ctrl_unknown_sent)};
            ctrl_job.beats = 1;
            ctrl_job.due = cycle;
            ctrl_job_active = 1;
            ctrl_beat = 0;
            ctrl_unknown_pending--;
            ctrl_unknown_sent++;
          end else if (ctrl_jobs.size() > 0 && ctrl_jobs[0].due <= cycle) begin
            ctrl_job = ctrl_jobs.pop_front();
            ctrl_job_active = 1;
            ctrl_beat = 0;
          end
        end
        if (ctrl_job_active && (ctrl_response_idle_percent == 0 || ctrl_roll() >= ctrl_response_idle_percent)) begin
          present = 1;
          mc_rsp_flit <= ctrl_data();
          mc_rsp_last <= ctrl_beat == ctrl_job.beats - 1;
          mc_rsp_id <= ctrl_job.id;
        end
        mc_rsp_valid <= present;
      end
    end
  endtask

  // Register-port master
  realtime cfg_last_ack_time = -1.0;
  longint cfg_taken_cycle = 0;
  longint cfg_ack_cycle = 0;

  // The master drives and samples on the falling edge, clear of the block's rising edge
  task automatic cfg_access(input bit write, input logic [7:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit aborted);
    aborted = 0;
    rdata = '0;
    if ($realtime != cfg_last_ack_time) @(negedge cfg_clk);
    cfg_req = 1;
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = wdata;
    cfg_taken_cycle = cycle;
    do begin
      @(negedge cfg_clk);
      if (!cfg_rst_n) begin
        cfg_req = 0;
        aborted = 1;
        cfg_last_ack_time = -1.0;
        return;
      end
    end while (!cfg_ack);
    rdata = cfg_rdata;
    cfg_ack_cycle = cycle;
    cfg_req = 0;
    if (verbose) note($sformatf("register %h %s %h", address, write ? "written with" : "reads", write ? wdata : rdata));
    cfg_last_ack_time = $realtime;
  endtask

  task automatic write_register(logic [7:0] address, logic [31:0] value);
    logic [31:0] unused;
    bit aborted;
    cfg_access(1, address, value, unused, aborted);
    if (aborted) fail($sformatf("write of register %h was cut by a configuration reset", address));
  endtask

  task automatic read_register(logic [7:0] address, output logic [31:0] value);
    bit aborted;
    cfg_access(0, address, 0, value, aborted);
    if (aborted) fail($sformatf("read of register %h was cut by a configuration reset", address));
  endtask

  task automatic expect_register(logic [7:0] address, logic [31:0] expected, string what);
    logic [31:0] value;
    read_register(address, value);
    if (value != expected) fail($sformatf("%s: register %h reads %h, expected %h", what, address, value, expected));
  endtask

  // A commit is complete once STATUS[1] has fallen
  task automatic commit();
    logic [31:0] status;
    write_register(REG_COMMIT, 32'h1);
    for (int tries = 0; tries < 50; tries++) begin
      read_register(REG_STATUS, status);
      if (!status[1]) return;
    end
    fail("STATUS[1] still shows the commit in progress after 50 reads");
  endtask

  // Fabric reset, asserted and released between clock edges
  task automatic fabric_reset_begin();
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 0;
  endtask

  task automatic fabric_reset_end();
    @(posedge clk);
    #(period_ns * 0.55);
    rst_n = 1;
  endtask

  task automatic wait_fabric_ready();
    for (int waited = 0; waited < 1000; waited++) begin
      @(posedge clk);
      for (int p = 0; p < PORTS; p++) if (req_ready[p]) return;
      if (mc_rsp_ready) return;
    end
    fail("no ready output rose within 1000 cycles of the end of the fabric reset");
  endtask

  // The register port sees the fabric configured a few of its cycles after the ready outputs rise
  task automatic wait_configured();
    logic [31:0] status;
    for (int tries = 0; tries < 20; tries++) begin
      read_register(REG_STATUS, status);
      if (status[2]) return;
    end
    fail("STATUS[2] does not show the fabric configured 20 reads after its reset");
  endtask

  task automatic fabric_reset(int cycles);
    fabric_reset_begin();
    repeat (cycles) @(posedge clk);
    fabric_reset_end();
    wait_fabric_ready();
    wait_configured();
  endtask

  task automatic wait_cycles(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  int flows_per_port = 0;

  task automatic start_up();
    for (int p = 0; p < PORTS; p++) port_state[p] = random_seed(seed, p);
    sink_state = random_seed(seed, 100);
    ctrl_state = random_seed(seed, 200);
    rst_n = 0;
    cfg_rst_n = 0;
    repeat (4) @(posedge cfg_clk);
    #2.1;
    cfg_rst_n = 1;
    repeat (2) @(posedge cfg_clk);
    fabric_reset_end();
    begin
      logic [31:0] id;
      read_register(REG_ID, id);
      flows_per_port = int'(id[15:0]) / 4;
      note($sformatf("ID reads %h: %0d flows per port", id, flows_per_port));
    end
    wait_fabric_ready();
  endtask

  function automatic bit traffic_idle();
    for (int p = 0; p < PORTS; p++) if (busy[p] || script_size(p) > 0) return 0;
    if (model.outstanding_packets() != 0 || model.outstanding_responses() != 0) return 0;
    if (ctrl_buffer.size() != 0 || ctrl_jobs.size() != 0 || ctrl_job_active || mc_rsp_valid) return 0;
    return ctrl_unknown_pending == 0;
  endfunction

  // Stops every source and waits until each accepted packet and response has been delivered
  task automatic drain(string what);
    int quiet = 0;
    for (int p = 0; p < PORTS; p++) gen_on[p] = 0;
    ctrl_hold = 0;
    if (ctrl_pop_percent < 50) ctrl_pop_percent = 50;
    for (int g = 0; g < GROUPS; g++) begin
      rsp_hold[g] = 0;
      if (rsp_ready_percent[g] < 50) rsp_ready_percent[g] = 50;
    end
    for (int waited = 0; quiet < 20; waited++) begin
      @(posedge clk);
      if (traffic_idle()) quiet++;
      else quiet = 0;
      if (waited > 30000) fail($sformatf("%s: traffic was not delivered within 30000 cycles:%s", what, model.describe_outstanding()));
    end
  endtask

  task automatic pass();
    if (bench_finished) return;
    bench_finished = 1;
    note($sformatf("%0d request flits and %0d response flits checked", model.east_flits, model.west_response_flits));
    $display("BENCH PASS");
    $finish;
  endtask

  // With every credit withheld the controller must end up holding exactly the block's credits
  task automatic check_credits(int expected, string what);
    ctrl_hold = 1;
    wait_cycles(300);
    if (ctrl_buffer.size() != expected) begin
      fail($sformatf("%s: with every credit withheld the controller received %0d flits, expected the block's %0d credits",
                     what, ctrl_buffer.size(), expected));
    end
    ctrl_hold = 0;
  endtask

  function automatic void random_traffic(int p, int write_percent, int idle_max);
    default_generator(p);
    gen_on[p] = 1;
    gen_write_percent[p] = write_percent;
    gen_idle_max[p] = idle_max;
    gen_urgent[p] = 3;
  endfunction

  function automatic void all_random_traffic(int write_percent, int idle_max);
    for (int p = 0; p < PORTS; p++) random_traffic(p, write_percent, idle_max);
  endfunction

  function automatic void read_stream(int p, logic [7:0] flows);
    default_generator(p);
    gen_on[p] = 1;
    gen_flows[p] = flows;
    gen_write_percent[p] = 0;
    gen_read_len_max[p] = 0;
  endfunction

  function automatic packet_t make_packet(bit write, int len, int flow, bit urgent, logic [39:0] addr);
    packet_t packet;
    packet.write = write;
    packet.len = len;
    packet.flow = flow;
    packet.urgent = urgent;
    packet.addr = addr;
    packet.gap_after = -1;
    packet.gap_cycles = 0;
    return packet;
  endfunction

  // Flow status and tokens
  function automatic logic [7:0] flow_register(int port, int local_flow);
    return REG_FLOW_BASE + 8'(32 * (port / 4) + (port % 4) * flows_per_port + local_flow);
  endfunction

  function automatic string describe_flow(logic [7:0] value);
    string text = $sformatf("%02h =", value);
    text = {text, value[0] ? " active" : " inactive"};
    if (value[1]) text = {text, " urgent"};
    if (value[2]) text = {text, " higher-token"};
    if (value[3]) text = {text, " lower-token"};
    text = {text, value[4] ? " lower-link" : " higher-link", $sformatf(" class %0d", value[6:5])};
    if (value[7]) text = {text, " draining"};
    return text;
  endfunction

  task automatic expect_flow(int port, int local_flow, logic [7:0] expected, string what);
    logic [31:0] value;
    read_register(flow_register(port, local_flow), value);
    if (value != {24'h0, expected}) begin
      fail($sformatf("%s: FLOW of port %0d flow %0d reads %s, expected %s", what, port, local_flow,
                     describe_flow(value[7:0]), describe_flow(expected)));
    end
  endtask

  task automatic expect_tokens(int backbone, int free, int link0, int link1, string what);
    logic [31:0] value;
    logic [31:0] expected = {11'h0, 5'(link1), 3'h0, 5'(link0), 3'h0, 5'(free)};
    read_register(REG_TOKENS_B0 + 8'(backbone), value);
    if (value != expected) begin
      fail($sformatf("%s: TOKENS_B%0d reads %0d free, %0d held by link 0, %0d held by link 1; expected %0d, %0d, %0d",
                     what, backbone, value[4:0], value[12:8], value[20:16], free, link0, link1));
    end
  endtask

  // Window timing, for changes that must fall in one window
  int window_cycles = 1024;
  longint window_end = 0;
  longint change_point = 0;

  task automatic find_window_end(int port, int local_flow, string what);
    logic [31:0] value;
    longint previous_taken = cycle;
    for (int tries = 0; tries < 400; tries++) begin
      read_register(flow_register(port, local_flow), value);
      if (value[0]) begin
        window_end = (previous_taken + cfg_ack_cycle) / 2;
        note($sformatf("%s: a window ended between cycles %0d and %0d", what, previous_taken, cfg_ack_cycle));
        return;
      end
      previous_taken = cfg_taken_cycle;
    end
    fail($sformatf("%s: port %0d flow %0d never became active", what, port, local_flow));
  endtask

  // Changes are made 100 cycles after a window's end, so that they count from the next window on
  task automatic wait_change_point();
    change_point = window_end + 100;
    while (change_point <= cycle + 2) change_point += window_cycles;
    while (cycle < change_point) @(posedge clk);
  endtask

  // The window after the change has ended and its claims are answered
  task automatic wait_settled(int windows = 1);
    while (cycle < change_point + windows * window_cycles + 60) @(posedge clk);
  endtask

  // Long after the last packet every token is free and every flow idle in class 2
  task automatic expect_all_idle(string what);
    logic [31:0] value;
    wait_cycles(2 * window_cycles + 100);
    for (int b = 0; b < BACKBONES; b++) begin
      expect_tokens(b, int'(model.applied_token_limit[8 * b +: 5]), 0, 0, what);
    end
    for (int s = 0; s < 3; s++) begin
      for (int f = 0; f < 4 * flows_per_port; f++) begin
        read_register(REG_FLOW_BASE + 8'(32 * s + f), value);
        if ((value & 32'hFFFF_FFEF) != {24'h0, FLOW_CLASS_2}) begin
          fail($sformatf("%s: FLOW of satellite %0d flow %0d reads %s, expected an idle flow in class 2", what, s, f,
                         describe_flow(value[7:0])));
        end
      end
    end
  endtask

  function automatic void token_flow(int port, bit on, bit urgent);
    default_generator(port);
    gen_flows[port] = 8'h01;
    gen_write_percent[port] = 0;
    gen_read_len_max[port] = 0;
    gen_interval[port] = 40;
    gen_urgent[port] = urgent ? 1 : 0;
    gen_on[port] = on;
  endfunction

  task automatic set_token_registers(int window, int threshold, logic [31:0] token_limit);
    write_register(REG_WINDOW, 32'(window));
    write_register(REG_THRESHOLD, 32'(threshold));
    write_register(REG_TOKEN_LIMIT, token_limit);
    commit();
    fabric_reset(3);
    window_cycles = window;
  endtask

  localparam logic [7:0] REG_TOKENS_B2 = REG_TOKENS_B0 + 8'd2;
  logic [7:0] unused_registers [] = '{8'h0B, 8'h0F, 8'h16, 8'h1F, 8'h22, 8'h23, 8'h27, 8'h3F, 8'hA0, 8'hC5, 8'hFF};

  int order_background [] = '{2, 3, 6, 7, 10, 11};

  // Route states
  localparam logic [7:0] ON_HIGHER = FLOW_ACTIVE | FLOW_HIGHER_TOKEN | FLOW_CLASS_1;
  localparam logic [7:0] ON_HIGHER_URGENT = FLOW_ACTIVE | FLOW_URGENT | FLOW_HIGHER_TOKEN;
  localparam logic [7:0] ON_LOWER = FLOW_ACTIVE | FLOW_LOWER_TOKEN | FLOW_LOWER_LINK | FLOW_CLASS_1;
  localparam logic [7:0] ON_LOWER_URGENT = FLOW_ACTIVE | FLOW_URGENT | FLOW_LOWER_TOKEN | FLOW_LOWER_LINK;
  localparam logic [7:0] IDLE_HIGHER = FLOW_CLASS_2;
  localparam logic [7:0] IDLE_LOWER = FLOW_CLASS_2 | FLOW_LOWER_LINK;
  localparam logic [7:0] WAITING_HIGHER = FLOW_ACTIVE | FLOW_CLASS_2;
  localparam logic [7:0] WAITING_LOWER = FLOW_ACTIVE | FLOW_CLASS_2 | FLOW_LOWER_LINK;

  // Run: all twelve ports sustained, reads and writes
  task automatic test_workload();
    longint start_west, start_east, start_east_response, start_west_response;
    real request_east, request_west, response_east, response_west, request_rate, response_rate;
    int measured = 8000;
    watchdog_cycles = 40000;
    start_up();
    all_random_traffic(45, 0);
    for (int p = 0; p < PORTS; p++) begin
      gen_urgent[p] = 0;
      gen_read_len_min[p] = 4;
    end
    ctrl_response_delay = 6;
    wait_cycles(1500);
    start_west = model.west_flits;
    start_east = model.east_flits;
    start_east_response = model.east_response_flits;
    start_west_response = model.west_response_flits;
    wait_cycles(measured);
    request_west = real'(model.west_flits - start_west) / measured;
    request_east = real'(model.east_flits - start_east) / measured;
    response_east = real'(model.east_response_flits - start_east_response) / measured;
    response_west = real'(model.west_response_flits - start_west_response) / measured;
    request_rate = request_east < request_west ? request_east : request_west;
    response_rate = response_east < response_west ? response_east : response_west;
    note($sformatf("request flits per cycle %.4f west, %.4f east; response flits per cycle %.4f east, %.4f west",
                   request_west, request_east, response_east, response_west));
    $display("FIGURE request_flits_per_cycle %.4f", request_rate);
    $display("FIGURE response_flits_per_cycle %.4f", response_rate);
    if (request_rate < 0.99 || response_rate < 0.99) begin
      fail($sformatf("sustained traffic reached %.4f request and %.4f response flits per cycle, under 0.99", request_rate,
                     response_rate));
    end
    drain("workload");
    expect_all_idle("after the workload");
    pass();
  endtask

  // Run: zero-load latency, one packet at a time from every flow of every port
  task automatic test_latency();
    watchdog_cycles = 20000;
    start_up();
    ctrl_response_delay = 0;
    model.measure_latency = 1;
    for (int round = 0; round < 2; round++) begin
      for (int p = 0; p < PORTS; p++) begin
        for (int flow = 0; flow < flows_per_port; flow++) begin
          bit write = (p + flow + round) % 2 == 1;
          script_push(p, make_packet(write, write ? 7 : 3, flow, 0, 40'(64 * (p * 8 + flow))));
          for (int waited = 0; !traffic_idle(); waited++) begin
            @(posedge clk);
            if (waited > 500) fail($sformatf("packet from port %0d flow %0d not delivered in 500 cycles at zero load", p, flow));
          end
          wait_cycles(3);
        end
      end
    end
    model.measure_latency = 0;
    note($sformatf("request latency %0d to %0d cycles over %0d heads, response latency %0d to %0d cycles over %0d flits",
                   model.request_latency_min, model.request_latency_max, model.request_latency_samples,
                   model.response_latency_min, model.response_latency_max, model.response_latency_samples));
    if (model.request_latency_samples == 0 || model.response_latency_samples == 0) fail("no latency was measured");
    $display("FIGURE request_latency_cycles %0d", model.request_latency_max);
    $display("FIGURE response_latency_cycles %0d", model.response_latency_max);
    if (model.request_latency_max > 7) fail($sformatf("zero-load request latency %0d cycles is over 7", model.request_latency_max));
    if (model.response_latency_max > 4) fail($sformatf("zero-load response latency %0d cycles is over 4", model.response_latency_max));
    pass();
  endtask

  // Run: one requester streaming 9-flit writes on one flow
  task automatic test_stream9();
    longint start_east;
    real rate;
    int measured = 3000;
    watchdog_cycles = 20000;
    start_up();
    default_generator(0);
    gen_flows[0] = 8'h01;
    gen_write_percent[0] = 100;
    gen_write_len_min[0] = 7;
    gen_on[0] = 1;
    wait_cycles(2200);
    start_east = model.east_flits;
    wait_cycles(measured);
    rate = real'(model.east_flits - start_east) / measured;
    $display("FIGURE stream_flits_per_cycle %.4f", rate);
    if (rate < 0.99) fail($sformatf("a stream of 9-flit writes on one flow reached %.4f flit per cycle on mc_req, under 0.99", rate));
    drain("stream9");
    pass();
  endtask

  // Run: fabric resets in mid-packet, with the requesters and the controller reset with the block
  task automatic test_fabric_reset();
    logic [31:0] value;
    longint released;
    watchdog_cycles = 40000;
    start_up();
    write_register(REG_WINDOW, 300);
    write_register(REG_THRESHOLD, 3);
    write_register(REG_MC_CREDITS, 12);
    write_register(REG_TOKEN_LIMIT, 32'h03_0202);
    commit();
    write_register(REG_THRESHOLD, 5);
    ctrl_entries = 16;
    fabric_reset(3);
    expect_tokens(0, 2, 0, 0, "token limit applied by the fabric reset");
    expect_tokens(1, 2, 0, 0, "token limit applied by the fabric reset");
    expect_tokens(2, 3, 0, 0, "token limit applied by the fabric reset");

    // Traffic with a gap and an unknown response id, which the reset must clear
    all_random_traffic(60, 3);
    ctrl_pop_percent = 70;
    for (int g = 0; g < GROUPS; g++) rsp_ready_percent[g] = 85;
    begin
      packet_t packet = make_packet(1, 5, 1, 0, 40'h12_3400);
      packet.gap_after = 1;
      packet.gap_cycles = 2;
      script_push(2, packet);
    end
    ctrl_unknown_pending = 1;
    wait_cycles(600);
    read_register(REG_GAP, value);
    if (!value[2]) fail($sformatf("GAP reads %h after a gap on port 2", value));
    expect_register(REG_UNKNOWN_ID, 1, "one unknown response id");

    // First reset: long, in mid-packet, with register reads while it is held
    for (int waited = 0; ; waited++) begin
      int cut = 0;
      @(posedge clk);
      for (int p = 0; p < PORTS; p++) if (busy[p] && packet_index[p] > 0) cut++;
      if (cut >= 2 && ctrl_buffer.size() >= 3) break;
      if (waited > 3000) fail("traffic never had two packets in mid-transfer and a busy controller");
    end
    note("fabric reset in mid-packet");
    fabric_reset_begin();
    gen_on[3] = 0;
    expect_register(REG_TOKENS_B0, 0, "fabric status read while the fabric is in reset");
    expect_register(REG_GAP, 0, "fabric status read while the fabric is in reset");
    expect_register(REG_WINDOW, 300, "register read while the fabric is in reset");
    script_push(3, make_packet(1, 2, 2, 0, 40'h55_0000));
    fabric_reset_end();
    @(posedge clk);
    #(period_ns * 0.25);
    if (!req_valid[3]) fail("requester 3 did not offer its packet in the first cycle after the reset");
    released = cycle;
    for (longint start = heads_accepted[3]; heads_accepted[3] == start; ) begin
      @(posedge clk);
      if (cycle - released > 300) fail("the packet offered in the first cycle after the fabric reset was not accepted within 300 cycles");
    end
    note($sformatf("packet offered at the end of the reset was accepted %0d cycles later", cycle - released));

    // Registers survive; status is cleared; reset-applied values hold
    expect_register(REG_THRESHOLD, 5, "staged THRESHOLD after a fabric reset");
    expect_register(REG_WINDOW, 300, "WINDOW after a fabric reset");
    expect_register(REG_MC_CREDITS, 12, "MC_CREDITS after a fabric reset");
    wait_cycles(400);
    expect_register(REG_GAP, 0, "GAP after a fabric reset");
    expect_register(REG_UNKNOWN_ID, 0, "UNKNOWN_ID after a fabric reset");
    read_register(REG_TOKENS_B2, value);
    check_credits(12, "after the fabric reset");

    // Second reset: the shortest allowed, at an arbitrary point
    wait_cycles(200 + int'(port_random(0) % 64));
    note("fabric reset of two cycles");
    fabric_reset(2);
    wait_cycles(1000);
    check_credits(12, "after the second fabric reset");
    drain("fabric_reset");
    expect_all_idle("after the fabric resets");
    pass();
  endtask

  // Run: configuration reset alone in mid-traffic, then the defaults reach the fabric at its next reset
  task automatic test_config_reset();
    logic [31:0] value;
    bit aborted_read = 0;
    watchdog_cycles = 40000;
    start_up();
    write_register(REG_WINDOW, 700);
    write_register(REG_THRESHOLD, 6);
    write_register(REG_ROOT_WEIGHT, 32'h231);
    write_register(REG_MC_CREDITS, 16);
    write_register(REG_TOKEN_LIMIT, 32'h02_0303);
    write_register(REG_QUEUE_WEIGHT_B0, 32'h11_1222);
    write_register(REG_QUEUE_WEIGHT_B0 + 1, 32'h22_2111);
    write_register(REG_QUEUE_WEIGHT_B0 + 2, 32'h33_3333);
    write_register(REG_PARTITION_Q0 + 3, 32'h20_1010);
    commit();
    ctrl_entries = 16;
    fabric_reset(3);
    all_random_traffic(60, 2);
    ctrl_pop_percent = 60;
    for (int g = 0; g < GROUPS; g++) rsp_ready_percent[g] = 90;
    wait_cycles(500);
    check_credits(16, "MC_CREDITS of 16 committed before the fabric reset");
    wait_cycles(300);

    // Configuration reset while a fabric status read waits for its acknowledge
    fork
      begin
        logic [31:0] unused;
        cfg_access(0, REG_GAP, 0, unused, aborted_read);
      end
    join_none
    repeat (2) @(posedge cfg_clk);
    #3.0;
    note("configuration reset during a status read");
    cfg_rst_n = 0;
    repeat (3) @(posedge cfg_clk);
    #4.0;
    cfg_rst_n = 1;

    // An access presented in the first cycle after the reset
    cfg_last_ack_time = $realtime;
    expect_register(REG_WINDOW, DEFAULT_WINDOW, "first access after the configuration reset");
    read_register(REG_STATUS, value);
    if (value[1:0] != 0) fail($sformatf("STATUS reads %h after the configuration reset, expected bits 1 and 0 clear", value));
    expect_register(REG_THRESHOLD, DEFAULT_THRESHOLD, "register after the configuration reset");
    expect_register(REG_ROOT_WEIGHT, DEFAULT_ROOT_WEIGHT, "register after the configuration reset");
    expect_register(REG_MC_CREDITS, DEFAULT_MC_CREDITS, "register after the configuration reset");
    expect_register(REG_TOKEN_LIMIT, DEFAULT_TOKEN_LIMIT, "register after the configuration reset");
    for (int q = 0; q < 3; q++) expect_register(REG_QUEUE_WEIGHT_B0 + 8'(q), DEFAULT_QUEUE_WEIGHT, "register after the configuration reset");
    for (int q = 0; q < 6; q++) expect_register(REG_PARTITION_Q0 + 8'(q), DEFAULT_PARTITION, "register after the configuration reset");

    // The fabric keeps its own values
    wait_cycles(1500);
    read_register(REG_TOKENS_B0, value);
    note($sformatf("TOKENS_B0 after the configuration reset reads %h", value));
    check_credits(16, "the fabric after a configuration reset alone");

    // The next fabric reset loads the defaults: 8 credits, so an 8-entry controller never overflows
    fabric_reset_begin();
    ctrl_entries = 8;
    repeat (3) @(posedge clk);
    fabric_reset_end();
    wait_fabric_ready();
    ctrl_pop_percent = 30;
    wait_cycles(1500);
    check_credits(8, "default MC_CREDITS loaded after a configuration reset and a fabric reset");
    wait_cycles(500);
    read_register(REG_TOKENS_B0, value);
    if (value[4:0] + value[12:8] + value[20:16] != 4) begin
      fail($sformatf("TOKENS_B0 reads %h after a configuration reset and a fabric reset, not the default limit of 4", value));
    end
    drain("config_reset");
    expect_all_idle("after the configuration reset");
    pass();
  endtask

  // Run: token protocol, seen through FLOW and TOKENS
  task automatic test_tokens();
    int a_port = 0;
    int b_port = 1;
    int c_port = 4;
    int e_port = 8;
    watchdog_cycles = 60000;
    start_up();
    set_token_registers(512, 6, 32'h01_0101);
    wait_cycles(600);
    expect_flow(b_port, 0, IDLE_HIGHER, "idle flow after a window");

    note("activation, urgent");
    token_flow(a_port, 1, 1);
    find_window_end(a_port, 0, "activation");
    wait_cycles(60);
    expect_flow(a_port, 0, ON_HIGHER_URGENT, "S0 flow activated with urgent heads");
    expect_tokens(0, 0, 1, 0, "B0 after one activation");

    // Urgent heads sent before the change still count in the window that holds it
    note("urgency falls");
    wait_change_point();
    token_flow(a_port, 1, 0);
    wait_settled(2);
    expect_flow(a_port, 0, ON_HIGHER, "S0 flow active without urgent heads");

    note("deactivation");
    wait_change_point();
    token_flow(a_port, 0, 0);
    wait_settled();
    expect_flow(a_port, 0, IDLE_HIGHER, "S0 flow after it stopped");
    expect_tokens(0, 1, 0, 0, "B0 after the release");

    note("two activations in one window, two satellites, one token");
    wait_change_point();
    token_flow(a_port, 1, 0);
    token_flow(c_port, 1, 0);
    wait_settled();
    expect_flow(a_port, 0, ON_HIGHER, "S0 flow against an S1 flow for B0's one token");
    expect_flow(c_port, 0, ON_LOWER, "S1 flow against an S0 flow for B0's one token");
    expect_tokens(0, 0, 1, 0, "B0 with two claims for one token");
    expect_tokens(2, 0, 1, 0, "B2 with S1's flow moved down");

    wait_change_point();
    token_flow(a_port, 0, 0);
    token_flow(c_port, 0, 0);
    wait_settled();
    expect_flow(a_port, 0, IDLE_HIGHER, "S0 flow stopped");
    expect_flow(c_port, 0, IDLE_LOWER, "S1 flow stopped on its lower backbone");
    expect_tokens(0, 1, 0, 0, "B0 released");
    expect_tokens(2, 1, 0, 0, "B2 released");

    note("two activations in one window, one satellite, one token");
    wait_change_point();
    token_flow(a_port, 1, 0);
    token_flow(b_port, 1, 0);
    wait_settled();
    expect_flow(a_port, 0, ON_HIGHER, "lower-numbered S0 flow of two for one token");
    expect_flow(b_port, 0, ON_LOWER, "higher-numbered S0 flow of two for one token");
    expect_tokens(0, 0, 1, 0, "B0 with two S0 claims");
    expect_tokens(1, 0, 1, 0, "B1 with the second S0 flow");

    note("promotion");
    wait_change_point();
    token_flow(a_port, 0, 0);
    wait_settled();
    expect_flow(a_port, 0, IDLE_HIGHER, "S0 flow stopped");
    expect_flow(b_port, 0, ON_HIGHER, "S0 flow promoted to B0");
    expect_tokens(0, 0, 1, 0, "B0 after the promotion");
    expect_tokens(1, 1, 0, 0, "B1 released by the promotion");

    note("release and activation in one window, S1 reaches B0");
    wait_change_point();
    token_flow(b_port, 0, 0);
    token_flow(c_port, 1, 0);
    wait_settled();
    expect_flow(b_port, 0, IDLE_HIGHER, "S0 flow stopped");
    expect_flow(c_port, 0, ON_HIGHER, "S1 flow on B0 after S0 released it");
    expect_tokens(0, 0, 0, 1, "B0 held by S1");
    expect_tokens(2, 1, 0, 0, "B2 after S1's flow moved up");

    note("group 0 activates while group 1 holds B0");
    wait_change_point();
    token_flow(a_port, 1, 0);
    wait_settled();
    expect_flow(a_port, 0, ON_HIGHER, "S0 flow evicting S1 from B0");
    expect_flow(c_port, 0, ON_LOWER, "S1 flow evicted to B2");
    expect_tokens(0, 0, 1, 0, "B0 after the eviction");
    expect_tokens(2, 0, 1, 0, "B2 after the evicted flow claimed it");

    note("second S0 flow goes to B1");
    wait_change_point();
    token_flow(b_port, 1, 0);
    wait_settled();
    expect_flow(b_port, 0, ON_LOWER, "second S0 flow on B1");
    expect_tokens(1, 0, 1, 0, "B1 held by S0");

    note("S2 flow denied on both backbones");
    wait_change_point();
    token_flow(e_port, 1, 0);
    wait_settled();
    expect_flow(e_port, 0, WAITING_HIGHER, "S2 flow with B1 and B2 full of higher-priority holders");
    expect_tokens(1, 0, 1, 0, "B1 unchanged");
    expect_tokens(2, 0, 1, 0, "B2 unchanged");

    note("a token frees and the waiting flow claims it");
    wait_change_point();
    token_flow(c_port, 0, 0);
    wait_settled();
    expect_flow(c_port, 0, IDLE_LOWER, "S1 flow stopped on B2");
    expect_flow(e_port, 0, ON_LOWER, "S2 flow on the freed B2 token");
    expect_tokens(2, 0, 0, 1, "B2 held by S2");

    note("S1 evicts S2 from B2");
    wait_change_point();
    token_flow(c_port, 1, 0);
    wait_settled();
    expect_flow(c_port, 0, ON_LOWER, "S1 flow on B2 by eviction");
    expect_flow(e_port, 0, WAITING_LOWER, "S2 flow evicted from its lower backbone");
    expect_tokens(2, 0, 1, 0, "B2 after S1 evicted S2");

    note("all flows stop");
    wait_change_point();
    for (int p = 0; p < PORTS; p++) gen_on[p] = 0;
    wait_settled();
    expect_flow(a_port, 0, IDLE_HIGHER, "S0 flow stopped on B0");
    expect_flow(b_port, 0, IDLE_LOWER, "S0 flow stopped on B1");
    expect_flow(c_port, 0, IDLE_LOWER, "S1 flow stopped on B2");
    expect_flow(e_port, 0, IDLE_LOWER, "S2 flow stopped while waiting");
    for (int b = 0; b < BACKBONES; b++) expect_tokens(b, 1, 0, 0, "every token free");
    drain("tokens");
    pass();
  endtask

  // Run: an eviction that crosses a release
  task automatic test_evict_release();
    int f_port = 4;
    int g_port = 0;
    watchdog_cycles = 40000;
    start_up();
    set_token_registers(512, 6, 32'h01_0101);
    token_flow(f_port, 1, 0);
    find_window_end(f_port, 0, "S1 flow activation");
    wait_cycles(60);
    expect_flow(f_port, 0, ON_HIGHER, "S1 flow alone on B0");
    expect_tokens(0, 0, 0, 1, "B0 held by S1");

    for (int round = 0; round < 2; round++) begin
      note($sformatf("round %0d: S1's holder stops while an S0 flow starts", round));
      wait_change_point();
      token_flow(f_port, 0, 0);
      token_flow(g_port, 1, 0);
      wait_settled();
      expect_tokens(0, 0, 1, 0, "B0 after an eviction crossed a release");
      expect_flow(g_port, 0, ON_HIGHER, "S0 flow that evicted");
      expect_flow(f_port, 0, IDLE_HIGHER, "S1 flow that released as it was evicted");
      expect_tokens(2, 1, 0, 0, "B2, which the released flow must not claim");
      wait_cycles(window_cycles);
      expect_tokens(0, 0, 1, 0, "B0 a window later");
      expect_tokens(2, 1, 0, 0, "B2 a window later");

      note($sformatf("round %0d: S1's flow returns as S0's stops", round));
      wait_change_point();
      token_flow(g_port, 0, 0);
      token_flow(f_port, 1, 0);
      wait_settled();
      expect_flow(f_port, 0, ON_HIGHER, "S1 flow back on B0");
      expect_flow(g_port, 0, IDLE_HIGHER, "S0 flow stopped");
      expect_tokens(0, 0, 0, 1, "B0 held by S1 again");
      expect_tokens(2, 1, 0, 0, "B2 free again");
    end
    drain("evict_release");
    expect_all_idle("after the evictions");
    pass();
  endtask

  // Run: a group 0 flow that a stale count left below a group 1 flow claims its backbone back.
  // The S0 flow that holds B0 stops in the window in which another S0 flow starts, while an S1
  // flow waits on B2 for B0. Which claim reaches B0 first depends on timing, so only the settled
  // state is checked, once for each start of the new flow within the window.
  task automatic test_reclaim();
    int a_port = 0;
    int b_port = 1;
    int d_port = 4;
    int start_delays [] = '{0, 40, 100, 160, 240, 380};
    logic [31:0] b_value;
    logic [31:0] d_value;
    logic [31:0] tokens_b0;
    watchdog_cycles = 110000;
    start_up();
    set_token_registers(512, 4, 32'h01_0101);
    token_flow(a_port, 1, 0);
    find_window_end(a_port, 0, "S0 flow activation");

    foreach (start_delays[phase]) begin
      int reads = 0;
      int reads_with_s1 = 0;

      // a on B0, d below it on B2
      note($sformatf("phase %0d: S0 holds B0 and S1 waits on B2", phase));
      wait_change_point();
      token_flow(a_port, 1, 0);
      token_flow(d_port, 1, 0);
      wait_settled();
      expect_flow(a_port, 0, ON_HIGHER, "S0 flow before the exchange");
      expect_flow(d_port, 0, ON_LOWER, "S1 flow before the exchange");
      expect_tokens(0, 0, 1, 0, "B0 before the exchange");
      expect_tokens(2, 0, 1, 0, "B2 before the exchange");

      // a stops and b starts in one window
      note($sformatf("phase %0d: S0 flow a stops, S0 flow b starts %0d cycles later", phase, start_delays[phase]));
      wait_change_point();
      token_flow(a_port, 0, 0);
      wait_cycles(start_delays[phase]);
      token_flow(b_port, 1, 0);

      // S1 may hold B0 for a while, which only shows which way the race went
      while (cycle < change_point + 3 * window_cycles + 60) begin
        read_register(REG_TOKENS_B0, tokens_b0);
        reads++;
        if (tokens_b0[20:16] != 0) reads_with_s1++;
      end
      note($sformatf("phase %0d: TOKENS_B0 showed an S1 token in %0d of %0d reads", phase, reads_with_s1, reads));

      read_register(flow_register(b_port, 0), b_value);
      read_register(flow_register(d_port, 0), d_value);
      if (!b_value[0] || !b_value[2]) begin
        fail($sformatf("phase %0d: S0 flow b reads %s once settled, but must hold B0's token", phase,
                       describe_flow(b_value[7:0])));
      end
      if (!d_value[0] || d_value[2] || !(d_value[3] && d_value[4] || d_value[6:5] == 2)) begin
        fail($sformatf("phase %0d: S1 flow d reads %s once settled, but must be on B2 or in class 2", phase,
                       describe_flow(d_value[7:0])));
      end
      expect_tokens(0, 0, 1, 0, "B0 once settled");
      expect_tokens(1, 1, 0, 0, "B1 once settled");

      // Every flow stops
      wait_change_point();
      for (int p = 0; p < PORTS; p++) gen_on[p] = 0;
      wait_settled();
      for (int b = 0; b < BACKBONES; b++) expect_tokens(b, 1, 0, 0, "every token free between phases");
    end
    denied_flow_promotion();
    lower_holder_promotion();

    // S1 below B0, which one S0 flow fills
    set_token_registers(512, 2, 32'h0F_0101);
    token_flow(0, 1, 0);
    find_window_end(0, 0, "S0 flow on B0");
    starved_lower_claim(1);
    drain("S1 flows on B2");

    // B0 has no token, so S0's flows go to B1 and fill it, and S2's flows find their higher
    // backbone full. An S1 flow takes one of B2's sixteen tokens first.
    set_token_registers(384, 2, 32'h10_0F00);
    token_flow(4, 1, 0);
    find_window_end(4, 0, "S1 flow on B2");
    starved_lower_claim(0);
    starved_s2_claim();
    drain("reclaim");
    expect_all_idle("after the exchanges");
    pass();
  endtask

  // An S0 flow that both its backbones denied takes B0's token when the S0 holder stops, ahead
  // of an S1 flow waiting on B2. The holder stops one to three windows after the denial, so that
  // the release meets the waiting flows' claims at different points.
  task automatic denied_flow_promotion();
    int a_port = 0;
    int b_port = 1;
    int c_port = 2;
    int d_port = 4;
    for (int round = 0; round < 3; round++) begin
      note($sformatf("round %0d: S0 flow b, denied on B0 and B1, waits as S0 flow a stops", round));
      wait_change_point();
      token_flow(a_port, 1, 0);
      token_flow(c_port, 1, 0);
      wait_settled();
      expect_flow(a_port, 0, ON_HIGHER, "S0 flow a on B0");
      expect_flow(c_port, 0, ON_LOWER, "S0 flow c on B1");

      wait_change_point();
      token_flow(b_port, 1, 0);
      token_flow(d_port, 1, 0);
      wait_settled();
      expect_flow(b_port, 0, WAITING_HIGHER, "S0 flow b with B0 and B1 held by S0");
      expect_flow(d_port, 0, ON_LOWER, "S1 flow d on B2");
      repeat (round) begin
        wait_change_point();
        wait_settled();
      end

      wait_change_point();
      token_flow(a_port, 0, 0);
      wait_settled();
      expect_flow(b_port, 0, ON_HIGHER, "waiting S0 flow b once S0 flow a released B0");
      expect_flow(d_port, 0, ON_LOWER, "S1 flow d once S0 flow a released B0");
      expect_tokens(0, 0, 1, 0, "B0 held by S0 flow b");
      expect_tokens(1, 0, 1, 0, "B1 held by S0 flow c");
      expect_tokens(2, 0, 1, 0, "B2 held by S1 flow d");

      wait_change_point();
      for (int p = 0; p < PORTS; p++) gen_on[p] = 0;
      wait_settled();
      for (int b = 0; b < BACKBONES; b++) expect_tokens(b, 1, 0, 0, "every token free between rounds");
    end
  endtask

  // S0 flow 15 on B1 and S1 flow 4 on B2 both wait for B0's one token, which S0 flow 0 holds,
  // while B1 keeps a free token. S0 flow 0 stops in the window in which S1 flow 0 starts, so both
  // waiting flows see the token free in the same cycle, and S0 flow 15 must take it. Had S1 flow 4
  // taken it first, its released B2 token would go to S1 flow 0 before S0 flow 15 evicted it.
  // The second round stops S0 flow 0 a window later, so that the release falls at another point.
  task automatic lower_holder_promotion();
    set_token_registers(512, 4, 32'h01_0201);
    token_flow(0, 1, 0);
    find_window_end(0, 0, "S0 flow 0 on B0");

    for (int round = 0; round < 2; round++) begin
      note($sformatf("round %0d: S0 flow 15 on B1 and S1 flow 4 on B2 wait for B0", round));
      wait_change_point();
      token_flow(0, 1, 0);
      token_flow(3, 1, 0);
      gen_flows[3] = 8'h08;
      token_flow(5, 1, 0);
      wait_settled();
      expect_flow(0, 0, ON_HIGHER, "S0 flow 0 on B0");
      expect_flow(3, 3, ON_LOWER, "S0 flow 15 below S0 flow 0");
      expect_flow(5, 0, ON_LOWER, "S1 flow 4 below S0 flow 0");
      expect_tokens(1, 1, 1, 0, "B1 with one of its two tokens held");
      repeat (round) begin
        wait_change_point();
        wait_settled();
      end

      note($sformatf("round %0d: S0 flow 0 stops as S1 flow 0 starts", round));
      wait_change_point();
      token_flow(0, 0, 0);
      token_flow(4, 1, 0);
      wait_settled();
      expect_flow(3, 3, ON_HIGHER, "S0 flow 15 once S0 flow 0 released B0");
      expect_flow(5, 0, ON_LOWER, "S1 flow 4, which lost B0 to S0 flow 15");
      expect_flow(4, 0, WAITING_HIGHER, "S1 flow 0 with B0 and B2 full");
      expect_tokens(0, 0, 1, 0, "B0 held by S0 flow 15");
      expect_tokens(1, 2, 0, 0, "B1 released by S0 flow 15");
      expect_tokens(2, 0, 1, 0, "B2 held by S1 flow 4");

      wait_change_point();
      for (int p = 0; p < PORTS; p++) gen_on[p] = 0;
      wait_settled();
      expect_tokens(0, 1, 0, 0, "B0 free between rounds");
      expect_tokens(1, 2, 0, 0, "B1 free between rounds");
      expect_tokens(2, 1, 0, 0, "B2 free between rounds");
    end
  endtask

  // Fifteen flows of S0 or S1 hold the tokens of the satellite's lower backbone, where it is link
  // 0, and the sixteenth waits. When one holder stops, the waiting flow must get its token, while
  // the other holders make no claim. The higher backbone must show the satellite no token.
  task automatic starved_lower_claim(int satellite);
    int backbone = satellite + 1;
    int last_port = 4 * satellite + 3;
    string name = $sformatf("S%0d flow", satellite);
    string lower = $sformatf("B%0d", backbone);

    note($sformatf("every %s active, %s with one token fewer", name, lower));
    wait_change_point();
    for (int p = 4 * satellite; p <= last_port; p++) begin
      token_flow(p, 1, 0);
      gen_flows[p] = 8'h0F;
      gen_flow_round_robin[p] = 1;
      gen_interval[p] = 20;
    end
    wait_settled();
    expect_flow(last_port, 2, ON_LOWER, {name, " 14 of 16"});
    expect_flow(last_port, 3, WAITING_HIGHER, {name, " 15 of 16"});
    expect_tokens(backbone, 0, 15, 0, {lower, " held by fifteen flows"});

    // A flow's heads in the window's first 100 cycles can keep it active for one more window
    note({name, " 14 stops"});
    wait_change_point();
    gen_flows[last_port] = 8'h0B;
    wait_settled(2);
    expect_flow(last_port, 2, IDLE_LOWER, {name, " 14 stopped"});
    expect_flow(last_port, 3, ON_LOWER, {name, " 15 on the token that flow 14 released"});
    expect_tokens(backbone, 0, 15, 0, {lower, " held by fifteen flows"});

    // The same with flow 14 among the holders and flow 13 stopping
    note({name, " 15 stops as flow 14 returns, then flow 15 returns"});
    wait_change_point();
    gen_flows[last_port] = 8'h07;
    wait_settled(2);
    expect_flow(last_port, 2, ON_LOWER, {name, " 14 back on ", lower});
    expect_flow(last_port, 3, IDLE_LOWER, {name, " 15 stopped"});
    expect_tokens(backbone, 0, 15, 0, {lower, " held by fifteen flows"});
    wait_change_point();
    gen_flows[last_port] = 8'h0F;
    wait_settled();
    expect_flow(last_port, 3, WAITING_LOWER, {name, " 15 with ", lower, " full"});
    note({name, " 13 stops"});
    wait_change_point();
    gen_flows[last_port] = 8'h0D;
    wait_settled(2);
    expect_flow(last_port, 3, ON_LOWER, {name, " 15 on the token that flow 13 released"});
    expect_tokens(backbone, 0, 15, 0, {lower, " held by fifteen flows"});
  endtask

  // S0's flows fill B1, and fifteen S2 flows hold B2's tokens beside one S1 flow while the
  // sixteenth waits. The token that frees is the S1 flow's, so every other S2 flow still holds
  // one while the waiting flow claims it.
  task automatic starved_s2_claim();
    note("every S2 flow active, B1 full and one of B2's tokens held by S1");
    wait_change_point();
    for (int p = 8; p < 12; p++) begin
      token_flow(p, 1, 0);
      gen_flows[p] = 8'h0F;
      gen_flow_round_robin[p] = 1;
      gen_interval[p] = 20;
    end
    wait_settled();
    expect_flow(4, 0, ON_LOWER, "S1 flow on B2");
    expect_flow(11, 2, ON_LOWER, "S2 flow 14 of 16");
    expect_flow(11, 3, WAITING_HIGHER, "S2 flow 15 of 16");
    expect_tokens(1, 0, 15, 0, "B1 held by fifteen S0 flows");
    expect_tokens(2, 0, 1, 15, "B2 held by the S1 flow and fifteen S2 flows");

    note("the S1 flow stops");
    wait_change_point();
    gen_on[4] = 0;
    wait_settled(2);
    expect_flow(4, 0, IDLE_LOWER, "S1 flow stopped on B2");
    expect_flow(11, 3, ON_LOWER, "S2 flow 15 on the token that the S1 flow released");
    expect_tokens(2, 0, 0, 16, "B2 held by sixteen S2 flows");
    wait_change_point();
    for (int p = 0; p < PORTS; p++) gen_on[p] = 0;
  endtask

  // A flow sending same-address writes and reads, 2 heads every 20 cycles
  function automatic void mover_stream(int port, int flow);
    default_generator(port);
    gen_flows[port] = 8'(1 << flow);
    gen_pairs[port] = 1;
    gen_write_len_max[port] = 3;
    gen_read_len_max[port] = 3;
    gen_interval[port] = 20;
    gen_on[port] = 1;
  endfunction

  // The controller stalls across the end of the window after the change point, so the flow's
  // last packet is still queued on its old route; its state is read during the stall
  task automatic hold_across_window_end(int port, int flow, logic [7:0] expected, string what);
    logic [31:0] value;
    longint window_after = change_point - 100 + window_cycles;
    while (cycle < window_after - 120) @(posedge clk);
    ctrl_hold = 1;
    while (cycle < window_after + 60) @(posedge clk);
    read_register(flow_register(port, flow), value);
    if (value[7:0] != expected) begin
      fail($sformatf("%s: FLOW of port %0d flow %0d reads %s, expected %s", what, port, flow, describe_flow(value[7:0]),
                     describe_flow(expected)));
    end
    ctrl_hold = 0;
    wait_cycles(400);
  endtask

  // Run: per-flow order across route changes, and latency under alternating urgency
  task automatic test_order();
    // Per satellite: the holder of the mover's higher backbone, which the mover cannot evict,
    // and the mover. The backbones are the mover's higher and lower one.
    int holders [3] = '{1, 0, 9};
    int movers [3] = '{0, 4, 8};
    int higher [3] = '{0, 0, 1};
    int lower [3] = '{1, 2, 2};
    int urgent_port = 9;
    longint window_after;
    logic [31:0] value;
    watchdog_cycles = 60000;
    start_up();
    set_token_registers(512, 6, 32'h01_0101);

    // Background writes for the class-2 queues, each flow well under the threshold. The total
    // stays under one flit per cycle, so that B2 is served at the root.
    foreach (order_background[i]) begin
      int p = order_background[i];
      default_generator(p);
      gen_flows[p] = 8'h0F;
      gen_flow_round_robin[p] = 1;
      gen_write_percent[p] = 100;
      gen_write_len_min[p] = 7;
      gen_interval[p] = 150;
      gen_on[p] = 1;
    end

    // A flow activates while the holder of its higher backbone stops: it lands on its lower
    // backbone and is promoted within a few cycles. The controller stalls across the window's
    // end, so the flow's last class-2 packet is still queued when both route changes happen.
    for (int round = 0; round < 3; round++) begin
      int s = round % 3;
      int holder = holders[s];
      int mover = movers[s];
      int flow = 1 + round / 3;
      note($sformatf("round %0d: port %0d flow %0d activates as port %0d stops on B%0d", round, mover, flow, holder,
                     higher[s]));
      token_flow(holder, 1, 0);
      if (round == 0) find_window_end(holder, 0, "holder activation");
      else begin
        wait_change_point();
        wait_settled();
      end
      expect_flow(holder, 0, ON_HIGHER, "holder of the mover's higher backbone");

      wait_change_point();
      token_flow(holder, 0, 0);
      default_generator(mover);
      gen_flows[mover] = 8'(1 << flow);
      gen_pairs[mover] = 1;
      gen_write_len_max[mover] = 3;
      gen_read_len_max[mover] = 3;
      gen_interval[mover] = 20;
      gen_on[mover] = 1;
      window_after = change_point - 100 + window_cycles;
      while (cycle < window_after - 120) @(posedge clk);
      ctrl_hold = 1;
      while (cycle < window_after + 60) @(posedge clk);
      read_register(flow_register(mover, flow), value);
      if (value[7:0] != (ON_HIGHER | FLOW_DRAINING)) begin
        fail($sformatf("flow promoted with its last packet held in B%0d: FLOW of port %0d flow %0d reads %s, expected %s",
                       higher[s], mover, flow, describe_flow(value[7:0]), describe_flow(ON_HIGHER | FLOW_DRAINING)));
      end
      ctrl_hold = 0;
      wait_cycles(150);
      expect_flow(mover, flow, ON_HIGHER, "flow promoted after its drain");
      expect_tokens(higher[s], 0, s == 0 ? 1 : 0, s == 0 ? 0 : 1, "higher backbone held by the promoted flow");
      expect_tokens(lower[s], 1, 0, 0, "lower backbone released by the promotion");

      wait_change_point();
      gen_on[mover] = 0;
    end

    // Promotion of a flow whose packets are still queued on its lower backbone: the flow and the
    // holder of its higher backbone activate together, the holder wins by priority, and the flow
    // is promoted when the holder stops
    wait_change_point();
    for (int s = 0; s < 3; s++) begin
      int holder = s == 2 ? 8 : 0;
      int mover = s == 0 ? 1 : (s == 1 ? 4 : 9);
      note($sformatf("port %0d flow 3 is promoted from B%0d to B%0d with packets queued on B%0d", mover, lower[s],
                     higher[s], lower[s]));
      if (s > 0) gen_on[s == 1 ? 1 : 4] = 0;
      token_flow(holder, 1, 0);
      mover_stream(mover, 3);
      wait_settled();
      expect_flow(mover, 3, ON_LOWER, "flow on its lower backbone below the holder");
      wait_change_point();
      token_flow(holder, 0, 0);
      hold_across_window_end(mover, 3, ON_HIGHER | FLOW_DRAINING, "flow promoted with packets queued on its lower backbone");
      expect_flow(mover, 3, ON_HIGHER, "flow promoted after its lower backbone drained");
      wait_change_point();
    end
    gen_on[9] = 0;

    // Eviction of a flow whose packets are still queued on the higher backbone
    note("port 4 flow 2 is evicted from B0 to B2 with packets queued on B0");
    wait_settled();
    mover_stream(4, 2);
    wait_change_point();
    wait_settled();
    expect_flow(4, 2, ON_HIGHER, "S1 flow alone on B0");
    wait_change_point();
    token_flow(0, 1, 0);
    hold_across_window_end(4, 2, ON_LOWER | FLOW_DRAINING, "flow evicted with packets queued on B0");
    expect_flow(4, 2, ON_LOWER, "evicted flow after B0 drained");
    expect_flow(0, 0, ON_HIGHER, "S0 flow that evicted");
    wait_change_point();
    gen_on[0] = 0;
    gen_on[4] = 0;
    drain("order, activation then promotion");

    // Alternating urgency: the class is flow state, so the route holds and latency stays at most 7
    note("alternating urgency");
    ctrl_pop_percent = 100;
    default_generator(urgent_port);
    gen_flows[urgent_port] = 8'h04;
    gen_pairs[urgent_port] = 1;
    gen_write_len_max[urgent_port] = 0;
    gen_read_len_max[urgent_port] = 0;
    gen_urgent[urgent_port] = 2;
    gen_interval[urgent_port] = 4;
    gen_on[urgent_port] = 1;
    wait_cycles(2 * window_cycles);
    expect_flow(urgent_port, 2, ON_HIGHER_URGENT, "flow with alternating urgent heads");
    model.request_latency_limit = 7;
    model.measure_latency = 1;
    wait_cycles(2 * window_cycles);
    model.measure_latency = 0;
    model.request_latency_limit = 0;
    expect_flow(urgent_port, 2, ON_HIGHER_URGENT, "flow with alternating urgent heads, later");
    note($sformatf("alternating urgency: latency %0d to %0d cycles over %0d heads", model.request_latency_min,
                   model.request_latency_max, model.request_latency_samples));
    if (model.request_latency_samples < 100) fail("too few heads measured under alternating urgency");
    drain("order, alternating urgency");

    // Bursty traffic with a short window: many activations, evictions and promotions
    // Bursts on one or two flows per port, with a slow controller so that packets are still queued
    // on their old route whenever tokens move
    note("bursty traffic with frequent route changes");
    write_register(REG_WINDOW, 128);
    write_register(REG_THRESHOLD, 4);
    commit();
    window_cycles = 128;
    ctrl_pop_percent = 80;
    for (int burst = 0; burst < 40; burst++) begin
      for (int p = 0; p < PORTS; p++) begin
        random_traffic(p, 30, 3);
        gen_write_len_max[p] = 3;
        gen_flows[p] = 8'(1 << port_range(p, 0, 7)) | 8'(1 << port_range(p, 0, 7));
        gen_pairs[p] = port_random(p) % 2 == 0;
        gen_on[p] = port_random(p) % 2 == 0;
      end
      wait_cycles(150);
    end
    drain("order, bursty traffic");
    expect_all_idle("after the bursty traffic");
    pass();
  endtask

  // Run: route changes while each moved flow's last packet is held in its old queue, then a fabric
  // reset while such a drain is pending
  bit movers_on = 0;
  int mover_flow = 0;
  bit mover_urgent = 0;

  task automatic start_move(int phase);
    mover_flow = phase / 2;
    mover_urgent = phase % 2 == 1;
    movers_on = 1;
    for (int p = 0; p < PORTS; p++) data_flow[p] = data_target(phase);
    note($sformatf("flow %0d of every port moves to class %0d", mover_flow, mover_urgent ? 0 : 1));
  endtask

  // Every flow of every port moves in turn, each twice: from class 2 to class 1 as it activates
  // and then to class 0 as its heads turn urgent. The pass on the lower backbones gives B0 no
  // token and B1 only as many as S0 has movers, so every mover settles below.
  task automatic drain_pass(bit lower);
    int expected_free [3];
    int expected_link0 [3];
    int expected_link1 [3];
    if (lower) begin
      set_token_registers(1536, 6, 32'h10_0400);
      expected_free = '{0, 0, 8};
      expected_link0 = '{0, 4, 4};
      expected_link1 = '{0, 0, 4};
    end else begin
      set_token_registers(1536, 6, 32'h10_1010);
      expected_free = '{8, 12, 16};
      expected_link0 = '{4, 0, 0};
      expected_link1 = '{4, 4, 0};
    end

    token_flow(0, 1, 0);
    gen_flows[0] = 8'h02;
    find_window_end(0, 1, "first activation");
    default_generator(0);

    // The controller stalls from 150 cycles before each window's end, so every mover's last
    // packet is still queued in its old queue when its route changes. Classes 1 and 2 have 28
    // entries, so no queue fills before the window ends. The movers of one flow stop as those
    // of the next start, and the token limits leave room for both.
    wait_change_point();
    start_move(0);
    for (int phase = 0; phase < 2 * flows_per_port; phase++) begin
      int flow = phase / 2;
      logic [7:0] settled = lower ? (phase % 2 == 1 ? ON_LOWER_URGENT : ON_LOWER)
                                  : (phase % 2 == 1 ? ON_HIGHER_URGENT : ON_HIGHER);
      logic [7:0] moved = settled | FLOW_DRAINING;
      logic [31:0] value;
      longint window_after = change_point - 100 + window_cycles;
      longint released;
      while (cycle < window_after - 150) @(posedge clk);
      ctrl_hold = 1;
      while (cycle < window_after + 40) @(posedge clk);

      // The next move starts 100 cycles after this window's end, while its state is read
      fork
        begin
          wait_change_point();
          if (phase + 1 < 2 * flows_per_port) start_move(phase + 1);
          else movers_on = 0;
        end
      join_none
      for (int p = 0; p < PORTS; p++) begin
        read_register(flow_register(p, flow), value);
        if (value[7:0] != moved) begin
          fail($sformatf("flow whose last packet is held in its old queue: FLOW of port %0d flow %0d reads %s, expected %s",
                         p, flow, describe_flow(value[7:0]), describe_flow(moved)));
        end
      end
      ctrl_hold = 0;
      released = cycle;

      // Data flits that carry another flow's number count as no head of it. A flow activated
      // by them would take a token, except an S0 flow in the lower pass, which finds B0 and B1
      // full and is read instead.
      for (int b = 0; b < BACKBONES; b++) begin
        expect_tokens(b, expected_free[b], expected_link0[b], expected_link1[b], "tokens held by the movers alone");
      end
      for (int p = 0; lower && p < 4; p++) begin
        int target = data_target(phase);
        read_register(flow_register(p, target), value);
        if ((value[7:0] & (FLOW_ACTIVE | FLOW_HIGHER_TOKEN | FLOW_LOWER_TOKEN)) != 0) begin
          fail($sformatf("flow that sent no head but whose number its port's data flits carried: FLOW of port %0d flow %0d reads %s",
                         p, target, describe_flow(value[7:0])));
        end
      end

      while (cycle < released + 200) @(posedge clk);
      for (int p = phase % 3; p < PORTS; p += 3) begin
        expect_flow(p, flow, settled, "moved flow after its old queue drained");
      end
      while (cycle <= change_point) @(posedge clk);
    end
    drain(lower ? "drain, lower backbones" : "drain, higher backbones");
    expect_all_idle(lower ? "after the moves below" : "after the moves");
  endtask

  // Sends one single-flit read from every flow of every satellite in turn, one satellite flow
  // every 12 cycles, so that each has retired before the next leaves its satellite
  task automatic read_round(int round);
    for (int slot = 0; slot < 4 * flows_per_port; slot++) begin
      for (int s = 0; s < GROUPS; s++) begin
        int p = 4 * s + slot / flows_per_port;
        script_push(p, make_packet(0, 0, slot % flows_per_port, 0, 40'(64 * (round * 64 + slot * 4 + s))));
      end
      wait_cycles(12);
    end
  endtask

  task automatic expect_delivered(string what);
    for (int waited = 0; !traffic_idle(); waited++) begin
      @(posedge clk);
      if (waited > 400) fail($sformatf("%s: reads not delivered within 400 cycles:%s", what, model.describe_outstanding()));
    end
  endtask

  // Route changes of every flow whose last packet has already retired. The packet numbers start
  // afresh at the fabric reset, and the second turn sends one extra read first, so that the
  // number of a flow's last packet differs in parity between the two activations.
  task automatic isolated_moves();
    longint window_after;
    set_token_registers(640, 2, 32'h1F_1F1F);
    token_flow(0, 1, 0);
    find_window_end(0, 0, "activation before the isolated moves");
    default_generator(0);
    wait_change_point();
    wait_settled();
    for (int turn = 0; turn < 2; turn++) begin
      note($sformatf("isolated moves, turn %0d: every flow activates after its last read has retired", turn));
      wait_change_point();
      if (turn == 1) begin
        for (int s = 0; s < GROUPS; s++) script_push(4 * s, make_packet(0, 0, 0, 0, 40'h7F_0000));
        wait_cycles(12);
      end
      read_round(0);
      read_round(1);

      // Activation, then deactivation, each followed by one read from every flow
      for (int change = 0; change < 2; change++) begin
        window_after = change_point - 100 + (change + 1) * window_cycles;
        while (cycle < window_after + 60) @(posedge clk);
        read_round(2 + change);
        expect_delivered(change == 0 ? "flows that activated after their last packet retired"
                                     : "flows that went inactive after their last packet retired");
      end
      change_point += window_cycles;
    end
    drain("isolated moves");
  endtask

  // Fabric reset while the moved flow of every port waits for a drain. The reads after it run
  // with no other traffic, whose retires could end a drain that wrongly outlived the reset.
  task automatic reset_while_draining();
    longint window_after;
    logic [31:0] value;
    set_token_registers(1536, 6, 32'h10_1010);
    token_flow(0, 1, 0);
    gen_flows[0] = 8'h02;
    find_window_end(0, 1, "activation before the reset while draining");
    default_generator(0);
    wait_change_point();
    start_move(0);
    window_after = change_point - 100 + window_cycles;
    while (cycle < window_after - 150) @(posedge clk);
    ctrl_hold = 1;
    while (cycle < window_after + 40) @(posedge clk);
    movers_on = 0;
    for (int p = 0; p < PORTS; p++) begin
      expect_flow(p, 0, ON_HIGHER | FLOW_DRAINING, "flow whose last packet is held in its old queue, before a fabric reset");
    end

    note("fabric reset while the moved flow of every port waits for a drain");
    fabric_reset_begin();
    ctrl_hold = 0;
    for (int p = 0; p < PORTS; p++) begin
      data_flow[p] = -1;
      while (script_size(p) > 0) void'(script_pop(p));
    end
    wait_cycles(3);
    fabric_reset_end();
    wait_fabric_ready();
    wait_configured();
    for (int s = 0; s < 3; s++) begin
      for (int f = 0; f < 4 * flows_per_port; f++) begin
        read_register(REG_FLOW_BASE + 8'(32 * s + f), value);
        if ((value & 32'hFFFF_FFEF) != {24'h0, FLOW_CLASS_2}) begin
          fail($sformatf("after a fabric reset while draining: FLOW of satellite %0d flow %0d reads %s, %s", s, f,
                         describe_flow(value[7:0]), "expected an idle flow in class 2"));
        end
      end
    end
    for (int p = 0; p < PORTS; p++) script_push(p, make_packet(0, 0, 0, 0, 40'(64 * p + 40'h60_0000)));
    expect_delivered("reads on the flows that were draining at the fabric reset");
    drain("reset while draining");
  endtask

  function automatic int data_target(int phase);
    return (phase / 2 + 1 + phase % 2) % flows_per_port;
  endfunction

  task automatic test_drain();
    watchdog_cycles = 110000;
    start_up();
    for (int q = 0; q < 6; q++) write_register(REG_PARTITION_Q0 + 8'(q), 32'h1C_1C08);

    // Every port moves one flow at a time, sending a short same-address write and read every
    // 100 cycles unless the last pair is still waiting. The load stays light, so each packet
    // enters its backbone queue as soon as it is accepted.
    fork
      forever begin
        if (movers_on) begin
          for (int p = 0; p < PORTS; p++) begin
            logic [39:0] addr = 40'(cycle * 64 + p * 8);
            if (script_size(p) > 0) continue;
            script_push(p, make_packet(1, port_range(p, 0, 1), mover_flow, mover_urgent, addr));
            script_push(p, make_packet(0, port_range(p, 0, 3), mover_flow, mover_urgent, addr));
          end
        end
        wait_cycles(100);
      end
    join_none

    drain_pass(0);
    drain_pass(1);
    for (int p = 0; p < PORTS; p++) data_flow[p] = -1;
    isolated_moves();
    reset_while_draining();
    pass();
  endtask

  // Share of the mc_req packets coming from ports first_low to first_high against second_low to second_high
  task automatic measure_share(int first_low, int first_high, int second_low, int second_high, int cycles,
                               output real share);
    longint first_start = 0;
    longint second_start = 0;
    longint first = 0;
    longint second = 0;
    for (int p = first_low; p <= first_high; p++) first_start += model.east_packets_by_port[p];
    for (int p = second_low; p <= second_high; p++) second_start += model.east_packets_by_port[p];
    wait_cycles(cycles);
    for (int p = first_low; p <= first_high; p++) first += model.east_packets_by_port[p];
    for (int p = second_low; p <= second_high; p++) second += model.east_packets_by_port[p];
    first -= first_start;
    second -= second_start;
    if (first + second == 0) fail("no packet left during a share measurement");
    share = real'(first) / real'(first + second);
  endtask

  task automatic expect_share(int first_low, int first_high, int second_low, int second_high, real expected,
                              string what);
    real share;
    wait_cycles(150);
    measure_share(first_low, first_high, second_low, second_high, 1200, share);
    note($sformatf("%s: share %.3f, expected %.3f", what, share, expected));
    if (share < expected - 0.04 || share > expected + 0.04) begin
      fail($sformatf("%s: ports %0d to %0d had %.3f of the packets, expected %.3f", what, first_low, first_high, share, expected));
    end
  endtask

  // Flits that port 0 can place in the block while the controller withholds every credit
  task automatic measure_capacity(output int accepted);
    longint start;
    longint last_change;
    longint previous;
    ctrl_hold = 1;
    start = heads_accepted[0];
    read_stream(0, 8'h01);
    previous = start;
    last_change = cycle;
    while (cycle - last_change < 150) begin
      @(posedge clk);
      if (heads_accepted[0] != previous) begin
        previous = heads_accepted[0];
        last_change = cycle;
      end
    end
    accepted = int'(heads_accepted[0] - start);
    gen_on[0] = 0;
    ctrl_hold = 0;
    drain("capacity");
  endtask

  // Run: register semantics
  task automatic test_config();
    logic [31:0] value;
    int base_capacity, capacity;
    watchdog_cycles = 60000;
    start_up();
    wait_cycles(400);

    // Reset values
    expect_register(REG_STATUS, 32'h4, "STATUS after reset");
    expect_register(REG_COMMIT, 0, "COMMIT reads 0");
    expect_register(REG_WINDOW, DEFAULT_WINDOW, "reset value");
    expect_register(REG_THRESHOLD, DEFAULT_THRESHOLD, "reset value");
    expect_register(REG_ROOT_WEIGHT, DEFAULT_ROOT_WEIGHT, "reset value");
    expect_register(REG_MC_CREDITS, DEFAULT_MC_CREDITS, "reset value");
    expect_register(REG_TOKEN_LIMIT, DEFAULT_TOKEN_LIMIT, "reset value");
    for (int q = 0; q < 3; q++) expect_register(REG_QUEUE_WEIGHT_B0 + 8'(q), DEFAULT_QUEUE_WEIGHT, "reset value");
    for (int q = 0; q < 6; q++) expect_register(REG_PARTITION_Q0 + 8'(q), DEFAULT_PARTITION, "reset value");
    expect_register(REG_GAP, 0, "reset value");
    expect_register(REG_UNKNOWN_ID, 0, "reset value");
    for (int b = 0; b < BACKBONES; b++) expect_tokens(b, 4, 0, 0, "reset value");
    foreach (unused_registers[i]) expect_register(unused_registers[i], 0, "unused register");
    if (model.flows < 32) expect_register(REG_FLOW_BASE + 8'(model.flows), 0, "FLOW number past FLOWS");

    // Writes and read-back; writes that must be ignored
    write_register(REG_WINDOW, 32'h1234);
    write_register(REG_THRESHOLD, 32'hA5);
    write_register(REG_ROOT_WEIGHT, 32'h357);
    write_register(REG_MC_CREDITS, 32'h2A);
    write_register(REG_TOKEN_LIMIT, 32'h0A_0B0C);
    write_register(REG_QUEUE_WEIGHT_B0, 32'h12_3456);
    write_register(REG_QUEUE_WEIGHT_B0 + 1, 32'h65_4321);
    write_register(REG_QUEUE_WEIGHT_B0 + 2, 32'h77_7777);
    write_register(REG_PARTITION_Q0, 32'h30_0808);
    write_register(REG_PARTITION_Q0 + 1, 32'h18_1810);
    write_register(REG_PARTITION_Q0 + 5, 32'h08_3008);
    write_register(REG_ID, 32'h0);
    write_register(REG_GAP, 32'hFFF);
    foreach (unused_registers[i]) write_register(unused_registers[i], 32'hFFFF_FFFF);
    expect_register(REG_WINDOW, 32'h1234, "staged write");
    expect_register(REG_THRESHOLD, 32'hA5, "staged write");
    expect_register(REG_ROOT_WEIGHT, 32'h357, "staged write");
    expect_register(REG_MC_CREDITS, 32'h2A, "staged write");
    expect_register(REG_TOKEN_LIMIT, 32'h0A_0B0C, "staged write");
    expect_register(REG_QUEUE_WEIGHT_B0, 32'h12_3456, "staged write");
    expect_register(REG_QUEUE_WEIGHT_B0 + 1, 32'h65_4321, "staged write");
    expect_register(REG_QUEUE_WEIGHT_B0 + 2, 32'h77_7777, "staged write");
    expect_register(REG_PARTITION_Q0, 32'h30_0808, "legal partition write");
    expect_register(REG_PARTITION_Q0 + 1, 32'h18_1810, "legal partition write");
    expect_register(REG_PARTITION_Q0 + 5, 32'h08_3008, "legal partition write");
    expect_register(REG_ID, ID_MARK | 32'(model.flows), "ID after a write");
    expect_register(REG_GAP, 0, "GAP after a write");
    foreach (unused_registers[i]) expect_register(unused_registers[i], 0, "unused register after a write");
    write_register(REG_MC_CREDITS, 0);
    expect_register(REG_MC_CREDITS, 1, "MC_CREDITS written with 0");
    expect_register(REG_STATUS, 32'h4, "STATUS after legal writes");

    // Illegal partitions are refused
    write_register(REG_PARTITION_Q0 + 2, 32'h10_2907);
    expect_register(REG_STATUS, 32'h5, "STATUS after a partition size under 8");
    expect_register(REG_PARTITION_Q0 + 2, DEFAULT_PARTITION, "refused partition write");
    write_register(REG_STATUS, 32'h0);
    expect_register(REG_STATUS, 32'h5, "STATUS[0] after writing 0");
    write_register(REG_STATUS, 32'h1);
    expect_register(REG_STATUS, 32'h4, "STATUS[0] after writing 1");
    write_register(REG_PARTITION_Q0 + 4, 32'h11_2808);
    expect_register(REG_STATUS, 32'h5, "STATUS after partition sizes adding up to 65");
    expect_register(REG_PARTITION_Q0 + 4, DEFAULT_PARTITION, "refused partition write");
    write_register(REG_PARTITION_Q0 + 3, 32'h40_0000);
    expect_register(REG_PARTITION_Q0 + 3, DEFAULT_PARTITION, "refused partition write");
    write_register(REG_PARTITION_Q0 + 3, 32'h28_2828);
    expect_register(REG_PARTITION_Q0 + 3, DEFAULT_PARTITION, "refused partition write");
    write_register(REG_STATUS, 32'h1);
    expect_register(REG_STATUS, 32'h4, "STATUS[0] cleared");

    // Back to the defaults, with a window the weight runs never fill to the threshold
    write_register(REG_WINDOW, 100);
    write_register(REG_THRESHOLD, 255);
    write_register(REG_ROOT_WEIGHT, DEFAULT_ROOT_WEIGHT);
    write_register(REG_MC_CREDITS, DEFAULT_MC_CREDITS);
    write_register(REG_TOKEN_LIMIT, DEFAULT_TOKEN_LIMIT);
    for (int q = 0; q < 3; q++) write_register(REG_QUEUE_WEIGHT_B0 + 8'(q), DEFAULT_QUEUE_WEIGHT);
    for (int q = 0; q < 6; q++) write_register(REG_PARTITION_Q0 + 8'(q), DEFAULT_PARTITION);
    write_register(REG_COMMIT, 1);
    write_register(REG_COMMIT, 1);
    commit();
    fabric_reset(3);
    wait_cycles(400);
    expect_flow(0, 0, IDLE_HIGHER, "idle flow");

    // Live root weights: S0 on B0 against S2 on B1
    note("root weights");
    for (int p = 0; p < 4; p++) read_stream(p, 8'hFF);
    for (int p = 8; p < 12; p++) read_stream(p, 8'hFF);
    expect_share(0, 3, 8, 11, 4.0 / 6.0, "root weights 4 and 2");
    write_register(REG_ROOT_WEIGHT, 32'h031);
    commit();
    expect_share(0, 3, 8, 11, 1.0 / 4.0, "root weights 1 and 3");
    write_register(REG_ROOT_WEIGHT, 32'h004);
    commit();
    expect_share(0, 3, 8, 11, 4.0 / 5.0, "root weights 4 and 0");
    drain("root weights");

    // Live queue weights: S0 against S1 in B0's class-2 queues
    note("queue weights");
    for (int p = 0; p < 8; p++) read_stream(p, 8'hFF);
    expect_share(0, 3, 4, 7, 0.5, "class-2 weights 1 and 1");
    write_register(REG_QUEUE_WEIGHT_B0, 32'h14_8348);
    commit();
    expect_share(0, 3, 4, 7, 0.75, "class-2 weights 3 and 1");
    write_register(REG_QUEUE_WEIGHT_B0, 32'h14_8048);
    commit();
    expect_share(0, 3, 4, 7, 0.5, "class-2 weights 0 and 1");
    drain("queue weights");
    write_register(REG_ROOT_WEIGHT, DEFAULT_ROOT_WEIGHT);
    write_register(REG_QUEUE_WEIGHT_B0, DEFAULT_QUEUE_WEIGHT);

    // Active flows: S0 urgent and not urgent on B0, S2 on B2 because B1 has no token
    note("class weights and the root weight of B2");
    write_register(REG_THRESHOLD, 2);
    write_register(REG_TOKEN_LIMIT, 32'h04_0004);
    commit();
    fabric_reset(3);
    for (int p = 0; p < 4; p++) begin
      read_stream(p, 8'h01);
      gen_urgent[p] = p < 2 ? 1 : 0;
    end
    for (int p = 8; p < 12; p++) read_stream(p, 8'h01);
    wait_cycles(400);
    expect_tokens(0, 0, 4, 0, "B0 with four active S0 flows");
    expect_tokens(2, 0, 0, 4, "B2 with four active S2 flows");
    expect_share(0, 3, 8, 11, 4.0 / 5.0, "root weights 4 for B0 and 1 for B2");
    expect_share(0, 1, 2, 3, 8.0 / 12.0, "class weights 8 and 4");
    write_register(REG_ROOT_WEIGHT, 32'h324);
    write_register(REG_QUEUE_WEIGHT_B0, 32'h14_8142);
    commit();
    expect_share(0, 3, 8, 11, 4.0 / 7.0, "root weights 4 for B0 and 3 for B2");
    expect_share(0, 1, 2, 3, 2.0 / 6.0, "class weights 2 and 4");
    drain("class weights");
    write_register(REG_ROOT_WEIGHT, DEFAULT_ROOT_WEIGHT);
    write_register(REG_QUEUE_WEIGHT_B0, DEFAULT_QUEUE_WEIGHT);
    write_register(REG_THRESHOLD, 255);
    write_register(REG_TOKEN_LIMIT, DEFAULT_TOKEN_LIMIT);
    commit();
    fabric_reset(3);
    wait_cycles(400);

    // Reset-applied fields: only a committed set reaches the fabric, and only at its reset
    note("reset-applied partition, token limit and credits");
    measure_capacity(base_capacity);
    note($sformatf("port 0 places %0d reads with credits withheld", base_capacity));
    write_register(REG_PARTITION_Q0, 32'h20_1010);
    fabric_reset(3);
    measure_capacity(capacity);
    if (capacity != base_capacity) begin
      fail($sformatf("a staged partition changed the fabric at its reset: %0d reads placed, %0d before", capacity, base_capacity));
    end
    write_register(REG_MC_CREDITS, 12);
    write_register(REG_TOKEN_LIMIT, 32'h02_0304);
    commit();
    measure_capacity(capacity);
    if (capacity != base_capacity) begin
      fail($sformatf("committed reset-applied fields changed the fabric without a reset: %0d reads placed, %0d before", capacity,
                     base_capacity));
    end
    expect_tokens(0, 4, 0, 0, "token limit committed but not yet applied");
    ctrl_entries = 16;
    fabric_reset(3);
    measure_capacity(capacity);
    if (capacity != base_capacity + 20) begin
      fail($sformatf("after the fabric reset, class 2 of 32 entries and 12 credits should place %0d reads, got %0d",
                     base_capacity + 20, capacity));
    end
    expect_tokens(0, 4, 0, 0, "token limit applied");
    expect_tokens(1, 3, 0, 0, "token limit applied");
    expect_tokens(2, 2, 0, 0, "token limit applied");
    pass();
  endtask

  // Every FLOW number of the three satellites: the holder's state, the reset value for every other
  // flow, and 0 past FLOWS
  task automatic expect_flow_registers(logic [7:0] holder, logic [7:0] holder_state, string what);
    logic [31:0] value;
    logic [7:0] expected;
    for (int s = 0; s < GROUPS; s++) begin
      for (int f = 0; f < 32; f++) begin
        logic [7:0] address = REG_FLOW_BASE + 8'(32 * s + f);
        if (f >= model.flows) expected = 8'h00;
        else if (address == holder) expected = holder_state;
        else expected = IDLE_HIGHER;
        read_register(address, value);
        if (value != {24'h0, expected}) begin
          fail($sformatf("%s: FLOW_S%0d_F%0d (register %h) reads %h, expected %h (FLOWS %0d)", what, s, f, address, value,
                         expected, model.flows));
        end
      end
    end
  endtask

  // Run: every FLOW number after reset, then with the last flow of port 11 holding B1's token
  task automatic test_flow_registers();
    int holder_port = PORTS - 1;
    int holder_flow;
    logic [7:0] holder;
    watchdog_cycles = 30000;
    start_up();
    wait_configured();
    note($sformatf("FLOWS %0d", model.flows));
    expect_flow_registers(8'h00, 8'h00, "after reset");

    set_token_registers(512, 6, 32'h01_0101);
    holder_flow = flows_per_port - 1;
    holder = flow_register(holder_port, holder_flow);
    token_flow(holder_port, 1, 0);
    gen_flows[holder_port] = 8'(1 << holder_flow);
    find_window_end(holder_port, holder_flow, "activation");
    wait_cycles(60);
    expect_tokens(1, 0, 0, 1, "B1 held by S2");
    note($sformatf("register %h holds B1's token", holder));
    expect_flow_registers(holder, ON_HIGHER, "one S2 flow on B1");
    expect_tokens(1, 0, 0, 1, "B1 after the reads");
    drain("flow_registers");
    pass();
  endtask

  // Run: gaps, unknown ids and stalls on both sides
  task automatic test_errors();
    int blocked = 0;
    watchdog_cycles = 40000;
    start_up();
    all_random_traffic(50, 4);
    for (int g = 0; g < GROUPS; g++) rsp_ready_percent[g] = 80;

    note("gaps");
    begin
      packet_t packet = make_packet(1, 5, 0, 0, 40'h1000);
      packet.gap_after = 0;
      packet.gap_cycles = 3;
      script_push(2, packet);
      packet = make_packet(1, 7, 1, 1, 40'h2000);
      packet.gap_after = 4;
      packet.gap_cycles = 1;
      script_push(7, packet);
    end
    wait_cycles(500);
    expect_register(REG_GAP, 32'h084, "GAP after gaps on ports 2 and 7");

    note("unknown response ids");
    ctrl_unknown_pending = 6;
    wait_cycles(400);
    expect_register(REG_UNKNOWN_ID, 6, "UNKNOWN_ID after six flits to ports 12 to 15");

    note("controller withholds credits");
    ctrl_hold = 1;
    wait_cycles(500);
    if (ctrl_buffer.size() != 8) fail($sformatf("controller holds %0d flits after 500 cycles without credits, expected 8", ctrl_buffer.size()));
    ctrl_hold = 0;
    wait_cycles(300);

    note("group 1 withholds rsp ready");
    rsp_hold[1] = 1;
    for (int waited = 0; waited < 600; waited++) begin
      @(posedge clk);
      if (mc_rsp_valid && !mc_rsp_ready) blocked++;
    end
    if (blocked == 0) fail("mc_rsp_ready never fell while group 1 held its ready low for 600 cycles");
    rsp_hold[1] = 0;

    note("random stalls everywhere");
    for (int g = 0; g < GROUPS; g++) rsp_ready_percent[g] = 50;
    ctrl_pop_percent = 50;
    ctrl_response_idle_percent = 30;
    wait_cycles(1500);
    drain("errors");
    expect_register(REG_GAP, 32'h084, "GAP at the end");
    expect_all_idle("after the stalls");
    pass();
  endtask

  // Test selection
  initial begin
    #0.1;
    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "stream9": test_stream9();
      "fabric_reset": test_fabric_reset();
      "config_reset": test_config_reset();
      "tokens": test_tokens();
      "evict_release": test_evict_release();
      "reclaim": test_reclaim();
      "order": test_order();
      "drain": test_drain();
      "config": test_config();
      "errors": test_errors();
      "flow_registers": test_flow_registers();
      default: fail($sformatf("no run named %s", test_name));
    endcase
  end

endmodule
