// Backbone router: two link queues, weighted round-robin, output buffer and token manager
//
// Six class queues (link 0 classes 0 to 2, then link 1 classes 0 to 2) share
// one SRAM read a cycle. The arbiter grants a queue by weighted round-robin and
// then stays locked on it until the packet's last flit has been launched. Read
// data lands in a three-entry output buffer that the root pops, and the token
// manager keeps this backbone's free count and the holders on both links.
module noc_backbone
  import noc_pkg::*;
#(
  // The three backbones are identical, so INDEX is not read
  /* verilator lint_off UNUSEDPARAM */
  parameter int INDEX = 0,
  /* verilator lint_on UNUSEDPARAM */
  parameter int FLOWS = 16,
  localparam int FLOW_BITS = $clog2(FLOWS)
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic config_loaded,
  input  logic [1:0][CLASSES-1:0][WEIGHT_BITS-1:0] queue_weight,
  input  logic [1:0][CLASSES-1:0][QUEUE_ADDR_BITS:0] partition,
  input  logic [TOKEN_BITS-1:0] token_limit,
  // Links, 0 from the higher-priority satellite
  input  logic [1:0] link_valid,
  input  logic [1:0][FLIT_BITS-1:0] link_flit,
  // Not read: only the locked queue can hold a partly read packet, so while
  // the arbiter is unlocked the front of every non-empty queue is a head
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0] link_head,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0] link_last,
  input  logic [1:0][1:0] link_class,
  output logic [1:0][CLASSES-1:0] link_credit,
  // Token channels
  input  logic [1:0] token_valid,
  input  logic [1:0] token_type,
  input  logic [1:0] token_promote,
  input  logic [1:0][FLOW_BITS-1:0] token_flow,
  output logic [1:0] reply_valid,
  output logic [1:0] reply_grant,
  output logic [1:0][FLOW_BITS-1:0] reply_flow,
  output logic [1:0] evict_valid,
  output logic [1:0][FLOW_BITS-1:0] evict_flow,
  output logic [1:0][TOKEN_BITS-1:0] count_free,
  output logic [1:0][TOKEN_BITS-1:0] count_other,
  // Output buffer to the root
  output logic out_valid,
  input  logic out_pop,
  output logic [FLIT_BITS-1:0] out_flit,
  output logic out_head,
  output logic out_last,
  output logic out_link,
  output logic [1:0] out_class,
  // Token read-back: {held by link 1, held by link 0, free}
  output logic [3*TOKEN_BITS-1:0] token_status
);

  localparam int QUEUES = 2 * CLASSES;
  localparam int BUFFER_DEPTH = 3;

  // Link queues
  logic [QUEUES-1:0] launch;
  logic [QUEUES-1:0] front_valid;
  logic [QUEUES-1:0] front_last;
  logic [1:0][FLIT_BITS-1:0] read_data;

  for (genvar link = 0; link < 2; link++) begin : g_link
    noc_link_queue u_queue (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .config_loaded(config_loaded),
      .partition(partition[link]),
      .link_valid(link_valid[link]),
      .link_flit(link_flit[link]),
      .link_last(link_last[link]),
      .link_class(link_class[link]),
      .link_credit(link_credit[link]),
      .read_launch(launch[CLASSES*link +: CLASSES]),
      .front_valid(front_valid[CLASSES*link +: CLASSES]),
      .front_last(front_last[CLASSES*link +: CLASSES]),
      .read_data(read_data[link])
    );
  end

  // Arbiter state. The queue holding the turn may take another packet while
  // turn_again is set. search_from marks the queues where the next search
  // starts: from the turn itself when it may go again, else from the one after.
  logic locked;
  logic [QUEUES-1:0] turn;
  logic turn_again;
  logic [WEIGHT_BITS-1:0] turn_packets;
  logic [QUEUES-1:0] search_from;
  logic space;

  // Weights, all from flops and off the grant loop
  logic [QUEUES-1:0][WEIGHT_BITS-1:0] weight;
  logic [QUEUES-1:0] weight_above_one;
  logic [WEIGHT_BITS-1:0] turn_weight;
  logic again_same;

  assign weight = queue_weight;

  always_comb begin
    turn_weight = '0;
    for (int queue = 0; queue < QUEUES; queue++) begin
      weight_above_one[queue] = weight[queue] > WEIGHT_BITS'(1);
      turn_weight |= weight[queue] & {WEIGHT_BITS{turn[queue]}};
    end
  end

  assign again_same = {1'b0, turn_packets} + 1'b1 < {1'b0, turn_weight};

  // Grant
  function automatic logic [QUEUES-1:0] first_request(input logic [QUEUES-1:0] request);
    logic found;
    found = 1'b0;
    for (int queue = 0; queue < QUEUES; queue++) begin
      first_request[queue] = request[queue] && !found;
      found = found || request[queue];
    end
  endfunction

  logic [QUEUES-1:0] grant;
  logic [QUEUES-1:0] masked_valid;
  logic launched;

  assign masked_valid = front_valid & search_from;

  always_comb begin
    if (locked) begin
      grant = turn & front_valid;
    end else if (|masked_valid) begin
      grant = first_request(masked_valid);
    end else begin
      grant = first_request(front_valid);
    end
  end

  assign launch = grant & {QUEUES{space}};
  assign launched = |grant && space;

  // Next turn after a head is granted
  logic continued;
  logic again_next;
  logic [QUEUES-1:0] search_next;

  always_comb begin
    continued = turn_again && |(grant & turn);
    again_next = continued ? again_same : |(grant & weight_above_one);
    for (int queue = 0; queue < QUEUES; queue++) begin
      search_next[queue] = (grant[queue] && again_next) || (queue > 0 && |(grant & ((QUEUES'(1) << queue) - 1'b1)));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      locked <= 1'b0;
      turn <= '0;
      turn_again <= 1'b0;
      turn_packets <= '0;
      search_from <= '1;
    end else if (launched) begin
      locked <= !(|(grant & front_last));
      if (!locked) begin
        turn <= grant;
        turn_again <= again_next;
        turn_packets <= continued ? turn_packets + 1'b1 : WEIGHT_BITS'(1);
        search_from <= search_next;
      end
    end
  end

  // Read in flight
  logic in_flight;
  logic in_flight_link;
  logic [1:0] in_flight_class;
  logic in_flight_head;
  logic in_flight_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight <= 1'b0;
    end else begin
      in_flight <= launched;
    end
  end

  always_ff @(posedge clk) begin
    in_flight_link <= |grant[QUEUES-1:CLASSES];
    in_flight_class <= {grant[2] || grant[5], grant[1] || grant[4]};
    in_flight_head <= !locked;
    in_flight_last <= |(grant & front_last);
  end

  // Output buffer. fill is a thermometer of the entries held. A read is
  // launched only while held plus in flight is two or fewer, counted before
  // this cycle's pop, so out_pop never reaches the grant loop.
  logic [BUFFER_DEPTH-1:0] fill;
  logic [BUFFER_DEPTH-1:0] fill_next;
  logic [BUFFER_DEPTH-1:0] write_slot;
  logic [BUFFER_DEPTH-1:0] read_slot;
  logic [BUFFER_DEPTH-1:0][FLIT_BITS-1:0] slot_flit;
  logic [BUFFER_DEPTH-1:0] slot_head;
  logic [BUFFER_DEPTH-1:0] slot_last;
  logic [BUFFER_DEPTH-1:0] slot_link;
  logic [BUFFER_DEPTH-1:0][1:0] slot_class;

  always_comb begin
    fill_next = fill;
    if (in_flight && !out_pop) begin
      fill_next = {fill[BUFFER_DEPTH-2:0], 1'b1};
    end else if (out_pop && !in_flight) begin
      fill_next = {1'b0, fill[BUFFER_DEPTH-1:1]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill <= '0;
      space <= 1'b1;
      write_slot <= BUFFER_DEPTH'(1);
      read_slot <= BUFFER_DEPTH'(1);
    end else begin
      fill <= fill_next;
      space <= !(fill_next[2] || (fill_next[1] && launched));
      if (in_flight) begin
        write_slot <= {write_slot[BUFFER_DEPTH-2:0], write_slot[BUFFER_DEPTH-1]};
      end
      if (out_pop) begin
        read_slot <= {read_slot[BUFFER_DEPTH-2:0], read_slot[BUFFER_DEPTH-1]};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < BUFFER_DEPTH; slot++) begin
      if (in_flight && write_slot[slot]) begin
        slot_flit[slot] <= read_data[in_flight_link];
      end
    end
  end

  // Marks are reset because the root samples them whether or not out_valid is set
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_head <= '0;
      slot_last <= '0;
      slot_link <= '0;
      slot_class <= '0;
    end else begin
      for (int slot = 0; slot < BUFFER_DEPTH; slot++) begin
        if (in_flight && write_slot[slot]) begin
          slot_head[slot] <= in_flight_head;
          slot_last[slot] <= in_flight_last;
          slot_link[slot] <= in_flight_link;
          slot_class[slot] <= in_flight_class;
        end
      end
    end
  end

  always_comb begin
    out_flit = '0;
    out_class = '0;
    for (int slot = 0; slot < BUFFER_DEPTH; slot++) begin
      out_flit |= slot_flit[slot] & {FLIT_BITS{read_slot[slot]}};
      out_class |= slot_class[slot] & {2{read_slot[slot]}};
    end
  end

  assign out_head = |(slot_head & read_slot);
  assign out_last = |(slot_last & read_slot);
  assign out_link = |(slot_link & read_slot);
  assign out_valid = fill[0] && rst_n;

  // Token manager
  //
  // Link 0's message is handled first and link 1's against the updated table,
  // which is the satellites' priority order. Only a claim from link 0 can
  // evict, so evict_valid[0] is never set.
  logic [1:0] message_valid;
  logic [1:0] message_release;
  // Link 1 claims never evict, so its promote bit is not read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0] message_promote;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0][FLOW_BITS-1:0] message_flow;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      message_valid <= '0;
    end else begin
      message_valid <= token_valid;
    end
  end

  always_ff @(posedge clk) begin
    message_release <= token_type;
    message_promote <= token_promote;
    message_flow <= token_flow;
  end

  logic [TOKEN_BITS-1:0] free_tokens;
  logic [1:0][TOKEN_BITS-1:0] held_tokens;
  logic [1:0][FLOWS-1:0] holder;

  logic [TOKEN_BITS-1:0] free_next;
  logic [1:0][TOKEN_BITS-1:0] held_next;
  logic [1:0][FLOWS-1:0] holder_next;
  logic [1:0] grant_next;
  logic evict_next;
  logic [FLOW_BITS-1:0] victim;

  function automatic logic [FLOW_BITS-1:0] lowest_holder(input logic [FLOWS-1:0] holders);
    lowest_holder = '0;
    for (int flow = FLOWS - 1; flow >= 0; flow--) begin
      if (holders[flow]) begin
        lowest_holder = FLOW_BITS'(flow);
      end
    end
  endfunction

  always_comb begin
    free_next = free_tokens;
    held_next = held_tokens;
    holder_next = holder;
    grant_next = '0;
    evict_next = 1'b0;
    victim = lowest_holder(holder[1]);

    // Link 0
    if (message_valid[0] && message_release[0]) begin
      if (holder[0][message_flow[0]]) begin
        holder_next[0][message_flow[0]] = 1'b0;
        free_next = free_next + 1'b1;
        held_next[0] = held_next[0] - 1'b1;
      end
    end else if (message_valid[0]) begin
      if (holder[0][message_flow[0]]) begin
        grant_next[0] = 1'b1;
      end else if (free_tokens != '0) begin
        grant_next[0] = 1'b1;
        holder_next[0][message_flow[0]] = 1'b1;
        free_next = free_next - 1'b1;
        held_next[0] = held_next[0] + 1'b1;
      end else if (!message_promote[0] && holder[1] != '0) begin
        grant_next[0] = 1'b1;
        evict_next = 1'b1;
        holder_next[0][message_flow[0]] = 1'b1;
        holder_next[1][victim] = 1'b0;
        held_next[0] = held_next[0] + 1'b1;
        held_next[1] = held_next[1] - 1'b1;
      end
    end

    // Link 1, against the table as link 0 left it
    if (message_valid[1] && message_release[1]) begin
      if (holder_next[1][message_flow[1]]) begin
        holder_next[1][message_flow[1]] = 1'b0;
        free_next = free_next + 1'b1;
        held_next[1] = held_next[1] - 1'b1;
      end
    end else if (message_valid[1]) begin
      if (holder_next[1][message_flow[1]]) begin
        grant_next[1] = 1'b1;
      end else if (free_next != '0) begin
        grant_next[1] = 1'b1;
        holder_next[1][message_flow[1]] = 1'b1;
        free_next = free_next - 1'b1;
        held_next[1] = held_next[1] + 1'b1;
      end
    end
  end

  // Token limit and an empty table load until the configuration is in
  always_ff @(posedge clk) begin
    if (!rst_n || !config_loaded) begin
      free_tokens <= token_limit;
      held_tokens <= '0;
      holder <= '0;
    end else begin
      free_tokens <= free_next;
      held_tokens <= held_next;
      holder <= holder_next;
    end
  end

  // Replies and evictions
  logic evict_sent;
  logic [FLOW_BITS-1:0] evict_victim;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reply_valid <= '0;
      evict_sent <= 1'b0;
    end else begin
      reply_valid <= message_valid & ~message_release;
      evict_sent <= evict_next;
    end
  end

  always_ff @(posedge clk) begin
    reply_grant <= grant_next;
    reply_flow <= message_flow;
    evict_victim <= victim;
  end

  assign evict_valid = {evict_sent, 1'b0};
  assign evict_flow = {evict_victim, FLOW_BITS'(0)};

  assign count_free = {free_tokens, free_tokens};
  assign count_other = {held_tokens[0], held_tokens[1]};
  assign token_status = {held_tokens[1], held_tokens[0], free_tokens};

endmodule
