include flow/block.mk
FLOW_DIR := $(BUILD)/flow
FLOW_SCRATCH := $(BUILD)/flow_scratch
FLOW_HOME ?= /opt/orfs/flow
TOP := $(CELL)
RTL_FILES := $(sort $(wildcard rtl/*.sv)) $(BLOCK_RTL)
NUM_USERS ?=
THREADS ?= 4

export FLOW_DIR FLOW_HOME TOP THREADS CLOCK_PERIOD_PS NUM_USERS
# abc hangs where TMPDIR is long
export TMPDIR := /tmp

OPENROAD := openroad -no_init -no_splash -threads $(THREADS) -exit
COMMON_TCL := flow/setup.tcl flow/settings.tcl $(SDC_FUNC) $(if $(filter-out constraints/cowbell_sch_func.sdc,$(SDC_FUNC)),constraints/cowbell_sch_func.sdc) constraints/cowbell_sch_ports.sdc

.PHONY: synth floorplan pdn place cts size grt route eco hold final check_floorplan check_register_names clock_report path_classes hold_classes recovery_report stage_power flow_clean flow_always unit_cells
.DELETE_ON_ERROR:

synth: $(FLOW_DIR)/1_synth.v
floorplan: $(FLOW_DIR)/2_floorplan.odb
pdn: $(FLOW_DIR)/3_pdn.odb
place: $(FLOW_DIR)/4_place.odb
cts: $(FLOW_DIR)/5_cts.odb
size: $(FLOW_DIR)/5_1_size.odb
grt: $(FLOW_DIR)/6_1_grt.odb
route: $(FLOW_DIR)/6_route.odb
eco: $(FLOW_DIR)/6_2_eco.odb
hold: $(FLOW_DIR)/6_3_hold.odb
final: $(FLOW_DIR)/6_final.gds

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LEF_FILES := $(addprefix $(PLATFORM_DIR)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
	asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef fakeram7_128x64.lef fakeregfile_64x64.lef)
GDS_FILES := $(addprefix $(PLATFORM_DIR)/gds/,asap7sc7p5t_28_L_220121a.gds asap7sc7p5t_28_SL_220121a.gds)

# A stage reruns when the hash of its inputs changes, not their dates. The
# .sum file is rewritten only when its content differs.
define input_sum
	@mkdir -p $(FLOW_DIR)
	@{ sha256sum $(1); echo "$(2)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(FLOW_DIR)/1_synth.sum: flow_always
	$(call input_sum,$(RTL_FILES) flow/synth.tcl,NUM_USERS=$(NUM_USERS) PERIOD=$(CLOCK_PERIOD_PS))

$(FLOW_DIR)/1_synth.v: $(FLOW_DIR)/1_synth.sum
	RTL_FILES="$(RTL_FILES)" NETLIST=$@ yosys -q -l $(FLOW_DIR)/1_synth.log -c flow/synth.tcl

$(FLOW_DIR)/2_floorplan.sum: $(FLOW_DIR)/1_synth.v flow_always
	$(call input_sum,$< $(COMMON_TCL) flow/floorplan.tcl flow/scan.tcl flow/stream_pins.txt)

$(FLOW_DIR)/2_floorplan.odb: $(FLOW_DIR)/2_floorplan.sum
	$(OPENROAD) -log $(FLOW_DIR)/2_floorplan.log flow/floorplan.tcl

$(FLOW_DIR)/3_pdn.sum: $(FLOW_DIR)/2_floorplan.odb flow_always
	$(call input_sum,$< $(COMMON_TCL) flow/pdn.tcl scripts/grid_shapes.tcl scripts/check_grid_pads.py)

# the stage fails on a supply pad of a width that the deck forbids
$(FLOW_DIR)/3_pdn.odb: $(FLOW_DIR)/3_pdn.sum
	$(OPENROAD) -log $(FLOW_DIR)/3_pdn.log flow/pdn.tcl
	GRID_ODB=$@ GRID_SHAPES=$(FLOW_DIR)/3_pdn_shapes.txt $(OPENROAD) -log $(FLOW_DIR)/3_pdn_shapes.log \
		scripts/grid_shapes.tcl > /dev/null
	$(PYTHON) scripts/check_grid_pads.py $(FLOW_DIR)/3_pdn_shapes.txt --report $(FLOW_DIR)/3_pdn_pads.rpt \
		|| { rm -f $@; exit 1; }

$(FLOW_DIR)/4_place.sum: $(FLOW_DIR)/3_pdn.odb flow_always
	$(call input_sum,$< $(COMMON_TCL) flow/place.tcl flow/scan.tcl flow/report.tcl)

$(FLOW_DIR)/4_place.odb: $(FLOW_DIR)/4_place.sum
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -log $(FLOW_DIR)/4_place.log flow/place.tcl

$(FLOW_DIR)/5_cts.sum: $(FLOW_DIR)/4_place.odb flow_always
	$(call input_sum,$< $(COMMON_TCL) flow/cts.tcl flow/report.tcl flow/summary.tcl)

$(FLOW_DIR)/5_cts.odb: $(FLOW_DIR)/5_cts.sum
	$(OPENROAD) -log $(FLOW_DIR)/5_cts.log flow/cts.tcl

# gate sizing by dynamic-programming rounding of a continuous solution
$(FLOW_DIR)/5_1_size.sum: $(FLOW_DIR)/5_cts.odb flow_always
	$(call input_sum,$< $(COMMON_TCL) flow/size.tcl scripts/gate_size.py)

$(FLOW_DIR)/5_1_size.odb: $(FLOW_DIR)/5_1_size.sum
	$(OPENROAD) -log $(FLOW_DIR)/5_1_size.log flow/size.tcl

$(FLOW_DIR)/6_1_grt.sum: $(FLOW_DIR)/5_1_size.odb flow_always
	$(call input_sum,$< $(COMMON_TCL) flow/grt.tcl flow/report.tcl flow/summary.tcl)

$(FLOW_DIR)/6_1_grt.odb: $(FLOW_DIR)/6_1_grt.sum
	$(OPENROAD) -log $(FLOW_DIR)/6_1_grt.log flow/grt.tcl

$(FLOW_DIR)/6_route.sum: $(FLOW_DIR)/6_1_grt.odb flow_always
	$(call input_sum,$< $(COMMON_TCL) flow/route.tcl)

$(FLOW_DIR)/6_route.odb: $(FLOW_DIR)/6_route.sum
	$(OPENROAD) -log $(FLOW_DIR)/6_route.log flow/route.tcl

# hold repair on the routed block, with its own extracted parasitics
$(FLOW_DIR)/6_2_eco.sum: $(FLOW_DIR)/6_route.odb flow_always
	$(call input_sum,$< $(COMMON_TCL) flow/extract.tcl flow/eco.tcl flow/reroute.tcl flow/notch.tcl flow/report.tcl flow/summary.tcl)

$(FLOW_DIR)/6_2_eco.odb: $(FLOW_DIR)/6_2_eco.sum
	EXTRACT_STAGE=6_route $(OPENROAD) -log $(FLOW_DIR)/6_route_extract.log flow/extract.tcl
	$(OPENROAD) -log $(FLOW_DIR)/6_2_eco.log flow/eco.tcl

# a hold round on the rerouted block, which passes it on unchanged when no pin
# exceeds the slew or capacitance limit and no endpoint misses hold or setup
$(FLOW_DIR)/6_3_hold.sum: $(FLOW_DIR)/6_2_eco.odb flow_always
	$(call input_sum,$< $(COMMON_TCL) flow/extract.tcl flow/eco_hold.tcl flow/reroute.tcl flow/notch.tcl flow/report.tcl flow/summary.tcl)

$(FLOW_DIR)/6_3_hold.odb: $(FLOW_DIR)/6_3_hold.sum
	EXTRACT_STAGE=6_2_eco $(OPENROAD) -log $(FLOW_DIR)/6_2_eco_extract.log flow/extract.tcl
	$(OPENROAD) -log $(FLOW_DIR)/6_3_hold.log flow/eco_hold.tcl

$(FLOW_DIR)/6_final.sum: $(FLOW_DIR)/6_3_hold.odb flow_always
	$(call input_sum,$< $(COMMON_TCL) flow/final.tcl flow/report.tcl flow/summary.tcl)

$(FLOW_DIR)/6_final.def: $(FLOW_DIR)/6_final.sum
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -log $(FLOW_DIR)/6_final.log flow/final.tcl

# the LEF paths in the KLayout technology count from the DEF's folder
$(FLOW_DIR)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
		--lef-files $(LEF_FILES) --reference-dir $(FLOW_DIR)

# the fakeram and fakeregfile macros have no GDS and stay empty
$(FLOW_DIR)/6_final.gds: $(FLOW_DIR)/6_final.def $(FLOW_DIR)/klayout.lyt
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(TOP) -rd in_def=$< -rd in_files="$(GDS_FILES)" \
		-rd seal_file= -rd out_file=$@ -rd tech_file=$(FLOW_DIR)/klayout.lyt -rd layer_map= \
		-r $(FLOW_HOME)/util/def2stream.py > $(FLOW_DIR)/6_final_gds.log 2>&1

# unpacked arrays of the RTL, whose flops must keep their entry and bit
REGISTER_ARRAYS := $(if $(INST_PREFIX),flow/register_arrays_u64.txt,flow/register_arrays.txt)
check_register_names: $(FLOW_DIR)/1_synth.v
	python3 scripts/check_register_names.py $< $$(cat $(REGISTER_ARRAYS))

check_floorplan: $(FLOW_DIR)/4_place.odb
	CHECK_ODB=$(FLOW_DIR)/4_place.odb $(OPENROAD) scripts/check_floorplan.tcl

# setup misses by path class, on the final database or any from placement on
path_classes: stage = $(or $(CLASS_STAGE),6_final)
path_classes:
	@test -f $(FLOW_DIR)/$(stage).odb || { echo "path_classes: FAIL, no $(FLOW_DIR)/$(stage).odb"; exit 1; }
	CLASS_STAGE=$(stage) $(OPENROAD) -log $(FLOW_DIR)/$(stage)_classes.log scripts/path_classes.tcl > /dev/null
	@cat $(or $(CLASS_REPORT),$(FLOW_DIR)/$(stage)_classes.rpt)

# every corner is reported before the result counts
clock_report: $(FLOW_DIR)/6_final.def
	@status=0; for corner in ss ff; do \
		CLOCK_CORNER=$$corner CLOCK_ODB=$(FLOW_DIR)/6_final.odb $(OPENROAD) scripts/clock_report.tcl || status=1; \
	done; exit $$status

# hold buffers by the end points they serve, on any stage's database
HOLD_STAGE ?= 6_final
hold_classes:
	@test -f $(FLOW_DIR)/$(HOLD_STAGE).odb || { echo "hold_classes: FAIL, no $(FLOW_DIR)/$(HOLD_STAGE).odb"; exit 1; }
	HOLD_ODB=$(FLOW_DIR)/$(HOLD_STAGE).odb $(OPENROAD) scripts/hold_classes.tcl | tee $(FLOW_DIR)/$(HOLD_STAGE)_hold_classes.rpt

# the power recovery pass of the global-route stage: power at the default
# activity, leakage, setup, hold, SLVT cells and cell area either side of it
recovery_report:
	@{ printf "%-20s %10s %10s %10s %10s %8s %10s\n" stage "power mW" "leak mW" "setup ps" "hold ps" SLVT "area um2"; \
	for stage in 6_1_grt_setup 6_1_grt_recovered; do \
		RECOVERY_STAGE=$$stage $(OPENROAD) -log $(FLOW_DIR)/$${stage}_figures.log scripts/recovery_figures.tcl \
			| grep -E "^(6_|FAIL)" || echo "FAIL recovery figures: $$stage gave no line"; \
	done; } | tee $(FLOW_DIR)/6_1_grt_recovery.rpt
	@! grep -q FAIL $(FLOW_DIR)/6_1_grt_recovery.rpt

# power by group at the workload, on any stage's database from placement on
POWER_STAGE ?= 6_final
stage_power:
	@test -f $(FLOW_DIR)/$(POWER_STAGE).odb || { echo "stage_power: FAIL, no $(FLOW_DIR)/$(POWER_STAGE).odb"; exit 1; }
	python3 scripts/stage_power.py $(FLOW_DIR)/$(POWER_STAGE).odb $(BUILD)/power

flow_clean:
	rm -rf $(FLOW_DIR)

include flow/views.mk

# cells and area unit by unit, from a synthesis that keeps the hierarchy, for
# the size plan of the specification
UNIT_DIR := $(BUILD)/unit_cells
UNIT_TABLE := doc/unit_cells$(if $(INST_PREFIX),_u64).rst
unit_cells: $(UNIT_TABLE)
$(UNIT_DIR)/unit_stat.rpt: $(RTL_FILES) scripts/unit_cells.tcl
	@mkdir -p $(UNIT_DIR)
	RTL_FILES="$(RTL_FILES)" UNIT_DIR=$(UNIT_DIR) yosys -q -l $(UNIT_DIR)/unit_cells.log -c scripts/unit_cells.tcl
$(UNIT_TABLE): $(UNIT_DIR)/unit_stat.rpt scripts/unit_table.py
	python3 scripts/unit_table.py $< $@
