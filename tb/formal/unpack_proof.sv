module unpack_proof (
  input logic         rst_n,
  input logic         flit_valid,
  input logic [511:0] flit_data,
  input logic         flit_last,
  input logic [15:0]  flit_user,
  input logic         free_valid,
  input logic [3:0]   free_batch,
  input logic [11:0]  queue_freed
);

  // CLOCK
  // The clock toggles on every solver step, so that the clock-gate latches see a low phase.
  reg clock = 1'b0;

  always @($global_clock)
    clock <= !clock;

  // DESIGN
  wire       flit_ready;
  wire       alloc_valid;
  wire [3:0] map_valid;
  wire       close_valid;

  rae_rx_unpack design_copy (
    .clk              (clock),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .flit_valid       (flit_valid),
    .flit_ready       (flit_ready),
    .flit_data        (flit_data),
    .flit_last        (flit_last),
    .flit_user        (flit_user),
    .free_valid       (free_valid),
    .free_batch       (free_batch),
    .alloc_valid      (alloc_valid),
    .alloc_batch      (),
    .alloc_tag        (),
    .map_valid        (map_valid),
    .map_batch        (),
    .map_slot         (),
    .map_owner        (),
    .close_valid      (close_valid),
    .close_batch      (),
    .close_records    (),
    .close_format     (),
    .close_overlength (),
    .queue_write      (),
    .queue_entry      (),
    .queue_freed      (queue_freed),
    .stat_records     (),
    .stat_dropped     (),
    .event_format     (),
    .event_overlength ()
  );

  // BATCH TABLE WRITES
  // The allocation of a new batch can meet the fetch-slot write of the batch before it, which
  // ALLOCATION_MEETS_MAP shows.
  always @* begin
`ifdef ALLOCATION_MEETS_MAP
    assert (!(alloc_valid && |map_valid));
`else
    assert (!(close_valid && |map_valid));
`endif
  end

endmodule
