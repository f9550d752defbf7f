# Garmisch-WBM top level
# The power mode, corner and workload come from a variant file: func by default, or -D power=shift.
include = ["signoff/garmisch_wbm.limits.toml", "signoff/power/garmisch_wbm_$power.toml"]
design = "designs/garmisch_wbm.json"

[vars]
bank = "build/merge_bank/views"
power = "func"

[files]
synth = "build/garmisch_wbm/synth/garmisch_wbm.v"
def = "build/garmisch_wbm/final.def"
gds = "build/garmisch_wbm/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/garmisch_wbm_func.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/garmisch_wbm_capture.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/garmisch_wbm_shift.sdc"]

# Outbound queue memories
[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

# Memories inside the merge bank
[[macro]]
name = "fakeram7_128x64"
model = ["macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_32x46"
model = ["macros/fakeram_32x46.sv"]

# Hardened merge bank, four instances
[[macro]]
name = "merge_bank"
lef = "$bank/merge_bank.lef"
gds = "$bank/merge_bank.gds"
lib = { slow = "$bank/merge_bank_SS.lib", typical = "$bank/merge_bank_TT.lib", fast = "$bank/merge_bank_FF.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after the first global placement"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_aresetn"]
modes = ["func", "capture"]
reason = "outside pins, each taken only by two-stage synchronizers (rst_n in the core domain, axi_aresetn in both)"

[[crossing]]
scheme = "other"
from = ["rst_n", "axi_aresetn"]
modes = ["shift"]
reason = "the tester holds both resets inactive while the chains shift, and the synchronizer stages take their scan inputs"

# Static ports
[[crossing]]
scheme = "static"
from = ["scan_in"]
modes = ["func", "capture"]
reason = "outside shift the scan inputs hold a static level, and the SDC bounds them by one core period"

[[crossing]]
scheme = "static"
from = ["ev0_valid", "ev0_addr", "ev0_mask", "ev0_data", "ev1_valid", "ev1_addr", "ev1_mask", "ev1_data",
  "mcw_ready", "mcr_ready", "mcd_valid", "mcd_tag", "mcd_data", "mcd_ecc",
  "s_axi_awvalid", "s_axi_awaddr", "s_axi_wvalid", "s_axi_wdata", "s_axi_wstrb", "s_axi_bready",
  "s_axi_arvalid", "s_axi_araddr", "s_axi_rready"]
modes = ["shift"]
reason = "the tester holds the functional inputs while the chains shift, and every register takes its scan input"

# Shift clock and core clock
[[crossing]]
scheme = "static"
from = ["u_clock_reset_test.u_reset.u_core_sync.stage", "u_clock_reset_test.u_reset.u_axi_core_sync.stage"]
modes = ["shift"]
reason = "the reset synchronizers on the top's shift clock reach the divider on the core clock only through its phase reset, which the synchronized test mode holds off throughout shift"

# Bumps at 50 um pitch on the 584 x 292 um outline (x = 17 + 50i, y = 21 + 50j, VDD where i + j is even),
# each fed at two points on its own net's M9 strap, 3 um west (VDD) or east (VSS) of its centre
[power]
sources.VDD = [
  ["M9", 14.0, 17.0], ["M9", 14.0, 25.0], ["M9", 114.0, 17.0], ["M9", 114.0, 25.0], ["M9", 214.0, 17.0], ["M9", 214.0, 25.0], ["M9", 314.0, 17.0], ["M9", 314.0, 25.0], ["M9", 414.0, 17.0], ["M9", 414.0, 25.0], ["M9", 514.0, 17.0], ["M9", 514.0, 25.0],
  ["M9", 64.0, 67.0], ["M9", 64.0, 75.0], ["M9", 164.0, 67.0], ["M9", 164.0, 75.0], ["M9", 264.0, 67.0], ["M9", 264.0, 75.0], ["M9", 364.0, 67.0], ["M9", 364.0, 75.0], ["M9", 464.0, 67.0], ["M9", 464.0, 75.0], ["M9", 564.0, 67.0], ["M9", 564.0, 75.0],
  ["M9", 14.0, 117.0], ["M9", 14.0, 125.0], ["M9", 114.0, 117.0], ["M9", 114.0, 125.0], ["M9", 214.0, 117.0], ["M9", 214.0, 125.0], ["M9", 314.0, 117.0], ["M9", 314.0, 125.0], ["M9", 414.0, 117.0], ["M9", 414.0, 125.0], ["M9", 514.0, 117.0], ["M9", 514.0, 125.0],
  ["M9", 64.0, 167.0], ["M9", 64.0, 175.0], ["M9", 164.0, 167.0], ["M9", 164.0, 175.0], ["M9", 264.0, 167.0], ["M9", 264.0, 175.0], ["M9", 364.0, 167.0], ["M9", 364.0, 175.0], ["M9", 464.0, 167.0], ["M9", 464.0, 175.0], ["M9", 564.0, 167.0], ["M9", 564.0, 175.0],
  ["M9", 14.0, 217.0], ["M9", 14.0, 225.0], ["M9", 114.0, 217.0], ["M9", 114.0, 225.0], ["M9", 214.0, 217.0], ["M9", 214.0, 225.0], ["M9", 314.0, 217.0], ["M9", 314.0, 225.0], ["M9", 414.0, 217.0], ["M9", 414.0, 225.0], ["M9", 514.0, 217.0], ["M9", 514.0, 225.0],
  ["M9", 64.0, 267.0], ["M9", 64.0, 275.0], ["M9", 164.0, 267.0], ["M9", 164.0, 275.0], ["M9", 264.0, 267.0], ["M9", 264.0, 275.0], ["M9", 364.0, 267.0], ["M9", 364.0, 275.0], ["M9", 464.0, 267.0], ["M9", 464.0, 275.0], ["M9", 564.0, 267.0], ["M9", 564.0, 275.0],
]
sources.VSS = [
  ["M9", 70.0, 17.0], ["M9", 70.0, 25.0], ["M9", 170.0, 17.0], ["M9", 170.0, 25.0], ["M9", 270.0, 17.0], ["M9", 270.0, 25.0], ["M9", 370.0, 17.0], ["M9", 370.0, 25.0], ["M9", 470.0, 17.0], ["M9", 470.0, 25.0], ["M9", 570.0, 17.0], ["M9", 570.0, 25.0],
  ["M9", 20.0, 67.0], ["M9", 20.0, 75.0], ["M9", 120.0, 67.0], ["M9", 120.0, 75.0], ["M9", 220.0, 67.0], ["M9", 220.0, 75.0], ["M9", 320.0, 67.0], ["M9", 320.0, 75.0], ["M9", 420.0, 67.0], ["M9", 420.0, 75.0], ["M9", 520.0, 67.0], ["M9", 520.0, 75.0],
  ["M9", 70.0, 117.0], ["M9", 70.0, 125.0], ["M9", 170.0, 117.0], ["M9", 170.0, 125.0], ["M9", 270.0, 117.0], ["M9", 270.0, 125.0], ["M9", 370.0, 117.0], ["M9", 370.0, 125.0], ["M9", 470.0, 117.0], ["M9", 470.0, 125.0], ["M9", 570.0, 117.0], ["M9", 570.0, 125.0],
  ["M9", 20.0, 167.0], ["M9", 20.0, 175.0], ["M9", 120.0, 167.0], ["M9", 120.0, 175.0], ["M9", 220.0, 167.0], ["M9", 220.0, 175.0], ["M9", 320.0, 167.0], ["M9", 320.0, 175.0], ["M9", 420.0, 167.0], ["M9", 420.0, 175.0], ["M9", 520.0, 167.0], ["M9", 520.0, 175.0],
  ["M9", 70.0, 217.0], ["M9", 70.0, 225.0], ["M9", 170.0, 217.0], ["M9", 170.0, 225.0], ["M9", 270.0, 217.0], ["M9", 270.0, 225.0], ["M9", 370.0, 217.0], ["M9", 370.0, 225.0], ["M9", 470.0, 217.0], ["M9", 470.0, 225.0], ["M9", 570.0, 217.0], ["M9", 570.0, 225.0],
  ["M9", 20.0, 267.0], ["M9", 20.0, 275.0], ["M9", 120.0, 267.0], ["M9", 120.0, 275.0], ["M9", 220.0, 267.0], ["M9", 220.0, 275.0], ["M9", 320.0, 267.0], ["M9", 320.0, 275.0], ["M9", 420.0, 267.0], ["M9", 420.0, 275.0], ["M9", 520.0, 267.0], ["M9", 520.0, 275.0],
]

# Coverage
[[coverage.exclude]]
module = "bank_control"
text = ["default: begin"]
reason = "flush_state is reset to FLUSH_IDLE and only ever assigned FLUSH_IDLE, FLUSH_DRAIN or FLUSH_WALK, so the fourth code of its two-bit type, the only one that reaches the default arm, never occurs after reset"
