include = "signoff/tdi_slice.limits.toml"
name = "tdi_slice-$variant"
design = "designs/tdi_slice.json"

[vars]
variant = "a"

[files]
synth = "build/tdi_slice/$variant/synth.v"
def = "build/tdi_slice/$variant/final.def"
gds = "build/tdi_slice/$variant/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tdi_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tdi_slice_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched in the layout"
