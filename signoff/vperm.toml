include = ["signoff/vperm.limits.toml", "signoff/vperm.bumps.toml"]
design = "design.json"
patience = 3

# The flow's results that are judged: the ECO on the routed top (vperm.mk, top-eco), or the base
# run's (-D top=build/vperm/results/asap7/vperm/base).
[vars]
top = "build/vperm/results/asap7/vperm/eco"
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
reason = "Outside pins, each synchronized by two flops in its own domain at the west end of the spine; rp_rst_n also by two flops on clk, which hold off the register port's requests while rp_clk is in reset."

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
from = ["u_spine.u_ts.alarm"]
to = ["u_spine.u_regport.u_alarm_sync.stage1"]
reason = "The sensor's droop alarm is asynchronous and is synchronized to rp_clk for TS_DATA."

[[crossing]]
scheme = "other"
from = ["u_spine.u_ts.alarm"]
to = ["ts_alarm"]
reason = "The alarm leaves the block without a register, for the chip's clock stretcher (interface document, east edge); a maximum delay of 200 ps bounds it."

[[crossing]]
scheme = "static"
from = ["u_lg0.st_fold_half"]
reason = "The partition drives st_fold_half from its FOLD_ALUS parameter, a constant with no timing arc in its Liberty view."

# STRUCTURE

[[allow]]
what = "unread_input"
names = ["uop_data[11]", "uop_data[12]", "uop_data[13]", "uop_data[14]", "uop_data[15]",
  "uop_data[27]", "uop_data[28]", "uop_data[29]", "uop_data[30]", "uop_data[31]", "uop_data[48]",
  "uop_data[49]", "uop_data[50]", "uop_data[51]", "uop_data[52]", "uop_data[53]", "uop_data[54]",
  "uop_data[55]", "uop_data[56]", "uop_data[57]", "uop_data[58]", "uop_data[59]", "uop_data[60]",
  "uop_data[61]", "uop_data[62]", "uop_data[63]"]
reason = "Reserved bits of the micro-op format (interface document, micro-op format); the sequencer stores the word and synthesis drops the bits that nothing decodes."

# SCAN

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The flow swaps the flops for scan flops after the floorplan and stitches the chains after global placement."
