# Megapode-RMP build

SHELL := /bin/bash
.ONESHELL:
.DELETE_ON_ERROR:

LEVELS := rmp_chan rmp_top

.PHONY: all sim sim-four-state model ci ci-floorplan-check check-lock signoff clean

all: ci

# flow stages and tool command lines
include flow/flow.mk

# views of both finished levels for the chip
include flow/handoff.mk

# the project's own checks
include checks/checks.mk

# testbench runs in the simulator
PERIOD_NS ?= 0.83333

sim:
	PERIOD_NS=$(PERIOD_NS) bash tb/run.sh

# the same runs in the project's four-state simulator
sim-four-state:
	PERIOD_NS=$(PERIOD_NS) SIM_CMD='$(SIM_CMD)' sh tb/run_four_state.sh

.PHONY: sim-long mutant-proofs mutant-proofs-selftest mutant-proofs-open

# runs longer than the sign-off bench allows (outside CI): a walk of 65 regions, about 4.3 million cycles
sim-long:
	PERIOD_NS=$(PERIOD_NS) bash tb/run.sh "+test=region_walk +watchdog_ns=8000000"

# equivalence of surviving mutants with the RTL from reset, and a mutant that must fail it
mutant-proofs:
	@failed=0; for patch in tests/mutants/*.patch; do \
	  EQUIV_LIBS="$(EQUIV_LIBS)" bash tools/mutant_equiv.sh $$patch build/mutants || failed=1; \
	done; \
	if [ $$failed -eq 0 ]; then echo "mutant-proofs: PASS"; else echo "mutant-proofs: FAIL"; exit 1; fi

mutant-proofs-selftest:
	@failed=0; for patch in tests/mutants/selftest/*.patch; do \
	  EQUIV_LIBS="$(EQUIV_LIBS)" bash tools/mutant_equiv.sh $$patch build/mutants/selftest; \
	  if [ $$? -ne 1 ]; then echo "$$patch: expected a difference (exit 1)"; failed=1; fi; \
	done; \
	if [ $$failed -eq 0 ]; then echo "mutant-proofs-selftest: PASS"; else echo "mutant-proofs-selftest: FAIL"; exit 1; fi

# survivors whose proof is still undecided: fails until each is proved (about an hour)
mutant-proofs-open:
	@failed=0; for patch in tests/mutants/open/*.patch; do \
	  EQUIV_WALL_S=1800 EQUIV_LIBS="$(EQUIV_LIBS)" bash tools/mutant_equiv.sh $$patch build/mutants/open || failed=1; \
	done; \
	if [ $$failed -eq 0 ]; then echo "mutant-proofs-open: PASS"; else echo "mutant-proofs-open: FAIL"; exit 1; fi

# migration ordering models (outside CI)
model:
	bash model/murphi/run.sh

# the checks that CI runs on every landing
ci:
	bash scripts/ci.sh

# floorplan and scan targets of the partition as CI places it
ci-floorplan-check: $(CHAN)/detail_place.odb
	$(call pnr_cmd,rmp_chan,detail_place,checks/floorplan_check.tcl) > $(CHAN)/ci_floorplan_check.log 2>&1 \
	  || (grep "floorplan check" $(CHAN)/ci_floorplan_check.log; exit 1)
	grep "floorplan check" $(CHAN)/ci_floorplan_check.log | tail -3

check-lock:
	signoff lock

clean:
	rm -rf build/*
