// Configuration word and error bits shared by the two sides of the register crossing.
package rae_top_pkg;

  // ERR_STATUS BITS
  localparam int ERR_FORMAT     = 0;
  localparam int ERR_MEMORY     = 1;
  localparam int ERR_OVERLENGTH = 2;

  // CONFIGURATION WORD, 18 bits
  typedef struct packed {
    logic [2:0] clear;      // ERR_STATUS bits to clear
    logic [2:0] awprot;
    logic [2:0] arprot;
    logic [3:0] awcache;
    logic [3:0] arcache;
    logic       enable;
  } config_t;

  // STAGING QUEUE
  localparam int STAGING_DEPTH = 8;

  // COUNTERS, in register order from 0x020
  localparam int COUNTERS          = 8;
  localparam int CNT_FLITS_IN      = 0;
  localparam int CNT_RECORDS_IN    = 1;
  localparam int CNT_DROPPED       = 2;
  localparam int CNT_BATCHES_DONE  = 3;
  localparam int CNT_REPLY_FLITS   = 4;
  localparam int CNT_LINES_READ    = 5;
  localparam int CNT_LINES_WRITTEN = 6;
  localparam int CNT_MEM_ERRORS    = 7;

endpackage
