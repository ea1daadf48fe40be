// Shared sizes, flit fields and configuration record
package noc_pkg;

  // Sizes
  localparam int PORTS = 12;
  localparam int GROUPS = 3;
  localparam int BACKBONES = 3;
  localparam int FLIT_BITS = 128;
  localparam int CLASSES = 3;
  localparam int QUEUE_DEPTH = 64;
  localparam int QUEUE_ADDR_BITS = 6;
  localparam int MIN_PARTITION = 8;
  localparam int TOKEN_BITS = 5;
  localparam int MC_CREDIT_BITS = 6;
  localparam int WEIGHT_BITS = 4;
  localparam int WINDOW_BITS = 16;
  localparam int THRESHOLD_BITS = 8;
  localparam int PACKET_NUMBER_BITS = 8;

  // Request head flit fields
  localparam int HEAD_ADDR_LSB = 0;
  localparam int HEAD_ADDR_MSB = 39;
  localparam int HEAD_LEN_LSB = 40;
  localparam int HEAD_LEN_MSB = 42;
  localparam int HEAD_WRITE_BIT = 44;
  localparam int HEAD_FLOW_LSB = 48;
  localparam int HEAD_FLOW_MSB = 50;
  localparam int HEAD_URGENT_BIT = 51;
  localparam int HEAD_SOURCE_LSB = 52;
  localparam int HEAD_SOURCE_MSB = 55;

  // Response ids
  localparam int MC_ID_BITS = 7;
  localparam int RSP_ID_BITS = 5;
  localparam int FLOW_FIELD_BITS = 3;

  // Token messages, satellite to backbone
  localparam logic TOKEN_CLAIM = 1'b0;
  localparam logic TOKEN_RELEASE = 1'b1;

  // Configuration as the fabric sees it
  typedef struct packed {
    logic [WINDOW_BITS-1:0] window;
    logic [THRESHOLD_BITS-1:0] threshold;
    logic [BACKBONES-1:0][WEIGHT_BITS-1:0] root_weight;
    logic [BACKBONES-1:0][1:0][CLASSES-1:0][WEIGHT_BITS-1:0] queue_weight;
    logic [BACKBONES-1:0][1:0][CLASSES-1:0][QUEUE_ADDR_BITS:0] partition;
    logic [BACKBONES-1:0][TOKEN_BITS-1:0] token_limit;
    logic [MC_CREDIT_BITS-1:0] mc_credits;
  } noc_config_t;

  // Register defaults
  localparam logic [WINDOW_BITS-1:0] DEFAULT_WINDOW = 16'd1024;
  localparam logic [THRESHOLD_BITS-1:0] DEFAULT_THRESHOLD = 8'd4;
  localparam logic [WEIGHT_BITS-1:0] DEFAULT_ROOT_WEIGHT_B0 = 4'd4;
  localparam logic [WEIGHT_BITS-1:0] DEFAULT_ROOT_WEIGHT_B1 = 4'd2;
  localparam logic [WEIGHT_BITS-1:0] DEFAULT_ROOT_WEIGHT_B2 = 4'd1;
  localparam logic [WEIGHT_BITS-1:0] DEFAULT_CLASS0_WEIGHT = 4'd8;
  localparam logic [WEIGHT_BITS-1:0] DEFAULT_CLASS1_WEIGHT = 4'd4;
  localparam logic [WEIGHT_BITS-1:0] DEFAULT_CLASS2_WEIGHT = 4'd1;
  localparam logic [QUEUE_ADDR_BITS:0] DEFAULT_CLASS0_SIZE = 7'd24;
  localparam logic [QUEUE_ADDR_BITS:0] DEFAULT_CLASS1_SIZE = 7'd24;
  localparam logic [QUEUE_ADDR_BITS:0] DEFAULT_CLASS2_SIZE = 7'd16;
  localparam logic [TOKEN_BITS-1:0] DEFAULT_TOKEN_LIMIT = 5'd4;
  localparam logic [MC_CREDIT_BITS-1:0] DEFAULT_MC_CREDITS = 6'd8;

endpackage
