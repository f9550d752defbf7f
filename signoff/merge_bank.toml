# Merge bank partition
# The power section comes from a variant file: func by default, or -D power=shift for the shift peak.
include = ["signoff/merge_bank.limits.toml", "signoff/power/merge_bank_$power.toml"]
design = "designs/merge_bank.json"

[vars]
power = "func"

[files]
synth = "build/merge_bank/synth/merge_bank.v"
def = "build/merge_bank/final.def"
gds = "build/merge_bank/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/merge_bank_func.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/merge_bank_capture.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/merge_bank_shift.sdc"]

# Every input is registered at its pin and every output comes from a register, so the top takes almost all
# of the period; the bank keeps 182 ps of the core clock for its input paths and 142 ps for its outputs
[[timing.port]]
name = "*"
input_ns = [0.0, 0.70]
output_ns = [0.0, 0.74]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4
against = "mean"

# Line array, check bytes and byte mask
[[macro]]
name = "fakeram7_128x64"
model = ["macros/sram_fault_pkg.sv", "macros/fakeram7_128x64.sv"]

# Tag arrays, one per way
[[macro]]
name = "fakeram_32x46"
model = ["macros/sram_fault_pkg.sv", "macros/fakeram_32x46.sv"]

# Outbound queue memories of the top, which the top's testbench needs around the bank
[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after the first global placement"

# Scan enable in capture
[[crossing]]
scheme = "static"
from = ["scan_en"]
modes = ["capture"]
reason = "the tester moves scan_en only while no capture pulse passes: the top's capture clock controller gives its first pulse five core cycles after its synchronizer samples the fall, a time that the capture SDC bounds at every scan enable pin, and the tester raises scan_en only after the capture"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition's pin list carries test_mode for every level, and the bank has no clock gate or test mux that reads it"

# Coverage
[[coverage.exclude]]
module = "bank_control"
text = ["default: begin"]
reason = "flush_state is reset to FLUSH_IDLE and only ever assigned FLUSH_IDLE, FLUSH_DRAIN or FLUSH_WALK, so the fourth code of its two-bit type, the only one that reaches the default arm, never occurs after reset"
