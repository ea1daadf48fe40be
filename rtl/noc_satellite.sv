// The satellite steers the packets of one group's four request ports onto its two links, link 0 to
// the higher backbone and link 1 to the lower, in the class given by each flow's activity and token.
// Each link is granted round-robin to one port for a whole packet, and a flit leaves only with a
// credit of its virtual queue. A flow table keeps every flow's activity window, token state and
// drain record, and after a route change a flow sends nothing until its last packet has retired.
module noc_satellite
  import noc_pkg::*;
#(
  parameter int GROUP = 0,
  parameter int FLOWS = 16,
  localparam int FLOW_BITS = $clog2(FLOWS)
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic config_loaded,
  // Only the window, the threshold and our own partitions are read
  /* verilator lint_off UNUSEDSIGNAL */
  input  noc_config_t fabric_config,
  /* verilator lint_on UNUSEDSIGNAL */
  // Four request ports
  input  logic [3:0] in_valid,
  output logic [3:0] in_ready,
  input  logic [3:0][FLIT_BITS-1:0] in_flit,
  input  logic [3:0] in_head,
  input  logic [3:0] in_last,
  // Links, 0 to the higher backbone, 1 to the lower
  output logic [1:0] link_valid,
  output logic [1:0][FLIT_BITS-1:0] link_flit,
  output logic [1:0] link_head,
  output logic [1:0] link_last,
  output logic [1:0][1:0] link_class,
  input  logic [1:0][CLASSES-1:0] link_credit,
  // Token channels
  output logic [1:0] token_valid,
  output logic [1:0] token_type,
  output logic [1:0] token_promote,
  output logic [1:0][FLOW_BITS-1:0] token_flow,
  input  logic [1:0] reply_valid,
  input  logic [1:0] reply_grant,
  input  logic [1:0][FLOW_BITS-1:0] reply_flow,
  input  logic [1:0] evict_valid,
  input  logic [1:0][FLOW_BITS-1:0] evict_flow,
  input  logic [1:0][TOKEN_BITS-1:0] count_free,
  // Other-satellite tokens matter only where we are link 0, so S2 reads none
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0][TOKEN_BITS-1:0] count_other,
  /* verilator lint_on UNUSEDSIGNAL */
  // Retire events
  input  logic retire_valid,
  input  logic [1:0] retire_backbone,
  input  logic retire_link,
  input  logic [1:0] retire_class,
  // Flow state read-back: {draining, class[1:0], link, holds_lower, holds_higher, urgent, active}
  input  logic [4:0] status_flow,
  output logic [7:0] status_flow_word
);

  localparam int PORT_FLOWS = FLOWS / 4;
  localparam int PORT_FLOW_BITS = $clog2(PORT_FLOWS);
  localparam int CLAIM_BITS = $clog2(FLOWS + 1);
  localparam int CREDIT_BITS = QUEUE_ADDR_BITS + 1;

  // Backbones of our links, and our side of each (S0 is side 0 on B0 and B1, S1 side 1 on B0 and
  // side 0 on B2, S2 side 1 on B1 and B2)
  localparam logic [1:0] HIGHER_BACKBONE = (GROUP == 2) ? 2'd1 : 2'd0;
  localparam logic [1:0] LOWER_BACKBONE = (GROUP == 0) ? 2'd1 : 2'd2;
  localparam logic [1:0] LINK_SIDE = {1'(GROUP == 2), 1'(GROUP != 0)};

  typedef struct packed {
    logic [THRESHOLD_BITS-1:0] heads;
    logic urgent_seen;
    logic active;
    logic urgent;
  } activity_t;

  typedef struct packed {
    logic [1:0] holds;
    logic link;
    logic claiming;
    logic claim_first;
    logic claim_lower;
    logic [1:0] releasing;
  } token_t;

  typedef struct packed {
    logic open;
    logic draining;
  } drain_t;

  typedef struct packed {
    logic link;
    logic [1:0] queue_class;
    logic [PACKET_NUMBER_BITS-1:0] number;
  } record_t;

  // Flow table
  activity_t [FLOWS-1:0] activity;
  activity_t [FLOWS-1:0] activity_next;
  token_t [FLOWS-1:0] token;
  token_t [FLOWS-1:0] token_next;
  drain_t [FLOWS-1:0] drain;
  drain_t [FLOWS-1:0] drain_next;
  record_t [FLOWS-1:0] record;
  logic [FLOWS-1:0][1:0] flow_class;
  logic [FLOWS-1:0][1:0] flow_class_next;
  logic [FLOWS-1:0] flow_clear;

  // Retire events, registered on entry. The flops are kept because flat synthesis would
  // otherwise merge the three satellites' copies into one, which then drives every drain across
  // the die. The attribute goes on the blocks, since yosys only keeps cells marked as such.
  logic retire_valid_reg;
  logic [1:0] retire_backbone_reg;
  logic retire_link_reg;
  logic [1:0] retire_class_reg;

  (* keep *) always_ff @(posedge clk) begin
    if (!rst_n) begin
      retire_valid_reg <= 1'b0;
    end else begin
      retire_valid_reg <= retire_valid;
    end
  end

  (* keep *) always_ff @(posedge clk) begin
    retire_backbone_reg <= retire_backbone;
    retire_link_reg <= retire_link;
    retire_class_reg <= retire_class;
  end

  // Activity window. The window's end is registered because it fans out to every flow entry and
  // its clock gate, so a live change of the window takes effect one cycle later.
  logic [WINDOW_BITS-1:0] window_timer;
  logic [WINDOW_BITS-1:0] window_timer_next;
  logic window_end;

  assign window_timer_next = (window_end || !config_loaded) ? '0 : window_timer + 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_timer <= '0;
      window_end <= 1'b0;
    end else begin
      window_timer <= window_timer_next;
      window_end <= config_loaded && ({1'b0, window_timer_next} + 1'b1 >= {1'b0, fabric_config.window});
    end
  end

  // Credits
  logic [1:0][CLASSES-1:0][CREDIT_BITS-1:0] credit_count;
  logic [1:0][CLASSES-1:0] has_credit;

  // Flows whose next head may leave
  always_comb begin
    for (int flow = 0; flow < FLOWS; flow++) begin
      flow_clear[flow] = !drain[flow].draining && has_credit[token[flow].link][flow_class[flow]];
    end
  end

  // Port heads
  logic [3:0][PORT_FLOW_BITS-1:0] port_flow;
  logic [3:0][FLOW_BITS-1:0] head_flow;
  logic [3:0] head_link;
  logic [3:0][1:0] head_class;
  logic [3:0] head_clear;
  logic [1:0][3:0] head_request;

  always_comb begin
    for (int port = 0; port < 4; port++) begin
      port_flow[port] = in_flit[port][HEAD_FLOW_LSB +: PORT_FLOW_BITS];
      head_flow[port] = FLOW_BITS'(port * PORT_FLOWS) + FLOW_BITS'(port_flow[port]);
      head_link[port] = token[head_flow[port]].link;
      head_class[port] = flow_class[head_flow[port]];
      head_clear[port] = flow_clear[head_flow[port]];
      for (int link = 0; link < 2; link++) begin
        head_request[link][port] = in_valid[port] && in_head[port] && head_clear[port]
                                   && head_link[port] == link[0];
      end
    end
  end

  // Link arbitration, locked from head to last
  logic [1:0] locked;
  logic [1:0][1:0] lock_port;
  logic [1:0][1:0] lock_class;
  logic [1:0][1:0] pointer;
  logic [1:0][3:0] grant;
  logic [1:0] send;
  logic [1:0][1:0] send_port;
  logic [1:0][1:0] send_class;
  logic [1:0] send_head;
  logic [1:0] send_last;
  logic [1:0] send_urgent;
  logic [1:0][FLOW_BITS-1:0] send_flow;
  logic [1:0][FLIT_BITS-1:0] send_flit;

  always_comb begin
    for (int link = 0; link < 2; link++) begin
      grant[link] = '0;
      if (locked[link]) begin
        grant[link][lock_port[link]] = in_valid[lock_port[link]] && has_credit[link][lock_class[link]];
      end else begin
        for (int offset = 3; offset >= 0; offset--) begin
          if (head_request[link][pointer[link] + 2'(offset)]) begin
            grant[link] = '0;
            grant[link][pointer[link] + 2'(offset)] = 1'b1;
          end
        end
      end
    end
  end

  always_comb begin
    for (int link = 0; link < 2; link++) begin
      send[link] = |grant[link];
      send_port[link] = '0;
      send_class[link] = locked[link] ? lock_class[link] : 2'd0;
      send_head[link] = 1'b0;
      send_last[link] = 1'b0;
      send_urgent[link] = 1'b0;
      send_flow[link] = '0;
      send_flit[link] = '0;
      for (int port = 0; port < 4; port++) begin
        if (grant[link][port] && !locked[link]) begin
          send_class[link] |= head_class[port];
        end
        if (grant[link][port]) begin
          send_port[link] |= 2'(port);
          send_head[link] |= in_head[port];
          send_last[link] |= in_last[port];
          send_urgent[link] |= in_flit[port][HEAD_URGENT_BIT];
          send_flow[link] |= head_flow[port];
          send_flit[link] |= in_flit[port];
        end
      end
    end
  end

  assign in_ready = grant[0] | grant[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_valid <= '0;
      locked <= '0;
      pointer <= '0;
    end else begin
      link_valid <= send;
      for (int link = 0; link < 2; link++) begin
        if (send[link]) begin
          locked[link] <= !send_last[link];
          pointer[link] <= send_port[link] + 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    link_flit <= send_flit;
    link_head <= send_head;
    link_last <= send_last;
    link_class <= send_class;
    for (int link = 0; link < 2; link++) begin
      if (send[link]) begin
        lock_port[link] <= send_port[link];
        lock_class[link] <= send_class[link];
      end
    end
  end

  // Credit counters, loaded with the partition until the configuration is in. The nonzero flag
  // is kept in a register so that the arbitration does not start with a zero test.
  always_ff @(posedge clk) begin
    for (int link = 0; link < 2; link++) begin
      for (int queue_class = 0; queue_class < CLASSES; queue_class++) begin
        logic [CREDIT_BITS-1:0] count;
        logic returned;
        logic taken;
        count = credit_count[link][queue_class];
        returned = link_credit[link][queue_class];
        taken = send[link] && send_class[link] == 2'(queue_class);
        if (!config_loaded) begin
          credit_count[link][queue_class] <=
            fabric_config.partition[link == 0 ? HIGHER_BACKBONE : LOWER_BACKBONE][LINK_SIDE[link]][queue_class];
          has_credit[link][queue_class] <=
            fabric_config.partition[link == 0 ? HIGHER_BACKBONE : LOWER_BACKBONE][LINK_SIDE[link]][queue_class] != '0;
        end else begin
          if (returned && !taken) begin
            credit_count[link][queue_class] <= count + 1'b1;
          end else if (!returned && taken) begin
            credit_count[link][queue_class] <= count - 1'b1;
          end
          has_credit[link][queue_class] <= returned || count > CREDIT_BITS'(1) || (count == CREDIT_BITS'(1) && !taken);
        end
      end
    end
  end

  // Packet numbers and retire counts per virtual queue
  logic [1:0][CLASSES-1:0][PACKET_NUMBER_BITS-1:0] sent_count;
  logic [1:0][CLASSES-1:0][PACKET_NUMBER_BITS-1:0] retired_count;
  logic [1:0][PACKET_NUMBER_BITS-1:0] send_number;
  logic [1:0] retire_mine;
  logic [1:0][PACKET_NUMBER_BITS-1:0] retire_number;

  always_comb begin
    for (int link = 0; link < 2; link++) begin
      send_number[link] = sent_count[link][send_class[link]];
      retire_mine[link] = retire_valid_reg
                          && retire_backbone_reg == (link == 0 ? HIGHER_BACKBONE : LOWER_BACKBONE)
                          && retire_link_reg == LINK_SIDE[link];
      retire_number[link] = retired_count[link][retire_class_reg];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent_count <= '0;
      retired_count <= '0;
    end else begin
      for (int link = 0; link < 2; link++) begin
        for (int queue_class = 0; queue_class < CLASSES; queue_class++) begin
          if (send[link] && send_head[link] && send_class[link] == 2'(queue_class)) begin
            sent_count[link][queue_class] <= sent_count[link][queue_class] + 1'b1;
          end
          if (retire_mine[link] && retire_class_reg == 2'(queue_class)) begin
            retired_count[link][queue_class] <= retired_count[link][queue_class] + 1'b1;
          end
        end
      end
    end
  end

  // Heads leaving, per flow
  logic [FLOWS-1:0][1:0] head_sent_on;
  logic [FLOWS-1:0] head_sent;
  logic [FLOWS-1:0] head_urgent;

  always_comb begin
    for (int flow = 0; flow < FLOWS; flow++) begin
      for (int link = 0; link < 2; link++) begin
        head_sent_on[flow][link] = send[link] && send_head[link] && send_flow[link] == FLOW_BITS'(flow);
      end
      head_sent[flow] = |head_sent_on[flow];
      head_urgent[flow] = |(head_sent_on[flow] & send_urgent);
    end
  end

  // Activity. Heads are counted one cycle after they leave, which keeps the counters off the
  // arbitration path. They count up to the threshold and are judged at the window's end, and a
  // head counted in the window's last cycle belongs to the next window.
  logic [FLOWS-1:0] head_seen;
  logic [FLOWS-1:0] head_seen_urgent;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_seen <= '0;
      head_seen_urgent <= '0;
    end else begin
      head_seen <= head_sent;
      head_seen_urgent <= head_urgent;
    end
  end

  always_comb begin
    for (int flow = 0; flow < FLOWS; flow++) begin
      logic below;
      below = activity[flow].heads < fabric_config.threshold;
      activity_next[flow] = activity[flow];
      if (window_end) begin
        activity_next[flow].active = !below;
        activity_next[flow].urgent = activity[flow].urgent_seen;
        activity_next[flow].heads = THRESHOLD_BITS'(head_seen[flow]);
        activity_next[flow].urgent_seen = head_seen_urgent[flow];
      end else begin
        activity_next[flow].heads = activity[flow].heads + THRESHOLD_BITS'(head_seen[flow] && below);
        activity_next[flow].urgent_seen = activity[flow].urgent_seen || head_seen_urgent[flow];
      end
    end
  end

  // Token agent

  // Replies, evictions and counts, registered on entry
  logic [1:0] reply_valid_reg;
  logic [1:0] reply_grant_reg;
  logic [1:0][FLOW_BITS-1:0] reply_flow_reg;
  logic [1:0] evict_valid_reg;
  logic [1:0][FLOW_BITS-1:0] evict_flow_reg;
  logic [1:0][TOKEN_BITS-1:0] free_reg;
  logic [1:0] other_held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reply_valid_reg <= '0;
      evict_valid_reg <= '0;
      free_reg <= '0;
      other_held <= '0;
    end else begin
      reply_valid_reg <= reply_valid;
      evict_valid_reg <= evict_valid;
      free_reg <= count_free;
      for (int link = 0; link < 2; link++) begin
        other_held[link] <= !LINK_SIDE[link] && count_other[link] != '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    reply_grant_reg <= reply_grant;
    reply_flow_reg <= reply_flow;
    evict_flow_reg <= evict_flow;
  end

  logic [1:0][CLAIM_BITS-1:0] claims_out;
  logic higher_free;
  logic lower_free;
  logic higher_open;
  logic lower_open;
  logic [FLOWS-1:0] waiting;
  logic [1:0][FLOWS-1:0] release_want;
  logic [1:0][FLOWS-1:0] claim_want;
  logic [1:0][FLOWS-1:0] release_pick;
  logic [1:0][FLOWS-1:0] claim_pick;
  logic [1:0][FLOW_BITS-1:0] release_index;
  logic [1:0][FLOW_BITS-1:0] claim_index;
  logic [1:0] release_any;
  logic [1:0] claim_any;
  logic [1:0] claim_go;
  logic promote;
  logic [FLOWS-1:0][1:0] release_sent;
  logic [FLOWS-1:0][1:0] claim_sent;
  logic [FLOWS-1:0][1:0] reply_hit;
  logic [FLOWS-1:0][1:0] evict_hit;

  // Our copies of the counts, less our own claims in flight
  assign higher_free = CLAIM_BITS'(free_reg[0]) > claims_out[0];
  assign lower_free = CLAIM_BITS'(free_reg[1]) > claims_out[1];
  assign higher_open = higher_free || other_held[0];
  assign lower_open = lower_free || other_held[1];

  // Claim candidates. A waiting flow is active without the higher token and without a claim to
  // make or in flight. It claims the higher backbone on a free token (a promotion, which never
  // evicts) or, where we are link 0, on tokens of the other satellite (an ordinary claim, which
  // can evict). Failing that, holding nothing, it claims the lower backbone the same way.
  always_comb begin
    for (int flow = 0; flow < FLOWS; flow++) begin
      waiting[flow] = activity[flow].active && !token[flow].claiming && !token[flow].claim_first
                      && !token[flow].claim_lower && !token[flow].holds[0];
      claim_want[0][flow] = (token[flow].claim_first || waiting[flow]) && higher_open;
      claim_want[1][flow] = token[flow].claim_lower || (token[flow].claim_first && !higher_open)
                            || (waiting[flow] && !higher_open && !token[flow].holds[1] && lower_open);
      for (int link = 0; link < 2; link++) begin
        release_want[link][flow] = token[flow].releasing[link];
      end
    end
  end

  // One message per link, releases before claims, lowest flow first. A claim leaves only when no
  // release waits on its link, and a flow queues a release only for a token it holds or is being
  // granted, when it has no claim to make on that link, so its release always leaves first.
  always_comb begin
    for (int link = 0; link < 2; link++) begin
      release_pick[link] = '0;
      claim_pick[link] = '0;
      release_index[link] = '0;
      claim_index[link] = '0;
      for (int flow = FLOWS - 1; flow >= 0; flow--) begin
        if (release_want[link][flow]) begin
          release_pick[link] = '0;
          release_pick[link][flow] = 1'b1;
          release_index[link] = FLOW_BITS'(flow);
        end
        if (claim_want[link][flow]) begin
          claim_pick[link] = '0;
          claim_pick[link][flow] = 1'b1;
          claim_index[link] = FLOW_BITS'(flow);
        end
      end
      release_any[link] = |release_want[link];
      claim_any[link] = |claim_want[link];
      claim_go[link] = claim_any[link] && !release_any[link];
    end
    promote = higher_free && |(claim_pick[0] & waiting);
  end

  always_comb begin
    for (int flow = 0; flow < FLOWS; flow++) begin
      for (int link = 0; link < 2; link++) begin
        release_sent[flow][link] = release_pick[link][flow];
        claim_sent[flow][link] = claim_go[link] && claim_pick[link][flow];
        reply_hit[flow][link] = reply_valid_reg[link] && reply_flow_reg[link] == FLOW_BITS'(flow);
        evict_hit[flow][link] = LINK_SIDE[link] && evict_valid_reg[link]
                                && evict_flow_reg[link] == FLOW_BITS'(flow);
      end
    end
  end

  logic promote_reg;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      token_valid <= '0;
      claims_out <= '0;
    end else begin
      token_valid <= release_any | claim_any;
      for (int link = 0; link < 2; link++) begin
        claims_out[link] <= claims_out[link] + CLAIM_BITS'(claim_go[link])
                            - CLAIM_BITS'(reply_valid_reg[link]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int link = 0; link < 2; link++) begin
      token_type[link] <= release_any[link] ? TOKEN_RELEASE : TOKEN_CLAIM;
      token_flow[link] <= release_any[link] ? release_index[link] : claim_index[link];
    end
    promote_reg <= promote;
  end

  // Claims on the lower backbone never promote
  assign token_promote = {1'b0, promote_reg};

  // Token state per flow, from messages leaving, evictions, replies and the window's decision
  always_comb begin
    for (int flow = 0; flow < FLOWS; flow++) begin
      token_t state;
      logic stays;
      logic granted;
      logic denied;
      state = token[flow];
      stays = activity_next[flow].active;
      granted = |(reply_hit[flow] & reply_grant_reg);
      denied = |(reply_hit[flow] & ~reply_grant_reg);

      state.releasing = state.releasing & ~release_sent[flow];
      if (|claim_sent[flow]) begin
        state.claiming = 1'b1;
        state.claim_first = 1'b0;
        state.claim_lower = 1'b0;
      end

      // An eviction from the higher backbone sends the flow to its lower one at once. An
      // eviction for a token the flow has already released finds holds clear and is ignored.
      if (evict_hit[flow][0] && state.holds[0] && stays) begin
        state.claim_lower = 1'b1;
      end
      state.holds = state.holds & ~evict_hit[flow];

      if (|reply_hit[flow]) begin
        state.claiming = 1'b0;
      end
      if (granted && stays) begin
        state.releasing = state.releasing | (state.holds & ~reply_hit[flow]);
        state.holds = reply_hit[flow];
        state.link = reply_hit[flow][1];
      end
      // A grant that arrives after the flow went inactive is handed back
      if (granted && !stays) begin
        state.releasing = state.releasing | reply_hit[flow];
      end
      if (denied && reply_hit[flow][0] && stays && !state.holds[1]) begin
        state.claim_lower = 1'b1;
      end

      if (activity[flow].active && !stays) begin
        state.releasing = state.releasing | state.holds;
        state.holds = '0;
        state.claim_first = 1'b0;
        state.claim_lower = 1'b0;
      end
      // A newly active flow starts its search afresh, even when a deny for its last claim arrives
      // in the same cycle
      if (!activity[flow].active && stays && !state.claiming && state.holds == '0) begin
        state.claim_first = 1'b1;
        state.claim_lower = 1'b0;
      end

      token_next[flow] = state;
    end
  end

  // Route class, 0 or 1 with a token and 2 without
  always_comb begin
    for (int flow = 0; flow < FLOWS; flow++) begin
      flow_class[flow] = (token[flow].holds != '0) ? {1'b0, !activity[flow].urgent} : 2'd2;
      flow_class_next[flow] = (token_next[flow].holds != '0) ? {1'b0, !activity_next[flow].urgent} : 2'd2;
    end
  end

  // Drain. After a route change the flow waits until its last packet has retired. Retires of one
  // virtual queue come in sending order, so that packet has retired when the retire count of its
  // queue equals its number.
  logic [FLOWS-1:0] retire_hit;

  always_comb begin
    for (int flow = 0; flow < FLOWS; flow++) begin
      logic changed;
      retire_hit[flow] = drain[flow].open && retire_mine[record[flow].link]
                         && record[flow].queue_class == retire_class_reg
                         && record[flow].number == retire_number[record[flow].link];
      changed = token_next[flow].link != token[flow].link || flow_class_next[flow] != flow_class[flow];
      drain_next[flow].open = head_sent[flow] || (drain[flow].open && !retire_hit[flow]);
      drain_next[flow].draining = drain_next[flow].open && (drain[flow].draining || changed);
    end
  end

  // Flow table entries, each behind its own clock gates
  for (genvar flow = 0; flow < FLOWS; flow++) begin : g_flow
    logic state_enable;
    logic state_clk;
    logic record_clk;

    assign state_enable = !rst_n || window_end || head_sent[flow] || head_seen[flow] || retire_hit[flow]
                          || reply_hit[flow] != '0 || evict_hit[flow] != '0
                          || claim_sent[flow] != '0 || release_sent[flow] != '0;

    noc_clock_gate u_state_gate (
      .clk(clk),
      .enable(state_enable),
      .test_enable(scan_en),
      .gated_clk(state_clk)
    );

    noc_clock_gate u_record_gate (
      .clk(clk),
      .enable(head_sent[flow]),
      .test_enable(scan_en),
      .gated_clk(record_clk)
    );

    activity_t activity_entry;
    token_t token_entry;
    drain_t drain_entry;
    record_t record_entry;

    always_ff @(posedge state_clk) begin
      if (!rst_n) begin
        activity_entry <= '0;
        token_entry <= '0;
        drain_entry <= '0;
      end else begin
        activity_entry <= activity_next[flow];
        token_entry <= token_next[flow];
        drain_entry <= drain_next[flow];
      end
    end

    always_ff @(posedge record_clk) begin
      record_entry.link <= head_sent_on[flow][1];
      record_entry.queue_class <= send_class[head_sent_on[flow][1]];
      record_entry.number <= send_number[head_sent_on[flow][1]];
    end

    assign activity[flow] = activity_entry;
    assign token[flow] = token_entry;
    assign drain[flow] = drain_entry;
    assign record[flow] = record_entry;
  end

  // Read-back
  always_comb begin
    status_flow_word = '0;
    for (int flow = 0; flow < FLOWS; flow++) begin
      if (status_flow == 5'(flow)) begin
        status_flow_word = {drain[flow].draining, flow_class[flow], token[flow].link,
                            token[flow].holds[1], token[flow].holds[0],
                            activity[flow].urgent, activity[flow].active};
      end
    end
  end

endmodule
