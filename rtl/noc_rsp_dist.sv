module noc_rsp_dist
  import noc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic config_loaded,
  input  logic mc_rsp_valid,
  output logic mc_rsp_ready,
  input  logic [FLIT_BITS-1:0] mc_rsp_flit,
  input  logic mc_rsp_last,
  input  logic [MC_ID_BITS-1:0] mc_rsp_id,
  output logic [GROUPS-1:0] rsp_valid,
  input  logic [GROUPS-1:0] rsp_ready,
  output logic [GROUPS-1:0][FLIT_BITS-1:0] rsp_flit,
  output logic [GROUPS-1:0] rsp_last,
  output logic [GROUPS-1:0][RSP_ID_BITS-1:0] rsp_id,
  output logic [15:0] unknown_id_count
);
  // STUB
  assign mc_rsp_ready = 1'b0;
  assign rsp_valid = '0;
  assign rsp_flit = '0;
  assign rsp_last = '0;
  assign rsp_id = '0;
  assign unknown_id_count = '0;
endmodule
