include = ["signoff/vperm_lg.limits.toml", "signoff/vperm_lg.budgets.toml"]
design = "designs/vperm_lg.json"

# The flow's variant whose layout is judged: eco, the ECO stage on the routed database, or base
# (signoff run signoff/vperm_lg.toml -D variant=base). Synthesis is the base run's.
[vars]
variant = "eco"

[files]
synth = "build/vperm_lg/results/asap7/vperm_lg/base/1_2_yosys.v"
odb = "build/vperm_lg/results/asap7/vperm_lg/$variant/6_final.odb"
gds = "build/vperm_lg/results/asap7/vperm_lg/$variant/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/vperm_lg.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vperm_lg.sdc"]

# MACROS
# The bench runs the whole unit, so the sensor of the spine needs its model too.
[[macro]]
name = "fakeregfile_128x64"
model = ["views/fakeregfile_128x64.v"]

[[macro]]
name = "vperm_ts"
model = ["views/vperm_ts_model.sv"]

# POWER
# The IR analysis adds 3 mW to every bank, the least that the drop budget assumes for a memory.
[power]
macro_mw.fakeregfile_128x64 = 3.0

# PORT BUDGETS
# The functional ports' delays are in vperm_lg.budgets.toml, which scripts/budget_table.tcl writes
# from the budget table beside the constraints' own. Drivers and loads follow the constraints.
[[timing.port]]
name = ["op_*", "ix_*", "xi_*", "sq_*", "rst_n"]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = ["xo_*", "st_*"]
load_ff = 12

[[timing.port]]
name = ["res_*"]
load_ff = 4

# TIED AND TEST PORTS
[[timing.port]]
name = ["lg_id"]
input_ns = [0.0, 0.200]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = ["clk"]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = ["scan_en", "scan_in"]
modes = ["func"]
input_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = ["scan_out"]
modes = ["func"]
output_ns = [0.0, 0.500]
load_ff = 4

[[timing.port]]
name = ["scan_en", "scan_in"]
modes = ["shift"]
input_ns = [0.0, 4.5]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = ["scan_out"]
modes = ["shift"]
output_ns = [0.0, 4.5]
load_ff = 4

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "flops become scan flops after floorplan and the chains are stitched after global placement"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["st_fold_half"]
reason = "st_fold_half tells the spine whether a reduction beat takes two cycles; it is fixed by FOLD_ALUS"
