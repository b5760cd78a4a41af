# Release 1.1: CTRL.KEEP_POWER, taken into the routed databases of both
# revisions by a functional ECO. Included by the top Makefile.
#
# rtl/, tb/, model/ and tests/ stay at release 1.0, so that the 1.0
# databases still rebuild. The change is a patch in eco/keep_power/, applied
# to a copy in build/keep_power/src, which the 1.1 design files read.

KEEP_POWER_BUILD = build/keep_power
KEEP_POWER_SOURCE = $(KEEP_POWER_BUILD)/src
KEEP_POWER_STAMPS = $(KEEP_POWER_BUILD)/stamps
KEEP_POWER_PATCHES = eco/keep_power/rtl.patch eco/keep_power/bench.patch
KEEP_POWER_TREE = rtl tb model tests

.PHONY: keep-power-source keep-power-synth keep-power-inputs

keep-power-inputs:

HASH_keep_power_source := $(shell cat $(KEEP_POWER_PATCHES) $(sort $(wildcard $(addsuffix /*,$(KEEP_POWER_TREE)) tests/cases/*)) /dev/null 2>/dev/null | sha256sum | cut -c1-16)

$(KEEP_POWER_STAMPS)/%.sha: keep-power-inputs
	@mkdir -p $(@D)
	@echo '$(HASH_$*)' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "keep_power: inputs of $* changed"; fi

# Patched copy of the sources
keep-power-source: $(KEEP_POWER_STAMPS)/keep_power_source.done
$(KEEP_POWER_STAMPS)/keep_power_source.done: $(KEEP_POWER_STAMPS)/keep_power_source.sha
	rm -rf $(KEEP_POWER_SOURCE)
	mkdir -p $(KEEP_POWER_SOURCE)
	cp -r $(KEEP_POWER_TREE) $(KEEP_POWER_SOURCE)/
	for patch in $(KEEP_POWER_PATCHES); do \
		test -f $$patch || { echo "keep_power: $$patch missing"; exit 1; }; \
		patch -d $(KEEP_POWER_SOURCE) -p1 --forward --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $@

# The 1.1 netlist: synthesis only, with the settings of the frozen flow
KEEP_POWER_SYNTH = $(KEEP_POWER_BUILD)/synth
KEEP_POWER_NETLIST = $(KEEP_POWER_SYNTH)/results/ihp-sg13g2/oamaru_tdi/base/1_2_yosys.v
# Synthesis reads only the RTL and its patch.
HASH_keep_power_synth := $(shell cat eco/keep_power/rtl.patch $(sort $(wildcard rtl/*.v)) | sha256sum | cut -c1-16)-$(FLOW_SYNTH_SETTINGS)

keep-power-synth: $(KEEP_POWER_STAMPS)/keep_power_synth.done
$(KEEP_POWER_STAMPS)/keep_power_synth.done: $(KEEP_POWER_STAMPS)/keep_power_synth.sha $(KEEP_POWER_STAMPS)/keep_power_source.done
	rm -rf $(KEEP_POWER_SYNTH)
	$(MAKE) --no-print-directory -C $(FLOW_HOME) \
		DESIGN_CONFIG=$(abspath flow/config.mk) \
		WORK_HOME=$(abspath $(KEEP_POWER_SYNTH)) \
		FLOW_VARIANT=base \
		NUM_CORES=$(FLOW_THREADS) \
		VERILOG_FILES="$(abspath $(sort $(wildcard $(KEEP_POWER_SOURCE)/rtl/*.v)))" \
		do-yosys-canonicalize do-yosys
	test -s $(KEEP_POWER_NETLIST)
	touch $@

# The functional ECO on each revision's signed-off database
# $(1) the variant, $(2) the 1.0 variant it starts from, $(3) its settings
# (the core period), given to the script in the environment
define function_round
BACKEND_HASH_$(1) := $$(call backend_hash,$$(BACKEND_SETTINGS) flow/eco_function.tcl eco/keep_power/patch.tcl)-$$(BACKEND_HASH_$(2))-$$(shell echo '$(3)' | sha256sum | cut -c1-8)
$(BACKEND_STAMPS)/$(1).done: $(BACKEND_STAMPS)/$(1).sha $(BACKEND_STAMPS)/$(2).done
	$$(backend_config)
	mkdir -p $(BACKEND_BUILD)/results/ihp-sg13g2/oamaru_tdi/$(1) $(BACKEND_BUILD)/reports/ihp-sg13g2/oamaru_tdi/$(1) \
		$(BACKEND_BUILD)/logs/ihp-sg13g2/oamaru_tdi/$(1)
	cp $(BACKEND_BUILD)/results/ihp-sg13g2/oamaru_tdi/$(2)/6_final.odb $(BACKEND_BUILD)/results/ihp-sg13g2/oamaru_tdi/$(1)/eco_input.odb
	cp $(BACKEND_BUILD)/results/ihp-sg13g2/oamaru_tdi/$(2)/6_1_fill.sdc $(BACKEND_BUILD)/results/ihp-sg13g2/oamaru_tdi/$(1)/eco_input.sdc
	cp $(BACKEND_BUILD)/results/ihp-sg13g2/oamaru_tdi/$(2)/6_final.spef $(BACKEND_BUILD)/results/ihp-sg13g2/oamaru_tdi/$(1)/eco_input.spef
	$(3) ECO_PATCH=$(abspath eco/keep_power/patch.tcl) \
		$$(BACKEND_ORFS) FLOW_VARIANT=$(1) RUN_SCRIPT=$(abspath flow/eco_function.tcl) RUN_LOG_NAME_STEM=eco run
	$$(call eco_route_check,$(1))
	grep '^ECO\|^round period\|FLW-08[89]' $(BACKEND_BUILD)/logs/ihp-sg13g2/oamaru_tdi/$(1)/eco.log
	$$(BACKEND_ORFS) FLOW_VARIANT=$(1) do-6_report $$(if $$(filter $(1),$$(GDS_VARIANTS)),do-gds)
	$$(MAKE) --no-print-directory backend-eco-report FLOW_VARIANT=$(1)
	$(3) CLOCKS_ODB=$(BACKEND_BUILD)/results/ihp-sg13g2/oamaru_tdi/$(1)/6_final.odb \
		CLOCKS_SPEF=$(BACKEND_BUILD)/results/ihp-sg13g2/oamaru_tdi/$(1)/6_final.spef \
		CLOCKS_LEAVES=$(BACKEND_BUILD)/reports/ihp-sg13g2/oamaru_tdi/$(1)/eco_clock_leaves.txt \
		openroad -exit -no_init -threads $(FLOW_THREADS) flow/eco_clock_report.tcl \
		</dev/null > $(BACKEND_BUILD)/reports/ihp-sg13g2/oamaru_tdi/$(1)/eco_clock_report.txt 2>&1 \
		|| { tail -n 20 $(BACKEND_BUILD)/reports/ihp-sg13g2/oamaru_tdi/$(1)/eco_clock_report.txt; exit 1; }
	grep '^leaf\|^sink' $(BACKEND_BUILD)/reports/ihp-sg13g2/oamaru_tdi/$(1)/eco_clock_report.txt
	touch $$@
endef

# 120 MHz from the base (eco_size2), 125 MHz from the last 125 MHz round.
# A sizing round of 1.0 follows only where the change leaves misses.
$(eval $(call function_round,keep_power,eco_size2,))
$(eval $(call function_round,keep_power125,$(ECO125_LAST),CORE_PERIOD=8.0))
KEEP_POWER_LAST = keep_power
KEEP_POWER125_LAST = keep_power125
GDS_VARIANTS += keep_power keep_power125

.PHONY: flow-keep-power flow-keep-power125
flow-keep-power: $(BACKEND_STAMPS)/$(KEEP_POWER_LAST).done
flow-keep-power125: $(BACKEND_STAMPS)/$(KEEP_POWER125_LAST).done

# Sign-off of release 1.1
KEEP_POWER_CONFIGS = oamaru_tdi_keep_power oamaru_tdi_keep_power125
KEEP_POWER_VARIANTS = $(KEEP_POWER_LAST) $(KEEP_POWER125_LAST)
KEEP_POWER_RESULTS = build/flow_backend/results/ihp-sg13g2/oamaru_tdi

.PHONY: signoff-keep-power release keep-power-checks check-xprop-keep-power

# Work in progress: a whole run of each 1.1 configuration that records its
# figures in runs/signoff.csv, one after the other because both write that
# file, then the project's own checks. An OPEN verdict passes here.
signoff-keep-power: flow-keep-power flow-keep-power125 keep-power-synth
	for config in $(KEEP_POWER_CONFIGS); do \
		signoff run signoff/$$config.toml --record -j 8 --out build/signoff/$$config || true; \
	done
	$(MAKE) keep-power-checks
	$(PYTHON) scripts/signoff_verdicts.py PASS,OPEN $(foreach config,$(KEEP_POWER_CONFIGS),build/signoff/$(config)/report.json)

# The release: both 1.1 configurations with the release bars, side by side,
# and the project's own checks. It succeeds only on SIGNOFF PASS of both.
# A run that passed is not repeated while its databases, netlist,
# configuration, design file and patched sources stay the same, so the
# target resumes where an earlier session stopped.
release: flow-keep-power flow-keep-power125 keep-power-synth
	$(MAKE) -j2 $(addprefix release-,$(KEEP_POWER_CONFIGS))
	$(MAKE) keep-power-checks
	$(PYTHON) scripts/signoff_verdicts.py PASS $(foreach config,$(KEEP_POWER_CONFIGS),build/signoff/$(config)_release/report.json)

release_inputs = signoff/$(1).toml $(KEEP_POWER_NETLIST) $(KEEP_POWER_STAMPS)/keep_power_source.sha runs/signoff.csv \
	$(shell sed -n 's/^design = "\(.*\)"/\1/p' signoff/$(1).toml) \
	$(KEEP_POWER_RESULTS)/$(2)/6_final.odb $(KEEP_POWER_RESULTS)/$(2)/6_final.gds
# Cores for each of the two release runs that go side by side
RELEASE_JOBS ?= 7
release-oamaru_tdi_keep_power: CONFIG_INPUTS = $(call release_inputs,oamaru_tdi_keep_power,$(KEEP_POWER_LAST))
release-oamaru_tdi_keep_power125: CONFIG_INPUTS = $(call release_inputs,oamaru_tdi_keep_power125,$(KEEP_POWER125_LAST))
release-%:
	@hash=$$(cat $(CONFIG_INPUTS) | sha256sum | cut -c1-16); \
	if [ -f build/signoff/$*_release.passed ] && [ "$$(cat build/signoff/$*_release.passed)" = "$$hash" ]; then \
		echo "release: $* passed on these inputs before"; exit 0; fi; \
	rm -f build/signoff/$*_release.passed; \
	signoff run signoff/$*.toml --release -j $(RELEASE_JOBS) --out build/signoff/$*_release; \
	$(PYTHON) scripts/signoff_verdicts.py PASS build/signoff/$*_release/report.json || exit 1; \
	mkdir -p build/signoff && echo "$$hash" > build/signoff/$*_release.passed

# Four-state reset simulation of the 1.1 RTL (the patched sources, not a
# netlist)
check-xprop-keep-power: keep-power-source
	scripts/check_xprop.sh $(KEEP_POWER_SOURCE)/rtl $(CHECKS_BUILD)/xprop_keep_power

# The project's own checks on the 1.1 sources and databases
keep-power-checks: check-xprop-keep-power
	for variant in $(KEEP_POWER_VARIANTS); do \
		$(MAKE) --no-print-directory flow-layout-check LAYOUT_RESULTS=$(KEEP_POWER_RESULTS)/$$variant \
			BACKEND_REPORTS=build/flow_backend/reports/ihp-sg13g2/oamaru_tdi/$$variant || exit 1; \
		scripts/check_scan.sh $(KEEP_POWER_RESULTS)/$$variant/6_final.odb $(CHECKS_BUILD)/scan_$$variant || exit 1; \
	done
	$(MAKE) --no-print-directory check-scan-test SCAN_ODB=$(KEEP_POWER_RESULTS)/$(KEEP_POWER_LAST)/6_final.odb
	$(MAKE) --no-print-directory check-keep-power-frozen
	$(MAKE) --no-print-directory check-eco125-frozen-test FROZEN_FINAL=$(KEEP_POWER_RESULTS)/$(KEEP_POWER_LAST)/6_final.odb

# The extended bench runs must fail on release 1.0's RTL: the patched bench
# on a copy whose RTL is left as it is, through a configuration written for
# this test alone. Only config and registers may fail.
KEEP_POWER_BENCH_TEST = $(KEEP_POWER_BUILD)/bench_on_1v0
.PHONY: check-keep-power-bench
check-keep-power-bench:
	rm -rf $(KEEP_POWER_BENCH_TEST)
	mkdir -p $(KEEP_POWER_BENCH_TEST)/src
	cp -r $(KEEP_POWER_TREE) $(KEEP_POWER_BENCH_TEST)/src/
	patch -d $(KEEP_POWER_BENCH_TEST)/src -p1 --forward --no-backup-if-mismatch < eco/keep_power/bench.patch
	sed 's|build/keep_power/src/|$(KEEP_POWER_BENCH_TEST)/src/|' design_keep_power.json > $(KEEP_POWER_BENCH_TEST)/design.json
	printf 'include = "signoff/oamaru_tdi.limits.toml"\ndesign = "%s"\n' $(KEEP_POWER_BENCH_TEST)/design.json \
		> $(KEEP_POWER_BENCH_TEST)/bench_on_1v0.toml
	! signoff run $(KEEP_POWER_BENCH_TEST)/bench_on_1v0.toml --only bench -j 6 --out $(KEEP_POWER_BENCH_TEST)/signoff \
		> $(KEEP_POWER_BENCH_TEST)/signoff.log 2>&1
	grep 'fail run/' $(KEEP_POWER_BENCH_TEST)/signoff.log
	test "$$(grep -c 'fail run/' $(KEEP_POWER_BENCH_TEST)/signoff.log)" = 2
	grep -q 'fail run/test=config: ' $(KEEP_POWER_BENCH_TEST)/signoff.log
	grep -q 'fail run/test=registers: ' $(KEEP_POWER_BENCH_TEST)/signoff.log

# The functional ECO's own fanout and port-buffer check, seen to fail once:
# eco/keep_power/fanout_over.tcl loads the full core reset net past
# eco_load_net, and flow/eco_function.tcl must stop with FLW-0891 before it
# routes. Needs the base's final database; not part of CI.
.PHONY: check-eco-fanout-test
ECO_FANOUT_TEST = keep_power_fanout_test
check-eco-fanout-test: $(BACKEND_STAMPS)/eco_size2.done
	$(backend_config)
	rm -rf $(BACKEND_BUILD)/results/ihp-sg13g2/oamaru_tdi/$(ECO_FANOUT_TEST) $(BACKEND_BUILD)/logs/ihp-sg13g2/oamaru_tdi/$(ECO_FANOUT_TEST)
	mkdir -p $(BACKEND_BUILD)/results/ihp-sg13g2/oamaru_tdi/$(ECO_FANOUT_TEST) $(BACKEND_BUILD)/reports/ihp-sg13g2/oamaru_tdi/$(ECO_FANOUT_TEST) \
		$(BACKEND_BUILD)/logs/ihp-sg13g2/oamaru_tdi/$(ECO_FANOUT_TEST)
	cp $(BACKEND_BUILD)/results/ihp-sg13g2/oamaru_tdi/eco_size2/6_final.odb $(BACKEND_BUILD)/results/ihp-sg13g2/oamaru_tdi/$(ECO_FANOUT_TEST)/eco_input.odb
	cp $(BACKEND_BUILD)/results/ihp-sg13g2/oamaru_tdi/eco_size2/6_1_fill.sdc $(BACKEND_BUILD)/results/ihp-sg13g2/oamaru_tdi/$(ECO_FANOUT_TEST)/eco_input.sdc
	cp $(BACKEND_BUILD)/results/ihp-sg13g2/oamaru_tdi/eco_size2/6_final.spef $(BACKEND_BUILD)/results/ihp-sg13g2/oamaru_tdi/$(ECO_FANOUT_TEST)/eco_input.spef
	! ECO_PATCH=$(abspath eco/keep_power/fanout_over.tcl) \
		$(BACKEND_ORFS) FLOW_VARIANT=$(ECO_FANOUT_TEST) RUN_SCRIPT=$(abspath flow/eco_function.tcl) RUN_LOG_NAME_STEM=eco run \
		> $(BACKEND_BUILD)/logs/ihp-sg13g2/oamaru_tdi/$(ECO_FANOUT_TEST)/make.log 2>&1
	grep 'FLW-0891' $(BACKEND_BUILD)/logs/ihp-sg13g2/oamaru_tdi/$(ECO_FANOUT_TEST)/eco.log
	@echo "check-eco-fanout-test: the over-full net stopped the ECO, as it must"

# runs/functional_eco.csv, from sign-off's reports: the 1.0 databases'
# slack (--only slack) before, the whole --record runs of the 1.1 databases
# (make signoff-keep-power) after, and each ECO round's own reports.
# RECORD_COMMIT names the commit whose scripts built the 1.1 databases.
.PHONY: record-keep-power
KEEP_POWER_START_CELLS = 48763
RECORD_COMMIT ?= $(shell git rev-parse --short HEAD)
record-keep-power:
	signoff run signoff/oamaru_tdi.toml --only slack -j 2 --out build/signoff/before_120
	signoff run signoff/oamaru_tdi_eco125.toml --only slack -j 2 --out build/signoff/before_125
	$(PYTHON) scripts/functional_eco_record.py runs/functional_eco.csv \
		keep_power=$(KEEP_POWER_START_CELLS),build/signoff/before_120/report.json,build/signoff/oamaru_tdi_keep_power/report.json,$(BACKEND_BUILD)/reports/ihp-sg13g2/oamaru_tdi/$(KEEP_POWER_LAST),$(RECORD_COMMIT) \
		keep_power125=$(KEEP_POWER_START_CELLS),build/signoff/before_125/report.json,build/signoff/oamaru_tdi_keep_power125/report.json,$(BACKEND_BUILD)/reports/ihp-sg13g2/oamaru_tdi/$(KEEP_POWER125_LAST),$(RECORD_COMMIT)
