include = "signoff/tdi_slice.limits.toml"
# Release 2.1: the short sum clip, as a metal-only ECO on release 2.0's final slice.
name = "tdi_slice_eco"
design = "designs/tdi_slice_eco.json"

[files]
# Release 2.0's synthesized netlist with the clip patched in, gate for gate as the layout has it
# (eco/synth_patch.py). The patched RTL synthesized anew forms the compander's multipliers otherwise, and
# equiv left 172 of their registers undecided against it; make equiv-synth-eco proves this netlist equal to
# the patched RTL.
synth = "build/eco/tdi_slice/synth_patched.v"
def = "build/eco/tdi_slice/final.def"
gds = "build/eco/tdi_slice/final.gds"

[frozen]
start = "build/tdi_slice/final.def"
keep = ["base_layers", "placement", "clock_tree", "pins", "pin_order", "outline", "ports"]
layers = ["V4", "M5", "V5", "M6"]
reason = "the clip connects spare cells of release 2.0 with wires and vias on M1 to M4: V1 vias whose lower enclosures land on the spare pins' M1, and wires on M2 to M4"

[[mode]]
name = "func"
sdc = ["constraints/tdi_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tdi_slice_shift.sdc"]

# The bench takes at most twelve runs. The clip test takes one of them, so the second seed of the
# reset_both run moves here beside the second random seed. The 16-lane build runs in make
# check-bench16-eco, because mutants read the RTL without an extra bench's defines.
[[extra_bench]]
top = "heather_tdi_tb"
files = ["build/eco/src/rtl/tdi_sync.sv", "build/eco/src/rtl/tdi_reset_sync.sv", "build/eco/src/rtl/tdi_delay_line.sv", "build/eco/src/rtl/tdi_ram_256x64.sv", "build/eco/src/rtl/tdi_calibration.sv", "build/eco/src/rtl/tdi_decoder.sv", "build/eco/src/rtl/tdi_line_timing.sv", "build/eco/src/rtl/tdi_gather.sv", "build/eco/src/rtl/tdi_link_fifo.sv", "build/eco/src/rtl/tdi_reset_control.sv", "build/eco/src/rtl/tdi_status.sv", "build/eco/src/rtl/heather_tdi.sv", "build/eco/src/tb/models/fakeram_256x64.v", "build/eco/src/tb/tdi_bench_pkg.sv", "build/eco/src/tb/heather_tdi_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=random +seed=2", "+test=reset_both +seed=3 +period_ns=1.37"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched in the layout"

[[allow]]
what = "unread_input"
names = ["cal_rsp_data[27]", "cal_rsp_data[28]", "cal_rsp_data[29]", "cal_rsp_data[30]",
    "cal_rsp_data[31]", "cal_rsp_data[59]", "cal_rsp_data[60]", "cal_rsp_data[61]",
    "cal_rsp_data[62]", "cal_rsp_data[63]", "cfg_payload[31]"]
reason = "the interface stores bits 31 to 27 of each calibration half without using them, and no knee or curve packet has a field in payload bit 31"

# PORT BUDGETS
# The sensor gets 300 ps of the top's sample budget. The top keeps 80 ps for its port buffer, the wire
# up to the slice's south edge and the clock alignment between the levels, so the slice sees 380 ps.
[[timing.port]]
name = "samp_*"
input_ns = [0.0, 0.380]
driver = "BUFx2_ASAP7_75t_R"

# North ports run register to register with the top band, whose registers stand within about 100 um of
# the slice's north edge. Clock-to-output, that wire and one buffer take about 150 ps at SS. The top gets
# 250 ps each way and the slice keeps the rest, because line_start and line_index cross its whole height.
[[timing.port]]
name = "rst_core_n"
input_ns = [0.0, 0.250]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "line_*"
input_ns = [0.0, 0.250]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "cfg_*"
input_ns = [0.0, 0.250]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "cal_rsp_*"
input_ns = [0.0, 0.250]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.250]
output_ns = [0.0, 0.250]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "hdr_*"
output_ns = [0.0, 0.250]
load_ff = 4

[[timing.port]]
name = "cal_req_*"
output_ns = [0.0, 0.250]
load_ff = 4

[[timing.port]]
name = "pix_*"
output_ns = [0.0, 0.250]
load_ff = 4

[[timing.port]]
name = "status_*"
output_ns = [0.0, 0.250]
load_ff = 4

# The top drives the slice's clock pin from its own tree.
[[timing.port]]
name = "clk_core"
driver = "BUFx4_ASAP7_75t_R"

# CLIP FAULTS
# Each patch changes the patched copy of the RTL in build/eco/src, which this design reads.
[[fault]]
patch = "eco/faults/clip_over_mask.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/clip_stage_late.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/clip_long_flag.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/clip_base_bit.patch"
fails = "bench"

# Only the scan round of the reset_both run can see this one: the bench holds every pixel word under
# scan_mode to the clip's hold-off.
[[fault]]
patch = "eco/faults/clip_in_scan_mode.patch"
fails = "bench"

# The base as release 2.0 forms it, without the clip
[[fault]]
patch = "eco/faults/clip_not_applied.patch"
fails = "bench"

# COLUMN MASK FAULTS
# Seven of release 2.0's patches still apply to the patched RTL, with offsets, and are applied to the
# copy in build/eco/src. The two on the mask's clear of distance_base and on select_mask have ECO
# versions, since the clip changes their lines.
[[fault]]
name = "mask_halves_swapped"
build = "patch -s -p1 -d build/eco/src < tests/faults/mask_halves_swapped.patch"
fails = "bench"

[[fault]]
name = "mask_stage_early"
build = "patch -s -p1 -d build/eco/src < tests/faults/mask_stage_early.patch"
fails = "bench"

[[fault]]
name = "mask_stage_late"
build = "patch -s -p1 -d build/eco/src < tests/faults/mask_stage_late.patch"
fails = "bench"

[[fault]]
name = "mask_before_word_register"
build = "patch -s -p1 -d build/eco/src < tests/faults/mask_before_word_register.patch"
fails = "bench"

[[fault]]
name = "select_linear_ungated"
build = "patch -s -p1 -d build/eco/src < tests/faults/select_linear_ungated.patch"
fails = "bench"

[[fault]]
name = "mask_stuck_high"
build = "patch -s -p1 -d build/eco/src < tests/faults/mask_stuck_high.patch"
fails = "bench"

[[fault]]
name = "mask_stuck_low"
build = "patch -s -p1 -d build/eco/src < tests/faults/mask_stuck_low.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/distance_base_ungated.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/select_mask_stuck_high.patch"
fails = "bench"
