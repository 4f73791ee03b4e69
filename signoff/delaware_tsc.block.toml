# Settings that the 133.3 MHz product (release 1.2) and the 150 MHz grade
# share: memories, exceptions to the structural checks, scan and faults
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# AXI4-Lite carries protection and byte strobes that the register file does
# not use, and accesses are whole 32-bit words
[[allow]]
what = "unread_input"
names = ["s_axi_awprot", "s_axi_arprot", "s_axi_wstrb", "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "awprot and arprot are ignored, every write writes all 32 bits, and address bits 1:0 select no byte"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_cfg_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through a two-flop synchronizer in its own domain; a second plain two-flop copy gives the synchronous-assertion reset of macro pins and crossing flops"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and the eight chains are added after synthesis; the RTL carries the scan ports with scan_out tied low"

[[timing.macro_pin]]
name = ["u_coef.u_coef_a.u_macro/A_DOUT*", "u_coef.u_coef_b.u_macro/A_DOUT*", "u_stats.u_stat*.u_macro/A_DOUT*", "u_snapshot.u_snap_raw.u_macro/A_DOUT*", "u_snapshot.u_snap_cor.u_macro/A_DOUT*"]
reason = "the macro Liberty gives A_DOUT a maximum capacitance of 6.4e-14 in a library whose unit is 1 pF, which no wire meets; the delay tables reach 0.064 pF, and the constraints hold these pins to that value; u_stats.u_stat* names the four statistics banks, or the one statistics memory of the statistics-memory derivative"

# Mutants of the release-1.2 change, planted in rtl/; the bench must catch each.
# Release 1.2's RTL, which the 133.3 MHz configuration names, is recovered
# from rtl/ again, so that it carries the mutant too.
[[fault]]
name = "eco_id_term_dropped"
patch = "tests/faults/eco_id_term_dropped.patch"
build = "rm -rf build/release-1.2 && make release-1.2-sources"
fails = "bench"

[[fault]]
name = "eco_blocks_term_dropped"
patch = "tests/faults/eco_blocks_term_dropped.patch"
build = "rm -rf build/release-1.2 && make release-1.2-sources"
fails = "bench"

[[fault]]
name = "eco_blocks_as_status"
patch = "tests/faults/eco_blocks_as_status.patch"
build = "rm -rf build/release-1.2 && make release-1.2-sources"
fails = "bench"

[[fault]]
name = "eco_any_write_state"
patch = "tests/faults/eco_any_write_state.patch"
build = "rm -rf build/release-1.2 && make release-1.2-sources"
fails = "bench"

[[fault]]
name = "eco_okay_kept"
patch = "tests/faults/eco_okay_kept.patch"
build = "rm -rf build/release-1.2 && make release-1.2-sources"
fails = "bench"
