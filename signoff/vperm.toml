include = ["signoff/vperm.limits.toml", "signoff/vperm.bumps.toml"]
design = "design.json"
patience = 3

[vars]
top = "build/vperm/results/asap7/vperm/base"
lg_views = "build/vperm_lg/abstract"

[files]
synth = "$top/1_2_yosys.v"
odb = "$top/6_final.odb"
gds = "$top/6_final.gds"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/vperm.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vperm.sdc"]

# MACROS

[[macro]]
name = "fakeregfile_128x64"
model = ["views/fakeregfile_128x64.v"]

[[macro]]
name = "vperm_ts"
lef = "views/vperm_ts.lef"
lib = { slow = "views/vperm_ts_ss.lib", typical = "views/vperm_ts_tt.lib", fast = "views/vperm_ts_ff.lib" }
model = ["views/vperm_ts_model.sv"]

[[macro]]
name = "vperm_lg"
lef = "$lg_views/vperm_lg.lef"
gds = "$lg_views/vperm_lg.gds"
lib = { slow = "$lg_views/vperm_lg_slow.lib", typical = "$lg_views/vperm_lg_typical.lib", fast = "$lg_views/vperm_lg_fast.lib" }

# CLOCKS

[[timing.clock]]
name = ["rp_clk"]
uncertainty_ns = [0.008, 0.030]    # hold, setup, as on clk

# PORTS
# Scan ports get 40% of their clock's period. In shift mode every other port keeps at least its
# functional budget.

[[timing.port]]
name = ["scan_in*", "scan_en"]
input_pct = [0, 40]

[[timing.port]]
name = ["scan_out*"]
output_pct = [0, 40]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.analog_port]]
name = ["ts_alarm"]
reason = "The sensor's droop alarm goes to the block pin without a register, for the chip's clock stretcher. A max delay of 200 ps bounds it."

# CROSSINGS

[[crossing]]
scheme = "reset"
from = ["rst_n", "rp_rst_n"]
modes = ["func"]
reason = "Outside pins, each synchronized by two flops in its own domain at the west end of the spine."

[[crossing]]
scheme = "other"
from = ["rst_n", "rp_rst_n"]
modes = ["shift"]
reason = "In shift mode the synchronizer flops are links of the scan chains."

[[crossing]]
scheme = "synchroniser"
from = ["u_spine.u_regport.csr_req", "u_spine.u_csr.csr_ack"]
reason = "Request and acknowledge of the register port's handshake between rp_clk and clk."

[[crossing]]
scheme = "qualified"
from = ["u_spine.u_regport.csr_we", "u_spine.u_regport.addr_q", "u_spine.u_regport.csr_wdata", "u_spine.u_csr.csr_rdata"]
reason = "Bundled data of the handshake, held from before the request until after the acknowledge."

[[crossing]]
scheme = "synchroniser"
from = ["ts_alarm"]
reason = "The sensor's droop alarm is asynchronous and is synchronized to rp_clk for TS_DATA."

# SCAN

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The flow swaps the flops for scan flops after the floorplan and stitches the chains after global placement."
