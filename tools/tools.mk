# SYNTHESIS
SYNTH_TOOL := gatesyn

# synthesize NETLIST STAGES DONT_USE SDC LOG
synthesize = $(SYNTH_TOOL) tools/synth.tcl $(1) $(2) $(3) $(4) > $(5) 2>&1

# reference TOP OUTPUT FILES: the RTL as the equivalence reference, scan outputs off
reference = $(SYNTH_TOOL) ref --top $(1) --lib $(SLOW_LIB) $(foreach lib,$(SRAM_SLOW_LIBS),--lib $(lib)) \
	--remove-port scan_out --threads 4 -o $(2) $(3)

# LAYOUT
LAYOUT_TOOL := laypnr

# layout SCRIPT LOG; the stages after stitching run on more threads. A
# level's settings file, if any, goes to the session in LEVEL_SETTINGS.
LAYOUT_THREADS ?= 4
layout = $(if $(LEVEL_SETTINGS),LEVEL_SETTINGS=$(LEVEL_SETTINGS) )$(LAYOUT_TOOL) -threads $(LAYOUT_THREADS) -no_splash -exit $(1) > $(2) 2>&1 && tools/check_log.sh $(2)

# EQUIVALENCE
EQUIV_TOOL := eqcheck

# equivalence FOLDER: runs the job in FOLDER, whose inputs lie in FOLDER/in
equivalence = cd $(1) && $(EQUIV_TOOL) --config job.yaml > equiv.log 2>&1

# SIMULATION
SIM_TOOL := poppy

# four_state FILES TOP LOG: a four-state run of a netlist with the kit's cell
# models and no timing, which fails on $$error
four_state = $(SIM_TOOL) sim -nospecify --top $(2) --seed 1 $(1) > $(3) 2>&1

# EXTRACTION
# laypnr's own extraction read about 8% more wire capacitance than sign-off's
# with the same rules (median over the nets of one layout), so the flow's
# timing after routing takes OpenRCX's, which sign-off runs.
EXTRACT_TOOL := openroad

# extract DEF FOLDER LOG
extract = EXTRACT_DEF=$(1) EXTRACT_FOLDER=$(2) $(EXTRACT_TOOL) -no_splash -threads 1 -exit flow/extract.tcl > $(3) 2>&1

# PICTURES
IMAGE_TOOL := openroad
image = QT_QPA_PLATFORM=offscreen $(IMAGE_TOOL) -no_splash -threads 4 -exit $(1) > $(2) 2>&1
