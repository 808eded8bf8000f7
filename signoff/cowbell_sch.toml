include = "signoff/cowbell_sch.limits.toml"
design = "design.json"

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cowbell_sch_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cowbell_sch_shift.sdc"]

# release 1.1 recovers power: 10% under the 33.60 mW of release 1.0, at the
# same workload and the same assumed SRAM power
[[goal]]
figure = "power_mw"
max = 30.2

# release 1.1 recovers power without growing the cells beyond release 1.0's
[[goal]]
figure = "cell_area_um2"
max = 8889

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
committed = "handoff/cowbell_sch.lef"
built = "build/views/cowbell_sch.lef"

[[rebuilt]]
committed = "handoff/cowbell_sch_pins.csv"
built = "build/views/cowbell_sch_pins.csv"

[[rebuilt]]
committed = "handoff/cowbell_sch_ss_early.lib"
built = "build/views/cowbell_sch_ss_early.lib"

[[rebuilt]]
committed = "handoff/cowbell_sch_ss_late.lib"
built = "build/views/cowbell_sch_ss_late.lib"

[[rebuilt]]
committed = "handoff/cowbell_sch_ss_shift_early.lib"
built = "build/views/cowbell_sch_ss_shift_early.lib"

[[rebuilt]]
committed = "handoff/cowbell_sch_ss_shift_late.lib"
built = "build/views/cowbell_sch_ss_shift_late.lib"

[[rebuilt]]
committed = "handoff/cowbell_sch_tt_early.lib"
built = "build/views/cowbell_sch_tt_early.lib"

[[rebuilt]]
committed = "handoff/cowbell_sch_tt_late.lib"
built = "build/views/cowbell_sch_tt_late.lib"

[[rebuilt]]
committed = "handoff/cowbell_sch_tt_shift_early.lib"
built = "build/views/cowbell_sch_tt_shift_early.lib"

[[rebuilt]]
committed = "handoff/cowbell_sch_tt_shift_late.lib"
built = "build/views/cowbell_sch_tt_shift_late.lib"

[[rebuilt]]
committed = "handoff/cowbell_sch_ff_early.lib"
built = "build/views/cowbell_sch_ff_early.lib"

[[rebuilt]]
committed = "handoff/cowbell_sch_ff_late.lib"
built = "build/views/cowbell_sch_ff_late.lib"

[[rebuilt]]
committed = "handoff/cowbell_sch_ff_shift_early.lib"
built = "build/views/cowbell_sch_ff_shift_early.lib"

[[rebuilt]]
committed = "handoff/cowbell_sch_ff_shift_late.lib"
built = "build/views/cowbell_sch_ff_shift_late.lib"
