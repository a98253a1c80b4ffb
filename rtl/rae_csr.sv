// AHB-Lite register block on the fabric clock, with the fabric side of the crossings.
module rae_csr
  import rae_top_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,                // HRESETn, released synchronously

  // AHB-Lite slave
  input  logic        hsel,
  input  logic [11:0] haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  htrans,               // bit 0 unused, SEQ and NONSEQ are served alike
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,               // only the defined fields are stored
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        hready,
  output logic        hreadyout,
  output logic [31:0] hrdata,
  output logic        hresp,

  // Flags
  output logic        irq,
  output logic        err_format,
  output logic        err_memory,

  // Configuration transfer
  output logic        config_req,
  output config_t     config_data,
  input  logic        config_ack,           // core domain
  input  logic        config_needed,        // core domain

  // Counter snapshot
  output logic        snapshot_req,
  output logic [2:0]  snapshot_select,
  input  logic        snapshot_ack,         // core domain
  input  logic [31:0] snapshot_data,        // core domain, held while snapshot_ack is high

  // Sticky error levels
  input  logic [2:0]  error_level           // core domain
);

  localparam logic [31:0] BLOCK_ID = 32'h5241_4501;

  localparam logic [9:0] ADDR_ID         = 10'h000;
  localparam logic [9:0] ADDR_CTRL       = 10'h001;
  localparam logic [9:0] ADDR_AXI_ATTR   = 10'h002;
  localparam logic [9:0] ADDR_STATUS     = 10'h003;
  localparam logic [9:0] ADDR_ERR_STATUS = 10'h004;
  localparam logic [9:0] ADDR_IRQ_ENABLE = 10'h005;

  // Cycles without a new request after a fabric reset or a dropped snapshot.
  localparam logic [2:0] QUIET_CYCLES = 3'd7;

  typedef enum logic [1:0] {
    PHASE_OKAY,
    PHASE_ERROR_FIRST,
    PHASE_ERROR_SECOND,
    PHASE_COUNTER
  } phase_t;

  // SYNCHRONIZERS
  // These are not reset, so that a fabric reset alone never shows a low
  // acknowledge while the core still holds it high.
  logic       config_ack_sync;
  logic       config_needed_sync;
  logic       snapshot_ack_sync;
  logic [2:0] error_sync;

  rae_sync u_config_ack_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (config_ack),
    .sync_out (config_ack_sync)
  );

  rae_sync u_config_needed_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (config_needed),
    .sync_out (config_needed_sync)
  );

  rae_sync u_snap_ack_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (snapshot_ack),
    .sync_out (snapshot_ack_sync)
  );

  for (genvar bit_index = 0; bit_index < 3; bit_index++) begin : g_error_sync
    rae_sync u_sync (
      .clk      (clk),
      .rst_n    (1'b1),
      .async_in (error_level[bit_index]),
      .sync_out (error_sync[bit_index])
    );
  end

  // ADDRESS PHASE
  logic       address_valid;
  logic [9:0] word_address;
  logic       counter_address;
  logic       known_address;
  logic       error_request;
  logic       counter_read;

  assign address_valid   = hsel & hready & htrans[1];
  assign word_address    = haddr[11:2];
  assign counter_address = word_address[9:3] == 7'd1;
  assign known_address   = (haddr[1:0] == 2'b00) & ((word_address <= ADDR_IRQ_ENABLE) | counter_address);
  assign error_request   = (hsize != 3'b010) | ~known_address | (counter_address & ~hwrite & config_needed_sync);
  assign counter_read    = counter_address & ~hwrite;

  // DATA PHASE
  phase_t     phase;
  logic       data_write;
  logic [9:0] data_address;
  logic       snapshot_done;
  logic       snapshot_drop;

  assign snapshot_done = snapshot_req & snapshot_ack_sync;
  assign snapshot_drop = (phase == PHASE_COUNTER) & config_needed_sync;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase      <= PHASE_OKAY;
      data_write <= 1'b0;
    end else begin
      case (phase)
        PHASE_ERROR_FIRST: begin
          phase <= PHASE_ERROR_SECOND;
        end
        PHASE_COUNTER: begin
          if (snapshot_drop) begin
            phase <= PHASE_ERROR_FIRST;
          end else if (snapshot_done) begin
            phase <= PHASE_OKAY;
          end
        end
        default: begin
          if (hready) begin
            data_write <= address_valid & hwrite & ~error_request;
            if (!address_valid) begin
              phase <= PHASE_OKAY;
            end else if (error_request) begin
              phase <= PHASE_ERROR_FIRST;
            end else if (counter_read) begin
              phase <= PHASE_COUNTER;
            end else begin
              phase <= PHASE_OKAY;
            end
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (address_valid && (phase == PHASE_OKAY || phase == PHASE_ERROR_SECOND)) begin
      data_address <= word_address;
    end
  end

  assign hreadyout = (phase == PHASE_OKAY) | (phase == PHASE_ERROR_SECOND);
  assign hresp     = (phase == PHASE_ERROR_FIRST) | (phase == PHASE_ERROR_SECOND);

  // REGISTERS
  logic       ctrl_enable;
  logic [3:0] arcache;
  logic [3:0] awcache;
  logic [2:0] arprot;
  logic [2:0] awprot;
  logic [2:0] irq_enable;
  logic       register_write;
  logic       config_write;
  logic       clear_write;

  assign register_write = data_write & hready & (phase == PHASE_OKAY);
  assign config_write   = register_write & ((data_address == ADDR_CTRL) | (data_address == ADDR_AXI_ATTR));
  assign clear_write    = register_write & (data_address == ADDR_ERR_STATUS) & (|hwdata[2:0]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctrl_enable <= 1'b1;
      arcache     <= 4'h3;
      awcache     <= 4'h3;
      arprot      <= 3'h0;
      awprot      <= 3'h0;
      irq_enable  <= 3'h0;
    end else if (register_write) begin
      case (data_address)
        ADDR_CTRL: begin
          ctrl_enable <= hwdata[0];
        end
        ADDR_AXI_ATTR: begin
          arcache <= hwdata[3:0];
          awcache <= hwdata[7:4];
          arprot  <= hwdata[10:8];
          awprot  <= hwdata[14:12];
        end
        ADDR_IRQ_ENABLE: begin
          irq_enable <= hwdata[2:0];
        end
        default: begin
        end
      endcase
    end
  end

  // CONFIGURATION TRANSFER
  logic       config_pending;
  logic [2:0] clear_pending;
  logic [2:0] quiet;
  logic       config_open;
  logic       config_load;

  assign config_open = config_req | config_ack_sync;
  assign config_load = config_pending & ~config_open & (quiet == 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_pending <= 1'b0;
      clear_pending  <= 3'h0;
      config_req     <= 1'b0;
    end else begin
      config_pending <= config_write | clear_write | (config_needed_sync & ~config_open) | (config_pending & ~config_load);
      clear_pending  <= (config_load ? 3'h0 : clear_pending) | (clear_write ? hwdata[2:0] : 3'h0);
      if (config_load) begin
        config_req <= 1'b1;
      end else if (config_ack_sync) begin
        config_req <= 1'b0;
      end
    end
  end

  // Loaded only with request and acknowledge both low and never in reset, so
  // the word stays still from the request until the core has taken it.
  always_ff @(posedge clk) begin
    if (rst_n && config_load) begin
      config_data.clear   <= clear_pending;
      config_data.awprot  <= awprot;
      config_data.arprot  <= arprot;
      config_data.awcache <= awcache;
      config_data.arcache <= arcache;
      config_data.enable  <= ctrl_enable;
    end
  end

  // COUNTER SNAPSHOT
  logic        snapshot_start;
  logic [31:0] snapshot_value;

  assign snapshot_start = (phase == PHASE_COUNTER) & ~snapshot_drop & ~snapshot_req & ~snapshot_ack_sync & (quiet == 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snapshot_req <= 1'b0;
      quiet    <= QUIET_CYCLES;
    end else begin
      if (snapshot_start) begin
        snapshot_req <= 1'b1;
      end else if (snapshot_done || snapshot_drop) begin
        snapshot_req <= 1'b0;
      end
      if (snapshot_drop && snapshot_req && !snapshot_ack_sync) begin
        quiet <= QUIET_CYCLES;
      end else if (quiet != 3'd0) begin
        quiet <= quiet - 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (snapshot_start) begin
      snapshot_select <= data_address[2:0];
    end
  end

  always_ff @(posedge clk) begin
    if (snapshot_done) begin
      snapshot_value <= snapshot_data;
    end
  end

  // READ DATA
  logic config_busy;

  assign config_busy = config_pending | config_open;

  always_comb begin
    hrdata = 32'h0;
    if (data_address[9:3] == 7'd1) begin
      hrdata = snapshot_value;
    end else begin
      case (data_address)
        ADDR_ID: begin
          hrdata = BLOCK_ID;
        end
        ADDR_CTRL: begin
          hrdata[0] = ctrl_enable;
        end
        ADDR_AXI_ATTR: begin
          hrdata[3:0]   = arcache;
          hrdata[7:4]   = awcache;
          hrdata[10:8]  = arprot;
          hrdata[14:12] = awprot;
        end
        ADDR_STATUS: begin
          hrdata[0] = ~config_needed_sync & ~config_busy;
          hrdata[1] = config_busy;
        end
        ADDR_ERR_STATUS: begin
          hrdata[2:0] = error_sync;
        end
        ADDR_IRQ_ENABLE: begin
          hrdata[2:0] = irq_enable;
        end
        default: begin
        end
      endcase
    end
  end

  // FLAGS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq        <= 1'b0;
      err_format <= 1'b0;
      err_memory <= 1'b0;
    end else begin
      irq        <= |(error_sync & irq_enable);
      err_format <= error_sync[ERR_FORMAT] | error_sync[ERR_OVERLENGTH];
      err_memory <= error_sync[ERR_MEMORY];
    end
  end

endmodule
