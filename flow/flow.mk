# Place-and-route targets, included by the top Makefile (or run with make -f flow/flow.mk)
#
# A stage is redone when the content of its inputs changes, not their dates.
# Its .sha file holds the hash of its inputs and is rewritten only when that
# hash changes, and the stage's .done stamp depends on it.

FLOW_BUILD ?= build/flow
FLOW_VARIANT ?= base
FLOW_THREADS ?= 8
FLOW_RTL ?= $(sort $(wildcard rtl/*.v))
FLOW_HOME ?= /opt/orfs/flow

FLOW_RESULTS = $(FLOW_BUILD)/results/ihp-sg13g2/oamaru_tdi/$(FLOW_VARIANT)
FLOW_LOGS = $(FLOW_BUILD)/logs/ihp-sg13g2/oamaru_tdi/$(FLOW_VARIANT)
FLOW_REPORTS = $(FLOW_BUILD)/reports/ihp-sg13g2/oamaru_tdi/$(FLOW_VARIANT)
FLOW_STAMPS = $(FLOW_BUILD)/stamps/$(FLOW_VARIANT)
FLOW_PLACED = $(FLOW_RESULTS)/3_place.odb

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(abspath flow/config.mk) \
	WORK_HOME=$(abspath $(FLOW_BUILD)) \
	FLOW_VARIANT=$(FLOW_VARIANT) \
	NUM_CORES=$(FLOW_THREADS) \
	VERILOG_FILES="$(abspath $(FLOW_RTL))"

# Stage inputs
# Synthesis sees only its own settings of config.mk, later stages all of it.
flow_hash = $(shell cat $(1) /dev/null | sha256sum | cut -c1-16)
FLOW_SYNTH_SETTINGS = $(shell grep -E '^export (PLATFORM|DESIGN|VERILOG|SRAM|ADDITIONAL|CORNERS|LIB_FILES|ABC|SYNTH|REMOVE_ABC|DONT_USE)' flow/config.mk | sha256sum | cut -c1-16)
# The flow reads only its own SDC and the two files that it sources.
FLOW_SDC_INPUTS = constraints/flow.sdc constraints/oamaru_tdi_clocks.sdc constraints/oamaru_tdi_ports.sdc
FLOW_FLOORPLAN_INPUTS = flow/config.mk flow/netlist.tcl flow/keepout.tcl flow/tracks.tcl \
	flow/fastroute.tcl flow/macros.tcl flow/pdn.tcl flow/layer_rc.tcl
FLOW_PLACE_INPUTS = flow/config.mk flow/scan_stitch.tcl flow/pins.tcl flow/detail_place.tcl \
	flow/sram_fanout.tcl flow/layer_rc.tcl
HASH_synth := $(call flow_hash,$(FLOW_RTL))-$(FLOW_SYNTH_SETTINGS)-$(shell echo $(FLOW_RTL) | sha256sum | cut -c1-16)
HASH_sdc := $(call flow_hash,$(FLOW_SDC_INPUTS))
HASH_floorplan := $(call flow_hash,$(FLOW_FLOORPLAN_INPUTS))
HASH_place := $(call flow_hash,$(FLOW_PLACE_INPUTS))

.PHONY: flow-synth flow-floorplan flow-place flow-check flow-check-test flow-early flow-ci flow-inputs flow-picture

$(FLOW_STAMPS)/%.sha: flow-inputs
	@mkdir -p $(@D)
	@echo '$(HASH_$*)' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow: inputs of $* changed"; fi

flow-inputs:

# Synthesis
flow-synth: $(FLOW_STAMPS)/sdc.done
$(FLOW_STAMPS)/synth.done: $(FLOW_STAMPS)/synth.sha
	$(ORFS) do-yosys-canonicalize do-yosys
	touch $@

# The netlist with its constraints read, which is all that an SDC change redoes
$(FLOW_STAMPS)/sdc.done: $(FLOW_STAMPS)/sdc.sha $(FLOW_STAMPS)/synth.done
	cp constraints/flow.sdc $(FLOW_RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth
	touch $@

# Floorplan: clean-up and scan cells, outline, keep-out, macros, grid
flow-floorplan: $(FLOW_STAMPS)/floorplan.done
$(FLOW_STAMPS)/floorplan.done: $(FLOW_STAMPS)/floorplan.sha $(FLOW_STAMPS)/sdc.done
	$(ORFS) do-floorplan
	touch $@

# Placement: global placement, scan stitching, pins, resizing, detailed placement
flow-place: $(FLOW_STAMPS)/place.done
$(FLOW_STAMPS)/place.done: $(FLOW_STAMPS)/place.sha $(FLOW_STAMPS)/floorplan.done
	$(ORFS) do-place
	touch $@

# Checks on the placed design
# The flow's logs must hold no constraint that matched nothing.
FLOW_CHECK_ENV = CHECK_PLACED=$(FLOW_PLACED) CHECK_FLOORPLAN=$(FLOW_RESULTS)/2_1_floorplan.odb \
	CHECK_CONFIG=flow/config.mk CHECK_SDC=constraints/flow.sdc FLOW_HOME=$(FLOW_HOME)

flow-check: flow-place
	@if grep -H -E '\[WARNING (STA|ORD)-[0-9]+\].*(not found|no valid objects)' $(FLOW_LOGS)/*.log; then \
		echo "flow: a constraint matches nothing"; exit 1; fi
	$(FLOW_CHECK_ENV) openroad -exit -no_init -threads $(FLOW_THREADS) scripts/check_floorplan.tcl \
		</dev/null 2>&1 | tee $(FLOW_REPORTS)/check_floorplan.txt
	@grep -q '^CHECK FLOORPLAN PASS' $(FLOW_REPORTS)/check_floorplan.txt

flow-early: flow-place
	signoff run signoff/oamaru_tdi.toml --early $(FLOW_PLACED)

# The floorplan check must fail on a database with one macro turned by 90
# degrees, and on a planned size that the netlist misses by more than 10%.
flow-check-test: flow-place
	$(FLOW_CHECK_ENV) CHECK_BREAK=rotate-macro openroad -exit -no_init scripts/check_floorplan.tcl \
		</dev/null > $(FLOW_REPORTS)/check_floorplan_rotated.txt 2>&1; test $$? -ne 0
	grep '^FAIL orientation' $(FLOW_REPORTS)/check_floorplan_rotated.txt
	grep -q '^CHECK FLOORPLAN FAIL' $(FLOW_REPORTS)/check_floorplan_rotated.txt
	$(FLOW_CHECK_ENV) CHECK_BREAK=planned-cells openroad -exit -no_init scripts/check_floorplan.tcl \
		</dev/null > $(FLOW_REPORTS)/check_floorplan_size.txt 2>&1; test $$? -ne 0
	grep '^FAIL cell_count' $(FLOW_REPORTS)/check_floorplan_size.txt

flow-ci: flow-check flow-check-test flow-early

# Placement picture for the run records
flow-picture: flow-place
	PICTURE_ODB=$(FLOW_PLACED) PICTURE_RECTS=$(FLOW_REPORTS)/placement.rects \
		openroad -exit -no_init flow/placement_picture.tcl </dev/null
	$(or $(PYTHON_EXE),python3) flow/placement_picture.py $(FLOW_REPORTS)/placement.rects runs/placement.png
