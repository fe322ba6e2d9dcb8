THREADS ?= 8
DESIGN_JSON ?= design.json

FLOW_DIR ?= build/flow
REPORT_DIR = $(FLOW_DIR)/reports
LOG_DIR = $(FLOW_DIR)/logs

# design
DESIGN_TOP := $(shell jq -r .top $(DESIGN_JSON))
RTL_FILES := $(shell jq -r '.files[]' $(DESIGN_JSON))

# kit
KIT_REF = $(PDK_ROOT)/ihp-sg13g2/libs.ref
TECH_LEF = $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_tech.lef
CELL_LEF = $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
SLOW_CELL_LIB = $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
FAST_CELL_LIB = $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
MACROS = RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
MACRO_LEFS = $(foreach macro,$(MACROS),$(KIT_REF)/sg13g2_sram/lef/$(macro).lef)
SLOW_MACRO_LIBS = $(foreach macro,$(MACROS),$(KIT_REF)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
FAST_MACRO_LIBS = $(foreach macro,$(MACROS),$(KIT_REF)/sg13g2_sram/lib/$(macro)_fast_1p32V_m55C.lib)
RC_SETTINGS = $(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# constraints
FUNC_SDC = flow/constraints/tatoosh_tsa_func.sdc
SHIFT_SDC = flow/constraints/tatoosh_tsa_shift.sdc

# synthesis
CLOCK_PERIOD_PS = 8333

# floorplan
CORE_UTILIZATION ?= 54
CORE_ASPECT ?= 1.6
# the outline fixed at rtl freeze, from run r08's floorplan at 54% utilization
CORE_WIDTH ?= 2455.68
CORE_HEIGHT ?= 1534.68
CORE_MARGIN_SITES ?= 21
CORE_MARGIN_ROWS ?= 3
MACRO_HALO ?= 10

# placement
PLACE_DENSITY ?= 0.66
GLOBAL_PLACE_FLAGS ?= -timing_driven

# layout and hand-off views
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
RCX_RULES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
CELL_GDS = $(KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds
MACRO_GDS = $(foreach macro,$(MACROS),$(KIT_REF)/sg13g2_sram/gds/$(macro).gds)
KLAYOUT_TECH = $(PLATFORM_DIR)/sg13g2.lyt
KLAYOUT_MAP = $(PLATFORM_DIR)/sg13g2.map
KLAYOUT_LAYERS = $(PLATFORM_DIR)/sg13g2.lyp
VIEW_DIR = $(FLOW_DIR)/views
PYTHON_EXE ?= python3

export THREADS DESIGN_TOP RTL_FILES FLOW_DIR REPORT_DIR
export TECH_LEF CELL_LEF SLOW_CELL_LIB FAST_CELL_LIB MACRO_LEFS SLOW_MACRO_LIBS FAST_MACRO_LIBS RC_SETTINGS
export RCX_RULES CELL_GDS MACRO_GDS KLAYOUT_TECH KLAYOUT_MAP KLAYOUT_LAYERS VIEW_DIR
export FUNC_SDC SHIFT_SDC CLOCK_PERIOD_PS CORE_UTILIZATION CORE_ASPECT CORE_WIDTH CORE_HEIGHT CORE_MARGIN_SITES CORE_MARGIN_ROWS MACRO_HALO PLACE_DENSITY GLOBAL_PLACE_FLAGS

OPENROAD = openroad -no_init -no_splash -exit -threads $(THREADS)

# run a stage, keep its log and fail with its exit status
define run_stage
	@mkdir -p $(FLOW_DIR) $(REPORT_DIR) $(LOG_DIR)
	@echo "== $(1)"
	@set -o pipefail; /usr/bin/time -f "$(1): %e s, %M KB" -a -o $(LOG_DIR)/times.txt $(2) 2>&1 | tee $(LOG_DIR)/$(1).log > /dev/null
endef

SHELL = /bin/bash

# stages depend on stamps of their inputs' content, not on the inputs' dates
STAMP_DIR = $(FLOW_DIR)/inputs
FLOW_INPUTS := $(sort $(wildcard flow/*.tcl flow/*.py flow/constraints/*.sdc) $(RTL_FILES) $(DESIGN_JSON))
SETTINGS_synth = $(DESIGN_TOP) $(CLOCK_PERIOD_PS)
SETTINGS_floorplan = $(CORE_WIDTH) $(CORE_HEIGHT) $(CORE_UTILIZATION) $(CORE_ASPECT) $(CORE_MARGIN_SITES) $(CORE_MARGIN_ROWS) $(MACRO_HALO)
SETTINGS_place = $(PLACE_DENSITY) $(GLOBAL_PLACE_FLAGS)
STAMPED := $(shell flow/stamp_inputs.sh $(STAMP_DIR) $(FLOW_INPUTS) "settings/synth=$(SETTINGS_synth)" \
	"settings/floorplan=$(SETTINGS_floorplan)" "settings/place=$(SETTINGS_place)" && echo ok)
ifneq ($(STAMPED),ok)
$(error the input stamps could not be written in $(STAMP_DIR))
endif
in = $(addprefix $(STAMP_DIR)/,$(1))

.PHONY: cts global_route detail_route eco recovery finish gds views picture
.PHONY: synth scan floorplan pdn global_place place ci-place check-floorplan check-floorplan-bad early clean-flow script
.DEFAULT_GOAL := place

synth: $(FLOW_DIR)/1_synth.v
scan: $(FLOW_DIR)/2_1_scan.odb
floorplan: $(FLOW_DIR)/2_2_floorplan.odb
pdn: $(FLOW_DIR)/2_3_pdn.odb
global_place: $(FLOW_DIR)/3_1_global_place.odb
place: $(FLOW_DIR)/3_2_place.odb

$(FLOW_DIR)/1_synth.v: $(call in,flow/synth.tcl $(RTL_FILES) $(DESIGN_JSON) settings/synth)
	$(call run_stage,1_synth,yosys -c flow/synth.tcl)

$(FLOW_DIR)/2_1_scan.odb: $(call in,flow/scan.tcl flow/setup.tcl) $(FLOW_DIR)/1_synth.v
	$(call run_stage,2_1_scan,$(OPENROAD) flow/scan.tcl)

$(FLOW_DIR)/2_2_floorplan.odb: $(call in,flow/floorplan.tcl flow/setup.tcl settings/floorplan) $(FLOW_DIR)/2_1_scan.odb
	$(call run_stage,2_2_floorplan,$(OPENROAD) flow/floorplan.tcl)

$(FLOW_DIR)/2_3_pdn.odb: $(call in,flow/pdn.tcl flow/setup.tcl) $(FLOW_DIR)/2_2_floorplan.odb
	$(call run_stage,2_3_pdn,$(OPENROAD) flow/pdn.tcl)

$(FLOW_DIR)/3_1_global_place.odb: $(call in,flow/global_place.tcl flow/scan_chains.tcl flow/setup.tcl flow/wire_rc.tcl $(FUNC_SDC) settings/place) $(FLOW_DIR)/2_3_pdn.odb
	$(call run_stage,3_1_global_place,$(OPENROAD) flow/global_place.tcl)

$(FLOW_DIR)/3_2_place.odb: $(call in,flow/place.tcl flow/setup.tcl flow/wire_rc.tcl flow/timing_reports.tcl flow/repair.tcl $(FUNC_SDC)) $(FLOW_DIR)/3_1_global_place.odb
	$(call run_stage,3_2_place,$(OPENROAD) flow/place.tcl)

cts: $(FLOW_DIR)/4_1_cts.odb
global_route: $(FLOW_DIR)/5_1_global_route.odb
detail_route: $(FLOW_DIR)/5_2_detail_route.odb
eco: $(FLOW_DIR)/5_3_eco.odb
recovery: $(FLOW_DIR)/5_4_recovery.odb
finish: $(FLOW_DIR)/6_final.odb
gds: $(FLOW_DIR)/6_final.gds

$(FLOW_DIR)/4_1_cts.odb: $(call in,flow/cts.tcl flow/setup.tcl flow/wire_rc.tcl flow/timing_reports.tcl flow/repair.tcl $(FUNC_SDC)) $(FLOW_DIR)/3_2_place.odb
	$(call run_stage,4_1_cts,$(OPENROAD) flow/cts.tcl)

$(FLOW_DIR)/5_1_global_route.odb: $(call in,flow/global_route.tcl flow/routing.tcl flow/setup.tcl flow/wire_rc.tcl flow/timing_reports.tcl $(FUNC_SDC)) $(FLOW_DIR)/4_1_cts.odb
	$(call run_stage,5_1_global_route,$(OPENROAD) flow/global_route.tcl)

$(FLOW_DIR)/5_2_detail_route.odb: $(call in,flow/detail_route.tcl flow/routing.tcl flow/setup.tcl) $(FLOW_DIR)/5_1_global_route.odb
	$(call run_stage,5_2_detail_route,$(OPENROAD) flow/detail_route.tcl)

$(FLOW_DIR)/5_3_eco_start.spef: $(call in,flow/eco_extract.tcl flow/setup.tcl flow/repair.tcl) $(FLOW_DIR)/5_2_detail_route.odb
	$(call run_stage,5_3_eco_extract,$(OPENROAD) flow/eco_extract.tcl)

$(FLOW_DIR)/5_3_eco.odb: $(call in,flow/eco.tcl flow/routing.tcl flow/setup.tcl flow/timing_reports.tcl flow/repair.tcl $(FUNC_SDC)) $(FLOW_DIR)/5_3_eco_start.spef
	$(call run_stage,5_3_eco,$(OPENROAD) flow/eco.tcl)

$(FLOW_DIR)/5_4_recovery_start.spef: $(call in,flow/eco_extract.tcl flow/setup.tcl flow/repair.tcl) $(FLOW_DIR)/5_3_eco.odb
	$(call run_stage,5_4_recovery_extract,env EXTRACT_FROM=5_3_eco EXTRACT_FOR=5_4_recovery $(OPENROAD) flow/eco_extract.tcl)

$(FLOW_DIR)/5_4_recovery.odb: $(call in,flow/eco_recovery.tcl flow/routing.tcl flow/setup.tcl flow/timing_reports.tcl flow/repair.tcl $(FUNC_SDC)) $(FLOW_DIR)/5_4_recovery_start.spef
	$(call run_stage,5_4_recovery,$(OPENROAD) flow/eco_recovery.tcl)

$(FLOW_DIR)/6_final.odb: $(call in,flow/finish.tcl flow/setup.tcl flow/timing_reports.tcl flow/repair.tcl $(FUNC_SDC)) $(FLOW_DIR)/5_4_recovery.odb
	$(call run_stage,6_final,$(OPENROAD) flow/finish.tcl)

$(FLOW_DIR)/6_final.gds: $(call in,flow/stream.py) $(FLOW_DIR)/6_final.odb
	$(call run_stage,6_gds,$(PYTHON_EXE) flow/stream.py $(FLOW_DIR)/6_final.def $@)

# hand-off views
VIEW_BASE = $(VIEW_DIR)/$(DESIGN_TOP)
VIEWS = $(addprefix $(VIEW_BASE),.gds .lef .v _pg.v _typ.spef _slow.spef _fast.spef _func.sdc _shift.sdc _slow.lib _fast.lib \
	_slow_early.lib _fast_early.lib)
VIEW_REPORTS = $(addprefix $(REPORT_DIR)/views_,gds.txt lef.txt func.txt shift.txt liberty.txt)
MODEL_SDC = $(FLOW_DIR)/views_func_model.sdc
EARLY_CELL_LIBS = $(FLOW_DIR)/views_cells_slow_early.lib $(FLOW_DIR)/views_cells_fast_early.lib
views: $(VIEWS) $(VIEW_REPORTS)

$(VIEW_BASE).gds: $(FLOW_DIR)/6_final.gds
	@mkdir -p $(VIEW_DIR)
	cp $< $@

$(VIEW_BASE).lef $(VIEW_BASE).v $(VIEW_BASE)_pg.v &: $(call in,flow/views.tcl flow/setup.tcl) $(FLOW_DIR)/6_final.odb
	@mkdir -p $(VIEW_DIR)
	$(call run_stage,views_abstract,env VIEW_STEP=abstract $(OPENROAD) flow/views.tcl)

$(VIEW_BASE)_typ.spef: $(call in,flow/views.tcl flow/setup.tcl) $(FLOW_DIR)/6_final.odb
	@mkdir -p $(VIEW_DIR)
	$(call run_stage,views_extract,env VIEW_STEP=extract $(OPENROAD) flow/views.tcl)

# the slow and fast corners scale the extracted capacitance through the SPEF's unit, as sign-off does
RC_SCALE_slow = 1.12
RC_SCALE_fast = 0.88

$(VIEW_BASE)_slow.spef $(VIEW_BASE)_fast.spef: $(VIEW_BASE)_%.spef: $(VIEW_BASE)_typ.spef
	sed '1,30s/^\*C_UNIT 1 PF$$/*C_UNIT $(RC_SCALE_$*) PF/' $< > $@
	@head -n 30 $@ | grep -qx '\*C_UNIT $(RC_SCALE_$*) PF' || { echo "$@: no C_UNIT of 1 PF to scale"; rm -f $@; exit 1; }

$(VIEW_BASE)_func.sdc $(VIEW_BASE)_shift.sdc: $(VIEW_BASE)_%.sdc: $(call in,flow/views.tcl flow/setup.tcl $(FUNC_SDC) $(SHIFT_SDC)) \
		$(FLOW_DIR)/6_final.odb $(VIEW_BASE)_slow.spef $(VIEW_BASE)_fast.spef
	$(call run_stage,views_$*,env VIEW_STEP=$* $(OPENROAD) flow/views.tcl)

$(MODEL_SDC): $(call in,$(FUNC_SDC))
	@mkdir -p $(FLOW_DIR)
	grep -v -e '^set_driving_cell' -e '^set_load' $(FUNC_SDC) > $@

$(VIEW_BASE)_slow.lib $(VIEW_BASE)_fast.lib: $(VIEW_BASE)_%.lib: $(call in,flow/views.tcl flow/setup.tcl) $(FLOW_DIR)/6_final.odb \
		$(VIEW_BASE)_%.spef $(MODEL_SDC)
	$(call run_stage,views_$*,env VIEW_STEP=$* MODEL_SDC=$(MODEL_SDC) $(OPENROAD) flow/views.tcl)

# the kit's cells with every pin at the low end of its capacitance range, for the early views only
$(FLOW_DIR)/views_cells_slow_early.lib: $(SLOW_CELL_LIB)
$(FLOW_DIR)/views_cells_fast_early.lib: $(FAST_CELL_LIB)
$(EARLY_CELL_LIBS):
	@mkdir -p $(FLOW_DIR)
	sed -E 's/(_capacitance_range \( *)([0-9.eE+-]+)( *, *)[0-9.eE+-]+/\1\2\3\2/' $< > $@
	@! cmp -s $< $@ || { echo "$@: no capacitance range to narrow"; rm -f $@; exit 1; }

$(VIEW_BASE)_slow_early.lib $(VIEW_BASE)_fast_early.lib: $(VIEW_BASE)_%_early.lib: $(call in,flow/views.tcl flow/setup.tcl) \
		$(FLOW_DIR)/6_final.odb $(VIEW_BASE)_%.spef $(MODEL_SDC) $(FLOW_DIR)/views_cells_%_early.lib $(VIEW_BASE)_%.lib
	$(call run_stage,views_$*_early,env VIEW_STEP=$*_early MODEL_SDC=$(MODEL_SDC) \
		EARLY_CELL_LIB=$(FLOW_DIR)/views_cells_$*_early.lib $(OPENROAD) flow/views.tcl)

# every view read back; a report is written only when its check passes
$(REPORT_DIR)/views_gds.txt: $(VIEW_BASE).gds $(VIEW_BASE).lef
	@mkdir -p $(REPORT_DIR)
	$(PYTHON_EXE) -c 'import re, sys, klayout.db as db; \
		layout = db.Layout(); layout.read(sys.argv[1]); \
		tops = ",".join(cell.name for cell in layout.top_cells()); box = layout.top_cells()[0].dbbox(); \
		width, height = (float(value) for value in re.search(r"SIZE (\S+) BY (\S+) ;", open(sys.argv[2]).read()).groups()); \
		print("gds top cell %s, extent %.2f x %.2f um, lef %.2f x %.2f um" % (tops, box.width(), box.height(), width, height)); \
		sys.exit(tops != sys.argv[3] or abs(box.width() - width) > 0.001 or abs(box.height() - height) > 0.001)' \
		$(VIEW_BASE).gds $(VIEW_BASE).lef $(DESIGN_TOP) > $@.part
	mv $@.part $@

$(REPORT_DIR)/views_lef.txt: $(call in,flow/views_check.tcl flow/floorplan.tcl flow/setup.tcl) $(FLOW_DIR)/6_final.odb $(VIEW_BASE).lef
	$(call run_stage,views_check_lef,env VIEW_STEP=lef $(OPENROAD) flow/views_check.tcl)

$(REPORT_DIR)/views_func.txt $(REPORT_DIR)/views_shift.txt: $(REPORT_DIR)/views_%.txt: $(call in,flow/views_check.tcl flow/setup.tcl) \
		$(VIEW_BASE).v $(VIEW_BASE)_pg.v $(VIEW_BASE)_slow.spef $(VIEW_BASE)_fast.spef $(VIEW_BASE)_%.sdc
	$(call run_stage,views_check_$*,env VIEW_STEP=$* $(OPENROAD) flow/views_check.tcl)

$(REPORT_DIR)/views_liberty.txt: $(call in,flow/views_check.tcl flow/setup.tcl) $(VIEW_BASE)_slow.lib $(VIEW_BASE)_fast.lib \
		$(VIEW_BASE)_slow_early.lib $(VIEW_BASE)_fast_early.lib
	$(call run_stage,views_check_liberty,env VIEW_STEP=liberty $(OPENROAD) flow/views_check.tcl)

# layout pictures of the placed and the routed design, and the floorplan by unit from the placed database
.PHONY: floorplan-picture
picture: $(FLOW_DIR)/floorplan.png $(FLOW_DIR)/placed.png $(FLOW_DIR)/routed.png
floorplan-picture: $(FLOW_DIR)/floorplan.png

$(FLOW_DIR)/3_2_place.gds: $(call in,flow/stream.py) $(FLOW_DIR)/3_2_place.odb
	$(call run_stage,3_2_gds,$(PYTHON_EXE) flow/stream.py $(FLOW_DIR)/3_2_place.def $@)

$(FLOW_DIR)/placed.png: $(call in,flow/picture.py) $(FLOW_DIR)/3_2_place.gds
	$(PYTHON_EXE) flow/picture.py $(FLOW_DIR)/3_2_place.gds $@ placed

$(FLOW_DIR)/routed.png: $(call in,flow/picture.py) $(FLOW_DIR)/6_final.gds
	$(PYTHON_EXE) flow/picture.py $(FLOW_DIR)/6_final.gds $@ routed

$(REPORT_DIR)/floorplan_shapes.txt: $(call in,flow/floorplan_picture.tcl) $(FLOW_DIR)/3_2_place.odb
	@mkdir -p $(REPORT_DIR)
	PICTURE_DB=$(FLOW_DIR)/3_2_place.odb PICTURE_SHAPES=$@ $(OPENROAD) flow/floorplan_picture.tcl

$(FLOW_DIR)/floorplan.png: $(call in,flow/floorplan_picture.py) $(REPORT_DIR)/floorplan_shapes.txt
	$(PYTHON_EXE) flow/floorplan_picture.py $(REPORT_DIR)/floorplan_shapes.txt $@

clean-flow:
	rm -rf $(FLOW_DIR)/*.odb $(FLOW_DIR)/*.v $(FLOW_DIR)/*.sdc $(FLOW_DIR)/*.def $(FLOW_DIR)/*.gds $(FLOW_DIR)/*.png $(VIEW_DIR) $(REPORT_DIR) $(LOG_DIR)

# an own script in the flow's environment, for inspection
script:
	$(OPENROAD) $(SCRIPT)

# the placed database by default; a final database is judged the same way (CHECK_FLOORPLAN_DB=...)
CHECK_FLOORPLAN_DB ?= $(FLOW_DIR)/3_2_place.odb

check-floorplan: $(CHECK_FLOORPLAN_DB)
	CHECK_DB=$< $(OPENROAD) scripts/check_floorplan.tcl

# ci: the flow through global placement, its constraints and grid, and the floorplan targets
ci-place: $(FLOW_DIR)/3_1_global_place.odb
	CHECK_DB=$< CHECK_SDC=$(FUNC_SDC) $(OPENROAD) scripts/check_place.tcl
	CHECK_DB=$< CHECK_SDC=$(SHIFT_SDC) $(OPENROAD) scripts/check_place.tcl
	CHECK_DB=$< $(OPENROAD) scripts/check_floorplan.tcl

# sign-off's early run on the placed database
SIGNOFF_CONFIG ?= signoff/tatoosh_tsa.toml
early: $(FLOW_DIR)/3_1_global_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $< --out $(FLOW_DIR)/early

# The whole sign-off: the build, the sign-off command on it with its figures recorded, the own checks of its
# layout and views, and the RTL checks. Every part runs, and the target fails when any part failed. The
# sign-off run holds up to 39 GiB in its first half hour (run record r45), and the views and own checks
# run beside it. It comes first, so that make's job slots do not hold it back behind the RTL checks.
SIGNOFF_OUT ?= $(FLOW_DIR)/signoff
SIGNOFF_JOBS ?= $(THREADS)
SIGNOFF_PARALLEL ?= 3
# a full run renews runs/signoff.csv, which the record check holds later runs to
SIGNOFF_RECORD ?= --record

.PHONY: signoff signoff-run layout-checks-release
signoff:
	$(MAKE) --no-print-directory -k -j $(SIGNOFF_PARALLEL) --output-sync=target signoff-run layout-checks-release rtl-checks

signoff-run: gds
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_RECORD) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT) \
		-D synth=$(FLOW_DIR)/1_synth.v -D odb=$(FLOW_DIR)/6_final.odb -D gds=$(FLOW_DIR)/6_final.gds

# the layout checks on the final database and views, with the fanout check on the placed database and the
# floorplan check on both
layout-checks-release: gds views $(FLOW_DIR)/placed.png $(FLOW_DIR)/routed.png
	@status=0; \
	$(MAKE) --no-print-directory -k layout-checks CHECK_DIR=$(FLOW_DIR)/checks CHECK_FLOORPLAN_DB=$(FLOW_DIR)/6_final.odb \
		-o $(FLOW_DIR)/6_final.odb -o $(FLOW_DIR)/3_2_place.odb || status=1; \
	$(MAKE) --no-print-directory check-floorplan -o $(FLOW_DIR)/3_2_place.odb || status=1; \
	if [ $$status -ne 0 ]; then echo "make $@: FAILED, see the checks above"; fi; \
	exit $$status

# The release bars, where nothing may be open, need a run of their own, since the command writes no record
# in a release run. It reads the same build, so it can run beside make signoff once the views exist.
RELEASE_OUT ?= $(FLOW_DIR)/release

.PHONY: release
release: gds views
	signoff run $(SIGNOFF_CONFIG) --release -j $(SIGNOFF_JOBS) --out $(RELEASE_OUT) \
		-D synth=$(FLOW_DIR)/1_synth.v -D odb=$(FLOW_DIR)/6_final.odb -D gds=$(FLOW_DIR)/6_final.gds

# the floorplan check must fail on a database with a turned macro, a moved clock pin and a flop without scan
check-floorplan-bad: $(FLOW_DIR)/3_1_global_place.odb
	@mkdir -p $(FLOW_DIR)/bad $(LOG_DIR)
	CHECK_DB=$< BAD_DB=$(FLOW_DIR)/bad/floorplan_bad.odb $(OPENROAD) scripts/break_floorplan.tcl
	! CHECK_DB=$(FLOW_DIR)/bad/floorplan_bad.odb $(OPENROAD) scripts/check_floorplan.tcl > $(LOG_DIR)/check_floorplan_bad.log
	grep -q "^FAIL  replay pair face to face" $(LOG_DIR)/check_floorplan_bad.log
	grep -q "^FAIL  clock and core reset" $(LOG_DIR)/check_floorplan_bad.log
	grep -q "^FAIL  .* flops, 1 without scan" $(LOG_DIR)/check_floorplan_bad.log
	grep -q "^FAIL  apb core side: 1 of" $(LOG_DIR)/check_floorplan_bad.log
	@grep "^FAIL" $(LOG_DIR)/check_floorplan_bad.log

# own checks the sign-off command does not make
include flow/checks.mk
include flow/reports.mk
