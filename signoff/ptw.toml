include = "signoff/ptw.limits.toml"
design = "design.json"

# The port and endpoint audit of the functional mode at SS ran past the 60-minute time-out on the
# routed second pass (95,000 cells, extracted parasitics), so every time-out is tripled.
patience = 3

# The routed design is the flow variant "eco" (the ECO round on the routed database and all after it);
# -D variant=base judges the route before that round.
[vars]
variant = "eco"

[files]
synth = "build/ptw/results/asap7/ptw/base/1_2_yosys.v"
odb = "build/ptw/results/asap7/ptw/$variant/6_final.odb"
gds = "build/ptw/results/asap7/ptw/$variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ptw_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ptw_shift.sdc"]

# The kit's fakeram7 and fakeregfile views ship no usable model, so each macro has one of ours.
[[macro]]
name = "fakeram_256x64"
model = ["sim/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_64x21"
model = ["sim/macros/fakeram7_64x21.sv"]

# Both resets are asserted and released through two plain flip-flops on clk.
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_csr_n"]
modes = ["func"]
reason = "outside reset pins, each into its own two-flop synchroniser on clk"

# Sign-off does not search the shift mode for crossings (it only shifts the chains), so the resets
# need no entry there; one that stood here matched nothing and failed.

# The cluster's bumps land on a 50 um pitch, VDD and VSS in a checkerboard, each a 16 um pad. Each
# bump feeds the M9 straps of its own net under its pad, so the drop is read from those points and
# not from every strap (scripts/power_sources.tcl prints them from the placed database; rerun it when
# the outline changes).
[power]
sources.VDD = [["M9", 27.280, 25.000], ["M9", 124.480, 25.000], ["M9", 232.480, 25.000], ["M9", 221.680, 25.000], ["M9", 81.280, 75.000], ["M9", 70.480, 75.000], ["M9", 178.480, 75.000], ["M9", 167.680, 75.000], ["M9", 27.280, 125.000], ["M9", 124.480, 125.000], ["M9", 232.480, 125.000], ["M9", 221.680, 125.000]]
sources.VSS = [["M9", 78.680, 25.000], ["M9", 67.880, 25.000], ["M9", 175.880, 25.000], ["M9", 24.680, 75.000], ["M9", 132.680, 75.000], ["M9", 121.880, 75.000], ["M9", 229.880, 75.000], ["M9", 219.080, 75.000], ["M9", 78.680, 125.000], ["M9", 67.880, 125.000], ["M9", 175.880, 125.000]]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are swapped in and stitched in the layout; the RTL ties scan_out low, and test_mode only opens the clock gates"

# Ports that the specification holds constant or leaves unread.
[[allow]]
what = "constant_output"
names = ["core*_rsp_data[54]", "core*_rsp_data[55]", "core*_rsp_data[56]", "core*_rsp_data[57]", "core*_rsp_data[58]", "core*_rsp_data[59]", "core*_rsp_data[60]", "core*_rsp_data[61]", "core*_rsp_data[62]", "core*_rsp_data[63]"]
reason = "rsp_data bits 63:54 are zero in a translation result and in a fault syndrome (specification, translation result)"

[[allow]]
what = "constant_output"
names = ["csr_bresp[0]", "csr_rresp[0]"]
reason = "AXI4-Lite responses are OKAY (2'b00) or SLVERR (2'b10) only, so bit 0 is always zero (interface, CSR port)"

[[allow]]
what = "unread_input"
names = ["core*_req_va[0]", "core*_req_va[1]", "core*_req_va[2]", "core*_req_va[3]", "core*_req_va[4]", "core*_req_va[5]"]
reason = "walks use VA(47:12) and the stride predictor VA(47:6), in 64-byte lines, so bits 5:0 are never read (specification, prefetch)"

[[allow]]
what = "unread_input"
names = ["csr_araddr[0]", "csr_araddr[1]", "csr_awaddr[0]", "csr_awaddr[1]"]
reason = "registers are word aligned and address bits 1:0 are ignored (interface, registers)"

[[allow]]
what = "unread_input"
names = ["csr_wdata[16]", "csr_wdata[17]", "csr_wdata[18]", "csr_wdata[19]", "csr_wdata[20]", "csr_wdata[21]", "csr_wdata[22]", "csr_wdata[23]", "csr_wdata[24]", "csr_wdata[25]", "csr_wdata[26]", "csr_wdata[27]", "csr_wdata[28]", "csr_wdata[29]", "csr_wdata[30]", "csr_wdata[31]", "csr_wstrb[2]", "csr_wstrb[3]"]
reason = "no register field lies above bit 15, and writes to bits the map does not name are ignored (interface, registers)"
