// Receive unpack: flit acceptance, format checks, page hash and close markers.
module rae_rx_unpack
  import rae_pkg::*;
  import rae_top_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,

  // Receive register slice
  input  logic                                 flit_valid,
  output logic                                 flit_ready,
  input  logic [511:0]                         flit_data,
  input  logic                                 flit_last,
  input  logic [15:0]                          flit_user,

  // Batch table
  input  logic                                 free_valid,
  input  logic [BATCH_W-1:0]                   free_batch,
  output logic                                 alloc_valid,
  output logic [BATCH_W-1:0]                   alloc_batch,
  output logic [15:0]                          alloc_tag,
  output logic [3:0]                           map_valid,
  output logic [BATCH_W-1:0]                   map_batch,
  output logic [3:0][SLOT_W-1:0]               map_slot,
  output logic [3:0][2:0]                      map_owner,
  output logic                                 close_valid,
  output logic [BATCH_W-1:0]                   close_batch,
  output logic [8:0]                           close_records,
  output logic                                 close_format,
  output logic                                 close_overlength,

  // Staging queues
  output logic [SLICES-1:0][3:0]               queue_write,
  output entry_t [3:0]                         queue_entry,
  input  logic [SLICES-1:0][1:0]               queue_freed,

  // Events
  output logic [2:0]                           stat_records,
  output logic [2:0]                           stat_dropped,
  output logic                                 event_format,
  output logic                                 event_overlength
);

  localparam int SPACE_W     = $clog2(STAGING_DEPTH + 1);
  localparam int MAX_FLITS   = 64;

  typedef struct packed {
    logic [PAGE_W-1:0]    page;
    logic [WORD_W-1:0]    word;
    logic [OPCODE_W-1:0]  opcode;
    logic                 fetch;
    logic [SLOT_W-1:0]    slot;
    logic [16:0]          reserved;
    logic [OPERAND_W-1:0] operand;
  } record_t;

  // Slice of a page: fold to 12 bits, then modulo 6 from the residues mod 2 and mod 3.
  function automatic logic [1:0] add_mod3(input logic [1:0] a, input logic [1:0] b);
    logic [2:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    return (sum >= 3'd3) ? 2'(sum - 3'd3) : sum[1:0];
  endfunction

  function automatic logic [1:0] digit_mod3(input logic [1:0] digit);
    return (digit == 2'd3) ? 2'd0 : digit;
  endfunction

  function automatic logic [2:0] slice_of(input logic [PAGE_W-1:0] page);
    logic [11:0] folded;
    logic [1:0]  low;
    logic [1:0]  middle;
    logic [1:0]  high;
    logic [1:0]  residue;
    folded  = page[11:0] ^ page[23:12] ^ {8'b0, page[27:24]};
    low     = add_mod3(digit_mod3(folded[1:0]), digit_mod3(folded[3:2]));
    middle  = add_mod3(digit_mod3(folded[5:4]), digit_mod3(folded[7:6]));
    high    = add_mod3(digit_mod3(folded[9:8]), digit_mod3(folded[11:10]));
    residue = add_mod3(add_mod3(low, middle), high);
    case ({folded[0], residue})
      3'b0_00: return 3'd0;
      3'b1_01: return 3'd1;
      3'b0_10: return 3'd2;
      3'b1_00: return 3'd3;
      3'b0_01: return 3'd4;
      default: return 3'd5;
    endcase
  endfunction

  // ACCEPT STAGE
  record_t [3:0]                     record;
  logic    [3:0][2:0]                record_slice;
  logic    [3:0]                     present;
  logic    [3:0]                     candidate;
  logic    [3:0][3:0]                same_slot;
  logic    [SLICES-1:0][2:0]         need;
  logic    [SLICES-1:0][SPACE_W-1:0] space;
  logic    [SLICES-1:0]              fits_flit;
  logic    [SLICES-1:0]              fits_marker;

  logic                              in_batch;
  logic                              marker_pending;
  logic    [6:0]                     flit_count;
  logic    [BATCH_W-1:0]             batch;
  logic                              overlength_flit;
  logic                              accept;
  logic                              marker_go;
  logic    [SLICES-1:0][2:0]         take;
  logic    [SLICES-1:0][2:0]         returned;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      record[lane]       = flit_data[RECORD_W*lane +: RECORD_W];
      record_slice[lane] = slice_of(record[lane].page);
      present[lane]      = (record[lane].opcode != OP_EMPTY) | record[lane].fetch;
      candidate[lane]    = (record[lane].opcode != OP_EMPTY) & (record[lane].opcode <= OP_XOR) & (record[lane].reserved == '0);
      for (int earlier = 0; earlier < 4; earlier++) begin
        same_slot[lane][earlier] = (earlier < lane) && record[lane].slot == record[earlier].slot;
      end
    end
  end

  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      need[slice] = '0;
      for (int lane = 0; lane < 4; lane++) begin
        need[slice] = need[slice] + {2'b0, candidate[lane] && record_slice[lane] == 3'(slice)};
      end
      fits_flit[slice]   = SPACE_W'(need[slice]) <= space[slice];
      fits_marker[slice] = space[slice] != '0;
    end
  end

  assign overlength_flit = in_batch && flit_count == 7'(MAX_FLITS);
  assign accept          = flit_valid & ~marker_pending & (in_batch | free_valid) & (overlength_flit | (&fits_flit));
  assign marker_go       = marker_pending & (&fits_marker);
  assign flit_ready      = accept;

  assign alloc_valid = accept & ~in_batch;
  assign alloc_batch = free_batch;
  assign alloc_tag   = flit_user;

  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      if (accept && !overlength_flit) begin
        take[slice] = need[slice];
      end else if (marker_go) begin
        take[slice] = 3'd1;
      end else begin
        take[slice] = 3'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_batch       <= 1'b0;
      marker_pending <= 1'b0;
      flit_count     <= '0;
      batch          <= '0;
      for (int slice = 0; slice < SLICES; slice++) begin
        space[slice] <= SPACE_W'(STAGING_DEPTH);
      end
    end else begin
      if (accept) begin
        in_batch       <= ~flit_last;
        marker_pending <= flit_last;
      end else if (marker_go) begin
        marker_pending <= 1'b0;
      end
      if (accept && !in_batch) begin
        flit_count <= 7'd1;
        batch      <= free_batch;
      end else if (accept && !overlength_flit) begin
        flit_count <= flit_count + 7'd1;
      end
      for (int slice = 0; slice < SLICES; slice++) begin
        space[slice] <= space[slice] - SPACE_W'(take[slice]) + SPACE_W'(returned[slice]) + SPACE_W'(queue_freed[slice]);
      end
    end
  end

  // CHECK STAGE
  logic                              check_valid;     // flit with records to check
  logic                              check_marker;
  logic                              check_overlength;
  logic                              check_first;
  logic    [BATCH_W-1:0]             check_batch;
  record_t [3:0]                     check_record;
  logic    [3:0][2:0]                check_slice;
  logic    [3:0]                     check_present;
  logic    [3:0]                     check_candidate;
  logic    [3:0][3:0]                check_same_slot;
  logic                              check_clk;

  logic    [31:0]                    used;
  logic    [8:0]                     batch_records;
  logic                              batch_format;
  logic                              batch_overlength;

  logic    [31:0]                    used_before;
  logic    [3:0]                     applied;
  logic    [3:0]                     dropped;
  logic    [31:0]                    used_new;
  logic    [2:0]                     applied_count;
  logic    [2:0]                     present_count;
  logic    [2:0]                     dropped_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid      <= 1'b0;
      check_marker     <= 1'b0;
      check_overlength <= 1'b0;
      check_first      <= 1'b0;
    end else begin
      check_valid      <= accept & ~overlength_flit;
      check_marker     <= marker_go;
      check_overlength <= accept & overlength_flit;
      check_first      <= accept & ~in_batch;
    end
  end

  rae_clock_gate u_check_gate (
    .clk         (clk),
    .enable      (accept | marker_go | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (check_clk)
  );

  always_ff @(posedge check_clk) begin
    check_batch     <= (accept && !in_batch) ? free_batch : batch;
    check_record    <= record;
    check_slice     <= record_slice;
    check_present   <= present;
    check_candidate <= candidate;
    check_same_slot <= same_slot;
  end

  // A fetch slot is taken only by a record that is applied, so each lane
  // looks at the verdicts of the lanes before it.
  assign used_before = check_first ? '0 : used;

  always_comb begin
    used_new = '0;
    for (int lane = 0; lane < 4; lane++) begin
      applied[lane] = check_candidate[lane];
      if (check_record[lane].fetch) begin
        if (used_before[check_record[lane].slot]) begin
          applied[lane] = 1'b0;
        end
        for (int earlier = 0; earlier < lane; earlier++) begin
          if (check_same_slot[lane][earlier] && applied[earlier] && check_record[earlier].fetch) begin
            applied[lane] = 1'b0;
          end
        end
      end
      dropped[lane] = check_present[lane] & ~applied[lane];
      if (applied[lane] && check_record[lane].fetch) begin
        used_new[check_record[lane].slot] = 1'b1;
      end
    end
  end

  always_comb begin
    applied_count = '0;
    present_count = '0;
    dropped_count = '0;
    for (int lane = 0; lane < 4; lane++) begin
      applied_count = applied_count + {2'b0, applied[lane]};
      present_count = present_count + {2'b0, check_present[lane]};
      dropped_count = dropped_count + {2'b0, dropped[lane]};
    end
  end

  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      returned[slice] = '0;
      for (int lane = 0; lane < 4; lane++) begin
        returned[slice] = returned[slice] + {2'b0, check_valid && check_candidate[lane] && !applied[lane] && check_slice[lane] == 3'(slice)};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      used             <= '0;
      batch_records    <= '0;
      batch_format     <= 1'b0;
      batch_overlength <= 1'b0;
    end else if (check_valid) begin
      used             <= used_before | used_new;
      batch_records    <= (check_first ? 9'd0 : batch_records) + {6'b0, applied_count};
      batch_format     <= (batch_format & ~check_first) | (|dropped);
      batch_overlength <= batch_overlength & ~check_first;
    end else if (check_overlength) begin
      batch_overlength <= 1'b1;
    end
  end

  // DISTRIBUTE STAGE
  logic send_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write      <= '0;
      map_valid        <= '0;
      close_valid      <= 1'b0;
      stat_records     <= '0;
      stat_dropped     <= '0;
      event_format     <= 1'b0;
      event_overlength <= 1'b0;
    end else begin
      for (int slice = 0; slice < SLICES; slice++) begin
        for (int lane = 0; lane < 4; lane++) begin
          queue_write[slice][lane] <= (check_valid && applied[lane] && check_slice[lane] == 3'(slice)) || (check_marker && lane == 0);
        end
      end
      for (int lane = 0; lane < 4; lane++) begin
        map_valid[lane] <= check_valid & applied[lane] & check_record[lane].fetch;
      end
      close_valid      <= check_marker;
      stat_records     <= check_valid ? present_count : 3'd0;
      stat_dropped     <= check_valid ? dropped_count : 3'd0;
      event_format     <= check_valid & (|dropped);
      event_overlength <= check_overlength;
    end
  end

  rae_clock_gate u_send_gate (
    .clk         (clk),
    .enable      (check_valid | check_marker | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (send_clk)
  );

  // The marker rides in lane 0 with whatever record fields that lane holds,
  // because the slice reads only the batch of a marker.
  always_ff @(posedge send_clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      queue_entry[lane].marker  <= check_marker && lane == 0;
      queue_entry[lane].batch   <= check_batch;
      queue_entry[lane].page    <= check_record[lane].page;
      queue_entry[lane].word    <= check_record[lane].word;
      queue_entry[lane].opcode  <= check_record[lane].opcode;
      queue_entry[lane].fetch   <= check_record[lane].fetch;
      queue_entry[lane].slot    <= check_record[lane].slot;
      queue_entry[lane].operand <= check_record[lane].operand;
      map_slot[lane]            <= check_record[lane].slot;
      map_owner[lane]           <= check_slice[lane];
    end
    map_batch        <= check_batch;
    close_batch      <= check_batch;
    close_records    <= batch_records;
    close_format     <= batch_format;
    close_overlength <= batch_overlength;
  end

endmodule
