include = "signoff/cowbell_sch_u64.limits.toml"
design = "design_u64.json"

[files]
synth = "build/u64/flow/1_synth.v"
odb = "build/u64/flow/6_final.odb"
gds = "build/u64/flow/6_final.gds"

# outline at 54% starting utilisation for the first synthesis at 64 users:
# 210.384 x 140.94 um bounding box (specification, Derivative at 64 users)
[[goal]]
figure = "die_area_um2"
max = 29652

[[mode]]
name = "func"
sdc = ["constraints/cowbell_sch_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cowbell_sch_shift.sdc"]

# scan ports and the clock pin sit on the north edge and take its budget
[[timing.port]]
name = ["scan_*", "clk"]
modes = ["func", "shift"]
input_ns = [0.0, 0.510]
output_ns = [0.0, 0.510]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# in scan shift every port keeps its functional budget
[[timing.port]]
name = ["west_*", "east_*"]
modes = ["shift"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.360]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 2

[[timing.port]]
name = ["grant_*", "slot_strobe", "carrier_id*", "rst_n"]
modes = ["shift"]
input_ns = [0.0, 0.510]
output_ns = [0.0, 0.510]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# the three kit macros, with the project's own simulation models
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for a scan flop after the floorplan and stitches eight chains after global placement"

# hand-off views committed at release (make handoff), equal to the views just built
[[rebuilt]]
committed = "handoff/cowbell_sch_u64.lef"
built = "build/u64/views/cowbell_sch_u64.lef"

[[rebuilt]]
committed = "handoff/cowbell_sch_u64_pins.csv"
built = "build/u64/views/cowbell_sch_u64_pins.csv"

[[rebuilt]]
committed = "handoff/cowbell_sch_u64_ss_early.lib"
built = "build/u64/views/cowbell_sch_u64_ss_early.lib"

[[rebuilt]]
committed = "handoff/cowbell_sch_u64_ss_late.lib"
built = "build/u64/views/cowbell_sch_u64_ss_late.lib"

[[rebuilt]]
committed = "handoff/cowbell_sch_u64_ss_shift_early.lib"
built = "build/u64/views/cowbell_sch_u64_ss_shift_early.lib"

[[rebuilt]]
committed = "handoff/cowbell_sch_u64_ss_shift_late.lib"
built = "build/u64/views/cowbell_sch_u64_ss_shift_late.lib"

[[rebuilt]]
committed = "handoff/cowbell_sch_u64_tt_early.lib"
built = "build/u64/views/cowbell_sch_u64_tt_early.lib"

[[rebuilt]]
committed = "handoff/cowbell_sch_u64_tt_late.lib"
built = "build/u64/views/cowbell_sch_u64_tt_late.lib"

[[rebuilt]]
committed = "handoff/cowbell_sch_u64_tt_shift_early.lib"
built = "build/u64/views/cowbell_sch_u64_tt_shift_early.lib"

[[rebuilt]]
committed = "handoff/cowbell_sch_u64_tt_shift_late.lib"
built = "build/u64/views/cowbell_sch_u64_tt_shift_late.lib"

[[rebuilt]]
committed = "handoff/cowbell_sch_u64_ff_early.lib"
built = "build/u64/views/cowbell_sch_u64_ff_early.lib"

[[rebuilt]]
committed = "handoff/cowbell_sch_u64_ff_late.lib"
built = "build/u64/views/cowbell_sch_u64_ff_late.lib"

[[rebuilt]]
committed = "handoff/cowbell_sch_u64_ff_shift_early.lib"
built = "build/u64/views/cowbell_sch_u64_ff_shift_early.lib"

[[rebuilt]]
committed = "handoff/cowbell_sch_u64_ff_shift_late.lib"
built = "build/u64/views/cowbell_sch_u64_ff_shift_late.lib"
