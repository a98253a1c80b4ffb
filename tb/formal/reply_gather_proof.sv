module reply_gather_proof (
  input logic         rst_n,
  input logic         complete_valid,
  input logic [3:0]   complete_batch,
  input logic [15:0]  read_tag,
  input logic [8:0]   read_records,
  input logic         read_format,
  input logic         read_overlength,
  input logic [31:0]  read_fetch_valid,
  input logic [95:0]  read_fetch_owner,
  input logic [95:0]  other_fetch_owner,
  input logic [5:0]   gather_rvalid,
  input logic [383:0] gather_rdata,
  input logic         reply_ready
);

  // CLOCK
  // The clock toggles on every solver step, so that the clock-gate latches see a low phase.
  reg clock = 1'b0;

  always @($global_clock)
    clock <= !clock;

  // SECOND COPY
  // OWNERS_DIFFER compares the design with itself, fed owners that differ where a fetch slot is
  // not valid. Otherwise the second copy is a mutant with the same inputs.
`ifdef OWNERS_DIFFER
  `define SECOND_COPY rae_reply_gather
  wire [95:0] second_owner = other_fetch_owner;
  integer     slot;

`ifndef FREE_OWNERS
  always @*
    for (slot = 0; slot < 32; slot = slot + 1)
      assume (!read_fetch_valid[slot]
              || read_fetch_owner[3*slot +: 3] == other_fetch_owner[3*slot +: 3]);
`endif
`elsif STUCK_IDLE
  `define SECOND_COPY rae_reply_gather_stuck
  wire [95:0] second_owner = read_fetch_owner;
`else
  `define SECOND_COPY rae_reply_gather_mutant
  wire [95:0] second_owner = read_fetch_owner;
`endif

  // DESIGN AND SECOND COPY
  wire [3:0]   read_batch [2];
  wire         release_valid [2];
  wire [3:0]   release_batch [2];
  wire [5:0]   gather_valid [2];
  wire [53:0]  gather_addr [2];
  wire         reply_valid [2];
  wire [511:0] reply_data [2];
  wire         reply_last [2];
  wire [15:0]  reply_user [2];

  rae_reply_gather design_copy (
    .clk              (clock),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .complete_valid   (complete_valid),
    .complete_batch   (complete_batch),
    .read_batch       (read_batch[0]),
    .read_tag         (read_tag),
    .read_records     (read_records),
    .read_format      (read_format),
    .read_overlength  (read_overlength),
    .read_fetch_valid (read_fetch_valid),
    .read_fetch_owner (read_fetch_owner),
    .release_valid    (release_valid[0]),
    .release_batch    (release_batch[0]),
    .gather_valid     (gather_valid[0]),
    .gather_addr      (gather_addr[0]),
    .gather_rvalid    (gather_rvalid),
    .gather_rdata     (gather_rdata),
    .reply_valid      (reply_valid[0]),
    .reply_ready      (reply_ready),
    .reply_data       (reply_data[0]),
    .reply_last       (reply_last[0]),
    .reply_user       (reply_user[0])
  );

  `SECOND_COPY second_copy (
    .clk              (clock),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .complete_valid   (complete_valid),
    .complete_batch   (complete_batch),
    .read_batch       (read_batch[1]),
    .read_tag         (read_tag),
    .read_records     (read_records),
    .read_format      (read_format),
    .read_overlength  (read_overlength),
    .read_fetch_valid (read_fetch_valid),
    .read_fetch_owner (second_owner),
    .release_valid    (release_valid[1]),
    .release_batch    (release_batch[1]),
    .gather_valid     (gather_valid[1]),
    .gather_addr      (gather_addr[1]),
    .gather_rvalid    (gather_rvalid),
    .gather_rdata     (gather_rdata),
    .reply_valid      (reply_valid[1]),
    .reply_ready      (reply_ready),
    .reply_data       (reply_data[1]),
    .reply_last       (reply_last[1]),
    .reply_user       (reply_user[1])
  );

  // OUTPUTS
  always @* begin
    assert (read_batch[0] == read_batch[1]);
    assert (release_valid[0] == release_valid[1]);
    assert (release_batch[0] == release_batch[1]);
    assert (gather_valid[0] == gather_valid[1]);
    assert (gather_addr[0] == gather_addr[1]);
    assert (reply_valid[0] == reply_valid[1]);
    assert (reply_data[0] == reply_data[1]);
    assert (reply_last[0] == reply_last[1]);
    assert (reply_user[0] == reply_user[1]);
  end

endmodule
