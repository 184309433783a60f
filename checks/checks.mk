# Project checks beside sign-off, included from the repository's root

# The simulator's command line (SIM_CMD) comes with the other tools' command lines. The scripts set FILES (a file
# list) and TOP before they run it.
KIT_VERILOG ?= /opt/orfs/flow/platforms/asap7/verilog/stdcell

# layout stages in flow order: each check takes the latest one saved, or CHECK_STAGE when given
ALL_STAGES := floorplan power scan_swap global_place scan_stitch detail_place clock_tree route final
CHECK_STAGES := scan_stitch detail_place clock_tree route final
TREE_STAGES := clock_tree route final
latest_stage = $$(if [ -n "$(CHECK_STAGE)" ]; then echo $(CHECK_STAGE); else \
  for each in $(1); do if [ -f build/$$level/$$each.odb ]; then echo $$each; fi; done | tail -n 1; fi)

.PHONY: check-reset-x check-reset-x-selftest check-scan check-scan-selftest check-slvt check-slvt-selftest \
  check-skew check-skew-selftest

# four-state reset simulation of the RTL
check-reset-x:
	@if SIM_CMD='$(SIM_CMD)' bash checks/reset_x/run.sh; then echo "check-reset-x: PASS"; \
	  else echo "check-reset-x: FAIL"; exit 1; fi

check-reset-x-selftest:
	@if SIM_CMD='$(SIM_CMD)' bash checks/reset_x/run.sh --selftest; then echo "check-reset-x-selftest: PASS"; \
	  else echo "check-reset-x-selftest: FAIL"; exit 1; fi

# scan shift through every chain of the latest stitched netlist of each level, the partition first
check-scan:
	@failed=0; rm -rf build/checks/scan_shift/rmp_chan build/checks/scan_shift/rmp_top; mkdir -p build/checks/scan_shift; \
	for level in rmp_chan rmp_top; do \
	  stage=$(call latest_stage,$(CHECK_STAGES)); \
	  if [ -z "$$stage" ]; then echo "scan shift: no stitched database of $$level"; failed=1; continue; fi; \
	  netlist=build/checks/scan_shift/$$level.$$stage.v; \
	  echo "scan shift: writing $$netlist from build/$$level/$$stage.odb"; \
	  if ! NETLIST=$$netlist $(call pnr_cmd,$$level,$$stage,checks/scan_shift/write_netlist.tcl) \
	      > build/checks/scan_shift/$$level.netlist.log 2>&1; then \
	    tail -5 build/checks/scan_shift/$$level.netlist.log; echo "scan shift: $$level FAIL"; failed=1; continue; fi; \
	  SIM_CMD='$(SIM_CMD)' KIT_VERILOG="$(KIT_VERILOG)" bash checks/scan_shift/run.sh --level $$level \
	    --netlist $$netlist --partition build/checks/scan_shift/rmp_chan || failed=1; \
	done; \
	if [ $$failed -eq 0 ]; then echo "check-scan: PASS"; else echo "check-scan: FAIL"; exit 1; fi

# the same on a partition netlist with two scan inputs swapped, which must fail
check-scan-selftest:
	@level=rmp_chan; stage=$(call latest_stage,$(CHECK_STAGES)); mkdir -p build/checks/scan_shift; \
	if [ -z "$$stage" ]; then echo "check-scan-selftest: no stitched database of $$level"; \
	  echo "check-scan-selftest: FAIL"; exit 1; fi; \
	netlist=build/checks/scan_shift/$$level.$$stage.v; \
	echo "scan shift: writing $$netlist from build/$$level/$$stage.odb"; \
	if ! NETLIST=$$netlist $(call pnr_cmd,$$level,$$stage,checks/scan_shift/write_netlist.tcl) \
	    > build/checks/scan_shift/$$level.netlist.log 2>&1; then \
	  tail -5 build/checks/scan_shift/$$level.netlist.log; echo "check-scan-selftest: FAIL"; exit 1; fi; \
	if SIM_CMD='$(SIM_CMD)' KIT_VERILOG="$(KIT_VERILOG)" bash checks/scan_shift/run.sh --level $$level \
	    --netlist $$netlist --selftest; then echo "check-scan-selftest: PASS"; \
	else echo "check-scan-selftest: FAIL"; exit 1; fi

# SLVT share of the latest saved stage of each level
check-slvt:
	@databases=""; failed=0; \
	for level in rmp_chan rmp_top; do \
	  stage=$(call latest_stage,$(ALL_STAGES)); \
	  if [ -z "$$stage" ] || [ ! -f build/$$level/$$stage.def ]; then \
	    echo "slvt share: no saved DEF of $$level"; failed=1; continue; fi; \
	  databases="$$databases build/$$level/$$stage.def"; \
	done; \
	if [ $$failed -eq 0 ] && python3 checks/slvt_share.py $$databases; then echo "check-slvt: PASS"; \
	else echo "check-slvt: FAIL"; exit 1; fi

check-slvt-selftest:
	@if python3 checks/slvt_share.py --selftest build/checks/slvt/selftest; then echo "check-slvt-selftest: PASS"; \
	  else echo "check-slvt-selftest: FAIL"; exit 1; fi

# insertion delay and skew of each level with a clock tree, the partition first
check-skew:
	@failed=0; mkdir -p build/checks/skew; rm -f build/checks/skew/*.rpt; \
	for level in rmp_chan rmp_top; do \
	  stage=$(call latest_stage,$(TREE_STAGES)); \
	  if [ -z "$$stage" ]; then echo "clock skew: no clock tree yet in build/$$level"; \
	    echo "clock skew: $$level FAIL"; failed=1; continue; fi; \
	  echo "clock skew: timing build/$$level/$$stage.odb"; \
	  $(call pnr_cmd,$$level,$$stage,checks/clock_skew.tcl) > build/checks/skew/$$level.log 2>&1; \
	  grep "^clock skew:" build/checks/skew/$$level.log || true; \
	  if ! grep -q "^clock skew: $$level PASS" build/checks/skew/$$level.log; then \
	    grep -m 5 -i "error" build/checks/skew/$$level.log || true; failed=1; fi; \
	done; \
	if [ $$failed -eq 0 ]; then echo "check-skew: PASS"; else echo "check-skew: FAIL"; exit 1; fi

# the same on the partition before its tree, which must fail
check-skew-selftest:
	@level=rmp_chan; mkdir -p build/checks/skew/selftest; log=build/checks/skew/selftest/$$level.log; \
	if [ ! -f build/$$level/detail_place.odb ]; then echo "check-skew-selftest: no build/$$level/detail_place.odb"; \
	  echo "check-skew-selftest: FAIL"; exit 1; fi; \
	$(call pnr_cmd,$$level,detail_place,checks/clock_skew.tcl) > $$log 2>&1; \
	grep "^clock skew:" $$log || true; \
	if grep -q "^clock skew: FAIL no clock tree yet" $$log && ! grep -q "^clock skew: $$level PASS" $$log; then \
	  echo "check-skew-selftest: PASS"; else echo "check-skew-selftest: FAIL"; exit 1; fi
