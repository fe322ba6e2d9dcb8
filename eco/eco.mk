# Release 1.1 is a timing ECO on release 1.0's routed database, which make rebuilds in $(FLOW_DIR) when it
# is absent. It is apart from the flow's own routed repair stage (make eco, 5_3_eco.odb): it changes only
# sizes and adds buffers, and keeps its database, views and sign-off run in $(ECO_DIR).
ECO_DIR ?= build/eco_1_1
POWER_ECO_DIR ?= build/eco_1_2
ECO_REPORT_DIR = $(ECO_DIR)/reports
ECO_LOG_DIR = $(ECO_DIR)/logs
ECO_SIGNOFF_CONFIG ?= signoff/tatoosh_tsa_eco.toml
ECO_SIGNOFF_OUT ?= $(ECO_DIR)/signoff
ECO_RELEASE_OUT ?= $(ECO_DIR)/release
ECO_SIGNOFF_FILES = -D synth=$(FLOW_DIR)/1_synth.v -D release_odb=$(FLOW_DIR)/6_final.odb -D odb=$(ECO_DIR)/6_final.odb \
	-D gds=$(ECO_DIR)/6_final.gds

ECO_STAMPED := $(shell flow/stamp_inputs.sh $(STAMP_DIR) $(wildcard eco/*.tcl) && echo ok)
ifneq ($(ECO_STAMPED),ok)
$(error the eco input stamps could not be written in $(STAMP_DIR))
endif

# a stage of an ECO: its name, command, folder and the folder of the release that it starts from
define run_eco_stage
	@mkdir -p $(3)/reports $(3)/logs
	@echo "== $(1)"
	@set -o pipefail; /usr/bin/time -f "$(1): %e s, %M KB" -a -o $(3)/logs/times.txt \
		env RELEASE_DIR=$(4) ECO_DIR=$(3) FLOW_DIR=$(3) REPORT_DIR=$(3)/reports $(2) 2>&1 \
		| tee $(3)/logs/$(1).log > /dev/null
endef

# When make signoff runs the sign-off beside the ECOs, an ECO stage waits for memory, since a sign-off run holds
# up to 39 GiB in its first half hour (run record r46).
ECO_MEMORY_GIB ?= 14
ECO_MEMORY_MINUTES ?= 8
wait_for_eco_memory = $(if $(SIGNOFF_SERIAL),flow/wait_for_memory.sh $(ECO_MEMORY_GIB) $(ECO_MEMORY_MINUTES))

# the flow's own finishing script, on an ECO's database in place of the recovery stage's
define finish_eco
	rm -rf $(2)/views
	ln -sfn $(1) $(2)/5_4_recovery.odb
	$(call run_eco_stage,6_final,$(OPENROAD) flow/finish.tcl,$(2),$(3))
endef

.PHONY: timing-eco timing-eco-views timing-eco-signoff timing-eco-release
timing-eco: $(ECO_DIR)/6_final.gds timing-eco-views

$(ECO_DIR)/7_timing_eco.odb: $(call in,eco/timing_eco.tcl flow/routing.tcl flow/setup.tcl flow/timing_reports.tcl flow/repair.tcl \
		$(FUNC_SDC)) $(FLOW_DIR)/6_final.odb
	$(wait_for_eco_memory)
	$(call run_eco_stage,7_timing_eco,$(OPENROAD) eco/timing_eco.tcl,$(ECO_DIR),$(FLOW_DIR))

$(ECO_DIR)/6_final.odb: $(call in,flow/finish.tcl flow/setup.tcl flow/timing_reports.tcl flow/repair.tcl $(FUNC_SDC)) \
		$(ECO_DIR)/7_timing_eco.odb
	$(call finish_eco,7_timing_eco.odb,$(ECO_DIR),$(FLOW_DIR))

$(ECO_DIR)/6_final.gds: $(call in,flow/stream.py) $(ECO_DIR)/6_final.odb
	$(call run_eco_stage,6_gds,$(PYTHON_EXE) flow/stream.py $(ECO_DIR)/6_final.def $@,$(ECO_DIR),$(FLOW_DIR))

# the release's view rules and scripts, run in the ECO's folder on its final database
timing-eco-views: $(ECO_DIR)/6_final.gds
	$(MAKE) --no-print-directory views $(ECO_DIR)/routed.png FLOW_DIR=$(ECO_DIR) \
		-o $(ECO_DIR)/6_final.odb -o $(ECO_DIR)/6_final.gds

.PHONY: timing-eco-signoff-run timing-eco-checks
timing-eco-signoff: timing-eco-signoff-run timing-eco-checks

# One sign-off run at a time when make signoff runs them all, and this one after the power ECO stage, which
# would not fit beside its first half hour.
timing-eco-signoff-run: $(ECO_DIR)/6_final.gds | $(if $(SIGNOFF_SERIAL),signoff-run-1.0 $(POWER_ECO_DIR)/8_power_eco.odb)
	signoff run $(ECO_SIGNOFF_CONFIG) $(SIGNOFF_RECORD) -j $(SIGNOFF_JOBS) --out $(ECO_SIGNOFF_OUT) $(ECO_SIGNOFF_FILES)

timing-eco-checks: timing-eco
	$(call release_checks,$(ECO_DIR),$(ECO_DIR)/6_final.odb)

timing-eco-release: timing-eco
	signoff run $(ECO_SIGNOFF_CONFIG) --release -j $(SIGNOFF_JOBS) --out $(ECO_RELEASE_OUT) $(ECO_SIGNOFF_FILES)

# port and worst internal timing of the ECO's sign-off run with both cell Liberty revisions
.PHONY: timing-eco-port-report
timing-eco-port-report:
	$(MAKE) --no-print-directory port-report PORT_SIGNOFF=$(ECO_SIGNOFF_OUT) REPORT_DIR=$(ECO_REPORT_DIR) LOG_DIR=$(ECO_LOG_DIR)

# Release 1.2 is a power ECO on release 1.1's final database, which make rebuilds in $(ECO_DIR) when it is
# absent. It keeps its database, views and sign-off run in $(POWER_ECO_DIR).
POWER_SIGNOFF_CONFIG ?= signoff/tatoosh_tsa_power.toml
POWER_SIGNOFF_OUT ?= $(POWER_ECO_DIR)/signoff
POWER_RELEASE_OUT ?= $(POWER_ECO_DIR)/release
POWER_SIGNOFF_FILES = -D synth=$(FLOW_DIR)/1_synth.v -D release_odb=$(ECO_DIR)/6_final.odb \
	-D odb=$(POWER_ECO_DIR)/6_final.odb -D gds=$(POWER_ECO_DIR)/6_final.gds

.PHONY: power-eco power-eco-views power-eco-signoff power-eco-release power-eco-port-report power-eco-power-report
power-eco: $(POWER_ECO_DIR)/6_final.gds power-eco-views

$(POWER_ECO_DIR)/8_power_eco.odb: $(call in,eco/power_eco.tcl flow/routing.tcl flow/setup.tcl flow/timing_reports.tcl \
		flow/repair.tcl $(FUNC_SDC)) $(ECO_DIR)/6_final.odb
	$(wait_for_eco_memory)
	$(call run_eco_stage,8_power_eco,$(OPENROAD) eco/power_eco.tcl,$(POWER_ECO_DIR),$(ECO_DIR))

$(POWER_ECO_DIR)/6_final.odb: $(call in,flow/finish.tcl flow/setup.tcl flow/timing_reports.tcl flow/repair.tcl $(FUNC_SDC)) \
		$(POWER_ECO_DIR)/8_power_eco.odb
	$(call finish_eco,8_power_eco.odb,$(POWER_ECO_DIR),$(ECO_DIR))

$(POWER_ECO_DIR)/6_final.gds: $(call in,flow/stream.py) $(POWER_ECO_DIR)/6_final.odb
	$(call run_eco_stage,6_gds,$(PYTHON_EXE) flow/stream.py $(POWER_ECO_DIR)/6_final.def $@,$(POWER_ECO_DIR),$(ECO_DIR))

power-eco-views: $(POWER_ECO_DIR)/6_final.gds
	$(MAKE) --no-print-directory views $(POWER_ECO_DIR)/routed.png FLOW_DIR=$(POWER_ECO_DIR) \
		-o $(POWER_ECO_DIR)/6_final.odb -o $(POWER_ECO_DIR)/6_final.gds

.PHONY: power-eco-signoff-run power-eco-checks
power-eco-signoff: power-eco-signoff-run power-eco-checks

power-eco-signoff-run: $(POWER_ECO_DIR)/6_final.gds | $(if $(SIGNOFF_SERIAL),timing-eco-signoff-run)
	signoff run $(POWER_SIGNOFF_CONFIG) $(SIGNOFF_RECORD) -j $(SIGNOFF_JOBS) --out $(POWER_SIGNOFF_OUT) $(POWER_SIGNOFF_FILES)

power-eco-checks: power-eco
	$(call release_checks,$(POWER_ECO_DIR),$(POWER_ECO_DIR)/6_final.odb)

power-eco-release: power-eco
	signoff run $(POWER_SIGNOFF_CONFIG) --release -j $(SIGNOFF_JOBS) --out $(POWER_RELEASE_OUT) $(POWER_SIGNOFF_FILES)

power-eco-port-report:
	$(MAKE) --no-print-directory port-report PORT_SIGNOFF=$(POWER_SIGNOFF_OUT) REPORT_DIR=$(POWER_ECO_DIR)/reports \
		LOG_DIR=$(POWER_ECO_DIR)/logs

power-eco-power-report:
	$(MAKE) --no-print-directory power-report POWER_SIGNOFF=$(POWER_SIGNOFF_OUT) REPORT_DIR=$(POWER_ECO_DIR)/reports \
		LOG_DIR=$(POWER_ECO_DIR)/logs
