module batch_table_proof (
  input logic         rst_n,
  input logic         alloc_valid,
  input logic [3:0]   alloc_batch,
  input logic [15:0]  alloc_tag,
  input logic [3:0]   map_valid,
  input logic [3:0]   map_batch,
  input logic [19:0]  map_slot,
  input logic [11:0]  map_owner,
  input logic         close_valid,
  input logic [3:0]   close_batch,
  input logic [8:0]   close_records,
  input logic         close_format,
  input logic         close_overlength,
  input logic [5:0]   done_valid,
  input logic [23:0]  done_batch,
  input logic [3:0]   read_batch,
  input logic         release_valid,
  input logic [3:0]   release_batch
);

  // CLOCK
  // The clock toggles on every solver step, so that the clock-gate latches see a low phase.
  reg clock = 1'b0;

  always @($global_clock)
    clock <= !clock;

  // DESIGN AND MUTANT
  wire        free_valid [2];
  wire [3:0]  free_batch [2];
  wire        complete_valid [2];
  wire [3:0]  complete_batch [2];
  wire [15:0] read_tag [2];
  wire [8:0]  read_records [2];
  wire        read_format [2];
  wire        read_overlength [2];
  wire [31:0] read_fetch_valid [2];
  wire [95:0] read_fetch_owner [2];

  rae_batch_table design_copy (
    .clk              (clock),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .free_valid       (free_valid[0]),
    .free_batch       (free_batch[0]),
    .alloc_valid      (alloc_valid),
    .alloc_batch      (alloc_batch),
    .alloc_tag        (alloc_tag),
    .map_valid        (map_valid),
    .map_batch        (map_batch),
    .map_slot         (map_slot),
    .map_owner        (map_owner),
    .close_valid      (close_valid),
    .close_batch      (close_batch),
    .close_records    (close_records),
    .close_format     (close_format),
    .close_overlength (close_overlength),
    .done_valid       (done_valid),
    .done_batch       (done_batch),
    .complete_valid   (complete_valid[0]),
    .complete_batch   (complete_batch[0]),
    .read_batch       (read_batch),
    .read_tag         (read_tag[0]),
    .read_records     (read_records[0]),
    .read_format      (read_format[0]),
    .read_overlength  (read_overlength[0]),
    .read_fetch_valid (read_fetch_valid[0]),
    .read_fetch_owner (read_fetch_owner[0]),
    .release_valid    (release_valid),
    .release_batch    (release_batch)
  );

  rae_batch_table_mutant mutant_copy (
    .clk              (clock),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .free_valid       (free_valid[1]),
    .free_batch       (free_batch[1]),
    .alloc_valid      (alloc_valid),
    .alloc_batch      (alloc_batch),
    .alloc_tag        (alloc_tag),
    .map_valid        (map_valid),
    .map_batch        (map_batch),
    .map_slot         (map_slot),
    .map_owner        (map_owner),
    .close_valid      (close_valid),
    .close_batch      (close_batch),
    .close_records    (close_records),
    .close_format     (close_format),
    .close_overlength (close_overlength),
    .done_valid       (done_valid),
    .done_batch       (done_batch),
    .complete_valid   (complete_valid[1]),
    .complete_batch   (complete_batch[1]),
    .read_batch       (read_batch),
    .read_tag         (read_tag[1]),
    .read_records     (read_records[1]),
    .read_format      (read_format[1]),
    .read_overlength  (read_overlength[1]),
    .read_fetch_valid (read_fetch_valid[1]),
    .read_fetch_owner (read_fetch_owner[1]),
    .release_valid    (release_valid),
    .release_batch    (release_batch)
  );

  // RECEIVE UNPACK TIMING
  // The unpack never sends a close marker and a fetch-slot write in one cycle (unpack_proof).
`ifndef FREE_CLOSE
  always @*
    assume (!(close_valid && |map_valid));
`endif

  // OUTPUTS
  // An owner is compared only where its fetch slot is valid, since the gather reads no other
  // (reply_gather_proof).
  integer slot;

  always @* begin
    assert (free_valid[0] == free_valid[1]);
    assert (free_batch[0] == free_batch[1]);
    assert (complete_valid[0] == complete_valid[1]);
    assert (complete_batch[0] == complete_batch[1]);
    assert (read_tag[0] == read_tag[1]);
    assert (read_records[0] == read_records[1]);
    assert (read_format[0] == read_format[1]);
    assert (read_overlength[0] == read_overlength[1]);
    assert (read_fetch_valid[0] == read_fetch_valid[1]);
    for (slot = 0; slot < 32; slot = slot + 1)
      assert (!read_fetch_valid[0][slot]
              || read_fetch_owner[0][3*slot +: 3] == read_fetch_owner[1][3*slot +: 3]);
  end

endmodule
