ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BUILD ?= build/flow/dtf
THREADS ?= 8
NUM_RANGES ?=
ABC_SCRIPT ?= $(FLOW_HOME)/scripts/abc_speed.script
RTL_FILES ?= $(patsubst $(ROOT)/%,%,$(sort $(wildcard $(ROOT)/rtl/*.sv)))

B := $(ROOT)/$(BUILD)
# Each stage's run time is appended to times.txt.
TIME = /usr/bin/time -a -o $(B)/times.txt -f "$(notdir $(basename $@)) %e s"
TOOL_ENV := cd $(ROOT) && BUILD=$(BUILD) THREADS=$(THREADS) TMPDIR=/tmp
OPENROAD := openroad -no_init -no_splash -exit
SDC_FILES := $(wildcard $(ROOT)/constraints/*.sdc)
SETUP := $(ROOT)/flow/setup.tcl
OWN_CHECKS := scan_shift scan_shift_broken_chain xcheck vt_mix floorplan clock_tree stamp_wrap

.PHONY: synth floorplan global place cts route eco swap hold base change final signoff own-checks $(addprefix own-,$(OWN_CHECKS)) ci-flow \
  checks check-tests change-tests stage-checks clean FORCE
synth: $(B)/1_synth.v
floorplan: $(B)/2_floorplan.odb
global: $(B)/3_global.odb
place: $(B)/3_place.odb $(B)/3_place.reports $(B)/3_place.png
cts: $(B)/4_cts.odb $(B)/4_cts.reports
route: $(B)/5_2_route.odb
eco: $(B)/5_3_eco.odb
swap: $(B)/5_4_swap.odb
hold: $(B)/5_5_hold.odb
change: $(B)/5_7_hold.odb
final: $(B)/6_final.gds $(B)/6_final.reports $(B)/6_final.png
ci-flow: $(B)/3_global.odb checks check-tests

# BASE LAYOUT
# The flow builds the layout from the RTL. Given BASE_COMMIT, it makes a functional ECO instead: it starts from the
# routed database of that commit, which the commit's own flow builds in a checkout of its own under BASE, and takes the
# next-state logic of the registers in flow/eco_registers.txt from the current RTL.
BASE_COMMIT ?=
BASE ?= build/base
BASE_BUILD := $(BASE)/build/flow/dtf
ROUTED := $(if $(BASE_COMMIT),5_7_hold,5_5_hold)

$(ROOT)/$(BASE)/flow/Makefile:
	mkdir -p $(ROOT)/$(BASE)
	git -C $(ROOT) archive $(BASE_COMMIT) | tar -x -C $(ROOT)/$(BASE)

# The base's make decides alone what it rebuilds, so it gets none of this make's variables.
base: $(ROOT)/$(BASE)/flow/Makefile
	cd $(ROOT)/$(BASE) && env -u MAKEFLAGS -u MFLAGS -u MAKEOVERRIDES make -f flow/Makefile hold THREADS=$(THREADS)

# STAGE FINGERPRINTS
# Each stage depends on a hash of its inputs' content, which is rewritten only when it changes, so a stage runs again
# only when one of its inputs changed.
define fingerprint
	@mkdir -p $(@D)
	@{ cd $(ROOT) && sha256sum $(patsubst $(ROOT)/%,%,$(1)); echo "$(2)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# ECO ROUTE
# An attempt that stops on pins without access points exits with status 3, and the next starts with those pins' nets
# unrouted.
define eco_route
	for attempt in 1 2 3 4 5 6; do \
	  status=0; \
	  $(TOOL_ENV) ECO=$(1) PREVIOUS=$(2) ECO_ATTEMPT=$$attempt $(TIME) $(OPENROAD) flow/eco_route.tcl \
	    > $(B)/$(1)_route_$$attempt.log 2>&1 || status=$$?; \
	  if [ $$status -eq 0 ]; then exit 0; fi; \
	  if [ $$status -ne 3 ]; then tail -20 $(B)/$(1)_route_$$attempt.log; exit 1; fi; \
	  grep "eco route: stopped" $(B)/$(1)_route_$$attempt.log; \
	done; \
	echo "eco route: still stopped after 6 attempts"; exit 1
endef

$(B)/1_synth.hash: FORCE
	$(call fingerprint,$(addprefix $(ROOT)/,$(filter-out /%,$(RTL_FILES))) $(filter /%,$(RTL_FILES)) $(ROOT)/flow/synth.tcl,NUM_RANGES=$(NUM_RANGES) ABC_SCRIPT=$(ABC_SCRIPT))

$(B)/2_floorplan.hash: $(B)/1_synth.v FORCE
	$(call fingerprint,$(B)/1_synth.v $(SETUP) $(addprefix $(ROOT)/flow/,floorplan.tcl macros.tcl pins.tcl power.tcl) $(ROOT)/scripts/scan_swap.tcl,)

$(B)/3_global.hash: $(B)/2_floorplan.odb FORCE
	$(call fingerprint,$(B)/2_floorplan.odb $(SETUP) $(SDC_FILES) $(ROOT)/flow/global_place.tcl $(ROOT)/scripts/scan_stitch.tcl \
	  $(ROOT)/scripts/clock_group.tcl,)

$(B)/3_place.hash: $(B)/3_global.odb FORCE
	$(call fingerprint,$(B)/3_global.odb $(SETUP) $(SDC_FILES) $(ROOT)/flow/detail_place.tcl,)

$(B)/4_1_cts.hash: $(B)/3_place.odb FORCE
	$(call fingerprint,$(B)/3_place.odb $(SETUP) $(SDC_FILES) $(ROOT)/flow/clock_tree.tcl,)

$(B)/4_2_repair.hash: $(B)/4_1_cts.odb FORCE
	$(call fingerprint,$(B)/4_1_cts.odb $(SETUP) $(SDC_FILES) $(ROOT)/flow/timing_repair.tcl,)

$(B)/4_cts.hash: $(B)/4_2_repair.odb FORCE
	$(call fingerprint,$(B)/4_2_repair.odb $(SETUP) $(SDC_FILES) $(ROOT)/flow/shift_hold.tcl,)

$(B)/5_1_grt.hash: $(B)/4_cts.odb FORCE
	$(call fingerprint,$(B)/4_cts.odb $(SETUP) $(SDC_FILES) $(ROOT)/flow/global_route.tcl $(ROOT)/flow/read_bands.tcl \
	  $(ROOT)/flow/shift_hold.tcl,)

$(B)/5_2_route.hash: $(B)/5_1_grt.odb FORCE
	$(call fingerprint,$(B)/5_1_grt.odb $(SETUP) $(ROOT)/flow/detail_route.tcl,)

$(B)/5_3_eco.hash: $(B)/5_2_route.odb FORCE
	$(call fingerprint,$(B)/5_2_route.odb $(SETUP) $(SDC_FILES) $(ROOT)/flow/extract.tcl $(ROOT)/flow/eco.tcl \
	  $(ROOT)/flow/eco_cells.tcl $(ROOT)/flow/eco_shift.tcl $(ROOT)/flow/eco_route.tcl $(ROOT)/flow/eco_opens.tcl \
	  $(ROOT)/flow/net_names.tcl,)

$(B)/5_4_swap.hash: $(B)/5_3_eco.odb FORCE
	$(call fingerprint,$(B)/5_3_eco.odb $(SETUP) $(SDC_FILES) $(ROOT)/flow/extract.tcl $(ROOT)/flow/net_names.tcl \
	  $(ROOT)/flow/eco_swap.tcl,)

$(B)/5_5_hold.hash: $(B)/5_4_swap.odb FORCE
	$(call fingerprint,$(B)/5_4_swap.odb $(SETUP) $(SDC_FILES) $(ROOT)/flow/extract.tcl $(ROOT)/flow/net_names.tcl \
	  $(ROOT)/flow/eco_shift.tcl $(ROOT)/flow/eco_hold.tcl $(ROOT)/flow/eco_cells.tcl $(ROOT)/flow/eco_route.tcl \
	  $(ROOT)/flow/eco_opens.tcl,)

$(B)/5_6_change.hash: base $(B)/1_synth.v FORCE
	$(call fingerprint,$(ROOT)/$(BASE_BUILD)/5_5_hold.odb $(ROOT)/$(BASE_BUILD)/1_synth.v $(B)/1_synth.v $(SETUP) \
	  $(ROOT)/flow/eco_registers.txt $(ROOT)/scripts/eco_patch.py $(ROOT)/flow/change.tcl $(ROOT)/flow/eco_cells.tcl \
	  $(ROOT)/flow/eco_route.tcl $(ROOT)/flow/eco_opens.tcl,BASE_COMMIT=$(BASE_COMMIT))

$(B)/5_7_hold.hash: $(B)/5_6_change.odb FORCE
	$(call fingerprint,$(B)/5_6_change.odb $(SETUP) $(SDC_FILES) $(ROOT)/flow/extract.tcl $(ROOT)/flow/net_names.tcl \
	  $(ROOT)/flow/eco_shift.tcl $(ROOT)/flow/eco_hold.tcl $(ROOT)/flow/eco_cells.tcl $(ROOT)/flow/eco_route.tcl \
	  $(ROOT)/flow/eco_opens.tcl,)

$(B)/6_final.hash: $(B)/$(ROUTED).odb FORCE
	$(call fingerprint,$(B)/$(ROUTED).odb $(SETUP) $(ROOT)/flow/final.tcl $(ROOT)/flow/net_names.tcl,)

# STAGES
$(B)/1_synth.v: $(B)/1_synth.hash
	$(TOOL_ENV) SYNTH_DIR=$(BUILD) RTL_FILES="$(RTL_FILES)" SYNTH_PARAMETERS="$(if $(NUM_RANGES),NUM_RANGES $(NUM_RANGES))" \
	  ABC_SCRIPT=$(ABC_SCRIPT) CLOCK_PERIOD_PS=941 $(TIME) yosys -c flow/synth.tcl > $(B)/1_synth.log 2>&1 \
	  || { tail -20 $(B)/1_synth.log; exit 1; }
	tclsh $(ROOT)/scripts/vt_mix.tcl $@ > $(B)/1_synth.vt_mix || { cat $(B)/1_synth.vt_mix; exit 1; }
	cat $(B)/1_synth.vt_mix

$(B)/2_floorplan.odb: $(B)/2_floorplan.hash
	$(TOOL_ENV) $(TIME) $(OPENROAD) flow/floorplan.tcl > $(B)/2_floorplan.log 2>&1 || { tail -20 $(B)/2_floorplan.log; exit 1; }

$(B)/3_global.odb: $(B)/3_global.hash
	$(TOOL_ENV) $(TIME) $(OPENROAD) flow/global_place.tcl > $(B)/3_global.log 2>&1 || { tail -20 $(B)/3_global.log; exit 1; }

$(B)/3_place.odb: $(B)/3_place.hash
	$(TOOL_ENV) $(TIME) $(OPENROAD) flow/detail_place.tcl > $(B)/3_place.log 2>&1 || { tail -20 $(B)/3_place.log; exit 1; }
	tclsh $(ROOT)/scripts/vt_mix.tcl $(B)/3_place.v > $(B)/3_place.vt_mix || { cat $(B)/3_place.vt_mix; exit 1; }
	cat $(B)/3_place.vt_mix

$(B)/4_1_cts.odb: $(B)/4_1_cts.hash
	$(TOOL_ENV) $(TIME) $(OPENROAD) flow/clock_tree.tcl > $(B)/4_1_cts.log 2>&1 || { tail -20 $(B)/4_1_cts.log; exit 1; }

$(B)/4_2_repair.odb: $(B)/4_2_repair.hash
	$(TOOL_ENV) $(TIME) $(OPENROAD) flow/timing_repair.tcl > $(B)/4_2_repair.log 2>&1 || { tail -20 $(B)/4_2_repair.log; exit 1; }

$(B)/4_cts.odb: $(B)/4_cts.hash
	$(TOOL_ENV) STAGE=4_cts $(TIME) $(OPENROAD) flow/shift_hold.tcl > $(B)/4_cts.log 2>&1 || { tail -20 $(B)/4_cts.log; exit 1; }

$(B)/5_1_grt.odb: $(B)/5_1_grt.hash
	$(TOOL_ENV) $(TIME) $(OPENROAD) flow/global_route.tcl > $(B)/5_1_grt.log 2>&1 || { tail -20 $(B)/5_1_grt.log; exit 1; }
	$(TOOL_ENV) STAGE=5_1_grt $(TIME) $(OPENROAD) flow/shift_hold.tcl > $(B)/5_1_grt_shift.log 2>&1 \
	  || { tail -20 $(B)/5_1_grt_shift.log; exit 1; }

$(B)/5_2_route.odb: $(B)/5_2_route.hash
	$(TOOL_ENV) $(TIME) $(OPENROAD) flow/detail_route.tcl > $(B)/5_2_route.log 2>&1 || { tail -20 $(B)/5_2_route.log; exit 1; }

$(B)/5_3_eco.odb: $(B)/5_3_eco.hash
	$(TOOL_ENV) STAGE=5_2_route $(OPENROAD) flow/extract.tcl > $(B)/5_2_route_extract.log 2>&1 \
	  || { tail -20 $(B)/5_2_route_extract.log; exit 1; }
	rm -f $(B)/5_3_eco_access.txt $(B)/5_3_eco_route_*.log $(B)/5_3_eco_shift.txt
	$(TOOL_ENV) ROUTED=5_2_route ECO=5_3_eco $(OPENROAD) flow/eco_shift.tcl > $(B)/5_3_eco_shift.log 2>&1 \
	  || { tail -20 $(B)/5_3_eco_shift.log; exit 1; }
	$(TOOL_ENV) $(TIME) $(OPENROAD) flow/eco.tcl > $(B)/5_3_eco.log 2>&1 || { tail -20 $(B)/5_3_eco.log; exit 1; }
	$(call eco_route,5_3_eco,5_2_route)

$(B)/5_4_swap.odb: $(B)/5_4_swap.hash
	$(TOOL_ENV) STAGE=5_3_eco $(OPENROAD) flow/extract.tcl > $(B)/5_3_eco_extract.log 2>&1 \
	  || { tail -20 $(B)/5_3_eco_extract.log; exit 1; }
	$(TOOL_ENV) $(TIME) $(OPENROAD) flow/eco_swap.tcl > $(B)/5_4_swap.log 2>&1 || { tail -20 $(B)/5_4_swap.log; exit 1; }

# HOLD STAGES
# A hold stage delays the endpoints that the routed database before it leaves short of hold, and routes only when it
# has added cells.
define hold_stage
	$(TOOL_ENV) STAGE=$(2) $(OPENROAD) flow/extract.tcl > $(B)/$(2)_extract.log 2>&1 \
	  || { tail -20 $(B)/$(2)_extract.log; exit 1; }
	rm -f $(B)/$(1)_access.txt $(B)/$(1)_route_*.log $(B)/$(1)_shift.txt $(B)/$(1)_placed.odb
	$(TOOL_ENV) ROUTED=$(2) ECO=$(1) $(OPENROAD) flow/eco_shift.tcl > $(B)/$(1)_shift.log 2>&1 \
	  || { tail -20 $(B)/$(1)_shift.log; exit 1; }
	$(TOOL_ENV) ROUTED=$(2) ECO=$(1) $(TIME) $(OPENROAD) flow/eco_hold.tcl > $(B)/$(1).log 2>&1 \
	  || { tail -20 $(B)/$(1).log; exit 1; }
	if [ -f $(B)/$(1)_placed.odb ]; then $(call eco_route,$(1),$(3)); fi
endef

$(B)/5_5_hold.odb: $(B)/5_5_hold.hash
	$(call hold_stage,5_5_hold,5_4_swap,5_3_eco)

# FUNCTIONAL ECO
# The base's last route had no violation left where it ran, so its report stands in for the previous route's.
$(B)/5_6_change.odb: $(B)/5_6_change.hash
	mkdir -p $(B)/reports
	cp $(ROOT)/$(BASE_BUILD)/reports/5_5_hold_drc.rpt $(B)/reports/5_5_hold_drc.rpt
	cd $(ROOT) && $(PYTHON_EXE) scripts/eco_patch.py $(BASE_BUILD)/1_synth.v $(BUILD)/1_synth.v flow/eco_registers.txt \
	  $(B)/5_6_change_patch.tcl
	rm -f $(B)/5_6_change_access.txt $(B)/5_6_change_route_*.log
	$(TOOL_ENV) BASE_BUILD=$(BASE_BUILD) $(TIME) $(OPENROAD) flow/change.tcl > $(B)/5_6_change.log 2>&1 \
	  || { tail -20 $(B)/5_6_change.log; exit 1; }
	$(call eco_route,5_6_change,5_5_hold)

$(B)/5_7_hold.odb: $(B)/5_7_hold.hash
	$(call hold_stage,5_7_hold,5_6_change,5_6_change)

$(B)/6_final.odb: $(B)/6_final.hash
	$(TOOL_ENV) ROUTED=$(ROUTED) $(TIME) $(OPENROAD) flow/final.tcl > $(B)/6_final.log 2>&1 || { tail -20 $(B)/6_final.log; exit 1; }
	tclsh $(ROOT)/scripts/vt_mix.tcl $(B)/6_final.v > $(B)/6_final.vt_mix || { cat $(B)/6_final.vt_mix; exit 1; }
	cat $(B)/6_final.vt_mix

# GDS
# KLayout reads the DEF with the platform's technology and layer map, and the kit's cell layouts replace the LEF
# outlines. The register files have no layout in the kit, so they stay empty cells.
PLATFORM := $(FLOW_HOME)/platforms/asap7
STREAM_LEFS := $(addprefix $(PLATFORM)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
  asap7sc7p5t_28_SL_1x_220121a.lef fakeregfile_128x64.lef fakeregfile_64x64.lef)
STREAM_GDS := $(addprefix $(PLATFORM)/gds/,asap7sc7p5t_28_L_220121a.gds asap7sc7p5t_28_SL_220121a.gds)

$(B)/6_final.gds: $(B)/6_final.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM)/KLayout/asap7.lyt \
	  --output $(B)/klayout.lyt --lef-files $(STREAM_LEFS) --reference-dir $(B)
	cd $(B) && GDS_ALLOW_EMPTY='fakeregfile_.*' $(TIME) klayout -zz -rd design_name=dtf -rd in_def=6_final.def \
	  -rd in_files="$(STREAM_GDS)" -rd seal_file="" -rd out_file=6_final.new.gds -rd tech_file=klayout.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > 6_final.gds.log 2>&1 || { tail -20 6_final.gds.log; exit 1; }
	mv $(B)/6_final.new.gds $@

# REPORTS AND CHECKS
MODES := func bist shift
$(B)/3_place.reports: $(B)/3_place.odb $(SDC_FILES) $(ROOT)/flow/timing_report.tcl
	for mode in $(MODES); do \
	  $(TOOL_ENV) MODE=$$mode STAGE=3_place CORNERS=slow $(OPENROAD) flow/timing_report.tcl \
	    > $(B)/3_place_$$mode.timing.log 2>&1 || { tail -20 $(B)/3_place_$$mode.timing.log; exit 1; }; \
	done
	touch $@

$(B)/%.png: $(B)/%.odb $(ROOT)/flow/picture.tcl
	$(TOOL_ENV) STAGE=$* QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui flow/picture.tcl \
	  > $(B)/$*.picture.log 2>&1 || { tail -5 $(B)/$*.picture.log; exit 1; }

$(B)/4_cts.reports: $(B)/4_cts.odb $(SDC_FILES) $(ROOT)/flow/timing_report.tcl
	for mode in $(MODES); do for corner in slow fast; do \
	  $(TOOL_ENV) MODE=$$mode STAGE=4_cts CORNERS=$$corner $(OPENROAD) flow/timing_report.tcl \
	    > $(B)/4_cts_$${mode}_$$corner.timing.log 2>&1 || { tail -20 $(B)/4_cts_$${mode}_$$corner.timing.log; exit 1; }; \
	done; done
	touch $@

$(B)/6_final.reports: $(B)/6_final.odb $(SDC_FILES) $(ROOT)/flow/timing_report.tcl
	for mode in $(MODES); do for corner in slow fast; do \
	  $(TOOL_ENV) MODE=$$mode STAGE=6_final CORNERS=$$corner $(OPENROAD) flow/timing_report.tcl \
	    > $(B)/6_final_$${mode}_$$corner.timing.log 2>&1 || { tail -20 $(B)/6_final_$${mode}_$$corner.timing.log; exit 1; }; \
	done; done
	touch $@

checks: $(B)/3_global.odb
	for mode in $(MODES); do \
	  $(TOOL_ENV) CHECK_DB=$(BUILD)/3_global.odb MODE=$$mode $(OPENROAD) scripts/sdc_check.tcl \
	    > $(B)/sdc_check_$$mode.log 2>&1 || { grep "sdc check" $(B)/sdc_check_$$mode.log; exit 1; }; \
	  grep "sdc check" $(B)/sdc_check_$$mode.log; \
	done
	$(TOOL_ENV) CHECK_DB=$(BUILD)/3_global.odb $(OPENROAD) scripts/floorplan_check.tcl > $(B)/floorplan_check.log 2>&1 \
	  || { grep "floorplan check" $(B)/floorplan_check.log; exit 1; }
	grep "floorplan check" $(B)/floorplan_check.log

# STAGE CHECKS
# One stage database against the bounds of scripts/stage_check.tcl, in one session for each mode and corner of its
# figures, since OpenSTA mixes the corners' clock latencies when both are loaded. The database is read as it stands and
# never built here. BUILD may name another build's stage folder, and the logs go to STAGE_CHECKS in this checkout.
STAGE ?= 4_cts
STAGE_CHECKS ?= build/stage_checks
STAGE_BOUNDS := $(foreach bound,DELAY_CELL_BOUND HOLD_MARGIN_BOUND HOLD_NEGATIVE_BOUND,\
  $(if $($(bound)),$(bound)=$($(bound))))
stage_sessions = $(if $(filter 5_2_route 5_3_eco 6_final,$(1)),func:slow,func:slow func:fast shift:fast)
# Every figure of the stage must be judged in one of its sessions.
stage-checks:
	mkdir -p $(ROOT)/$(STAGE_CHECKS)
	rm -f $(ROOT)/$(STAGE_CHECKS)/$(STAGE)_*.log
	status=0; \
	for session in $(call stage_sessions,$(STAGE)); do \
	  mode=$${session%:*}; corner=$${session#*:}; log=$(ROOT)/$(STAGE_CHECKS)/$(STAGE)_$${mode}_$$corner.log; \
	  start=$$(date +%s); \
	  $(TOOL_ENV) STAGE=$(STAGE) MODE=$$mode CORNERS=$$corner $(STAGE_BOUNDS) $(OPENROAD) scripts/stage_check.tcl \
	    > $$log 2>&1 || status=1; \
	  grep "^stage" $$log || status=1; \
	  echo "stage checks: $(STAGE) $$mode $$corner took $$(( $$(date +%s) - start )) s"; \
	done; \
	figures=$$(grep -ho "^stage check: $(STAGE) has [0-9]* figures" $(ROOT)/$(STAGE_CHECKS)/$(STAGE)_*.log | sort -u); \
	judged=$$(cat $(ROOT)/$(STAGE_CHECKS)/$(STAGE)_*.log | grep -cE "^stage check: .* (PASS|FAIL)$$"); \
	if [ "$$figures" != "stage check: $(STAGE) has $$judged figures" ]; then \
	  echo "stage checks: FAIL $$judged figures judged, where the script names '$$figures'"; status=1; \
	fi; \
	exit $$status

# BAD CASES
# Every check of the project must refuse its bad case in tests/cases.
check-tests: $(B)/3_global.odb
	if cd $(ROOT) && tclsh scripts/vt_mix.tcl tests/cases/vt_mix_over.v > $(B)/vt_mix_over.log; then exit 1; fi
	grep -q "SLVT share over the limit" $(B)/vt_mix_over.log
	if $(TOOL_ENV) CHECK_DB=$(BUILD)/3_global.odb $(OPENROAD) tests/cases/floorplan_rotated_macro.tcl \
	  > $(B)/floorplan_rotated_macro.log 2>&1; then exit 1; fi
	grep -q "u_bank3.u_lvt.u_ram is turned a quarter" $(B)/floorplan_rotated_macro.log
	if $(TOOL_ENV) CHECK_DB=$(BUILD)/3_global.odb MODE=func SDC=tests/cases/sdc_unmatched.sdc $(OPENROAD) \
	  scripts/sdc_check.tcl > $(B)/sdc_unmatched.log 2>&1; then exit 1; fi
	grep -q "get_ports st8_valid' matches nothing" $(B)/sdc_unmatched.log
	if $(TOOL_ENV) CHECK_DB=$(BUILD)/3_global.odb MODE=func SDC=tests/cases/sdc_unconstrained.sdc $(OPENROAD) \
	  scripts/sdc_check.tcl > $(B)/sdc_unconstrained.log 2>&1; then exit 1; fi
	grep -q "output tr_valid has no output delay" $(B)/sdc_unconstrained.log
	if $(TOOL_ENV) CHECK_DB=$(BUILD)/3_global.odb $(OPENROAD) tests/cases/floorplan_broken_chain.tcl \
	  > $(B)/floorplan_broken_chain.log 2>&1; then exit 1; fi
	grep -q "floorplan check: FAIL chain [0-9]* forks or breaks" $(B)/floorplan_broken_chain.log
	if $(TOOL_ENV) CHECK_DB=$(BUILD)/3_global.odb $(OPENROAD) tests/cases/floorplan_ring_chain_end.tcl \
	  > $(B)/floorplan_ring_chain_end.log 2>&1; then exit 1; fi
	grep -q "floorplan check: FAIL chain 0 starts on the ring flop" $(B)/floorplan_ring_chain_end.log
	if $(TOOL_ENV) CHECK_DB=$(BUILD)/3_global.odb $(OPENROAD) tests/cases/floorplan_missing_lockup.tcl \
	  > $(B)/floorplan_missing_lockup.log 2>&1; then exit 1; fi
	grep -q "floorplan check: FAIL chain 0 passes from the core flop .* through 0 lockup latches" \
	  $(B)/floorplan_missing_lockup.log
	if cd $(ROOT) && tclsh scripts/open_items.tcl tests/cases/own_check_unlisted.txt tests/cases/own_check_pending \
	  > $(B)/own_check_unlisted.log; then exit 1; fi
	grep -q "open items: FAIL own check scan_shift failed and has no row" $(B)/own_check_unlisted.log
	if $(TOOL_ENV) CHECK_DB=$(BUILD)/3_global.odb STAGE=4_1_cts CORNERS=slow DELAY_CELL_BOUND=0 $(OPENROAD) \
	  tests/cases/stage_check_delay_cell.tcl > $(B)/stage_check_delay_cell.log 2>&1; then exit 1; fi
	grep -q "stage check: 4_1_cts func SS delay cells (HB1xp67 to HB4xp67): 1 (bound at most 0, .*) FAIL" \
	  $(B)/stage_check_delay_cell.log

# The patch must refuse a register list whose logic the RTL change leaves alone.
change-tests: $(B)/1_synth.v
	if cd $(ROOT) && $(PYTHON_EXE) scripts/eco_patch.py $(BUILD)/1_synth.v $(BUILD)/1_synth.v flow/eco_registers.txt \
	  $(B)/change_unchanged.tcl > $(B)/change_unchanged.log 2>&1; then exit 1; fi
	grep "eco patch: no register of the list changed" $(B)/change_unchanged.log

# SIGN-OFF
# The build to GDS, the project's own checks on the final layout and the sign-off command. Every part runs, and the
# target fails at the end if any part failed. An own check that fails must stand in signoff/pending under its name.
# The own checks run beside the sign-off command on OWN_THREADS of their own, so give the command that many fewer
# jobs than the machine has cores.
SIGNOFF_OUT ?= build/signoff/dtf
SIGNOFF_JOBS ?= $(THREADS)
SIGNOFF_FLAGS ?=
OWN_THREADS ?= 4
signoff: final
	status=0; \
	$(MAKE) -f $(ROOT)/flow/Makefile own-checks THREADS=$(OWN_THREADS) > $(B)/own_checks.log 2>&1 & own=$$!; \
	cd $(ROOT) && signoff run signoff/dtf.toml --out $(SIGNOFF_OUT) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	wait $$own || status=1; \
	cat $(B)/own_checks.log; \
	exit $$status

own-checks: $(B)/6_final.odb
	rm -f $(B)/own_checks.txt
	for check in $(OWN_CHECKS); do \
	  if $(MAKE) -f $(ROOT)/flow/Makefile own-$$check > $(B)/own_$$check.log 2>&1; then result=PASS; else result=FAIL; fi; \
	  echo "$$check $$result" >> $(B)/own_checks.txt; \
	done
	cat $(B)/own_checks.txt
	cd $(ROOT) && tclsh scripts/open_items.tcl $(B)/own_checks.txt signoff/pending

own-scan_shift: $(B)/6_final.odb
	cd $(ROOT) && tclsh scripts/scan_shift_sim.tcl $(B)/6_final.v $(B)/scan_shift $(THREADS)

# A chain broken in the final netlist must fail the scan shift simulation.
own-scan_shift_broken_chain: $(B)/6_final.odb
	$(TOOL_ENV) CHECK_DB=$(BUILD)/6_final.odb NETLIST=$(BUILD)/scan_broken_chain.v $(OPENROAD) \
	  tests/cases/scan_broken_chain.tcl
	if cd $(ROOT) && tclsh scripts/scan_shift_sim.tcl $(B)/scan_broken_chain.v $(B)/scan_broken_chain $(THREADS) \
	  > $(B)/scan_broken_chain.log 2>&1; then exit 1; fi
	grep "scan shift: FAIL chain" $(B)/scan_broken_chain.log

own-xcheck: $(B)/6_final.odb
	cd $(ROOT) && $(MAKE) xcheck NETLIST=$(BUILD)/6_final.v

# The bench with the timestamp counter preloaded near its wrap; RTL only, so it needs no layout.
own-stamp_wrap:
	cd $(ROOT) && $(MAKE) wrap

own-vt_mix: $(B)/6_final.odb
	tclsh $(ROOT)/scripts/vt_mix.tcl $(B)/6_final.v

own-floorplan: $(B)/6_final.odb
	$(TOOL_ENV) CHECK_DB=$(BUILD)/6_final.odb FINAL_LAYOUT=1 $(OPENROAD) scripts/floorplan_check.tcl

# The tree at every pin, in each mode and corner. The constraints set no clock slew limit, so the figures are
# recorded and not judged.
own-clock_tree: $(B)/6_final.odb
	for mode in $(MODES); do for corner in slow fast; do \
	  $(TOOL_ENV) MODE=$$mode STAGE=6_final CORNERS=$$corner $(OPENROAD) scripts/clock_tree_report.tcl \
	    > $(B)/6_final_clock_tree_$${mode}_$$corner.log 2>&1 || { tail -20 $(B)/6_final_clock_tree_$${mode}_$$corner.log; exit 1; }; \
	  grep "^clock tree" $(B)/6_final_clock_tree_$${mode}_$$corner.log || exit 1; \
	done; done

clean:
	rm -rf $(B)

FORCE:

.DELETE_ON_ERROR:

# HAND-OFF VIEWS
# From the final database and GDS in VIEWS_FROM and the sign-off run in SIGNOFF_OUT that judged them: GDS, abstract,
# timing models of function mode at SS and FF, netlists with and without the physical-only cells, parasitics and
# constraints of every sign-off corner, and the scan chain list. Each view is read back by the tool that takes it, and
# the target fails when one is refused.
VIEWS_FROM ?= $(B)
VIEWS ?= build/views
V := $(ROOT)/$(VIEWS)
SO := $(if $(filter /%,$(SIGNOFF_OUT)),$(SIGNOFF_OUT),$(ROOT)/$(SIGNOFF_OUT))
VIEW_MODES := func shift bist
VIEW_CORNERS = $(sort $(basename $(notdir $(wildcard $(SO)/parasitics/*.spef))))
VIEW_ENV := cd $(ROOT) && BUILD=$(BUILD) THREADS=1 CORNERS=slow TMPDIR=/tmp
VIEW_CHECKS := $(addprefix $(ROOT)/scripts/,views_check_abstract.tcl views_check_netlist.tcl views_check_spef.tcl \
  views_check_sdc.tcl views_check_chains.tcl views_check_gds.py)
VIEW_FILES = $(addprefix $(V)/,dtf.gds dtf.lef dtf_pins.txt dtf.v dtf_physical.v dtf_scan_chains.txt dtf_func_SS.lib \
  dtf_func_FF.lib $(foreach corner,$(VIEW_CORNERS),dtf_$(corner).spef \
  $(foreach mode,$(VIEW_MODES),dtf_$(mode)_$(corner).sdc)))
CORNER_SS := slow
CORNER_FF := fast

.PHONY: views views-tests
views: $(V)/views.txt

# The parasitics and constraints are sign-off's, so its run must have judged this very database.
$(V)/work/source.txt: $(VIEWS_FROM)/6_final.odb $(SO)/report.json
	@mkdir -p $(@D)
	@test -n "$(VIEW_CORNERS)" || { echo "views: no parasitics in $(SO)/parasitics, run make signoff first"; exit 1; }
	grep -o '"[^"]*6_final.odb": "[0-9a-f]*"' $(SO)/report.json | grep -q "$$(sha256sum < $< | cut -c1-64)" \
	  || { echo "views: $(SO) judged another database than $<"; exit 1; }
	echo "$< judged by $(SO), corners $(VIEW_CORNERS)" > $@

$(V)/dtf.gds: $(VIEWS_FROM)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(V)/dtf.lef $(V)/dtf_pins.txt $(V)/dtf.v $(V)/dtf_physical.v $(V)/dtf_scan_chains.txt $(V)/work/block.txt &: \
    $(VIEWS_FROM)/6_final.odb $(ROOT)/flow/views.tcl $(ROOT)/scripts/scan_chains.tcl
	@mkdir -p $(V)/work
	$(VIEW_ENV) VIEWS=$(V) VIEWS_DB=$< $(OPENROAD) flow/views.tcl > $(V)/work/views.log 2>&1 \
	  || { tail -20 $(V)/work/views.log; exit 1; }

$(V)/dtf_func_%.lib: $(VIEWS_FROM)/6_final.odb $(SO)/parasitics/%.spef $(V)/work/source.txt $(SDC_FILES) $(SETUP) \
    $(ROOT)/flow/timing_model.tcl
	cd $(ROOT) && BUILD=$(BUILD) THREADS=1 TMPDIR=/tmp CORNERS=$(CORNER_$*) VIEW_CORNER=$* VIEWS=$(V) VIEWS_DB=$< \
	  SPEF=$(SO)/parasitics/$*.spef $(OPENROAD) flow/timing_model.tcl > $(V)/work/dtf_func_$*.log 2>&1 \
	  || { tail -20 $(V)/work/dtf_func_$*.log; exit 1; }

$(V)/dtf_%.spef: $(SO)/parasitics/%.spef $(V)/work/source.txt
	cp $< $@

define view_constraints
$(V)/dtf_$(1)_$(2).sdc: $(SO)/timing/$(1)/$(2)/effective.sdc $(V)/dtf.v $(V)/work/source.txt $(ROOT)/flow/views_sdc.tcl
	$(VIEW_ENV) NETLIST=$(V)/dtf.v SIGNOFF_SDC=$$< VIEW_SDC=$$@ $(OPENROAD) flow/views_sdc.tcl \
	  > $(V)/work/dtf_$(1)_$(2).sdc.log 2>&1 || { tail -20 $(V)/work/dtf_$(1)_$(2).sdc.log; exit 1; }
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_constraints,$(mode),$(corner)))))

# READ-BACK CHECKS
# Every check runs, each into its own log in the work folder, and the target fails at the end if any failed.
view_check = if $(VIEW_ENV) $(2) > $(V)/work/check_$(1).log 2>&1; then echo "$(1) PASS" >> $@.new; \
  else echo "$(1) FAIL" >> $@.new; fi
VIEW_SPEFS = $(foreach corner,$(VIEW_CORNERS),$(V)/dtf_$(corner).spef)

$(V)/views.txt: $(VIEW_FILES) $(VIEW_CHECKS)
	rm -f $@.new
	$(call view_check,gds,$(PYTHON_EXE) scripts/views_check_gds.py $(V)/dtf.gds $(V)/work/block.txt)
	$(call view_check,abstract,LEF=$(V)/dtf.lef PIN_MAP=$(V)/dtf_pins.txt SLOW_LIB=$(V)/dtf_func_SS.lib \
	  FAST_LIB=$(V)/dtf_func_FF.lib MODEL_SDCS="$(V)/work/dtf_func_SS.sdc $(V)/work/dtf_func_FF.sdc" \
	  BLOCK_RECORD=$(V)/work/block.txt $(OPENROAD) scripts/views_check_abstract.tcl)
	$(call view_check,netlist,NETLIST=$(V)/dtf.v BLOCK_RECORD=$(V)/work/block.txt \
	  $(OPENROAD) scripts/views_check_netlist.tcl)
	$(call view_check,netlist_physical,NETLIST=$(V)/dtf_physical.v PHYSICAL=1 BLOCK_RECORD=$(V)/work/block.txt \
	  $(OPENROAD) scripts/views_check_netlist.tcl)
	$(call view_check,parasitics,NETLIST=$(V)/dtf.v SPEF_FILES="$(VIEW_SPEFS)" $(OPENROAD) scripts/views_check_spef.tcl)
	$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(call view_check,constraints_$(mode)_$(corner),\
	  NETLIST=$(V)/dtf.v MODE=$(mode) SDC=$(V)/dtf_$(mode)_$(corner).sdc $(OPENROAD) scripts/views_check_sdc.tcl);))
	$(call view_check,chains,NETLIST=$(V)/dtf.v CHAIN_FILE=$(V)/dtf_scan_chains.txt \
	  $(OPENROAD) scripts/views_check_chains.tcl)
	cat $@.new
	if grep -q FAIL $@.new; then exit 1; fi
	mv $@.new $@

# BAD VIEWS
# Each read-back check must refuse its bad case in tests/cases, made from a good view.
VIEW_BAD := $(V)/bad
views-tests: $(V)/views.txt
	mkdir -p $(VIEW_BAD)
	tclsh $(ROOT)/tests/cases/views_gds_cut.tcl $(V)/dtf.gds $(VIEW_BAD)/dtf.gds
	if $(VIEW_ENV) $(PYTHON_EXE) scripts/views_check_gds.py $(VIEW_BAD)/dtf.gds $(V)/work/block.txt \
	  > $(VIEW_BAD)/gds.log 2>&1; then exit 1; fi
	grep "gds check: FAIL .* cannot be read" $(VIEW_BAD)/gds.log
	tclsh $(ROOT)/tests/cases/views_lef_notch.tcl $(V)/dtf.lef $(VIEW_BAD)/dtf.lef
	if $(VIEW_ENV) LEF=$(VIEW_BAD)/dtf.lef PIN_MAP=$(V)/dtf_pins.txt SLOW_LIB=$(V)/dtf_func_SS.lib \
	  FAST_LIB=$(V)/dtf_func_FF.lib MODEL_SDCS="$(V)/work/dtf_func_SS.sdc $(V)/work/dtf_func_FF.sdc" \
	  BLOCK_RECORD=$(V)/work/block.txt $(OPENROAD) scripts/views_check_abstract.tcl > $(VIEW_BAD)/lef.log 2>&1; \
	  then exit 1; fi
	grep "abstract check: FAIL obstruction on M5 .* reaches into the notch" $(VIEW_BAD)/lef.log
	tclsh $(ROOT)/tests/cases/views_liberty_slow_fast.tcl $(V)/dtf_func_SS.lib dtf_func_FF $(VIEW_BAD)/dtf_func_FF.lib
	if $(VIEW_ENV) LEF=$(V)/dtf.lef PIN_MAP=$(V)/dtf_pins.txt SLOW_LIB=$(V)/dtf_func_SS.lib \
	  FAST_LIB=$(VIEW_BAD)/dtf_func_FF.lib MODEL_SDCS="$(V)/work/dtf_func_SS.sdc constraints/dtf_common.sdc" \
	  BLOCK_RECORD=$(V)/work/block.txt $(OPENROAD) scripts/views_check_abstract.tcl > $(VIEW_BAD)/liberty.log 2>&1; \
	  then exit 1; fi
	grep "abstract check: FAIL constraints/dtf_common.sdc sets a driving cell" $(VIEW_BAD)/liberty.log
	grep -m1 "abstract check: FAIL output .* at the fast corner, not before" $(VIEW_BAD)/liberty.log
	tclsh $(ROOT)/tests/cases/views_netlist_cell.tcl $(V)/dtf.v $(VIEW_BAD)/dtf.v
	if $(VIEW_ENV) NETLIST=$(VIEW_BAD)/dtf.v BLOCK_RECORD=$(V)/work/block.txt $(OPENROAD) \
	  scripts/views_check_netlist.tcl > $(VIEW_BAD)/netlist.log 2>&1; then exit 1; fi
	grep "ORD-2013.* LEF master BUFx[0-9a-z]*_ASAP7_75t_UNKNOWN not found" $(VIEW_BAD)/netlist.log
	tclsh $(ROOT)/tests/cases/views_spef_net.tcl $(firstword $(VIEW_SPEFS)) $(VIEW_BAD)/dtf.spef
	if $(VIEW_ENV) NETLIST=$(V)/dtf.v SPEF_FILES=$(VIEW_BAD)/dtf.spef $(OPENROAD) scripts/views_check_spef.tcl \
	  > $(VIEW_BAD)/spef.log 2>&1; then exit 1; fi
	grep "parasitics check: FAIL dtf: 1 loaded nets without parasitics" $(VIEW_BAD)/spef.log
	if $(VIEW_ENV) NETLIST=$(V)/dtf.v MODE=func SDC=tests/cases/views_sdc_ns.sdc $(OPENROAD) \
	  scripts/views_check_sdc.tcl > $(VIEW_BAD)/sdc.log 2>&1; then exit 1; fi
	grep "constraints check: FAIL clock clk has a period of 0.941 ps in func" $(VIEW_BAD)/sdc.log
	tclsh $(ROOT)/tests/cases/views_chain_swap.tcl $(V)/dtf_scan_chains.txt $(VIEW_BAD)/dtf_scan_chains.txt
	if $(VIEW_ENV) NETLIST=$(V)/dtf.v CHAIN_FILE=$(VIEW_BAD)/dtf_scan_chains.txt $(OPENROAD) \
	  scripts/views_check_chains.tcl > $(VIEW_BAD)/chains.log 2>&1; then exit 1; fi
	grep -m1 "chain check: FAIL chain 5: .* takes its data from" $(VIEW_BAD)/chains.log
	rm -rf $(VIEW_BAD)
	@echo "views: every read-back check refused its bad case"
