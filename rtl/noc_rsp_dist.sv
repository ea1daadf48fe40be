// The response distributor takes flits from the east pins into a two-entry
// buffer, with entry 0 as the head and ready registered as "entry 1 empty".
// Entry 0 moves into the output register of the group named by its port as
// soon as that register is free or being taken, so flits leave in the order
// they arrived. Flits for ports 12 to 15 leave entry 0 at once and are counted.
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

  logic entry0_valid;
  logic entry1_valid;
  logic [FLIT_BITS-1:0] entry0_flit;
  logic [FLIT_BITS-1:0] entry1_flit;
  logic entry0_last;
  logic entry1_last;
  logic [MC_ID_BITS-1:0] entry0_id;
  logic [MC_ID_BITS-1:0] entry1_id;

  logic [GROUPS-1:0] group_valid;
  logic [GROUPS-1:0] group_free;
  logic [GROUPS-1:0] route;
  logic unknown;
  logic accept;
  logic pop;

  // Input handshake
  assign mc_rsp_ready = !entry1_valid && config_loaded && rst_n;
  assign accept = mc_rsp_valid && !entry1_valid && config_loaded;

  // Routing of entry 0, group = port / 4
  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      route[group] = entry0_valid && entry0_id[MC_ID_BITS-1:MC_ID_BITS-2] == 2'(group);
    end
  end

  assign unknown = entry0_id[MC_ID_BITS-1:MC_ID_BITS-2] == 2'(GROUPS);
  assign group_free = ~group_valid | rsp_ready;
  assign pop = entry0_valid && (unknown || |(route & group_free));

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
      entry0_flit <= entry1_valid ? entry1_flit : mc_rsp_flit;
      entry0_last <= entry1_valid ? entry1_last : mc_rsp_last;
      entry0_id <= entry1_valid ? entry1_id : mc_rsp_id;
    end
    if (!entry1_valid) begin
      entry1_flit <= mc_rsp_flit;
      entry1_last <= mc_rsp_last;
      entry1_id <= mc_rsp_id;
    end
  end

  // Group output registers. A free register copies entry 0 whatever its
  // route, and only its valid bit says whether the flit was meant for it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_valid <= '0;
    end else begin
      group_valid <= route | (group_valid & ~rsp_ready);
    end
  end

  always_ff @(posedge clk) begin
    for (int group = 0; group < GROUPS; group++) begin
      if (group_free[group]) begin
        rsp_flit[group] <= entry0_flit;
        rsp_last[group] <= entry0_last;
        rsp_id[group] <= entry0_id[RSP_ID_BITS-1:0];
      end
    end
  end

  assign rsp_valid = group_valid & {GROUPS{rst_n}};

  // Discarded flits, saturating count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unknown_id_count <= '0;
    end else if (entry0_valid && unknown && unknown_id_count != '1) begin
      unknown_id_count <= unknown_id_count + 1'b1;
    end
  end

endmodule
