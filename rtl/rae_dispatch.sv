// Dispatch: hands drained pages to free lane contexts and keeps the page holds.
module rae_dispatch #(
  parameter int LANES = 3
) (
  input  logic                 clk,
  input  logic                 rst_n,

  // DRAINED PAGES
  input  logic                 push_valid,
  input  logic [3:0]           push_entry,
  input  logic [27:0]          push_page,
  input  logic [15:0][27:0]    entry_page,
  input  logic [15:0][5:0]     entry_count,
  input  logic [15:0][15:0]    entry_mask,

  // LANE CONTEXTS
  output logic [LANES-1:0]     assign_valid,
  input  logic [LANES-1:0]     assign_ready,
  output logic [LANES*28-1:0]  assign_page,
  output logic [LANES*4-1:0]   assign_entry,
  output logic [LANES*6-1:0]   assign_count,
  output logic [LANES*4-1:0]   assign_hold,
  input  logic [LANES-1:0]     hold_release_valid,
  input  logic [LANES*4-1:0]   hold_release_index,

  // BATCH COUNTS
  output logic                 release_valid,
  output logic [15:0]          release_mask
);

  localparam int ENTRIES = 16;
  localparam int HOLDS   = 16;

  // QUEUE STATE
  logic [ENTRIES-1:0]              queued;     // drained, not yet handed out
  logic [ENTRIES-1:0]              blocked;    // an older unit of its page is queued or held
  logic [ENTRIES-1:0][ENTRIES-1:0] older;

  rae_slice_age_order u_order (
    .clk          (clk),
    .rst_n        (rst_n),
    .insert_valid (push_valid),
    .insert_index (push_entry),
    .older        (older)
  );

  // HOLD TABLE
  logic [HOLDS-1:0]        hold_valid;
  logic [HOLDS-1:0][27:0]  hold_page;
  logic [HOLDS-1:0][15:0]  hold_mask;

  // RELEASES
  logic [HOLDS-1:0] release_pending;
  logic [HOLDS-1:0] release_arrive;
  logic [HOLDS-1:0] release_pick;
  logic [3:0]       release_index;
  logic             stage_valid;
  logic [3:0]       stage_index;
  logic [27:0]      stage_page;

  always_comb begin
    release_arrive = '0;
    for (int l = 0; l < LANES; l++) begin
      if (hold_release_valid[l]) begin
        release_arrive[hold_release_index[l*4 +: 4]] = 1'b1;
      end
    end
  end

  always_comb begin
    release_pick  = '0;
    release_index = '0;
    for (int h = HOLDS - 1; h >= 0; h--) begin
      if (release_pending[h]) begin
        release_pick    = '0;
        release_pick[h] = 1'b1;
        release_index   = 4'(h);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_pending <= '0;
      stage_valid     <= 1'b0;
    end else begin
      release_pending <= (release_pending & ~release_pick) | release_arrive;
      stage_valid     <= |release_pending;
    end
  end

  always_ff @(posedge clk) begin
    stage_index  <= release_index;
    stage_page   <= hold_page[release_index];
    release_mask <= hold_mask[release_index];
  end

  assign release_valid = stage_valid;

  // BLOCK CHECK OF A NEW DRAIN
  logic [HOLDS-1:0]   hold_match;
  logic [ENTRIES-1:0] queue_match;
  logic               push_blocked;

  // A hold in its release stage no longer blocks, because that stage unblocks only drains already queued.
  always_comb begin
    for (int h = 0; h < HOLDS; h++) begin
      hold_match[h] = hold_valid[h] && !(stage_valid && stage_index == 4'(h)) && hold_page[h] == push_page;
    end
    for (int f = 0; f < ENTRIES; f++) begin
      queue_match[f] = queued[f] && entry_page[f] == push_page;
    end
  end

  assign push_blocked = |hold_match || |queue_match;

  // UNBLOCK AT A RELEASE
  logic [ENTRIES-1:0] release_match;
  logic [ENTRIES-1:0] unblock;

  always_comb begin
    for (int f = 0; f < ENTRIES; f++) begin
      release_match[f] = queued[f] && entry_page[f] == stage_page;
    end
  end

  rae_slice_oldest u_unblock (
    .request (release_match),
    .older   (older),
    .grant   (unblock)
  );

  // HAND-OFF CHOICE
  logic [ENTRIES-1:0] eligible;
  logic [ENTRIES-1:0] pick;
  logic [HOLDS-1:0]   free_hold;
  logic [3:0]         free_index;
  logic [LANES-1:0]   slot_valid;
  logic [LANES-1:0]   lane_open;
  logic [LANES-1:0]   lane_pick;
  logic               handoff;

  assign eligible  = queued & ~blocked;
  assign lane_open = assign_ready & ~slot_valid;

  rae_slice_oldest u_pick (
    .request (eligible),
    .older   (older),
    .grant   (pick)
  );

  always_comb begin
    free_hold  = '0;
    free_index = '0;
    for (int h = HOLDS - 1; h >= 0; h--) begin
      if (!hold_valid[h]) begin
        free_hold    = '0;
        free_hold[h] = 1'b1;
        free_index   = 4'(h);
      end
    end
  end

  rae_rr_arbiter #(
    .N (LANES)
  ) u_lane_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (lane_open),
    .advance (handoff),
    .grant   (lane_pick)
  );

  assign handoff = |eligible && !(&hold_valid) && |lane_open;

  // PICKED PAGE
  logic [3:0]  pick_entry;
  logic [27:0] pick_page;
  logic [5:0]  pick_count;
  logic [15:0] pick_mask;

  always_comb begin
    pick_entry = '0;
    pick_page  = '0;
    pick_count = '0;
    pick_mask  = '0;
    for (int f = 0; f < ENTRIES; f++) begin
      pick_entry = pick_entry | ({4{pick[f]}} & 4'(f));
      pick_page  = pick_page | ({28{pick[f]}} & entry_page[f]);
      pick_count = pick_count | ({6{pick[f]}} & entry_count[f]);
      pick_mask  = pick_mask | ({16{pick[f]}} & entry_mask[f]);
    end
  end

  // QUEUE UPDATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queued  <= '0;
      blocked <= '0;
    end else begin
      for (int f = 0; f < ENTRIES; f++) begin
        if (push_valid && push_entry == 4'(f)) begin
          queued[f]  <= 1'b1;
          blocked[f] <= push_blocked;
        end else begin
          if (handoff && pick[f]) begin
            queued[f] <= 1'b0;
          end
          if (stage_valid && unblock[f]) begin
            blocked[f] <= 1'b0;
          end
        end
      end
    end
  end

  // HOLD UPDATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= '0;
    end else begin
      for (int h = 0; h < HOLDS; h++) begin
        if (handoff && free_hold[h]) begin
          hold_valid[h] <= 1'b1;
        end else if (stage_valid && stage_index == 4'(h)) begin
          hold_valid[h] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int h = 0; h < HOLDS; h++) begin
      if (handoff && free_hold[h]) begin
        hold_page[h] <= pick_page;
        hold_mask[h] <= pick_mask;
      end
    end
  end

  // LANE SLOTS
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic take;

    assign take = handoff && lane_pick[l];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_valid[l] <= 1'b0;
      end else if (take) begin
        slot_valid[l] <= 1'b1;
      end else if (assign_ready[l]) begin
        slot_valid[l] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (take) begin
        assign_page[l*28 +: 28] <= pick_page;
        assign_entry[l*4 +: 4]  <= pick_entry;
        assign_count[l*6 +: 6]  <= pick_count;
        assign_hold[l*4 +: 4]   <= free_index;
      end
    end
  end

  assign assign_valid = slot_valid;

endmodule
