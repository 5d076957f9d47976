include = "signoff/tnr.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/tnr.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/tnr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tnr_shift.sdc"]

# scan ports in functional mode, where the chains are idle, at the budget of the stream ports on the same clock
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# SRAM read data: the Liberty's A_DOUT limit of 6.4e-14 pF is a value in farads; the constraints set the 0.064 pF that its tables reach
[[timing.macro_pin]]
name = ["u_field.u_bank0.u_macro/A_DOUT*", "u_field.u_bank1.u_macro/A_DOUT*", "u_luma_extract.u_bank0.u_macro/A_DOUT*", "u_luma_extract.u_bank1.u_macro/A_DOUT*", "u_cur.u_bank0.u_macro/A_DOUT*", "u_cur.u_bank1.u_macro/A_DOUT*", "u_chroma_extract.u_bank0.u_macro/A_DOUT*", "u_chroma_extract.u_bank1.u_macro/A_DOUT*"]
reason = "the SRAM's Liberty gives A_DOUT a maximum capacitance of 6.4e-14 in a library whose unit is the picofarad"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "each domain's reset is asserted at once and released through its own two-stage synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers, so the tester drives every reset pin of its domain"

# commit handshake and status between the register port and the core
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.request_q"]
reason = "the commit request, a level that stays high until the acknowledge is seen"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.core_ack_q", "u_regs.reoffer_q", "u_regs.status_q"]
reason = "the acknowledge, the request to offer the commit set again after a core reset, and the two status bits, each a level"

[[crossing]]
scheme = "qualified"
from = ["u_regs.set_width_q", "u_regs.set_height_q", "u_regs.set_penalties_q", "u_regs.set_floor_q", "u_regs.set_upd_q", "u_regs.set_ktab_q"]
reason = "the commit set changes only on a commit and is copied into the shadow once the synchronized request is seen"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after the floorplan and are stitched into eight chains after global placement"
