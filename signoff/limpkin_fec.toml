include = "signoff/limpkin_fec.limits.toml"
design = "design.json"

# lite_clk is core_clk divided by two outside the block, with rising edges aligned.
related_clocks = [["core_clk", "lite_clk"]]

[files]
synth = "build/limpkin_fec/synth.v"
def = "build/limpkin_fec/9_final.def"
gds = "build/limpkin_fec/final.gds"

# Package bumps on a 50 um grid from the die's corner, VDD and VSS in a
# checkerboard. Each 16 um pad feeds the M9 straps of its own rail under it,
# two or three 2 um straps, so there are feed points along each of them,
# 4 um apart.
[power]
sources.VDD = [
    ["M9", 20.16, 19.0], ["M9", 20.16, 23.0], ["M9", 20.16, 27.0], ["M9", 20.16, 31.0],
    ["M9", 26.16, 19.0], ["M9", 26.16, 23.0], ["M9", 26.16, 27.0], ["M9", 26.16, 31.0],
    ["M9", 32.16, 19.0], ["M9", 32.16, 23.0], ["M9", 32.16, 27.0], ["M9", 32.16, 31.0],
    ["M9", 122.16, 19.0], ["M9", 122.16, 23.0], ["M9", 122.16, 27.0], ["M9", 122.16, 31.0],
    ["M9", 128.16, 19.0], ["M9", 128.16, 23.0], ["M9", 128.16, 27.0], ["M9", 128.16, 31.0],
    ["M9", 218.16, 19.0], ["M9", 218.16, 23.0], ["M9", 218.16, 27.0], ["M9", 218.16, 31.0],
    ["M9", 224.16, 19.0], ["M9", 224.16, 23.0], ["M9", 224.16, 27.0], ["M9", 224.16, 31.0],
    ["M9", 230.16, 19.0], ["M9", 230.16, 23.0], ["M9", 230.16, 27.0], ["M9", 230.16, 31.0],
    ["M9", 68.16, 69.0], ["M9", 68.16, 73.0], ["M9", 68.16, 77.0], ["M9", 68.16, 81.0],
    ["M9", 74.16, 69.0], ["M9", 74.16, 73.0], ["M9", 74.16, 77.0], ["M9", 74.16, 81.0],
    ["M9", 80.16, 69.0], ["M9", 80.16, 73.0], ["M9", 80.16, 77.0], ["M9", 80.16, 81.0],
    ["M9", 170.16, 69.0], ["M9", 170.16, 73.0], ["M9", 170.16, 77.0], ["M9", 170.16, 81.0],
    ["M9", 176.16, 69.0], ["M9", 176.16, 73.0], ["M9", 176.16, 77.0], ["M9", 176.16, 81.0],
    ["M9", 182.16, 69.0], ["M9", 182.16, 73.0], ["M9", 182.16, 77.0], ["M9", 182.16, 81.0],
]
sources.VSS = [
    ["M9", 71.16, 19.0], ["M9", 71.16, 23.0], ["M9", 71.16, 27.0], ["M9", 71.16, 31.0],
    ["M9", 77.16, 19.0], ["M9", 77.16, 23.0], ["M9", 77.16, 27.0], ["M9", 77.16, 31.0],
    ["M9", 173.16, 19.0], ["M9", 173.16, 23.0], ["M9", 173.16, 27.0], ["M9", 173.16, 31.0],
    ["M9", 179.16, 19.0], ["M9", 179.16, 23.0], ["M9", 179.16, 27.0], ["M9", 179.16, 31.0],
    ["M9", 23.16, 69.0], ["M9", 23.16, 73.0], ["M9", 23.16, 77.0], ["M9", 23.16, 81.0],
    ["M9", 29.16, 69.0], ["M9", 29.16, 73.0], ["M9", 29.16, 77.0], ["M9", 29.16, 81.0],
    ["M9", 119.16, 69.0], ["M9", 119.16, 73.0], ["M9", 119.16, 77.0], ["M9", 119.16, 81.0],
    ["M9", 125.16, 69.0], ["M9", 125.16, 73.0], ["M9", 125.16, 77.0], ["M9", 125.16, 81.0],
    ["M9", 131.16, 69.0], ["M9", 131.16, 73.0], ["M9", 131.16, 77.0], ["M9", 131.16, 81.0],
    ["M9", 221.16, 69.0], ["M9", 221.16, 73.0], ["M9", 221.16, 77.0], ["M9", 221.16, 81.0],
    ["M9", 227.16, 69.0], ["M9", 227.16, 73.0], ["M9", 227.16, 77.0], ["M9", 227.16, 81.0],
]

[[macro]]
name = "fakeram7_64x256"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib" }
model = ["tb/sram/lf_sram_fault_pkg.sv", "tb/sram/lf_sram_model.sv", "tb/sram/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib" }
model = ["tb/sram/lf_sram_fault_pkg.sv", "tb/sram/lf_sram_model.sv", "tb/sram/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_256x32.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_256x32.lib" }
model = ["tb/sram/lf_sram_fault_pkg.sv", "tb/sram/lf_sram_model.sv", "tb/sram/fakeram7_256x32.sv"]

[[mode]]
name = "func"
sdc = ["constraints/limpkin_fec.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/limpkin_fec.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/limpkin_fec.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/limpkin_fec.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops, chains and lockup latches are inserted in layout; with scan_en at 0 the netlist is the functional one."

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "Lockup latches where a scan chain passes between core_clk and lite_clk flops."

[[allow]]
what = "constant_output"
names = ["s_axil_bresp", "s_axil_rresp"]
reason = "Every AXI4-Lite response is OKAY, so bresp and rresp are tied to 0."

[[allow]]
what = "unread_input"
names = ["s_axis_tdata[6]", "s_axis_tdata[7]", "s_axis_tdata[14]", "s_axis_tdata[15]", "s_axis_tdata[22]", "s_axis_tdata[23]", "s_axis_tdata[30]", "s_axis_tdata[31]", "s_axis_tdata[38]", "s_axis_tdata[39]", "s_axis_tdata[46]", "s_axis_tdata[47]", "s_axis_tdata[54]", "s_axis_tdata[55]", "s_axis_tdata[62]", "s_axis_tdata[63]"]
reason = "Bits 7:6 of each input byte are ignored, since the symbols are in bits 5:0."

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "Register addresses are word aligned, so address bits 1:0 are not decoded."

[[allow]]
what = "unread_input"
names = ["s_axil_wdata[3]", "s_axil_wdata[4]", "s_axil_wdata[5]", "s_axil_wdata[6]", "s_axil_wdata[7]", "s_axil_wdata[8]", "s_axil_wdata[9]", "s_axil_wdata[10]", "s_axil_wdata[11]", "s_axil_wdata[12]", "s_axil_wdata[13]", "s_axil_wdata[14]", "s_axil_wdata[15]", "s_axil_wdata[16]", "s_axil_wdata[17]", "s_axil_wdata[18]", "s_axil_wdata[19]", "s_axil_wdata[20]", "s_axil_wdata[21]", "s_axil_wdata[22]", "s_axil_wdata[23]", "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]", "s_axil_wstrb[1]", "s_axil_wstrb[2]", "s_axil_wstrb[3]"]
reason = "Only CONTROL bits 2:0 and COMMAND bits 1:0 are writable, and wstrb is honoured for CONTROL's byte 0 alone."

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "lite_rst_n"]
modes = ["func", "bist"]
reason = "Each raw reset enters its own three-flop synchronizer, which asserts and releases the domain's resets."

[[crossing]]
scheme = "other"
from = ["core_rst_n", "lite_rst_n"]
modes = ["shift", "capture"]
reason = "test_mode bypasses the reset synchronizers, so the tester drives the resets directly and holds them steady around each capture."

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "trst_n clears the TAP controller, instruction register and BIST request asynchronously, with TCK stopped or running, as IEEE 1149.1 requires. These flops are not scanned."

# tck and core_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_tap.bist_request"]
reason = "The BIST start request is a level held until acknowledged, and enters core_clk through a two-flop synchronizer."

[[crossing]]
scheme = "synchroniser"
from = ["u_bist.start_acknowledge", "u_bist.done", "u_bist.running"]
reason = "The acknowledge and the BIST status are levels, and enter tck through a two-flop synchronizer."

[[crossing]]
scheme = "qualified"
from = ["u_bist.failed", "u_bist.fail_flags", "u_bist.first_index", "u_bist.first_address"]
reason = "The results change only at a BIST start and during its run, while done is low, and a core reset clears done but not the results. The TAP captures them only while its synchronized done is set and neither its request nor the synchronized acknowledge is; a run starts on the core edge that first sees the request, and the synchronized acknowledge falls only after the synchronized done has seen that edge. trst_n may clear the request early, but it also selects IDCODE, and BIST_STATUS is captured no sooner than nine tck edges after a request."

# Faults that our own checks on the routed build must catch
[[fault]]
name = "scan_inputs_swapped"
build = "tclsh tests/faults/swap_scan_inputs.tcl"
command = "make check-scan NETLIST=build/limpkin_fec/9_final.v CHECKS_DIR=build/checks_fault"
says = "SCAN FAIL chain 7: pattern out after 600 shifts"
needs = ["build/limpkin_fec/9_final.v", "build/limpkin_fec/scan_chains.tsv"]

[[fault]]
name = "lockup_latch_missing"
build = "tclsh tests/faults/drop_lockup_latch.tcl"
command = "make check-scan NETLIST=build/limpkin_fec/9_final.v CHECKS_DIR=build/checks_fault"
says = "chain 10 passes from core_clk to lite_clk without a lockup latch"
needs = ["build/limpkin_fec/9_final.v", "build/limpkin_fec/scan_chains.tsv"]

[[fault]]
name = "bist_compare_stuck"
build = "tclsh tests/faults/stuck_bist_compare.tcl"
command = "make check-bist NETLIST=build/limpkin_fec/9_final.v CHECKS_DIR=build/checks_fault"
says = "BIST FAIL BIST_STATUS 0x00000001, expected 0x005a6043"
needs = ["build/limpkin_fec/9_final.v"]

[[fault]]
name = "pins_out_of_order"
build = "tclsh tests/faults/swap_pins.tcl"
command = "make -o build/limpkin_fec/6_detail_place.def -o build/limpkin_fec/synth.v check-floorplan"
says = "FAIL ports follow the written order"
needs = ["build/limpkin_fec/6_detail_place.def", "build/limpkin_fec/synth.v"]

[[fault]]
name = "slvt_over_limit"
build = "sh tests/faults/slvt_layout.sh"
command = "make check-vt DEF=build/limpkin_fec/9_final.def CHECKS_DIR=build/checks_fault"
says = "FAIL SLVT share"
needs = ["build/limpkin_fec/9_final.def"]

# A fault in the RTL's register read path, which the bench must catch
[[fault]]
name = "revision_reversed"
patch = "tests/faults/revision_reversed.patch"
command = "make bench-workload CHECKS_DIR=build/checks_fault"
says = "CONFIG (0x004): expected 0x00000210 got 0x00000410"
