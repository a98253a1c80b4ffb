`timescale 1ns / 1ps

package rae_tb_pkg;

  // FORMATS
  typedef bit [127:0] record_t;
  typedef bit [511:0] flit_t;

  typedef struct {
    flit_t      data;
    bit         last;
    bit [15:0]  tag;
    int         records;       // non-empty records, for the rate
    int         pause;         // idle cycles before the flit is offered
  } rx_flit_t;

  localparam bit [31:0] ID_VALUE = 32'h5241_4501;

  localparam bit [11:0] REG_ID              = 12'h000;
  localparam bit [11:0] REG_CTRL            = 12'h004;
  localparam bit [11:0] REG_AXI_ATTR        = 12'h008;
  localparam bit [11:0] REG_STATUS          = 12'h00C;
  localparam bit [11:0] REG_ERR_STATUS      = 12'h010;
  localparam bit [11:0] REG_IRQ_ENABLE      = 12'h014;
  localparam bit [11:0] REG_FLITS_IN        = 12'h020;
  localparam bit [11:0] REG_RECORDS_IN      = 12'h024;
  localparam bit [11:0] REG_RECORDS_DROPPED = 12'h028;
  localparam bit [11:0] REG_BATCHES_DONE    = 12'h02C;
  localparam bit [11:0] REG_REPLY_FLITS     = 12'h030;
  localparam bit [11:0] REG_LINES_READ      = 12'h034;
  localparam bit [11:0] REG_LINES_WRITTEN   = 12'h038;
  localparam bit [11:0] REG_MEM_ERRORS      = 12'h03C;

  localparam bit [14:0] ATTR_RESET = 15'h0033;
  localparam bit [14:0] ATTR_MASK  = 15'h77FF;

  // BENCH SETTINGS
  localparam int CORE_RESET_CYCLES = 8;   // shortest core reset allowed
  int  read_latency = 96;
  int  write_latency = 96;
  bit  memory_backpressure = 0;
  bit  reply_backpressure = 0;
  int  rx_gap_percent = 0;

  // FAILURE
  int  core_cycle = 0;

  function automatic void fail(string message);
    $display("BENCH FAIL %s (core cycle %0d, %0t)", message, core_cycle, $time);
    $fatal(1, "BENCH FAIL");
  endfunction

  // RANDOM NUMBERS
  // An own generator keeps the stimulus the same in every simulator and under reseeded starts.
  bit [63:0] random_state = 64'h2545_F491_4F6C_DD1D;

  function automatic void random_seed(int seed);
    random_state = 64'h2545_F491_4F6C_DD1D ^ (64'(seed) * 64'h9E37_79B9_7F4A_7C15);
    if (random_state == 0)
      random_state = 1;
  endfunction

  function automatic bit [63:0] random64();
    random_state ^= random_state >> 12;
    random_state ^= random_state << 25;
    random_state ^= random_state >> 27;
    return random_state * 64'h2545_F491_4F6C_DD1D;
  endfunction

  function automatic int random_below(int limit);
    return int'(random64() % 64'(limit));
  endfunction

  function automatic bit random_percent(int percent);
    return random_below(100) < percent;
  endfunction

  // HASH
  function automatic int slice_of(bit [27:0] page);
    bit [11:0] folded;
    folded = page[11:0] ^ page[23:12] ^ {8'b0, page[27:24]};
    return int'(folded) % 6;
  endfunction

  // INITIAL MEMORY
  bit [63:0] preload_word [bit [39:0]];

  localparam bit [63:0] EDGES [8] = '{64'h0, 64'h1, 64'hFFFF_FFFF_FFFF_FFFF, 64'h8000_0000_0000_0000,
                                      64'h7FFF_FFFF_FFFF_FFFF, 64'h8000_0000_0000_0001,
                                      64'h0000_0000_FFFF_FFFF, 64'h0000_0001_0000_0000};

  function automatic bit [63:0] initial_word(bit [39:0] address);
    bit [63:0] mixed;
    if (preload_word.exists(address))
      return preload_word[address];
    mixed = 64'(address) * 64'h9E37_79B9_7F4A_7C15;
    mixed ^= mixed >> 29;
    if (mixed[3:0] < 8)
      return EDGES[mixed[2:0]];
    return mixed * 64'hBF58_476D_1CE4_E5B9;
  endfunction

  // MEMORY CONTENTS
  // Lines that were never written read as initial_word, so the store holds written lines only.
  bit [511:0] store_line [bit [39:0]];

  // Lines that some applied record touches, the only lines that may be read or written
  bit         touched_line [bit [39:0]];

  function automatic bit [511:0] read_line(bit [39:0] line_address);
    bit [511:0] line;
    if (store_line.exists(line_address))
      return store_line[line_address];
    for (int word = 0; word < 8; word++)
      line[64*word +: 64] = initial_word(line_address + 40'(8 * word));
    return line;
  endfunction

  function automatic bit [63:0] read_word(bit [39:0] address);
    bit [511:0] line;
    line = read_line({address[39:6], 6'b0});
    return line[64*address[5:3] +: 64];
  endfunction

  // MEMORY RULES
  bit [14:0] attr_allowed [$];
  bit        forbidden_page [bit [27:0]];
  bit        error_page [bit [27:0]];
  bit        write_error_page [bit [27:0]];    // write responses alone in error
  int        slow_write_page [bit [27:0]];     // extra latency of the next line write of a page
  int        write_release_cycle [bit [27:0]]; // no write response of a page leaves before this cycle
  int        read_release_cycle [bit [27:0]];  // no read data of a page leaves before this cycle

  function automatic bit attr_read_ok(bit [3:0] arcache, bit [2:0] arprot);
    foreach (attr_allowed[index])
      if (attr_allowed[index][3:0] == arcache && attr_allowed[index][10:8] == arprot)
        return 1;
    return 0;
  endfunction

  function automatic bit attr_write_ok(bit [3:0] awcache, bit [2:0] awprot);
    foreach (attr_allowed[index])
      if (attr_allowed[index][7:4] == awcache && attr_allowed[index][14:12] == awprot)
        return 1;
    return 0;
  endfunction

  function automatic void allow_attr(bit [14:0] attr);
    attr_allowed = '{attr & ATTR_MASK};
  endfunction

  // MEMORY COUNTS
  int lines_read = 0;
  int lines_written = 0;
  int read_error_lines = 0;
  int write_errors = 0;
  int open_reads = 0;
  int open_writes = 0;
  int port_reads [6];

  // RECEIVE STREAM
  rx_flit_t rx_queue [$];
  int       flits_accepted = 0;
  int       records_accepted = 0;

  // REPLIES
  flit_t expected_flit [bit [23:0]];     // {tag, flit index}
  int    expected_length [bit [15:0]];
  bit    cancelled_tag [bit [15:0]];
  int    replies_received = 0;
  int    reply_flits_received = 0;

  // EXPECTED COUNTERS
  int expected_flits_in = 0;
  int expected_records_in = 0;
  int expected_records_dropped = 0;

  // CORE RESET
  // The peers discard every open transfer, so everything that was in flight is forgotten.
  bit [63:0] shadow [bit [39:0]];

  function automatic void core_reset_taken();
    foreach (shadow[address])
      forbidden_page[address[39:12]] = 1;
    shadow.delete();
    foreach (expected_length[tag])
      cancelled_tag[tag] = 1;
    expected_length.delete();
    expected_flit.delete();
    rx_queue.delete();
    flits_accepted = 0;
    records_accepted = 0;
    lines_read = 0;
    lines_written = 0;
    read_error_lines = 0;
    write_errors = 0;
    open_reads = 0;
    open_writes = 0;
    replies_received = 0;
    reply_flits_received = 0;
    expected_flits_in = 0;
    expected_records_in = 0;
    expected_records_dropped = 0;
  endfunction

endpackage
