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
  input  noc_config_t fabric_config,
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
  input  logic [1:0][TOKEN_BITS-1:0] count_other,
  // Retire events
  input  logic retire_valid,
  input  logic [1:0] retire_backbone,
  input  logic retire_link,
  input  logic [1:0] retire_class,
  // Flow state read-back: {draining, class[1:0], link, holds_lower, holds_higher, urgent, active}
  input  logic [4:0] status_flow,
  output logic [7:0] status_flow_word
);
  // STUB
  assign in_ready = '0;
  assign link_valid = '0;
  assign link_flit = '0;
  assign link_head = '0;
  assign link_last = '0;
  assign link_class = '0;
  assign token_valid = '0;
  assign token_type = '0;
  assign token_promote = '0;
  assign token_flow = '0;
  assign status_flow_word = '0;
endmodule
