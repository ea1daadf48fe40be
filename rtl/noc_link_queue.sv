// Link queue: one link's 64 flits in an SRAM pair, split among three class queues
//
// Each class owns a fixed range of the 64 entries, set by the partition while
// the configuration loads, and keeps its own write pointer, read pointer and
// count inside that range. The last mark of every entry sits in flops, and we
// keep registered copies of "front valid" and "front is last" for each class
// so that the backbone's arbiter starts its cycle from flops only.
module noc_link_queue
  import noc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic config_loaded,
  input  logic [CLASSES-1:0][QUEUE_ADDR_BITS:0] partition,
  // Link from the satellite
  input  logic link_valid,
  input  logic [FLIT_BITS-1:0] link_flit,
  input  logic link_last,
  input  logic [1:0] link_class,
  output logic [CLASSES-1:0] link_credit,
  // Read side, at most one class a cycle
  input  logic [CLASSES-1:0] read_launch,
  output logic [CLASSES-1:0] front_valid,
  output logic [CLASSES-1:0] front_last,
  output logic [FLIT_BITS-1:0] read_data
);

  // Class ranges
  logic [CLASSES-1:0][QUEUE_ADDR_BITS-1:0] range_start;
  logic [CLASSES-1:0][QUEUE_ADDR_BITS:0] range_end;

  assign range_end[0] = partition[0];
  assign range_end[1] = partition[0] + partition[1];
  assign range_end[2] = range_end[1] + partition[2];

  assign range_start[0] = '0;
  assign range_start[1] = range_end[0][QUEUE_ADDR_BITS-1:0];
  assign range_start[2] = range_end[1][QUEUE_ADDR_BITS-1:0];

  function automatic logic [QUEUE_ADDR_BITS-1:0] advance(
    input logic [QUEUE_ADDR_BITS-1:0] address,
    input logic [QUEUE_ADDR_BITS-1:0] start,
    input logic [QUEUE_ADDR_BITS:0] limit
  );
    logic [QUEUE_ADDR_BITS:0] following;
    following = {1'b0, address} + 1'b1;
    return following == limit ? start : following[QUEUE_ADDR_BITS-1:0];
  endfunction

  // Write side
  logic [CLASSES-1:0] write_hit;
  logic [QUEUE_ADDR_BITS-1:0] write_address;
  logic [CLASSES-1:0][QUEUE_ADDR_BITS-1:0] write_pointer;

  always_comb begin
    write_address = '0;
    for (int class_index = 0; class_index < CLASSES; class_index++) begin
      write_hit[class_index] = link_valid && link_class == 2'(class_index);
      write_address |= write_pointer[class_index] & {QUEUE_ADDR_BITS{link_class == 2'(class_index)}};
    end
  end

  // Read side
  logic [QUEUE_ADDR_BITS-1:0] read_address;
  logic [CLASSES-1:0][QUEUE_ADDR_BITS-1:0] read_pointer;
  logic [CLASSES-1:0][QUEUE_ADDR_BITS-1:0] read_successor;

  always_comb begin
    read_address = '0;
    for (int class_index = 0; class_index < CLASSES; class_index++) begin
      read_address |= read_pointer[class_index] & {QUEUE_ADDR_BITS{read_launch[class_index]}};
    end
  end

  // SRAM pair, low and high halves of the flit
  noc_sram_64x64 u_sram_low (
    .clk(clk),
    .write_enable(link_valid),
    .write_address(write_address),
    .write_data(link_flit[FLIT_BITS/2-1:0]),
    .read_enable(|read_launch),
    .read_address(read_address),
    .read_data(read_data[FLIT_BITS/2-1:0])
  );

  noc_sram_64x64 u_sram_high (
    .clk(clk),
    .write_enable(link_valid),
    .write_address(write_address),
    .write_data(link_flit[FLIT_BITS-1:FLIT_BITS/2]),
    .read_enable(|read_launch),
    .read_address(read_address),
    .read_data(read_data[FLIT_BITS-1:FLIT_BITS/2])
  );

  // Last marks
  logic mark_clk;
  logic [QUEUE_DEPTH-1:0] last_mark;

  noc_clock_gate u_mark_gate (
    .clk(clk),
    .enable(link_valid),
    .test_enable(scan_en),
    .gated_clk(mark_clk)
  );

  always_ff @(posedge mark_clk) begin
    last_mark[write_address] <= link_last;
  end

  // Class queue pointers, counts and front marks
  logic [CLASSES-1:0][QUEUE_ADDR_BITS-1:0] count;

  always_ff @(posedge clk) begin
    if (!rst_n || !config_loaded) begin
      for (int class_index = 0; class_index < CLASSES; class_index++) begin
        write_pointer[class_index] <= range_start[class_index];
        read_pointer[class_index] <= range_start[class_index];
        read_successor[class_index] <= range_start[class_index] + 1'b1;
        count[class_index] <= '0;
        front_valid[class_index] <= 1'b0;
        front_last[class_index] <= 1'b0;
      end
    end else begin
      for (int class_index = 0; class_index < CLASSES; class_index++) begin
        if (write_hit[class_index]) begin
          write_pointer[class_index] <= advance(write_pointer[class_index], range_start[class_index], range_end[class_index]);
        end

        if (read_launch[class_index]) begin
          read_pointer[class_index] <= read_successor[class_index];
          read_successor[class_index] <= advance(read_successor[class_index], range_start[class_index], range_end[class_index]);
        end

        if (read_launch[class_index] && !write_hit[class_index]) begin
          count[class_index] <= count[class_index] - 1'b1;
        end else if (write_hit[class_index] && !read_launch[class_index]) begin
          count[class_index] <= count[class_index] + 1'b1;
        end

        // The entry behind the front was written on an earlier edge when the
        // count is two or more. Otherwise the new front can only be the flit
        // on the link now, so its mark bypasses the mark array.
        if (read_launch[class_index] && count[class_index] > 1) begin
          front_valid[class_index] <= 1'b1;
          front_last[class_index] <= last_mark[read_successor[class_index]];
        end else if (read_launch[class_index] || !front_valid[class_index]) begin
          front_valid[class_index] <= write_hit[class_index];
          front_last[class_index] <= link_last;
        end
      end
    end
  end

  // Credit return, one pulse per launched read
  logic [CLASSES-1:0] credit_pulse;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_pulse <= '0;
    end else begin
      credit_pulse <= read_launch;
    end
  end

  assign link_credit = credit_pulse & {CLASSES{rst_n}};

endmodule
