# Rebuild checks on the final databases, included by the top Makefile

REBUILD_VARIANTS ?= eco_size2 eco125_1
REBUILD_RESULTS ?= build/flow_backend/results/ihp-sg13g2/oamaru_tdi
REBUILD_RECORD ?= runs/rebuild_fingerprints.txt
REBUILD_WORK ?= build/checks/rebuild
REBUILD_JOBS ?= $(or $(FLOW_THREADS),4)
REBUILD_CHECK = $(or $(PYTHON_EXE),python3) scripts/check_rebuild.py --results $(REBUILD_RESULTS) \
	--fingerprints $(REBUILD_RECORD) --work $(REBUILD_WORK) --jobs $(REBUILD_JOBS)

.PHONY: check-rebuild check-rebuild-test record-rebuild

# Content of each variant's 6_final.odb and 6_final.gds against the record
# These targets read the databases as they are and build nothing.
check-rebuild:
	$(REBUILD_CHECK) $(REBUILD_VARIANTS)

# Copies of the first variant's files: written again unchanged and with the
# RTL paths of another checkout they must pass, and with a cell moved by one
# site, a Metal2 stub on a routed net or a box added to the GDS they must fail.
check-rebuild-test:
	@mkdir -p $(REBUILD_WORK)
	$(REBUILD_CHECK) --test $(REBUILD_VARIANTS) > $(REBUILD_WORK)/test.txt; status=$$?; \
		cat $(REBUILD_WORK)/test.txt; exit $$status
	grep -q '^PASS .* rewritten\.odb ' $(REBUILD_WORK)/test.txt
	grep -q '^PASS .* clone_path\.odb ' $(REBUILD_WORK)/test.txt
	grep -q '^PASS .* rewritten\.gds ' $(REBUILD_WORK)/test.txt
	grep -q '^FAIL .* move_cell\.odb fingerprint ' $(REBUILD_WORK)/test.txt
	grep -q '^FAIL .* wire\.odb fingerprint ' $(REBUILD_WORK)/test.txt
	grep -q '^FAIL .* add_shape\.gds fingerprint ' $(REBUILD_WORK)/test.txt

# Writes the record from the current build, for a run whose final databases
# are the reference
record-rebuild:
	$(REBUILD_CHECK) --record $(REBUILD_VARIANTS)
