// Sizes, field positions and the records that pass between the units.
package asyut_pkg;

  // CACHE GEOMETRY
  localparam int PORTS = 4;
  localparam int BANKS = 4;
  localparam int WAYS = 2;
  localparam int SETS = 64;
  localparam int WORDS = 8;                  // 64-bit words in a line
  localparam int TAG_BITS = 18;
  localparam int LINE_BITS = 26;             // address bits 31:6
  localparam int SEQ_BITS = 3;               // eight responses in flight per port
  localparam int VB_LINES = 8;
  localparam int WB_LINES = 2;
  localparam int MISS_SHARE = 3;             // miss-queue entries per port in each bank
  localparam int CODE_BITS = 14;             // two 7-bit check fields per 64-bit word
  localparam int TAG_CODE_BITS = 6;

  // RESPONSE STATUS
  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_UNCORRECTABLE = 2'd1;

  // VICTIM BUFFER ENTRY STATES
  localparam logic [1:0] VB_FREE = 2'd0;
  localparam logic [1:0] VB_SPECULATIVE = 2'd1;
  localparam logic [1:0] VB_COMMITTED = 2'd2;

  // ERROR INJECTION TARGETS
  localparam logic [1:0] INJECT_TAG = 2'd0;
  localparam logic [1:0] INJECT_DATA = 2'd1;
  localparam logic [1:0] INJECT_CODE = 2'd2;

  // REQUEST FROM A PORT TO A BANK PIPELINE
  typedef struct packed {
    logic [1:0] port;
    logic [SEQ_BITS-1:0] seq;
    logic write;
    logic [31:3] addr;                       // word address
    logic [63:0] wdata;
    logic [7:0] be;
  } request_t;

  // RESPONSE FROM A BANK PIPELINE TO A PORT
  typedef struct packed {
    logic [1:0] port;
    logic [SEQ_BITS-1:0] seq;
    logic [63:0] rdata;
    logic [1:0] status;
  } response_t;

  // ONE-SHOT ERROR INJECTION, FROM THE CONTROL REGISTERS
  typedef struct packed {
    logic armed;
    logic [1:0] target;
    logic [1:0] bank;
    logic way;
    logic [6:0] bit_first;                   // bit flipped in the next write to the target
    logic [6:0] bit_second;
    logic flip_second;                       // flip bit_second as well
  } inject_t;

  // ECC AND ACCESS EVENTS, ONE PULSE PER CYCLE EACH
  typedef struct packed {
    logic hit;
    logic miss;
    logic writeback;
    logic corrected;
    logic uncorrectable;
    logic log_valid;                         // an error worth logging, with the fields below
    logic log_tag;                           // 1 tag word, 0 data word
    logic log_lost;                          // committed data lost
    logic [5:0] log_set;
    logic log_way;
    logic [31:3] log_addr;
  } bank_events_t;

  // MEMORY BIST COMMAND TO ONE BANK'S MACROS OR THE VICTIM BUFFER
  typedef struct packed {
    logic enable;                            // drives A_BIST_EN
    logic memory_enable;                     // A_BIST_MEN
    logic write;                             // A_BIST_WEN
    logic read;                              // A_BIST_REN
    logic [8:0] addr;
    logic pattern;                           // background bit, written to every data bit
    logic compare;                           // check the word read two cycles ago
    logic expect_pattern;
  } bist_command_t;

  function automatic logic [1:0] bank_of(input logic [31:3] addr);
    return addr[7:6];
  endfunction

  function automatic logic [5:0] set_of(input logic [31:3] addr);
    return addr[13:8];
  endfunction

  function automatic logic [LINE_BITS-1:0] line_of(input logic [31:3] addr);
    return addr[31:6];
  endfunction

endpackage
