// Reply store: fetch values by batch and slot, written by the lanes and read by the gather.
module rae_reply_store #(
  parameter int LANES = 3
) (
  input  logic                clk,
  input  logic                rst_n,

  // LANE WRITES
  input  logic [LANES-1:0]    write_valid,
  output logic [LANES-1:0]    write_ready,
  input  logic [LANES*9-1:0]  write_addr,     // {batch, slot}
  input  logic [LANES*64-1:0] write_data,

  // GATHER READS
  input  logic                gather_valid,
  input  logic [8:0]          gather_addr,
  output logic                gather_rvalid,
  output logic [63:0]         gather_rdata
);

  localparam int QUEUE = 4;

  // WRITE ARBITRATION
  logic [LANES-1:0] lane_grant;
  logic             write_any;
  logic [8:0]       grant_addr;
  logic [63:0]      grant_data;

  rae_rr_arbiter #(
    .N (LANES)
  ) u_lane_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (write_valid),
    .advance (write_any),
    .grant   (lane_grant)
  );

  assign write_any   = |write_valid;
  assign write_ready = lane_grant;

  always_comb begin
    grant_addr = '0;
    grant_data = '0;
    for (int l = 0; l < LANES; l++) begin
      grant_addr = grant_addr | ({9{lane_grant[l]}} & write_addr[l*9 +: 9]);
      grant_data = grant_data | ({64{lane_grant[l]}} & write_data[l*64 +: 64]);
    end
  end

  // GATHER QUEUE
  logic [8:0] queue_addr [QUEUE];
  logic [1:0] queue_head;
  logic [1:0] queue_tail;
  logic [2:0] queue_count;
  logic [8:0] read_addr;
  logic       read_issue;

  assign read_addr = queue_addr[queue_head];

  // Reply writes go first, and a read waits only while its own bank is being written.
  assign read_issue = queue_count != 3'd0 && !(write_any && grant_addr[0] == read_addr[0]);

  always_ff @(posedge clk) begin
    if (gather_valid) begin
      queue_addr[queue_tail] <= gather_addr;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head  <= '0;
      queue_tail  <= '0;
      queue_count <= '0;
    end else begin
      queue_head  <= queue_head + 2'(read_issue);
      queue_tail  <= queue_tail + 2'(gather_valid);
      queue_count <= queue_count + 3'(gather_valid) - 3'(read_issue);
    end
  end

  // BANKS
  logic [1:0][63:0] bank_rdata;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic       bank_write;
    logic       bank_read;
    logic [7:0] bank_address;

    assign bank_write   = write_any && grant_addr[0] == 1'(b);
    assign bank_read    = read_issue && read_addr[0] == 1'(b);
    assign bank_address = bank_write ? {grant_addr[8:5], grant_addr[4:1]} : {read_addr[8:5], read_addr[4:1]};

    rae_sram_256x64 u_sram (
      .clk   (clk),
      .enable(bank_write || bank_read),
      .write (bank_write),
      .addr  (bank_address),
      .wdata (grant_data),
      .rdata (bank_rdata[b])
    );
  end

  // READ DATA
  logic read_bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gather_rvalid <= 1'b0;
    end else begin
      gather_rvalid <= read_issue;
    end
  end

  always_ff @(posedge clk) begin
    read_bank <= read_addr[0];
  end

  assign gather_rdata = bank_rdata[read_bank];

endmodule
