FLOW_DIR ?= build/flow
CHECK_DIR ?= build/checks
OPENROAD ?= openroad -no_init -no_splash -exit

XPROP_ROOT ?= .
FANOUT_ODB ?= $(FLOW_DIR)/3_2_place.odb
PLACED_ODB ?= $(FLOW_DIR)/3_2_place.odb
CLOCK_ODB ?= $(FLOW_DIR)/6_final.odb
CLOCK_SPEF ?= $(FLOW_DIR)/6_final_slow.spef
SCAN_NETLIST ?= $(FLOW_DIR)/6_final.v
SCAN_REPORT ?= $(FLOW_DIR)/reports/scan_chains.txt
CHECK_VIEW_DIR ?= $(VIEW_DIR)
CHECK_SLOW_VIEW ?= $(CHECK_VIEW_DIR)/$(DESIGN_TOP)_slow.lib
CHECK_FAST_VIEW ?= $(CHECK_VIEW_DIR)/$(DESIGN_TOP)_fast.lib
CHECK_SLOW_EARLY_VIEW ?= $(CHECK_VIEW_DIR)/$(DESIGN_TOP)_slow_early.lib
CHECK_FAST_EARLY_VIEW ?= $(CHECK_VIEW_DIR)/$(DESIGN_TOP)_fast_early.lib

.PHONY: checks checks-selftest
.PHONY: check-xprop check-fanout check-clock check-scan check-angle-proof check-angle-bench check-counter-bench check-views
.PHONY: check-xprop-selftest check-xprop-copy-selftest check-fanout-selftest check-clock-selftest check-scan-selftest check-views-selftest
.PHONY: check-angle-proof-selftest check-angle-bench-selftest check-angle-bench-mutant check-angle-proof-mutant
.PHONY: check-counter-bench-mutant-delivered check-counter-bench-mutant-truncated
.PHONY: check-miss-limit check-miss-limit-unmended

checks: check-xprop check-fanout check-clock check-scan check-angle-proof check-angle-bench check-counter-bench \
	check-miss-limit check-views

checks-selftest: check-xprop-selftest check-xprop-copy-selftest check-fanout-selftest check-clock-selftest check-scan-selftest \
	check-angle-proof-selftest check-angle-bench-selftest check-angle-bench-mutant check-angle-proof-mutant \
	check-counter-bench-mutant-delivered check-counter-bench-mutant-truncated check-miss-limit-unmended \
	check-views-selftest

# the RTL checks need no layout; the layout checks read the final and placed databases and the views
.PHONY: rtl-checks layout-checks
rtl-checks: check-xprop check-angle-proof check-angle-bench check-counter-bench check-miss-limit check-xprop-selftest \
	check-xprop-copy-selftest \
	check-angle-proof-selftest check-angle-bench-selftest check-angle-bench-mutant check-angle-proof-mutant \
	check-counter-bench-mutant-delivered check-counter-bench-mutant-truncated check-miss-limit-unmended

layout-checks: check-fanout check-clock check-scan check-views check-floorplan \
	check-fanout-selftest check-clock-selftest check-scan-selftest check-views-selftest

check-xprop:
	XPROP_ROOT=$(XPROP_ROOT) scripts/check_xprop.sh

check-fanout:
	FANOUT_ODB=$(FANOUT_ODB) $(OPENROAD) scripts/check_fanout.tcl

check-clock:
	CLOCK_ODB=$(CLOCK_ODB) CLOCK_SPEF=$(CLOCK_SPEF) $(OPENROAD) scripts/check_clock_tree.tcl

check-scan:
	SCAN_NETLIST=$(SCAN_NETLIST) SCAN_REPORT=$(SCAN_REPORT) python3 scripts/check_scan_shift.py

check-angle-proof:
	scripts/check_angle_proof.sh

check-angle-bench:
	scripts/check_angle_bench.sh

check-counter-bench:
	scripts/check_counter_bench.sh

# the system testbench on the miss limit case, which design.json has no room for
check-miss-limit:
	scripts/check_miss_limit.sh

# the wrapper and the flat netlist both name the block tatoosh_tsa, so the model is timed in a session of its own first
CHECK_VIEWS = CHECK_VIEW_DIR=$(CHECK_VIEW_DIR) CHECK_SLOW_VIEW=$(CHECK_SLOW_VIEW) CHECK_FAST_VIEW=$(CHECK_FAST_VIEW) \
	CHECK_SLOW_EARLY_VIEW=$(CHECK_SLOW_EARLY_VIEW) CHECK_FAST_EARLY_VIEW=$(CHECK_FAST_EARLY_VIEW) CHECK_DIR=$(CHECK_DIR)

check-views:
	$(CHECK_VIEWS) CHECK_SIDE=model $(OPENROAD) scripts/check_views.tcl
	$(CHECK_VIEWS) CHECK_SIDE=flat $(OPENROAD) scripts/check_views.tcl

# a self-test passes only when its check judges the bad input and fails it, since a check that cannot run fails too
define expect_failure
	@mkdir -p $(CHECK_DIR)
	@if $(2) > $(CHECK_DIR)/$(1).log 2>&1; then \
		tail -n 1 $(CHECK_DIR)/$(1).log; \
		echo "$(1) FAIL: the check passed on bad input"; \
		exit 1; \
	fi
	@if ! grep -q ' FAIL: ' $(CHECK_DIR)/$(1).log || grep -q ' FAIL: cannot run' $(CHECK_DIR)/$(1).log; then \
		tail -n 1 $(CHECK_DIR)/$(1).log; \
		echo "$(1) FAIL: the check did not judge the bad input"; \
		exit 1; \
	fi
	@echo "$(1) PASS: $$(sed -n 's/^.* FAIL: //p' $(CHECK_DIR)/$(1).log | tail -n 1)"
endef

# the reset synchronizers lose their own reset, so both domains start from unknown state
XPROP_BAD_DIR = $(CHECK_DIR)/xprop_bad

check-xprop-selftest:
	@rm -rf $(XPROP_BAD_DIR)
	@mkdir -p $(XPROP_BAD_DIR)
	@if [ -f $(XPROP_ROOT)/design.json ]; then \
		cp $(XPROP_ROOT)/design.json $(XPROP_BAD_DIR)/; \
		cd $(XPROP_ROOT) && jq -r '.files[], (.inc // [])[]' design.json | xargs cp -r --parents -t $(abspath $(XPROP_BAD_DIR)); \
	else \
		cp -r $(XPROP_ROOT)/rtl $(XPROP_BAD_DIR)/; \
	fi
	@sed -i -e 's/ or negedge async_rst_n//' -e "s/if (!async_rst_n)/if (1'b0)/" $(XPROP_BAD_DIR)/rtl/tsa_reset_sync.sv
	@if cmp -s $(XPROP_ROOT)/rtl/tsa_reset_sync.sv $(XPROP_BAD_DIR)/rtl/tsa_reset_sync.sv; then \
		echo "check-xprop-selftest FAIL: the reset could not be removed from tsa_reset_sync.sv"; \
		exit 1; \
	fi
	$(call expect_failure,check-xprop-selftest,XPROP_ROOT=$(XPROP_BAD_DIR) XPROP_DIR=$(XPROP_BAD_DIR)/sim scripts/check_xprop.sh)

# the Icarus copy of a source with packed-array parameters, with one table read shifted, must fail its proof
check-xprop-copy-selftest:
	$(call expect_failure,check-xprop-copy-selftest,XPROP_DIR=$(CHECK_DIR)/xprop_copy_bad \
		XPROP_COPY_EDIT="/sine_base |=/s/13 \* (part)/13 * (part + 1)/" scripts/check_xprop.sh)

check-fanout-selftest:
	$(call expect_failure,check-fanout-selftest,FANOUT_ODB=$(FANOUT_ODB) FANOUT_LIMIT=1 $(OPENROAD) scripts/check_fanout.tcl)

# the placed database has no tree, and the tree itself misses lowered limits
check-clock-selftest:
	$(call expect_failure,check-clock-selftest-placed,CLOCK_ODB=$(PLACED_ODB) CLOCK_SPEF=none $(OPENROAD) scripts/check_clock_tree.tcl)
	$(call expect_failure,check-clock-selftest-limits,CLOCK_ODB=$(CLOCK_ODB) CLOCK_SPEF=$(CLOCK_SPEF) INSERTION_LIMIT_NS=0.05 SKEW_LIMIT_NS=0.001 $(OPENROAD) scripts/check_clock_tree.tcl)

# the fast views are read as the slow ones and the slow views as the fast ones, and then the late views are read for hold too
check-views-selftest:
	$(call expect_failure,check-views-selftest-swapped,$(MAKE) --no-print-directory check-views \
		CHECK_SLOW_VIEW=$(CHECK_FAST_VIEW) CHECK_FAST_VIEW=$(CHECK_SLOW_VIEW) \
		CHECK_SLOW_EARLY_VIEW=$(CHECK_FAST_EARLY_VIEW) CHECK_FAST_EARLY_VIEW=$(CHECK_SLOW_EARLY_VIEW) CHECK_DIR=$(CHECK_DIR)/views_swapped)
	$(call expect_failure,check-views-selftest-late,$(MAKE) --no-print-directory check-views \
		CHECK_SLOW_EARLY_VIEW=$(CHECK_SLOW_VIEW) CHECK_FAST_EARLY_VIEW=$(CHECK_FAST_VIEW) CHECK_DIR=$(CHECK_DIR)/views_late_only)

# one scan input is tied low, caught once by tracing and once in simulation with the intact lengths
SCAN_BAD_DIR = $(CHECK_DIR)/scan_bad

check-scan-selftest:
	@rm -rf $(SCAN_BAD_DIR)
	@mkdir -p $(SCAN_BAD_DIR)
	@SCAN_NETLIST=$(SCAN_NETLIST) SCAN_REPORT=$(SCAN_REPORT) SCAN_DIR=$(SCAN_BAD_DIR) SCAN_TRACE_ONLY=1 python3 scripts/check_scan_shift.py
	@sed "0,/\.SCD([^)]*)/s//.SCD(1'b0)/" $(SCAN_NETLIST) > $(SCAN_BAD_DIR)/netlist.v
	@if cmp -s $(SCAN_NETLIST) $(SCAN_BAD_DIR)/netlist.v; then \
		echo "check-scan-selftest FAIL: no scan input found to break"; \
		exit 1; \
	fi
	$(call expect_failure,check-scan-selftest-trace,SCAN_NETLIST=$(SCAN_BAD_DIR)/netlist.v SCAN_REPORT=$(SCAN_REPORT) SCAN_DIR=$(SCAN_BAD_DIR)/trace python3 scripts/check_scan_shift.py)
	$(call expect_failure,check-scan-selftest-shift,SCAN_NETLIST=$(SCAN_BAD_DIR)/netlist.v SCAN_REPORT=$(SCAN_REPORT) SCAN_LENGTHS=$(SCAN_BAD_DIR)/lengths.txt SCAN_DIR=$(SCAN_BAD_DIR)/shift python3 scripts/check_scan_shift.py)

# the header angle unit with one carry select taken from the wrong carry
ANGLE_BAD_DIR = $(CHECK_DIR)/angle_bad

$(ANGLE_BAD_DIR)/tsa_header_angle.sv: rtl/tsa_header_angle.sv
	@mkdir -p $(ANGLE_BAD_DIR)
	sed 's/(x_up_high & {WIDTH{late_carry_y}}) | (x_up_low & {WIDTH{~late_carry_y}})/(x_up_high \& {WIDTH{start_carry_y}}) | (x_up_low \& {WIDTH{~start_carry_y}})/' $< > $@
	@if cmp -s $< $@; then echo "check-angle-selftest FAIL: the carry select could not be changed"; rm -f $@; exit 1; fi

check-angle-proof-selftest: $(ANGLE_BAD_DIR)/tsa_header_angle.sv
	$(call expect_failure,check-angle-proof-selftest,ANGLE_SOURCE=$< ANGLE_PROOF_DIR=$(ANGLE_BAD_DIR)/proof scripts/check_angle_proof.sh)

check-angle-bench-selftest: $(ANGLE_BAD_DIR)/tsa_header_angle.sv
	$(call expect_failure,check-angle-bench-selftest,ANGLE_SOURCE=$< ANGLE_DIR=$(ANGLE_BAD_DIR)/bench scripts/check_angle_bench.sh)

# The sign-off's mutant draw of r33 left the late carry of x in cycle 4 stuck at 0 alive, since the system
# bench's headers rarely reach it. The unit bench must catch it.
ANGLE_MUTANT_DIR = $(CHECK_DIR)/angle_mutant

$(ANGLE_MUTANT_DIR)/tsa_header_angle.sv: rtl/tsa_header_angle.sv
	@mkdir -p $(ANGLE_MUTANT_DIR)
	sed 's/late_carry_x = late_carry_x | (cycle_carry\[c\] & (middle_x/late_carry_x = late_carry_x | ((c == 4 ? 1'"'"'b0 : cycle_carry[c]) \& (middle_x/' $< > $@
	@if cmp -s $< $@; then echo "check-angle-bench-mutant FAIL: the late carry could not be changed"; rm -f $@; exit 1; fi

check-angle-bench-mutant: $(ANGLE_MUTANT_DIR)/tsa_header_angle.sv
	$(call expect_failure,check-angle-bench-mutant,ANGLE_SOURCE=$< ANGLE_DIR=$(ANGLE_MUTANT_DIR)/bench scripts/check_angle_bench.sh)

# The draw of r47 left bit 4 of the upper half of the frequency angle unit's first y sum stuck at 1 alive. It
# changes only y after the last cycle's second turn, which no output reads, so the unit bench sees nothing
# either. The proof of one step against the frozen step must catch it in cycle 6.
ANGLE_SUM_MUTANT_DIR = $(CHECK_DIR)/angle_sum_mutant

$(ANGLE_SUM_MUTANT_DIR)/tsa_header_angle.sv: rtl/tsa_header_angle.sv
	@mkdir -p $(ANGLE_SUM_MUTANT_DIR)
	sed 's/assign middle_y = step_sum(partial_y, carries_y, keep_term);/assign middle_y = step_sum(partial_y, carries_y, keep_term) | (WIDTH'"'"'(1) << (LOW + 4));/' $< > $@
	@if cmp -s $< $@; then echo "check-angle-proof-mutant FAIL: the first y sum could not be changed"; rm -f $@; exit 1; fi

check-angle-proof-mutant: $(ANGLE_SUM_MUTANT_DIR)/tsa_header_angle.sv
	$(call expect_failure,check-angle-proof-mutant,ANGLE_SOURCE=$< ANGLE_PROOF_CYCLES=6 ANGLE_PROOF_DIR=$(ANGLE_SUM_MUTANT_DIR)/proof scripts/check_angle_proof.sh)

# Two counter mutants of r33's draw survive the system bench, which never reaches 32,768 delivered or 4,096
# truncated frames. The counter unit bench must catch both.
COUNTER_MUTANT_DIR = $(CHECK_DIR)/counter_mutant

$(COUNTER_MUTANT_DIR)/delivered/tsa_apb_regs.sv: rtl/tsa_apb_regs.sv
	@mkdir -p $(@D)
	sed 's/frames_delivered <= frames_delivered + 16'"'"'d1;/frames_delivered <= (frames_delivered + 16'"'"'d1) \& 16'"'"'h7FFF;/' $< > $@
	@if cmp -s $< $@; then echo "check-counter-bench-mutant-delivered FAIL: bit 15 of frames_delivered could not be held at 0"; rm -f $@; exit 1; fi

$(COUNTER_MUTANT_DIR)/truncated/tsa_apb_regs.sv: rtl/tsa_apb_regs.sv
	@mkdir -p $(@D)
	sed 's/frames_truncated <= frames_truncated + 16'"'"'d1;/frames_truncated <= (frames_truncated + 16'"'"'d1) \& 16'"'"'hEFFF;/' $< > $@
	@if cmp -s $< $@; then echo "check-counter-bench-mutant-truncated FAIL: bit 12 of the frames_truncated increment could not be held at 0"; rm -f $@; exit 1; fi

check-counter-bench-mutant-delivered: $(COUNTER_MUTANT_DIR)/delivered/tsa_apb_regs.sv
	$(call expect_failure,check-counter-bench-mutant-delivered,COUNTER_SOURCE=$< COUNTER_DIR=$(COUNTER_MUTANT_DIR)/delivered/bench scripts/check_counter_bench.sh)

check-counter-bench-mutant-truncated: $(COUNTER_MUTANT_DIR)/truncated/tsa_apb_regs.sv
	$(call expect_failure,check-counter-bench-mutant-truncated,COUNTER_SOURCE=$< COUNTER_DIR=$(COUNTER_MUTANT_DIR)/truncated/bench scripts/check_counter_bench.sh)

# A copy of frame sync without the hold after the miss limit takes the first header of a new timing inside the frame
# of the header at the limit, and that frame is then lost uncounted.
MISS_LIMIT_BAD_DIR = $(CHECK_DIR)/miss_limit_unmended
MISS_LIMIT_PATCH = tests/frame_sync/without_limit_hold.patch

$(MISS_LIMIT_BAD_DIR)/tsa_frame_sync.sv: rtl/tsa_frame_sync.sv $(MISS_LIMIT_PATCH)
	@mkdir -p $(@D)
	@if ! patch -s -r - -o - rtl/tsa_frame_sync.sv $(MISS_LIMIT_PATCH) > $@; then \
		echo "check-miss-limit-unmended FAIL: $(MISS_LIMIT_PATCH) does not apply to rtl/tsa_frame_sync.sv"; \
		rm -f $@; \
		exit 1; \
	fi
	@if cmp -s rtl/tsa_frame_sync.sv $@; then echo "check-miss-limit-unmended FAIL: the hold could not be removed"; rm -f $@; exit 1; fi

check-miss-limit-unmended: $(MISS_LIMIT_BAD_DIR)/tsa_frame_sync.sv
	$(call expect_failure,check-miss-limit-unmended,FRAME_SYNC_SOURCE=$< MISS_LIMIT_DIR=$(MISS_LIMIT_BAD_DIR)/bench scripts/check_miss_limit.sh)
