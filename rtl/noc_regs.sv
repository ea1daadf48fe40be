module noc_regs
  import noc_pkg::*;
(
  input  logic cfg_clk,
  input  logic cfg_rst_n,
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic cfg_req,
  output logic cfg_ack,
  input  logic cfg_write,
  input  logic [7:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic [31:0] cfg_rdata,
  output noc_config_t fabric_config,
  output logic config_loaded,
  // Fabric status read-back: the address is held stable in the fabric domain while the word is sampled
  output logic [7:0] status_select,
  input  logic [31:0] status_word
);
  // STUB
  assign cfg_ack = 1'b0;
  assign cfg_rdata = '0;
  assign fabric_config = '0;
  assign config_loaded = 1'b0;
  assign status_select = '0;
endmodule
