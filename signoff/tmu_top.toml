# Oropesa-TMU top level, with the four slices as a hardened block
include = "signoff/tmu_top.limits.toml"
design = "designs/tmu_top.json"
# The bench simulates the four slices as RTL under the top
patience = 4

[vars]
slice_views = "build/tmu_slice"

[files]
synth = "build/tmu_top/synth.v"
odb = "build/tmu_top/final.odb"
gds = "build/tmu_top/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/tmu_top.func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/tmu_top.scan_shift.sdc"]

# SRAMs, with the project's models (the platform ships stubs or wrong ports)
[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["rtl/macros/fakeram7_64x28.sv"]

# Slice partition, from its own build. An early run can point slice_views at the views of a
# placed slice (-D slice_views=...), so that paths into and out of the slices are judged.
[[macro]]
name = "tmu_slice"
lef = "$slice_views/tmu_slice.lef"
gds = "build/tmu_slice/final.gds"
lib = { slow = "$slice_views/tmu_slice_SS.lib", typical = "$slice_views/tmu_slice_TT.lib", fast = "$slice_views/tmu_slice_FF.lib" }

# Resets. In scan_shift, scan_mode holds the synchronizers' clears inactive, so the resets
# reach no register there.
[[crossing]]
scheme = "reset"
from = ["rst_smp_n", "rst_shd_n"]
modes = ["func"]
reason = "asserted asynchronously; each reset reaches only the clear of a pulse catcher followed by two plain flops: rst_smp_n one in the south band, rst_shd_n one in the south band and one in the west column"

# Gray pointers of the request FIFO and the reorder buffer
[[crossing]]
scheme = "synchroniser"
from = ["*request_write_pointer_gray*", "*request_read_pointer_gray*", "*rob_write_pointer_gray*", "*rob_read_pointer_gray*"]
gated_by = ["sampler_rst_n*", "*u_reset_sampler.*", "*u_reset_shader.*", "*u_reset_shader_in_sampler.*", "*u_reset_sequence.*", "*sampler_running*"]
reason = "Gray-coded pointers, one bit changing per step, each into a two-flop synchronizer; both stages clear synchronously with the receiving end's reset, which on the shader side includes the synchronized sampler_running flag"

# Sampler running flag, from the reset sequence to the shader side
[[crossing]]
scheme = "synchroniser"
from = ["sampler_running"]
reason = "a level from the sampler's reset sequence into a two-flop synchronizer; the sequence holds off the sampler's reset for 8 cycles, longer than the flag takes to close the shader ports"

# Request FIFO words. The reorder buffer's rows cross inside its two-clock register file, which
# the crossing search does not enter.
[[crossing]]
scheme = "qualified"
from = ["u_shader_side.u_request_write.entry*"]
reason = "an entry is loaded only while the write pointer names it and the FIFO has room, last at the edge at which the write pointer moves past it, and is read only once the synchronized write pointer shows it written"

# Scan. The crossing search takes the held inputs and the chain inputs as 0 once the chains are
# stitched, so the test inputs need no [[crossing]] entry.
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and chained after placement; the RTL ties the top's chain outputs low"
