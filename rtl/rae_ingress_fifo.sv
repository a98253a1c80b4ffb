// Ingress FIFO of the slice, taking two entries and giving one a cycle.
module rae_ingress_fifo
  import rae_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic [1:0]   in_valid,
  input  entry_t [1:0] in_entry,        // entry 0 is the older
  output logic         credit,
  output logic         head_valid,
  output entry_t       head_entry,
  input  logic         head_take
);

  localparam int DEPTH = 32;

  logic [4:0] write_pointer;
  logic [4:0] read_pointer;
  logic [5:0] count;

  // WRITE PORTS
  logic   first_valid;
  logic   second_valid;
  entry_t first_entry;
  entry_t second_entry;

  assign first_valid  = |in_valid;
  assign second_valid = &in_valid;
  assign first_entry  = in_valid[0] ? in_entry[0] : in_entry[1];
  assign second_entry = in_entry[1];

  // Even and odd slots each take one source, so the two writes of a cycle never meet in one slot's mux.
  entry_t [1:0] bank_entry;

  assign bank_entry[0] = write_pointer[0] ? second_entry : first_entry;
  assign bank_entry[1] = write_pointer[0] ? first_entry : second_entry;

  logic [DEPTH-1:0] slot_write;
  logic [4:0]       second_pointer;

  assign second_pointer = write_pointer + 5'd1;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      slot_write[i] = (first_valid && write_pointer == 5'(i)) || (second_valid && second_pointer == 5'(i));
    end
  end

  // STORAGE
  entry_t storage [DEPTH];

  for (genvar i = 0; i < DEPTH; i++) begin : g_slot
    logic   slot_clk;
    entry_t slot;

    rae_clock_gate u_gate (
      .clk         (clk),
      .enable      (slot_write[i] || !rst_n),
      .test_enable (test_enable),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot <= bank_entry[i % 2];
    end

    assign storage[i] = slot;
  end

  // READ PORT
  logic pop;

  assign pop    = count != 6'd0 && (!head_valid || head_take);
  assign credit = pop;

  always_ff @(posedge clk) begin
    if (pop) begin
      head_entry <= storage[read_pointer];
    end
  end

  // POINTERS
  logic [1:0] write_count;

  assign write_count = {1'b0, first_valid} + {1'b0, second_valid};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
      head_valid    <= 1'b0;
    end else begin
      write_pointer <= write_pointer + 5'(write_count);
      read_pointer  <= read_pointer + 5'(pop);
      count         <= count + 6'(write_count) - 6'(pop);
      if (pop) begin
        head_valid <= 1'b1;
      end else if (head_take) begin
        head_valid <= 1'b0;
      end
    end
  end

endmodule
