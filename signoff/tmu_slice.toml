# Oropesa-TMU slice partition
include = "signoff/tmu_slice.limits.toml"
design = "designs/tmu_slice.json"
patience = 2

[files]
synth = "build/tmu_slice/synth.v"
odb = "build/tmu_slice/final.odb"
gds = "build/tmu_slice/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/tmu_slice.func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/tmu_slice.scan_shift.sdc"]

# Port budgets of the slice. Every port is registered at both ends, and each budget is the
# top's share of the cycle, sized for the top's longest wire to that interface.
[[timing.port]]
name = ["px_*", "res_*", "miss_*", "fill_req_*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.450]

[[timing.port]]
name = ["fill_landed_*", "fill_valid", "fill_entry*", "fill_data*"]
modes = ["func"]
input_ns = [0.0, 0.540]

[[timing.port]]
name = ["rst_smp_n"]
modes = ["func"]
input_ns = [0.0, 0.420]

[[timing.port]]
name = ["*"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# SRAMs, with the project's models (the platform ships stubs)
[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["rtl/macros/fakeram7_64x28.sv"]

# The top's SRAMs, for the bench, which tests the slice where it stands in the top
[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and chained after placement; the RTL ties the chain outputs low"
