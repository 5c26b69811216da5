# Deskew coprocessor layout flow

DESIGN ?= deskew
TOP ?= deskew_chip
BUILD ?= build/$(DESIGN)
# Metal revision 2, drawn on the base layers of $(BUILD)
ECO_BUILD ?= build/$(DESIGN)_eco
RTL ?= $(sort $(wildcard rtl/*.sv))
# The RTL is the design of metal revision 2; the base layers are built from revision 0, its own design
RTL_DEFINES ?= DESKEW_REVISION_0
SDC ?= constraints/func.sdc
SDC_FILES ?= $(SDC) $(filter-out $(SDC),$(wildcard $(dir $(SDC))*.sdc $(dir $(SDC))*.tcl))

include tools/flow.mk

# A stage that fails leaves no target behind for the next run to take as built
.DELETE_ON_ERROR:

export DESIGN TOP BUILD SDC NUM_THREADS PDK_ROOT
export RTL_FILES = $(RTL)
export RTL_DEFINES
export SYNTH_NETLIST = $(BUILD)/synth.v
export SYNTH_CELLS = $(BUILD)/synth.cells.txt
export FLOW_DIR = flow

LOGS = $(BUILD)/logs
STAGES = floorplan pads macros pdn scan_insert place spares scan_stitch detail_place cts global_route decap route repair

.PHONY: all synth $(STAGES) gds picture routed_picture spares_picture revised_spares_picture decap_picture clean versions FORCE
all: picture

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
pads: $(BUILD)/pads.odb
macros: $(BUILD)/macros.odb
pdn: $(BUILD)/pdn.odb
scan_insert: $(BUILD)/scan_insert.odb
place: $(BUILD)/place.odb
spares: $(BUILD)/spares.odb
scan_stitch: $(BUILD)/scan_stitch.odb
detail_place: $(BUILD)/detail_place.odb
cts: $(BUILD)/cts.odb
global_route: $(BUILD)/global_route.odb
decap: $(BUILD)/decap.odb
route: $(BUILD)/route.odb
repair: $(BUILD)/repair.odb
gds: $(BUILD)/final.gds
picture: $(BUILD)/detail_place.png
routed_picture: $(BUILD)/route.png

$(BUILD) $(LOGS):
	mkdir -p $@

# Rewrite a stamp only when the content of its inputs changes
# A stamp sums its files, the thread count and the settings in flow/settings.tcl for the stage prefixes given.
define stamp
@sum=$$( { sha256sum $(1); echo threads $(NUM_THREADS); $(if $(3),echo $(3);) \
  awk '/^ *set (flow|$(2))_/ { on = 1 } on { print; depth += gsub(/{/, "{") - gsub(/}/, "}"); if (depth <= 0) on = 0 }' flow/settings.tcl; \
  } | sha256sum | cut -c1-64 ); \
  if [ "$$(cat $@ 2>/dev/null)" != "$$sum" ]; then echo $$sum > $@; echo "$(@F) changed"; fi
endef

# Run one stage and time it
define run_stage
@echo "== $(1)"
@start=$$(date +%s); \
  $(call layout,flow/$(1).tcl,$(LOGS)/$(1).log); \
  echo "$(1) $$(( $$(date +%s) - start )) s" | tee -a $(BUILD)/times.txt
endef

FLOW_COMMON = flow/common.tcl flow/settings.tcl

# Synthesis
$(BUILD)/synth.sha256: $(RTL) tools/synth.tcl $(SDC_FILES) FORCE | $(BUILD) $(LOGS)
	$(call stamp,$(RTL) tools/synth.tcl $(SDC_FILES),synth,defines $(RTL_DEFINES))

$(BUILD)/synth.v: $(BUILD)/synth.sha256
	@echo "== synth"
	@start=$$(date +%s); \
	  $(call synthesis,$(LOGS)/synth.log); \
	  echo "synth $$(( $$(date +%s) - start )) s" | tee -a $(BUILD)/times.txt

# Floorplan
$(BUILD)/floorplan.sha256: $(BUILD)/synth.v flow/floorplan.tcl flow/pads.csv $(FLOW_COMMON) FORCE
	$(call stamp,$(BUILD)/synth.v flow/floorplan.tcl flow/pads.csv flow/common.tcl tools/hooks.tcl,floorplan|pads)

$(BUILD)/floorplan.odb: $(BUILD)/floorplan.sha256
	$(call run_stage,floorplan)

# Pad ring
$(BUILD)/pads.sha256: $(BUILD)/floorplan.odb flow/pads.tcl flow/pads.csv FORCE
	$(call stamp,$(BUILD)/floorplan.odb flow/pads.tcl flow/pads.csv flow/common.tcl tools/hooks.tcl,pads)

$(BUILD)/pads.odb: $(BUILD)/pads.sha256
	$(call run_stage,pads)

# Macros
$(BUILD)/macros.sha256: $(BUILD)/pads.odb flow/macros.tcl FORCE
	$(call stamp,$(BUILD)/pads.odb flow/macros.tcl flow/common.tcl tools/hooks.tcl,macros)

$(BUILD)/macros.odb: $(BUILD)/macros.sha256
	$(call run_stage,macros)

# Power grid
$(BUILD)/pdn.sha256: $(BUILD)/macros.odb flow/pdn.tcl FORCE
	$(call stamp,$(BUILD)/macros.odb flow/pdn.tcl flow/common.tcl tools/hooks.tcl,pdn)

$(BUILD)/pdn.odb: $(BUILD)/pdn.sha256
	$(call run_stage,pdn)

# Scan flops
$(BUILD)/scan_insert.sha256: $(BUILD)/pdn.odb flow/scan_insert.tcl FORCE
	$(call stamp,$(BUILD)/pdn.odb flow/scan_insert.tcl flow/common.tcl tools/hooks.tcl,scan)

$(BUILD)/scan_insert.odb: $(BUILD)/scan_insert.sha256
	$(call run_stage,scan_insert)

# Global placement
$(BUILD)/place.sha256: $(BUILD)/scan_insert.odb flow/place.tcl $(SDC_FILES) FORCE
	$(call stamp,$(BUILD)/scan_insert.odb flow/place.tcl $(SDC_FILES) flow/common.tcl tools/hooks.tcl,place)

$(BUILD)/place.odb: $(BUILD)/place.sha256
	$(call run_stage,place)

# Spare cells
$(BUILD)/spares.sha256: $(BUILD)/place.odb flow/spares.tcl FORCE
	$(call stamp,$(BUILD)/place.odb flow/spares.tcl flow/common.tcl tools/hooks.tcl,spares)

$(BUILD)/spares.odb: $(BUILD)/spares.sha256
	$(call run_stage,spares)

# Scan chains
$(BUILD)/scan_stitch.sha256: $(BUILD)/spares.odb flow/scan_stitch.tcl FORCE
	$(call stamp,$(BUILD)/spares.odb flow/scan_stitch.tcl flow/common.tcl tools/hooks.tcl,scan)

$(BUILD)/scan_stitch.odb: $(BUILD)/scan_stitch.sha256
	$(call run_stage,scan_stitch)

# Detailed placement
$(BUILD)/detail_place.sha256: $(BUILD)/scan_stitch.odb flow/detail_place.tcl $(SDC_FILES) FORCE
	$(call stamp,$(BUILD)/scan_stitch.odb flow/detail_place.tcl $(SDC_FILES) flow/common.tcl tools/hooks.tcl,detail)

$(BUILD)/detail_place.odb: $(BUILD)/detail_place.sha256
	$(call run_stage,detail_place)

# Clock trees
$(BUILD)/cts.sha256: $(BUILD)/detail_place.odb flow/cts.tcl $(SDC_FILES) tools/flow.mk FORCE
	$(call stamp,$(BUILD)/detail_place.odb flow/cts.tcl $(SDC_FILES) tools/flow.mk flow/common.tcl tools/hooks.tcl,cts|scan)

$(BUILD)/cts.odb: $(BUILD)/cts.sha256
	$(call run_stage,cts)

# Global routing
$(BUILD)/global_route.sha256: $(BUILD)/cts.odb flow/global_route.tcl $(SDC_FILES) flow/common.tcl FORCE
	$(call stamp,$(BUILD)/cts.odb flow/global_route.tcl $(SDC_FILES) flow/common.tcl tools/hooks.tcl,grt|scan)

$(BUILD)/global_route.odb: $(BUILD)/global_route.sha256
	$(call run_stage,global_route)

# Decoupling capacitance
$(BUILD)/decap.sha256: $(BUILD)/global_route.odb flow/decap.tcl flow/common.tcl FORCE
	$(call stamp,$(BUILD)/global_route.odb flow/decap.tcl flow/common.tcl tools/hooks.tcl,decap|macros)

$(BUILD)/decap.odb: $(BUILD)/decap.sha256
	$(call run_stage,decap)

# Detailed routing, fill and the final layout
$(BUILD)/route.sha256: $(BUILD)/decap.odb flow/route.tcl $(SDC_FILES) flow/common.tcl FORCE
	$(call stamp,$(BUILD)/decap.odb flow/route.tcl $(SDC_FILES) flow/common.tcl tools/hooks.tcl,route|pdn|scan)

$(BUILD)/route.odb: $(BUILD)/route.sha256
	$(call run_stage,route)

# Repair after routing: timing repair with new cells in the decap's sites, and the final layout
REPAIR_INPUTS = $(BUILD)/route.odb flow/repair.tcl $(SDC_FILES) flow/common.tcl tools/hooks.tcl \
  $(shell awk '$$1 == "set" && $$2 == "repair_droop_table" { print $$3 }' flow/settings.tcl)
$(BUILD)/repair.sha256: $(REPAIR_INPUTS) FORCE
	$(call stamp,$(REPAIR_INPUTS),repair|cts|decap|macros|route|pdn|scan)

$(BUILD)/repair.odb: $(BUILD)/repair.sha256
	$(call run_stage,repair)

# GDS: cells merged, seal ring and fill
# The seal ring cell takes the die's height as its width.
$(BUILD)/gds.sha256: $(BUILD)/repair.odb flow/gds.py flow/fill.py FORCE
	$(call stamp,$(BUILD)/final.def flow/gds.py flow/fill.py,gds)

$(BUILD)/final.gds: $(BUILD)/gds.sha256
	@echo "== gds"
	@start=$$(date +%s); \
	  $(call stream,flow/gds.py,-rd layout_def=$(BUILD)/final.def -rd output=$(BUILD)/gds_merged.gds,$(LOGS)/gds.log) && \
	  set -- $$(awk '/^DIEAREA/ { print $$7 / 1000, $$8 / 1000 }' $(BUILD)/final.def) && \
	  $(call kit_script,sealring.py,-rd width=$$2 -rd height=$$1 -rd input=$(BUILD)/gds_merged.gds \
	    -rd output=$(BUILD)/gds_sealed.gds,$(LOGS)/gds_seal.log) && \
	  $(call stream,flow/fill.py,-rd input_gds=$(BUILD)/gds_sealed.gds -rd output=$(BUILD)/final.gds,$(LOGS)/gds_fill.log) && \
	  echo "gds $$(( $$(date +%s) - start )) s" | tee -a $(BUILD)/times.txt

# Picture of the placed layout
$(BUILD)/detail_place.png: export PICTURE_DEF = $(abspath $(BUILD)/detail_place.def)
$(BUILD)/detail_place.png: export PICTURE_PNG = $(abspath $(BUILD)/detail_place.png)
$(BUILD)/detail_place.png: $(BUILD)/detail_place.odb scripts/layout_png.tcl
	@echo "== picture"
	@$(call draw,scripts/layout_png.tcl,$(LOGS)/picture.log)

# Picture of the routed layout, in 64 colours to keep it small
$(BUILD)/route.png: export PICTURE_DEF = $(abspath $(BUILD)/final.def)
$(BUILD)/route.png: export PICTURE_PNG = $(abspath $(BUILD)/route.png)
$(BUILD)/route.png: export PICTURE_WIDTH = 1400
$(BUILD)/route.png: $(BUILD)/repair.odb scripts/layout_png.tcl
	@echo "== routed picture"
	@$(call draw,scripts/layout_png.tcl,$(LOGS)/routed_picture.log)
	@$(call few_colors,$@)

# Picture of the spare cell groups and revision ties on the placed layout
spares_picture: $(BUILD)/spares.png

$(BUILD)/spares.png: $(BUILD)/detail_place.odb scripts/spares_png.py
	@echo "== spares picture"
	@python3 scripts/spares_png.py $(BUILD)/detail_place.def $@

# Picture of the spares on the revised layout, those that metal revision 2 took in green
revised_spares_picture: $(ECO_BUILD)/final.gds scripts/spares_png.py
	@echo "== spares picture of the revised chip"
	@python3 scripts/spares_png.py $(ECO_BUILD)/final.def $(ECO_BUILD)/spares.png --used $(ECO_BUILD)/spares_used.txt

# Picture of the decap regions on the routed layout
decap_picture: $(BUILD)/decap.png

$(BUILD)/decap.png: $(BUILD)/repair.odb scripts/decap_png.py
	@echo "== decap picture"
	@python3 scripts/decap_png.py $(BUILD)/final.def $@ --repair $(BUILD)/repair_decap.csv

versions:
	@$(tool_versions)

clean:
	rm -rf $(BUILD)

# Sign-off of the revised chip, then the project's own checks on the same build
# The base is built first and compared with release 1.9's base layers, then metal revision 2 is drawn on it. The
# memory-path check reads the routed design with the slow corner's parasitics. The kit's decks read the pad ring
# beside sign-off.
.PHONY: signoff check-base-release
signoff: $(ECO_BUILD)/final.gds
	@mkdir -p build/signoff
	@status=0; \
	  $(MAKE) --no-print-directory check-base-release || status=1; \
	  $(REVISED) check-antenna-strict > build/signoff/antenna_strict.txt 2>&1 & antenna=$$!; \
	  $(REVISED) check-pad-ring > build/signoff/pad_ring.txt 2>&1 & pad_ring=$$!; \
	  signoff run signoff/deskew.toml -j $(NUM_THREADS) --out build/signoff/deskew > build/signoff/deskew.txt 2>&1 || status=1; \
	  cat build/signoff/deskew.txt; \
	  $(REVISED) check-bist-ir POWER_OUT=build/signoff/deskew > build/signoff/bist_ir.txt 2>&1 & bist_ir=$$!; \
	  $(MAKE) --no-print-directory check-floorplan CHECK_ROUTED=$(ECO_BUILD)/final.def \
	    CHECK_SPARES_USED=$(ECO_BUILD)/spares_used.txt || status=1; \
	  $(MAKE) --no-print-directory check-eco-frozen || status=1; \
	  $(REVISED) check-scan-shift SCAN_NETLIST=$(ECO_BUILD)/final.v || status=1; \
	  $(REVISED) check-xprop check-bist-fault-routed check-handoff || status=1; \
	  $(MAKE) --no-print-directory check-eco-bench || status=1; \
	  DEF=$(ECO_BUILD)/final.def SPEF=$(ECO_BUILD)/final_slow.spef $(STA) scripts/memory_paths.tcl || status=1; \
	  $(REVISED) power-breakdown POWER_OUT=build/signoff/deskew || status=1; \
	  wait $$bist_ir || status=1; \
	  cat build/signoff/bist_ir.txt; \
	  $(REVISED) check-droop check-droop-without-decap check-droop-bist-parallel \
	    check-droop-repair-worst-tile POWER_OUT=build/signoff/deskew || status=1; \
	  wait $$antenna || status=1; \
	  cat build/signoff/antenna_strict.txt; \
	  wait $$pad_ring || status=1; \
	  cat build/signoff/pad_ring.txt; \
	  grep "^SIGNOFF" build/signoff/deskew.txt; exit $$status

# The base build must give release 1.9's base layers, set 7, byte for byte
# The GDS carries the time of its writing, so its digest leaves the dates out. make record-base-release writes both
# records from a base build.
BASE_RELEASE = 1.9
BASE_RELEASE_SUMS = runs/release19_layout.sha256
BASE_RELEASE_GDS = runs/release19_gds.sha256
BASE_RELEASE_FILES = final.odb final.def final.v final_slow.spef final_fast.spef

.PHONY: record-base-release
check-base-release: $(BUILD)/final.gds
	@echo "== base layout against release $(BASE_RELEASE)"
	@cd $(BUILD) && sha256sum --check $(CURDIR)/$(BASE_RELEASE_SUMS) || \
	  { echo "FAIL base layout: $(BUILD) is not release $(BASE_RELEASE)'s layout"; exit 1; }
	@python3 scripts/gds_digest.py $(BUILD)/final.gds --check $(BASE_RELEASE_GDS) || \
	  { echo "FAIL base layout: $(BUILD)/final.gds is not release $(BASE_RELEASE)'s GDS"; exit 1; }
	@echo "base layout: release $(BASE_RELEASE)'s final layout and GDS, byte for byte but the GDS's dates"

record-base-release: $(BUILD)/final.gds
	@cd $(BUILD) && sha256sum $(BASE_RELEASE_FILES) > $(CURDIR)/$(BASE_RELEASE_SUMS)
	@python3 scripts/gds_digest.py $(BUILD)/final.gds | awk '{ print $$1 "  final.gds" }' > $(BASE_RELEASE_GDS)
	@cat $(BASE_RELEASE_SUMS) $(BASE_RELEASE_GDS)

# Strict antenna deck on the final GDS
# The kit's antenna deck counts a diode that only a higher metal joins, which protects no gate while the lower
# metals are etched. This copy, made at run time, counts a diode only where it is joined at the same level.
# The deck takes relative paths from the GDS's folder, so both paths are given whole.
STRICT_ANTENNA ?= build/signoff/antenna_strict
ANTENNA_RULES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

.PHONY: check-antenna-strict
check-antenna-strict:
	@test -s $(BUILD)/final.gds || { echo "FAIL strict antenna deck: no $(BUILD)/final.gds"; exit 1; }
	@mkdir -p $(STRICT_ANTENNA)
	@sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_RULES)'|" $(ANTENNA_RULES)/antenna.drc > $(STRICT_ANTENNA)/strict.drc
	@if cmp -s $(ANTENNA_RULES)/antenna.drc $(STRICT_ANTENNA)/strict.drc; then \
	  echo "FAIL strict antenna deck: the kit's deck no longer has the lines to change"; exit 1; fi
	@echo "== strict antenna deck on $(BUILD)/final.gds"
	@start=$$(date +%s); \
	  klayout -b -r $(STRICT_ANTENNA)/strict.drc -rd input=$(abspath $(BUILD)/final.gds) -rd topcell=$(TOP) \
	    -rd report=$(abspath $(STRICT_ANTENNA))/antenna.lyrdb > $(STRICT_ANTENNA)/antenna.log 2>&1 || { tail -n 20 $(STRICT_ANTENNA)/antenna.log; exit 1; }; \
	  ! grep -q "^ERROR" $(STRICT_ANTENNA)/antenna.log || { grep -A2 "^ERROR" $(STRICT_ANTENNA)/antenna.log; exit 1; }; \
	  echo "strict antenna deck $$(( $$(date +%s) - start )) s"
	@python3 scripts/count_markers.py $(STRICT_ANTENNA)/antenna.lyrdb --title "Strict antenna deck"

# The kit's decks on the pad ring of the final GDS
# Sign-off reads each pad as a black box, so rules that pads break where they meet are not seen there. The band
# of the seal ring, bond pads, pads, corners and I/O fillers is cut out of the final GDS and both of the kit's
# decks read it in full, side by side. A marker of a required rule fails the check; the markers of the rules
# that the kit only recommends, whose names end in R, are listed as misses.
PAD_RING ?= build/signoff/pad_ring
PAD_RING_DEPTH = 330
PAD_RING_THREADS ?= 3
PAD_RING_RECOMMENDED = ^[A-Za-z0-9]+\.[a-z0-9]*R(_|$$)
KIT_DRC = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc

.PHONY: check-pad-ring
check-pad-ring:
	@test -s $(BUILD)/final.gds || { echo "FAIL pad ring decks: no $(BUILD)/final.gds"; exit 1; }
	@mkdir -p $(PAD_RING)
	@echo "== kit decks on the pad ring of $(BUILD)/final.gds"
	@python3 scripts/pad_ring_cut.py $(BUILD)/final.gds $(PAD_RING)/pad_ring.gds --depth $(PAD_RING_DEPTH) --top $(TOP)
	@start=$$(date +%s); status=0; \
	  for deck in main:ihp-sg13g2.drc maximal:rule_decks/sg13g2_maximal.drc; do \
	    klayout -b -r $(KIT_DRC)/$${deck#*:} -rd input=$(abspath $(PAD_RING))/pad_ring.gds -rd topcell=$(TOP)_pad_ring \
	      -rd report=$(abspath $(PAD_RING))/$${deck%%:*}.lyrdb -rd threads=$(PAD_RING_THREADS) -rd run_mode=deep \
	      > $(PAD_RING)/$${deck%%:*}.log 2>&1 & \
	    eval "pid_$${deck%%:*}=$$!"; \
	  done; \
	  for deck in main maximal; do \
	    eval "wait \$$pid_$$deck" && ! grep -q "^ERROR" $(PAD_RING)/$$deck.log || \
	      { echo "FAIL pad ring decks: the $$deck deck stopped"; tail -n 20 $(PAD_RING)/$$deck.log; status=1; }; \
	  done; \
	  echo "kit decks on the pad ring $$(( $$(date +%s) - start )) s"; \
	  for deck in main maximal; do \
	    python3 scripts/count_markers.py $(PAD_RING)/$$deck.lyrdb --title "Kit's $$deck deck on the pad ring" \
	      --recommended '$(PAD_RING_RECOMMENDED)' || status=1; \
	  done; \
	  exit $$status

# Metal revision 2 on the routed base layers
# The base is built from the RTL at revision 0. The change stage synthesizes revision 2, maps the saturation flag's
# logic onto the spare cell types, draws it in spares, moves li_ready's reset onto the input FIFO's write-side reset
# and routes the changed nets. Its build is the revised chip.
ECO_SCRIPTS ?= eco/revision_2.tcl eco/saturation_flag.tcl eco/li_ready_reset.tcl
ECO_REVISION ?= 2
ECO_RTL_DEFINES ?=
ECO_GDS ?= 1
PATCH_TOP = saturation_patch
PATCH_FILES ?= rtl/saturation_flag.sv eco/saturation_patch.sv
PATCH_CELLS = sg13g2_inv_2 sg13g2_buf_2 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_a21oi_1 sg13g2_a22oi_1 sg13g2_o21ai_1 \
  sg13g2_xor2_1 sg13g2_mux2_1 sg13g2_dlygate4sd3_1 sg13g2_dfrbpq_1
ECO_INPUTS = $(BUILD)/repair.sha256 $(BUILD)/gds.sha256 $(RTL) $(ECO_SCRIPTS) $(PATCH_FILES) flow/eco.tcl \
  tools/eco_map.tcl tools/synth.tcl $(SDC_FILES) $(FLOW_COMMON) tools/hooks.tcl

# Run the revision on the base as built; make revised builds the base first
# The -o options keep a make called on the revised build from building a layout of its own there.
REVISED = $(MAKE) --no-print-directory BUILD=$(ECO_BUILD) -o $(ECO_BUILD)/repair.odb -o $(ECO_BUILD)/final.gds

.PHONY: eco revised check-eco-frozen check-eco-bench check-eco-equiv
revised: $(ECO_BUILD)/final.gds

# A make called on the revised build itself takes its layout as it stands
ifneq ($(abspath $(BUILD)),$(abspath $(ECO_BUILD)))
$(ECO_BUILD)/eco.sha256: $(BUILD)/final.gds FORCE
	@mkdir -p $(ECO_BUILD)/logs
	$(call stamp,$(ECO_INPUTS),eco,defines $(ECO_RTL_DEFINES) cells $(PATCH_CELLS))

$(ECO_BUILD)/final.gds: $(ECO_BUILD)/eco.sha256
	@$(MAKE) --no-print-directory eco
endif

eco:
	@for file in final.odb final.def final_slow.spef final_fast.spef final.gds scan_chains.txt; do \
	  test -s $(BUILD)/$$file || { echo "FAIL eco: no routed base, $(BUILD)/$$file is missing"; exit 1; }; \
	done
	@test $(BUILD)/final.gds -nt $(BUILD)/final.odb || \
	  { echo "FAIL eco: $(BUILD)/final.gds is older than the layout it must show, run make gds"; exit 1; }
	@echo "== eco $(ECO_SCRIPTS)"
	@rm -rf $(ECO_BUILD)/patch && mkdir -p $(ECO_BUILD)/patch $(ECO_BUILD)/logs
	@$(MAKE) --no-print-directory synth BUILD=$(ECO_BUILD) RTL_DEFINES="$(ECO_RTL_DEFINES)"
	@echo "== patch mapping onto the spare cell types"
	@export PATCH_TOP=$(PATCH_TOP) PATCH_FILES="$(abspath $(PATCH_FILES))" PATCH_CELLS="$(PATCH_CELLS)" PATCH_PERIOD=8.333 \
	  PATCH_NETLIST=$(abspath $(ECO_BUILD))/patch/$(PATCH_TOP).v; \
	  $(call patch_mapping,$(ECO_BUILD)/patch,$(ECO_BUILD)/logs/patch.log)
	@grep -E "^ +[0-9]+ +[0-9.]+ +(cells|sg13g2_)" $(ECO_BUILD)/logs/patch.log
	@start=$$(date +%s); \
	  ECO_BASE=$(BUILD) ECO_SCRIPTS="$(ECO_SCRIPTS)" BUILD=$(ECO_BUILD) \
	    $(call layout,flow/eco.tcl,$(ECO_BUILD)/logs/eco.log); \
	  echo "eco $$(( $$(date +%s) - start )) s" | tee -a $(ECO_BUILD)/times.txt
	@grep -E "^(ECO|After|Changed|Wire)" $(ECO_BUILD)/logs/eco.log
	@if [ "$(ECO_GDS)" = 1 ]; then $(MAKE) --no-print-directory gds BUILD=$(ECO_BUILD) -o $(ECO_BUILD)/repair.odb; fi

# Compare the frozen layers of the revised GDS with the base
check-eco-frozen:
	@test $(BASE_GDS) -nt $(BUILD)/final.odb || \
	  { echo "FAIL frozen layers: $(BASE_GDS) is older than the base layout, run make gds"; exit 1; }
	@$(MAKE) --no-print-directory check-frozen-layers CHANGED_GDS=$(ECO_BUILD)/final.gds

# Run the testbench on the revised netlist, which must read its own revision and flag and keep li_ready low
# through a core reset with li_clk stopped
check-eco-bench:
	@python3 scripts/netlist_bench.py --netlist $(ECO_BUILD)/final.v --work $(ECO_BUILD)/checks/bench --jobs 3 \
	  --run "+test=spi +revision=$(ECO_REVISION)" --run "+test=saturation +revision=$(ECO_REVISION)" --run "+test=bist" \
	  --run "+test=link_restart +revision=$(ECO_REVISION)"

# Prove the revised layout equal to the RTL at its revision
check-eco-equiv:
	@BUILD=$(ECO_BUILD) EQUIV_DEF=$(ECO_BUILD)/final.def EQUIV_WORK=$(ECO_BUILD)/checks/equiv RTL_DEFINES="$(ECO_RTL_DEFINES)" \
	  bash tools/equiv.sh

# Power of the last sign-off run by kind and by unit, against release 1.0
POWER_OUT ?= build/signoff/deskew
POWER_BEFORE ?= runs/power_r7.csv

.PHONY: power-breakdown
power-breakdown:
	@python3 scripts/power_breakdown.py $(POWER_OUT)/power/instances.tsv --report $(POWER_OUT)/report.json \
	  --netlist $(BUILD)/final.v --before $(POWER_BEFORE) --csv $(POWER_OUT)/power_breakdown.csv

# Dynamic droop of the core supply by tile, from the last sign-off run and the gates and memories of the workload
# and of BIST
DROOP_OUT ?= $(dir $(POWER_OUT))droop
BIST_IR_OUT ?= $(dir $(POWER_OUT))bist_ir
DROOP_DEF ?= $(BUILD)/final.def
DROOP_NETLIST ?= $(BUILD)/final.v
DROOP_TABLE ?= $(POWER_OUT)/power/instances.tsv
DROOP_ACTIVITY ?= $(POWER_OUT)/activity/activity.tcl
DROOP_SPEF ?= $(POWER_OUT)/parasitics/typ_1p20V_25C.spef
DROOP_PERIOD_NS ?= 8.333
DROOP_BUDGET_MV ?= 18.0
DROOP_MARGIN_MV ?= 1.8
DROOP_OPTIONS ?=
DROOP_SOURCES = $(RTL) $(wildcard tb/*.sv) $(wildcard tests/cases/*/*.hex) design.json
# The release 1.3 schedule, every memory in the first session, must fail the BIST judgment. Its trace is taken
# without the BIST checkers, which it breaks by design.
DROOP_PARALLEL_DEFINE = BIST_SECOND_SESSION=9\'h000

.PHONY: droop-trace check-droop check-droop-without-decap check-droop-bist-parallel check-droop-repair-worst-tile
droop-trace: $(DROOP_OUT)/gates.trace $(DROOP_OUT)/bist.trace

$(DROOP_OUT)/gates.sha256: $(DROOP_SOURCES) FORCE
	@mkdir -p $(@D)
	@sum=$$(cat $(DROOP_SOURCES) | sha256sum | cut -c1-64); \
	  if [ "$$(cat $@ 2>/dev/null)" != "$$sum" ]; then echo $$sum > $@; echo "$(@F) changed"; fi

# Run a bench test with the gate trace: $(call gate_trace,TEST,FOLDER,DEFINES,CHECKERS)
# The bench opens its vectors by relative path, so its folder links them. The run must pass with no error line,
# and the number of BISTs that it ran is kept beside the trace.
define gate_trace
@mkdir -p $(2)/tests
@ln -sfn $(CURDIR)/tests/cases $(2)/tests/cases
@python3 -c 'import json, os, sys; sys.path.insert(0, "scripts"); import kit_models; \
  files = sys.argv[2:] + json.load(open("design.json"))["bench"]["files"] + "$(4) tb/gate_trace.sv".split(); \
  kit_models.write_file_list(sys.argv[1], kit_models.model_files() + [os.path.abspath(path) for path in files])' \
  $(2)/files.f $(RTL)
@start=$$(date +%s); \
  cd $(2) && rm -f gates.trace && \
  $(SIM) -f files.f $(3) --top deskew_tb +test=$(1) +period_ns=$(DROOP_PERIOD_NS) +gate_trace=gates.trace \
    >sim.log 2>&1 && grep -qx "BENCH PASS" sim.log && ! grep -q "^ERROR" sim.log && grep -q "^end " gates.trace || \
    { tail -n 20 sim.log; echo "FAIL droop trace: the $(1) run did not pass, see $(2)/sim.log"; exit 1; }; \
  grep -c "bist_done rose" sim.log > bist_runs.txt; \
  echo "$(1) with the gate trace $$(( $$(date +%s) - start )) s, $$(cat bist_runs.txt) BISTs"
endef

$(DROOP_OUT)/gates.trace: $(DROOP_OUT)/gates.sha256
	@echo "== workload with the gate trace"
	$(call gate_trace,workload,$(DROOP_OUT)/trace,,tb/bist_checks.sv)
	@mv $(DROOP_OUT)/trace/gates.trace $@

$(DROOP_OUT)/bist.trace: $(DROOP_OUT)/gates.sha256
	@echo "== BIST with the gate trace"
	$(call gate_trace,bist,$(DROOP_OUT)/bist_trace,,tb/bist_checks.sv)
	@cp $(DROOP_OUT)/bist_trace/bist_runs.txt $(DROOP_OUT)/bist.runs
	@mv $(DROOP_OUT)/bist_trace/gates.trace $@

$(DROOP_OUT)/bist_parallel.trace: $(DROOP_OUT)/gates.sha256
	@echo "== BIST on the release 1.3 schedule with the gate trace"
	$(call gate_trace,bist,$(DROOP_OUT)/bist_parallel_trace,-D $(DROOP_PARALLEL_DEFINE))
	@cp $(DROOP_OUT)/bist_parallel_trace/bist_runs.txt $(DROOP_OUT)/bist_parallel.runs
	@mv $(DROOP_OUT)/bist_parallel_trace/gates.trace $@

DROOP_INPUTS = --table $(DROOP_TABLE) --activity $(DROOP_ACTIVITY) --def $(DROOP_DEF) --netlist $(DROOP_NETLIST) \
  --spef $(DROOP_SPEF) --trace $(DROOP_OUT)/gates.trace --caps $(DROOP_OUT)/cell_caps.csv \
  --budget-mv $(DROOP_BUDGET_MV) --margin-mv $(DROOP_MARGIN_MV) --jobs $(NUM_THREADS)

# The lumped model's windows run in ngspice, at most four at a time. BIST's data charge comes from the power
# tables of make check-bist-ir, which must have run on the same build.
check-droop: droop-trace
	@python3 scripts/cell_caps.py --def $(DROOP_DEF) --out $(DROOP_OUT)/cell_caps.csv --jobs $(NUM_THREADS)
	@python3 scripts/droop_estimate.py $(DROOP_INPUTS) --bist-trace $(DROOP_OUT)/bist.trace \
	  --bist-runs $$(cat $(DROOP_OUT)/bist.runs) --bist-ir $(BIST_IR_OUT) --csv $(DROOP_OUT)/droop.csv \
	  --png $(DROOP_OUT)/droop.png --bist-png $(DROOP_OUT)/bist.png --work $(DROOP_OUT)/decks $(DROOP_OPTIONS)

# The same layout with its decap left out must fail the estimate
check-droop-without-decap: check-droop
	@echo "== droop estimate without the decap"
	@python3 scripts/droop_estimate.py $(DROOP_INPUTS) --bist-trace $(DROOP_OUT)/bist.trace \
	  --bist-runs $$(cat $(DROOP_OUT)/bist.runs) --bist-ir $(BIST_IR_OUT) --work $(DROOP_OUT)/decks_without_decap \
	  --without-decap all \
	  > $(DROOP_OUT)/without_decap.log 2>&1; \
	  status=$$?; grep -E "^(FAIL|DROOP|Worst tiles)" $(DROOP_OUT)/without_decap.log; \
	  if [ $$status -eq 1 ] && grep -q "^DROOP FAIL" $(DROOP_OUT)/without_decap.log; then \
	    echo "droop estimate without the decap: failed, as it must"; \
	  else echo "FAIL droop estimate without the decap: it did not fail (exit $$status)"; exit 1; fi

# A repair that takes decap out around the workload's worst tile must fail the estimate at the margin line
# The decap comes out of the worst tile, then of the tiles within one, two and up to four tiles of it, until the
# estimate fails. It must fail within that reach.
check-droop-repair-worst-tile: check-droop
	@tile=$$(awk -F, 'NR > 2 && $$17 > worst { worst = $$17; tile = $$1 } END { print tile }' $(DROOP_OUT)/droop.csv); \
	  test -n "$$tile" || { echo "FAIL droop estimate: no worst tile in $(DROOP_OUT)/droop.csv"; exit 1; }; \
	  for reach in 0 1 2 3 4; do \
	    echo "== droop estimate with the decap within $$reach tiles of the workload's worst tile, $$tile, taken out"; \
	    python3 scripts/droop_estimate.py $(DROOP_INPUTS) --bist-trace $(DROOP_OUT)/bist.trace \
	      --bist-runs $$(cat $(DROOP_OUT)/bist.runs) --bist-ir $(BIST_IR_OUT) --work $(DROOP_OUT)/decks_worst_tile \
	      --without-decap $$tile+$$reach --csv $(DROOP_OUT)/worst_tile.csv > $(DROOP_OUT)/worst_tile.log 2>&1; \
	    status=$$?; grep -E "^(FAIL|DROOP|Decap left out)" $(DROOP_OUT)/worst_tile.log; \
	    if [ $$status -eq 1 ] && grep -q "^DROOP FAIL" $(DROOP_OUT)/worst_tile.log; then \
	      echo "droop estimate with the decap within $$reach tiles of $$tile taken out: failed, as it must"; exit 0; \
	    elif [ $$status -ne 0 ]; then \
	      echo "FAIL droop estimate with the decap within $$reach tiles of $$tile taken out: exit $$status"; exit 1; fi; \
	  done; \
	  echo "FAIL droop estimate: taking the decap out within 4 tiles of $$tile did not fail it"; exit 1

# BIST on the release 1.3 schedule must fail on BIST alone, with the workload within its budget
check-droop-bist-parallel: check-droop $(DROOP_OUT)/bist_parallel.trace
	@echo "== droop estimate of BIST on the release 1.3 schedule"
	@python3 scripts/droop_estimate.py $(DROOP_INPUTS) --bist-trace $(DROOP_OUT)/bist_parallel.trace \
	  --bist-runs $$(cat $(DROOP_OUT)/bist_parallel.runs) --csv $(DROOP_OUT)/bist_parallel.csv \
	  --work $(DROOP_OUT)/decks_bist_parallel > $(DROOP_OUT)/bist_parallel.log 2>&1; \
	  status=$$?; grep -E "^(FAIL|DROOP)" $(DROOP_OUT)/bist_parallel.log; \
	  awk -F, -v budget=$(DROOP_BUDGET_MV) 'NR > 2 { if ($$17 > budget) workload = 1; if ($$22 > budget) bist = 1 } \
	    END { exit !(bist && !workload) }' $(DROOP_OUT)/bist_parallel.csv; over=$$?; \
	  if [ $$status -eq 1 ] && [ $$over -eq 0 ] && grep -q "^DROOP FAIL" $(DROOP_OUT)/bist_parallel.log; then \
	    echo "droop estimate of BIST on the release 1.3 schedule: failed on BIST alone, as it must"; \
	  else echo "FAIL droop estimate of BIST on the release 1.3 schedule: it did not fail on BIST alone" \
	    "(exit $$status)"; exit 1; fi

# Static drop in each BIST session: sign-off's power and drop analyses over a window of each session of the bench's
# BIST run, judged against the specification's 3% a rail. It takes about 15 minutes after make signoff, and its
# power tables give the droop estimate BIST's data charge.

.PHONY: check-bist-ir
check-bist-ir: $(DROOP_OUT)/bist.trace
	@python3 scripts/bist_ir.py --trace $(DROOP_OUT)/bist.trace --out $(BIST_IR_OUT) --build $(BUILD) --jobs 4

# Hand-off views of the routed chip; each corner's model and parasitics in a session of its own
HANDOFF ?= build/handoff
HANDOFF_CORNERS = slow typ fast
export HANDOFF

.PHONY: handoff check-handoff
# The hand-off views are those of the revised chip; a make called on a build itself gives that build's
ifneq ($(abspath $(BUILD)),$(abspath $(ECO_BUILD)))
handoff check-handoff: $(ECO_BUILD)/final.gds
	@$(REVISED) $@
else
handoff: $(BUILD)/final.gds | $(LOGS)
	@echo "== handoff of $(BUILD)"
	@mkdir -p $(HANDOFF)
	@start=$$(date +%s); \
	  $(call layout,flow/handoff.tcl,$(LOGS)/handoff.log); \
	  for corner in $(HANDOFF_CORNERS); do \
	    HANDOFF_CORNER=$$corner $(call layout,flow/handoff_corner.tcl,$(LOGS)/handoff_$$corner.log); \
	  done; \
	  echo "handoff $$(( $$(date +%s) - start )) s" | tee -a $(BUILD)/times.txt

# Read each view back, then show the check failing on a bad LEF and a bad timing model
check-handoff: handoff
	@python3 scripts/check_handoff.py --handoff $(HANDOFF) --build $(BUILD)
	@for case in $(HANDOFF_CASES); do \
	  echo "== case-$$case"; \
	  $(MAKE) --no-print-directory check-case-$$case || exit 1; \
	done
endif

FORCE:

include tools/check.mk

# Frozen layers after a metal-only change, against the layout it started from
BASE_GDS ?= $(BUILD)/final.gds
CHANGED_GDS ?=
export BASE_GDS

.PHONY: check-frozen-layers
check-frozen-layers:
	@test -n "$(CHANGED_GDS)" || { echo "FAIL input: give CHANGED_GDS"; echo "FROZEN LAYERS FAIL"; exit 1; }
	@python3 scripts/check_frozen_layers.py --threads $(NUM_THREADS) $(BASE_GDS) $(CHANGED_GDS)

# The frozen layer and change stage cases read a routed, sealed and filled layout, which the CI stage does not reach
LAYOUT_CASES = $(filter bad_frozen_% bad_eco_%,$(ALL_BAD_CASES))
BAD_CASES = $(filter-out $(HANDOFF_CASES) $(LAYOUT_CASES),$(ALL_BAD_CASES))

.PHONY: check-layout-cases
check-layout-cases:
	@for case in $(LAYOUT_CASES); do \
	  echo "== case-$$case"; \
	  $(MAKE) --no-print-directory check-case-$$case || exit 1; \
	done
