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
	bash flow/rate_runs.sh

coverage:
	bash flow/coverage.sh

smoke:
	bash flow/netlist_smoke.sh

release:
	bash flow/release.sh

clean:
	rm -rf build/*
