ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BUILD ?= build/flow/dtf
THREADS ?= 8
NUM_RANGES ?=
ABC_SCRIPT ?= $(FLOW_HOME)/scripts/abc_speed.script
RTL_FILES ?= $(patsubst $(ROOT)/%,%,$(sort $(wildcard $(ROOT)/rtl/*.sv)))

B := $(ROOT)/$(BUILD)
TOOL_ENV := cd $(ROOT) && BUILD=$(BUILD) THREADS=$(THREADS) TMPDIR=/tmp
OPENROAD := openroad -no_init -no_splash -exit
SDC_FILES := $(wildcard $(ROOT)/constraints/*.sdc)
SETUP := $(ROOT)/flow/setup.tcl

.PHONY: synth floorplan global place ci-flow checks check-tests clean FORCE
synth: $(B)/1_synth.v
floorplan: $(B)/2_floorplan.odb
global: $(B)/3_global.odb
place: $(B)/3_place.odb $(B)/3_place.reports $(B)/3_place.png
ci-flow: $(B)/3_global.odb checks check-tests

# STAGE FINGERPRINTS
# Each stage depends on a hash of its inputs' content, which is rewritten only when it changes, so a stage runs again
# only when one of its inputs changed.
define fingerprint
	@mkdir -p $(@D)
	@{ cd $(ROOT) && sha256sum $(patsubst $(ROOT)/%,%,$(1)); echo "$(2)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(B)/1_synth.hash: FORCE
	$(call fingerprint,$(addprefix $(ROOT)/,$(filter-out /%,$(RTL_FILES))) $(filter /%,$(RTL_FILES)) $(ROOT)/flow/synth.tcl,NUM_RANGES=$(NUM_RANGES) ABC_SCRIPT=$(ABC_SCRIPT))

$(B)/2_floorplan.hash: $(B)/1_synth.v FORCE
	$(call fingerprint,$(B)/1_synth.v $(SETUP) $(addprefix $(ROOT)/flow/,floorplan.tcl macros.tcl pins.tcl power.tcl) $(ROOT)/scripts/scan_swap.tcl,)

$(B)/3_global.hash: $(B)/2_floorplan.odb FORCE
	$(call fingerprint,$(B)/2_floorplan.odb $(SETUP) $(SDC_FILES) $(ROOT)/flow/global_place.tcl,)

$(B)/3_place.hash: $(B)/3_global.odb FORCE
	$(call fingerprint,$(B)/3_global.odb $(SETUP) $(SDC_FILES) $(ROOT)/flow/detail_place.tcl,)

# STAGES
$(B)/1_synth.v: $(B)/1_synth.hash
	$(TOOL_ENV) SYNTH_DIR=$(BUILD) RTL_FILES="$(RTL_FILES)" SYNTH_PARAMETERS="$(if $(NUM_RANGES),NUM_RANGES $(NUM_RANGES))" \
	  ABC_SCRIPT=$(ABC_SCRIPT) CLOCK_PERIOD_PS=941 yosys -c flow/synth.tcl > $(B)/1_synth.log 2>&1 \
	  || { tail -20 $(B)/1_synth.log; exit 1; }
	tclsh $(ROOT)/scripts/vt_mix.tcl $@ > $(B)/1_synth.vt_mix || { cat $(B)/1_synth.vt_mix; exit 1; }
	cat $(B)/1_synth.vt_mix

$(B)/2_floorplan.odb: $(B)/2_floorplan.hash
	$(TOOL_ENV) $(OPENROAD) flow/floorplan.tcl > $(B)/2_floorplan.log 2>&1 || { tail -20 $(B)/2_floorplan.log; exit 1; }

$(B)/3_global.odb: $(B)/3_global.hash
	$(TOOL_ENV) $(OPENROAD) flow/global_place.tcl > $(B)/3_global.log 2>&1 || { tail -20 $(B)/3_global.log; exit 1; }

$(B)/3_place.odb: $(B)/3_place.hash
	$(TOOL_ENV) $(OPENROAD) flow/detail_place.tcl > $(B)/3_place.log 2>&1 || { tail -20 $(B)/3_place.log; exit 1; }
	tclsh $(ROOT)/scripts/vt_mix.tcl $(B)/3_place.v > $(B)/3_place.vt_mix || { cat $(B)/3_place.vt_mix; exit 1; }
	cat $(B)/3_place.vt_mix

# REPORTS AND CHECKS
MODES := func bist shift
$(B)/3_place.reports: $(B)/3_place.odb $(SDC_FILES) $(ROOT)/flow/timing_report.tcl
	for mode in $(MODES); do \
	  $(TOOL_ENV) MODE=$$mode STAGE=3_place CORNERS=slow $(OPENROAD) flow/timing_report.tcl \
	    > $(B)/3_place_$$mode.timing.log 2>&1 || { tail -20 $(B)/3_place_$$mode.timing.log; exit 1; }; \
	done
	touch $@

$(B)/3_place.png: $(B)/3_place.odb $(ROOT)/flow/picture.tcl
	$(TOOL_ENV) STAGE=3_place QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui flow/picture.tcl \
	  > $(B)/3_place.picture.log 2>&1 || { tail -5 $(B)/3_place.picture.log; exit 1; }

checks: $(B)/3_global.odb
	for mode in $(MODES); do \
	  $(TOOL_ENV) CHECK_DB=$(BUILD)/3_global.odb MODE=$$mode $(OPENROAD) scripts/sdc_check.tcl \
	    > $(B)/sdc_check_$$mode.log 2>&1 || { grep "sdc check" $(B)/sdc_check_$$mode.log; exit 1; }; \
	  grep "sdc check" $(B)/sdc_check_$$mode.log; \
	done
	$(TOOL_ENV) CHECK_DB=$(BUILD)/3_global.odb $(OPENROAD) scripts/floorplan_check.tcl > $(B)/floorplan_check.log 2>&1 \
	  || { grep "floorplan check" $(B)/floorplan_check.log; exit 1; }
	grep "floorplan check" $(B)/floorplan_check.log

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

clean:
	rm -rf $(B)

FORCE:

.DELETE_ON_ERROR:
