# Back-end targets from the placed database to the GDS, included by the top Makefile (or run with make -f flow/backend.mk)
#
# As in flow.mk, a stage is redone when the content of its inputs changes:
# its .sha file holds the hash of its inputs and is rewritten only when that
# hash changes, and the stage's .done stamp depends on it.

FLOW_VARIANT ?= base
FLOW_THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
BACKEND_BUILD ?= build/flow_backend
BACKEND_PLACED_DIR ?= build/flow/results/ihp-sg13g2/oamaru_tdi/$(FLOW_VARIANT)

BACKEND_RESULTS = $(BACKEND_BUILD)/results/ihp-sg13g2/oamaru_tdi/$(FLOW_VARIANT)
BACKEND_LOGS = $(BACKEND_BUILD)/logs/ihp-sg13g2/oamaru_tdi/$(FLOW_VARIANT)
BACKEND_REPORTS = $(BACKEND_BUILD)/reports/ihp-sg13g2/oamaru_tdi/$(FLOW_VARIANT)
BACKEND_STAMPS = $(BACKEND_BUILD)/stamps/$(FLOW_VARIANT)
BACKEND_CONFIG = $(BACKEND_BUILD)/config.mk

BACKEND_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(abspath $(BACKEND_CONFIG)) \
	WORK_HOME=$(abspath $(BACKEND_BUILD)) \
	FLOW_VARIANT=$(FLOW_VARIANT) \
	NUM_CORES=$(FLOW_THREADS)

# The flow runs on a copy of config.mk in the build folder, with the
# project's root written out and the back-end settings included once.
define backend_config
	mkdir -p $(BACKEND_RESULTS) $(BACKEND_LOGS) $(BACKEND_REPORTS)
	sed 's|^PROJECT_ROOT := .*|PROJECT_ROOT := $(CURDIR)|' flow/config.mk > $(BACKEND_CONFIG)
	grep -q 'config_backend.mk' flow/config.mk || echo 'include $$(FLOW_SCRIPTS)/config_backend.mk' >> $(BACKEND_CONFIG)
endef

# Slack at both corners and at both periods, and the clock report
# The flow's SDC leaves scan_en and test_mode free, so its worst paths can be
# shift paths timed on the core clock; sign-off's functional mode holds them
# at 0. Both are reported: the flow's SDC as repair sees it, and the
# functional mode's SDC as sign-off reads it.
# $(1) stage, $(2) parasitics setting
define backend_report
	for period in 8.333 8.0; do \
		for mode in flow func; do \
			STAGE_ODB=$(BACKEND_RESULTS)/$(1).odb STAGE_SDC=constraints/$$mode.sdc CORE_PERIOD=$$period $(2) \
				openroad -exit -no_init -threads $(FLOW_THREADS) flow/report_stage.tcl \
				</dev/null > $(BACKEND_REPORTS)/$(1)_$${mode}_$$period.txt 2>&1 || exit 1; \
			grep '^slack\|^groups\|^cells\|^electrical' $(BACKEND_REPORTS)/$(1)_$${mode}_$$period.txt | sed "s/^/$(1) $$mode $$period ns: /"; \
		done; \
	done
	CLOCKS_ODB=$(BACKEND_RESULTS)/$(1).odb CLOCKS_SDC=constraints/flow.sdc $(subst STAGE_,CLOCKS_,$(2)) \
		openroad -exit -no_init -threads $(FLOW_THREADS) scripts/report_clocks.tcl \
		</dev/null > $(BACKEND_REPORTS)/$(1)_clocks.txt 2>&1
	grep -E '^(core_clk|apb_clk) +(slow|fast)|^worst register' $(BACKEND_REPORTS)/$(1)_clocks.txt
endef

# Stage inputs
backend_hash = $(shell cat $(1) /dev/null | sha256sum | cut -c1-16)
BACKEND_SETTINGS = flow/config.mk flow/config_backend.mk flow/layer_rc.tcl \
	constraints/flow.sdc constraints/oamaru_tdi_clocks.sdc constraints/oamaru_tdi_ports.sdc
# Hashes cover committed files only. A built input, such as the placed
# database, is followed by its stage's stamp, because on a clean checkout it
# does not exist yet when make reads this file.
BACKEND_HASH_cts := $(call backend_hash,$(BACKEND_SETTINGS) \
	flow/cts_sram_pins.tcl flow/cts_sram_branch.tcl flow/clock_channels.tcl flow/post_cts_repair.tcl \
	flow/rebuffer_chains.tcl)
BACKEND_HASH_grt := $(call backend_hash,$(BACKEND_SETTINGS) flow/global_route.tcl flow/fastroute.tcl)
BACKEND_HASH_route := $(call backend_hash,$(BACKEND_SETTINGS))
BACKEND_HASH_final := $(call backend_hash,$(BACKEND_SETTINGS) flow/check_layout.py)

# With flow.mk included too, the placed database is made first.
BACKEND_PLACED_STAMP = $(if $(FLOW_STAMPS),$(FLOW_STAMPS)/place.done)

.PHONY: flow-cts flow-grt flow-route flow-final flow-eco flow-eco125 flow-views flow-congestion flow-layout-check flow-layout-check-test backend-inputs

$(BACKEND_STAMPS)/%.sha: backend-inputs
	@mkdir -p $(@D)
	@echo '$(BACKEND_HASH_$*)' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "backend: inputs of $* changed"; fi

backend-inputs:

# Clock tree: SRAM pins off, register tree, SRAM branch, SDC again, repair
flow-cts: $(BACKEND_STAMPS)/cts.done
$(BACKEND_STAMPS)/cts.done: $(BACKEND_STAMPS)/cts.sha $(BACKEND_PLACED_STAMP)
	$(backend_config)
	cp $(BACKEND_PLACED_DIR)/3_place.odb $(BACKEND_PLACED_DIR)/3_place.sdc $(BACKEND_RESULTS)/
	sha256sum $(BACKEND_RESULTS)/3_place.odb > $(BACKEND_REPORTS)/placed_source.txt
	$(BACKEND_ORFS) do-cts
	$(call backend_report,4_cts,)
	touch $@

# Global route, its repair and antenna diodes
# Overflow stops the flow here. Setup is read from the flow's own report,
# in the session that holds the routes.
flow-grt: $(BACKEND_STAMPS)/grt.done
$(BACKEND_STAMPS)/grt.done: $(BACKEND_STAMPS)/grt.sha $(BACKEND_STAMPS)/cts.done
	$(backend_config)
	$(BACKEND_ORFS) do-5_1_grt
	grep -A2 'report_tns\|report_worst_slack' $(BACKEND_REPORTS)/5_global_route.rpt | grep '^tns\|^worst slack'
	grep -A12 'Final congestion report' $(BACKEND_LOGS)/5_1_grt.log | tail -n 11
	@overflow=$$(grep -A12 'Final congestion report' $(BACKEND_LOGS)/5_1_grt.log | awk '$$1 == "Total" { print $$NF }' | tail -n 1); \
	if [ "$$overflow" != "0" ]; then echo "backend: global route overflow $$overflow"; exit 1; fi
	touch $@

# Congestion picture of the global route for the run records
flow-congestion: $(BACKEND_STAMPS)/grt.done
	PICTURE_ODB=$(BACKEND_RESULTS)/5_1_grt.odb PICTURE_RECTS=$(BACKEND_REPORTS)/congestion.rects \
		openroad -exit -no_init flow/congestion_picture.tcl </dev/null
	$(or $(PYTHON_EXE),python3) flow/congestion_picture.py $(BACKEND_REPORTS)/congestion.rects runs/congestion.png

# Detailed route, its antenna repair and fill cells
flow-route: $(BACKEND_STAMPS)/route.done
$(BACKEND_STAMPS)/route.done: $(BACKEND_STAMPS)/route.sha $(BACKEND_STAMPS)/grt.done
	$(backend_config)
	$(BACKEND_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	@violations=$$(grep 'Number of violations' $(BACKEND_LOGS)/5_2_route.log | tail -n 1 | sed 's/.*= *//; s/[^0-9]//g'); \
	echo "backend: $$violations router violations"; test "$$violations" = 0
	touch $@

# Final database, extraction, GDS and the layout checks
flow-final: $(BACKEND_STAMPS)/final.done
$(BACKEND_STAMPS)/final.done: $(BACKEND_STAMPS)/final.sha $(BACKEND_STAMPS)/route.done
	$(backend_config)
	$(BACKEND_ORFS) do-finish do-gds
	$(call backend_report,6_final,STAGE_SPEF=$(BACKEND_RESULTS)/6_final.spef)
	$(BACKEND_CHECK) > $(BACKEND_REPORTS)/check_layout.txt; status=$$?; cat $(BACKEND_REPORTS)/check_layout.txt; exit $$status
	touch $@

# Timing ECO rounds on the routed database, each in a variant of its own
# The base has two: eco (flow/eco.tcl) repairs slew, load, setup and hold
# on the flow's extraction of the filled database; eco_size
# (flow/eco_size.tcl) then works on the extraction of eco's routed
# database with sizes only, so that each change is timed on routed wires.
# A second eco.tcl round on the first one's extraction was run on commit
# 2b861cd and made setup worse (-0.133 to -0.394 ns): the buffer that it put
# on a transfer register's net was judged without wires, and its net was
# routed round a macro column (runs/signoff_fourth.rst).
ECO_VARIANTS = eco eco_size eco_size2
# Only the databases that are signed off or handed off get a GDS; nothing
# reads the GDS of an intermediate round (eco, eco_size).
GDS_VARIANTS = eco_size2 $(ECO125_ROUNDS)
ECO_RESULTS = $(BACKEND_BUILD)/results/ihp-sg13g2/oamaru_tdi/eco_size2
ECO_REPORTS = $(BACKEND_BUILD)/reports/ihp-sg13g2/oamaru_tdi/eco_size2
BACKEND_HASH_eco := $(call backend_hash,$(BACKEND_SETTINGS) flow/eco.tcl)

# $(1) the round's variant
define eco_route_check
	@violations=$$(grep 'Number of violations' $(BACKEND_BUILD)/logs/ihp-sg13g2/oamaru_tdi/$(1)/eco.log | tail -n 1 | sed 's/.*= *//; s/[^0-9]//g'); \
	echo "backend: $$violations router violations after the ECO round $(1)"; test "$$violations" = 0
endef

flow-eco: $(BACKEND_STAMPS)/eco_size2.done
$(BACKEND_STAMPS)/eco.done: $(BACKEND_STAMPS)/eco.sha $(BACKEND_STAMPS)/final.done
	$(backend_config)
	mkdir -p $(BACKEND_BUILD)/results/ihp-sg13g2/oamaru_tdi/eco $(BACKEND_BUILD)/reports/ihp-sg13g2/oamaru_tdi/eco \
		$(BACKEND_BUILD)/logs/ihp-sg13g2/oamaru_tdi/eco
	cp $(BACKEND_RESULTS)/6_final.odb $(BACKEND_BUILD)/results/ihp-sg13g2/oamaru_tdi/eco/eco_input.odb
	cp $(BACKEND_RESULTS)/6_final.sdc $(BACKEND_BUILD)/results/ihp-sg13g2/oamaru_tdi/eco/eco_input.sdc
	cp $(BACKEND_RESULTS)/6_final.spef $(BACKEND_BUILD)/results/ihp-sg13g2/oamaru_tdi/eco/eco_input.spef
	$(BACKEND_ORFS) FLOW_VARIANT=eco RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=eco run
	$(call eco_route_check,eco)
	$(BACKEND_ORFS) FLOW_VARIANT=eco do-6_report
	$(MAKE) --no-print-directory backend-eco-report FLOW_VARIANT=eco
	touch $@

backend-eco-report:
	$(call backend_report,6_final,STAGE_SPEF=$(BACKEND_RESULTS)/6_final.spef)

# Sizing rounds (flow/eco_size.tcl)
# $(1) the round's variant, $(2) the variant it starts from, $(3) its
# settings, given to the round's script in the environment
define eco_size_round
BACKEND_HASH_$(1) := $$(call backend_hash,$$(BACKEND_SETTINGS) flow/eco_size.tcl flow/eco_sizing.tcl)-$$(BACKEND_HASH_$(2))-$$(shell echo '$(3)' | sha256sum | cut -c1-8)
$(BACKEND_STAMPS)/$(1).done: $(BACKEND_STAMPS)/$(1).sha $(BACKEND_STAMPS)/$(2).done
	$$(backend_config)
	mkdir -p $(BACKEND_BUILD)/results/ihp-sg13g2/oamaru_tdi/$(1) $(BACKEND_BUILD)/reports/ihp-sg13g2/oamaru_tdi/$(1) \
		$(BACKEND_BUILD)/logs/ihp-sg13g2/oamaru_tdi/$(1)
	cp $(BACKEND_BUILD)/results/ihp-sg13g2/oamaru_tdi/$(2)/6_final.odb $(BACKEND_BUILD)/results/ihp-sg13g2/oamaru_tdi/$(1)/eco_input.odb
	cp $(BACKEND_BUILD)/results/ihp-sg13g2/oamaru_tdi/$(2)/6_1_fill.sdc $(BACKEND_BUILD)/results/ihp-sg13g2/oamaru_tdi/$(1)/eco_input.sdc
	cp $(BACKEND_BUILD)/results/ihp-sg13g2/oamaru_tdi/$(2)/6_final.spef $(BACKEND_BUILD)/results/ihp-sg13g2/oamaru_tdi/$(1)/eco_input.spef
	$(3) $$(BACKEND_ORFS) FLOW_VARIANT=$(1) RUN_SCRIPT=$(abspath flow/eco_size.tcl) RUN_LOG_NAME_STEM=eco run
	$$(call eco_route_check,$(1))
	grep '^ECO\|^round period\|class \|FLW-089' $(BACKEND_BUILD)/logs/ihp-sg13g2/oamaru_tdi/$(1)/eco.log
	$$(BACKEND_ORFS) FLOW_VARIANT=$(1) do-6_report $$(if $$(filter $(1),$$(GDS_VARIANTS)),do-gds)
	$$(MAKE) --no-print-directory backend-eco-report FLOW_VARIANT=$(1)
	touch $$@
endef

# The base's sizing rounds, at the flow SDC's 8.333 ns: setup 100 ps past
# zero, hold delay cells read on paths under 200 ps, 50 ps of hold kept
# through them, loads within 90% of their limits, resized cells put back
# where legalization would move them over 100 um (a guard of 15 um put 20
# transfer registers back, and their buffers took the estimate from +0.18
# to +0.02 ns). The second round works on
# the first one's extraction: routing the first one's 232 nets again took
# a few loads nearby from under 90% of their limits to 101% (eco_size,
# runs/eco_size.rst).
ECO_SIZE_SETTINGS = ECO_SETUP_MARGIN=0.10 ECO_RELAX_TARGET=0.20 ECO_HOLD_MARGIN=0.05 ECO_LOAD_FRACTION=0.9 ECO_MAX_MOVE=100
$(eval $(call eco_size_round,eco_size,eco,$(ECO_SIZE_SETTINGS)))
$(eval $(call eco_size_round,eco_size2,eco_size,$(ECO_SIZE_SETTINGS)))

# 125 MHz timing ECO rounds
# The late change: the core clock goes to 8.0 ns by sizing rounds on the
# routed database, each in a variant of its own (eco125_1, ...). The first
# starts from the signed-off 120 MHz database (eco_size2), each later one
# from the previous round's final database and extraction. The rounds touch
# no clock tree cell and change no logic; signoff/oamaru_tdi_eco125.toml
# signs the last one off against the start.
# One round met 8.0 ns (runs/eco125_rounds.rst); eco125_2 is the next one,
# should a change to the start leave misses after it.
ECO125_ROUNDS = eco125_1
ECO125_LAST = $(lastword $(ECO125_ROUNDS))
ECO125_SETTINGS = CORE_PERIOD=8.0 ECO_SETUP_MARGIN=0.08 ECO_RELAX_TARGET=0.25 ECO_HOLD_MARGIN=0.05 ECO_LOAD_FRACTION=0.9 ECO_MAX_MOVE=100
$(eval $(call eco_size_round,eco125_1,eco_size2,$(ECO125_SETTINGS)))
$(eval $(call eco_size_round,eco125_2,eco125_1,$(ECO125_SETTINGS)))

flow-eco125: $(BACKEND_STAMPS)/$(ECO125_LAST).done

# Keep-out, signal layers and TopMetal2 in the final GDS and DEF
LAYOUT_RESULTS ?= $(BACKEND_RESULTS)
BACKEND_CHECK = $(or $(PYTHON_EXE),python3) flow/check_layout.py \
	$(LAYOUT_RESULTS)/6_final.gds $(LAYOUT_RESULTS)/6_final.def

flow-layout-check:
	$(BACKEND_CHECK) > $(BACKEND_REPORTS)/check_layout.txt; status=$$?; cat $(BACKEND_REPORTS)/check_layout.txt; exit $$status

# The check must fail with a Metal3 shape planted in the keep-out, one on
# TopMetal2 and a signal wire on TopMetal1.
flow-layout-check-test:
	$(BACKEND_CHECK) --break > $(BACKEND_REPORTS)/check_layout_broken.txt; test $$? -ne 0
	grep -E '^(planted|FAIL|CHECK)' $(BACKEND_REPORTS)/check_layout_broken.txt
	grep -q '^FAIL keepout_metal' $(BACKEND_REPORTS)/check_layout_broken.txt
	grep -q '^FAIL topmetal2 ' $(BACKEND_REPORTS)/check_layout_broken.txt
	grep -q '^FAIL signal_layers' $(BACKEND_REPORTS)/check_layout_broken.txt
