# SYNTHESIS
SYNTHESIS_VERSION = $(shell gatesyn --version)

# $(call synthesize,OUT_DIR,SDC,FILES)
synthesize = SYNTH_TOP=$(TOP) SYNTH_OUT=$1 SYNTH_SDC=$2 SYNTH_FILES="$3" \
	SDC_HELPER_DIR=$(SDC_HELPER_DIR) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) \
	gatesyn --run-record $1/run.json tools/synth.tcl

# $(call lint,FILES)
lint = gatesyn lint --rules chip --portable --top $(TOP) $(addprefix --ours ,$(CELL_MODELS)) $1

# LAYOUT
ROUTER_VERSION = $(shell laypnr --version)

# $(call place_and_route,SCRIPT,LOG)
place_and_route = laypnr -exit -no_splash -threads $(THREADS) -log $2 $1

# EXTRACTION
# The router's own extractor reads the routed wires differently from the
# sign-off extraction (tools/README.rst), so every timing read after routing
# takes its parasitics from the open OpenROAD build, which sign-off runs.
EXTRACTOR_VERSION = $(strip $(shell openroad -version))
EXTRACTOR = openroad -exit -no_splash -threads 1

# EQUIVALENCE
EQUIVALENCE_VERSION = $(shell eqcheck --version)
EQUIVALENCE_FILES = tools/eqcheck_job.yaml tools/drop_ports.py
EQUIVALENCE_LIBS = $(foreach vt,LVT RVT SLVT,$(foreach family,INVBUF SIMPLE AO OA SEQ,\
	$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(family)_$(vt)_SS_nldm_*.lib*)))

# $(call equivalence_inputs,DIR,NETLIST,STAGES,FILES): the reference without
# the scan outputs, a netlist copy without them, and the synthesis stages as hints
define equivalence_inputs
	rm -rf $1/in && mkdir -p $1/in
	gatesyn ref --top $(TOP) $(addprefix --lib ,$(EQUIVALENCE_LIBS) $(MACRO_LIBS)) \
		--remove-port scan_out --findings $1/in/ref.findings -o $1/in/ref.v $4
	$(PYTHON) tools/drop_ports.py --top $(TOP) --port scan_out $2 $1/in/net.v
	cp -r $3 $1/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(EQUIVALENCE_LIBS) $(MACRO_LIBS)))]"; \
	  sed 's/@TOP@/$(TOP)/; s/@THREADS@/$(THREADS)/' tools/eqcheck_job.yaml; } > $1/job.yaml
endef

# $(call equivalence,DIR): runs in the real folder, since the checker refuses
# paths through a link, and leaves run.log and report.json there
equivalence = (cd "$$(realpath $1)" && eqcheck --config job.yaml > run.log 2>&1)

# SIMULATION
SIMULATOR_VERSION = $(shell poppy --version)

# $(call simulate,TOP,FILES,PLUSARGS,LOG)
simulate = poppy sim --top $1 $2 $3 +period_ns=$(CLK_PERIOD_NS) > $4 2>&1

# $(call simulate_four_state,TOP,FILES,LOG): the simulator's default is four
# states with every variable unknown at the start, which the check needs
simulate_four_state = poppy sim --top $1 $2 > $3 2>&1

# GATE-LEVEL SIMULATION
# $(call simulate_netlist,TOP,FILES,INCLUDE_DIR,LOG): the kit's cell models
# run at zero delay without their specify blocks. The netlist sets no time
# unit, so one is given, and a hung run ends at the time-out as a failure.
simulate_netlist = timeout 600 poppy sim --threads 4 --build-threads 4 -nospecify \
	--timescale 1ns/1ps +incdir+$3 --top $1 $2 > $4 2>&1

# PICTURES
# The router draws no pictures, so the open OpenROAD build draws them from
# the DEF.
PICTURE_VERSION = $(shell openroad -version)

# $(call draw_picture,SCRIPT,LOG)
draw_picture = QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -log $2 $1

# TARGETS BY TOOL NAME
.PHONY: eqcheck
eqcheck: equivalence
