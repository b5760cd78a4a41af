# Hand-off views, included by the top Makefile after flow/backend.mk

# Hand-off views of each revision's final database: GDS, LEF, Liberty at
# three corners (one session a corner), netlist, SPEF and SDC. The 120 MHz
# revision is the base's (eco_size2), the 125 MHz one the last round's. The
# SDC files are the same in both, and each folder's core_period.sdc sets the
# core period that they read (8.333 or 8.0 ns).
VIEWS_DIR = build/views
# $(1) revision, $(2) its results folder, $(3) core period, $(4) stamp
define views_rule
$(BACKEND_STAMPS)/views_$(1).done: $(4) flow/views.tcl
	rm -rf $(VIEWS_DIR)/$(1)
	mkdir -p $(VIEWS_DIR)/$(1)
	for corner in slow typ fast; do \
		CORE_PERIOD=$(3) VIEWS_ODB=$(2)/6_final.odb VIEWS_SPEF=$(2)/6_final.spef \
		VIEWS_CORNER=$$$$corner VIEWS_DIR=$(VIEWS_DIR)/$(1) \
			openroad -exit -no_init -threads $(FLOW_THREADS) flow/views.tcl \
			</dev/null > $(VIEWS_DIR)/$(1)/views_$$$$corner.log 2>&1 || { tail -n 20 $(VIEWS_DIR)/$(1)/views_$$$$corner.log; exit 1; }; \
	done
	cp $(2)/6_final.gds $(VIEWS_DIR)/$(1)/oamaru_tdi.gds
	cp $(2)/6_final.spef $(VIEWS_DIR)/$(1)/oamaru_tdi.spef
	cp constraints/oamaru_tdi_clocks.sdc constraints/oamaru_tdi_ports.sdc constraints/func.sdc constraints/shift.sdc $(VIEWS_DIR)/$(1)/
	printf '# Written by flow/backend.mk: the core period of this revision, read by\n# oamaru_tdi_clocks.sdc. Source it before func.sdc or shift.sdc.\nset ::CORE_PERIOD $(3)\n' \
		> $(VIEWS_DIR)/$(1)/core_period.sdc
	ls -l $(VIEWS_DIR)/$(1)
	touch $$@
endef
$(eval $(call views_rule,120mhz,$(ECO_RESULTS),8.333,$(BACKEND_STAMPS)/eco_size2.done))
$(eval $(call views_rule,125mhz,$(BACKEND_BUILD)/results/ihp-sg13g2/oamaru_tdi/$(ECO125_LAST),8.0,$(BACKEND_STAMPS)/$(ECO125_LAST).done))
flow-views: $(BACKEND_STAMPS)/views_120mhz.done $(BACKEND_STAMPS)/views_125mhz.done
