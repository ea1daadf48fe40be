// Late synchronizer resolution for the bench, bound into every noc_sync and switched on by +late_sync
module late_sync
  import noc_tb_pkg::*;
#(
  parameter int WIDTH = 1
) (
  input logic clk,
  input logic [WIDTH-1:0] stage1,
  input logic [WIDTH-1:0] stage2
);

  bit enabled = 0;
  logic [63:0] random_state;
  logic [WIDTH-1:0] delayed_out;

  // Stream of this instance, from the bench seed and its path
  initial begin
    int seed = 1;
    int stream = 0;
    string path = $sformatf("%m");
    enabled = $test$plusargs("late_sync");
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    for (int index = 0; index < path.len(); index++) stream = stream * 31 + int'(path[index]);
    random_state = random_seed(seed, 1000 + (stream & 32'hFFFF));
    if (enabled) begin
      $display("late_sync: %m resolves a cycle late at random");
      force noc_sync.sync_out = delayed_out;
    end
  end

  // Own copy of the second flop, which may keep its old value for one edge
  // The forced value is kept in a variable of this module because Verilator 5.046 did not update a forced value that
  // read an input port of the bound instance.
  always @(posedge clk) begin
    logic [63:0] draw;
    for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
      if (stage1[bit_index] !== stage2[bit_index] && enabled) begin
        random_state = random_step(random_state);
        draw = random_output(random_state);
        if (draw[63]) begin
          delayed_out[bit_index] <= stage2[bit_index];
        end else begin
          delayed_out[bit_index] <= stage1[bit_index];
        end
      end else begin
        delayed_out[bit_index] <= stage1[bit_index];
      end
    end
  end

endmodule

// A flattened netlist has no noc_sync, so there the bind finds no target and +late_sync changes nothing
bind noc_sync late_sync #(.WIDTH(WIDTH)) u_late_sync (.clk(clk), .stage1(stage1), .stage2(stage2));
