# Oamaru-TDI build and checks
SHELL := /bin/bash
.DEFAULT_GOAL := all

SIGNOFF_CONFIG := signoff/oamaru_tdi.toml
PYTHON := python3

include flow/flow.mk
include flow/backend.mk
include flow/views.mk
include flow/keep_power.mk
include scripts/rebuild.mk
include scripts/checks.mk

.PHONY: signoff-margin8 signoff-eco125-rounds all test ci model model-broken cases model-check function function-keep-power signoff

all: flow-eco flow-views

# The test command: everything that CI runs
test: ci

ci: model-check function function-keep-power check-keep-power-bench check-xprop check-xprop-test check-xprop-keep-power flow-ci flow-check-test ci-scan

# In CI the chains are checked on the placed database
ci-scan: flow-place
	$(MAKE) check-scan check-scan-test SCAN_ODB=$(FLOW_PLACED)

# Reference model and bench vectors
model-check:
	$(PYTHON) model/tdi_model.py --self-test
	! $(PYTHON) model/tdi_model.py --self-test --corrupt >/dev/null

cases:
	$(PYTHON) model/gen_cases.py

# Protocol model checking, outside CI (rumur, a few minutes)
model:
	$(MAKE) -C model model

model-broken:
	$(MAKE) -C model broken

# Bench, coverage, mutants and the locked limits through the sign-off command
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j 6 --out build/signoff/function

# The same on release 1.1's patched copy of the sources
function-keep-power: keep-power-source
	signoff run signoff/oamaru_tdi_keep_power.toml --only lock,design,bench,mutants,coverage -j 6 \
		--out build/signoff/function_keep_power

# Every level from a clean checkout to the GDS of both revisions, then the
# sign-off command on the 120 MHz base (recording its figures in
# runs/signoff.csv, committed with the run's record) and on each 125 MHz
# round, the four-state reset simulation of the RTL, and the project's own
# checks on both final databases. It takes hours.
signoff: flow-eco flow-eco125
	signoff run $(SIGNOFF_CONFIG) --record --out build/signoff/oamaru_tdi || true
	$(MAKE) signoff-eco125-rounds
	$(MAKE) check-xprop flow-layout-check flow-layout-check-test LAYOUT_RESULTS=$(ECO_RESULTS)
	$(MAKE) flow-layout-check LAYOUT_RESULTS=$(ECO125_RESULTS)
	$(MAKE) check-scan check-scan-test SCAN_ODB=$(ECO_RESULTS)/6_final.odb
	$(MAKE) check-scan SCAN_ODB=$(ECO125_RESULTS)/6_final.odb
	$(MAKE) check-eco125-frozen check-eco125-frozen-test
	$(MAKE) signoff-margin8
	$(PYTHON) -c "import json, sys; \
		verdicts = [json.load(open(f'build/signoff/{name}/report.json'))['verdict'] for name in sys.argv[1:]]; \
		print('signoff verdicts', dict(zip(sys.argv[1:], verdicts))); \
		sys.exit(any(v not in ('PASS', 'OPEN') for v in verdicts))" oamaru_tdi oamaru_tdi_$(ECO125_LAST)

# A whole sign-off run of signoff/oamaru_tdi_eco125.toml on each 125 MHz
# round's database, and runs/eco125_rounds.csv written from their reports
# by scripts/eco125_record.py (START_CELLS: the start's instances, as in the
# configuration's goal)
ECO125_RESULTS = $(BACKEND_BUILD)/results/ihp-sg13g2/oamaru_tdi/$(ECO125_LAST)
ECO125_START_CELLS = 48763
signoff-eco125-rounds: flow-eco125
	for round in $(ECO125_ROUNDS); do \
		signoff run signoff/oamaru_tdi_eco125.toml -D round=$$round --out build/signoff/oamaru_tdi_$$round || true; \
	done
	$(PYTHON) scripts/eco125_record.py runs/eco125_rounds.csv $(ECO125_START_CELLS) \
		$(foreach round,$(ECO125_ROUNDS),$(round)=build/signoff/oamaru_tdi_$(round)/report.json)

# Setup of the base database at the 8.0 ns of the late change, timed by the
# sign-off command alone (a measurement: its verdict is PARTIAL at best)
signoff-margin8: flow-eco
	signoff run signoff/oamaru_tdi_margin8.toml --only slack --out build/signoff/oamaru_tdi_margin8 || true
	$(PYTHON) -c "import json; r = json.load(open('build/signoff/oamaru_tdi_margin8/report.json')); \
		item = [i for i in r['checks']['slack']['items'] if i['name'] == 'setup/func/slow_1p08V_125C'][0]; \
		print('setup at 8.0 ns:', item['text'])"
