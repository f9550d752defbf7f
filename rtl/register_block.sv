// AXI4-Lite register block

module register_block
  import wbm_pkg::*;
(
  input  logic axi_clk,
  input  logic axi_rst_n,
  input  logic test_mode,

  // AXI4-Lite slave
  input  logic s_axi_awvalid,
  output logic s_axi_awready,
  input  logic [7:0] s_axi_awaddr,
  input  logic s_axi_wvalid,
  output logic s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0] s_axi_wstrb,
  output logic s_axi_bvalid,
  input  logic s_axi_bready,
  output logic [1:0] s_axi_bresp,
  input  logic s_axi_arvalid,
  output logic s_axi_arready,
  input  logic [7:0] s_axi_araddr,
  output logic s_axi_rvalid,
  input  logic s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0] s_axi_rresp,

  // Core-domain state, read as synchronous paths
  input  logic core_in_reset,
  input  logic flush_busy,
  input  logic [SLOT_W:0] tracker_used,
  input  logic [SLOT_W:0] rmw_used,
  input  logic [EPOCH_W-1:0] epoch,
  input  logic [31:0] hit_count,
  input  logic [31:0] alloc_count,
  input  logic [31:0] full_write_count,
  input  logic [31:0] victim_count,
  input  logic [31:0] rmw_count,
  input  logic [31:0] ecc_corrected_count,
  input  logic [31:0] ecc_uncorrectable_count,
  input  logic [31:0] stale_response_count,
  input  logic [31:0] tag_corrected_count,
  input  logic [31:0] tag_uncorrectable_count,
  input  logic line_lost,

  // CTRL requests, one AXI cycle each
  output logic flush_request,
  output logic clear_request
);

  typedef enum logic [2:0] {
    IDLE,
    WRITE_ACCEPT,
    WRITE_PERFORM,
    WRITE_RESPOND,
    READ_ACCEPT,
    READ_PERFORM,
    READ_RESPOND
  } state_t;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CTRL = 8'h04;
  localparam logic [7:0] ADDR_STATUS = 8'h08;
  localparam logic [7:0] ADDR_HIT_COUNT = 8'h10;
  localparam logic [7:0] ADDR_ALLOC_COUNT = 8'h14;
  localparam logic [7:0] ADDR_FULL_WRITE_COUNT = 8'h18;
  localparam logic [7:0] ADDR_VICTIM_COUNT = 8'h1C;
  localparam logic [7:0] ADDR_RMW_COUNT = 8'h20;
  localparam logic [7:0] ADDR_ECC_CORRECTED = 8'h24;
  localparam logic [7:0] ADDR_ECC_UNCORRECTABLE = 8'h28;
  localparam logic [7:0] ADDR_STALE_RESPONSES = 8'h2C;
  localparam logic [7:0] ADDR_TAG_CORRECTED = 8'h30;
  localparam logic [7:0] ADDR_TAG_UNCORRECTABLE = 8'h34;

  state_t state;
  logic [7:0] write_addr;
  logic [1:0] write_ctrl;
  logic write_byte0;
  logic [7:0] read_addr;
  logic [31:0] read_value;
  logic read_mapped;
  logic write_mapped;
  logic ctrl_write;

  function automatic logic mapped(input logic [7:0] addr);
    case (addr)
      ADDR_ID, ADDR_CTRL, ADDR_STATUS,
      ADDR_HIT_COUNT, ADDR_ALLOC_COUNT, ADDR_FULL_WRITE_COUNT, ADDR_VICTIM_COUNT,
      ADDR_RMW_COUNT, ADDR_ECC_CORRECTED, ADDR_ECC_UNCORRECTABLE, ADDR_STALE_RESPONSES,
      ADDR_TAG_CORRECTED, ADDR_TAG_UNCORRECTABLE: return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  // Decode the registered addresses
  assign write_mapped = mapped(write_addr);
  assign read_mapped = mapped(read_addr);

  // A CTRL write has no effect while the core is in reset
  assign ctrl_write = (write_addr == ADDR_CTRL) & write_byte0 & ~core_in_reset;

  // Select read data
  always_comb begin
    case (read_addr)
      ADDR_ID: read_value = {ID_CODE, ID_VERSION, 8'(MERGE_WORDS)};
      ADDR_STATUS: read_value = {epoch, 3'b000, rmw_used, 3'b000, tracker_used, 5'b00000, line_lost, core_in_reset, flush_busy};
      ADDR_HIT_COUNT: read_value = hit_count;
      ADDR_ALLOC_COUNT: read_value = alloc_count;
      ADDR_FULL_WRITE_COUNT: read_value = full_write_count;
      ADDR_VICTIM_COUNT: read_value = victim_count;
      ADDR_RMW_COUNT: read_value = rmw_count;
      ADDR_ECC_CORRECTED: read_value = ecc_corrected_count;
      ADDR_ECC_UNCORRECTABLE: read_value = ecc_uncorrectable_count;
      ADDR_STALE_RESPONSES: read_value = stale_response_count;
      ADDR_TAG_CORRECTED: read_value = tag_corrected_count;
      ADDR_TAG_UNCORRECTABLE: read_value = tag_uncorrectable_count;
      default: read_value = '0;
    endcase
  end

  // Serve one transfer at a time, a write first when both are pending.
  // A master in reset may drop its valid while ready is already up, so the
  // accept states check the handshake instead of assuming it.
  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      state <= IDLE;
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= RESP_OKAY;
      s_axi_arready <= 1'b0;
      s_axi_rvalid <= 1'b0;
      s_axi_rresp <= RESP_OKAY;
      s_axi_rdata <= '0;
      flush_request <= 1'b0;
      clear_request <= 1'b0;
    end else begin
      flush_request <= 1'b0;
      clear_request <= 1'b0;
      case (state)
        IDLE: begin
          if (s_axi_awvalid && s_axi_wvalid) begin
            state <= WRITE_ACCEPT;
            s_axi_awready <= 1'b1;
            s_axi_wready <= 1'b1;
          end else if (s_axi_arvalid) begin
            state <= READ_ACCEPT;
            s_axi_arready <= 1'b1;
          end
        end
        WRITE_ACCEPT: begin
          state <= (s_axi_awvalid && s_axi_wvalid) ? WRITE_PERFORM : IDLE;
          s_axi_awready <= 1'b0;
          s_axi_wready <= 1'b0;
        end
        WRITE_PERFORM: begin
          state <= WRITE_RESPOND;
          flush_request <= ctrl_write & write_ctrl[0];
          clear_request <= ctrl_write & write_ctrl[1];
          s_axi_bvalid <= 1'b1;
          s_axi_bresp <= write_mapped ? RESP_OKAY : RESP_SLVERR;
        end
        WRITE_RESPOND: begin
          if (s_axi_bready) begin
            state <= IDLE;
            s_axi_bvalid <= 1'b0;
          end
        end
        READ_ACCEPT: begin
          state <= s_axi_arvalid ? READ_PERFORM : IDLE;
          s_axi_arready <= 1'b0;
        end
        READ_PERFORM: begin
          state <= READ_RESPOND;
          s_axi_rvalid <= 1'b1;
          s_axi_rdata <= read_value;
          s_axi_rresp <= read_mapped ? RESP_OKAY : RESP_SLVERR;
        end
        default: begin
          if (s_axi_rready) begin
            state <= IDLE;
            s_axi_rvalid <= 1'b0;
          end
        end
      endcase
    end
  end

  // Capture the request at its handshake.
  // Only CTRL bits 1:0 in byte 0 are writable, so only they are kept.
  always_ff @(posedge axi_clk) begin
    if (state == WRITE_ACCEPT) begin
      write_addr <= s_axi_awaddr;
      write_ctrl <= s_axi_wdata[1:0];
      write_byte0 <= s_axi_wstrb[0];
    end
  end

  always_ff @(posedge axi_clk) begin
    if (state == READ_ACCEPT) begin
      read_addr <= s_axi_araddr;
    end
  end

  // Arm the checks once the reset has been held for eight cycles, and disarm them in test mode
  // Until then the state is unknown. A two-state simulation starts it at random values, which can also
  // give a short pulse of reset before the real one arrives. Shift and capture leave any state, which
  // only the next reset clears.
  bit [3:0] reset_cycles = '0;
  bit checks_armed = 1'b0;
  always_ff @(posedge axi_clk) begin
    if (axi_rst_n || test_mode) begin
      reset_cycles <= '0;
    end else if (reset_cycles != 4'd8) begin
      reset_cycles <= reset_cycles + 1'b1;
    end
    if (test_mode) begin
      checks_armed <= 1'b0;
    end else if (reset_cycles == 4'd8) begin
      checks_armed <= 1'b1;
    end
  end

  // Check the handshakes.
  // An unknown reset also disables them, for four-state runs that start
  // before the reset synchronizers have filled.
  a_write_ready_pair: assert property (@(posedge axi_clk) disable iff (axi_rst_n !== 1'b1 || !checks_armed) s_axi_awready == s_axi_wready);
  a_one_transfer: assert property (@(posedge axi_clk) disable iff (axi_rst_n !== 1'b1 || !checks_armed) !(s_axi_bvalid && s_axi_rvalid));

endmodule
