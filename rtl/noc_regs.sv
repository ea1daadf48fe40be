// Register port on cfg_clk
//
// Software writes the staged registers and then COMMIT, which copies them into the committed set, and noc_cfg_cdc moves
// that set into the fabric. Registers of this domain answer one cycle after the access is taken, except a COMMIT that
// arrives while an earlier commit or any other move is in progress, which waits for it. Fabric status reads go through
// noc_cfg_cdc and answer a few cycles later, or with 0 while the fabric is not configured.
module noc_regs
  import noc_pkg::*;
#(
  parameter int FLOWS = 16
) (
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

  // Register numbers
  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_COMMIT = 8'h01;
  localparam logic [7:0] ADDRESS_STATUS = 8'h02;
  localparam logic [7:0] ADDRESS_WINDOW = 8'h03;
  localparam logic [7:0] ADDRESS_THRESHOLD = 8'h04;
  localparam logic [7:0] ADDRESS_ROOT_WEIGHT = 8'h05;
  localparam logic [7:0] ADDRESS_MC_CREDITS = 8'h06;
  localparam logic [7:0] ADDRESS_TOKEN_LIMIT = 8'h07;
  localparam logic [7:0] ADDRESS_QUEUE_WEIGHT = 8'h08;
  localparam logic [7:0] ADDRESS_PARTITION = 8'h10;
  localparam logic [31:0] ID_VALUE = {16'h484E, 16'(FLOWS)};

  logic ack_register;
  logic [31:0] read_register;
  logic [31:0] register_word;
  logic read_waiting;
  logic [7:0] read_address;
  logic commit_loading;
  logic commit_waiting;
  logic partition_refused;
  logic [WINDOW_BITS-1:0] staged_window;
  logic [THRESHOLD_BITS-1:0] staged_threshold;
  logic [BACKBONES-1:0][WEIGHT_BITS-1:0] staged_root_weight;
  logic [BACKBONES-1:0][1:0][CLASSES-1:0][WEIGHT_BITS-1:0] staged_queue_weight;
  logic [2*BACKBONES-1:0][CLASSES-1:0][QUEUE_ADDR_BITS:0] staged_partition;
  logic [BACKBONES-1:0][TOKEN_BITS-1:0] staged_token_limit;
  logic [MC_CREDIT_BITS-1:0] staged_mc_credits;
  noc_config_t staged;
  noc_config_t committed;

  logic move_active;
  logic move_begin;
  logic commit_done;
  logic read_done;
  logic [31:0] read_data;
  logic fabric_configured;

  // Access decode
  logic take;
  logic write_take;
  logic commit_address;
  logic commit_free;
  logic commit_take;
  logic status_address;
  logic status_take;
  logic register_done;
  logic partition_address;
  logic partition_legal;
  logic [QUEUE_ADDR_BITS:0] class0_size;
  logic [QUEUE_ADDR_BITS:0] class1_size;
  logic [QUEUE_ADDR_BITS:0] class2_size;
  logic [QUEUE_ADDR_BITS+2:0] size_sum;
  logic [MC_CREDIT_BITS-1:0] credits_written;

  assign take = cfg_req && !ack_register && !read_waiting;
  assign write_take = take && cfg_write;
  assign commit_address = cfg_addr == ADDRESS_COMMIT;
  // The committed set must not change under a move request, including one that goes out on this edge
  assign commit_free = !commit_waiting && !move_active && !move_begin;
  assign commit_take = write_take && commit_address && commit_free;
  assign status_address = cfg_addr == 8'h20 || cfg_addr == 8'h21 || (cfg_addr >= 8'h24 && cfg_addr <= 8'h26)
      || (cfg_addr >= 8'h40 && cfg_addr <= 8'h9F);
  assign status_take = take && !cfg_write && status_address;
  assign register_done = take && (cfg_write ? !commit_address || commit_free : !status_address);

  // Partition check
  assign partition_address = cfg_addr >= ADDRESS_PARTITION && cfg_addr < ADDRESS_PARTITION + 8'(2 * BACKBONES);
  assign class0_size = cfg_wdata[QUEUE_ADDR_BITS:0];
  assign class1_size = cfg_wdata[8+QUEUE_ADDR_BITS:8];
  assign class2_size = cfg_wdata[16+QUEUE_ADDR_BITS:16];
  assign size_sum = 9'(class0_size) + 9'(class1_size) + 9'(class2_size);
  assign partition_legal = class0_size >= 7'(MIN_PARTITION) && class1_size >= 7'(MIN_PARTITION)
      && class2_size >= 7'(MIN_PARTITION) && size_sum == 9'(QUEUE_DEPTH);

  // A credit count of 0 would stall the controller port for good
  assign credits_written = cfg_wdata[MC_CREDIT_BITS-1:0] == '0 ? MC_CREDIT_BITS'(1) : cfg_wdata[MC_CREDIT_BITS-1:0];

  // Port handshake
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      ack_register <= 1'b0;
      read_waiting <= 1'b0;
      commit_loading <= 1'b0;
      commit_waiting <= 1'b0;
    end else begin
      ack_register <= register_done || read_done;
      read_waiting <= status_take || (read_waiting && !read_done);
      commit_loading <= commit_take;
      commit_waiting <= commit_take || (commit_waiting && !commit_done);
    end
  end

  assign cfg_ack = ack_register && cfg_rst_n;
  assign cfg_rdata = read_register;

  // Read data and fabric status address
  always_ff @(posedge cfg_clk) begin
    if (register_done) begin
      read_register <= register_word;
    end else if (read_done) begin
      read_register <= read_data;
    end
    if (status_take) begin
      read_address <= cfg_addr;
    end
  end

  // Staged registers
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      staged_window <= DEFAULT_WINDOW;
      staged_threshold <= DEFAULT_THRESHOLD;
      staged_root_weight <= {DEFAULT_ROOT_WEIGHT_B2, DEFAULT_ROOT_WEIGHT_B1, DEFAULT_ROOT_WEIGHT_B0};
      staged_mc_credits <= DEFAULT_MC_CREDITS;
      for (int backbone = 0; backbone < BACKBONES; backbone++) begin
        staged_token_limit[backbone] <= DEFAULT_TOKEN_LIMIT;
        staged_queue_weight[backbone] <= {2{DEFAULT_CLASS2_WEIGHT, DEFAULT_CLASS1_WEIGHT, DEFAULT_CLASS0_WEIGHT}};
      end
      for (int queue = 0; queue < 2 * BACKBONES; queue++) begin
        staged_partition[queue] <= {DEFAULT_CLASS2_SIZE, DEFAULT_CLASS1_SIZE, DEFAULT_CLASS0_SIZE};
      end
    end else if (write_take) begin
      case (cfg_addr)
        ADDRESS_WINDOW: staged_window <= cfg_wdata[WINDOW_BITS-1:0];
        ADDRESS_THRESHOLD: staged_threshold <= cfg_wdata[THRESHOLD_BITS-1:0];
        ADDRESS_ROOT_WEIGHT: staged_root_weight <= cfg_wdata[BACKBONES*WEIGHT_BITS-1:0];
        ADDRESS_MC_CREDITS: staged_mc_credits <= credits_written;
        default: ;
      endcase
      for (int backbone = 0; backbone < BACKBONES; backbone++) begin
        if (cfg_addr == ADDRESS_TOKEN_LIMIT) begin
          staged_token_limit[backbone] <= cfg_wdata[8*backbone +: TOKEN_BITS];
        end
        if (cfg_addr == ADDRESS_QUEUE_WEIGHT + 8'(backbone)) begin
          staged_queue_weight[backbone] <= cfg_wdata[2*CLASSES*WEIGHT_BITS-1:0];
        end
      end
      for (int queue = 0; queue < 2 * BACKBONES; queue++) begin
        if (cfg_addr == ADDRESS_PARTITION + 8'(queue) && partition_legal) begin
          staged_partition[queue] <= {class2_size, class1_size, class0_size};
        end
      end
    end
  end

  assign staged.window = staged_window;
  assign staged.threshold = staged_threshold;
  assign staged.root_weight = staged_root_weight;
  assign staged.queue_weight = staged_queue_weight;
  assign staged.partition = staged_partition;
  assign staged.token_limit = staged_token_limit;
  assign staged.mc_credits = staged_mc_credits;

  // Refused partition writes
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      partition_refused <= 1'b0;
    end else if (write_take && partition_address && !partition_legal) begin
      partition_refused <= 1'b1;
    end else if (write_take && cfg_addr == ADDRESS_STATUS && cfg_wdata[0]) begin
      partition_refused <= 1'b0;
    end
  end

  // Committed set
  // It loads the cycle after COMMIT. A configuration reset reaches it through the staged registers one edge later, and
  // waits for a move request to fall so that the fabric never samples it as it changes.
  logic committed_clk;

  noc_clock_gate u_committed_gate (
    .clk(cfg_clk),
    .enable(commit_loading || (!cfg_rst_n && !move_active)),
    .test_enable(scan_en),
    .gated_clk(committed_clk)
  );

  always_ff @(posedge committed_clk) begin
    committed <= staged;
  end

  // Register read mux
  logic [2*BACKBONES-1:0][31:0] partition_word;

  for (genvar queue = 0; queue < 2 * BACKBONES; queue++) begin : g_partition_word
    assign partition_word[queue] = {9'd0, staged_partition[queue][2], 1'b0, staged_partition[queue][1], 1'b0,
        staged_partition[queue][0]};
  end

  always_comb begin
    register_word = '0;
    case (cfg_addr)
      ADDRESS_ID: register_word = ID_VALUE;
      ADDRESS_STATUS: register_word[2:0] = {fabric_configured, commit_waiting, partition_refused};
      ADDRESS_WINDOW: register_word[WINDOW_BITS-1:0] = staged_window;
      ADDRESS_THRESHOLD: register_word[THRESHOLD_BITS-1:0] = staged_threshold;
      ADDRESS_ROOT_WEIGHT: register_word[BACKBONES*WEIGHT_BITS-1:0] = staged_root_weight;
      ADDRESS_MC_CREDITS: register_word[MC_CREDIT_BITS-1:0] = staged_mc_credits;
      default: ;
    endcase
    for (int backbone = 0; backbone < BACKBONES; backbone++) begin
      if (cfg_addr == ADDRESS_TOKEN_LIMIT) begin
        register_word[8*backbone +: TOKEN_BITS] = staged_token_limit[backbone];
      end
      if (cfg_addr == ADDRESS_QUEUE_WEIGHT + 8'(backbone)) begin
        register_word[2*CLASSES*WEIGHT_BITS-1:0] = staged_queue_weight[backbone];
      end
    end
    for (int queue = 0; queue < 2 * BACKBONES; queue++) begin
      if (cfg_addr == ADDRESS_PARTITION + 8'(queue)) begin
        register_word = partition_word[queue];
      end
    end
  end

  // Crossing into the fabric
  noc_cfg_cdc u_cdc (
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .committed(committed),
    .commit_waiting(commit_waiting),
    .commit_loading(commit_loading),
    .move_active(move_active),
    .move_begin(move_begin),
    .commit_done(commit_done),
    .read_waiting(read_waiting),
    .read_address(read_address),
    .read_done(read_done),
    .read_data(read_data),
    .fabric_configured(fabric_configured),
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .fabric_config(fabric_config),
    .config_loaded(config_loaded),
    .status_select(status_select),
    .status_word(status_word)
  );

endmodule
