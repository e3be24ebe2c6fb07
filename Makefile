# Sumbawa-DTF block: bench, flow and sign-off from the repository root.
SIGNOFF := signoff run signoff/dtf.toml
FLOW := $(MAKE) -f flow/Makefile
PLACED := build/flow/dtf/3_global.odb

.PHONY: ci bench mutants synth floorplan place ci-flow early signoff clean

# CI
ci:
	tclsh scripts/ci.tcl

# FUNCTION
bench:
	$(SIGNOFF) --only lock,design,bench

mutants:
	$(SIGNOFF) --only lock,design,bench,mutants

# FLOW
synth floorplan place ci-flow:
	$(FLOW) $@

early: ci-flow
	$(SIGNOFF) --early $(PLACED)

clean:
	$(FLOW) clean
