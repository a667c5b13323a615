include = "signoff/tdi_slice_1500.limits.toml"
# One slice layout serves both revisions.
name = "tdi_slice_1500"
design = "designs/tdi_slice.json"

[files]
synth = "build/tdi_slice/synth.v"
def = "build/tdi_slice/final.def"
gds = "build/tdi_slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tdi_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tdi_slice_shift.sdc"]

# The bench takes at most twelve runs. The clip test takes one of them, so the second seed of the
# reset_both run moves here beside the second random seed. The 16-lane build runs in make check-bench16,
# because mutants read the RTL without an extra bench's defines.
[[extra_bench]]
top = "heather_tdi_tb"
files = ["rtl/tdi_sync.sv", "rtl/tdi_reset_sync.sv", "rtl/tdi_delay_line.sv", "rtl/tdi_ram_256x64.sv", "rtl/tdi_calibration.sv", "rtl/tdi_decoder.sv", "rtl/tdi_line_timing.sv", "rtl/tdi_gather.sv", "rtl/tdi_link_fifo.sv", "rtl/tdi_reset_control.sv", "rtl/tdi_status.sv", "rtl/heather_tdi.sv", "tb/models/fakeram_256x64.v", "tb/tdi_bench_pkg.sv", "tb/heather_tdi_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=random +seed=2", "+test=reset_both +seed=3 +period_ns=1.37"]

# Knee sets of lines shorter than the merge pipeline, and a strobe inside a long header group
[[extra_bench]]
top = "tdi_line_state_tb"
files = ["rtl/tdi_sync.sv", "rtl/tdi_reset_sync.sv", "rtl/tdi_delay_line.sv", "rtl/tdi_ram_256x64.sv", "rtl/tdi_calibration.sv", "rtl/tdi_decoder.sv", "rtl/tdi_line_timing.sv", "rtl/tdi_gather.sv", "rtl/tdi_link_fifo.sv", "rtl/tdi_reset_control.sv", "rtl/tdi_status.sv", "rtl/heather_tdi.sv", "tb/models/fakeram_256x64.v", "tb/tdi_bench_pkg.sv", "tb/tdi_line_state_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=knee_short_lines", "+test=knee_sets_all_fields", "+test=strobe_in_group"]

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
# From flat timing of release 2.0's layouts at 666.6 ps (the top's measured share of each path and the
# slices' clock offset), as the slice's SDC sets them. The sensor gets 300 ps of the sample budget and the
# top 90 ps, and the top keeps its own hold padding on the samples.
[[timing.port]]
name = "samp_*"
input_ns = [0.0, 0.390]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "rst_core_n"
input_ns = [0.0, 0.225]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "line_index*"
input_ns = [0.0, 0.390]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "line_start"
input_ns = [0.0, 0.370]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "cfg_opcode*"
input_ns = [0.0, 0.300]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "cfg_payload*"
input_ns = [0.0, 0.375]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "cfg_valid"
input_ns = [0.0, 0.300]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "cal_rsp_*"
input_ns = [0.0, 0.300]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "hdr_packet*"
output_ns = [0.0, 0.295]
load_ff = 4

[[timing.port]]
name = "cal_req_address*"
output_ns = [0.0, 0.355]
load_ff = 4

[[timing.port]]
name = "pix_sol"
output_ns = [0.0, 0.320]
load_ff = 4

[[timing.port]]
name = "pix_valid"
output_ns = [0.0, 0.290]
load_ff = 4

[[timing.port]]
name = "status_count_error"
output_ns = [0.0, 0.380]
load_ff = 4

[[timing.port]]
name = "status_line_error"
output_ns = [-0.015, 0.370]
load_ff = 4

# On these the top's share in the flat timing did not fit beside the slice's own paths, so the top gets
# what the slice meets. hdr_valid and cal_req_valid leave from a register placed at their pins.
[[timing.port]]
name = "hdr_valid"
output_ns = [0.0, 0.495]
load_ff = 4

[[timing.port]]
name = "cal_req_valid"
output_ns = [0.0, 0.495]
load_ff = 4

[[timing.port]]
name = "pix_data*"
output_ns = [-0.030, 0.395]
load_ff = 4

[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 0.410]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
output_ns = [-0.010, 0.425]
load_ff = 4

# Functional mode holds scan_en and scan_mode at 0. Shift holds scan_mode at 1, runs at 100 MHz and times
# scan_en against its clock.
[[timing.port]]
name = "scan_en"
input_ns = [0.0, 0.250]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_mode"
input_ns = [0.0, 0.250]
driver = "BUFx2_ASAP7_75t_R"

# The top drives the slice's clock pin from its own tree.
[[timing.port]]
name = "clk_core"
driver = "BUFx4_ASAP7_75t_R"

# CLIP FAULTS
[[fault]]
patch = "tests/faults/clip_over_mask.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/clip_stage_late.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/clip_long_flag.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/clip_base_bit.patch"
fails = "bench"

# Only the scan round of the reset_both run can see this one: the bench holds every pixel word under
# scan_mode to the clip's hold-off.
[[fault]]
patch = "tests/faults/clip_in_scan_mode.patch"
fails = "bench"

# The base as release 2.0 forms it, without the clip
[[fault]]
patch = "tests/faults/clip_not_applied.patch"
fails = "bench"

# COLUMN MASK FAULTS
[[fault]]
patch = "tests/faults/mask_halves_swapped.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/mask_stage_early.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/mask_stage_late.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/mask_before_word_register.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/select_linear_ungated.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/distance_base_ungated.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/select_mask_stuck_high.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/mask_stuck_high.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/mask_stuck_low.patch"
fails = "bench"
