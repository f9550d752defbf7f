# Garmisch-WBM top level
# The power mode, corner and workload come from a variant file: func by default, or -D power=shift.
# The bumps' feed points are generated from the routed DEF by scripts/bump_sources.py.
include = ["signoff/garmisch_wbm.limits.toml", "signoff/power/garmisch_wbm_$power.toml",
  "signoff/power/garmisch_wbm_bumps.toml"]
design = "designs/garmisch_wbm.json"
# The timer's audit runs one session a mode at one thread. At -j 3 the sessions ran one after another; at -j 9
# the three ran side by side, and the audit of garmisch_wbm-final-24 took 1 h 48 min (garmisch_wbm-audit-7).
patience = 3

[vars]
bank = "build/handoff/merge_bank"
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
model = ["macros/sram_fault_pkg.sv", "macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_32x46"
model = ["macros/sram_fault_pkg.sv", "macros/fakeram_32x46.sv"]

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

# Structure
[[allow]]
what = "latch"
names = ["u_scan_ports.*_lockup.u_cell"]
reason = "each bank chain passes a lockup latch on its way in and on its way out between the scan port registers on the top's shift clock and the bank's staggered shift clock, so that every chain shifts one bit per scan clock cycle"

[[allow]]
what = "unread_input"
names = ["ev0_addr[0]", "ev0_addr[1]", "ev0_addr[2]", "ev0_addr[3]", "ev0_addr[4]", "ev0_addr[5]",
  "ev1_addr[0]", "ev1_addr[1]", "ev1_addr[2]", "ev1_addr[3]", "ev1_addr[4]", "ev1_addr[5]"]
reason = "bits 5:0 of an eviction address are the byte offset within the 64-byte line, which the interface ignores, since only the line address in bits 45:6 is used"

[[allow]]
what = "unread_input"
names = [
  "s_axi_wdata[2]", "s_axi_wdata[3]", "s_axi_wdata[4]", "s_axi_wdata[5]", "s_axi_wdata[6]", "s_axi_wdata[7]",
  "s_axi_wdata[8]", "s_axi_wdata[9]", "s_axi_wdata[10]", "s_axi_wdata[11]", "s_axi_wdata[12]", "s_axi_wdata[13]",
  "s_axi_wdata[14]", "s_axi_wdata[15]", "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]",
  "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]",
  "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]",
  "s_axi_wstrb[1]", "s_axi_wstrb[2]", "s_axi_wstrb[3]"]
reason = "the only writable bits are FLUSH and CLEAR, bits 1:0 of CTRL in byte 0, and every other register bit is read-only or reserved and ignores writes"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_aresetn"]
modes = ["func", "capture"]
reason = "outside pins, each taken only by two-stage synchronizers (rst_n in the core domain, axi_aresetn in both)"

# Static ports
[[crossing]]
scheme = "static"
from = ["scan_in"]
modes = ["func", "capture"]
reason = "outside shift the scan inputs hold a static level, and the SDC bounds them by one core period"

# Scan enable in capture
[[crossing]]
scheme = "static"
from = ["scan_en"]
modes = ["capture"]
reason = "the tester moves scan_en only while no capture pulse passes: the capture clock controller gives its first pulse five core cycles after its synchronizer samples the fall, a time that the capture SDC bounds at every scan enable pin, and the tester raises scan_en only after the capture"

# Shift clock and core clock
[[crossing]]
scheme = "static"
from = ["u_clock_reset_test.u_reset.u_core_sync.stage", "u_clock_reset_test.u_reset.u_axi_core_sync.stage"]
modes = ["shift"]
reason = "the reset synchronizers on the top's shift clock reach the divider and its phase register on the core clock only through their phase reset, which the synchronized test mode holds off throughout shift"

# Coverage
[[coverage.exclude]]
module = "bank_control"
text = ["default: begin"]
reason = "flush_state is reset to FLUSH_IDLE and only ever assigned FLUSH_IDLE, FLUSH_DRAIN or FLUSH_WALK, so the fourth code of its two-bit type, the only one that reaches the default arm, never occurs after reset"
