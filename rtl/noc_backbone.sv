module noc_backbone
  import noc_pkg::*;
#(
  parameter int INDEX = 0,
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
  input  logic [1:0] link_head,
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
  // STUB
  assign link_credit = '0;
  assign reply_valid = '0;
  assign reply_grant = '0;
  assign reply_flow = '0;
  assign evict_valid = '0;
  assign evict_flow = '0;
  assign count_free = '0;
  assign count_other = '0;
  assign out_valid = 1'b0;
  assign out_flit = '0;
  assign out_head = 1'b0;
  assign out_last = 1'b0;
  assign out_link = 1'b0;
  assign out_class = '0;
  assign token_status = '0;
endmodule
