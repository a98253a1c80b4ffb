// Open-page table, sorting the slice's records by page into sixteen bucket regions.
module rae_page_table
  import rae_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  // INGRESS
  input  logic              head_valid,
  input  entry_t            head_entry,
  output logic              head_take,

  // BUCKET STORE
  output logic              write_valid,
  output logic [3:0]        write_entry,
  output logic [4:0]        write_index,
  output logic [86:0]       write_data,
  input  logic [15:0]       write_pending,   // entries with a write not yet in the SRAM
  input  logic              write_hold,
  input  logic              read_valid,
  input  logic [3:0]        read_entry,
  input  logic [3:0]        read_pair,

  // DISPATCH
  output logic              push_valid,
  output logic [3:0]        push_entry,
  output logic [27:0]       push_page,
  output logic [15:0][27:0] entry_page,
  output logic [15:0][5:0]  entry_count,
  output logic [15:0][15:0] entry_mask,

  // BATCH COUNTS
  output logic              count_up_valid,
  output logic [3:0]        count_up_batch,
  output logic              marker_valid,
  output logic [3:0]        marker_batch
);

  localparam int ENTRIES = 16;

  typedef enum logic [1:0] {
    FREE    = 2'd0,
    OPEN    = 2'd1,
    DRAINED = 2'd2
  } state_t;

  state_t [ENTRIES-1:0] state;

  logic is_record;
  logic is_marker;
  logic accept_hit;
  logic accept_allocate;
  logic drain_full;
  logic drain_oldest;
  logic drain_marker;
  logic marker_close;

  logic [ENTRIES-1:0] is_open;
  logic [ENTRIES-1:0] is_free;
  logic               all_open;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      is_open[i] = state[i] == OPEN;
      is_free[i] = state[i] == FREE;
    end
  end

  assign all_open = &is_open;

  // MATCH
  logic [ENTRIES-1:0] hit;
  logic [ENTRIES-1:0] batch_column;
  logic               hit_any;
  logic               hit_has_batch;
  logic [3:0]         hit_entry;
  logic [4:0]         hit_count;

  always_comb begin
    hit_entry = '0;
    hit_count = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      hit[i]          = is_open[i] && entry_page[i] == head_entry.page;
      batch_column[i] = entry_mask[i][head_entry.batch];
      hit_entry       = hit_entry | ({4{hit[i]}} & 4'(i));
      hit_count       = hit_count | ({5{hit[i]}} & entry_count[i][4:0]);
    end
  end

  assign hit_any       = |hit;
  assign hit_has_batch = |(hit & batch_column);

  // ALLOCATE
  logic [ENTRIES-1:0] free_first;
  logic [3:0]         free_entry;
  logic               free_any;

  always_comb begin
    free_first = '0;
    free_entry = '0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (is_free[i]) begin
        free_first    = '0;
        free_first[i] = 1'b1;
        free_entry    = 4'(i);
      end
    end
  end

  assign free_any = |is_free;

  // OLDEST OPEN ENTRY
  logic [ENTRIES-1:0][ENTRIES-1:0] older;
  logic [ENTRIES-1:0]              oldest_open;

  rae_slice_age_order u_order (
    .clk          (clk),
    .rst_n        (rst_n),
    .insert_valid (accept_allocate),
    .insert_index (free_entry),
    .older        (older)
  );

  rae_slice_oldest u_oldest (
    .request (is_open),
    .older   (older),
    .grant   (oldest_open)
  );

  // MARKER SCAN
  logic [ENTRIES-1:0] marker_match;
  logic [ENTRIES-1:0] marker_first;

  assign marker_match = is_open & batch_column;

  always_comb begin
    marker_first = '0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (marker_match[i]) begin
        marker_first    = '0;
        marker_first[i] = 1'b1;
      end
    end
  end

  // DECISION
  assign is_record       = head_valid && !head_entry.marker && !write_hold;
  assign is_marker       = head_valid && head_entry.marker;
  assign accept_hit      = is_record && hit_any;
  assign accept_allocate = is_record && !hit_any && free_any;
  assign drain_full      = accept_hit && hit_count == 5'd31;
  // An overflow drain is made only when every entry is open. A drained entry
  // frees once its lane has read it, so with one in the table the record waits
  // for it instead of splitting an open page behind that page's hold.
  assign drain_oldest    = is_record && !hit_any && all_open;
  assign drain_marker    = is_marker && |marker_match;
  assign marker_close    = is_marker && !(|marker_match);
  assign head_take       = accept_hit || accept_allocate || marker_close;

  // DRAIN CHOICE
  logic [ENTRIES-1:0] drain_select;
  logic [3:0]         drain_entry;
  logic               drain_valid;

  assign drain_select = ({ENTRIES{drain_full}} & hit)
                      | ({ENTRIES{drain_oldest}} & oldest_open)
                      | ({ENTRIES{drain_marker}} & marker_first);
  assign drain_valid  = drain_full || drain_oldest || drain_marker;

  always_comb begin
    drain_entry = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      drain_entry = drain_entry | ({4{drain_select[i]}} & 4'(i));
    end
  end

  // ENTRY UPDATE
  logic [15:0] batch_bit;

  assign batch_bit = 16'(1) << head_entry.batch;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic [3:0] last_pair;
    logic       read_last;
    logic       take_hit;
    logic       take_new;

    assign last_pair   = 4'((entry_count[i] - 6'd1) >> 1);
    assign read_last   = read_valid && read_entry == 4'(i) && state[i] == DRAINED && read_pair == last_pair;
    assign take_hit    = accept_hit && hit[i];
    assign take_new    = accept_allocate && free_first[i];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        state[i]       <= FREE;
        entry_count[i] <= '0;
        entry_mask[i]  <= '0;
      end else begin
        if (drain_select[i]) begin
          state[i] <= DRAINED;
        end else if (take_new) begin
          state[i] <= OPEN;
        end else if (read_last) begin
          state[i] <= FREE;
        end

        if (take_new) begin
          entry_count[i] <= 6'd1;
          entry_mask[i]  <= batch_bit;
        end else if (take_hit) begin
          entry_count[i] <= entry_count[i] + 6'd1;
          entry_mask[i]  <= entry_mask[i] | batch_bit;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (take_new) begin
        entry_page[i] <= head_entry.page;
      end
    end
  end

  // BUCKET WRITE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= accept_hit || accept_allocate;
    end
  end

  always_ff @(posedge clk) begin
    write_entry <= hit_any ? hit_entry : free_entry;
    write_index <= hit_any ? hit_count : 5'd0;
    write_data  <= {head_entry.batch, head_entry.word, head_entry.opcode, head_entry.fetch,
                    head_entry.slot, head_entry.operand};
  end

  // BATCH EVENTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_up_valid <= 1'b0;
      marker_valid   <= 1'b0;
    end else begin
      count_up_valid <= accept_allocate || (accept_hit && !hit_has_batch);
      marker_valid   <= marker_close;
    end
  end

  always_ff @(posedge clk) begin
    count_up_batch <= head_entry.batch;
    marker_batch   <= head_entry.batch;
  end

  // DRAIN QUEUE
  logic [3:0] drain_queue [ENTRIES];
  logic [3:0] drain_head_pointer;
  logic [3:0] drain_tail_pointer;
  logic [4:0] drain_count;
  logic [3:0] drain_head;
  logic       drain_pop;

  assign drain_head = drain_queue[drain_head_pointer];

  // An entry enters the drained-page queue only when none of its writes is waiting in the skid.
  assign drain_pop = drain_count != 5'd0 && !write_pending[drain_head];

  always_ff @(posedge clk) begin
    if (drain_valid) begin
      drain_queue[drain_tail_pointer] <= drain_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_head_pointer <= '0;
      drain_tail_pointer <= '0;
      drain_count        <= '0;
    end else begin
      drain_head_pointer <= drain_head_pointer + 4'(drain_pop);
      drain_tail_pointer <= drain_tail_pointer + 4'(drain_valid);
      drain_count        <= drain_count + 5'(drain_valid) - 5'(drain_pop);
    end
  end

  // PUSH TO DISPATCH
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_valid <= 1'b0;
    end else begin
      push_valid <= drain_pop;
    end
  end

  always_ff @(posedge clk) begin
    push_entry <= drain_head;
    push_page  <= entry_page[drain_head];
  end

endmodule
