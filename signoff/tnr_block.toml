# the project's part of both configurations, tnr_138 at 7.24 ns and tnr at 8.51 ns, which judge one build

[[goal]]
figure = "synth_cells"
max = 60000

[[goal]]
figure = "cell_area_um2"
max = 1350000

# the flow's build; -D flow=FOLDER judges a copy of it
[vars]
flow = "build/flow"

[files]
synth = "$flow/synth/tnr.v"
def = "$flow/final.def"
gds = "$flow/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# scan ports in functional mode, where the chains are idle: chains 0 to 6 on clk at the budget of the stream
# ports, chain 7 on cfg_clk at the register port's
[[timing.port]]
name = ["scan_in[0]", "scan_in[1]", "scan_in[2]", "scan_in[3]", "scan_in[4]", "scan_in[5]", "scan_in[6]",
        "scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]", "scan_out[4]", "scan_out[5]", "scan_out[6]"]
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["scan_in[7]", "scan_out[7]"]
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

# SRAM read data: the Liberty's A_DOUT limit of 6.4e-14 pF is a value in farads; the constraints set the 0.064 pF that its tables reach
[[timing.macro_pin]]
name = ["u_field.u_bank0.u_macro/A_DOUT*", "u_field.u_bank1.u_macro/A_DOUT*", "u_luma_extract.u_bank0.u_macro/A_DOUT*", "u_luma_extract.u_bank1.u_macro/A_DOUT*", "u_cur.u_bank0.u_macro/A_DOUT*", "u_cur.u_bank1.u_macro/A_DOUT*", "u_chroma_extract.u_bank0.u_macro/A_DOUT*", "u_chroma_extract.u_bank1.u_macro/A_DOUT*"]
reason = "the SRAM's Liberty gives A_DOUT a maximum capacitance of 6.4e-14 in a library whose unit is the picofarad"

# inputs that the block reads nowhere: it counts the beats of tiles and strips without tlast, and no register
# has a field in bits 14, 15, 30 or 31 of a write (Maipure-TNR interface, sections Beats and Registers)
[[allow]]
what = "unread_input"
names = ["isp_tlast", "dma_ref_tlast", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "tlast is not read, since the block counts beats, and bits 14, 15, 30 and 31 of reg_wdata belong to no register field"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "each domain's reset passes its own two-stage synchronizer on both edges, whose output resets the domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers, so the tester drives every reset pin of its domain"

# frame SAD handshake from the core to the register port
[[crossing]]
scheme = "synchroniser"
from = ["u_frame_sad.request_q"]
reason = "the frame SAD request, a level that stays high until the acknowledge is seen"

[[crossing]]
scheme = "synchroniser"
from = ["u_frame_sad.ack_q"]
reason = "the frame SAD acknowledge, a level that stays high until the request is seen low"

[[crossing]]
scheme = "qualified"
from = ["u_frame_sad.held_q"]
reason = "the held word loads only while no handshake runs, and FSAD takes it on the synchronized request"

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

[[crossing]]
scheme = "qualified"
from = ["u_regs.used_frame_q"]
reason = "the frame number of the first tile processed with a copy is set with the acknowledge and taken when the synchronized acknowledge is seen"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after the floorplan and are stitched into eight chains after global placement"

# faults of the project's own checks
[[fault]]
name = "scan_flops_swapped"
build = "tclsh tests/faults/swap_scan_flops.tcl build/flow/stitch.tsv 3 200 900"
command = "make AS_BUILT=1 scan-shift"
says = "scan_shift: chain 3 position 200 holds"
needs = ["build/flow/eco.v"]
release = true

[[fault]]
patch = "tests/faults/output_valid_reset.patch"
command = "make xcheck-rtl"
says = "xcheck: dma_out_tvalid unknown"

[[fault]]
name = "slice_register_moved"
build = "tclsh tests/faults/move_component.tcl build/flow/eco.def 'u_search.gen_lane[0].u_lane.difference_q[0]$_DFF_P_' 10"
command = "make AS_BUILT=1 check-slices"
says = "(SAD lanes): moved 10.000 um across"
needs = ["build/flow/eco.def"]
release = true

[[fault]]
name = "sram_turned"
build = "tclsh tests/faults/move_component.tcl build/flow/dplace.def u_cur.u_bank0.u_macro 0 S"
command = "make AS_BUILT=1 check-floorplan"
says = "macro u_cur.u_bank0.u_macro is R180"
needs = ["build/flow/dplace.def"]

[[fault]]
name = "port_wrong_edge"
build = "tclsh tests/faults/move_pin.tcl build/flow/dplace.def isp_tvalid 1893.6 0.36"
command = "make AS_BUILT=1 check-floorplan"
says = "pin isp_tvalid at (1893.60, 0.36) is off its place on the north edge"
needs = ["build/flow/dplace.def"]

[[fault]]
name = "utilization_off"
build = "tclsh tests/faults/widen_rows.tcl build/flow/floorplan.def 10"
command = "make AS_BUILT=1 TREE_STAGES=cts check-targets"
says = "FAIL utilization: 48.40 % at the floorplan, target 53 %"
needs = ["build/flow/floorplan.def", "build/flow/cts.def"]

[[fault]]
name = "views_pin_edge"
build = "tclsh tests/faults/views_pin_edge.tcl build/flow/views/tnr.lef isp_tvalid 600.14"
command = "make check-views"
says = "isp_tvalid at 0 600.14 0.72 600.34 is not on the north edge"
needs = ["build/flow/final.def", "build/flow/views/tnr.gds", "build/flow/views/tnr.v", "build/flow/views/tnr_slow.spef", "build/flow/views/tnr_fast.spef"]
release = true

[[fault]]
name = "tie_overloaded"
build = "tclsh tests/faults/merge_ties.tcl build/flow/eco.def tie_1 tie_2"
command = "make AS_BUILT=1 check-targets"
says = "ties: tie_1 drives 16 pins, limit 8"
needs = ["build/flow/floorplan.def", "build/flow/eco.def"]

[[fault]]
name = "hold_cells_over"
build = "tclsh tests/faults/add_hold_cells.tcl build/flow/eco.def 2600"
command = "make AS_BUILT=1 check-targets"
says = "FAIL hold cells: 2600 in eco.def, target at most 2500"
needs = ["build/flow/floorplan.def", "build/flow/eco.def", "build/flow/eco.spef"]

[[fault]]
name = "clock_leaf_undersized"
build = "tclsh tests/faults/swap_cell.tcl build/flow/eco.def clkbuf_leaf_0_clk sg13g2_buf_1"
command = "make AS_BUILT=1 check-targets"
says = "FAIL clock skew: clk registers"
needs = ["build/flow/floorplan.def", "build/flow/eco.def", "build/flow/eco.spef"]
