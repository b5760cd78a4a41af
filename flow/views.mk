# Hand-off views, included by the top Makefile after flow/backend.mk

# Hand-off views of each revision's final database: GDS, LEF, Liberty at
# three corners (one session a corner), netlist, SPEF, and a stand-alone SDC
# for each mode (oamaru_tdi_func.sdc, oamaru_tdi_shift.sdc) with the port
# budgets written out for that database and core period. The project's SDC
# files are not copied, because they need the sign-off tool's helpers.
VIEWS_DIR = build/views
VIEWS_CHECK_DIR = build/checks/views
VIEWS_RESULTS = $(BACKEND_BUILD)/results/ihp-sg13g2/oamaru_tdi
VIEWS_MODES = func shift
VIEWS_THREADS ?= 4
VIEWS_INPUTS = flow/views.tcl flow/views_sdc.tcl flow/views_corners.tcl \
	constraints/func.sdc constraints/shift.sdc constraints/oamaru_tdi_clocks.sdc constraints/oamaru_tdi_ports.sdc

# One line a revision: $(1) its folder name, $(2) the backend variant, $(3)
# the core period in ns. VIEWS_DB_name on the command line names another
# folder for the revision's 6_final files.
define views_revision
VIEWS_DEFINED += $(1)
VIEWS_DB_$(1) ?= $(VIEWS_RESULTS)/$(2)
VIEWS_PERIOD_$(1) = $(3)
$(BACKEND_STAMPS)/views_$(1).done: $(BACKEND_STAMPS)/$(2).done $(VIEWS_INPUTS)
	rm -rf $(VIEWS_DIR)/$(1)
	mkdir -p $(VIEWS_DIR)/$(1)
	for corner in slow typ fast; do \
		CORE_PERIOD=$(3) VIEWS_ODB=$$(VIEWS_DB_$(1))/6_final.odb VIEWS_SPEF=$$(VIEWS_DB_$(1))/6_final.spef \
		VIEWS_CORNER=$$$$corner VIEWS_DIR=$(VIEWS_DIR)/$(1) \
			openroad -exit -no_init -threads $(FLOW_THREADS) flow/views.tcl \
			</dev/null > $(VIEWS_DIR)/$(1)/views_$$$$corner.log 2>&1 || { tail -n 20 $(VIEWS_DIR)/$(1)/views_$$$$corner.log; exit 1; }; \
	done
	for mode in $(VIEWS_MODES); do \
		CORE_PERIOD=$(3) VIEWS_ODB=$$(VIEWS_DB_$(1))/6_final.odb VIEWS_SPEF=$$(VIEWS_DB_$(1))/6_final.spef \
		VIEWS_MODE=$$$$mode VIEWS_DIR=$(VIEWS_DIR)/$(1) \
			openroad -exit -no_init -threads $(FLOW_THREADS) flow/views_sdc.tcl \
			</dev/null > $(VIEWS_DIR)/$(1)/views_$$$$mode.log 2>&1 || { tail -n 20 $(VIEWS_DIR)/$(1)/views_$$$$mode.log; exit 1; }; \
	done
	tclsh scripts/check_sdc_plain.tcl $(VIEWS_MODES:%=$(VIEWS_DIR)/$(1)/oamaru_tdi_%.sdc)
	cp $$(VIEWS_DB_$(1))/6_final.gds $(VIEWS_DIR)/$(1)/oamaru_tdi.gds
	cp $$(VIEWS_DB_$(1))/6_final.spef $(VIEWS_DIR)/$(1)/oamaru_tdi.spef
	ls -l $(VIEWS_DIR)/$(1)
	touch $$@
endef
# A later revision gets a line of its own here, with the variant's name
# written out, for example keep_power (8.333) or keep_power125 (8.0).
$(eval $(call views_revision,120mhz,eco_size2,8.333))
$(eval $(call views_revision,125mhz,$(ECO125_LAST),8.0))
$(eval $(call views_revision,keep_power,keep_power,8.333))
$(eval $(call views_revision,keep_power125,keep_power125,8.0))
VIEWS_REVISIONS ?= $(VIEWS_DEFINED)
flow-views: $(VIEWS_REVISIONS:%=$(BACKEND_STAMPS)/views_%.done)

# Checks of the views, on the files as they stand: the stand-alone SDC read
# by plain Tcl and, against the project's SDC, by openroad in each mode, and
# the Liberty models against flat timing of their database. The three
# sessions of a revision run side by side, on four threads in all.
.PHONY: check-views check-views-test
check-views: $(VIEWS_REVISIONS:%=check-views-%)
check-views-%:
	@test -n "$(VIEWS_PERIOD_$*)" || { echo "VIEWS FAIL $*: no such revision"; exit 1; }
	rm -rf $(VIEWS_CHECK_DIR)/$*
	mkdir -p $(VIEWS_MODES:%=$(VIEWS_CHECK_DIR)/$*/sdc_%) $(VIEWS_CHECK_DIR)/$*/models
	tclsh scripts/check_sdc_plain.tcl $(VIEWS_MODES:%=$(VIEWS_DIR)/$*/oamaru_tdi_%.sdc)
	sessions=; \
	for mode in $(VIEWS_MODES); do \
		CORE_PERIOD=$(VIEWS_PERIOD_$*) VIEWS_ODB=$(VIEWS_DB_$*)/6_final.odb VIEWS_SPEF=$(VIEWS_DB_$*)/6_final.spef \
		COMPARE_MODE=$$mode COMPARE_SDC=$(VIEWS_DIR)/$*/oamaru_tdi_$$mode.sdc COMPARE_WORK=$(VIEWS_CHECK_DIR)/$*/sdc_$$mode \
			openroad -exit -no_init -threads 1 scripts/compare_sdc.tcl \
			</dev/null > $(VIEWS_CHECK_DIR)/$*/sdc_$$mode.log 2>&1 & sessions="$$sessions $$!"; \
	done; \
	VIEWS_ODB=$(VIEWS_DB_$*)/6_final.odb VIEWS_SPEF=$(VIEWS_DB_$*)/6_final.spef \
	MODEL_SDC=$(VIEWS_DIR)/$*/oamaru_tdi_func.sdc MODEL_DIR=$(VIEWS_DIR)/$* MODEL_WORK=$(VIEWS_CHECK_DIR)/$*/models \
		openroad -exit -no_init -threads 2 scripts/compare_models.tcl \
		</dev/null > $(VIEWS_CHECK_DIR)/$*/models.log 2>&1 & sessions="$$sessions $$!"; \
	status=0; \
	for session in $$sessions; do wait $$session || status=1; done; \
	grep -h '^SDC' $(VIEWS_MODES:%=$(VIEWS_CHECK_DIR)/$*/sdc_%.log); \
	grep '^MODEL' $(VIEWS_CHECK_DIR)/$*/models.log; \
	test $$status -eq 0 || { tail -n 3 $(VIEWS_MODES:%=$(VIEWS_CHECK_DIR)/$*/sdc_%.log) $(VIEWS_CHECK_DIR)/$*/models.log; exit 1; }

# Planted faults on one revision's views, each of which must fail: the
# functional SDC with the late budget of iq_valid 10 ps longer, the fast
# model against slow timing, and the project's SDC read by plain Tcl
VIEWS_TEST_REVISION ?= $(firstword $(VIEWS_REVISIONS))
VIEWS_TEST_DIR = $(VIEWS_CHECK_DIR)/test
check-views-test:
	rm -rf $(VIEWS_TEST_DIR)
	mkdir -p $(VIEWS_TEST_DIR)
	awk '$$1 == "set_input_delay" && / -max / && /\{iq_valid\}\]$$/ { $$2 = sprintf("%.6f", $$2 + 0.010) } { print }' \
		$(VIEWS_DIR)/$(VIEWS_TEST_REVISION)/oamaru_tdi_func.sdc > $(VIEWS_TEST_DIR)/moved_budget.sdc
	! cmp -s $(VIEWS_DIR)/$(VIEWS_TEST_REVISION)/oamaru_tdi_func.sdc $(VIEWS_TEST_DIR)/moved_budget.sdc
	! CORE_PERIOD=$(VIEWS_PERIOD_$(VIEWS_TEST_REVISION)) \
	VIEWS_ODB=$(VIEWS_DB_$(VIEWS_TEST_REVISION))/6_final.odb VIEWS_SPEF=$(VIEWS_DB_$(VIEWS_TEST_REVISION))/6_final.spef \
	COMPARE_MODE=func COMPARE_SDC=$(VIEWS_TEST_DIR)/moved_budget.sdc COMPARE_WORK=$(VIEWS_TEST_DIR) \
		openroad -exit -no_init -threads $(VIEWS_THREADS) scripts/compare_sdc.tcl \
		</dev/null > $(VIEWS_TEST_DIR)/sdc_moved_budget.log 2>&1
	grep '^SDC' $(VIEWS_TEST_DIR)/sdc_moved_budget.log
	grep -q '^SDC MISS func slow setup iq_valid ' $(VIEWS_TEST_DIR)/sdc_moved_budget.log
	grep -q '^SDC FAIL func' $(VIEWS_TEST_DIR)/sdc_moved_budget.log
	! VIEWS_ODB=$(VIEWS_DB_$(VIEWS_TEST_REVISION))/6_final.odb VIEWS_SPEF=$(VIEWS_DB_$(VIEWS_TEST_REVISION))/6_final.spef \
	MODEL_SDC=$(VIEWS_DIR)/$(VIEWS_TEST_REVISION)/oamaru_tdi_func.sdc MODEL_DIR=$(VIEWS_DIR)/$(VIEWS_TEST_REVISION) \
	MODEL_WORK=$(VIEWS_TEST_DIR) MODEL_PAIRS=slow=fast \
		openroad -exit -no_init -threads $(VIEWS_THREADS) scripts/compare_models.tcl \
		</dev/null > $(VIEWS_TEST_DIR)/models_fast_at_slow.log 2>&1
	grep '^MODEL' $(VIEWS_TEST_DIR)/models_fast_at_slow.log
	grep -q '^MODEL slow fast .* MISS$$' $(VIEWS_TEST_DIR)/models_fast_at_slow.log
	grep -q '^MODEL FAIL' $(VIEWS_TEST_DIR)/models_fast_at_slow.log
	! tclsh scripts/check_sdc_plain.tcl constraints/func.sdc
