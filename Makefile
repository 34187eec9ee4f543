# caragana-rnic

PYTHON ?= python3
export TMPDIR ?= /tmp

.PHONY: test lint synth pnr pack flash model ooc rate coverage smoke release clean

test:
	$(PYTHON) tests/run_all.py

lint:
	bash flow/lint.sh

synth:
	IMAGE=golden bash flow/synth.sh
	IMAGE=field bash flow/synth.sh

pnr:
	bash flow/pnr_images.sh

pack:
	IMAGE=golden bash flow/pack.sh
	IMAGE=field bash flow/pack.sh

flash:
	bash flow/flash.sh

model:
	bash model/run_models.sh

ooc:
	bash flow/ooc_units.sh

rate:
	IMAGE=golden bash flow/rate_runs.sh
	IMAGE=field bash flow/rate_runs.sh

coverage:
	bash flow/coverage.sh

smoke:
	NETLIST_SMOKE_BUILD=build/netlist/golden bash flow/netlist_smoke.sh build/synth/golden/caragana.json
	NETLIST_SMOKE_BUILD=build/netlist/field bash flow/netlist_smoke.sh build/synth/field/caragana.json

release:
	bash flow/release.sh

clean:
	rm -rf build/*
