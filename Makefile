# Oamaru-TDI build and checks
SHELL := /bin/bash
.DEFAULT_GOAL := all

SIGNOFF_CONFIG := signoff/oamaru_tdi.toml
PYTHON := python3

include flow/flow.mk
include flow/backend.mk
include scripts/checks.mk

.PHONY: signoff-margin8 all test ci model model-broken cases model-check function signoff

all: flow-eco flow-views

# The test command: everything that CI runs
test: ci

ci: model-check function check-xprop check-xprop-test flow-ci flow-check-test ci-scan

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

# Every level from a clean checkout to the GDS and the ECO round, then the
# sign-off command and the project's own checks on the final database. It takes hours. The run
# records its figures in runs/signoff.csv, which is committed with the
# run's record.
signoff: flow-eco
	signoff run $(SIGNOFF_CONFIG) --record --out build/signoff/oamaru_tdi || true
	$(MAKE) check-xprop flow-layout-check flow-layout-check-test LAYOUT_RESULTS=$(ECO_RESULTS)
	$(MAKE) check-scan check-scan-test SCAN_ODB=$(ECO_RESULTS)/6_final.odb
	$(MAKE) signoff-margin8
	$(PYTHON) -c "import json, sys; verdict = json.load(open('build/signoff/oamaru_tdi/report.json'))['verdict']; print('signoff verdict', verdict); sys.exit(verdict not in ('PASS', 'OPEN'))"

# Setup of the base database at the 8.0 ns of the late change, timed by the
# sign-off command alone (a measurement: its verdict is PARTIAL at best)
signoff-margin8: flow-eco
	signoff run signoff/oamaru_tdi_margin8.toml --only slack --out build/signoff/oamaru_tdi_margin8 || true
	$(PYTHON) -c "import json; r = json.load(open('build/signoff/oamaru_tdi_margin8/report.json')); \
		item = [i for i in r['checks']['slack']['items'] if i['name'] == 'setup/func/slow_1p08V_125C'][0]; \
		print('setup at 8.0 ns:', item['text'])"
