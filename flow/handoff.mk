# Hand-off of both finished levels to the chip, included from the repository's root
# Each group of views has its own stamp, so that a view is rewritten only when the content of its inputs changes.

HANDOFF := build/handoff
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
HANDOFF_VIEW_CORNERS_func := SS TT FF
HANDOFF_VIEW_CORNERS_shift := SS FF
HANDOFF_LEVELS := rmp_chan rmp_top

# each level's finished layout
HANDOFF_DIR_rmp_chan := $(CHAN)
HANDOFF_DIR_rmp_top := $(TOP)

# what each level's timing sessions read besides its own finished layout
HANDOFF_BLOCKS_rmp_chan :=
HANDOFF_BLOCKS_rmp_top := $(CHAN)/rmp_chan.lef $(CHAN)/rmp_chan_ss.lib $(CHAN)/rmp_chan_tt.lib $(CHAN)/rmp_chan_ff.lib
HANDOFF_FLAT_rmp_chan := $(CHAN)/final.odb $(CHAN)/final.spef
HANDOFF_FLAT_rmp_top := $(CHAN)/final.v $(CHAN)/final.spef $(HANDOFF_DIR_rmp_top)/final.v $(HANDOFF_DIR_rmp_top)/final.spef

# abstract settings: layers blocked whole, the band kept free, the supply pins' layer
HANDOFF_LEF_rmp_chan := --full M1 M2 M3 M4 M5 --band 52.866 84.906 --supply-layer M6
HANDOFF_LEF_rmp_top := --full M1 M2 M3 M4 M5 M6 M7 --supply-layer M9

.PHONY: handoff handoff-chan handoff-top handoff-clean

# $(call handoff_rules,LEVEL)
define handoff_rules
# layout, netlist and parasitics are copied as the finish stage wrote them
# ASAP7 has one set of extraction rules, so the one SPEF serves every corner.
$(HANDOFF)/$(1)/copies.sum: FORCE
	$$(call content_stamp,$(HANDOFF_DIR_$(1))/final.gds $(HANDOFF_DIR_$(1))/final.v $(HANDOFF_DIR_$(1))/final.spef)

$(HANDOFF)/$(1)/$(1).gds $(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1).spef &: $(HANDOFF)/$(1)/copies.sum
	@set -e
	@echo "handoff: $(1) layout, netlist and parasitics"
	cp $(HANDOFF_DIR_$(1))/final.gds $(HANDOFF)/$(1)/$(1).gds
	cp $(HANDOFF_DIR_$(1))/final.v $(HANDOFF)/$(1)/$(1).v
	cp $(HANDOFF_DIR_$(1))/final.spef $(HANDOFF)/$(1)/$(1).spef

$(HANDOFF)/$(1)/lef.sum: FORCE
	$$(call content_stamp,$(HANDOFF_DIR_$(1))/final.odb flow/handoff_lef.tcl flow/handoff_lef.py flow/handoff.mk \
	  $(FLOW_COMMON) flow/$(1)/settings.tcl $(HANDOFF_BLOCKS_$(1)))

$(HANDOFF)/$(1)/$(1).lef: $(HANDOFF)/$(1)/lef.sum
	@set -e
	@echo "handoff: $(1) abstract"
	$$(call pnr_cmd,$(1),,flow/handoff_lef.tcl) > $(HANDOFF)/$(1)/lef.log 2>&1 || (tail -20 $(HANDOFF)/$(1)/lef.log; exit 1)
	python3 flow/handoff_lef.py $(HANDOFF)/$(1)/work/$(1).abstract.lef $$@ $(HANDOFF_LEF_$(1)) >> $(HANDOFF)/$(1)/lef.log 2>&1 \
	  || (tail -20 $(HANDOFF)/$(1)/lef.log; exit 1)
	@grep "^handoff lef:" $(HANDOFF)/$(1)/lef.log | tail -3

# constraints of each mode and corner, port delays written out as numbers
$(HANDOFF)/$(1)/sdc.sum: FORCE
	$$(call content_stamp,$(HANDOFF_DIR_$(1))/final.odb $(HANDOFF_DIR_$(1))/final.spef flow/handoff_sdc.tcl flow/handoff_sdc_crpr.tcl \
	  flow/handoff.mk $(FLOW_COMMON) flow/$(1)/settings.tcl $(HANDOFF_BLOCKS_$(1)) \
	  $(foreach mode,$(HANDOFF_MODES),constraints/$(1).$(mode).sdc) /opt/signoff/sdc.tcl)

$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1).$(mode).$(call lc,$(corner)).sdc)) &: \
  $(HANDOFF)/$(1)/sdc.sum
	@set -e
	for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	  echo "handoff: $(1) constraints of mode $$$$mode at $$$$corner"; \
	  log=$(HANDOFF)/$(1)/sdc_$$$$mode.$$$$corner.log; rm -f $$$$log.new; \
	  for script in flow/handoff_sdc.tcl flow/handoff_sdc_crpr.tcl; do \
	    CORNERS=$$$$corner MODE=$$$$mode $(call pnr_cmd,$(1),,$$$$script) >> $$$$log.new 2>&1 \
	      || (tail -20 $$$$log.new; exit 1) || exit 1; \
	  done; \
	  mv $$$$log.new $$$$log; grep "^handoff sdc:" $$$$log; \
	done; done

HANDOFF_FILES_$(1) := $(HANDOFF)/$(1)/$(1).gds $(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1).spef $(HANDOFF)/$(1)/$(1).lef \
  $(foreach mode,$(HANDOFF_MODES),$(call view_files,$(1),$(mode))) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1).$(mode).$(call lc,$(corner)).sdc))
endef

lc = $(shell echo $(1) | tr A-Z a-z)

# timing views of a level and mode: $(call view_files,LEVEL,MODE)
# func views are named LEVEL_CORNER, those of other modes LEVEL.MODE_CORNER.
view_files = $(foreach corner,$(HANDOFF_VIEW_CORNERS_$(2)),$(HANDOFF)/$(1)/$(if $(filter func,$(2)),$(1)_,$(1).$(2)_)$(call lc,$(corner)).lib)

# timing views of one mode, one corner a session: $(call handoff_view_rules,LEVEL,MODE)
define handoff_view_rules
$(HANDOFF)/$(1)/views.$(2).sum: FORCE
	$$(call content_stamp,$(HANDOFF_FLAT_$(1)) flow/handoff_view.tcl flow/libs.tcl flow/handoff.mk \
	  tools/tools.mk constraints/$(1).$(2).sdc $(wildcard constraints/$(1).$(2).view.sdc) /opt/signoff/sdc.tcl)

$(call view_files,$(1),$(2)) &: $(HANDOFF)/$(1)/views.$(2).sum
	@set -e
	for corner in $(HANDOFF_VIEW_CORNERS_$(2)); do \
	  echo "handoff: $(1) timing view of mode $(2) at $$$$corner"; \
	  log=$(HANDOFF)/$(1)/view_$(2).$$$$corner.log; \
	  CORNERS=$$$$corner MODE=$(2) $(call pnr_cmd,$(1),,flow/handoff_view.tcl) > $$$$log 2>&1 \
	    || (tail -20 $$$$log; exit 1) || exit 1; \
	  grep "^handoff view:" $$$$log; \
	done
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_rules,$(level))))
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_view_rules,$(level),$(mode)))))

# each level's views start from its finished layout
HANDOFF_STAMPS := copies lef sdc $(foreach mode,$(HANDOFF_MODES),views.$(mode))
$(foreach stamp,$(HANDOFF_STAMPS),$(HANDOFF)/rmp_chan/$(stamp).sum): $(CHAN)/final.gds $(CHAN_VIEWS)
$(foreach stamp,$(HANDOFF_STAMPS),$(HANDOFF)/rmp_top/$(stamp).sum): $(TOP)/final.gds $(CHAN_VIEWS)

# every view of both levels, each file checked for content
handoff: $(HANDOFF_FILES_rmp_chan) $(HANDOFF_FILES_rmp_top)
	@set -e
	for file in $^; do test -s $$file || { echo "handoff: $$file is empty"; exit 1; }; done
	@echo "handoff: $(words $^) files under $(HANDOFF)"

handoff-chan: $(HANDOFF_FILES_rmp_chan)
handoff-top: $(HANDOFF_FILES_rmp_top)

handoff-clean:
	rm -rf $(HANDOFF)
