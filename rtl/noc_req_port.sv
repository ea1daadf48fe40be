module noc_req_port
  import noc_pkg::*;
#(
  parameter int PORT_INDEX = 0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic config_loaded,
  input  logic req_valid,
  output logic req_ready,
  input  logic [FLIT_BITS-1:0] req_flit,
  output logic out_valid,
  input  logic out_ready,
  output logic [FLIT_BITS-1:0] out_flit,
  output logic out_head,
  output logic out_last,
  output logic gap_seen
);
  // STUB
  assign req_ready = 1'b0;
  assign out_valid = 1'b0;
  assign out_flit = '0;
  assign out_head = 1'b0;
  assign out_last = 1'b0;
  assign gap_seen = 1'b0;
endmodule
