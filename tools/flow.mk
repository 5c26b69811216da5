# Layout flow tools

PDK_ROOT ?= /opt/pdk
NUM_THREADS ?= 8

# Synthesis
synthesis = gatesyn tools/synth.tcl >$(1) 2>&1 || { tail -n 30 $(1); exit 1; }

# Logic of a metal revision on the spare cell types: $(call patch_mapping,FOLDER,LOG), in the folder, with PATCH_*
patch_mapping = (cd $(1) && gatesyn $(CURDIR)/tools/eco_map.tcl) >$(2) 2>&1 || { tail -n 30 $(2); exit 1; }

# Layout stages: $(call layout,SCRIPT,LOG)
layout = laypnr -no_splash -threads $(NUM_THREADS) -exit -log $(2) $(1) >/dev/null 2>&1 || { tail -n 30 $(2); exit 1; }

# Procs of the layout tool's own, sourced by flow/common.tcl
export LAYOUT_HOOKS = tools/hooks.tcl

# Options of the layout tool's own, by stage
# The clock tree builder turns a latency set on a clock pin into skew of the tree.
export CTS_TOOL_OPTIONS = -latency_as_skew

# Pictures: $(call draw,SCRIPT,LOG)
draw = QT_QPA_PLATFORM=offscreen openroad -no_splash -threads $(NUM_THREADS) -exit -log $(2) $(1) >/dev/null 2>&1 || { tail -n 30 $(2); exit 1; }

# Cut a picture down to 64 colours: $(call few_colors,PNG)
few_colors = convert $(1) -colors 64 $(1)

# GDS scripts: $(call stream,SCRIPT,ARGUMENTS,LOG)
stream = klayout -b -r $(1) $(2) >$(3) 2>&1 && ! grep -q "^FAIL" $(3) || { tail -n 30 $(3); exit 1; }

# The kit's own KLayout scripts: $(call kit_script,SCRIPT,ARGUMENTS,LOG)
kit_script = PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout \
  klayout -n sg13g2 -zz -r $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts/$(1) $(2) >$(3) 2>&1 || { tail -n 30 $(3); exit 1; }

tool_versions = gatesyn --version | head -n 1; laypnr -version; openroad -version; klayout -v
