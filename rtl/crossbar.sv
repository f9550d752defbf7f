// Ingress to bank crossbar

module crossbar
  import wbm_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,

  // Channel 0 head
  input  logic head0_request,
  input  logic head0_older,
  input  logic [1:0] head0_bank,
  input  logic [LINE_ADDR_W-1:0] head0_addr,
  input  logic [LINE_BYTES-1:0] head0_mask,
  input  logic [LINE_BITS-1:0] head0_data,
  output logic head0_grant,

  // Channel 1 head
  input  logic head1_request,
  input  logic [1:0] head1_bank,
  input  logic [LINE_ADDR_W-1:0] head1_addr,
  input  logic [LINE_BYTES-1:0] head1_mask,
  input  logic [LINE_BITS-1:0] head1_data,
  output logic head1_grant,

  // Bank request pins
  output logic [BANKS-1:0] req_valid,
  output logic [BANKS-1:0][LINE_ADDR_W-1:0] req_addr,
  output logic [BANKS-1:0][LINE_BYTES-1:0] req_mask,
  output logic [BANKS-1:0][LINE_BITS-1:0] req_data,
  input  logic [BANKS-1:0] req_credit,

  // Banks out of request credit
  output logic [BANKS-1:0] credit_empty
);

  localparam int CREDIT_W = 3;

  logic [BANKS-1:0][CREDIT_W-1:0] credit;
  logic [BANKS-1:0] want0;
  logic [BANKS-1:0] want1;
  logic [BANKS-1:0] grant0;
  logic [BANKS-1:0] grant1;

  // Arm the checks once the reset has been held for eight cycles, and disarm them in test mode
  // Until then the state is unknown. A two-state simulation starts it at random values, which can also
  // give a short pulse of reset before the real one arrives. Shift and capture leave any state, which
  // only the next reset clears.
  bit [3:0] reset_cycles = '0;
  bit checks_armed = 1'b0;
  always_ff @(posedge clk) begin
    if (rst_n || test_mode) begin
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

  // Arbitrate each bank, older eviction first
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    assign want0[bank] = head0_request & (head0_bank == 2'(bank)) & (credit[bank] != '0);
    assign want1[bank] = head1_request & (head1_bank == 2'(bank)) & (credit[bank] != '0);
    assign grant0[bank] = want0[bank] & (~want1[bank] | head0_older);
    assign grant1[bank] = want1[bank] & ~grant0[bank];

    assign credit_empty[bank] = credit[bank] == '0;
    assign req_valid[bank] = grant0[bank] | grant1[bank];
    assign req_addr[bank] = grant1[bank] ? head1_addr : head0_addr;
    assign req_mask[bank] = grant1[bank] ? head1_mask : head0_mask;
    assign req_data[bank] = grant1[bank] ? head1_data : head0_data;

    // Count request queue credits
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit[bank] <= CREDIT_W'(REQ_QUEUE_DEPTH);
      end else if (req_valid[bank] && !req_credit[bank]) begin
        credit[bank] <= credit[bank] - 1'b1;
      end else if (!req_valid[bank] && req_credit[bank]) begin
        credit[bank] <= credit[bank] + 1'b1;
      end
    end

    a_credit_bound: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) credit[bank] <= CREDIT_W'(REQ_QUEUE_DEPTH));
    a_credit_return: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) !req_credit[bank] || credit[bank] != CREDIT_W'(REQ_QUEUE_DEPTH) || req_valid[bank]);
  end

  assign head0_grant = |grant0;
  assign head1_grant = |grant1;

endmodule
