# ------------------------------------------------------------------------------
# tools.mk
# Command lines of synthesis, layout and equivalence tools
# ------------------------------------------------------------------------------

SYNTHESIS_TOOL   = gatesyn
LAYOUT_TOOL      = laypnr
EQUIVALENCE_TOOL = eqcheck

# The layout tool's check of the wiring by metal alone, sourced by the flow
export WIRING_CHECK = tools/wiring_check.tcl

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# $(1) netlist, $(2) folder of reports and stages. An SDC file may read only
# below its own folder and DESIGN_HOME, and a level's entry files read the
# bodies in constraints/block.
define run_synthesis
	mkdir -p $(2)/stages
	DESIGN_HOME=$(CURDIR) SYNTH_NETLIST=$(1) SYNTH_REPORTS=$(2) SYNTH_STAGES=$(2)/stages \
	  SYNTH_SDC=$(FLOW_SDC) SYNTH_DONT_USE="$(DONT_USE)" \
	  $(SYNTHESIS_TOOL) --run-record $(2)/run.json tools/synthesis.tcl 2>&1 | tee $(2)/synthesis.log
endef

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

# $(1) stage folder, $(2) script, $(3) threads. A Tcl error ends the run with a
# non-zero status, and the end of its log is shown. One shell line, so that a
# recipe may set variables ahead of it.
define run_layout
mkdir -p $(1) && STAGE_DIR=$(1) THREADS=$(3) $(LAYOUT_TOOL) -no_init -no_splash -exit \
  -log $(1)/$(basename $(notdir $(2))).log $(2) >/dev/null \
  || { tail -20 $(1)/$(basename $(notdir $(2))).log; exit 1; }
endef

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------

# The checker refuses inputs reached through a link or lying in its working
# folder, so it runs in the real folder with its inputs one level below.
EQUIVALENCE_WALL = 3600

# $(1) folder, $(2) netlist, $(3) stages of its synthesis, $(4) ports that only
# the netlist drives (scan outputs), $(5) inputs held for the check, $(6) a
# map of instances that the checker is to pair by the synthesized netlist's
# names, applied to the copy.
define run_equivalence
	rm -rf $(1) && mkdir -p $(1)/in
	$(if $(4),python3 tools/remove_ports.py $(2) $(1)/in/netlist.v $(4),cp $(2) $(1)/in/netlist.v)
	$(if $(6),python3 scripts/rename_instances.py $(1)/in/netlist.v $(6))
	cp -r $(3) $(1)/in/stages
	$(SYNTHESIS_TOOL) ref --top $(DESIGN) $(foreach library,$(LOGIC_LIBS) $(CLOCK_LIBS) $(MACRO_LIBS),--lib $(library)) \
	  $(foreach port,$(4),--remove-port $(port)) --findings $(1)/in/findings.txt \
	  -o $(1)/in/reference.v $(RTL_FILES) > $(1)/reference.log 2>&1 \
	  || { tail -20 $(1)/reference.log; exit 1; }
	python3 tools/equivalence_job.py $(1)/in $(DESIGN) "$(EQUIVALENCE_CLOCKS)" "$(5)" "$(4)" \
	  $(EQUIVALENCE_WALL) $(THREADS) $(LOGIC_LIBS) $(CLOCK_LIBS) $(MACRO_LIBS) > $(1)/job.yaml
	cd $$(realpath $(1)) \
	  && { $(EQUIVALENCE_TOOL) --config job.yaml > equivalence.log 2>&1 && status=0 || status=$$?; } \
	  && tail -5 equivalence.log && exit $$status
endef

# ------------------------------------------------------------------------------
# Simulation of the project's own checks
# ------------------------------------------------------------------------------

SIMULATION_TOOL = poppy
SIMULATION_WALL = 300

# $(1) file list, $(2) top, $(3) log, $(4) plusargs. Four states, one seed.
# The exit status is kept in $(3).status, so that the log is read either way,
# and a run past SIMULATION_WALL seconds ends with status 124.
define run_simulation
{ timeout $(SIMULATION_WALL) $(SIMULATION_TOOL) sim -f $(1) --top $(2) --seed 1 --threads $(THREADS) \
  $(4) > $(3) 2>&1 && echo 0 > $(3).status || echo $$? > $(3).status; }
endef

# Netlists start from X, with the cells' specify blocks left out.
define run_netlist_simulation
$(call run_simulation,$(1),$(2),$(3),-nospecify $(4))
endef

# $(5) delay file, annotated at maximum on instance path $(6). Timing checks
# are off, because the synchronizer first stages sample asynchronous data by
# design and a notifier would turn them to X.
define run_timed_simulation
$(call run_simulation,$(1),$(2),$(3),-notimingchecks -sdf max:$(6)=$(5) $(4))
endef

# ------------------------------------------------------------------------------
# Layout tool's own options
# ------------------------------------------------------------------------------

# Options and commands of the layout tool that OpenROAD lacks, passed to the
# flow scripts, which keep to OpenROAD's own.
export TREE_OPTIONS   = -max_skew $(CTS_MAX_SKEW) -max_slew $(CTS_MAX_SLEW)
export REPAIR_OPTIONS = -case_ports
export NET_LAYERS     = set_net_routing -layers
