include = "signoff/masbate_cfo.limits.toml"
design = "design.json"

[files]
synth = "build/masbate_cfo/synth.v"
odb = "build/masbate_cfo/final.odb"
gds = "build/masbate_cfo/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"

# In func the scan outputs carry the chains' last dsp flops and nobody outside reads them. The
# constraints give the scan ports the budgets of the West and East streams in that mode.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.375]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis; the RTL carries the scan ports with the outputs tied low"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another; they carry data only in shift"
