# caragana-rnic

PYTHON ?= python3
export TMPDIR ?= /tmp

.PHONY: test lint synth pnr pack model ooc rate coverage smoke release clean

test:
	$(PYTHON) tests/run_all.py

lint:
	bash flow/lint.sh

synth:
	bash flow/synth.sh

pnr:
	bash flow/pnr_seeds.sh

pack:
	bash flow/pack.sh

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
