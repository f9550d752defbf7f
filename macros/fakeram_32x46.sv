// Behavioural model of fakeram_32x46

module fakeram_32x46 (
  output logic [45:0] rd_out,
  input  logic [4:0]  addr_in,
  input  logic        we_in,
  input  logic [45:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [45:0] memory [32];
  string name;
  int flip_row;
  bit [63:0] flip_bits;
  int flip_id;

  // Name the instance for fault requests
  initial name = sram_fault_pkg::plain_name($sformatf("%m"));

  // Write the addressed word, then invert the bits of a requested row
  // A plain always, because the fault queue is also written by the testbench.
  always @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
    end
    if (sram_fault_pkg::queued != 0 && sram_fault_pkg::take(name, 32, 46, flip_row, flip_bits, flip_id)) begin
      sram_fault_pkg::record(flip_id, name, flip_row, flip_bits, 64'(memory[flip_row]));
      memory[flip_row] <= ((ce_in && we_in && addr_in == 5'(flip_row)) ? wd_in : memory[flip_row]) ^ flip_bits[45:0];
    end
  end

  // Read data is the old word on a write and unknown after an idle cycle
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
