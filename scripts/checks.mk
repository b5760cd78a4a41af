# Reset and scan checks, included by the top Makefile

CHECKS_BUILD ?= build/checks
SCAN_ODB ?= build/flow/results/ihp-sg13g2/oamaru_tdi/base/6_final.odb

.PHONY: check-xprop check-xprop-test check-scan check-scan-test

# Four-state simulation of the RTL through two resets of each domain
check-xprop:
	scripts/check_xprop.sh rtl $(CHECKS_BUILD)/xprop

# The same bench on three copies of the RTL, each with one register that has
# lost its reset, must find each in reset: est_valid (unknown in reset and
# long after the release), iq_ready (unknown only in reset and the first core
# cycles after the release) and apb_ready (unknown only while presetn is
# low).
check-xprop-test:
	rm -rf $(CHECKS_BUILD)/xprop_broken $(CHECKS_BUILD)/xprop_iq_ready $(CHECKS_BUILD)/xprop_apb_ready
	mkdir -p $(CHECKS_BUILD)/xprop_broken/rtl $(CHECKS_BUILD)/xprop_iq_ready/rtl $(CHECKS_BUILD)/xprop_apb_ready/rtl
	cp rtl/*.v $(CHECKS_BUILD)/xprop_broken/rtl/
	cp rtl/*.v $(CHECKS_BUILD)/xprop_iq_ready/rtl/
	cp rtl/*.v $(CHECKS_BUILD)/xprop_apb_ready/rtl/
	sed -i "/^        out_valid <= 1'b0;$$/d" $(CHECKS_BUILD)/xprop_broken/rtl/tdi_egress.v
	sed -i "/^        ready <= 1'b0;$$/d" $(CHECKS_BUILD)/xprop_iq_ready/rtl/tdi_ingest.v
	sed -i "/^        ready <= 1'b0;$$/d" $(CHECKS_BUILD)/xprop_apb_ready/rtl/tdi_regs.v
	! cmp -s rtl/tdi_egress.v $(CHECKS_BUILD)/xprop_broken/rtl/tdi_egress.v
	! cmp -s rtl/tdi_ingest.v $(CHECKS_BUILD)/xprop_iq_ready/rtl/tdi_ingest.v
	! cmp -s rtl/tdi_regs.v $(CHECKS_BUILD)/xprop_apb_ready/rtl/tdi_regs.v
	! scripts/check_xprop.sh $(CHECKS_BUILD)/xprop_broken/rtl $(CHECKS_BUILD)/xprop_broken
	grep -q '^XPROP FAIL est_valid = x not low during rst_n low at' $(CHECKS_BUILD)/xprop_broken/xprop.log
	! scripts/check_xprop.sh $(CHECKS_BUILD)/xprop_iq_ready/rtl $(CHECKS_BUILD)/xprop_iq_ready
	grep -q '^XPROP FAIL iq_ready = x not low during rst_n low at' $(CHECKS_BUILD)/xprop_iq_ready/xprop.log
	! scripts/check_xprop.sh $(CHECKS_BUILD)/xprop_apb_ready/rtl $(CHECKS_BUILD)/xprop_apb_ready
	grep -q '^XPROP FAIL apb_ready = x not low during presetn low at' $(CHECKS_BUILD)/xprop_apb_ready/xprop.log

# Shift through all eight chains of the layout's netlist
check-scan:
	scripts/check_scan.sh $(SCAN_ODB) $(CHECKS_BUILD)/scan

# Two planted faults, each of which must show as a mismatch: the scan inputs
# of chains 2 and 5 swapped, and chain 3 cut in the middle.
check-scan-test:
	! SCAN_BREAK=swap scripts/check_scan.sh $(SCAN_ODB) $(CHECKS_BUILD)/scan_swap
	grep -q '^SCAN FAIL chain 2 ' $(CHECKS_BUILD)/scan_swap/scan.log
	grep -q '^SCAN FAIL chain 5 ' $(CHECKS_BUILD)/scan_swap/scan.log
	! SCAN_BREAK=cut scripts/check_scan.sh $(SCAN_ODB) $(CHECKS_BUILD)/scan_cut
	grep -q '^SCAN FAIL chain 3 ' $(CHECKS_BUILD)/scan_cut/scan.log

# ECO rounds: macro places, the power grid's Metal1, Metal5 and TopMetal1
# shapes and the clock tree's cells as at the start (sign-off's [frozen] has
# no key for the first two)
BACKEND_VARIANTS_DIR = build/flow_backend/results/ihp-sg13g2/oamaru_tdi
FROZEN_START ?= $(BACKEND_VARIANTS_DIR)/eco_size2/6_final.odb
FROZEN_FINAL ?= $(BACKEND_VARIANTS_DIR)/$(ECO125_LAST)/6_final.odb
FROZEN_DIR = $(CHECKS_BUILD)/frozen
frozen_dump = mkdir -p $(FROZEN_DIR) && FROZEN_ODB=$(1) FROZEN_OUT=$(FROZEN_DIR)/$(2).txt $(3) \
	openroad -exit -no_init scripts/frozen_dump.tcl </dev/null > $(FROZEN_DIR)/$(2).log 2>&1
# $(1) label, $(2) start database, $(3) final database
define frozen_check
	$(call frozen_dump,$(2),$(1)_start,)
	$(call frozen_dump,$(3),$(1)_final,)
	$(or $(PYTHON_EXE),python3) scripts/check_frozen.py $(FROZEN_DIR)/$(1)_start.txt $(FROZEN_DIR)/$(1)_final.txt
endef

.PHONY: check-eco125-frozen check-eco125-frozen-test check-keep-power-frozen
check-eco125-frozen:
	$(call frozen_check,eco125,$(FROZEN_START),$(FROZEN_FINAL))

# Release 1.1 on both revisions, each against its own 1.0 database
check-keep-power-frozen:
	$(call frozen_check,keep_power,$(BACKEND_VARIANTS_DIR)/eco_size2/6_final.odb,$(BACKEND_VARIANTS_DIR)/$(KEEP_POWER_LAST)/6_final.odb)
	$(call frozen_check,keep_power125,$(BACKEND_VARIANTS_DIR)/$(ECO125_LAST)/6_final.odb,$(BACKEND_VARIANTS_DIR)/$(KEEP_POWER125_LAST)/6_final.odb)

# The same check must fail on a macro moved 4.8 um, on a Metal5 strap cut
# in two and on a clock buffer given the next size.
check-eco125-frozen-test:
	$(call frozen_dump,$(FROZEN_START),start,)
	$(call frozen_dump,$(FROZEN_FINAL),broken_macro,FROZEN_BREAK=macro)
	! $(or $(PYTHON_EXE),python3) scripts/check_frozen.py $(FROZEN_DIR)/start.txt $(FROZEN_DIR)/broken_macro.txt \
		> $(FROZEN_DIR)/broken_macro.result
	grep -q '^FAIL macro new: ' $(FROZEN_DIR)/broken_macro.result
	$(call frozen_dump,$(FROZEN_FINAL),broken_strap,FROZEN_BREAK=strap)
	! $(or $(PYTHON_EXE),python3) scripts/check_frozen.py $(FROZEN_DIR)/start.txt $(FROZEN_DIR)/broken_strap.txt \
		> $(FROZEN_DIR)/broken_strap.result
	grep -q '^FAIL shape new: shape VDD Metal5 ' $(FROZEN_DIR)/broken_strap.result
	$(call frozen_dump,$(FROZEN_FINAL),broken_clock,FROZEN_BREAK=clock)
	! $(or $(PYTHON_EXE),python3) scripts/check_frozen.py $(FROZEN_DIR)/start.txt $(FROZEN_DIR)/broken_clock.txt \
		> $(FROZEN_DIR)/broken_clock.result
	grep -q '^FAIL clock cell new: clock ' $(FROZEN_DIR)/broken_clock.result
