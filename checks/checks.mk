# Project checks beside sign-off, included from the repository's root

# The simulator's command line (SIM_CMD) comes with the other tools' command lines. The scripts set FILES (a file
# list) and TOP before they run it.
KIT_VERILOG ?= /opt/orfs/flow/platforms/asap7/verilog/stdcell

# layout stages in flow order: each check takes the latest one saved, or CHECK_STAGE when given
ALL_STAGES := floorplan power scan_swap global_place scan_stitch detail_place clock_tree route clock_balance final
CHECK_STAGES := scan_stitch detail_place clock_tree route clock_balance final
TREE_STAGES := clock_tree route clock_balance final
latest_stage = $$(if [ -n "$(CHECK_STAGE)" ]; then echo $(CHECK_STAGE); else \
  for each in $(1); do if [ -f build/$$level/$$each.odb ]; then echo $$each; fi; done | tail -n 1; fi)

.PHONY: check-reset-x check-reset-x-selftest check-scan check-scan-selftest check-slvt check-slvt-selftest \
  check-skew check-skew-selftest

# four-state reset simulation of the RTL
check-reset-x:
	@if RTL_DIR=rtl SIM_CMD='$(SIM_CMD)' bash checks/reset_x/run.sh; then echo "check-reset-x: PASS"; \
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
	    --netlist $$netlist --stitch-log build/$$level/scan_stitch.log --partition build/checks/scan_shift/rmp_chan || failed=1; \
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

.PHONY: check-handoff-sdc check-handoff-sdc-selftest check-views check-views-selftest

# hand-off constraints against the project's, port slack for port slack, each level, mode and corner
HANDOFF_SDC_RUNS := $(foreach level,rmp_chan rmp_top,$(foreach mode,func shift,$(foreach corner,SS TT FF,$(level):$(mode):$(corner))))
check-handoff-sdc: handoff
	@failed=0; mkdir -p build/checks/handoff_sdc; \
	for run in $(HANDOFF_SDC_RUNS); do \
	  IFS=: read level mode corner <<< "$$run"; log=build/checks/handoff_sdc/$$level.$$mode.$$corner; \
	  SIDE=project CORNERS=$$corner MODE=$$mode $(call pnr_cmd,$$level,,checks/handoff_sdc.tcl) > $$log.project.log 2>&1; \
	  SIDE=handoff CORNERS=$$corner MODE=$$mode $(call pnr_cmd,$$level,,checks/handoff_sdc.tcl) > $$log.log 2>&1; \
	  grep "^handoff sdc check:" $$log.log | grep -v "^handoff sdc check: timing" || true; \
	  grep -q "^handoff sdc check: $$level $$mode $$corner PASS" $$log.log || failed=1; \
	done; \
	if [ $$failed -eq 0 ]; then echo "check-handoff-sdc: PASS"; else echo "check-handoff-sdc: FAIL"; exit 1; fi

# the same with one input delay of the top made 20 ps longer, which must fail
check-handoff-sdc-selftest: handoff
	@mkdir -p build/checks/handoff_sdc/selftest; bad=build/checks/handoff_sdc/selftest/rmp_top.func.ss.sdc; \
	log=build/checks/handoff_sdc/selftest/rmp_top.func.ss; \
	awk '!done && /^set_input_delay .* -max .*\{ing0_valid\}/ { $$2 = sprintf("%.3f", $$2 + 20); done = 1 } { print }' \
	  build/handoff/rmp_top/rmp_top.func.ss.sdc > $$bad; \
	if cmp -s $$bad build/handoff/rmp_top/rmp_top.func.ss.sdc; then echo "check-handoff-sdc-selftest: no delay changed"; \
	  echo "check-handoff-sdc-selftest: FAIL"; exit 1; fi; \
	SIDE=project CORNERS=SS MODE=func $(call pnr_cmd,rmp_top,,checks/handoff_sdc.tcl) > $$log.project.log 2>&1; \
	HANDOFF_SDC=$$bad SIDE=handoff CORNERS=SS MODE=func $(call pnr_cmd,rmp_top,,checks/handoff_sdc.tcl) > $$log.log 2>&1; \
	grep "^handoff sdc check:" $$log.log || true; \
	if grep -q "^handoff sdc check: rmp_top func SS FAIL" $$log.log && grep -q "differs: ing0_valid max" $$log.log; then \
	  echo "check-handoff-sdc-selftest: PASS"; else echo "check-handoff-sdc-selftest: FAIL"; exit 1; fi

# each level's timing views against flat timing, in both modes at SS and FF
# The top is timed flat with each partition copy's netlist and SPEF, so the partition's own views need runs of their own.
VIEW_RUNS := $(foreach level,rmp_top rmp_chan,$(foreach mode,func shift,$(foreach corner,SS FF,$(level):$(mode):$(corner))))
check-views: handoff
	@failed=0; mkdir -p build/checks/views; \
	for run in $(VIEW_RUNS); do \
	  IFS=: read level mode corner <<< "$$run"; log=build/checks/views/$$level.$$mode.$$corner; \
	  SIDE=flat MODE=$$mode CORNERS=$$corner $(call pnr_cmd,$$level,,checks/view_check.tcl) > $$log.flat.log 2>&1; \
	  SIDE=view MODE=$$mode CORNERS=$$corner $(call pnr_cmd,$$level,,checks/view_check.tcl) > $$log.log 2>&1; \
	  grep "^view check:" $$log.log | grep -v "^view check: timing\|^view check: left out" || true; \
	  grep -q "^view check: $$level $$mode $$(echo $$corner | tr A-Z a-z) PASS" $$log.log || failed=1; \
	done; \
	if [ $$failed -eq 0 ]; then echo "check-views: PASS"; else echo "check-views: FAIL"; exit 1; fi

# the same on broken views, each of which must fail on the port named
# A view is broken by making the port's clock-to-output tables 20 ps longer, by making its hold tables 20 ps shorter or
# longer, or by giving the func view of the same corner as the shift view. Longer hold tables at a reset are the fault
# that a check judging the resets' hold on the safe side only would pass.
VIEW_SELFTESTS := rmp_top:func:SS:sch0_cmd_valid:longer rmp_top:shift:FF:scan_out[0]:longer \
  rmp_chan:shift:SS:scan_out[0]:longer rmp_top:shift:SS:rst_n:shorter_hold rmp_top:shift:FF:presetn:longer_hold \
  rmp_chan:shift:SS:rst_n:longer_hold rmp_top:shift:SS:rst_n:func
check-views-selftest: handoff
	@failed=0; mkdir -p build/checks/views/selftest; \
	for case in $(VIEW_SELFTESTS); do \
	  IFS=: read level mode corner port fault <<< "$$case"; corner_name=$$(echo $$corner | tr A-Z a-z); \
	  log=build/checks/views/selftest/$$level.$$mode.$$corner.$$fault; \
	  if [ $$fault = func ]; then \
	    bad=build/handoff/$$level/$${level}_$$corner_name.lib; \
	    echo "view selftest: $$bad in place of the $$mode view"; \
	  else \
	    if [ $$mode = func ]; then view=build/handoff/$$level/$${level}_$$corner_name.lib; \
	    else view=build/handoff/$$level/$$level.$${mode}_$$corner_name.lib; fi; \
	    bad=build/checks/views/selftest/$$(basename $$view); \
	    case $$fault in shorter_hold) change="20 hold";; longer_hold) change="-20 hold";; *) change=20;; esac; \
	    python3 checks/view_selftest.py $$view $$bad "$$port" $$change || { failed=1; continue; }; \
	  fi; \
	  SIDE=flat MODE=$$mode CORNERS=$$corner $(call pnr_cmd,$$level,,checks/view_check.tcl) > $$log.flat.log 2>&1; \
	  VIEW=$$bad SIDE=view MODE=$$mode CORNERS=$$corner $(call pnr_cmd,$$level,,checks/view_check.tcl) > $$log.log 2>&1; \
	  grep -F "view check: differs: $$port " $$log.log | head -2 || true; \
	  grep "^view check: $$level $$mode $$corner_name " $$log.log || true; \
	  if grep -q "^view check: $$level $$mode $$corner_name FAIL" $$log.log && grep -qF "differs: $$port " $$log.log; then \
	    echo "view selftest: $$level $$mode $$corner_name failed as expected"; \
	  else echo "view selftest: $$level $$mode $$corner_name did not fail on $$port"; failed=1; fi; \
	done; \
	if [ $$failed -eq 0 ]; then echo "check-views-selftest: PASS"; else echo "check-views-selftest: FAIL"; exit 1; fi

.PHONY: check-clock-pin-slew check-clock-pin-slew-selftest

# transition at each partition's clock pin of the finished top, at SS, TT and FF, within the partition views' tables
# and at most 60 ps at TT, the kit's limit for register clock pins
CLOCK_PIN_SLEW_LIMIT := --limit TT 60
check-clock-pin-slew: $(TOP)/final.gds $(CHAN_VIEWS)
	@failed=0; mkdir -p build/checks/clock_pin_slew; rm -f build/checks/clock_pin_slew/*.txt; \
	for corner in SS TT FF; do \
	  log=build/checks/clock_pin_slew/$$corner.log; \
	  CORNERS=$$corner $(call pnr_cmd,rmp_top,final,checks/clock_pin_slew/measure.tcl) > $$log 2>&1 \
	    || { tail -5 $$log; failed=1; }; \
	done; \
	[ $$failed -eq 0 ] && python3 checks/clock_pin_slew/compare.py $(CLOCK_PIN_SLEW_LIMIT) \
	  build/checks/clock_pin_slew/ss.txt $(CHAN)/rmp_chan_ss.lib build/checks/clock_pin_slew/tt.txt $(CHAN)/rmp_chan_tt.lib \
	  build/checks/clock_pin_slew/ff.txt $(CHAN)/rmp_chan_ff.lib || failed=1; \
	if [ $$failed -eq 0 ]; then echo "check-clock-pin-slew: PASS"; else echo "check-clock-pin-slew: FAIL"; exit 1; fi

# the same against a view whose tables end at 1 ps, below any pin, and with one pin at 60.5 ps at TT, each of which
# must fail (a view cut at 100 ps no longer failed once the repeated feed brought the pins to 7 to 12 ps, run rel7)
check-clock-pin-slew-selftest: build/checks/clock_pin_slew/ff.txt build/checks/clock_pin_slew/tt.txt
	@mkdir -p build/checks/clock_pin_slew/selftest; bad=build/checks/clock_pin_slew/selftest/rmp_chan_ff.lib; \
	sed -E 's/index_1\("[^"]*"\)/index_1("0,1")/' $(CHAN)/rmp_chan_ff.lib > $$bad; \
	if python3 checks/clock_pin_slew/compare.py build/checks/clock_pin_slew/ff.txt $$bad; then \
	  echo "check-clock-pin-slew-selftest: FAIL on the short view"; exit 1; fi; \
	slow=build/checks/clock_pin_slew/selftest/tt.txt; \
	awk 'NR == 1 { $$3 = "60.5" } { print }' build/checks/clock_pin_slew/tt.txt > $$slow; \
	if python3 checks/clock_pin_slew/compare.py $(CLOCK_PIN_SLEW_LIMIT) $$slow $(CHAN)/rmp_chan_tt.lib; then \
	  echo "check-clock-pin-slew-selftest: FAIL on the slow pin at TT"; exit 1; fi; \
	echo "check-clock-pin-slew-selftest: PASS"

.PHONY: floorplan-check-selftest

# the floorplan check on the placed top with a west end buffer moved into island 1 and a bus repeater moved out of
# its fence into the channel, which must fail on both
floorplan-check-selftest: $(TOP)/detail_place.odb
	@mkdir -p build/checks/floorplan; log=build/checks/floorplan/selftest.log; \
	$(call pnr_cmd,rmp_top,detail_place,checks/floorplan_selftest.tcl) > build/checks/floorplan/selftest_make.log 2>&1 \
	  || { tail -5 build/checks/floorplan/selftest_make.log; echo "floorplan-check-selftest: FAIL"; exit 1; }; \
	grep "^floorplan selftest:" build/checks/floorplan/selftest_make.log; \
	$(call pnr_cmd,rmp_top,../checks/floorplan/selftest,checks/floorplan_check.tcl) > $$log 2>&1; \
	grep "floorplan check: FAIL\|lies in the channel\|island cells" $$log || true; \
	if grep -q "FAIL 2 cells in the channel west of u_chan1 outside an island or not of it" $$log && \
	  ! grep -q "floorplan check: pass" $$log; then echo "floorplan-check-selftest: PASS"; \
	else echo "floorplan-check-selftest: FAIL"; exit 1; fi


.PHONY: check-edge-cuts check-edge-cuts-selftest

# the top's via cuts against the partitions' own cuts near their edges, at the kit's deck's cut spacing: sign-off's
# drc draws a sample of the top's windows, and missed three V4 faults of this kind in run rel7 (design review K4)
TECH_LEF ?= /opt/orfs/flow/platforms/asap7/lef/asap7_tech_1x_201209.lef
check-edge-cuts: $(TOP)/final.gds
	@mkdir -p build/checks/edge_cuts; \
	if python3 checks/edge_cuts.py $(TOP)/final.def $(CHAN)/final.def rmp_chan --tech-lef $(TECH_LEF) \
	  > build/checks/edge_cuts/check.log 2>&1; then cat build/checks/edge_cuts/check.log; echo "check-edge-cuts: PASS"; \
	else cat build/checks/edge_cuts/check.log; echo "check-edge-cuts: FAIL"; exit 1; fi

# the same on a copy of the top's DEF with one V4 cut planted 24 nm from a partition's cut, which must fail
check-edge-cuts-selftest: $(TOP)/final.gds
	@mkdir -p build/checks/edge_cuts/selftest; bad=build/checks/edge_cuts/selftest/rmp_top.def; \
	log=build/checks/edge_cuts/selftest/check.log; \
	python3 checks/edge_cuts.py $(TOP)/final.def $(CHAN)/final.def rmp_chan --tech-lef $(TECH_LEF) --plant $$bad \
	  || { echo "check-edge-cuts-selftest: FAIL, nothing planted"; exit 1; }; \
	python3 checks/edge_cuts.py $$bad $(CHAN)/final.def rmp_chan --tech-lef $(TECH_LEF) > $$log 2>&1; status=$$?; \
	grep "under\|lies" $$log || true; \
	if [ $$status -ne 0 ] && grep -q "^edge cuts: V4 cut of the top at .* lies 24.0 nm from a cut of u_chan0" $$log && \
	  grep -q "^edge cuts: FAIL" $$log; then echo "check-edge-cuts-selftest: PASS"; \
	else echo "check-edge-cuts-selftest: FAIL"; exit 1; fi

.PHONY: report-clock-sinks

# where the top's clock arrivals spread, by branch and clock gate, on the finished top at SS and FF (a report only)
report-clock-sinks: $(TOP)/final.gds
	@mkdir -p build/reports; \
	for corner in SS FF; do \
	  CORNERS=$$corner $(call pnr_cmd,rmp_top,final,flow/clock_sinks.tcl) > build/reports/clock_sinks.$$corner.log 2>&1 \
	    || { tail -5 build/reports/clock_sinks.$$corner.log; exit 1; }; \
	  grep "^clock sinks:" build/reports/clock_sinks.$$corner.log | grep -v "^clock sinks:  " | head -30; \
	done

.PHONY: ir-half-bumps

# the finished top's static drop fed at two of its four bump rows (an eighth and five eighths of the height), by
# sign-off's ir alone on a copy of the 1.2 GHz configuration with those feed points, written under build/; the top
# reads the partition's power from the partition's own sign-off report, as in make signoff
IR_HALF_BUMPS := build/ir_half_bumps
ir-half-bumps: $(TOP)/final.gds build/signoff/rmp_chan_1200/report.json
	@python3 flow/supply_variant.py signoff/rmp_top_1200.toml $(TOP)/final.def 0,2 $(IR_HALF_BUMPS) || exit 1; \
	echo "ir half bumps: signoff run $(IR_HALF_BUMPS)/rmp_top_1200.toml --only ir"; \
	$(SIGNOFF) run $(IR_HALF_BUMPS)/rmp_top_1200.toml --only ir -v -j 4 --out $(IR_HALF_BUMPS)/run \
	  > $(IR_HALF_BUMPS)/run.log 2>&1; \
	grep -E "^(PASS|FAIL|ERROR) +(power|ir) |^ +(pass|fail) |^SIGNOFF" $(IR_HALF_BUMPS)/run.log || true; \
	if grep -Eq "^PASS +ir " $(IR_HALF_BUMPS)/run.log; then echo "ir-half-bumps: PASS"; \
	else echo "ir-half-bumps: FAIL"; exit 1; fi

.PHONY: report-drc-windows report-drc-windows-selftest

# which of the top's windows sign-off's drc draws judged, each draw and all together, and the share of the die they
# cover (a report; it fails when a draw's report or window files are incomplete or judged another layout)
# The release run keeps make signoff's draw, the --release draw and the extra seeds' draws in these folders.
DRC_RUNS ?= $(wildcard build/signoff/rmp_top_1200 build/release/rmp_top_1200 build/drc_seed*)
report-drc-windows:
	@mkdir -p build/reports; log=build/reports/drc_windows.log; \
	python3 checks/drc_windows.py --def $(TOP)/final.def --jobs 2 $(DRC_RUNS) > $$log 2>&1; status=$$?; \
	cat $$log; exit $$status

# the same on copies of the first draw without one window's GDS, and with one window's GDS given for another, each
# of which must fail
report-drc-windows-selftest:
	@python3 checks/drc_windows.py --def $(TOP)/final.def --jobs 2 --selftest build/checks/drc_windows/selftest \
	  $(firstword $(DRC_RUNS)) && echo "report-drc-windows-selftest: PASS" \
	  || { echo "report-drc-windows-selftest: FAIL"; exit 1; }
