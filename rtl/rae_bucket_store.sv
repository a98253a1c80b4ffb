// Bucket store: the table's records in two banks by record index bit 0, read by the lanes in pairs.
module rae_bucket_store #(
  parameter int LANES = 3
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_enable,

  // TABLE WRITES
  input  logic               write_valid,
  input  logic [3:0]         write_entry,
  input  logic [4:0]         write_index,
  input  logic [86:0]        write_data,
  output logic [15:0]        write_pending,
  output logic               write_hold,

  // LANE READS
  input  logic [LANES-1:0]   request_valid,
  output logic [LANES-1:0]   request_ready,
  input  logic [LANES*4-1:0] request_entry,
  input  logic [LANES*4-1:0] request_pair,
  output logic [LANES-1:0]   response_valid,
  output logic [255:0]       response_data,

  // READ EVENTS
  output logic               read_valid,
  output logic [3:0]         read_entry,
  output logic [3:0]         read_pair
);

  localparam int SKID = 2;

  // WRITE SKID
  logic [3:0]  skid_entry [SKID];
  logic [4:0]  skid_index [SKID];
  logic [86:0] skid_data  [SKID];
  logic        skid_head;
  logic        skid_tail;
  logic [1:0]  skid_count;
  logic        skid_full;
  logic        skid_push;
  logic        skid_pop;
  logic [1:0]  skid_next;

  assign skid_full = skid_count == 2'(SKID);

  // BANK ARBITRATION
  logic [LANES-1:0] lane_grant;
  logic             read_grant;
  logic             bank_write;
  logic [3:0]       bank_write_entry;
  logic [4:0]       bank_write_index;
  logic [86:0]      bank_write_data;

  rae_rr_arbiter #(
    .N (LANES)
  ) u_lane_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (request_valid),
    .advance (read_grant),
    .grant   (lane_grant)
  );

  // A pair read needs both banks, so a full skid stops the reads until one write has gone out.
  assign read_grant    = |request_valid && !skid_full;
  assign request_ready = read_grant ? lane_grant : '0;

  assign bank_write       = !read_grant && (skid_count != 2'd0 || write_valid);
  assign skid_pop         = !read_grant && skid_count != 2'd0;
  assign skid_push        = write_valid && (read_grant || skid_count != 2'd0);
  assign bank_write_entry = skid_pop ? skid_entry[skid_head] : write_entry;
  assign bank_write_index = skid_pop ? skid_index[skid_head] : write_index;
  assign bank_write_data  = skid_pop ? skid_data[skid_head] : write_data;

  assign skid_next = skid_count + 2'(skid_push) - 2'(skid_pop);

  always_ff @(posedge clk) begin
    if (skid_push) begin
      skid_entry[skid_tail] <= write_entry;
      skid_index[skid_tail] <= write_index;
      skid_data[skid_tail]  <= write_data;
    end
  end

  // The table holds its next record while the skid stays full and a lane waits, so reads are not starved.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_head  <= 1'b0;
      skid_tail  <= 1'b0;
      skid_count <= '0;
      write_hold <= 1'b0;
    end else begin
      skid_head  <= skid_head ^ skid_pop;
      skid_tail  <= skid_tail ^ skid_push;
      skid_count <= skid_next;
      write_hold <= skid_next == 2'(SKID) && |request_valid;
    end
  end

  // PENDING WRITES
  always_comb begin
    write_pending = '0;
    if (write_valid) begin
      write_pending[write_entry] = 1'b1;
    end
    for (int k = 0; k < SKID; k++) begin
      if (skid_count == 2'(SKID) || (skid_count == 2'd1 && skid_head == 1'(k))) begin
        write_pending[skid_entry[k]] = 1'b1;
      end
    end
  end

  // READ ADDRESS
  logic [3:0] grant_entry;
  logic [3:0] grant_pair;

  always_comb begin
    grant_entry = '0;
    grant_pair  = '0;
    for (int l = 0; l < LANES; l++) begin
      grant_entry = grant_entry | ({4{lane_grant[l]}} & request_entry[l*4 +: 4]);
      grant_pair  = grant_pair | ({4{lane_grant[l]}} & request_pair[l*4 +: 4]);
    end
  end

  // BANKS
  logic [1:0][127:0] bank_rdata;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic       bank_enable;
    logic       bank_store;
    logic [7:0] bank_address;
    logic [127:0] bank_wdata;

    assign bank_store   = bank_write && bank_write_index[0] == 1'(b);
    assign bank_enable  = read_grant || bank_store;
    assign bank_address = read_grant ? {grant_entry, grant_pair} : {bank_write_entry, bank_write_index[4:1]};
    assign bank_wdata   = {41'd0, bank_write_data};

    for (genvar h = 0; h < 2; h++) begin : g_half
      rae_sram_256x64 u_sram (
        .clk   (clk),
        .enable(bank_enable),
        .write (bank_store),
        .addr  (bank_address),
        .wdata (bank_wdata[h*64 +: 64]),
        .rdata (bank_rdata[b][h*64 +: 64])
      );
    end
  end

  // RESPONSE
  logic [LANES-1:0] read_lane;
  logic             capture_enable;
  logic             capture_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_lane      <= '0;
      response_valid <= '0;
      read_valid     <= 1'b0;
    end else begin
      read_lane      <= request_ready;
      response_valid <= read_lane;
      read_valid     <= read_grant;
    end
  end

  always_ff @(posedge clk) begin
    read_entry <= grant_entry;
    read_pair  <= grant_pair;
  end

  assign capture_enable = |read_lane || !rst_n;

  rae_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture_enable),
    .test_enable (test_enable),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    response_data <= {bank_rdata[1], bank_rdata[0]};
  end

endmodule
