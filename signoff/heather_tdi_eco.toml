# Release 2.1: release 2.0's top, unchanged, with the slice of the clip ECO.
include = ["signoff/heather_tdi.limits.toml", "signoff/heather_tdi_bumps_$variant.toml"]
name = "heather_tdi_eco-$variant"
design = "design_eco.json"

[vars]
variant = "a"

[files]
synth = "build/heather_tdi/$variant/synth.v"
def = "build/eco/heather_tdi/$variant/final.def"
gds = "build/eco/heather_tdi/$variant/final.gds"

[frozen]
start = "build/heather_tdi/$variant/final.v"
keep = ["ports", "netlist", "clock_tree", "logic"]
reason = "the ECO changes only the slice, and the top is signed off again on the slice's new views"

[[mode]]
name = "func"
sdc = ["constraints/heather_tdi_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/heather_tdi_shift.sdc"]

# The bench takes at most twelve runs. The clip test takes one of them, so the second seed of the
# reset_both run moves here beside the second random seed. The 16-lane build runs in make
# check-bench16-eco, because mutants read the RTL without an extra bench's defines.
[[extra_bench]]
top = "heather_tdi_tb"
files = ["build/eco/src/tb/tdi_bench_pkg.sv", "build/eco/src/tb/heather_tdi_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=random +seed=2", "+test=reset_both +seed=3 +period_ns=1.37"]

[[macro]]
name = "tdi_slice"
lef = "build/eco/tdi_slice/views/tdi_slice.lef"
gds = "build/eco/tdi_slice/final.gds"
lib = { slow = "build/eco/tdi_slice/views/tdi_slice_SS.lib", typical = "build/eco/tdi_slice/views/tdi_slice_TT.lib", fast = "build/eco/tdi_slice/views/tdi_slice_FF.lib" }
report = "build/signoff/tdi_slice_eco/report.json"

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched in the layout"


[[timing.port]]
name = "samp*"
modes = ["shift"]
input_ns = [0.0, 0.300]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "line_strobe"
modes = ["shift"]
input_ns = [0.0, 0.410]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "pix_*"
modes = ["shift"]
output_ns = [0.0, 0.450]
load_ff = 6

[[timing.port]]
name = "status_*"
modes = ["func"]
output_ns = [0.0, 0.3704]
load_ff = 4

[[timing.port]]
name = "status_*"
modes = ["shift"]
output_ns = [0.0, 5.0]
load_ff = 4

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.2222]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.2222]
load_ff = 4

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 3.0]
load_ff = 4

[[timing.port]]
name = "clk_*"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "rst_*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_en"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_mode"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[crossing]]
scheme = "synchroniser"
from = ["u_link_fifo.link_flushing", "u_link_fifo.read_gray", "u_link_fifo.write_gray"]
reason = "the link FIFO's Gray pointers and its flush flag each cross through a two-stage synchronizer of the receiving domain"

[[crossing]]
scheme = "reset"
from = ["rst_link_n"]
to = ["u_link_fifo.u_link_seen.meta", "u_reset_control.u_link_sync.u_sync.meta"]
reason = "the link reset pin is taken by two-stage synchronizers only, one in each domain"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_link_fifo.u_core_seen.meta", "u_reset_control.u_core_sync.u_sync.meta"]
reason = "the core reset pin is taken by two-stage synchronizers only, one in each domain"

[[crossing]]
scheme = "qualified"
from = ["u_link_fifo.memory"]
to = ["u_link_fifo.pix_data", "u_link_fifo.pix_sol"]
reason = "FIFO words are read only at addresses that the synchronized write pointer shows as written, so they are held while they cross"
