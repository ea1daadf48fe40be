// The root picks one backbone output buffer each cycle by weighted
// round-robin, checks the controller credit count, pops the flit and registers
// it onto the east port. A granted head locks the root onto its backbone until
// the last flit, and every last flit is reported as a retire event.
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

  logic [1:0] turn;
  logic [WEIGHT_BITS-1:0] run;
  logic locked;
  logic [1:0] lock_backbone;
  logic [MC_CREDIT_BITS-1:0] credits;
  logic credit_return;
  logic send_valid;

  logic [BACKBONES-1:0] eligible;
  logic [1:0] select;
  logic grant;
  logic [WEIGHT_BITS-1:0] run_next;

  // Candidates, only the locked backbone while a packet is open
  always_comb begin
    for (int backbone = 0; backbone < BACKBONES; backbone++) begin
      eligible[backbone] = in_valid[backbone] && (!locked || lock_backbone == 2'(backbone));
    end
  end

  // Round-robin from the backbone whose turn it is
  always_comb begin
    logic [2:0] candidate;
    select = turn;
    for (int step = BACKBONES - 1; step >= 0; step--) begin
      candidate = 3'(turn) + 3'(step);
      if (candidate >= 3'(BACKBONES)) begin
        candidate = candidate - 3'(BACKBONES);
      end
      if (eligible[candidate[1:0]]) begin
        select = candidate[1:0];
      end
    end
  end

  assign grant = |eligible && credits != '0;

  always_comb begin
    in_pop = '0;
    in_pop[select] = grant;
  end

  // Packets in a row for the selected backbone. A weight of 0 needs no
  // special case here, because a run of one already reaches it.
  assign run_next = (select == turn ? run : '0) + 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn <= '0;
      run <= '0;
      locked <= 1'b0;
    end else if (grant) begin
      locked <= !in_last[select];
      if (in_head[select]) begin
        if (run_next >= root_weight[select]) begin
          turn <= select == 2'(BACKBONES - 1) ? '0 : select + 1'b1;
          run <= '0;
        end else begin
          turn <= select;
          run <= run_next;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (grant) begin
      lock_backbone <= select;
    end
  end

  // Controller credits, reloaded until the configuration is in
  always_ff @(posedge clk) begin
    credit_return <= mc_req_credit;
  end

  always_ff @(posedge clk) begin
    if (!config_loaded) begin
      credits <= mc_credits;
    end else begin
      credits <= credits - MC_CREDIT_BITS'(grant) + MC_CREDIT_BITS'(credit_return);
    end
  end

  // East output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_valid <= 1'b0;
    end else begin
      send_valid <= grant;
    end
  end

  always_ff @(posedge clk) begin
    mc_req_flit <= in_flit[select];
    mc_req_last <= in_last[select];
  end

  assign mc_req_valid = send_valid && rst_n;

  // Retire events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retire_valid <= 1'b0;
    end else begin
      retire_valid <= grant && in_last[select];
    end
  end

  always_ff @(posedge clk) begin
    retire_backbone <= select;
    retire_link <= in_link[select];
    retire_class <= in_class[select];
  end

endmodule
