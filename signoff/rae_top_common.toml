design = "design.json"
patience = 4

[[mode]]
name = "func"
sdc = ["constraints/rae_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rae_top_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

[[macro]]
name = "rae_slice"
lef = "build/rae_slice/views/rae_slice.lef"
gds = "build/rae_slice/final.gds"
lib = { slow = "build/rae_slice/views/rae_slice_slow.lib", typical = "build/rae_slice/views/rae_slice_typical.lib", fast = "build/rae_slice/views/rae_slice_fast.lib" }

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched by location after global placement"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "the core reset is asserted asynchronously and released through the two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
modes = ["shift"]
reason = "in shift mode scan_mode bypasses the reset synchronizer, so the pin reaches the reset inputs and the clock-gate enables directly; the tester holds core_rst_n steady for the whole shift and changes it only with the clocks stopped, and the shift constraints bound its wire to one shift period"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_config.config_ack", "u_core_config.config_needed", "u_core_config.error_level", "u_core_config.snapshot_ack", "u_csr.config_req", "u_csr.snapshot_req"]
reason = "four-phase handshakes between the CSR block and the core, and the three sticky error flags, each bit a level that changes once per handshake or event and goes through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_csr.config_data"]
to = ["u_core_config.cfg_arcache", "u_core_config.cfg_arprot", "u_core_config.cfg_awcache", "u_core_config.cfg_awprot", "u_core_config.core_ready", "u_core_config.error_level"]
reason = "the configuration word is held while config_req is high and taken in the core only on the synchronized request, before config_ack is returned"

[[crossing]]
scheme = "qualified"
from = ["u_csr.snapshot_select"]
to = ["u_core_config.snapshot_data"]
reason = "the counter select is held while snapshot_req is high, and the core captures the selected counter only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_core_config.snapshot_data"]
to = ["u_csr.snapshot_value"]
reason = "the snapshot word is held while snapshot_ack is high, and the CSR block takes it only on the synchronized acknowledge"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_slice*.scan_in"]
reason = "in functional mode scan_en is 0, so no scan input is ever captured; shift mode times the chains at the shift clock"

[[allow]]
what = "constant_output"
names = ["mem*_arlen", "mem*_arsize", "mem*_arburst", "mem*_awlen", "mem*_awsize", "mem*_awburst", "mem*_wstrb"]
reason = "every transfer is one 64-byte line in two 32-byte beats with all strobes set"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata[11]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "AHB-Lite SEQ and NONSEQ transfers are served alike, so htrans[0] is not read, and write-data bits outside the defined CSR fields are not stored"

# Budgets of the ports that the specification leaves to the project, and the
# drivers and loads of every port. The locked stream, memory and AHB-Lite
# budgets come first and bind their ports.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.476]
output_ns = [0.0, 0.476]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.9]
output_ns = [0.0, 0.9]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10
