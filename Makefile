# Megapode-RMP build

SHELL := /bin/bash
.ONESHELL:
.DELETE_ON_ERROR:

LEVELS := rmp_chan rmp_top

.PHONY: all sim model ci check-lock check-function check-early check-floorplan signoff clean

all: ci

# flow stages and tool command lines
include flow/flow.mk

# the project's own checks
include checks/checks.mk

# testbench runs in the simulator
sim:
	bash tb/run.sh

# migration ordering models (outside CI)
model:
	bash model/murphi/run.sh

# the checks that CI runs on every landing
ci: check-function ci-flow check-early check-floorplan

check-lock:
	signoff lock

check-function:
	for level in $(LEVELS); do
	  echo "== function checks of $$level"
	  signoff run signoff/$$level.toml --only lock,design,bench $(SIGNOFF_FUNCTION_EXTRA) --out build/signoff/$$level.function || exit 1
	done

clean:
	rm -rf build/*
