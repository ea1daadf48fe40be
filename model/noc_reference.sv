// Port-level reference model of honiton_noc, used by the testbench as its scoreboard
module noc_reference
  import noc_tb_pkg::*;
(
  input logic clk,
  input logic rst_n,
  input logic cfg_clk,
  input logic cfg_rst_n,
  input longint cycle,

  input logic req_valid [PORTS],
  input logic req_ready [PORTS],
  input logic [127:0] req_flit [PORTS],

  input logic mc_req_valid,
  input logic [127:0] mc_req_flit,
  input logic mc_req_last,
  input logic mc_req_credit,

  input logic mc_rsp_valid,
  input logic mc_rsp_ready,
  input logic [127:0] mc_rsp_flit,
  input logic mc_rsp_last,
  input logic [6:0] mc_rsp_id,

  input logic rsp_valid [GROUPS],
  input logic rsp_ready [GROUPS],
  input logic [127:0] rsp_flit [GROUPS],
  input logic rsp_last [GROUPS],
  input logic [4:0] rsp_id [GROUPS],

  input logic cfg_req,
  input logic cfg_ack,
  input logic cfg_write,
  input logic [7:0] cfg_addr,
  input logic [31:0] cfg_wdata,
  input logic [31:0] cfg_rdata
);

  string run_name = "unnamed";

  initial begin
    if (!$value$plusargs("test=%s", run_name)) run_name = "unnamed";
  end

  task automatic fail(string message);
    bench_fail(run_name, cycle, message);
  endtask

  // Flow count, learned from the ID register
  int flows = 0;
  int flows_per_port = 0;

  function automatic int flow_key(int port, logic [2:0] flow_field);
    return port * FLOW_FIELD_VALUES + int'(flow_field & 3'(flows_per_port - 1));
  endfunction

  // Register set as the register port must hold it
  logic [31:0] staged [32];
  logic [31:0] committed [32];
  bit refused = 0;

  // Fabric reset state
  bit armed = 0;
  int power_up_edges = 0;
  bit in_reset = 1;
  longint release_cycle = 0;
  longint reset_count = 0;
  bit config_reset_since_release = 0;

  // Reset-applied values the fabric loaded at its last reset
  logic [31:0] applied_mc_credits = DEFAULT_MC_CREDITS;
  logic [31:0] applied_token_limit = DEFAULT_TOKEN_LIMIT;

  // Request packets accepted on the west edge, kept until they have left whole
  logic [127:0] packet_flit [longint];
  int packet_size [longint];
  int packet_accepted [longint];
  longint packet_head_cycle [longint];
  bit packet_measured [longint];
  int packet_port [longint];
  longint next_packet = 0;

  // Per-flow queues of packet numbers. Arrays of queues are avoided: Verilator 5.046
  // returns zeros from pop_front() on an array of queues indexed by a variable.
  localparam int FLOW_KEYS = PORTS * FLOW_FIELD_VALUES;
  localparam longint SLOT = 64'h1_0000_0000;
  longint flow_entry [longint];
  longint flow_head [FLOW_KEYS];
  longint flow_tail [FLOW_KEYS];

  function automatic int flow_size(int key);
    return int'(flow_tail[key] - flow_head[key]);
  endfunction

  function automatic longint flow_at(int key, int position);
    return flow_entry[longint'(key) * SLOT + flow_head[key] + position];
  endfunction

  function automatic void flow_push(int key, longint id);
    flow_entry[longint'(key) * SLOT + flow_tail[key]] = id;
    flow_tail[key]++;
  endfunction

  function automatic void flow_pop(int key);
    flow_entry.delete(longint'(key) * SLOT + flow_head[key]);
    flow_head[key]++;
  endfunction

  bit west_in_packet [PORTS];
  longint west_packet [PORTS];
  logic [PORTS-1:0] gap_seen = '0;

  bit east_in_packet = 0;
  longint east_packet = 0;
  int east_index = 0;
  int credits = 0;

  // Response flits accepted on the east edge and not yet delivered
  typedef struct {
    logic [127:0] flit;
    logic last;
    logic [4:0] id;
    longint accepted;
    bit measured;
  } response_t;

  response_t group_entry [longint];
  longint group_head [GROUPS];
  longint group_tail [GROUPS];
  longint unknown_count = 0;

  function automatic int group_size(int group);
    return int'(group_tail[group] - group_head[group]);
  endfunction

  // Statistics the bench reads
  bit measure_latency = 0;
  int request_latency_limit = 0;
  int request_latency_max = 0;
  int request_latency_min = 1 << 30;
  longint request_latency_samples = 0;
  int response_latency_max = 0;
  int response_latency_min = 1 << 30;
  longint response_latency_samples = 0;
  longint west_flits = 0;
  longint east_flits = 0;
  longint east_response_flits = 0;
  longint west_response_flits = 0;
  longint east_packets_by_port [PORTS];

  initial begin
    for (int p = 0; p < PORTS; p++) begin
      west_in_packet[p] = 0;
      west_packet[p] = 0;
      east_packets_by_port[p] = 0;
    end
    for (int key = 0; key < FLOW_KEYS; key++) begin
      flow_head[key] = 0;
      flow_tail[key] = 0;
    end
    for (int g = 0; g < GROUPS; g++) begin
      group_head[g] = 0;
      group_tail[g] = 0;
    end
  end

  function automatic int outstanding_packets();
    int count = 0;
    for (int key = 0; key < FLOW_KEYS; key++) count += flow_size(key);
    return count + int'(east_in_packet);
  endfunction

  function automatic int outstanding_responses();
    int count = 0;
    for (int g = 0; g < GROUPS; g++) count += group_size(g);
    return count;
  endfunction

  function automatic string describe_outstanding();
    string text = "";
    for (int key = 0; key < FLOW_KEYS; key++) begin
      if (flow_size(key) > 0) begin
        longint id = flow_at(key, 0);
        text = {text, $sformatf(" port %0d flow %0d: %0d packets, oldest accepted at cycle %0d;",
                                key / FLOW_FIELD_VALUES, key % FLOW_FIELD_VALUES, flow_size(key),
                                packet_head_cycle[id])};
      end
    end
    if (east_in_packet) begin
      text = {text, $sformatf(" mc_req stopped after flit %0d of the %0d-flit packet from port %0d accepted at cycle %0d, of which the requester had delivered %0d flits;",
                              east_index - 1, packet_size[east_packet], packet_port[east_packet],
                              packet_head_cycle[east_packet], packet_accepted[east_packet])};
    end
    for (int g = 0; g < GROUPS; g++) begin
      if (group_size(g) > 0) begin
        text = {text, $sformatf(" group %0d: %0d response flits, oldest accepted at cycle %0d;", g,
                                group_size(g), group_entry[longint'(g) * SLOT + group_head[g]].accepted)};
      end
    end
    return text;
  endfunction

  function automatic void forget_packet(longint id);
    for (int index = 0; index < packet_size[id]; index++) begin
      if (packet_flit.exists(id * 16 + index)) packet_flit.delete(id * 16 + index);
    end
    packet_size.delete(id);
    packet_accepted.delete(id);
    packet_head_cycle.delete(id);
    packet_measured.delete(id);
    packet_port.delete(id);
  endfunction

  // A fabric reset drops whatever is in flight, on both sides
  function automatic void drop_fabric_state();
    flow_entry.delete();
    for (int key = 0; key < FLOW_KEYS; key++) flow_head[key] = flow_tail[key];
    packet_flit.delete();
    packet_size.delete();
    packet_accepted.delete();
    packet_head_cycle.delete();
    packet_measured.delete();
    packet_port.delete();
    for (int p = 0; p < PORTS; p++) west_in_packet[p] = 0;
    east_in_packet = 0;
    east_index = 0;
    credits = 0;
    group_entry.delete();
    for (int g = 0; g < GROUPS; g++) group_head[g] = group_tail[g];
    gap_seen = '0;
    unknown_count = 0;
  endfunction

  // West edge
  task automatic accept_request_flit(int port, logic [127:0] flit);
    if (!west_in_packet[port]) begin
      longint id = next_packet;
      logic [127:0] head = flit;
      int size = flit[WRITE_BIT] ? int'(flit[LEN_LSB +: 3]) + 2 : 1;
      if (flows_per_port == 0) fail("a request was accepted before the ID register was read");
      next_packet++;
      head[SOURCE_LSB +: 4] = 4'(port);
      packet_flit[id * 16] = head;
      packet_size[id] = size;
      packet_accepted[id] = 1;
      packet_head_cycle[id] = cycle;
      packet_measured[id] = measure_latency;
      packet_port[id] = port;
      flow_push(flow_key(port, flit[FLOW_LSB +: 3]), id);
      if (size > 1) begin
        west_in_packet[port] = 1;
        west_packet[port] = id;
      end
    end else begin
      longint id = west_packet[port];
      packet_flit[id * 16 + packet_accepted[id]] = flit;
      packet_accepted[id]++;
      if (packet_accepted[id] == packet_size[id]) west_in_packet[port] = 0;
    end
  endtask

  // East edge, requests
  task automatic check_request_flit(logic [127:0] flit, logic last);
    longint id;
    int index;
    if (!east_in_packet) begin
      int source = int'(flit[SOURCE_LSB +: 4]);
      int key;
      if (source >= PORTS) fail($sformatf("mc_req head carries source %0d, which is no port: %h", source, flit));
      key = flow_key(source, flit[FLOW_LSB +: 3]);
      if (flow_size(key) == 0) begin
        fail($sformatf("mc_req head from port %0d flow %0d was never accepted (lost order, duplicate or corrupt): %h",
                       source, key % FLOW_FIELD_VALUES, flit));
      end
      id = flow_at(key, 0);
      if (flit != packet_flit[id * 16]) begin
        for (int later = 1; later < flow_size(key); later++) begin
          if (flit == packet_flit[flow_at(key, later) * 16]) begin
            fail($sformatf("flow order broken on port %0d flow %0d: the head accepted at cycle %0d left ahead of %0d older packets, the oldest accepted at cycle %0d",
                           source, key % FLOW_FIELD_VALUES, packet_head_cycle[flow_at(key, later)], later,
                           packet_head_cycle[id]));
          end
        end
        fail($sformatf("mc_req head of port %0d flow %0d differs: expected %h, got %h", source,
                       key % FLOW_FIELD_VALUES, packet_flit[id * 16], flit));
      end
      begin
        int latency = int'(cycle - packet_head_cycle[id]);
        if (packet_measured[id]) begin
          request_latency_samples++;
          if (latency > request_latency_max) request_latency_max = latency;
          if (latency < request_latency_min) request_latency_min = latency;
          if (request_latency_limit > 0 && latency > request_latency_limit) begin
            fail($sformatf("request latency of the head from port %0d flow %0d accepted at cycle %0d is %0d cycles, over %0d",
                           source, key % FLOW_FIELD_VALUES, packet_head_cycle[id], latency, request_latency_limit));
          end
        end
      end
      flow_pop(key);
      east_packets_by_port[source]++;
      east_packet = id;
      east_index = 0;
    end else begin
      id = east_packet;
      if (east_index >= packet_accepted[id]) begin
        fail($sformatf("mc_req carried flit %0d of the packet from port %0d accepted at cycle %0d before the requester had delivered it",
                       east_index, packet_port[id], packet_head_cycle[id]));
      end
      if (flit != packet_flit[id * 16 + east_index]) begin
        fail($sformatf("mc_req flit %0d of the packet from port %0d accepted at cycle %0d differs (flits of another packet between, or corrupt data): expected %h, got %h",
                       east_index, packet_port[id], packet_head_cycle[id], packet_flit[id * 16 + east_index], flit));
      end
    end
    index = east_index;
    if (last != (index == packet_size[id] - 1)) begin
      fail($sformatf("mc_req_last is %0d on flit %0d of a %0d-flit packet from port %0d accepted at cycle %0d", last, index,
                     packet_size[id], packet_port[id], packet_head_cycle[id]));
    end
    if (index == packet_size[id] - 1) begin
      east_in_packet = 0;
      forget_packet(id);
    end else begin
      east_in_packet = 1;
      east_index = index + 1;
    end
  endtask

  // East edge, responses
  task automatic accept_response_flit();
    int port = int'(mc_rsp_id[6:3]);
    east_response_flits++;
    if (port >= PORTS) begin
      if (unknown_count < 65535) unknown_count++;
    end else begin
      response_t entry;
      int group = port / 4;
      entry.flit = mc_rsp_flit;
      entry.last = mc_rsp_last;
      entry.id = {2'(port % 4), mc_rsp_id[2:0]};
      entry.accepted = cycle;
      entry.measured = measure_latency;
      group_entry[longint'(group) * SLOT + group_tail[group]] = entry;
      group_tail[group]++;
    end
  endtask

  // West edge, responses
  task automatic deliver_response_flit(int group);
    response_t entry;
    longint slot = longint'(group) * SLOT + group_head[group];
    west_response_flits++;
    if (group_size(group) == 0) begin
      fail($sformatf("rsp%0d delivered a flit that the block never accepted for group %0d: id %h, flit %h", group, group,
                     rsp_id[group], rsp_flit[group]));
    end
    entry = group_entry[slot];
    group_entry.delete(slot);
    group_head[group]++;
    if (rsp_flit[group] != entry.flit || rsp_last[group] != entry.last || rsp_id[group] != entry.id) begin
      fail($sformatf("rsp%0d delivered id %h last %0d flit %h, expected the flit accepted at cycle %0d: id %h last %0d flit %h",
                     group, rsp_id[group], rsp_last[group], rsp_flit[group], entry.accepted, entry.id, entry.last,
                     entry.flit));
    end
    if (entry.measured) begin
      int latency = int'(cycle - entry.accepted);
      response_latency_samples++;
      if (latency > response_latency_max) response_latency_max = latency;
      if (latency < response_latency_min) response_latency_min = latency;
    end
  endtask

  // Fabric clock edge
  always @(posedge clk) fabric_edge();

  task automatic fabric_edge();
    if (!rst_n) begin
      if (armed) begin
        for (int p = 0; p < PORTS; p++) begin
          if (req_ready[p]) fail($sformatf("req%0d_ready is high at an edge where rst_n is low", p));
        end
        for (int g = 0; g < GROUPS; g++) begin
          if (rsp_valid[g]) fail($sformatf("rsp%0d_valid is high at an edge where rst_n is low", g));
        end
        if (mc_req_valid) fail("mc_req_valid is high at an edge where rst_n is low");
        if (mc_rsp_ready) fail("mc_rsp_ready is high at an edge where rst_n is low");
      end else begin
        power_up_edges++;
        if (power_up_edges >= 2) armed = 1;
      end
      if (!in_reset) begin
        in_reset = 1;
        reset_count++;
        drop_fabric_state();
      end
    end else if (armed) begin
      if (in_reset) begin
        in_reset = 0;
        release_cycle = cycle;
        config_reset_since_release = !cfg_rst_n;
        applied_mc_credits = committed[REG_MC_CREDITS];
        applied_token_limit = committed[REG_TOKEN_LIMIT];
        credits = int'(applied_mc_credits);
      end

      // Requests
      for (int p = 0; p < PORTS; p++) begin
        if (west_in_packet[p] && !req_valid[p]) gap_seen[p] = 1;
        if (req_valid[p] && req_ready[p]) begin
          west_flits++;
          accept_request_flit(p, req_flit[p]);
        end
      end
      if (mc_req_valid) begin
        if (credits <= 0) fail("mc_req carried a flit while the block held no controller credit");
        credits--;
        east_flits++;
        check_request_flit(mc_req_flit, mc_req_last);
      end
      if (mc_req_credit) begin
        credits++;
        if (credits > int'(applied_mc_credits)) begin
          fail($sformatf("controller model returned more credits than the %0d it was given", applied_mc_credits));
        end
      end

      // Responses
      if (mc_rsp_valid && mc_rsp_ready) accept_response_flit();
      for (int g = 0; g < GROUPS; g++) begin
        if (rsp_valid[g] && rsp_ready[g]) deliver_response_flit(g);
        if (group_size(g) > 3) begin
          fail($sformatf("%0d response flits for group %0d are inside the block; its output register and the two-entry input buffer hold 3",
                         group_size(g), g));
        end
      end
    end
  endtask

  function automatic logic [31:0] default_value(int address);
    case (address)
      REG_WINDOW: return DEFAULT_WINDOW;
      REG_THRESHOLD: return DEFAULT_THRESHOLD;
      REG_ROOT_WEIGHT: return DEFAULT_ROOT_WEIGHT;
      REG_MC_CREDITS: return DEFAULT_MC_CREDITS;
      REG_TOKEN_LIMIT: return DEFAULT_TOKEN_LIMIT;
      8'h08, 8'h09, 8'h0A: return DEFAULT_QUEUE_WEIGHT;
      8'h10, 8'h11, 8'h12, 8'h13, 8'h14, 8'h15: return DEFAULT_PARTITION;
      default: return 32'h0;
    endcase
  endfunction

  function automatic void reset_registers();
    for (int address = 0; address < 32; address++) begin
      staged[address] = default_value(address);
      committed[address] = default_value(address);
    end
    refused = 0;
  endfunction

  initial reset_registers();

  function automatic bit is_staged(int address);
    return (address >= REG_WINDOW && address <= 8'h0A) || (address >= 8'h10 && address <= 8'h15);
  endfunction

  function automatic bit is_fabric_status(int address);
    if (address == REG_GAP || address == REG_UNKNOWN_ID) return 1;
    if (address >= REG_TOKENS_B0 && address <= REG_TOKENS_B0 + 2) return 1;
    return address >= 8'h40 && address < 8'hA0;
  endfunction

  // The interface says a weight or window of 0 "is read as 1"; we accept either reading back
  function automatic bit zero_field_matches(logic [31:0] got, logic [31:0] stored, int width, int fields);
    for (int field = 0; field < fields; field++) begin
      logic [15:0] mask = 16'((1 << width) - 1);
      logic [15:0] stored_field = 16'(stored >> (field * width)) & mask;
      logic [15:0] got_field = 16'(got >> (field * width)) & mask;
      if (got_field != stored_field && !(stored_field == 0 && got_field == 1)) return 0;
    end
    return (got >> (fields * width)) == 0;
  endfunction

  function automatic bit partition_legal(logic [31:0] value);
    int sizes [3];
    sizes[0] = int'(value[6:0]);
    sizes[1] = int'(value[14:8]);
    sizes[2] = int'(value[22:16]);
    if (value[7] || value[15] || value[31:23] != 0) return 0;
    return sizes[0] >= 8 && sizes[1] >= 8 && sizes[2] >= 8 && sizes[0] + sizes[1] + sizes[2] == 64;
  endfunction

  longint cfg_cycle = 0;
  bit cfg_armed = 0;
  int cfg_power_up_edges = 0;
  bit access_pending = 0;
  logic access_write;
  logic [7:0] access_addr;
  logic [31:0] access_wdata;
  longint access_taken_cfg = 0;
  longint access_taken_cycle = 0;
  longint access_reset_count = 0;
  bit access_taken_in_reset = 0;
  logic [PORTS-1:0] access_gap = '0;
  longint access_unknown = 0;
  longint last_commit_cfg = -1000;
  longint cfg_release_cfg = 0;

  task automatic complete_write();
    int address = int'(access_addr);
    case (address)
      REG_COMMIT: begin
        for (int a = 0; a < 32; a++) committed[a] = staged[a];
        last_commit_cfg = cfg_cycle;
      end
      REG_STATUS: if (access_wdata[0]) refused = 0;
      REG_WINDOW: staged[address] = access_wdata & 32'hFFFF;
      REG_THRESHOLD: staged[address] = access_wdata & 32'hFF;
      REG_ROOT_WEIGHT: staged[address] = access_wdata & 32'hFFF;
      REG_MC_CREDITS: staged[address] = (access_wdata[5:0] == 0) ? 32'd1 : (access_wdata & 32'h3F);
      REG_TOKEN_LIMIT: staged[address] = access_wdata & 32'h1F_1F1F;
      8'h08, 8'h09, 8'h0A: staged[address] = access_wdata & 32'hFF_FFFF;
      8'h10, 8'h11, 8'h12, 8'h13, 8'h14, 8'h15: begin
        if (partition_legal(access_wdata)) staged[address] = access_wdata;
        else refused = 1;
      end
      default: ;
    endcase
  endtask

  task automatic check_read(logic [31:0] data);
    int address = int'(access_addr);
    bit fabric_in_reset = !rst_n && access_taken_in_reset && access_reset_count == reset_count;
    bit fabric_settled = rst_n && !in_reset && access_reset_count == reset_count &&
                         access_taken_cycle > release_cycle + 300;
    if (address == REG_ID) begin
      if (data[31:16] != ID_MARK[31:16]) fail($sformatf("ID reads %h, expected 484E in [31:16]", data));
      if (data[15:0] < 8 || data[15:0] > 32 || data[1:0] != 0) begin
        fail($sformatf("ID gives FLOWS = %0d, which is no multiple of 4 from 8 to 32", data[15:0]));
      end
      if (flows != 0 && flows != int'(data[15:0])) fail($sformatf("ID changed from FLOWS %0d to %0d", flows, data[15:0]));
      flows = int'(data[15:0]);
      flows_per_port = flows / 4;
    end else if (address == REG_COMMIT) begin
      if (data != 0) fail($sformatf("COMMIT reads %h, expected 0", data));
    end else if (address == REG_STATUS) begin
      if (data[31:3] != 0) fail($sformatf("STATUS reads %h, bits above 2 must be 0", data));
      if (data[0] != refused) fail($sformatf("STATUS[0] (partition write refused) reads %0d, expected %0d", data[0], refused));
      if (data[1] && cfg_cycle - last_commit_cfg > 200) fail("STATUS[1] shows a commit in progress 200 cycles after the last commit");
      if (fabric_in_reset && data[2]) fail("STATUS[2] shows the fabric configured while it is in reset");
      if (fabric_settled && !config_reset_since_release && access_taken_cfg > cfg_release_cfg + 50 && !data[2]) begin
        fail("STATUS[2] does not show the fabric configured long after its reset");
      end
    end else if (is_staged(address)) begin
      bit match;
      if (address == REG_WINDOW) match = zero_field_matches(data, staged[address], 16, 1);
      else if (address == REG_ROOT_WEIGHT) match = zero_field_matches(data, staged[address], 4, 3);
      else if (address >= 8'h08 && address <= 8'h0A) match = zero_field_matches(data, staged[address], 4, 6);
      else match = data == staged[address];
      if (!match) fail($sformatf("register %02h reads %h, expected %h", address, data, staged[address]));
    end else if (is_fabric_status(address)) begin
      if (fabric_in_reset) begin
        if (data != 0) fail($sformatf("fabric status register %02h reads %h while the fabric is in reset, expected 0", address, data));
      end else if (!fabric_settled) begin
        // The fabric is loading its configuration: 0 or a real value
      end else if (address == REG_GAP) begin
        if (data[31:12] != 0) fail($sformatf("GAP reads %h, bits above 11 must be 0", data));
        if ((data[11:0] & access_gap) != access_gap || (data[11:0] & ~gap_seen) != 0) begin
          fail($sformatf("GAP reads %h, expected the ports with a gap: at least %h and at most %h", data, access_gap, gap_seen));
        end
      end else if (address == REG_UNKNOWN_ID) begin
        if (data[31:16] != 0 || longint'(data) < access_unknown || longint'(data) > unknown_count) begin
          fail($sformatf("UNKNOWN_ID reads %0d, expected %0d to %0d", data, access_unknown, unknown_count));
        end
      end else if (address >= REG_TOKENS_B0 && address <= REG_TOKENS_B0 + 2) begin
        int backbone = address - REG_TOKENS_B0;
        int limit = int'(applied_token_limit[backbone * 8 +: 5]);
        int sum = int'(data[4:0]) + int'(data[12:8]) + int'(data[20:16]);
        if ((data & 32'hFFE0_E0E0) != 0) fail($sformatf("TOKENS_B%0d reads %h, reserved bits set", backbone, data));
        if (sum != limit) begin
          fail($sformatf("TOKENS_B%0d reads %h: %0d free + %0d held by link 0 + %0d held by link 1 is not the limit %0d",
                         backbone, data, data[4:0], data[12:8], data[20:16], limit));
        end
      end else begin
        int flow = (address - 8'h40) % 32;
        if (data[31:8] != 0) fail($sformatf("FLOW register %02h reads %h, bits above 7 must be 0", address, data));
        if (flow >= flows && data != 0) fail($sformatf("register %02h names no flow (FLOWS %0d) but reads %h", address, flows, data));
      end
    end else begin
      if (data != 0) fail($sformatf("unused register %02h reads %h, expected 0", address, data));
    end
  endtask

  always @(posedge cfg_clk) register_edge();

  task automatic register_edge();
    cfg_cycle++;
    if (!cfg_rst_n) begin
      if (cfg_armed && cfg_ack) fail("cfg_ack is high at an edge where cfg_rst_n is low");
      if (!cfg_armed) begin
        cfg_power_up_edges++;
        if (cfg_power_up_edges >= 2) cfg_armed = 1;
      end
      reset_registers();
      access_pending = 0;
      cfg_release_cfg = cfg_cycle;
      config_reset_since_release = 1;
    end else if (cfg_armed) begin
      if (cfg_ack) begin
        longint latency = cfg_cycle - access_taken_cfg;
        int address = int'(access_addr);
        if (!access_pending) fail("cfg_ack is high with no access taken");
        // An access presented as the reset ends waits for the port's reset synchronizer
        if (!is_fabric_status(address) && address != REG_COMMIT && address <= 8'h15 && latency != 1 &&
            access_taken_cfg > cfg_release_cfg + 3) begin
          fail($sformatf("cfg_ack for register %02h came %0d cycles after the access was taken, expected 1", address, latency));
        end
        if (access_write) complete_write();
        else check_read(cfg_rdata);
        access_pending = 0;
      end else if (access_pending && cfg_cycle - access_taken_cfg > 64) begin
        fail($sformatf("no cfg_ack 64 cycles after an access to register %h", access_addr));
      end
      if (cfg_req && !cfg_ack && !access_pending) begin
        access_pending = 1;
        access_write = cfg_write;
        access_addr = cfg_addr;
        access_wdata = cfg_wdata;
        access_taken_cfg = cfg_cycle;
        access_taken_cycle = cycle;
        access_reset_count = reset_count;
        access_taken_in_reset = !rst_n;
        access_gap = gap_seen;
        access_unknown = unknown_count;
      end
    end
  endtask

endmodule
