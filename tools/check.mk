# Checks and CI

# Simulator and timer for the check scripts
SIM = poppy sim --threads $(NUM_THREADS)
STA = openroad -no_splash -threads $(NUM_THREADS) -exit
export SIM STA

# Lay out through detailed placement, whose DEF the own checks and their bad cases read
CHECK_STAGE ?= detail_place
CHECK_DEF = $(BUILD)/$(CHECK_STAGE).def
CHECKS ?= $(dir $(BUILD))checks
SIGNOFF_OUT ?= build/signoff
SIGNOFF_FUNCTION ?= lock,design,bench,mutants
ALL_BAD_CASES = $(notdir $(patsubst %/run.sh,%,$(sort $(wildcard tests/cases/bad_*/run.sh))))
# The hand-off cases read the views of a routed chip, which make signoff builds
HANDOFF_CASES = $(filter bad_handoff_%,$(ALL_BAD_CASES))
BAD_CASES = $(filter-out $(HANDOFF_CASES),$(ALL_BAD_CASES))
MODES = func shift bist

CHECK_STEPS = tools function flow $(addprefix placed-,layout $(MODES)) equiv early \
  floorplan scan-shift xprop memory-paths bist-schedule bist-fault-rtl bist-fault-netlist base-layers revision-0 saturation saturation-timing link-restart model \
  $(addprefix case-,$(BAD_CASES))

# Steps that read only the RTL, the model and their own inputs, never the layout build
CHECK_RTL_STEPS = $(filter $(CHECK_STEPS),bist-schedule bist-fault-rtl base-layers revision-0 saturation \
  saturation-timing link-restart model $(addprefix case-,bad_bist_fault_none bad_bist_schedule \
  bad_saturation_clear bad_saturation_valid bad_revision_0_flag bad_link_restart_revision_0 bad_model_vectors))
CHECK_LAYOUT_STEPS = $(filter-out function $(CHECK_RTL_STEPS),$(CHECK_STEPS))

.PHONY: check mutants check-lane check-bist-fault-routed $(addprefix check-,$(CHECK_STEPS))

# Run every step in three lanes side by side, count passes and failures, and fail at the end if any step
# failed or left no result
# The function step runs sign-off alone, the RTL lane the steps that need no layout, and the layout lane
# the flow and all that reads it. The function and RTL lanes are logged and printed after the layout lane.
check:
	@mkdir -p $(CHECKS)
	@: >$(CHECKS)/times.txt; \
	{ start=$$(date +%s); \
	  if $(MAKE) --no-print-directory check-function >$(CHECKS)/function.log 2>&1; then result=passed; \
	  else result=FAILED; fi; \
	  echo "function $$result $$(( $$(date +%s) - start )) s" >>$(CHECKS)/times.txt; } & \
	function=$$!; \
	$(MAKE) --no-print-directory check-lane LANE_STEPS="$(CHECK_RTL_STEPS)" >$(CHECKS)/rtl.log 2>&1 & \
	rtl=$$!; \
	echo "== function and the RTL lane, beside the layout lane, logged in $(CHECKS)/function.log and $(CHECKS)/rtl.log"; \
	$(MAKE) --no-print-directory check-lane LANE_STEPS="$(CHECK_LAYOUT_STEPS)"; \
	wait $$rtl; echo "== RTL lane"; cat $(CHECKS)/rtl.log; \
	wait $$function; echo "== function"; cat $(CHECKS)/function.log; \
	passed=0; failed=0; missed=""; \
	for step in $(CHECK_STEPS); do \
	  result=$$(awk -v step=$$step '$$1 == step { print $$2 }' $(CHECKS)/times.txt); \
	  case "$$result" in \
	    passed) passed=$$((passed + 1));; \
	    FAILED) failed=$$((failed + 1)); missed="$$missed $$step";; \
	    *) failed=$$((failed + 1)); missed="$$missed $$step(no-result)";; \
	  esac; \
	done; \
	if [ -n "$$missed" ]; then echo "Failed steps:$$missed"; fi; \
	echo "$$passed passed, $$failed failed"; \
	[ "$$failed" -eq 0 ]

# Run the steps of LANE_STEPS in order, go on after a failure, and add each result to the times
check-lane:
	@for step in $(LANE_STEPS); do \
	  echo "== $$step"; \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory check-$$step; then result=passed; else result=FAILED; fi; \
	  seconds=$$(( $$(date +%s) - start )); \
	  echo "$$step $$result $$seconds s" >>$(CHECKS)/times.txt; \
	  echo "-- $$step $$result in $$seconds s"; \
	done

# Name the version of every tool, and fail on one that is missing
check-tools:
	@for tool in signoff gatesyn laypnr poppy eqcheck openroad verilator yosys; do \
	  command -v $$tool >/dev/null || { echo "$$tool is not installed"; exit 1; }; \
	done
	@$(tool_versions)
	@poppy --version | head -n 1
	@eqcheck --version | head -n 1
	@signoff --version

# Run sign-off and pass a partial verdict with no failed check: $(call signoff_run,NAME,OPTIONS)
define signoff_run
@mkdir -p $(SIGNOFF_OUT)
@{ signoff run signoff/deskew.toml -j $(NUM_THREADS) --out $(SIGNOFF_OUT)/$(1) $(2); echo $$? >$(SIGNOFF_OUT)/$(1).status; } 2>&1 \
  | tee $(SIGNOFF_OUT)/$(1).log
@test "$$(cat $(SIGNOFF_OUT)/$(1).status)" = 0
@tail -n 1 $(SIGNOFF_OUT)/$(1).log | grep -q '^SIGNOFF PARTIAL'
@! grep -Eq '^(FAIL|ERROR) ' $(SIGNOFF_OUT)/$(1).log
endef

# Function: lock, design, bench and mutants
check-function:
	$(call signoff_run,ci-function,--only $(SIGNOFF_FUNCTION))

mutants:
	$(call signoff_run,ci-mutants,--only mutants)

# Layout through the stage that CI reaches
check-flow:
	@$(MAKE) --no-print-directory $(CHECK_STAGE)

# Placed design gate: the layout once, then each mode's constraints
check-placed-layout:
	@DEF=$(CHECK_DEF) $(STA) scripts/check_placed.tcl

$(addprefix check-placed-,$(MODES)): check-placed-%:
	@DEF=$(CHECK_DEF) CONSTRAINTS=constraints/$*.sdc $(STA) scripts/check_placed.tcl

# Equivalence of the placed netlist with the RTL
check-equiv:
	@EQUIV_DEF=$(CHECK_DEF) EQUIV_WORK=$(CHECKS)/equiv bash tools/equiv.sh

# Early sign-off of constraints and taps
check-early:
	$(call signoff_run,ci-early,--early $(CHECK_DEF))

# Own checks
check-floorplan:
	@python3 scripts/check_floorplan.py --placed $(CHECK_DEF) $(if $(CHECK_ROUTED),--routed $(CHECK_ROUTED)) \
	  $(if $(CHECK_SPARES_USED),--spares-used $(CHECK_SPARES_USED))

check-scan-shift:
	@python3 scripts/scan_shift_sim.py --work $(CHECKS)/scan_shift $(if $(SCAN_NETLIST),--netlist $(SCAN_NETLIST))

check-xprop:
	@python3 scripts/xprop_sim.py --work $(CHECKS)/xprop

check-memory-paths:
	@DEF=$(CHECK_DEF) $(STA) scripts/memory_paths.tcl

# Report the delay from scan_en to every scan and test enable of the revised chip
# This gives the tester's rule for changing scan_en and is no step of make check, since no mode times scan_en.
SCAN_ENABLE_CORNER ?= slow
SCAN_ENABLE_SPEF = $(ECO_BUILD)/final$(if $(filter typ,$(SCAN_ENABLE_CORNER)),,_$(SCAN_ENABLE_CORNER)).spef
.PHONY: report-scan-enable
report-scan-enable: $(ECO_BUILD)/final.gds
	@DEF=$(ECO_BUILD)/final.def SPEF=$(SCAN_ENABLE_SPEF) CORNER=$(SCAN_ENABLE_CORNER) $(STA) scripts/scan_enable_timing.tcl

# BIST runs of the bench with the checkers bound to the memory wrappers, which sign-off's bench may not hold
check-bist-schedule:
	@sh scripts/bist_schedule.sh $(CHECKS)/bist_schedule

# Memory faults through BIST, on the RTL and on the placed netlist, and in make signoff on the routed netlist
check-bist-fault-rtl:
	@python3 scripts/bist_fault_sim.py --jobs 2 --work $(CHECKS)/bist_fault_rtl

check-bist-fault-netlist:
	@python3 scripts/bist_fault_sim.py --jobs 2 --def $(CHECK_DEF) --work $(CHECKS)/bist_fault_netlist

# The routed netlist is taken as built: make signoff calls this on the revised build, which no stage may remake
check-bist-fault-routed:
	@test -s $(BUILD)/final.v || { echo "FAIL BIST fault simulation: no routed netlist $(BUILD)/final.v"; exit 1; }
	@python3 scripts/bist_fault_sim.py --jobs 2 --netlist $(BUILD)/final.v --work $(CHECKS)/bist_fault_routed

# Hold the RTL's base-layer set to the release table
check-base-layers:
	@python3 scripts/check_base_layers.py

# Bench compiled for metal revision 0, the design of the base layers: sign-off's runs, identity and
# saturation, two simulations at a time on half the threads each
REVISION_0_WORK = $(CHECKS)/revision_0
REVISION_0_SIM = poppy sim --threads $(shell expr \( $(NUM_THREADS) + 1 \) / 2)

check-revision-0:
	@rm -rf $(REVISION_0_WORK)
	@SIM="$(REVISION_0_SIM)" python3 scripts/netlist_bench.py --rtl rtl --define DESKEW_REVISION_0 --bench-runs \
	  --run "+test=identity" --run "+test=saturation" --jobs 2 --timeout 600 --work $(REVISION_0_WORK)
	@missing=$$(grep -L 'REVISION expected 0x..00 (BASE_LAYERS [0-9]*, metal revision 0)' $(REVISION_0_WORK)/*/sim.log); \
	  if [ -n "$$missing" ]; then echo "FAIL revision 0: a run did not expect metal revision 0:" $$missing; exit 1; fi
	@echo "Revision 0 passed: every run compiled with DESKEW_REVISION_0 expected REVISION 0x0700 and 0x07 at 0"

# The saturation run at metal revision 2, which sign-off's runs leave out: the sequence, a chip reset and the
# exact page
SATURATION_WORK = $(CHECKS)/saturation
SATURATION_RTL ?= rtl

check-saturation:
	@rm -rf $(SATURATION_WORK)
	@python3 scripts/netlist_bench.py --rtl $(SATURATION_RTL) --run "+test=saturation" --jobs 1 --timeout 600 --work $(SATURATION_WORK)
	@grep -q 'REVISION expected 0x..02 (BASE_LAYERS [0-9]*, metal revision 2)' $(SATURATION_WORK)/test_saturation/sim.log \
	  || { echo "FAIL saturation: the run did not expect metal revision 2"; exit 1; }
	@echo "Saturation passed at metal revision 2"

# The link restart run at metal revision 2: a core reset with li_clk stopped, then an analysis pass once li_clk
# runs again
LINK_RESTART_WORK = $(CHECKS)/link_restart

check-link-restart:
	@rm -rf $(LINK_RESTART_WORK)
	@python3 scripts/netlist_bench.py --rtl rtl --run "+test=link_restart" --jobs 1 --timeout 600 --work $(LINK_RESTART_WORK)
	@grep -q 'REVISION expected 0x..02 (BASE_LAYERS [0-9]*, metal revision 2)' $(LINK_RESTART_WORK)/test_link_restart/sim.log \
	  || { echo "FAIL link restart: the run did not expect metal revision 2"; exit 1; }
	@echo "Link restart passed at metal revision 2"

# SATURATION's set and clear around an accepted ANALYSIS, cycle by cycle, on the register file and pass control
check-saturation-timing:
	@WORK=$(CHECKS)/saturation_clear_timing sh tests/cases/saturation_clear_timing/run.sh

# Run the reference model's tests on its vectors
check-model:
	@python3 model/test_model.py

$(addprefix check-case-,$(ALL_BAD_CASES)): check-case-%:
	@WORK=$(CHECKS)/$* sh tests/cases/$*/run.sh
