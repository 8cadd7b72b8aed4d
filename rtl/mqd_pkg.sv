// ----------------------------------------------------------------------------
// mqd_pkg.sv  Shared types and constants
// ----------------------------------------------------------------------------

package mqd_pkg;

  // Sizes
  localparam int SERIES_BITS  = 11;
  localparam int CLASS_BITS   = 8;
  localparam int BANK_BITS    = 3;
  localparam int BANKS        = 8;
  localparam int SESSION_BITS = 8;
  localparam int WINDOW       = 5;
  localparam int PARSE_SLOTS  = 2;

  // Message type of a mass quote
  localparam logic [7:0] MASS_QUOTE = 8'h51;

  // Dispositions
  localparam logic [2:0] DISP_ACCEPTED  = 3'd0;
  localparam logic [2:0] DISP_GAP       = 3'd1;
  localparam logic [2:0] DISP_DUPLICATE = 3'd2;
  localparam logic [2:0] DISP_CLOSED    = 3'd3;
  localparam logic [2:0] DISP_MALFORMED = 3'd4;

  // Entry status
  localparam logic [2:0] ST_ACCEPTED      = 3'd0;
  localparam logic [2:0] ST_DISABLED      = 3'd1;
  localparam logic [2:0] ST_BAND          = 3'd2;
  localparam logic [2:0] ST_SIZE          = 3'd3;
  localparam logic [2:0] ST_RANGE         = 3'd4;
  localparam logic [2:0] ST_CROSSED       = 3'd5;
  localparam logic [2:0] ST_NO_QUOTE      = 3'd6;
  localparam logic [2:0] ST_UNCORRECTABLE = 3'd7;

  // Parsed entry
  typedef struct packed {
    logic                   opening;
    logic                   last;
    logic [SERIES_BITS-1:0] series;
    logic [31:0]            bid_delta;
    logic [31:0]            ask_delta;
    logic [31:0]            bid_size;
    logic [31:0]            ask_size;
  } entry_t;

  // Parsed header
  typedef struct packed {
    logic [7:0]              mtype;
    logic [SESSION_BITS-1:0] session;
    logic [15:0]             count;
    logic [63:0]             seq;
  } header_t;

  // Parsed word, handed from the parser to the order sequencer
  typedef struct packed {
    logic                   header;
    header_t                hdr;
    logic [PARSE_SLOTS-1:0] entry_valid;
    entry_t [PARSE_SLOTS-1:0] entry;
  } word_t;

  // Header outcome from the sequence tracker
  typedef struct packed {
    logic [2:0]  disposition;
    logic [63:0] expected;
  } decision_t;

  // Quote record
  typedef struct packed {
    logic [6:0]  reserved;
    logic        quoted;
    logic [23:0] ask_size;
    logic [23:0] bid_size;
    logic [31:0] ask;
    logic [31:0] bid;
  } quote_t;

  // Limits row
  typedef struct packed {
    logic        enable;
    logic [6:0]  reserved;
    logic [23:0] max_size;
    logic [15:0] band;
    logic [15:0] tick;
  } limits_t;

  // Expanded entry
  typedef struct packed {
    logic                   valid;
    logic [2:0]             status;
    logic                   last;
    logic [SERIES_BITS-1:0] series;
    logic [23:0]            ask_size;
    logic [23:0]            bid_size;
    logic [31:0]            ask;
    logic [31:0]            bid;
  } expanded_t;

  // Descriptor word, low half
  typedef struct packed {
    logic        entry_word;
    logic [27:0] reserved;
    logic [2:0]  disposition;
    logic [63:0] seq;
    logic [15:0] count;
    logic [7:0]  mtype;
    logic [7:0]  session;
  } descriptor_t;

endpackage
