# Layout flow, included from the repository's root
# Every stage is redone when the content of its inputs changes: a stage's .sum file lists the inputs' hashes and is
# rewritten only when one of them changes, so its date moves only then. Each recipe starts with set -e, so that it
# also stops at the first failure when the including Makefile runs recipes in one shell.

include tools/tools.mk

CHAN := build/rmp_chan
TOP := build/rmp_top

CHAN_RTL := rtl/rmp_pkg.sv rtl/sync_cell.sv rtl/reset_sync.sv rtl/clock_gate.sv rtl/mem_256x32.sv rtl/mem_64x28.sv \
  $(sort $(wildcard rtl/chan_*.sv)) rtl/rmp_chan.sv
TOP_RTL := rtl/rmp_pkg.sv rtl/sync_cell.sv rtl/reset_sync.sv rtl/clock_gate.sv rtl/mem_256x64.sv \
  $(sort $(wildcard rtl/top_*.sv)) rtl/rmp_chan.sv rtl/rmp_top.sv

FLOW_COMMON := flow/flow.mk flow/stage.tcl flow/libs.tcl tools/tools.mk

.PHONY: synth-chan place-chan cts-chan route-chan finish-chan views-chan synth-top place-top cts-top route-top finish-top \
  ci-flow floorplan-check pictures pictures-routed check-flat-timing check-flat-timing-selftest signoff flow-clean FORCE
FORCE:

# rewrite a stamp only when its inputs' content changes
define content_stamp
	@set -e; mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow: inputs of $(@F) changed"; fi
endef

# synthesis
$(CHAN)/synth.sum: FORCE
	$(call content_stamp,$(CHAN_RTL) constraints/rmp_chan.func.sdc tools/synth.tcl tools/tools.mk)

$(CHAN)/synth.v: $(CHAN)/synth.sum
	@set -e
	@printf '%s\n' $(CHAN_RTL) > $(CHAN)/rtl.f
	@echo "flow: synthesizing rmp_chan"
	$(call synth_cmd,rmp_chan,$(CHAN),constraints/rmp_chan.func.sdc,$(CHAN)/rtl.f) > $(CHAN)/synth.log 2>&1 \
	  || (tail -20 $(CHAN)/synth.log; exit 1)
	@grep -h "^cells\|^registers\|^area\|^worst slack" $(CHAN)/results.txt

$(TOP)/synth.sum: FORCE
	$(call content_stamp,$(TOP_RTL) constraints/rmp_top.func.sdc tools/synth.tcl tools/tools.mk)

$(TOP)/synth.v: $(TOP)/synth.sum
	@set -e
	@printf '%s\n' $(TOP_RTL) > $(TOP)/rtl.f
	@echo "flow: synthesizing rmp_top with rmp_chan as a black box"
	$(call synth_cmd,rmp_top,$(TOP),constraints/rmp_top.func.sdc,$(TOP)/rtl.f,rmp_chan) > $(TOP)/synth.log 2>&1 \
	  || (tail -20 $(TOP)/synth.log; exit 1)
	@grep -h "^cells\|^registers\|^area\|^worst slack" $(TOP)/results.txt

# layout stages: $(call stage_rules,LEVEL,STAGE,PREVIOUS,SCRIPT,MORE_INPUTS,CORNERS)
# Stages up to detailed placement time the slow corner alone; the clock tree stage repairs hold at the fast one too.
define stage_rules
build/$(1)/$(2).sum: FORCE $(if $(3),build/$(1)/$(3).odb,build/$(1)/synth.v) $(5)
	$$(call content_stamp,$(if $(3),build/$(1)/$(3).odb,build/$(1)/synth.v) $(4) $(5) $(FLOW_COMMON) \
	  $(sort $(wildcard flow/$(1)/*.tcl)) constraints/$(1).func.sdc)

build/$(1)/$(2).odb: build/$(1)/$(2).sum
	@set -e
	@echo "flow: $(1) $(2)"
	CORNERS="$(or $(6),SS)" LAYOUT_TOOL="$(PNR) -threads $(PNR_THREADS)" $$(call pnr_cmd,$(1),$(3),$(4)) \
	  > build/$(1)/$(2).log 2>&1 || (tail -20 build/$(1)/$(2).log; exit 1)
	@grep -h "^stage:\|^scan \|^detail place:\|^clock balance:\|^clock offsets:\|^clock feed:\|^bus repeaters:" \
	  build/$(1)/$(2).log || true
endef

$(eval $(call stage_rules,rmp_chan,floorplan,,flow/rmp_chan/floorplan.tcl))
$(eval $(call stage_rules,rmp_chan,power,floorplan,flow/rmp_chan/power.tcl))
$(eval $(call stage_rules,rmp_chan,scan_swap,power,flow/scan_swap.tcl))
$(eval $(call stage_rules,rmp_chan,global_place,scan_swap,flow/global_place.tcl))
$(eval $(call stage_rules,rmp_chan,scan_stitch,global_place,flow/scan_stitch.tcl))
$(eval $(call stage_rules,rmp_chan,detail_place,scan_stitch,flow/detail_place.tcl))
$(eval $(call stage_rules,rmp_chan,clock_tree,detail_place,flow/clock_tree.tcl,,SS FF))
$(eval $(call stage_rules,rmp_chan,route,clock_tree,flow/route.tcl,,SS FF))

# finish: $(call finish_rules,LEVEL,HARDENED_BLOCKS,LAST_STAGE)
# The finish stage fills, writes the final database, DEF, netlist, SPEF and SDC, and the GDS is merged from the DEF,
# the kit's cell GDS where it lies and each hardened block's own GDS.
define finish_rules
build/$(1)/finish.sum: FORCE build/$(1)/$(3).odb $(foreach block,$(2),build/$(block)/final.gds build/$(block)/$(block).lef)
	$$(call content_stamp,build/$(1)/$(3).odb flow/finish.tcl flow/gds_merge.py $(FLOW_COMMON) \
	  $(sort $(wildcard flow/$(1)/*.tcl)) constraints/$(1).func.sdc \
	  $(foreach block,$(2),build/$(block)/final.gds build/$(block)/$(block).lef))

build/$(1)/final.gds: build/$(1)/finish.sum
	@set -e
	@echo "flow: $(1) finish"
	CORNERS=SS $$(call pnr_cmd,$(1),$(3),flow/finish.tcl) > build/$(1)/finish.log 2>&1 || (tail -20 build/$(1)/finish.log; exit 1)
	@grep -h "^stage:" build/$(1)/finish.log
	python3 flow/gds_merge.py --def build/$(1)/final.def --top $(1) --out build/$(1)/final.gds \
	  $(foreach block,$(2),--block $(block) build/$(block)/$(block).lef build/$(block)/final.gds) \
	  > build/$(1)/gds_merge.log 2>&1 || (tail -20 build/$(1)/gds_merge.log; exit 1)
	@tail -1 build/$(1)/gds_merge.log
endef

$(eval $(call finish_rules,rmp_chan,,route))

CHAN_VIEWS := $(CHAN)/rmp_chan.lef $(CHAN)/rmp_chan_ss.lib $(CHAN)/rmp_chan_tt.lib $(CHAN)/rmp_chan_ff.lib
# The views come from the finished partition, timed on its own extracted SPEF, one corner a session.
$(CHAN)/views.sum: FORCE $(CHAN)/final.gds
	$(call content_stamp,$(CHAN)/final.odb $(CHAN)/final.def $(CHAN)/final.spef flow/abstract.tcl \
	  flow/abstract_compact.py $(FLOW_COMMON) flow/rmp_chan/settings.tcl constraints/rmp_chan.func.sdc)

# The top reads the partition's obstructions as written within 2 um of its edges, where it reaches the pins, and merged
# below M6 elsewhere, without the partition's own wire on a pin (design review K5), and the partition's via cuts
# within 2 um of its edges (K4): 10,195 rectangles in place of 479,728 in run grade-c3.
TECH_LEF := /opt/orfs/flow/platforms/asap7/lef/asap7_tech_1x_201209.lef
CHAN_ABSTRACT_COMPACT := --merge M1 --ring 2.0 --interior M2 M3 M4 M5 --pin-clear 0.072 --vertical M1 M3 M5 M7 M9 \
  --def $(CHAN)/final.def --tech-lef $(TECH_LEF) --cut-layers V3 V4 V5

$(CHAN_VIEWS) &: $(CHAN)/views.sum
	@set -e
	@echo "flow: rmp_chan views"
	for corner in SS TT FF; do \
	  CORNERS=$$corner $(call pnr_cmd,rmp_chan,final,flow/abstract.tcl) > $(CHAN)/views_$$corner.log 2>&1 \
	    || (tail -20 $(CHAN)/views_$$corner.log; exit 1) || exit 1; \
	done
	python3 flow/abstract_compact.py $(CHAN)/rmp_chan.detailed.lef $(CHAN)/rmp_chan.lef $(CHAN_ABSTRACT_COMPACT) \
	  > $(CHAN)/abstract_compact.log || (cat $(CHAN)/abstract_compact.log; exit 1)
	tail -1 $(CHAN)/abstract_compact.log

$(eval $(call stage_rules,rmp_top,floorplan,,flow/rmp_top/floorplan.tcl,$(CHAN_VIEWS)))
$(eval $(call stage_rules,rmp_top,power,floorplan,flow/rmp_top/power.tcl))
$(eval $(call stage_rules,rmp_top,scan_swap,power,flow/scan_swap.tcl))
$(eval $(call stage_rules,rmp_top,global_place,scan_swap,flow/global_place.tcl))
$(eval $(call stage_rules,rmp_top,scan_stitch,global_place,flow/scan_stitch.tcl))
$(eval $(call stage_rules,rmp_top,detail_place,scan_stitch,flow/detail_place.tcl))
$(eval $(call stage_rules,rmp_top,clock_tree,detail_place,flow/clock_tree.tcl,,SS FF))
$(eval $(call stage_rules,rmp_top,route,clock_tree,flow/route.tcl,,SS FF))
# The clock feed sets the partitions' offsets in the tree stage. The balance stage measures them on the routed,
# extracted layout and trims a partition that ends outside its window by at most two delay steps.
$(eval $(call stage_rules,rmp_top,clock_balance,route,flow/rmp_top/clock_balance.tcl))
$(eval $(call finish_rules,rmp_top,rmp_chan,clock_balance))

synth-chan: $(CHAN)/synth.v
place-chan: $(CHAN)/detail_place.odb
cts-chan: $(CHAN)/clock_tree.odb
route-chan: $(CHAN)/route.odb
finish-chan: $(CHAN)/final.gds
views-chan: $(CHAN_VIEWS)
synth-top: $(TOP)/synth.v
place-top: $(TOP)/detail_place.odb
cts-top: $(TOP)/clock_tree.odb
route-top: $(TOP)/route.odb
finish-top: $(TOP)/final.gds

# partition through global placement, its checks, then equivalence of its netlist with the RTL
ci-flow: $(CHAN)/global_place.odb
	@set -e
	@echo "flow: checking rmp_chan at global placement"
	$(call pnr_cmd,rmp_chan,global_place,flow/ci_check.tcl) > $(CHAN)/ci_check.log 2>&1 || (cat $(CHAN)/ci_check.log | grep -v "^read"; exit 1)
	@grep "^ci check" $(CHAN)/ci_check.log
	@if grep "WARNING STA-" $(CHAN)/ci_check.log | grep "not found\|does nothing"; then \
	  echo "flow: a constraint matches nothing"; exit 1; fi
	@echo "flow: proving rmp_chan's netlist equal to its RTL"
	@printf '%s\n' $(CHAN_RTL) > $(CHAN)/rtl.f
	($(call equiv_cmd,rmp_chan,$(CHAN),$(abspath $(CHAN)/rtl.f),clk,on)) > $(abspath $(CHAN))/equiv.log 2>&1 \
	  || (tail -30 $(CHAN)/equiv.log; exit 1)
	@tail -3 $(CHAN)/equiv.log

# floorplan and scan targets of both placed levels
floorplan-check: $(CHAN)/detail_place.odb $(TOP)/detail_place.odb
	@set -e
	for level in rmp_chan rmp_top; do \
	  $(call pnr_cmd,$$level,detail_place,checks/floorplan_check.tcl) > build/$$level/floorplan_check.log 2>&1 \
	    || (grep "floorplan check" build/$$level/floorplan_check.log; exit 1) || exit 1; \
	  grep "floorplan check: pass" build/$$level/floorplan_check.log; \
	done

# pictures of the placed levels, committed under runs/
pictures: $(CHAN)/detail_place.odb $(TOP)/detail_place.odb
	@set -e
	$(call picture_cmd,rmp_chan,$(CHAN)/detail_place.def,runs/rmp_chan_placed.png,0.2) > $(CHAN)/picture.log 2>&1
	$(call picture_cmd,rmp_top,$(TOP)/detail_place.def,runs/rmp_top_placed.png,0.45) > $(TOP)/picture.log 2>&1
	@ls -l runs/*.png

# pictures of the finished levels, committed under runs/
pictures-routed: $(TOP)/final.gds
	@set -e
	$(call picture_cmd,rmp_chan,$(CHAN)/final.def,runs/rmp_chan_routed.png,0.2) > $(CHAN)/picture_routed.log 2>&1
	$(call picture_cmd,rmp_top,$(TOP)/final.def,runs/rmp_top_routed.png,0.45) > $(TOP)/picture_routed.log 2>&1
	@ls -l runs/*_routed.png

# flat timing of the finished levels, one corner and mode a session
FLAT_RUNS := func:SS func:FF shift:SS shift:FF
check-flat-timing: $(TOP)/final.gds
	@failed=0; mkdir -p build/checks/flat_timing; \
	for run in $(FLAT_RUNS); do \
	  mode=$${run%%:*}; corner=$${run##*:}; log=build/checks/flat_timing/$$mode.$$corner.log; \
	  echo "flat timing: $$mode at $$corner"; \
	  CORNERS=$$corner MODE=$$mode $(call pnr_cmd,rmp_top,,checks/flat_timing.tcl) > $$log 2>&1; \
	  grep "^flat timing:" $$log || true; \
	  grep -q "^flat timing: rmp_top $$mode $$corner PASS" $$log || failed=1; \
	done; \
	if [ $$failed -eq 0 ]; then echo "check-flat-timing: PASS"; else echo "check-flat-timing: FAIL"; exit 1; fi

# the same with an empty partition SPEF, which must fail
check-flat-timing-selftest: $(TOP)/final.gds
	@mkdir -p build/checks/flat_timing/selftest; : > build/checks/flat_timing/selftest/empty.spef; \
	log=build/checks/flat_timing/selftest/func.SS.log; \
	CHAN_SPEF=build/checks/flat_timing/selftest/empty.spef CORNERS=SS MODE=func \
	  $(call pnr_cmd,rmp_top,,checks/flat_timing.tcl) > $$log 2>&1; \
	grep "^flat timing:" $$log || true; \
	if grep -q "^flat timing: rmp_top func SS FAIL" $$log && ! grep -q "PASS" $$log; then \
	  echo "check-flat-timing-selftest: PASS"; else echo "check-flat-timing-selftest: FAIL"; exit 1; fi

# sign-off of both levels at both grades, built from a clean checkout, then the project's own checks (outside CI)
# Each grade's top reads the partition's report of its own grade, so the partition goes first. Only SIGNOFF PASS signs
# a level off, so an open or failed level fails the target after every step has run.
SIGNOFF_CONFIGS := rmp_chan_1200 rmp_top_1200 rmp_chan rmp_top
signoff: $(CHAN)/final.gds $(CHAN_VIEWS) $(TOP)/final.gds
	@failed=0; \
	for level in $(SIGNOFF_CONFIGS); do \
	  echo "signoff: $$level"; \
	  $(SIGNOFF) run signoff/$$level.toml -j 8 --record --out build/signoff/$$level > build/signoff_$$level.log 2>&1; \
	  tail -1 build/signoff_$$level.log; \
	  tail -1 build/signoff_$$level.log | grep -q "^SIGNOFF PASS" || failed=1; \
	done; \
	$(MAKE) -k check-scan check-skew check-slvt check-reset-x check-flat-timing check-clock-pin-slew check-edge-cuts \
	  floorplan-check || failed=1; \
	if [ $$failed -eq 0 ]; then echo "signoff: PASS"; else echo "signoff: not signed off"; exit 1; fi

flow-clean:
	@set -e
	rm -rf $(CHAN) $(TOP)
