// Honiton-NoC top: twelve request ports, three satellites, three backbones, root, response distributor and register port
module honiton_noc #(
  parameter int FLOWS = 16
) (
  // Fabric clock, reset and test
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out,

  // West edge, request ports
  input  logic req0_valid,
  output logic req0_ready,
  input  logic [127:0] req0_flit,
  input  logic req1_valid,
  output logic req1_ready,
  input  logic [127:0] req1_flit,
  input  logic req2_valid,
  output logic req2_ready,
  input  logic [127:0] req2_flit,
  input  logic req3_valid,
  output logic req3_ready,
  input  logic [127:0] req3_flit,
  input  logic req4_valid,
  output logic req4_ready,
  input  logic [127:0] req4_flit,
  input  logic req5_valid,
  output logic req5_ready,
  input  logic [127:0] req5_flit,
  input  logic req6_valid,
  output logic req6_ready,
  input  logic [127:0] req6_flit,
  input  logic req7_valid,
  output logic req7_ready,
  input  logic [127:0] req7_flit,
  input  logic req8_valid,
  output logic req8_ready,
  input  logic [127:0] req8_flit,
  input  logic req9_valid,
  output logic req9_ready,
  input  logic [127:0] req9_flit,
  input  logic req10_valid,
  output logic req10_ready,
  input  logic [127:0] req10_flit,
  input  logic req11_valid,
  output logic req11_ready,
  input  logic [127:0] req11_flit,

  // West edge, response channels
  output logic rsp0_valid,
  input  logic rsp0_ready,
  output logic [127:0] rsp0_flit,
  output logic rsp0_last,
  output logic [4:0] rsp0_id,
  output logic rsp1_valid,
  input  logic rsp1_ready,
  output logic [127:0] rsp1_flit,
  output logic rsp1_last,
  output logic [4:0] rsp1_id,
  output logic rsp2_valid,
  input  logic rsp2_ready,
  output logic [127:0] rsp2_flit,
  output logic rsp2_last,
  output logic [4:0] rsp2_id,

  // East edge, memory controller
  output logic mc_req_valid,
  output logic [127:0] mc_req_flit,
  output logic mc_req_last,
  input  logic mc_req_credit,
  input  logic mc_rsp_valid,
  output logic mc_rsp_ready,
  input  logic [127:0] mc_rsp_flit,
  input  logic mc_rsp_last,
  input  logic [6:0] mc_rsp_id,

  // South edge, register port
  input  logic cfg_clk,
  input  logic cfg_rst_n,
  input  logic cfg_req,
  output logic cfg_ack,
  input  logic cfg_write,
  input  logic [7:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic [31:0] cfg_rdata
);

  import noc_pkg::*;

  localparam int FLOW_BITS = $clog2(FLOWS);

  // Scan chains are stitched after placement
  assign scan_out = '0;

  // Resets
  logic fabric_rst_n;
  logic config_rst_n;

  noc_reset_sync u_fabric_reset (
    .clk(clk),
    .rst_pin_n(rst_n),
    .test_mode(test_mode),
    .rst_sync_n(fabric_rst_n)
  );

  noc_reset_sync u_config_reset (
    .clk(cfg_clk),
    .rst_pin_n(cfg_rst_n),
    .test_mode(test_mode),
    .rst_sync_n(config_rst_n)
  );

  // Register port and configuration crossing
  noc_config_t fabric_config;
  logic config_loaded;
  logic [PORTS-1:0] gap_seen;
  logic [15:0] unknown_id_count;
  logic [7:0] status_select;
  logic [31:0] status_word;

  noc_regs #(
    .FLOWS(FLOWS)
  ) u_regs (
    .cfg_clk(cfg_clk),
    .cfg_rst_n(config_rst_n),
    .clk(clk),
    .rst_n(fabric_rst_n),
    .scan_en(scan_en),
    .cfg_req(cfg_req),
    .cfg_ack(cfg_ack),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rdata(cfg_rdata),
    .fabric_config(fabric_config),
    .config_loaded(config_loaded),
    .status_select(status_select),
    .status_word(status_word)
  );

  // Request pins gathered into arrays
  logic [PORTS-1:0] pin_valid;
  logic [PORTS-1:0] pin_ready;
  logic [PORTS-1:0][FLIT_BITS-1:0] pin_flit;

  assign pin_valid = {req11_valid, req10_valid, req9_valid, req8_valid, req7_valid, req6_valid,
                      req5_valid, req4_valid, req3_valid, req2_valid, req1_valid, req0_valid};
  assign pin_flit = {req11_flit, req10_flit, req9_flit, req8_flit, req7_flit, req6_flit,
                     req5_flit, req4_flit, req3_flit, req2_flit, req1_flit, req0_flit};
  assign {req11_ready, req10_ready, req9_ready, req8_ready, req7_ready, req6_ready,
          req5_ready, req4_ready, req3_ready, req2_ready, req1_ready, req0_ready} = pin_ready;

  // Request ports
  logic [PORTS-1:0] port_valid;
  logic [PORTS-1:0] port_ready;
  logic [PORTS-1:0][FLIT_BITS-1:0] port_flit;
  logic [PORTS-1:0] port_head;
  logic [PORTS-1:0] port_last;

  for (genvar port = 0; port < PORTS; port++) begin : g_port
    noc_req_port #(
      .PORT_INDEX(port)
    ) u_port (
      .clk(clk),
      .rst_n(fabric_rst_n),
      .config_loaded(config_loaded),
      .req_valid(pin_valid[port]),
      .req_ready(pin_ready[port]),
      .req_flit(pin_flit[port]),
      .out_valid(port_valid[port]),
      .out_ready(port_ready[port]),
      .out_flit(port_flit[port]),
      .out_head(port_head[port]),
      .out_last(port_last[port]),
      .gap_seen(gap_seen[port])
    );
  end

  // Satellite links, index 0 to the higher backbone and 1 to the lower
  logic [GROUPS-1:0][1:0] sat_link_valid;
  logic [GROUPS-1:0][1:0][FLIT_BITS-1:0] sat_link_flit;
  logic [GROUPS-1:0][1:0] sat_link_head;
  logic [GROUPS-1:0][1:0] sat_link_last;
  logic [GROUPS-1:0][1:0][1:0] sat_link_class;
  logic [GROUPS-1:0][1:0][CLASSES-1:0] sat_link_credit;
  logic [GROUPS-1:0][1:0] sat_token_valid;
  logic [GROUPS-1:0][1:0] sat_token_type;
  logic [GROUPS-1:0][1:0] sat_token_promote;
  logic [GROUPS-1:0][1:0][FLOW_BITS-1:0] sat_token_flow;
  logic [GROUPS-1:0][1:0] sat_reply_valid;
  logic [GROUPS-1:0][1:0] sat_reply_grant;
  logic [GROUPS-1:0][1:0][FLOW_BITS-1:0] sat_reply_flow;
  logic [GROUPS-1:0][1:0] sat_evict_valid;
  logic [GROUPS-1:0][1:0][FLOW_BITS-1:0] sat_evict_flow;
  logic [GROUPS-1:0][1:0][TOKEN_BITS-1:0] sat_count_free;
  logic [GROUPS-1:0][1:0][TOKEN_BITS-1:0] sat_count_other;

  // Backbone links, index 0 from the higher-priority satellite
  logic [BACKBONES-1:0][1:0] bb_link_valid;
  logic [BACKBONES-1:0][1:0][FLIT_BITS-1:0] bb_link_flit;
  logic [BACKBONES-1:0][1:0] bb_link_head;
  logic [BACKBONES-1:0][1:0] bb_link_last;
  logic [BACKBONES-1:0][1:0][1:0] bb_link_class;
  logic [BACKBONES-1:0][1:0][CLASSES-1:0] bb_link_credit;
  logic [BACKBONES-1:0][1:0] bb_token_valid;
  logic [BACKBONES-1:0][1:0] bb_token_type;
  logic [BACKBONES-1:0][1:0] bb_token_promote;
  logic [BACKBONES-1:0][1:0][FLOW_BITS-1:0] bb_token_flow;
  logic [BACKBONES-1:0][1:0] bb_reply_valid;
  logic [BACKBONES-1:0][1:0] bb_reply_grant;
  logic [BACKBONES-1:0][1:0][FLOW_BITS-1:0] bb_reply_flow;
  logic [BACKBONES-1:0][1:0] bb_evict_valid;
  logic [BACKBONES-1:0][1:0][FLOW_BITS-1:0] bb_evict_flow;
  logic [BACKBONES-1:0][1:0][TOKEN_BITS-1:0] bb_count_free;
  logic [BACKBONES-1:0][1:0][TOKEN_BITS-1:0] bb_count_other;

  // Retire events from the root
  logic retire_valid;
  logic [1:0] retire_backbone;
  logic retire_link;
  logic [1:0] retire_class;

  // Satellites
  logic [GROUPS-1:0][7:0] flow_status;

  for (genvar group = 0; group < GROUPS; group++) begin : g_satellite
    noc_satellite #(
      .GROUP(group),
      .FLOWS(FLOWS)
    ) u_satellite (
      .clk(clk),
      .rst_n(fabric_rst_n),
      .scan_en(scan_en),
      .config_loaded(config_loaded),
      .fabric_config(fabric_config),
      .in_valid(port_valid[4*group+3:4*group]),
      .in_ready(port_ready[4*group+3:4*group]),
      .in_flit(port_flit[4*group+3:4*group]),
      .in_head(port_head[4*group+3:4*group]),
      .in_last(port_last[4*group+3:4*group]),
      .link_valid(sat_link_valid[group]),
      .link_flit(sat_link_flit[group]),
      .link_head(sat_link_head[group]),
      .link_last(sat_link_last[group]),
      .link_class(sat_link_class[group]),
      .link_credit(sat_link_credit[group]),
      .token_valid(sat_token_valid[group]),
      .token_type(sat_token_type[group]),
      .token_promote(sat_token_promote[group]),
      .token_flow(sat_token_flow[group]),
      .reply_valid(sat_reply_valid[group]),
      .reply_grant(sat_reply_grant[group]),
      .reply_flow(sat_reply_flow[group]),
      .evict_valid(sat_evict_valid[group]),
      .evict_flow(sat_evict_flow[group]),
      .count_free(sat_count_free[group]),
      .count_other(sat_count_other[group]),
      .retire_valid(retire_valid),
      .retire_backbone(retire_backbone),
      .retire_link(retire_link),
      .retire_class(retire_class),
      .status_flow(status_select[4:0]),
      .status_flow_word(flow_status[group])
    );
  end

  // Satellite to backbone wiring: S0 (B0, B1), S1 (B0, B2), S2 (B1, B2)
  `define NOC_JOIN(SAT, SIDE, BB, LINK) \
    assign bb_link_valid[BB][LINK] = sat_link_valid[SAT][SIDE]; \
    assign bb_link_flit[BB][LINK] = sat_link_flit[SAT][SIDE]; \
    assign bb_link_head[BB][LINK] = sat_link_head[SAT][SIDE]; \
    assign bb_link_last[BB][LINK] = sat_link_last[SAT][SIDE]; \
    assign bb_link_class[BB][LINK] = sat_link_class[SAT][SIDE]; \
    assign sat_link_credit[SAT][SIDE] = bb_link_credit[BB][LINK]; \
    assign bb_token_valid[BB][LINK] = sat_token_valid[SAT][SIDE]; \
    assign bb_token_type[BB][LINK] = sat_token_type[SAT][SIDE]; \
    assign bb_token_promote[BB][LINK] = sat_token_promote[SAT][SIDE]; \
    assign bb_token_flow[BB][LINK] = sat_token_flow[SAT][SIDE]; \
    assign sat_reply_valid[SAT][SIDE] = bb_reply_valid[BB][LINK]; \
    assign sat_reply_grant[SAT][SIDE] = bb_reply_grant[BB][LINK]; \
    assign sat_reply_flow[SAT][SIDE] = bb_reply_flow[BB][LINK]; \
    assign sat_evict_valid[SAT][SIDE] = bb_evict_valid[BB][LINK]; \
    assign sat_evict_flow[SAT][SIDE] = bb_evict_flow[BB][LINK]; \
    assign sat_count_free[SAT][SIDE] = bb_count_free[BB][LINK]; \
    assign sat_count_other[SAT][SIDE] = bb_count_other[BB][LINK];

  `NOC_JOIN(0, 0, 0, 0)
  `NOC_JOIN(1, 0, 0, 1)
  `NOC_JOIN(0, 1, 1, 0)
  `NOC_JOIN(2, 0, 1, 1)
  `NOC_JOIN(1, 1, 2, 0)
  `NOC_JOIN(2, 1, 2, 1)

  `undef NOC_JOIN

  // Backbones
  logic [BACKBONES-1:0] bb_out_valid;
  logic [BACKBONES-1:0] bb_out_pop;
  logic [BACKBONES-1:0][FLIT_BITS-1:0] bb_out_flit;
  logic [BACKBONES-1:0] bb_out_head;
  logic [BACKBONES-1:0] bb_out_last;
  logic [BACKBONES-1:0] bb_out_link;
  logic [BACKBONES-1:0][1:0] bb_out_class;
  logic [BACKBONES-1:0][3*TOKEN_BITS-1:0] token_status;

  for (genvar backbone = 0; backbone < BACKBONES; backbone++) begin : g_backbone
    noc_backbone #(
      .INDEX(backbone),
      .FLOWS(FLOWS)
    ) u_backbone (
      .clk(clk),
      .rst_n(fabric_rst_n),
      .scan_en(scan_en),
      .config_loaded(config_loaded),
      .queue_weight(fabric_config.queue_weight[backbone]),
      .partition(fabric_config.partition[backbone]),
      .token_limit(fabric_config.token_limit[backbone]),
      .link_valid(bb_link_valid[backbone]),
      .link_flit(bb_link_flit[backbone]),
      .link_head(bb_link_head[backbone]),
      .link_last(bb_link_last[backbone]),
      .link_class(bb_link_class[backbone]),
      .link_credit(bb_link_credit[backbone]),
      .token_valid(bb_token_valid[backbone]),
      .token_type(bb_token_type[backbone]),
      .token_promote(bb_token_promote[backbone]),
      .token_flow(bb_token_flow[backbone]),
      .reply_valid(bb_reply_valid[backbone]),
      .reply_grant(bb_reply_grant[backbone]),
      .reply_flow(bb_reply_flow[backbone]),
      .evict_valid(bb_evict_valid[backbone]),
      .evict_flow(bb_evict_flow[backbone]),
      .count_free(bb_count_free[backbone]),
      .count_other(bb_count_other[backbone]),
      .out_valid(bb_out_valid[backbone]),
      .out_pop(bb_out_pop[backbone]),
      .out_flit(bb_out_flit[backbone]),
      .out_head(bb_out_head[backbone]),
      .out_last(bb_out_last[backbone]),
      .out_link(bb_out_link[backbone]),
      .out_class(bb_out_class[backbone]),
      .token_status(token_status[backbone])
    );
  end

  // Root
  noc_root u_root (
    .clk(clk),
    .rst_n(fabric_rst_n),
    .config_loaded(config_loaded),
    .root_weight(fabric_config.root_weight),
    .mc_credits(fabric_config.mc_credits),
    .in_valid(bb_out_valid),
    .in_pop(bb_out_pop),
    .in_flit(bb_out_flit),
    .in_head(bb_out_head),
    .in_last(bb_out_last),
    .in_link(bb_out_link),
    .in_class(bb_out_class),
    .mc_req_valid(mc_req_valid),
    .mc_req_flit(mc_req_flit),
    .mc_req_last(mc_req_last),
    .mc_req_credit(mc_req_credit),
    .retire_valid(retire_valid),
    .retire_backbone(retire_backbone),
    .retire_link(retire_link),
    .retire_class(retire_class)
  );

  // Response distributor
  logic [GROUPS-1:0] group_rsp_valid;
  logic [GROUPS-1:0] group_rsp_ready;
  logic [GROUPS-1:0][FLIT_BITS-1:0] group_rsp_flit;
  logic [GROUPS-1:0] group_rsp_last;
  logic [GROUPS-1:0][RSP_ID_BITS-1:0] group_rsp_id;

  noc_rsp_dist u_rsp_dist (
    .clk(clk),
    .rst_n(fabric_rst_n),
    .config_loaded(config_loaded),
    .mc_rsp_valid(mc_rsp_valid),
    .mc_rsp_ready(mc_rsp_ready),
    .mc_rsp_flit(mc_rsp_flit),
    .mc_rsp_last(mc_rsp_last),
    .mc_rsp_id(mc_rsp_id),
    .rsp_valid(group_rsp_valid),
    .rsp_ready(group_rsp_ready),
    .rsp_flit(group_rsp_flit),
    .rsp_last(group_rsp_last),
    .rsp_id(group_rsp_id),
    .unknown_id_count(unknown_id_count)
  );

  assign {rsp2_valid, rsp1_valid, rsp0_valid} = group_rsp_valid;
  assign group_rsp_ready = {rsp2_ready, rsp1_ready, rsp0_ready};
  assign {rsp2_flit, rsp1_flit, rsp0_flit} = group_rsp_flit;
  assign {rsp2_last, rsp1_last, rsp0_last} = group_rsp_last;
  assign {rsp2_id, rsp1_id, rsp0_id} = group_rsp_id;

  // Fabric status read-back, selected by the register port
  always_comb begin
    status_word = '0;
    if (status_select == 8'h20) begin
      status_word[PORTS-1:0] = gap_seen;
    end else if (status_select == 8'h21) begin
      status_word[15:0] = unknown_id_count;
    end else if (status_select >= 8'h24 && status_select <= 8'h26) begin
      for (int backbone = 0; backbone < BACKBONES; backbone++) begin
        if (status_select[1:0] == backbone[1:0]) begin
          status_word[4:0] = token_status[backbone][TOKEN_BITS-1:0];
          status_word[12:8] = token_status[backbone][2*TOKEN_BITS-1:TOKEN_BITS];
          status_word[20:16] = token_status[backbone][3*TOKEN_BITS-1:2*TOKEN_BITS];
        end
      end
    end else if (status_select >= 8'h40 && status_select < 8'h40 + 8'(32 * GROUPS)) begin
      for (int group = 0; group < GROUPS; group++) begin
        if ((status_select - 8'h40) >> 5 == 8'(group) && 6'(status_select[4:0]) < 6'(FLOWS)) begin
          status_word[7:0] = flow_status[group];
        end
      end
    end
  end

endmodule
