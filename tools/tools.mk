# Tools of the flow and their options

# Eight engineers share the machine, so every run is held to four threads.
THREADS := 4

SYNTH := gatesyn
PNR := laypnr -no_splash -threads $(THREADS) -exit
SIM := poppy sim

# Simulator runs held to the shared thread count, and a netlist run from X
# with no timing
SIM_RTL_FLAGS := --threads $(THREADS)
SIM_NETLIST_FLAGS := -nospecify --threads $(THREADS)

# Flops of a netlist started at all ones, or drawn from a seed, in place of X
SIM_START_ONES := -initreg 1
sim_start_random = -initreg random:$(1)

# Command of an RTL bench run: top, files
sim_rtl = $(SIM) $(SIM_RTL_FLAGS) --top $(1) $(2)

EQUIV := eqcheck

# Synthesis
# Pads only where the RTL places them, and scan flops only from the swap after
# the floorplan. Latches, delay cells, keepers, three-state drivers and the
# clock gate without a test enable are never wanted from synthesis.
SYNTH_DONT_USE := sg13g2_IOPad* sg13g2_sdf* sg13g2_dl* sg13g2_sighold \
  sg13g2_lgcp_1 sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp sg13g2_fill* \
  sg13g2_decap* sg13g2_dfrbp_2

SYNTH_SCRIPT := tools/synth.tcl

# make variables of the level: DESIGN RTL SDC MACROS PADS BLACKBOXES SYNTH_DIR NETLIST
define run_synth
	DESIGN='$(1)' RTL_FILES='$(2)' SDC_FILE='$(3)' MACROS='$(4)' PADS='$(5)' \
	BLACKBOXES='$(6)' SYNTH_DIR='$(7)' NETLIST='$(8)' THREADS=$(THREADS) \
	DONT_USE='$(SYNTH_DONT_USE)' SIGNOFF_MODE=func \
	$(SYNTH) $(SYNTH_SCRIPT) > $(7)/synth.log 2>&1 || { tail -20 $(7)/synth.log; exit 1; }
	grep -E 'FLOW-04[0-2]' $(7)/synth.log
endef

# Equivalence
EQUIV_BUDGET_S := 1200

# Reference of a level for the checker, and its job file; scan ports are left out
define run_equiv
	mkdir -p $(1)/in
	$(SYNTH) ref --top $(2) $(foreach lib,$(3),--lib $(lib)) $(foreach port,$(5),--remove-port $(port)) \
	  -o $(1)/in/ref.v --findings $(1)/in/ref.findings $(4) > $(1)/ref.log 2>&1 || { tail -20 $(1)/ref.log; exit 1; }
	python3 tools/equiv_job.py --netlist $(6) --top $(2) --stages $(7) --remove '$(5)' \
	  --libs '$(3)' --clocks '$(8)' --constants '$(9)' --budget $(EQUIV_BUDGET_S) --folder $(1)
	cd $(1) && $(EQUIV) --config job.yaml > equiv.log 2>&1; status=$$?; tail -5 $(1)/equiv.log; exit $$status
endef
