// Merge bank valid bits and replacement pointers

module bank_valid_state
  import wbm_pkg::*;
#(
  localparam int WAY_W = $clog2(WAYS)
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             test_mode,

  // Lookup in stage 5
  input  logic [SET_W-1:0] lookup_set,
  output logic [WAYS-1:0]  lookup_valid,
  output logic [WAY_W-1:0] lookup_pointer,
  input  logic [WAYS-1:0]  lost_ways,

  // Flush walk
  input  logic [SET_W-1:0] walk_set,
  output logic [WAYS-1:0]  walk_valid,
  input  logic             clear,
  input  logic [WAY_W-1:0] clear_way,

  // Allocation in stage 6
  input  logic             allocate,
  input  logic [SET_W-1:0] allocate_set,
  input  logic [WAY_W-1:0] allocate_way,
  input  logic             allocate_advance
);

  logic [SETS-1:0][WAYS-1:0]  valid;
  logic [SETS-1:0][WAY_W-1:0] pointer;

  // Update on allocation, on the walk and on lost tags
  // The walk can clear one way of a set while the lookup of its previous step clears others in the same set.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid <= '0;
      pointer <= '0;
    end else begin
      if (allocate) begin
        valid[allocate_set][allocate_way] <= 1'b1;
      end
      if (allocate && allocate_advance) begin
        pointer[allocate_set] <= pointer[allocate_set] + 1'b1;
      end
      if (clear) begin
        valid[walk_set][clear_way] <= 1'b0;
      end
      for (int way = 0; way < WAYS; way++) begin
        if (lost_ways[way]) begin
          valid[lookup_set][way] <= 1'b0;
        end
      end
    end
  end

  assign lookup_valid = valid[lookup_set];
  assign lookup_pointer = pointer[lookup_set];
  assign walk_valid = valid[walk_set];

  // Arm the checks once the reset has been held for eight cycles, and disarm them in test mode
  // Until then the state is unknown. A two-state simulation starts it at random values, which can also
  // give a short pulse of reset before the real one arrives. Shift and capture leave any state, which
  // only the next reset clears.
  bit [3:0] reset_cycles = '0;
  bit checks_armed = 1'b0;
  always_ff @(posedge clk) begin
    if (reset_n || test_mode) begin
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

  // Allocation and the walk never meet, since the walk starts on an empty pipeline, and the set interlock
  // keeps an allocation out of a set whose lookup is losing ways
  always_ff @(posedge clk) begin
    if (reset_n && checks_armed) begin
      assert (!(allocate && clear));
      assert (!(allocate && lost_ways != '0 && allocate_set == lookup_set));
    end
  end

endmodule
