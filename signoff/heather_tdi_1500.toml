# The bump model of the plan feeds each rail (scripts/bump_sources.py writes one file a revision).
include = ["signoff/heather_tdi_1500.limits.toml", "signoff/heather_tdi_bumps_$variant.toml"]
name = "heather_tdi_1500-$variant"
design = "design.json"

[vars]
variant = "a"

[files]
synth = "build/heather_tdi/$variant/synth.v"
def = "build/heather_tdi/$variant/final.def"
gds = "build/heather_tdi/$variant/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/heather_tdi_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/heather_tdi_shift.sdc"]

# The bench takes at most twelve runs. The clip test takes one of them, so the second seed of the
# reset_both run moves here beside the second random seed. The 16-lane build runs in make check-bench16,
# because mutants read the RTL without an extra bench's defines.
[[extra_bench]]
top = "heather_tdi_tb"
files = ["tb/tdi_bench_pkg.sv", "tb/heather_tdi_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=random +seed=2", "+test=reset_both +seed=3 +period_ns=1.37"]

# Knee sets of lines shorter than the merge pipeline, and a strobe inside a long header group
[[extra_bench]]
top = "tdi_line_state_tb"
files = ["tb/tdi_bench_pkg.sv", "tb/tdi_line_state_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=knee_short_lines", "+test=knee_sets_all_fields", "+test=strobe_in_group"]

[[macro]]
name = "tdi_slice"
lef = "build/tdi_slice/views/tdi_slice.lef"
gds = "build/tdi_slice/final.gds"
lib = { slow = "build/tdi_slice/views/tdi_slice_SS.lib", typical = "build/tdi_slice/views/tdi_slice_TT.lib", fast = "build/tdi_slice/views/tdi_slice_FF.lib" }
report = "build/signoff/tdi_slice_1500/report.json"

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
output_ns = [0.0, 0.3333]
load_ff = 4

[[timing.port]]
name = "status_*"
modes = ["shift"]
output_ns = [0.0, 5.0]
load_ff = 4

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.2000]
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
output_ns = [0.0, 0.2000]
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

# Functional mode holds scan_en at 0. In shift it is timed against both shift clocks.
[[timing.port]]
name = "scan_en"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.0, 3.0]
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

# Under scan_mode each reset pin bypasses its synchronizers and reaches the registers of its domain
# directly. The shift mode times scan_en, so capture through those paths is searched there too.
[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_core_n"]
to = ["u_reset_control.chain_n"]
reason = "under scan_mode the internal core reset comes straight from its pin (interface, section Scan), a tester control that changes only between shifts, whose wire the shift constraints bound to one period"

[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_link_n"]
to = ["u_link_fifo.link_flushing", "u_link_fifo.pix_data", "u_link_fifo.pix_sol", "u_link_fifo.pix_valid", "u_link_fifo.read_binary", "u_link_fifo.read_gray"]
reason = "under scan_mode the internal link reset comes straight from its pin (interface, section Scan), a tester control that changes only between shifts, whose wire the shift constraints bound to one period"

[[crossing]]
scheme = "qualified"
from = ["u_link_fifo.memory"]
to = ["u_link_fifo.pix_data", "u_link_fifo.pix_sol"]
reason = "FIFO words are read only at addresses that the synchronized write pointer shows as written, so they are held while they cross"
