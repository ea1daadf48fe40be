// Configuration and status crossing between cfg_clk and clk
//
// We move the committed set into the fabric's shadow registers, and carry fabric status reads, over one four-phase
// handshake. The register side raises move_request or read_request with its data already stable for a cycle, the fabric
// acts on the synchronized rising edge and raises acknowledge, and the register side then drops the request and opens the
// channel again once acknowledge has fallen. The fabric also reports config_loaded and config_wanted (out of reset and
// waiting for a move), and the register side starts a move on its own whenever config_wanted is seen.
//
// Reset behaviour. A fabric reset sets request_seen, so the fabric ignores a request that is still high and waits for it
// to fall. The register side sees the fabric go down through config_loaded and config_wanted, drops its request (a read
// then returns 0), and a fresh move follows once config_wanted is seen. A configuration reset drops the request at once,
// and noc_regs holds the committed set for one more cfg_clk cycle. The fabric acts on a request, or on its fall, within
// three clk cycles, so we rely on clk being at least four times faster than cfg_clk: every request is then seen high and
// low again, and no acknowledge of an old request reaches the register side after the next request goes out.
module noc_cfg_cdc
  import noc_pkg::*;
(
  // Register side
  input  logic cfg_clk,
  input  logic cfg_rst_n,
  input  noc_config_t committed,
  input  logic commit_waiting,
  input  logic commit_loading,
  output logic move_active,
  output logic move_begin,
  output logic commit_done,
  input  logic read_waiting,
  input  logic [7:0] read_address,
  output logic read_done,
  output logic [31:0] read_data,
  output logic fabric_configured,
  // Fabric side
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  output noc_config_t fabric_config,
  output logic config_loaded,
  output logic [7:0] status_select,
  input  logic [31:0] status_word
);

  logic move_request;
  logic read_request;
  logic acknowledge_synced;
  logic loaded_synced;
  logic wanted_synced;
  logic fabric_down;
  logic channel_free;
  logic read_begin;
  logic move_end;

  logic move_synced;
  logic read_synced;
  logic request_synced;
  logic request_seen;
  logic move_start;
  logic read_start;
  logic move_step;
  logic read_step;
  logic acknowledge;
  logic config_wanted;
  logic [31:0] status_holding;

  // Fabric state seen from cfg_clk
  noc_sync u_acknowledge_sync (
    .clk(cfg_clk),
    .async_in(acknowledge),
    .sync_out(acknowledge_synced)
  );

  noc_sync u_loaded_sync (
    .clk(cfg_clk),
    .async_in(config_loaded),
    .sync_out(loaded_synced)
  );

  noc_sync u_wanted_sync (
    .clk(cfg_clk),
    .async_in(config_wanted),
    .sync_out(wanted_synced)
  );

  assign fabric_configured = loaded_synced;
  assign fabric_down = !loaded_synced && !wanted_synced;

  // Request side of the handshake
  // The committed set loads while commit_loading is high, so a move waits one cycle for it to settle.
  assign channel_free = !move_request && !read_request && !acknowledge_synced && !commit_loading;
  assign move_begin = channel_free && (wanted_synced || (commit_waiting && loaded_synced));
  assign read_begin = channel_free && !move_begin && read_waiting && loaded_synced;
  assign move_end = move_request && (acknowledge_synced || fabric_down);
  assign read_done = read_waiting && (!loaded_synced || (read_request && acknowledge_synced));
  assign commit_done = move_end || fabric_down;
  assign move_active = move_request;

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      move_request <= 1'b0;
      read_request <= 1'b0;
    end else begin
      move_request <= move_begin || (move_request && !move_end);
      read_request <= read_begin || (read_request && !read_done);
    end
  end

  // Read data, held in the fabric until the request falls
  // A fabric that was reset answers a read only after config_loaded has fallen, so the register side sees the fall no
  // later than the acknowledge and returns 0.
  assign read_data = loaded_synced ? status_holding : '0;

  // Requests seen from clk
  noc_sync u_move_sync (
    .clk(clk),
    .async_in(move_request),
    .sync_out(move_synced)
  );

  noc_sync u_read_sync (
    .clk(clk),
    .async_in(read_request),
    .sync_out(read_synced)
  );

  assign request_synced = move_synced || read_synced;
  assign move_start = move_synced && !request_seen;
  assign read_start = read_synced && !request_seen;

  // Answer side of the handshake
  // config_loaded rises one cycle after the shadow registers load, so that counters loading while it is low take the new
  // reset-applied values.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_seen <= 1'b1;
      move_step <= 1'b0;
      read_step <= 1'b0;
      acknowledge <= 1'b0;
      config_loaded <= 1'b0;
      config_wanted <= 1'b0;
    end else begin
      request_seen <= request_synced;
      move_step <= move_start;
      read_step <= read_start;
      acknowledge <= request_synced && (acknowledge || move_step || read_step);
      config_loaded <= config_loaded || move_step;
      config_wanted <= !config_loaded && !request_synced;
    end
  end

  // Shadow registers
  logic live_clk;
  logic applied_clk;
  logic [WINDOW_BITS-1:0] shadow_window;
  logic [THRESHOLD_BITS-1:0] shadow_threshold;
  logic [BACKBONES-1:0][WEIGHT_BITS-1:0] shadow_root_weight;
  logic [BACKBONES-1:0][1:0][CLASSES-1:0][WEIGHT_BITS-1:0] shadow_queue_weight;
  logic [BACKBONES-1:0][1:0][CLASSES-1:0][QUEUE_ADDR_BITS:0] shadow_partition;
  logic [BACKBONES-1:0][TOKEN_BITS-1:0] shadow_token_limit;
  logic [MC_CREDIT_BITS-1:0] shadow_mc_credits;

  noc_clock_gate u_live_gate (
    .clk(clk),
    .enable(move_start),
    .test_enable(scan_en),
    .gated_clk(live_clk)
  );

  noc_clock_gate u_applied_gate (
    .clk(clk),
    .enable(move_start && !config_loaded),
    .test_enable(scan_en),
    .gated_clk(applied_clk)
  );

  always_ff @(posedge live_clk) begin
    shadow_window <= committed.window;
    shadow_threshold <= committed.threshold;
    shadow_root_weight <= committed.root_weight;
    shadow_queue_weight <= committed.queue_weight;
  end

  // Reset-applied fields load only on the first move after a fabric reset
  always_ff @(posedge applied_clk) begin
    shadow_partition <= committed.partition;
    shadow_token_limit <= committed.token_limit;
    shadow_mc_credits <= committed.mc_credits;
  end

  assign fabric_config.window = shadow_window;
  assign fabric_config.threshold = shadow_threshold;
  assign fabric_config.root_weight = shadow_root_weight;
  assign fabric_config.queue_weight = shadow_queue_weight;
  assign fabric_config.partition = shadow_partition;
  assign fabric_config.token_limit = shadow_token_limit;
  assign fabric_config.mc_credits = shadow_mc_credits;

  // Status select and holding register
  always_ff @(posedge clk) begin
    if (read_start) begin
      status_select <= read_address;
    end
    if (read_step) begin
      status_holding <= status_word;
    end
  end

endmodule
