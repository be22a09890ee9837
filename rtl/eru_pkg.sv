// ERU shared definitions
package eru_pkg;

  // Sizing
  localparam int LANES = 4;

  // Detector geometry
  localparam int PIXELS = 242;
  localparam int COLUMNS = 22;
  localparam int ROWS = 11;

  // Input packet types
  localparam logic [3:0] PACKET_EVENT = 4'h1;
  localparam logic [3:0] PACKET_WRITE = 4'h2;
  localparam logic [3:0] PACKET_READ = 4'h3;

  // Output beat types
  localparam logic [3:0] RECORD_CONE = 4'h1;
  localparam logic [3:0] RECORD_RESPONSE = 4'h2;

  // Configuration targets
  localparam logic [3:0] TARGET_REGISTER = 4'h0;
  localparam logic [3:0] TARGET_DEPTH = 4'h1;
  localparam logic [3:0] TARGET_GAIN = 4'h2;

  // Register addresses
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_WEIGHT_SECOND = 12'h001;
  localparam logic [11:0] REG_WEIGHT_THIRD = 12'h002;
  localparam logic [11:0] REG_EVENTS_IN = 12'h010;
  localparam logic [11:0] REG_MALFORMED = 12'h011;
  localparam logic [11:0] REG_SPLIT_DROPS = 12'h012;
  localparam logic [11:0] REG_KINEMATIC_DROPS = 12'h013;
  localparam logic [11:0] REG_RECORDS_OUT = 12'h014;

  localparam logic [31:0] ID_VALUE = 32'h4552_5501;
  localparam logic [7:0] WEIGHT_RESET = 8'h40;

  // Entry kinds inside the core
  localparam logic [1:0] KIND_EVENT = 2'd0;
  localparam logic [1:0] KIND_WRITE = 2'd1;
  localparam logic [1:0] KIND_READ = 2'd2;

  // Electron rest energy in keV
  localparam int REST_ENERGY = 511;

  // Parser to splitter: one entry per whole packet
  typedef struct packed {
    logic [1:0] kind;
    logic [31:0] timestamp;
    logic [3:0] hit_count;
    logic [7:0][31:0] hits;
    logic [3:0] target;
    logic [11:0] address;
    logic [31:0] data;
  } parsed_entry_t;

  // One interaction after the splitter
  typedef struct packed {
    logic [7:0] pixel;
    logic [14:0] amplitude;
    logic [11:0] drift;
  } split_interaction_t;

  // Splitter to corrector
  typedef struct packed {
    logic [1:0] kind;
    logic [31:0] timestamp;
    logic [2:0] count;
    split_interaction_t [3:0] interactions;
    logic [3:0] target;
    logic [11:0] address;
    logic [31:0] data;
  } split_entry_t;

  // Staging word: five 32-bit words, word 0 in the low bits
  typedef logic [159:0] staged_entry_t;

  // Entry on the lane path, with the weights in force for it
  typedef struct packed {
    logic [7:0] weight_third;
    logic [7:0] weight_second;
    staged_entry_t entry;
  } lane_entry_t;

  // Output record: beats in send order, beat 0 in the low bits
  typedef struct packed {
    logic response;
    logic [2:0][63:0] beats;
  } record_t;

endpackage
