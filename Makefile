TOP = nyeri_tse
THREADS ?= 8
PYTHON ?= python3

BUILD = build
SYN = $(BUILD)/syn
PNR = $(BUILD)/pnr
EQ = $(BUILD)/equivalence
BENCH = $(BUILD)/bench
CHECKS = $(BUILD)/signoff

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
SDC_HELPER_DIR = /opt/signoff
SIGNOFF = signoff run signoff/$(TOP).toml -j $(THREADS)

comma := ,
empty :=
space := $(empty) $(empty)

# DESIGN
design = $(shell $(PYTHON) -c 'import json, sys; value = json.load(open("design.json"))$1; print(" ".join(value) if isinstance(value, list) else value)')
RTL_FILES := $(call design,["files"])
BENCH_TOP := $(call design,["bench"]["top"])
BENCH_FILES := $(call design,["bench"]["files"])
CLK_PERIOD_NS := $(call design,["clocks"][0]["period_ns"])
CELL_MODELS := $(sort $(wildcard tb/models/*.v))
MACRO_LIBS = $(foreach macro,fakeram7_256x256 fakeram_256x128 fakeram_256x64,$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

SDC_FUNC = constraints/$(TOP)_func.sdc
SDC_SHIFT = constraints/$(TOP)_shift.sdc
FLOW_COMMON = flow/settings.tcl flow/kit.tcl $(wildcard flow/timing.tcl)

include tools/tools.mk

.PHONY: all rtl-check synth floorplan pdn place cts route final equivalence early bench ci ci-function floorplan-check signoff clean FORCE
.DELETE_ON_ERROR:
.DEFAULT_GOAL := all

all: final equivalence

# CONTENT STAMPS
# $(call stamp,FILE,INPUTS,WORDS) rewrites FILE only when the content of an
# input or one of the words changes, so that a stage behind it redoes exactly then.
define stamp
	@mkdir -p $(dir $1)
	@{ echo '$(strip $3)'; \
	  for file in $2; do \
	    test -f "$$file" || { echo "missing input $$file" >&2; exit 1; }; \
	    printf '%s  %s\n' "$$(sha256sum < "$$file" | cut -d' ' -f1)" "$$file"; \
	  done; } > $1.new
	@if cmp -s $1.new $1; then rm -f $1.new; else mv $1.new $1; echo "$(notdir $1): inputs changed"; fi
endef

# RTL
rtl-check:
	@for file in rtl/*.sv; do \
	  case " $(RTL_FILES) " in *" $$file "*) ;; *) echo "$$file is not listed in design.json" >&2; exit 1;; esac; \
	done
	$(call lint,$(RTL_FILES))

# SYNTHESIS
$(SYN)/inputs.sha: FORCE
	$(call stamp,$@,design.json $(RTL_FILES) $(SDC_FUNC) tools/synth.tcl tools/tools.mk,$(SYNTHESIS_VERSION))

$(SYN)/$(TOP).v: $(SYN)/inputs.sha
	rm -rf $(SYN)/stages
	$(call synthesize,$(SYN),$(SDC_FUNC),$(RTL_FILES)) > $(SYN)/synth.log 2>&1 || { tail -20 $(SYN)/synth.log; exit 1; }
	@grep -h "FLOW-040\|PROOF-001" $(SYN)/synth.log

synth: $(SYN)/$(TOP).v

# LAYOUT
# $(call layout_stage,SCRIPT,INPUT_DB): every stage script reads the same
# variables and writes OUT as .odb with a .def beside it.
define layout_stage
	@mkdir -p $(PNR)
	BUILD_DIR=$(PNR) NETLIST=$(SYN)/$(TOP).v IN_DB=$2 OUT=$@ \
	SDC_FUNC=$(SDC_FUNC) SDC_SHIFT=$(SDC_SHIFT) THREADS=$(THREADS) \
		$(call place_and_route,$1,$(basename $@).log) > /dev/null || { tail -20 $(basename $@).log; exit 1; }
endef

$(PNR)/2_1_floorplan.sha: $(SYN)/$(TOP).v FORCE
	$(call stamp,$@,$(SYN)/$(TOP).v flow/floorplan.tcl $(FLOW_COMMON),$(ROUTER_VERSION))

$(PNR)/2_1_floorplan.odb: $(PNR)/2_1_floorplan.sha
	$(call layout_stage,flow/floorplan.tcl,)

$(PNR)/2_2_pdn.sha: $(PNR)/2_1_floorplan.odb FORCE
	$(call stamp,$@,$(PNR)/2_1_floorplan.odb flow/pdn.tcl $(FLOW_COMMON),$(ROUTER_VERSION))

$(PNR)/2_2_pdn.odb: $(PNR)/2_2_pdn.sha
	$(call layout_stage,flow/pdn.tcl,$(PNR)/2_1_floorplan.odb)

$(PNR)/3_place.sha: $(PNR)/2_2_pdn.odb FORCE
	$(call stamp,$@,$(PNR)/2_2_pdn.odb flow/place.tcl $(wildcard flow/scan*.tcl) $(FLOW_COMMON) $(SDC_FUNC) $(SDC_SHIFT),$(ROUTER_VERSION))

$(PNR)/3_place.odb: $(PNR)/3_place.sha
	$(call layout_stage,flow/place.tcl,$(PNR)/2_2_pdn.odb)

$(PNR)/4_cts.sha: $(PNR)/3_place.odb FORCE
	$(call stamp,$@,$(PNR)/3_place.odb flow/cts.tcl $(FLOW_COMMON) $(SDC_FUNC) $(SDC_SHIFT),$(ROUTER_VERSION))

$(PNR)/4_cts.odb: $(PNR)/4_cts.sha
	$(call layout_stage,flow/cts.tcl,$(PNR)/3_place.odb)

$(PNR)/5_route.sha: $(PNR)/4_cts.odb FORCE
	$(call stamp,$@,$(PNR)/4_cts.odb flow/route.tcl $(FLOW_COMMON) $(SDC_FUNC) $(SDC_SHIFT),$(ROUTER_VERSION))

$(PNR)/5_route.odb: $(PNR)/5_route.sha
	$(call layout_stage,flow/route.tcl,$(PNR)/4_cts.odb)

$(PNR)/6_final.sha: $(PNR)/5_route.odb FORCE
	$(call stamp,$@,$(PNR)/5_route.odb flow/final.tcl $(FLOW_COMMON) $(SDC_FUNC) $(SDC_SHIFT),$(ROUTER_VERSION))

$(PNR)/6_final.odb: $(PNR)/6_final.sha
	$(call layout_stage,flow/final.tcl,$(PNR)/5_route.odb)

floorplan: $(PNR)/2_1_floorplan.odb
pdn: $(PNR)/2_2_pdn.odb
place: $(PNR)/3_place.odb
cts: $(PNR)/4_cts.odb
route: $(PNR)/5_route.odb
final: $(PNR)/6_final.odb

# EQUIVALENCE
# The placed netlist, with scan stitched, against the RTL
$(PNR)/3_place.v: $(PNR)/3_place.odb
	IN_DB=$< OUT=$@ $(call place_and_route,tools/netlist.tcl,$(PNR)/3_place_netlist.log) > /dev/null

$(EQ)/inputs.sha: $(PNR)/3_place.v FORCE
	$(call stamp,$@,$(RTL_FILES) $(PNR)/3_place.v $(SYN)/$(TOP).v $(EQUIVALENCE_FILES),$(EQUIVALENCE_VERSION))

$(EQ)/report.json: $(EQ)/inputs.sha
	$(call equivalence_inputs,$(EQ),$(PNR)/3_place.v,$(SYN)/stages,$(RTL_FILES))
	$(call equivalence,$(EQ)) || { tail -20 $(EQ)/run.log; exit 1; }
	@grep -h "Verdict" $(EQ)/run.log

equivalence: $(EQ)/report.json

# EARLY SIGN-OFF
early: $(PNR)/3_place.odb
	$(SIGNOFF) --early $(PNR)/3_place.def --out $(CHECKS)/$(TOP).early

# BENCH
bench:
	@mkdir -p $(BENCH)
	@$(PYTHON) -c 'import json; [print(run) for run in json.load(open("design.json"))["bench"]["plusargs"]]' > $(BENCH)/runs.txt
	@number=0; while read -r plusargs; do \
	  number=$$((number + 1)); log=$(BENCH)/run$$number.log; \
	  echo "bench $$plusargs"; \
	  $(call simulate,$(BENCH_TOP),$(BENCH_FILES) $(RTL_FILES) $(CELL_MODELS),$$plusargs,$$log) \
	    || { tail -20 $$log; exit 1; }; \
	  tail -n 1 $$log | grep -qx 'BENCH PASS' || { tail -20 $$log; exit 1; }; \
	done < $(BENCH)/runs.txt

# CONTINUOUS INTEGRATION
ci-function:
	$(SIGNOFF) --only lock,design,bench --out $(CHECKS)/$(TOP).function

floorplan-check: place
	$(PYTHON) scripts/check_floorplan.py --floorplan $(PNR)/2_1_floorplan.def --placed $(PNR)/3_place.def

ci: ci-function synth place equivalence early floorplan-check

# SIGN-OFF
signoff: final equivalence
	$(SIGNOFF)

clean:
	rm -rf $(SYN) $(PNR) $(EQ) $(BENCH)

FORCE:
