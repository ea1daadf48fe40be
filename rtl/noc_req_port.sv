// The request port buffers flits from one requester's pins and frames them
// into packets. Entry 0 of the two-entry buffer drives the satellite directly
// and entry 1 catches the flit that arrives while entry 0 waits, so ready is
// the registered "entry 1 empty". A flit counter on the pin side marks head and
// last as each flit is taken, stamps the port number into heads and flags gaps.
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

  logic entry0_valid;
  logic entry1_valid;
  logic [FLIT_BITS-1:0] entry0_flit;
  logic [FLIT_BITS-1:0] entry1_flit;
  logic entry0_head;
  logic entry1_head;
  logic entry0_last;
  logic entry1_last;

  logic expect_head;
  logic [HEAD_LEN_MSB-HEAD_LEN_LSB:0] beats_left;

  logic accept;
  logic pop;
  logic [FLIT_BITS-1:0] pin_flit;
  logic pin_last;

  // Handshakes
  assign req_ready = !entry1_valid && config_loaded && rst_n;
  assign accept = req_valid && !entry1_valid && config_loaded;
  assign pop = entry0_valid && out_ready;

  // Framing of the flit on the pins
  always_comb begin
    pin_flit = req_flit;
    if (expect_head) begin
      pin_flit[HEAD_SOURCE_MSB:HEAD_SOURCE_LSB] = 4'(PORT_INDEX);
    end
  end

  assign pin_last = expect_head ? !req_flit[HEAD_WRITE_BIT] : beats_left == '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expect_head <= 1'b1;
    end else if (accept) begin
      expect_head <= expect_head ? !req_flit[HEAD_WRITE_BIT] : beats_left == '0;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      beats_left <= expect_head ? req_flit[HEAD_LEN_MSB:HEAD_LEN_LSB] : beats_left - 1'b1;
    end
  end

  // Gap flag, sticky until reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gap_seen <= 1'b0;
    end else if (!expect_head && !req_valid) begin
      gap_seen <= 1'b1;
    end
  end

  // Buffer state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry0_valid <= 1'b0;
      entry1_valid <= 1'b0;
    end else begin
      entry0_valid <= entry1_valid || accept || (entry0_valid && !pop);
      entry1_valid <= !pop && (entry1_valid || (accept && entry0_valid));
    end
  end

  // Buffer data, loaded whenever the entry is free so that the pins see one mux
  always_ff @(posedge clk) begin
    if (!entry0_valid || pop) begin
      entry0_flit <= entry1_valid ? entry1_flit : pin_flit;
      entry0_head <= entry1_valid ? entry1_head : expect_head;
      entry0_last <= entry1_valid ? entry1_last : pin_last;
    end
    if (!entry1_valid) begin
      entry1_flit <= pin_flit;
      entry1_head <= expect_head;
      entry1_last <= pin_last;
    end
  end

  assign out_valid = entry0_valid;
  assign out_flit = entry0_flit;
  assign out_head = entry0_head;
  assign out_last = entry0_last;

endmodule
