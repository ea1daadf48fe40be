module noc_root
  import noc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic config_loaded,
  input  logic [BACKBONES-1:0][WEIGHT_BITS-1:0] root_weight,
  input  logic [MC_CREDIT_BITS-1:0] mc_credits,
  input  logic [BACKBONES-1:0] in_valid,
  output logic [BACKBONES-1:0] in_pop,
  input  logic [BACKBONES-1:0][FLIT_BITS-1:0] in_flit,
  input  logic [BACKBONES-1:0] in_head,
  input  logic [BACKBONES-1:0] in_last,
  input  logic [BACKBONES-1:0] in_link,
  input  logic [BACKBONES-1:0][1:0] in_class,
  output logic mc_req_valid,
  output logic [FLIT_BITS-1:0] mc_req_flit,
  output logic mc_req_last,
  input  logic mc_req_credit,
  output logic retire_valid,
  output logic [1:0] retire_backbone,
  output logic retire_link,
  output logic [1:0] retire_class
);
  // STUB
  assign in_pop = '0;
  assign mc_req_valid = 1'b0;
  assign mc_req_flit = '0;
  assign mc_req_last = 1'b0;
  assign retire_valid = 1'b0;
  assign retire_backbone = '0;
  assign retire_link = 1'b0;
  assign retire_class = '0;
endmodule
