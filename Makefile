TOP = nyeri_tse
THREADS ?= 8
PYTHON ?= python3

# SPEED GRADE
# GRADE=1200 builds the 1.2 GHz grade: the same block at an 833 ps compute
# period, in a build folder and sign-off configuration of its own.
GRADE ?=
ifeq ($(GRADE),)
CONFIG = $(TOP)
BUILD = build
DESIGN_JSON = design.json
else ifeq ($(GRADE),1200)
CONFIG = $(TOP)_1200
BUILD = build/1200
DESIGN_JSON = $(BUILD)/design.json
CLK_PERIOD_PS = 833
export CLK_PERIOD_PS
GRADE_SETTINGS = $(wildcard flow/grade_1200.tcl)
export GRADE_SETTINGS
else ifeq ($(GRADE),compact)
# GRADE=compact builds the compact derivative: the 1.06 GHz block in a
# smaller outline, whose floorplan and pin settings flow/compact.tcl holds.
# TRIAL=WIDTH builds a candidate outline of that die width (um) in a folder
# of its own, from the derivative's synthesis.
CONFIG = $(TOP)_compact
BUILD = build/compact$(if $(TRIAL),/trial_$(TRIAL))
SYN = build/compact/syn
DESIGN_JSON = design.json
GRADE_SETTINGS = flow/compact.tcl
export GRADE_SETTINGS
OUTLINE_WIDTH = $(TRIAL)
export OUTLINE_WIDTH
HANDOFF_TOP = $(CONFIG)
PIN_ORDER = doc/pin_order_compact.rst
else
$(error GRADE is 1200 or compact, or empty for the 1.06 GHz block)
endif

# Stamps of the grade's stages also hold its period and any trial outline,
# so that a new period or outline rebuilds them.
PERIOD_WORDS = $(if $(CLK_PERIOD_PS),clk period $(CLK_PERIOD_PS) ps)
GRADE_WORDS = $(PERIOD_WORDS) $(if $(TRIAL),outline width $(TRIAL) um)

SYN ?= $(BUILD)/syn
HANDOFF_TOP ?= $(TOP)
PIN_ORDER ?= doc/pin_order.rst
PNR = $(BUILD)/pnr
EQ = $(BUILD)/equivalence
BENCH = $(BUILD)/bench
CHECKS = $(BUILD)/signoff
OWN = $(BUILD)/checks
VIEWS = $(BUILD)/views
HANDOFF = $(BUILD)/handoff

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
SDC_HELPER_DIR = /opt/signoff
SIGNOFF_FLAGS ?=
SIGNOFF = signoff run signoff/$(CONFIG).toml -j $(THREADS) $(SIGNOFF_FLAGS)
KLAYOUT_VERSION = $(shell $(PYTHON) -c 'import klayout; print(klayout.__version__)')

comma := ,
empty :=
space := $(empty) $(empty)

# DESIGN
design = $(shell $(PYTHON) -c 'import json, sys; value = json.load(open("design.json"))$1; print(" ".join(value) if isinstance(value, list) else value)')
RTL_FILES := $(call design,["files"])
BENCH_TOP := $(call design,["bench"]["top"])
BENCH_FILES := $(call design,["bench"]["files"])
CLK_PERIOD_NS := $(if $(CLK_PERIOD_PS),$(shell $(PYTHON) -c 'print($(CLK_PERIOD_PS) / 1000)'),$(call design,["clocks"][0]["period_ns"]))
CELL_MODELS := $(sort $(wildcard tb/models/*.v))
MACRO_LIBS = $(foreach macro,fakeram7_256x256 fakeram_256x128 fakeram_256x64,$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

SDC_FUNC = constraints/$(TOP)_func.sdc
SDC_SHIFT = constraints/$(TOP)_shift.sdc
FLOW_COMMON = flow/settings.tcl flow/kit.tcl $(wildcard flow/timing.tcl) $(GRADE_SETTINGS)

include tools/tools.mk

.PHONY: global-route ci-layouts signoff-grade ci-layout path-classes reports slvt-kept power endpoints paths leakage feed-pitch ci-scan all rtl-check synth floorplan pdn place cts route eco recover final gds views picture checks handoff equivalence early bench ci ci-function floorplan-check signoff clean FORCE
.DELETE_ON_ERROR:
.DEFAULT_GOAL := all

all: gds views equivalence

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

# The grade's design file differs from design.json in the compute period
# alone, which sign-off hands to every bench run.
ifneq ($(DESIGN_JSON),design.json)
$(DESIGN_JSON): design.json FORCE
	@mkdir -p $(dir $@)
	@$(PYTHON) -c 'import json, sys; design = json.load(open("design.json")); \
	  design["clocks"][0].update(period_ns=$(CLK_PERIOD_NS), target_ns=$(CLK_PERIOD_NS)); \
	  text = json.dumps(design, indent=2) + "\n"; \
	  old = open(sys.argv[1]).read() if __import__("os").path.exists(sys.argv[1]) else None; \
	  old == text or open(sys.argv[1], "w").write(text)' $@
endif

# RTL
rtl-check:
	@for file in rtl/*.sv; do \
	  case " $(RTL_FILES) " in *" $$file "*) ;; *) echo "$$file is not listed in design.json" >&2; exit 1;; esac; \
	done
	$(call lint,$(RTL_FILES))

# SYNTHESIS
$(SYN)/inputs.sha: FORCE
	$(call stamp,$@,$(RTL_FILES) $(SDC_FUNC) tools/synth.tcl tools/tools.mk,$(SYNTHESIS_VERSION) $(PERIOD_WORDS))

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
	SDC_FUNC=$(SDC_FUNC) SDC_SHIFT=$(SDC_SHIFT) THREADS=$(THREADS) EXTRACTOR="$(EXTRACTOR)" \
		$(call place_and_route,$1,$(basename $@).log) > /dev/null || { tail -20 $(basename $@).log; exit 1; }
endef

# $(call recover_phase,PHASE,INPUT_DB,OUTPUT_DB)
define recover_phase
	BUILD_DIR=$(PNR) NETLIST=$(SYN)/$(TOP).v IN_DB=$2 OUT=$3 RECOVER_PHASE=$1 \
	SDC_FUNC=$(SDC_FUNC) SDC_SHIFT=$(SDC_SHIFT) THREADS=$(THREADS) EXTRACTOR="$(EXTRACTOR)" \
		$(call place_and_route,flow/recover.tcl,$(basename $3).log) > /dev/null || { tail -20 $(basename $3).log; exit 1; }
endef

$(PNR)/2_1_floorplan.sha: $(SYN)/$(TOP).v FORCE
	$(call stamp,$@,$(SYN)/$(TOP).v flow/floorplan.tcl $(FLOW_COMMON),$(ROUTER_VERSION) $(GRADE_WORDS))

$(PNR)/2_1_floorplan.odb: $(PNR)/2_1_floorplan.sha
	$(call layout_stage,flow/floorplan.tcl,)

$(PNR)/2_2_pdn.sha: $(PNR)/2_1_floorplan.odb FORCE
	$(call stamp,$@,$(PNR)/2_1_floorplan.odb flow/pdn.tcl $(FLOW_COMMON),$(ROUTER_VERSION) $(GRADE_WORDS))

$(PNR)/2_2_pdn.odb: $(PNR)/2_2_pdn.sha
	$(call layout_stage,flow/pdn.tcl,$(PNR)/2_1_floorplan.odb)

$(PNR)/3_place.sha: $(PNR)/2_2_pdn.odb FORCE
	$(call stamp,$@,$(PNR)/2_2_pdn.odb flow/place.tcl $(wildcard flow/scan*.tcl) $(FLOW_COMMON) $(SDC_FUNC) $(SDC_SHIFT),$(ROUTER_VERSION) $(GRADE_WORDS))

$(PNR)/3_place.odb: $(PNR)/3_place.sha
	$(call layout_stage,flow/place.tcl,$(PNR)/2_2_pdn.odb)

# Stages after placement time several corners and both modes.
BACKEND_COMMON = $(FLOW_COMMON) flow/backend.tcl flow/extract.tcl $(SDC_FUNC) $(SDC_SHIFT)

$(PNR)/4_cts.sha: $(PNR)/3_place.odb FORCE
	$(call stamp,$@,$(PNR)/3_place.odb flow/cts.tcl $(BACKEND_COMMON),$(ROUTER_VERSION) $(GRADE_WORDS))

$(PNR)/4_cts.odb: $(PNR)/4_cts.sha
	$(call layout_stage,flow/cts.tcl,$(PNR)/3_place.odb)

$(PNR)/5_route.sha: $(PNR)/4_cts.odb FORCE
	$(call stamp,$@,$(PNR)/4_cts.odb flow/route.tcl $(BACKEND_COMMON),$(ROUTER_VERSION) $(GRADE_WORDS))

$(PNR)/5_route.odb: $(PNR)/5_route.sha
	$(call layout_stage,flow/route.tcl,$(PNR)/4_cts.odb)

# Global route alone, for the outline trials
$(PNR)/5_groute.sha: $(PNR)/4_cts.odb FORCE
	$(call stamp,$@,$(PNR)/4_cts.odb flow/route.tcl $(BACKEND_COMMON),$(ROUTER_VERSION) $(GRADE_WORDS))

$(PNR)/5_groute.odb: export ROUTE_UNTIL = global
$(PNR)/5_groute.odb: $(PNR)/5_groute.sha
	$(call layout_stage,flow/route.tcl,$(PNR)/4_cts.odb)

$(PNR)/5_eco.sha: $(PNR)/5_route.odb FORCE
	$(call stamp,$@,$(PNR)/5_route.odb flow/eco.tcl $(BACKEND_COMMON),$(ROUTER_VERSION) $(EXTRACTOR_VERSION) $(GRADE_WORDS))

# $(call eco_session,CORNER,INPUT_DB,OUTPUT_DB): the timing ECO with one
# corner loaded, as in {ff FF}
define eco_session
	BUILD_DIR=$(PNR) NETLIST=$(SYN)/$(TOP).v IN_DB=$2 OUT=$3 ECO_CORNERS="$1" \
	SDC_FUNC=$(SDC_FUNC) SDC_SHIFT=$(SDC_SHIFT) THREADS=$(THREADS) EXTRACTOR="$(EXTRACTOR)" \
		$(call place_and_route,flow/eco.tcl,$(basename $3).log) > /dev/null || { tail -20 $(basename $3).log; exit 1; }
endef

# The timing ECO runs in sessions of one corner each: hold at FF, then slew
# and setup at SS, where the new hold buffers' slews are judged, then hold
# at FF once more behind whatever that session changed. A session that
# finds nothing to repair passes its input on.
$(PNR)/5_eco.odb: $(PNR)/5_eco.sha
	@mkdir -p $(PNR)
	$(call eco_session,ff FF,$(PNR)/5_route.odb,$(PNR)/5_eco_ff.odb)
	$(call eco_session,ss SS,$(PNR)/5_eco_ff.odb,$(PNR)/5_eco_ss.odb)
	$(call eco_session,ff FF,$(PNR)/5_eco_ss.odb,$@)

# LEAKAGE RECOVERY
# Sessions of one corner each: cells are swapped and downsized against
# setup at SS, the nets of downsized cells are routed again, and hold is
# judged at FF. The timing ECO then repairs what the swaps disturbed, and
# sessions of their own judge setup at SS and hold at FF once more.
$(PNR)/5_recover.sha: $(PNR)/5_eco.odb FORCE
	$(call stamp,$@,$(PNR)/5_eco.odb flow/recover.tcl flow/eco.tcl $(BACKEND_COMMON),$(ROUTER_VERSION) $(EXTRACTOR_VERSION) $(GRADE_WORDS))

$(PNR)/5_recover.odb: $(PNR)/5_recover.sha
	@mkdir -p $(PNR)
	$(call recover_phase,swap,$(PNR)/5_eco.odb,$(PNR)/5_recover_swap.odb)
	$(call recover_phase,route,$(PNR)/5_recover_swap.odb,$(PNR)/5_recover_route.odb)
	$(call recover_phase,hold,$(PNR)/5_recover_route.odb,$(PNR)/5_recover_hold.odb)
	$(call eco_session,ff FF,$(PNR)/5_recover_hold.odb,$@)
	$(call recover_phase,check,$@,$(PNR)/5_recover_check.odb)
	$(call recover_phase,check_hold,$@,$(PNR)/5_recover_check_hold.odb)

# The final stage also writes the DEF, the netlist and a SPEF for each corner.
CORNERS = ss tt ff
FINAL_FILES = $(addprefix $(PNR)/6_final.,def v $(addsuffix .spef,$(CORNERS)))

$(PNR)/6_final.sha: $(PNR)/5_recover.odb FORCE
	$(call stamp,$@,$(PNR)/5_recover.odb flow/finish.tcl $(BACKEND_COMMON),$(ROUTER_VERSION) $(EXTRACTOR_VERSION) $(GRADE_WORDS))

$(PNR)/6_final.odb: $(PNR)/6_final.sha
	$(call layout_stage,flow/finish.tcl,$(PNR)/5_recover.odb)
	@for file in $(FINAL_FILES); do test -s $$file || { echo "$$file was not written" >&2; rm -f $@; exit 1; }; done

$(FINAL_FILES): $(PNR)/6_final.odb ;

# GDS
$(PNR)/%.gds.sha: $(PNR)/%.odb FORCE
	$(call stamp,$@,$(PNR)/$*.def flow/gds.py flow/settings.tcl,$(KLAYOUT_VERSION))

$(PNR)/%.gds: $(PNR)/%.gds.sha
	IN_DEF=$(PNR)/$*.def OUT=$@ $(PYTHON) flow/gds.py > $(PNR)/$*_gds.log 2>&1 || { tail -20 $(PNR)/$*_gds.log; exit 1; }
	@tail -n 1 $(PNR)/$*_gds.log

.SECONDARY: $(PNR)/6_final.gds.sha

floorplan: $(PNR)/2_1_floorplan.odb
pdn: $(PNR)/2_2_pdn.odb
place: $(PNR)/3_place.odb
cts: $(PNR)/4_cts.odb
global-route: $(PNR)/5_groute.odb
route: $(PNR)/5_route.odb
eco: $(PNR)/5_eco.odb
recover: $(PNR)/5_recover.odb
final: $(PNR)/6_final.odb
gds: $(PNR)/6_final.gds

# VIEWS
# A timing view for each corner and mode, each in a session of its own, and
# the abstract beside the slow functional one.
corner_name = $(subst ss,SS,$(subst tt,TT,$(subst ff,FF,$1)))
VIEW_LIBS = $(foreach corner,$(CORNERS),$(VIEWS)/$(TOP)_$(corner).lib)
VIEW_SHIFT_LIBS = $(foreach corner,$(CORNERS),$(VIEWS)/$(TOP)_shift_$(corner).lib)
VIEW_SHIFT_STAMPS = $(foreach corner,$(CORNERS),$(VIEWS)/shift_$(corner).sha)
VIEW_LEF = $(VIEWS)/$(TOP).lef

$(VIEWS)/%.sha: $(PNR)/6_final.odb FORCE
	$(call stamp,$@,$(PNR)/6_final.odb $(PNR)/6_final.$*.spef flow/views.tcl $(FLOW_COMMON) flow/backend.tcl $(SDC_FUNC),$(ROUTER_VERSION) $(GRADE_WORDS))

$(VIEWS)/$(TOP)_%.lib: $(VIEWS)/%.sha
	BUILD_DIR=$(VIEWS) IN_DB=$(PNR)/6_final.odb OUT=$@ MODE=func SDC=$(SDC_FUNC) SPEF_STEM=$(PNR)/6_final \
	CORNER=$(call corner_name,$*) LEF=$(if $(filter ss,$*),$(VIEW_LEF)) THREADS=$(THREADS) \
		$(call place_and_route,flow/views.tcl,$(VIEWS)/$*.log) > /dev/null || { tail -20 $(VIEWS)/$*.log; exit 1; }

# Shift-mode views (scan ports, both clocks at the shift period)
$(VIEW_SHIFT_STAMPS): $(VIEWS)/shift_%.sha: $(PNR)/6_final.odb FORCE
	$(call stamp,$@,$(PNR)/6_final.odb $(PNR)/6_final.$*.spef flow/views.tcl $(FLOW_COMMON) flow/backend.tcl $(SDC_SHIFT),$(ROUTER_VERSION) $(GRADE_WORDS))

$(VIEW_SHIFT_LIBS): $(VIEWS)/$(TOP)_shift_%.lib: $(VIEWS)/shift_%.sha
	BUILD_DIR=$(VIEWS) IN_DB=$(PNR)/6_final.odb OUT=$@ MODE=shift SDC=$(SDC_SHIFT) SPEF_STEM=$(PNR)/6_final \
	CORNER=$(call corner_name,$*) THREADS=$(THREADS) \
		$(call place_and_route,flow/views.tcl,$(VIEWS)/shift_$*.log) > /dev/null || { tail -20 $(VIEWS)/shift_$*.log; exit 1; }

$(VIEW_LEF): $(VIEWS)/$(TOP)_ss.lib
	@test -s $@ || { echo "$@ was not written" >&2; exit 1; }

views: $(VIEW_LIBS) $(VIEW_SHIFT_LIBS) $(VIEW_LEF)

.SECONDARY: $(foreach corner,$(CORNERS),$(VIEWS)/$(corner).sha) $(VIEW_SHIFT_STAMPS)

# PICTURE
# The whole layout, and a small copy for the run records.
PICTURE_SMALL ?= $(PNR)/6_final_small.png

$(PNR)/6_final.png.sha: $(PNR)/6_final.odb FORCE
	$(call stamp,$@,$(PNR)/6_final.def flow/picture.tcl flow/settings.tcl flow/kit.tcl,$(PICTURE_VERSION))

$(PNR)/6_final.png: $(PNR)/6_final.png.sha
	DEF=$(PNR)/6_final.def IMAGE=$@ $(call draw_picture,flow/picture.tcl,$(PNR)/6_final_picture.log) > /dev/null \
		|| { tail -20 $(PNR)/6_final_picture.log; exit 1; }

$(PICTURE_SMALL): $(PNR)/6_final.png
	convert $< -resize 800x -colors 64 $@

picture: $(PICTURE_SMALL)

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
early: $(PNR)/3_place.odb $(DESIGN_JSON)
	$(SIGNOFF) --early $(PNR)/3_place.def --out $(CHECKS)/$(TOP).early

# BENCH
bench: $(DESIGN_JSON)
	@mkdir -p $(BENCH)
	@$(PYTHON) -c 'import json; [print(run) for run in json.load(open("$(DESIGN_JSON)"))["bench"]["plusargs"]]' > $(BENCH)/runs.txt
	@number=0; while read -r plusargs; do \
	  number=$$((number + 1)); log=$(BENCH)/run$$number.log; \
	  echo "bench $$plusargs"; \
	  $(call simulate,$(BENCH_TOP),$(BENCH_FILES) $(RTL_FILES) $(CELL_MODELS),$$plusargs,$$log) \
	    || { tail -20 $$log; exit 1; }; \
	  tail -n 1 $$log | grep -qx 'BENCH PASS' || { tail -20 $$log; exit 1; }; \
	done < $(BENCH)/runs.txt

# CONTINUOUS INTEGRATION
# The function checks run once, on the 1.06 GHz configuration. Beside them
# run the fast grade's bench and the layout steps of each configuration,
# one after the other.
ci-function: $(DESIGN_JSON)
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out $(CHECKS)/$(TOP).function

floorplan-check: place
	@$(MAKE) --no-print-directory check-floorplan

# The scan shift runs on the placed netlist, since CI stops at placement.
ci-scan: $(PNR)/3_place.v
	$(MAKE) $(OWN)/scan.pass SCAN_NETLIST=$(PNR)/3_place.v

ci-layout: synth place equivalence early floorplan-check ci-scan

ci-layouts:
	$(MAKE) --no-print-directory -j1 bench GRADE=1200
	$(MAKE) --no-print-directory -j1 ci-layout
	$(MAKE) --no-print-directory -j1 ci-layout GRADE=1200
	$(MAKE) --no-print-directory -j1 ci-layout GRADE=compact

ci:
	$(MAKE) --no-print-directory -j2 ci-function ci-layouts

# OWN CHECKS
# Clock insertion and skew on the extracted layout, the share of SLVT cells,
# the four-state check of the RTL after reset, the register port against
# compute and control resets, and the south stream of the mask applier.
# Each check-NAME target judges the files already built and rebuilds nothing,
# so that it also runs in a copy that holds only some of the built files. The
# stamped NAME.pass targets bring their inputs up to date and then call it.
.PHONY: check-floorplan check-clock check-vt check-xcheck check-port check-south check-scan check-pins check-views check-abutment

check-floorplan:
	$(PYTHON) scripts/check_floorplan.py --floorplan $(PNR)/2_1_floorplan.def --placed $(PNR)/3_place.def

$(OWN)/clock.sha: $(PNR)/6_final.odb FORCE
	$(call stamp,$@,$(PNR)/6_final.odb $(addprefix $(PNR)/6_final.,$(addsuffix .spef,$(CORNERS))) scripts/clock_report.tcl $(FLOW_COMMON) flow/backend.tcl $(SDC_FUNC),$(ROUTER_VERSION) $(GRADE_WORDS))

# A miss that signoff/pending lists under clock_insertion is printed as
# pending and does not fail the check; any other miss does.
check-clock:
	@mkdir -p $(OWN)
	@IN_DB=$(PNR)/6_final.odb SDC_FUNC=$(SDC_FUNC) SPEF_STEM=$(PNR)/6_final \
		$(call place_and_route,scripts/clock_report.tcl,$(OWN)/clock.log) > /dev/null; \
	grep "^CLOCK" $(OWN)/clock.log; \
	if grep -q "^CLOCK PASS" $(OWN)/clock.log; then exit 0; fi; \
	grep -q "^CLOCK FAIL insertion" $(OWN)/clock.log && grep -q "^clock_insertion " signoff/pending \
	  && ! grep "^CLOCK FAIL" $(OWN)/clock.log | grep -qv "insertion\|FAIL ([0-9]*)$$" \
	  && { grep "^clock_insertion " signoff/pending | sed 's/^/CLOCK PENDING /'; exit 0; }; exit 1

$(OWN)/clock.pass: $(OWN)/clock.sha
	@rm -f $@
	@$(MAKE) --no-print-directory check-clock > $(OWN)/clock.out || { cat $(OWN)/clock.out; exit 1; }
	@cat $(OWN)/clock.out
	@grep "^CLOCK PASS\|^CLOCK PENDING" $(OWN)/clock.out > $@

$(OWN)/vt.sha: $(PNR)/6_final.odb FORCE
	$(call stamp,$@,$(PNR)/6_final.def scripts/vt_share.py,)

check-vt:
	@mkdir -p $(OWN)
	$(PYTHON) scripts/vt_share.py $(PNR)/6_final.def > $(OWN)/vt.log 2>&1 || { cat $(OWN)/vt.log; exit 1; }
	@cat $(OWN)/vt.log

$(OWN)/vt.pass: $(OWN)/vt.sha
	@$(MAKE) --no-print-directory check-vt
	@grep "^VT PASS" $(OWN)/vt.log > $@

XCHECK_TOP = nyeri_tse_xcheck_tb
XCHECK_FILES = tb/$(XCHECK_TOP).sv $(RTL_FILES) $(CELL_MODELS)

$(OWN)/xcheck.sha: FORCE
	$(call stamp,$@,$(XCHECK_FILES) tools/tools.mk,$(SIMULATOR_VERSION))

# Each reset start runs with a log of its own: the synchronizers bypassed
# in test mode, and functional resets released compute domain first and
# control domain first. xcheck.log holds their verdicts and ends with
# XCHECK PASS only when every one passes.
check-xcheck:
	@mkdir -p $(OWN)
	@rm -f $(OWN)/xcheck.log
	@status=0; \
	for reset in test_mode compute_first control_first; do \
	  log=$(OWN)/xcheck_$$reset.log; \
	  echo "xcheck +reset=$$reset"; \
	  if $(call simulate_four_state,$(XCHECK_TOP),$(XCHECK_FILES) +reset=$$reset,$$log) \
	    && grep -qx 'XCHECK PASS' $$log && ! grep -q 'XCHECK FAIL' $$log; then \
	    echo "+reset=$$reset XCHECK PASS" >> $(OWN)/xcheck.log; \
	  else \
	    grep 'XCHECK FAIL' $$log || tail -20 $$log; \
	    echo "+reset=$$reset XCHECK FAIL" >> $(OWN)/xcheck.log; \
	    status=1; \
	  fi; \
	done; \
	test $$status = 0 && echo 'XCHECK PASS' >> $(OWN)/xcheck.log; \
	cat $(OWN)/xcheck.log; \
	exit $$status

$(OWN)/xcheck.pass: $(OWN)/xcheck.sha
	@$(MAKE) --no-print-directory check-xcheck
	@grep -x 'XCHECK PASS' $(OWN)/xcheck.log > $@

# REGISTER PORT AND COMPUTE RESETS
# The port and the compute registers at the grade's period, with compute
# resets of many widths and phases around register writes and reads. Every
# access must be answered, and either performed or refused with noresp.
PORT_TOP = nyeri_tse_port_tb
PORT_FILES = tests/port/$(PORT_TOP).sv rtl/tse_regport.sv rtl/tse_csr.sv rtl/tse_reset_sync.sv rtl/tse_sync.sv \
	rtl/tse_clock_gate.sv tb/models/ICGx1_ASAP7_75t_L.v

$(OWN)/port.sha: FORCE
	$(call stamp,$@,$(PORT_FILES) tools/tools.mk,$(SIMULATOR_VERSION) clk period $(CLK_PERIOD_NS) ns)

check-port:
	@mkdir -p $(OWN)
	@rm -f $(OWN)/port.log
	$(call simulate,$(PORT_TOP),$(PORT_FILES),,$(OWN)/port.log) || { tail -20 $(OWN)/port.log; exit 1; }
	@! grep -q '^PORT FAIL' $(OWN)/port.log || { tail -20 $(OWN)/port.log; exit 1; }
	@grep '^PORT PASS' $(OWN)/port.log || { tail -20 $(OWN)/port.log; echo "PORT FAIL no verdict"; exit 1; }

$(OWN)/port.pass: $(OWN)/port.sha
	@$(MAKE) --no-print-directory check-port
	@grep '^PORT PASS' $(OWN)/port.log > $@

# SOUTH STREAM
# The mask applier at the grade's period against a reference model, with
# full-rate traffic, random and long stalls, sparse bursts that leave a bin
# waiting alone behind a stopped clock, and resets in traffic. No bin may be
# lost, duplicated, reordered or sent from before a reset.
SOUTH_TOP = nyeri_tse_south_tb
SOUTH_FILES = tests/south/$(SOUTH_TOP).sv rtl/tse_mask_applier.sv rtl/tse_reset_sync.sv rtl/tse_clock_gate.sv \
	tb/models/ICGx1_ASAP7_75t_L.v

$(OWN)/south.sha: FORCE
	$(call stamp,$@,$(SOUTH_FILES) tools/tools.mk,$(SIMULATOR_VERSION) clk period $(CLK_PERIOD_NS) ns)

check-south:
	@mkdir -p $(OWN)
	@rm -f $(OWN)/south.log
	$(call simulate,$(SOUTH_TOP),$(SOUTH_FILES),,$(OWN)/south.log) || { tail -20 $(OWN)/south.log; exit 1; }
	@! grep -q '^SOUTH FAIL' $(OWN)/south.log || { tail -20 $(OWN)/south.log; exit 1; }
	@grep '^SOUTH PASS' $(OWN)/south.log || { tail -20 $(OWN)/south.log; echo "SOUTH FAIL no verdict"; exit 1; }

$(OWN)/south.pass: $(OWN)/south.sha
	@$(MAKE) --no-print-directory check-south
	@grep '^SOUTH PASS' $(OWN)/south.log > $@

# SCAN SHIFT
# Shift through every scan chain of the routed netlist, in the order of the
# placement's chain file. SCAN_NETLIST=$(PNR)/3_place.v runs it on the
# placed netlist, which CI builds.
SCAN_TOP = nyeri_tse_scan_tb
SCAN_NETLIST = $(PNR)/6_final.v
SCAN_CHAINS = $(PNR)/3_place.scan_chains.txt

$(SCAN_CHAINS): $(PNR)/3_place.odb ;

SCAN_DIR = $(OWN)/scan
SCAN_KIT_MODELS = $(wildcard $(addprefix $(PLATFORM_DIR)/verilog/stdcell/,asap7sc7p5t_*.v empty.v))
SCAN_FILES = tb/$(SCAN_TOP).sv $(SCAN_DIR)/cells.v $(SCAN_KIT_MODELS) $(CELL_MODELS) $(SCAN_NETLIST)

$(OWN)/scan.sha: $(SCAN_NETLIST) FORCE
	$(call stamp,$@,$(SCAN_NETLIST) $(SCAN_CHAINS) tb/$(SCAN_TOP).sv scripts/scan_bench.py $(CELL_MODELS) $(SCAN_KIT_MODELS) tools/tools.mk,$(SIMULATOR_VERSION))

$(OWN)/scan.pass: $(OWN)/scan.sha
	@$(MAKE) --no-print-directory check-scan
	@grep -x "SCAN PASS" $(SCAN_DIR)/sim.log > $@

check-scan:
	@mkdir -p $(SCAN_DIR)
	@rm -f $(SCAN_DIR)/cells.v $(SCAN_DIR)/scan_chains.svh $(SCAN_DIR)/sim.log
	$(PYTHON) scripts/scan_bench.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) --out $(SCAN_DIR) \
		$(SCAN_KIT_MODELS) $(CELL_MODELS) > $(SCAN_DIR)/bench.log 2>&1 || { cat $(SCAN_DIR)/bench.log; exit 1; }
	$(call simulate_netlist,$(SCAN_TOP),$(SCAN_FILES),$(SCAN_DIR),$(SCAN_DIR)/sim.log) \
		|| { grep "^SCAN" $(SCAN_DIR)/sim.log || tail -20 $(SCAN_DIR)/sim.log; exit 1; }
	@grep "^SCAN" $(SCAN_DIR)/sim.log
	@! grep -q "^SCAN FAIL" $(SCAN_DIR)/sim.log
	@grep -qx "SCAN PASS" $(SCAN_DIR)/sim.log

# PIN ORDER
# The outline and pin order are frozen: the routed DEF must give the
# committed table exactly.
$(OWN)/pins.sha: $(PNR)/6_final.odb FORCE
	$(call stamp,$@,$(PNR)/6_final.def scripts/pin_order.py $(PIN_ORDER),)

check-pins:
	@mkdir -p $(OWN) && rm -f $(OWN)/pins.log
	$(PYTHON) scripts/pin_order.py $(if $(filter-out $(TOP),$(HANDOFF_TOP)),--cell $(HANDOFF_TOP)) $(PNR)/6_final.def $(OWN)/pin_order.rst
	@diff -u $(PIN_ORDER) $(OWN)/pin_order.rst > $(OWN)/pins.diff \
		|| { head -40 $(OWN)/pins.diff; echo "PINS FAIL the layout's outline or pin order differs from $(PIN_ORDER)"; exit 1; }
	@echo "PINS PASS outline and pin order as frozen" | tee $(OWN)/pins.log

$(OWN)/pins.pass: $(OWN)/pins.sha
	@$(MAKE) --no-print-directory check-pins
	@cp $(OWN)/pins.log $@

# VIEW AND ABUTMENT CHECKS
# The timing views against the block's own extracted timing at each corner
# in both modes, and two blocks abutted east to west from the abstract and the views.
$(OWN)/views.sha: $(VIEW_LIBS) $(VIEW_SHIFT_LIBS) FORCE
	$(call stamp,$@,$(PNR)/6_final.odb $(addprefix $(PNR)/6_final.,$(addsuffix .spef,$(CORNERS))) $(VIEW_LIBS) $(VIEW_SHIFT_LIBS) scripts/views_block.tcl scripts/views_model.tcl scripts/view_timing.tcl scripts/views_check.py $(FLOW_COMMON) flow/backend.tcl $(SDC_FUNC) $(SDC_SHIFT),$(ROUTER_VERSION) $(GRADE_WORDS))

$(OWN)/views.pass: $(OWN)/views.sha
	@rm -f $@
	@$(MAKE) --no-print-directory check-views
	@grep "^VIEWS PASS" $(OWN)/views_check/views.log > $@

check-views:
	@rm -rf $(OWN)/views_check && mkdir -p $(OWN)/views_check
	@for view in $(CORNERS) $(addprefix shift_,$(CORNERS)); do \
	  case $$view in shift_*) mode=shift; sdc=$(SDC_SHIFT);; *) mode=func; sdc=$(SDC_FUNC);; esac; \
	  corner=$${view#shift_}; \
	  IN_DB=$(PNR)/6_final.odb SDC=$$sdc MODE=$$mode SPEF_STEM=$(PNR)/6_final CORNER=$$corner OUT_DIR=$(OWN)/views_check \
	    $(call place_and_route,scripts/views_block.tcl,$(OWN)/views_check/$$view.block.log) > /dev/null \
	    || { tail -20 $(OWN)/views_check/$$view.block.log; exit 1; }; \
	  VIEW_LIB=$(VIEWS)/$(TOP)_$$view.lib MODE=$$mode CORNER=$$corner OUT_DIR=$(OWN)/views_check \
	    $(call place_and_route,scripts/views_model.tcl,$(OWN)/views_check/$$view.view.log) > /dev/null \
	    || { tail -20 $(OWN)/views_check/$$view.view.log; exit 1; }; \
	done
	@$(PYTHON) scripts/views_check.py $(OWN)/views_check $(CORNERS) $(addprefix shift_,$(CORNERS)) > $(OWN)/views_check/views.log 2>&1 \
	  || { cat $(OWN)/views_check/views.log; exit 1; }
	@cat $(OWN)/views_check/views.log

$(OWN)/abutment.sha: $(VIEW_LIBS) $(VIEW_LEF) FORCE
	$(call stamp,$@,$(VIEW_LEF) $(VIEWS)/$(TOP)_ss.lib $(VIEWS)/$(TOP)_ff.lib scripts/abutment.tcl scripts/view_timing.tcl flow/settings.tcl flow/kit.tcl $(SDC_FUNC),$(ROUTER_VERSION) $(GRADE_WORDS))

check-abutment:
	@rm -rf $(OWN)/abutment && mkdir -p $(OWN)/abutment
	VIEW_LEF=$(VIEW_LEF) VIEW_STEM=$(VIEWS)/$(TOP) SDC_FUNC=$(SDC_FUNC) OUT_DIR=$(OWN)/abutment \
		$(call place_and_route,scripts/abutment.tcl,$(OWN)/abutment/abutment.log) > /dev/null \
		|| { grep "^ABUTMENT" $(OWN)/abutment/abutment.log; exit 1; }
	@sed -n '/^ABUTMENT u_west/,$$p' $(OWN)/abutment/abutment.log

$(OWN)/abutment.pass: $(OWN)/abutment.sha
	@rm -f $@
	@$(MAKE) --no-print-directory check-abutment
	@grep "^ABUTMENT PASS" $(OWN)/abutment/abutment.log > $@

# ABSTRACT AGAINST AN EARLIER RELEASE
# The chip places a new release where the last one stood, so the abstract
# must equal the one that a checkout of the earlier commit builds, whose
# path LEF_BEFORE gives.
.PHONY: check-lef

check-lef:
	@test -f "$(LEF_BEFORE)" || { echo "LEF FAIL LEF_BEFORE names no file" >&2; exit 1; }
	@$(PYTHON) scripts/lef_compare.py $(LEF_BEFORE) $(VIEW_LEF)

checks: $(OWN)/clock.pass $(OWN)/vt.pass $(OWN)/xcheck.pass $(OWN)/port.pass $(OWN)/south.pass $(OWN)/scan.pass \
	$(OWN)/pins.pass $(OWN)/views.pass $(OWN)/abutment.pass $(OWN)/sdc.pass

# PATH GROUPS AND FEED PITCH
# Worst path of each path group, setup at SS and hold at FF in both modes,
# on the extracted layout, leakage at SS and TT, and the static drop for
# wider chip M8 pitches. These read the layout as it stands and never
# rebuild it, so their stamps take the layout files in place of a
# prerequisite.
PATHS = $(OWN)/paths
PATH_RUNS = func_ss func_ff shift_ss shift_ff
path_mode = $(firstword $(subst _, ,$1))
path_corner = $(lastword $(subst _, ,$1))

$(PATHS)/%.sha: FORCE
	$(call stamp,$@,$(PNR)/6_final.odb $(PNR)/6_final.$(call path_corner,$*).spef scripts/path_groups.tcl $(FLOW_COMMON) flow/backend.tcl $(SDC_FUNC) $(SDC_SHIFT),$(ROUTER_VERSION) $(GRADE_WORDS))

$(PATHS)/%.rpt: $(PATHS)/%.sha
	@rm -f $@ $(PATHS)/$*.rows $(PATHS)/$*.ends
	IN_DB=$(PNR)/6_final.odb SPEF_STEM=$(PNR)/6_final CORNER=$(call path_corner,$*) MODE=$(call path_mode,$*) \
	SDC=$(if $(filter shift,$(call path_mode,$*)),$(SDC_SHIFT),$(SDC_FUNC)) REPORT=$@ ROWS=$(PATHS)/$*.rows \
	ENDS=$(PATHS)/$*.ends \
		$(call place_and_route,scripts/path_groups.tcl,$(PATHS)/$*.log) > /dev/null \
		|| { grep "^PATHS" $(PATHS)/$*.log || tail -20 $(PATHS)/$*.log; rm -f $@; exit 1; }

$(PATHS)/summary.txt: $(addprefix $(PATHS)/,$(addsuffix .rpt,$(PATH_RUNS)))
	@{ printf '%-6s %-6s %-6s %-10s %10s %8s %9s  %s\n' mode corner check group "slack(ps)" "<+30ps" endpoints "worst endpoint"; \
	  for run in $(PATH_RUNS); do cat $(PATHS)/$$run.rows || exit 1; done; } > $@
	@cat $@

paths: $(PATHS)/summary.txt

# Worst setup path at SS of each path class of the specification's period
# budget, on a stage's database: estimated wires before routing, the
# sign-off extraction on the final layout.
CLASS_STAGE ?= 6_final
CLASSES = $(OWN)/classes

path-classes:
	@mkdir -p $(CLASSES)
	IN_DB=$(PNR)/$(CLASS_STAGE).odb SDC_FUNC=$(SDC_FUNC) REPORT=$(CLASSES)/$(CLASS_STAGE).rpt \
	$(if $(filter 6_final,$(CLASS_STAGE)),SPEF_STEM=$(PNR)/6_final) \
		$(call place_and_route,scripts/path_classes.tcl,$(CLASSES)/$(CLASS_STAGE).log) > /dev/null \
		|| { grep "^CLASS" $(CLASSES)/$(CLASS_STAGE).log || tail -20 $(CLASSES)/$(CLASS_STAGE).log; exit 1; }
	@grep "^CLASS" $(CLASSES)/$(CLASS_STAGE).log

# Every endpoint of this layout against those of an earlier one, whose path
# group folder PATHS_BEFORE names (from `make paths` in a checkout of the
# earlier commit), with the guard bands of the leakage recovery stage.
setting = $(shell sed -n 's/^set $1 \([0-9.]*\).*/\1/p' flow/settings.tcl)

endpoints: $(PATHS)/summary.txt
	@test -d "$(PATHS_BEFORE)" || { echo "ENDPOINTS FAIL PATHS_BEFORE names no folder" >&2; exit 1; }
	$(PYTHON) scripts/endpoint_compare.py --before $(PATHS_BEFORE) --after $(PATHS) \
	  --setup-guard $(call setting,recover_setup_guard) --hold-guard $(call setting,recover_hold_guard)

.SECONDARY: $(foreach run,$(PATH_RUNS),$(PATHS)/$(run).sha)

LEAKAGE = $(OWN)/leakage

$(LEAKAGE)/%.log: FORCE
	@mkdir -p $(LEAKAGE)
	IN_DB=$(PNR)/6_final.odb CORNER=$* $(call place_and_route,scripts/leakage.tcl,$@) > /dev/null \
		|| { grep "^LEAKAGE" $@ || tail -20 $@; exit 1; }
	@grep "^LEAKAGE" $@

leakage: $(LEAKAGE)/ss.log $(LEAKAGE)/tt.log

# The SLVT cells that the layout keeps, by clock network, path slack and unit.
$(LEAKAGE)/slvt_kept.log: FORCE
	@mkdir -p $(LEAKAGE)
	IN_DB=$(PNR)/6_final.odb SPEF=$(PNR)/6_final.ss.spef SDC_FUNC=$(SDC_FUNC) SDC_SHIFT=$(SDC_SHIFT) \
		$(call place_and_route,scripts/slvt_kept.tcl,$@) > /dev/null || { grep "^SLVT" $@ || tail -20 $@; exit 1; }
	@grep "^SLVT" $@

slvt-kept: $(LEAKAGE)/slvt_kept.log

# POWER AT THE FRAME RATE
# Sign-off's power check runs on two windows of the power workload: one
# frame from its last bin in to its last mask out, and the idle time after
# it. Each window gets a configuration of its own, made from the block's,
# and the typical corner comes from the router's timer on the same activity.
POWER = $(BUILD)/power
POWER_WINDOWS = frame idle

$(POWER)/design.sha: $(DESIGN_JSON) FORCE
	$(call stamp,$@,$(DESIGN_JSON) power/nyeri_tse_power_tb.sv,)

$(POWER)/design.json: $(POWER)/design.sha
	$(PYTHON) -c 'import json, sys; design = json.load(open("$(DESIGN_JSON)")); \
	  design["bench"].update(top="nyeri_tse_power_tb", files=["power/nyeri_tse_power_tb.sv"], plusargs=["+test=power"]); \
	  json.dump(design, open(sys.argv[1], "w"), indent=2)' $@

$(POWER)/$(TOP)_%.toml: $(POWER)/design.json signoff/$(CONFIG).toml
	{ echo 'name = "$(CONFIG)_$*"'; sed 's|^design = .*|design = "$(POWER)/design.json"|' signoff/$(CONFIG).toml; \
	  printf '\n[power]\nworkload = "test=power"\nfrom_ns = "$*_from_ns"\nto_ns = "$*_to_ns"\n'; } > $@
	signoff validate $@

$(POWER)/%.sha: $(POWER)/$(TOP)_%.toml FORCE
	$(call stamp,$@,$(PNR)/6_final.def $(PNR)/6_final.gds $(SYN)/$(TOP).v $(POWER)/$(TOP)_$*.toml $(RTL_FILES),)

$(POWER)/%/report.json: $(POWER)/%.sha $(POWER)/$(TOP)_%.toml
	signoff run $(POWER)/$(TOP)_$*.toml --only power -j 4 --out $(POWER)/$* > $(POWER)/$*.log 2>&1 \
		|| { tail -20 $(POWER)/$*.log; exit 1; }
	@test -s $@

$(POWER)/%.ss.tsv: $(POWER)/%/report.json
	cp $(POWER)/$*/power/instances.tsv $@

$(POWER)/%.tt.tsv: $(POWER)/%/report.json
	POWER_RUN=$(POWER)/$* DB=$(PNR)/6_final.odb CORNER=tt SPEF=$(PNR)/6_final.tt.spef OUT=$@ \
		$(call place_and_route,scripts/power_corner.tcl,$(POWER)/$*.tt.log) > /dev/null \
		|| { grep "^POWER" $(POWER)/$*.tt.log || tail -20 $(POWER)/$*.tt.log; exit 1; }

$(POWER)/breakdown.sha: FORCE
	$(call stamp,$@,scripts/power_breakdown.py scripts/frame_power.py signoff/$(CONFIG).limits.toml,)

$(POWER)/%.json: $(POWER)/%.tsv $(POWER)/breakdown.sha
	$(PYTHON) scripts/power_breakdown.py --power $< --netlist $(POWER)/$(firstword $(subst ., ,$*))/layout/final.v \
		--activity $(POWER)/$(firstword $(subst ., ,$*))/activity/activity.tcl --limits signoff/$(CONFIG).limits.toml \
		--label "$(subst .,$(space),$*)" --json $@ > $(POWER)/$*.txt
	@cat $(POWER)/$*.txt

$(POWER)/summary.txt: $(foreach window,$(POWER_WINDOWS),$(foreach corner,ss tt,$(POWER)/$(window).$(corner).json)) $(POWER)/breakdown.sha
	$(PYTHON) scripts/frame_power.py --dir $(POWER) > $@
	@cat $@

power: $(POWER)/summary.txt

.SECONDARY: $(foreach window,$(POWER_WINDOWS),$(POWER)/$(window).sha $(POWER)/$(TOP)_$(window).toml $(POWER)/$(window)/report.json \
	$(foreach corner,ss tt,$(POWER)/$(window).$(corner).tsv))

FEED = $(BUILD)/feed
FEED_PITCHES = 20 40 60 80 120

$(FEED)/%.sha: FORCE
	$(call stamp,$@,signoff/$(CONFIG).toml scripts/power_sources.py $(PNR)/6_final.def,)

$(FEED)/$(TOP)_feed%.toml: $(FEED)/%.sha
	{ echo 'name = "$(CONFIG)_feed$*"'; cat signoff/$(CONFIG).toml; } > $@
	$(PYTHON) scripts/power_sources.py --pitch $* $(PNR)/6_final.def $@
	signoff validate $@

# A drop over the limit fails the ir check but still gives the figure that
# the study is after, so only that failure lets the target stand.
$(FEED)/%/report.json: $(FEED)/$(TOP)_feed%.toml
	signoff run $< --only power,ir -j 4 --out $(FEED)/$* > $(FEED)/$*.log 2>&1 \
		|| { grep -q "^PASS  power" $(FEED)/$*.log && grep -q "^FAIL  ir" $(FEED)/$*.log; } \
		|| { tail -20 $(FEED)/$*.log; exit 1; }
	@test -s $@

feed-pitch: $(foreach pitch,$(FEED_PITCHES),$(FEED)/$(pitch)/report.json)
	@for pitch in $(FEED_PITCHES); do \
	  $(PYTHON) -c 'import json, sys; items = {item["name"]: item["text"] for item in json.load(open(sys.argv[1]))["checks"]["ir"]["items"]}; \
	    [print("FEED pitch", sys.argv[2], "um", net, items["drop/" + net]) for net in ("VDD", "VSS")]' \
	    $(FEED)/$$pitch/report.json $$pitch || { echo "FEED no drop figures at $$pitch um" >&2; exit 1; }; \
	done

.SECONDARY: $(foreach pitch,$(FEED_PITCHES),$(FEED)/$(pitch).sha $(FEED)/$(TOP)_feed$(pitch).toml)

# HAND-OFF
# Constraints that stand alone, one file for each mode and corner, because
# each corner's port budgets count from a register of its own on the tree.
HANDOFF_SDC_RUNS = $(foreach mode,func shift,$(addprefix $(mode)_,$(CORNERS)))
HANDOFF_SDC = $(foreach run,$(HANDOFF_SDC_RUNS),$(VIEWS)/$(TOP)_$(run).sdc)
HANDOFF_SDC_STAMPS = $(foreach run,$(HANDOFF_SDC_RUNS),$(VIEWS)/sdc_$(run).sha)
run_mode = $(firstword $(subst _, ,$1))
run_corner = $(lastword $(subst _, ,$1))
run_sdc = $(if $(filter shift,$(call run_mode,$1)),$(SDC_SHIFT),$(SDC_FUNC))

.PHONY: handoff-sdc check-sdc check-handoff

$(HANDOFF_SDC_STAMPS): $(VIEWS)/sdc_%.sha: $(PNR)/6_final.odb FORCE
	$(call stamp,$@,$(PNR)/6_final.odb $(PNR)/6_final.$(call run_corner,$*).spef flow/handoff_sdc.tcl $(FLOW_COMMON) flow/backend.tcl $(call run_sdc,$*) $(SDC_HELPER_DIR)/sdc.tcl,$(ROUTER_VERSION) $(GRADE_WORDS))

$(HANDOFF_SDC): $(VIEWS)/$(TOP)_%.sdc: $(VIEWS)/sdc_%.sha
	IN_DB=$(PNR)/6_final.odb SDC=$(call run_sdc,$*) MODE=$(call run_mode,$*) SPEF_STEM=$(PNR)/6_final \
	CORNER=$(call corner_name,$(call run_corner,$*)) OUT=$@ THREADS=$(THREADS) \
		$(call place_and_route,flow/handoff_sdc.tcl,$(VIEWS)/sdc_$*.log) > /dev/null || { tail -20 $(VIEWS)/sdc_$*.log; exit 1; }

handoff-sdc: $(HANDOFF_SDC)

.SECONDARY: $(HANDOFF_SDC_STAMPS)

# The block must time alike with the project's constraints and the
# stand-alone ones at every corner in both modes. The stand-alone side is
# read without the grade's period in the environment, as a chip session
# reads it.
SDC_CHECK_RUNS = $(HANDOFF_SDC_RUNS)

$(OWN)/sdc.sha: $(HANDOFF_SDC) FORCE
	$(call stamp,$@,$(PNR)/6_final.odb $(addprefix $(PNR)/6_final.,$(addsuffix .spef,$(CORNERS))) $(foreach run,$(SDC_CHECK_RUNS),$(VIEWS)/$(TOP)_$(run).sdc) $(SDC_FUNC) $(SDC_SHIFT) $(SDC_HELPER_DIR)/sdc.tcl scripts/sdc_check.tcl scripts/sdc_check.py $(FLOW_COMMON) flow/backend.tcl,$(ROUTER_VERSION) $(GRADE_WORDS))

$(OWN)/sdc.pass: $(OWN)/sdc.sha
	@rm -f $@
	@$(MAKE) --no-print-directory check-sdc
	@grep "^SDC PASS" $(OWN)/sdc_check/sdc.log > $@

check-sdc:
	@rm -rf $(OWN)/sdc_check && mkdir -p $(OWN)/sdc_check
	@for run in $(SDC_CHECK_RUNS); do \
	  case $$run in shift_*) project=$(SDC_SHIFT);; *) project=$(SDC_FUNC);; esac; \
	  for side in project handoff; do \
	    sdc=$$project; environment=; \
	    test $$side = project || { sdc=$(VIEWS)/$(TOP)_$$run.sdc; environment="-u CLK_PERIOD_PS"; }; \
	    env $$environment IN_DB=$(PNR)/6_final.odb SDC=$$sdc SPEF_STEM=$(PNR)/6_final CORNER=$${run#*_} OUT=$(OWN)/sdc_check/$$run.$$side.txt \
	      $(call place_and_route,scripts/sdc_check.tcl,$(OWN)/sdc_check/$$run.$$side.log) > /dev/null \
	      || { tail -20 $(OWN)/sdc_check/$$run.$$side.log; exit 1; }; \
	  done; \
	done
	@$(PYTHON) scripts/sdc_check.py $(OWN)/sdc_check $(SDC_CHECK_RUNS) > $(OWN)/sdc_check/sdc.log 2>&1 \
	  || { cat $(OWN)/sdc_check/sdc.log; exit 1; }
	@cat $(OWN)/sdc_check/sdc.log

# Each hand-off file with its source, and each built file with its stamp.
# The check also holds the abstract's outline and pins to the GDS and the
# pin order table.
HANDOFF_VIEWS = .gds=$(PNR)/6_final.gds .lef=$(VIEW_LEF) .v=$(PNR)/6_final.v \
	$(foreach corner,$(CORNERS),_$(corner).spef=$(PNR)/6_final.$(corner).spef) \
	$(foreach file,$(VIEW_LIBS) $(VIEW_SHIFT_LIBS),$(patsubst $(TOP)%,%,$(notdir $(file)))=$(file))
HANDOFF_TEXT = .scan_chains.txt=$(SCAN_CHAINS) $(foreach file,$(HANDOFF_SDC),$(patsubst $(TOP)%,%,$(notdir $(file)))=$(file))

# The derivative's views carry a cell name of their own, so that one chip
# library holds both abstracts. They are renamed copies, built with a stamp.
ifeq ($(HANDOFF_TOP),$(TOP))
HANDOFF_COPIES = $(foreach copy,$(HANDOFF_VIEWS) $(HANDOFF_TEXT),$(TOP)$(copy))
NAMED_FRESH =
else
NAMED = $(BUILD)/named
NAMED_PAIRS = $(foreach copy,$(HANDOFF_VIEWS),$(lastword $(subst =, ,$(copy)))=$(NAMED)/$(HANDOFF_TOP)$(firstword $(subst =, ,$(copy))))
NAMED_FILES = $(foreach pair,$(NAMED_PAIRS),$(lastword $(subst =, ,$(pair))))
HANDOFF_COPIES = $(foreach file,$(NAMED_FILES),$(notdir $(file))=$(file)) $(foreach copy,$(HANDOFF_TEXT),$(HANDOFF_TOP)$(copy))
NAMED_FRESH = $(foreach file,$(NAMED_FILES),--fresh $(file) $(NAMED)/names.sha)

$(NAMED)/names.sha: FORCE
	$(call stamp,$@,$(foreach pair,$(NAMED_PAIRS),$(firstword $(subst =, ,$(pair)))) scripts/rename_cell.py,$(KLAYOUT_VERSION))

$(NAMED)/names.done: $(NAMED)/names.sha
	$(PYTHON) scripts/rename_cell.py --old $(TOP) --new $(HANDOFF_TOP) $(NAMED_PAIRS) > $(NAMED)/names.log 2>&1 \
		|| { cat $(NAMED)/names.log; exit 1; }
	@touch $@

$(NAMED_FILES): $(NAMED)/names.done ;
endif
LAYOUT_STAGES = 2_1_floorplan 2_2_pdn 3_place 4_cts 5_route 5_eco 5_recover 6_final
HANDOFF_FRESH = --fresh $(SYN)/$(TOP).v $(SYN)/inputs.sha \
	$(foreach stage,$(LAYOUT_STAGES),--fresh $(PNR)/$(stage).odb $(PNR)/$(stage).sha) \
	--fresh $(SCAN_CHAINS) $(PNR)/3_place.sha \
	$(foreach file,$(FINAL_FILES),--fresh $(file) $(PNR)/6_final.sha) \
	--fresh $(PNR)/6_final.gds $(PNR)/6_final.gds.sha --fresh $(VIEW_LEF) $(VIEWS)/ss.sha \
	$(foreach corner,$(CORNERS),--fresh $(VIEWS)/$(TOP)_$(corner).lib $(VIEWS)/$(corner).sha \
	  --fresh $(VIEWS)/$(TOP)_shift_$(corner).lib $(VIEWS)/shift_$(corner).sha) \
	$(foreach run,$(HANDOFF_SDC_RUNS),--fresh $(VIEWS)/$(TOP)_$(run).sdc $(VIEWS)/sdc_$(run).sha) $(NAMED_FRESH)

handoff: $(PNR)/6_final.gds $(FINAL_FILES) $(SYN)/$(TOP).v $(SCAN_CHAINS) $(VIEW_LIBS) $(VIEW_SHIFT_LIBS) $(VIEW_LEF) $(HANDOFF_SDC) \
	$(NAMED_FILES) $(OWN)/views.pass $(OWN)/sdc.pass
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	@for copy in $(HANDOFF_COPIES); do cp "$${copy#*=}" "$(HANDOFF)/$${copy%%=*}" || exit 1; done
	@$(PYTHON) scripts/handoff_check.py $(HANDOFF) --write-manifest $(HANDOFF_COPIES)
	@$(MAKE) --no-print-directory check-handoff

check-handoff:
	@$(PYTHON) scripts/handoff_check.py $(HANDOFF) $(HANDOFF_FRESH) \
	  --version "$(strip $(SYNTHESIS_VERSION) $(PERIOD_WORDS))" --version "$(strip $(ROUTER_VERSION) $(GRADE_WORDS))" \
	  --version "$(strip $(ROUTER_VERSION) $(EXTRACTOR_VERSION) $(GRADE_WORDS))" --version "$(KLAYOUT_VERSION)" \
	  --top $(HANDOFF_TOP) --lef $(HANDOFF)/$(HANDOFF_TOP).lef --gds $(HANDOFF)/$(HANDOFF_TOP).gds --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --settings flow/settings.tcl --pin-order $(PIN_ORDER)

# SIGN-OFF
# make signoff signs off the three configurations, and signoff-grade the
# one that GRADE names. With -j3 the three run side by side, each at the
# THREADS given. SIGNOFF_FLAGS=--release applies the release bars.
signoff-grade: gds checks equivalence handoff $(DESIGN_JSON)
	$(SIGNOFF)

.PHONY: signoff-1060 signoff-1200 signoff-compact

ifeq ($(GRADE),)
signoff: signoff-1060 signoff-1200 signoff-compact
else
signoff: signoff-grade
endif

signoff-1060:
	@mkdir -p $(CHECKS)
	$(MAKE) --no-print-directory -j1 signoff-grade > $(CHECKS)/make_signoff_1060.log 2>&1 || { tail -40 $(CHECKS)/make_signoff_1060.log; exit 1; }
	@tail -3 $(CHECKS)/make_signoff_1060.log

signoff-1200:
	@mkdir -p $(CHECKS)
	$(MAKE) --no-print-directory -j1 signoff-grade GRADE=1200 > $(CHECKS)/make_signoff_1200.log 2>&1 || { tail -40 $(CHECKS)/make_signoff_1200.log; exit 1; }
	@tail -3 $(CHECKS)/make_signoff_1200.log

signoff-compact:
	@mkdir -p $(CHECKS)
	$(MAKE) --no-print-directory -j1 signoff-grade GRADE=compact > $(CHECKS)/make_signoff_compact.log 2>&1 || { tail -40 $(CHECKS)/make_signoff_compact.log; exit 1; }
	@tail -3 $(CHECKS)/make_signoff_compact.log

# The reports behind the run records and the integration notes: path groups,
# leakage by flavour, the drop at wider chip pitches and the power at the
# frame rate.
reports: paths leakage slvt-kept feed-pitch power

clean:
	rm -rf $(SYN) $(PNR) $(EQ) $(BENCH) $(VIEWS) $(OWN) $(HANDOFF)

FORCE:
