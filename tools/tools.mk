# Tool command lines

SYNTH := gatesyn
PNR := laypnr
EQUIV := eqcheck
SIGNOFF := signoff

# four-state simulation of a file list, for the project's own checks
SIM_CMD := poppy sim -nospecify --seed 1 -f "$$FILES" --top "$$TOP"
PNR_THREADS := 4

KIT_LIB := /opt/orfs/flow/platforms/asap7/lib/NLDM
EQUIV_LIBS := $(foreach vt,LVT SLVT,$(foreach group,AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  OA_$(vt)_SS_nldm_211120.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib,$(KIT_LIB)/asap7sc7p5t_$(group))) \
  $(KIT_LIB)/fakeram7_256x32.lib $(KIT_LIB)/fakeram7_64x28.lib $(KIT_LIB)/fakeram_256x64.lib

# synthesis: $(call synth_cmd,TOP,OUT_DIR,SDC,FILE_LIST,BLACK_BOXES)
synth_cmd = $(SYNTH) tools/synth.tcl $(1) $(2) $(3) $(4) $(5)

# one layout stage: $(call pnr_cmd,LEVEL,PREVIOUS_STAGE,SCRIPT)
pnr_cmd = LEVEL=$(1) PREVIOUS=$(2) $(PNR) -threads $(PNR_THREADS) -exit $(3)

# equivalence of a synthesized netlist with its RTL:
# $(call equiv_cmd,TOP,OUT_DIR,FILE_LIST,CLOCKS,CONTROL_RULE,BLACK_BOXES,HELD_INPUTS)
# The checker refuses paths through the build folder's link and inputs in its working folder, so it runs in the
# real folder with its inputs one level below.
equiv_cmd = set -e; work=$$(realpath $(2))/equiv; rm -rf $$work; mkdir -p $$work/in; \
  $(SYNTH) ref --top $(1) $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) $(foreach box,$(6),--blackbox $(box)) \
    -o $$work/in/ref.v -f $(3); \
  cp $(2)/synth.v $$work/in/net.v; cp -r $(2)/stages $$work/in/stages; \
  sed -e 's|@TOP@|$(1)|' -e "s|@LIBS@|$(subst $(eval) ,$(comma) ,$(foreach lib,$(EQUIV_LIBS),'$(lib)'))|" \
    -e "s|@CLOCKS@|$(subst $(eval) ,$(comma) ,$(foreach clock,$(4),'$(clock)'))|" -e 's|@CONTROL_RULE@|$(5)|' \
    -e 's|@CONSTANTS@|$(or $(7),{})|' \
    tools/eqcheck.job.in > $$work/job.yaml; \
  cd $$work && $(EQUIV) --config job.yaml

comma := ,

# early sign-off of a placed level: $(call signoff_early_cmd,CONFIG,DEF,OUT_DIR)
signoff_early_cmd = $(SIGNOFF) run $(1) --early $(2) --out $(3)

# layout picture of a level, drawn by OpenROAD since the layout tool draws none:
# $(call picture_cmd,LEVEL,DEF,PNG,MICRONS_PER_PIXEL)
picture_cmd = QT_QPA_PLATFORM=offscreen LEVEL=$(1) DEF=$(2) PNG=$(3) RESOLUTION=$(4) openroad -no_splash -exit flow/picture.tcl
