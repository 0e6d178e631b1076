# VERSIONS
# Each stage hashes the version of the tool that runs it, so a new release
# rebuilds what it touches.
SYNTHESIS_VERSION = $(shell gatesyn --version)
LAYOUT_VERSION = $(shell laypnr -version)
SIMULATOR_VERSION = $(shell poppy --version)
EQUIVALENCE_VERSION = $(shell eqcheck --version)

# SYNTHESIS
SYNTHESIZE = SYNTH_LIBS='$(SLOW_LIBS)' RTL_FILES='$(RTL_FILES)' DESIGN_TOP=$(DESIGN) \
	SDC_FILE=$(SDC_FILE) SYNTH_THREADS=$(NUM_CORES) SYNTH_STAGES=$(SYNTH_DIR)/stages \
	SYNTH_NETLIST=$(SYNTH_NETLIST) SYNTH_REGISTERS=$(SYNTH_DIR)/registers.tsv \
	gatesyn tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1

# PLACE AND ROUTE
# OpenROAD-flow-scripts runs every step in the router, which takes OpenROAD's
# commands. Its databases are its own, so layouts leave it as DEF.
FLOW_TOOLS = OPENROAD_EXE=/usr/local/bin/laypnr

# $(1) database, $(2) DEF
WRITE_DEF = ODB_FILE=$(abspath $(1)) DEF_FILE=$(abspath $(2)) \
	laypnr -exit $(FLOW_HOME)/scripts/write_def.tcl > $(2).log 2>&1

# $(1) database, $(2) netlist
WRITE_NETLIST = ODB_FILE=$(abspath $(1)) VERILOG_FILE=$(abspath $(2)) \
	laypnr -exit $(FLOW_HOME)/scripts/write_verilog.tcl > $(2).log 2>&1

# SIMULATION
# The kit's cell models come with RVT names and timing checks. Copies renamed
# to the Vt in use are compiled without their specify blocks.
# $(1) sources, $(2) top module, $(3) seed, $(4) plusargs, $(5) log
SIMULATE = poppy sim --timescale $(TIMESCALE) -nospecify $(1) $(addprefix -v ,$(CELL_MODELS)) \
	--top $(2) --seed $(3) $(4) > $(5) 2>&1

# Own checks call the simulator with the top module first and the sources
# after it. Its four states keep a flop that misses its reset unknown.
CHECK_SIMULATOR = poppy sim --timescale 1ps/1ps -nospecify --top

# The own timing checks run in the router's timer, which reads the flow's
# databases as they are.
CHECK_TIMER = laypnr -no_splash -exit

# EQUIVALENCE
# $(1) netlist, $(2) work folder, $(3) further options
CHECK_EQUIVALENCE = python3 tools/equivalence.py --top $(DESIGN) --netlist $(1) \
	--stages $(SYNTH_DIR)/stages --folder $(2) $(addprefix --lib ,$(EQUIVALENCE_LIBS)) \
	--clock clk_core --clock clk_cfg --constant scan_en=0 --remove-port scan_out \
	--ignore-cell 'TAPCELL*' --ignore-cell 'FILLER*' --ignore-cell 'DECAP*' \
	--budget 1800 --threads $(NUM_CORES) $(3) $(RTL_FILES)
