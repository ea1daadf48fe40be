// Bench constants from the interface document, and the random and failure functions of the bench
package noc_tb_pkg;

  // Sizes
  localparam int PORTS = 12;
  localparam int GROUPS = 3;
  localparam int BACKBONES = 3;
  localparam int FLOW_FIELD_VALUES = 8;

  // Request head fields
  localparam int ADDR_LSB = 0;
  localparam int LEN_LSB = 40;
  localparam int WRITE_BIT = 44;
  localparam int FLOW_LSB = 48;
  localparam int URGENT_BIT = 51;
  localparam int SOURCE_LSB = 52;
  localparam int USER_LSB = 56;

  // Register numbers
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_COMMIT = 8'h01;
  localparam logic [7:0] REG_STATUS = 8'h02;
  localparam logic [7:0] REG_WINDOW = 8'h03;
  localparam logic [7:0] REG_THRESHOLD = 8'h04;
  localparam logic [7:0] REG_ROOT_WEIGHT = 8'h05;
  localparam logic [7:0] REG_MC_CREDITS = 8'h06;
  localparam logic [7:0] REG_TOKEN_LIMIT = 8'h07;
  localparam logic [7:0] REG_QUEUE_WEIGHT_B0 = 8'h08;
  localparam logic [7:0] REG_PARTITION_Q0 = 8'h10;
  localparam logic [7:0] REG_GAP = 8'h20;
  localparam logic [7:0] REG_UNKNOWN_ID = 8'h21;
  localparam logic [7:0] REG_TOKENS_B0 = 8'h24;
  localparam logic [7:0] REG_FLOW_BASE = 8'h40;

  // Register reset values
  localparam logic [31:0] ID_MARK = 32'h484E_0000;
  localparam logic [31:0] DEFAULT_WINDOW = 32'd1024;
  localparam logic [31:0] DEFAULT_THRESHOLD = 32'd4;
  localparam logic [31:0] DEFAULT_ROOT_WEIGHT = 32'h124;
  localparam logic [31:0] DEFAULT_MC_CREDITS = 32'd8;
  localparam logic [31:0] DEFAULT_TOKEN_LIMIT = 32'h04_0404;
  localparam logic [31:0] DEFAULT_QUEUE_WEIGHT = 32'h14_8148;
  localparam logic [31:0] DEFAULT_PARTITION = 32'h10_1818;

  // FLOW status bits
  localparam logic [7:0] FLOW_ACTIVE = 8'h01;
  localparam logic [7:0] FLOW_URGENT = 8'h02;
  localparam logic [7:0] FLOW_HIGHER_TOKEN = 8'h04;
  localparam logic [7:0] FLOW_LOWER_TOKEN = 8'h08;
  localparam logic [7:0] FLOW_LOWER_LINK = 8'h10;
  localparam logic [7:0] FLOW_CLASS_1 = 8'h20;
  localparam logic [7:0] FLOW_CLASS_2 = 8'h40;
  localparam logic [7:0] FLOW_DRAINING = 8'h80;

  // Requester packet, as queued by a test
  typedef struct {
    bit write;
    int len;
    int flow;
    bit urgent;
    logic [39:0] addr;
    int gap_after;
    int gap_cycles;
  } packet_t;

  // Response job held by the controller model
  typedef struct {
    logic [6:0] id;
    int beats;
    longint due;
  } response_job_t;

  // xorshift64*: the bench keeps its own generators so that a run does not depend on $urandom
  function automatic logic [63:0] random_step(logic [63:0] state);
    logic [63:0] next = state;
    next = next ^ (next >> 12);
    next = next ^ (next << 25);
    next = next ^ (next >> 27);
    return next;
  endfunction

  function automatic logic [63:0] random_output(logic [63:0] state);
    return state * 64'h2545_F491_4F6C_DD1D;
  endfunction

  function automatic logic [63:0] random_seed(int seed, int stream);
    logic [63:0] state = 64'h9E37_79B9_7F4A_7C15 * (64'(seed) * 64'd131 + 64'(stream) + 64'd1);
    return (state == 0) ? 64'd1 : state;
  endfunction

  // Every failure ends the run here. Processes of the same time step still run after
  // $finish, so only the first failure is reported.
  bit bench_finished = 0;

  task automatic bench_fail(string run, longint cycle, string message);
    if (bench_finished) return;
    bench_finished = 1;
    $display("BENCH ERROR [%s] cycle %0d: %s", run, cycle, message);
    $display("BENCH FAIL");
    $finish;
  endtask

endpackage
