# ------------------------------------------------------------------------------
# handoff.mk
# Hand-off views, their read-backs and timing reports
# ------------------------------------------------------------------------------

HANDOFF_DIR        = $(BUILD_DIR)/handoff
HANDOFF_WORK       = $(BUILD_DIR)/handoff_work
HANDOFF_CHECKS     = $(HANDOFF_DIR)/checks
HANDOFF_ODB        = $(FLOW_DIR)/final/final.odb
HANDOFF_SOURCE_GDS = $(FLOW_DIR)/final/final.gds
HANDOFF_CORNERS    = SS FF
HANDOFF_PYTHON    ?= $(PYTHON_EXE)

# Two layout sessions at a time, since other runs share the machine.
HANDOFF_JOBS       = 2

# Band at the block's edge that the abstract keeps as drawn, in um
export HANDOFF_LEF_EDGE = 1

# Layers that the block routes on, closed over it in the abstract
HANDOFF_CLOSED_LAYERS = M1 M2 M3 M4 M5 M6 M7

# Largest difference between the model and the flat block at a port, in ps
export HANDOFF_LIB_TOLERANCE = 10

HANDOFF_GDS        = $(HANDOFF_DIR)/gds/$(DESIGN).gds
HANDOFF_LEF        = $(HANDOFF_DIR)/lef/$(DESIGN).lef
HANDOFF_NETLIST    = $(HANDOFF_DIR)/verilog/$(DESIGN).v
HANDOFF_PG_NETLIST = $(HANDOFF_DIR)/verilog/$(DESIGN).pg.v
HANDOFF_SPEF       = $(HANDOFF_DIR)/spef/$(DESIGN).spef
HANDOFF_RAW_LEF    = $(HANDOFF_WORK)/views/abstract.lef
HANDOFF_UNDRIVEN   = $(HANDOFF_WORK)/undriven

# $(1) mode, or mode and corner as in high_rate_SS
handoff_sdc = $(HANDOFF_DIR)/sdc/$(DESIGN)_$(1).sdc
handoff_lib = $(HANDOFF_DIR)/lib/$(DESIGN)_$(1).lib
corner_of   = $(lastword $(subst _, ,$(1)))
mode_of     = $(patsubst %_$(call corner_of,$(1)),%,$(1))

HANDOFF_PAIRS   = $(foreach mode,$(MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode)_$(corner)))
HANDOFF_REPORTS = lef spef netlist $(addprefix sdc_,$(MODES)) $(addprefix lib_,$(HANDOFF_PAIRS))

# $(1) session log, $(2) report, $(3) name
define judge_log
python3 scripts/check_handoff_log.py --log $(1) --report $(2) --name $(3)
endef

# $(1) session folder, $(2) script, $(3) threads, $(4) report, $(5) name. The
# log is judged whether or not the session ended well.
define run_judged
rm -f $(4); status=0; ( $(call run_layout,$(1),$(2),$(3)) ) || status=$$?; \
  $(call judge_log,$(1)/$(basename $(notdir $(2))).log,$(4),$(5)) && exit $$status
endef

# $(1) file
define need_layout
test -f $(1) || { echo "FAIL handoff: no $(1). Build the final layout first (make gds)."; exit 1; }
endef

.PHONY: handoff handoff-views handoff-checks handoff-selftest timing-reports

# ------------------------------------------------------------------------------
# Whole run
# ------------------------------------------------------------------------------

# Every view is written afresh from the final layout and read back. The flow's
# own targets are not prerequisites, so that a hand-off never reruns a stage.
handoff:
	@$(call need_layout,$(HANDOFF_ODB))
	@$(call need_layout,$(HANDOFF_SOURCE_GDS))
	@test -x "$(HANDOFF_PYTHON)" || { echo "FAIL handoff: no Python with KLayout's module (HANDOFF_PYTHON)"; exit 1; }
	rm -rf $(addprefix $(HANDOFF_DIR)/,gds lef lib sdc spef verilog checks MANIFEST) \
	  $(filter-out $(HANDOFF_WORK)/selftest $(HANDOFF_WORK)/timing_%,$(wildcard $(HANDOFF_WORK)/*))
	mkdir -p $(HANDOFF_CHECKS)
	status=0; $(MAKE) --no-print-directory -k -j $(HANDOFF_JOBS) handoff-checks || status=$$?; \
	  failed=0; \
	  for name in $(HANDOFF_REPORTS) $(addprefix write_,views spef $(addprefix sdc_,$(MODES)) $(addprefix lib_,$(HANDOFF_PAIRS))); do \
	    file=$(HANDOFF_CHECKS)/$$name.rpt; \
	    if test -f $(HANDOFF_CHECKS)/$$name.pass; then echo "PASS $$name"; \
	    elif test -f $$file; then echo "FAIL $$name: $$(grep -m1 '^FAIL' $$file || echo 'ended early')"; failed=$$((failed + 1)); \
	    else echo "FAIL $$name: did not run"; failed=$$((failed + 1)); fi; \
	  done > $(HANDOFF_CHECKS)/handoff.rpt; \
	  cat $(HANDOFF_CHECKS)/handoff.rpt; \
	  if [ $$status -ne 0 ] || [ $$failed -ne 0 ]; then echo "FAIL handoff, $$failed checks failed" | tee -a $(HANDOFF_CHECKS)/handoff.rpt; exit 1; fi
	cd $(HANDOFF_DIR) && sha256sum gds/* lef/* lib/* sdc/* spef/* verilog/* > MANIFEST
	echo "PASS handoff" | tee -a $(HANDOFF_CHECKS)/handoff.rpt

handoff-checks: $(addprefix $(HANDOFF_CHECKS)/,$(addsuffix .pass,$(HANDOFF_REPORTS)))

handoff-views: $(HANDOFF_GDS) $(HANDOFF_LEF) $(HANDOFF_NETLIST) $(HANDOFF_PG_NETLIST) $(HANDOFF_SPEF) \
               $(foreach mode,$(MODES),$(call handoff_sdc,$(mode))) \
               $(foreach pair,$(HANDOFF_PAIRS),$(call handoff_lib,$(pair)))

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

$(HANDOFF_GDS):
	mkdir -p $(@D)
	cp $(HANDOFF_SOURCE_GDS) $@
	cmp $(HANDOFF_SOURCE_GDS) $@

# Abstract and netlists come from one session, the parasitics from another.
$(HANDOFF_NETLIST):
	mkdir -p $(@D) $(HANDOFF_CHECKS)
	export HANDOFF_DESIGN=$(HANDOFF_ODB) HANDOFF_RAW_LEF=$(HANDOFF_RAW_LEF) HANDOFF_NETLIST=$@ \
	  HANDOFF_PG_NETLIST=$(HANDOFF_PG_NETLIST) \
	  && $(call run_judged,$(HANDOFF_WORK)/views,flow/handoff_views.tcl,$(THREADS),$(HANDOFF_CHECKS)/write_views.rpt,write_views)
	touch $(HANDOFF_CHECKS)/write_views.pass

$(HANDOFF_PG_NETLIST) $(HANDOFF_RAW_LEF): $(HANDOFF_NETLIST) ;

$(HANDOFF_SPEF):
	mkdir -p $(@D) $(HANDOFF_CHECKS)
	export HANDOFF_DESIGN=$(HANDOFF_ODB) HANDOFF_SPEF=$@ \
	  && $(call run_judged,$(HANDOFF_WORK)/spef,flow/handoff_spef.tcl,$(THREADS),$(HANDOFF_CHECKS)/write_spef.rpt,write_spef)
	touch $(HANDOFF_CHECKS)/write_spef.pass

$(HANDOFF_LEF): $(HANDOFF_RAW_LEF)
	mkdir -p $(@D)
	$(HANDOFF_PYTHON) flow/handoff_lef.py $< $(TECH_LEF) $@

# Constraint sources without the outside driver, for the timing models
$(HANDOFF_UNDRIVEN)/done: $(SDC_FILES)
	rm -rf $(@D) && mkdir -p $(addprefix $(@D)/,$(sort $(dir $(SDC_FILES))))
	for file in $(SDC_FILES); do sed '/^set_driving_cell /d' $$file > $(@D)/$$file; done
	test $$(cat $(SDC_FILES) | grep -c '^set_driving_cell ') -gt 0
	test $$(cat $(SDC_FILES) | wc -l) -eq $$(( $$(cat $(addprefix $(@D)/,$(SDC_FILES)) | wc -l) \
	  + $$(cat $(SDC_FILES) | grep -c '^set_driving_cell ') ))
	! grep -n 'set_driving_cell' $(addprefix $(@D)/,$(SDC_FILES))
	touch $@

$(HANDOFF_DIR)/sdc/$(DESIGN)_%.sdc: $(HANDOFF_SPEF)
	mkdir -p $(@D) $(HANDOFF_CHECKS)
	export HANDOFF_DESIGN=$(HANDOFF_ODB) HANDOFF_SPEF=$(HANDOFF_SPEF) HANDOFF_CORNER=SS HANDOFF_MODE=$* \
	  HANDOFF_SDC=$@ HANDOFF_SDC_FIGURES=$(HANDOFF_WORK)/sdc_$*/figures.tsv \
	  && $(call run_judged,$(HANDOFF_WORK)/sdc_$*,flow/handoff_sdc.tcl,$(THREADS),$(HANDOFF_CHECKS)/write_sdc_$*.rpt,write_sdc_$*)
	touch $(HANDOFF_CHECKS)/write_sdc_$*.pass

$(HANDOFF_DIR)/lib/$(DESIGN)_%.lib: $(HANDOFF_SPEF) $(HANDOFF_UNDRIVEN)/done
	mkdir -p $(@D) $(HANDOFF_CHECKS)
	export HANDOFF_DESIGN=$(HANDOFF_ODB) HANDOFF_SPEF=$(HANDOFF_SPEF) HANDOFF_CORNER=$(call corner_of,$*) \
	  HANDOFF_MODE=$(call mode_of,$*) HANDOFF_UNDRIVEN=$(HANDOFF_UNDRIVEN) HANDOFF_LIB=$@ \
	  HANDOFF_FIGURES=$(HANDOFF_WORK)/lib_$*/figures.csv \
	  && $(call run_judged,$(HANDOFF_WORK)/lib_$*,flow/handoff_model.tcl,$(THREADS),$(HANDOFF_CHECKS)/write_lib_$*.rpt,write_lib_$*)
	touch $(HANDOFF_CHECKS)/write_lib_$*.pass

# ------------------------------------------------------------------------------
# Read-backs
# ------------------------------------------------------------------------------

# Each read-back is a macro of its inputs, so that the self-test can hand it a
# faulty copy. A report ends in PASS or FAIL, and its .pass file stands only
# for a pass.

# $(1) LEF, $(2) report
define check_lef
$(HANDOFF_PYTHON) scripts/check_handoff_lef.py --lef $(1) --gds $(HANDOFF_GDS) --technology $(GDS_TECH) \
  --tech-lef $(TECH_LEF) --netlist $(HANDOFF_NETLIST) --pg-netlist $(HANDOFF_PG_NETLIST) --design $(DESIGN) \
  --keepout $(KEEPOUT_SIZE) --edge $(HANDOFF_LEF_EDGE) --closed-layers $(HANDOFF_CLOSED_LAYERS) \
  --output $(2) > /dev/null
endef

# $(1) SPEF, $(2) session folder, $(3) report
define check_spef
export HANDOFF_DESIGN=$(HANDOFF_NETLIST) HANDOFF_SPEF=$(1) HANDOFF_CORNER=SS HANDOFF_REPORT=$(3) \
  && $(call run_judged,$(2),scripts/check_handoff_spef.tcl,$(THREADS),$(3),spef)
endef

# $(1) mode, $(2) SDC, $(3) session folder, $(4) report
define check_sdc
export HANDOFF_DESIGN=$(HANDOFF_NETLIST) HANDOFF_SPEF=$(HANDOFF_SPEF) HANDOFF_CORNER=SS HANDOFF_MODE=$(1) \
  HANDOFF_SDC=$(2) HANDOFF_SDC_FIGURES=$(HANDOFF_WORK)/sdc_$(1)/figures.tsv HANDOFF_REPORT=$(4) \
  && $(call run_judged,$(3),scripts/check_handoff_sdc.tcl,$(THREADS),$(4),sdc)
endef

# $(1) mode and corner, $(2) Liberty, $(3) session folder, $(4) report
define check_lib
export HANDOFF_MODE=$(call mode_of,$(1)) HANDOFF_CORNER=$(call corner_of,$(1)) HANDOFF_LIB=$(2) \
  HANDOFF_LEF=$(HANDOFF_LEF) HANDOFF_NETLIST=$(HANDOFF_NETLIST) HANDOFF_SDC=$(call handoff_sdc,$(call mode_of,$(1))) \
  HANDOFF_FIGURES=$(HANDOFF_WORK)/lib_$(1)/figures.csv HANDOFF_REPORT=$(4) \
  && $(call run_judged,$(3),scripts/check_handoff_lib.tcl,1,$(4),lib)
endef

$(HANDOFF_CHECKS)/lef.pass: $(HANDOFF_LEF) $(HANDOFF_GDS) $(HANDOFF_NETLIST) $(HANDOFF_PG_NETLIST)
	$(call check_lef,$(HANDOFF_LEF),$(@:.pass=.rpt))
	touch $@

$(HANDOFF_CHECKS)/spef.pass: $(HANDOFF_SPEF) $(HANDOFF_NETLIST)
	$(call check_spef,$(HANDOFF_SPEF),$(HANDOFF_WORK)/check_spef,$(@:.pass=.rpt))
	touch $@

$(HANDOFF_CHECKS)/netlist.pass: $(HANDOFF_PG_NETLIST)
	export HANDOFF_PG_NETLIST=$< HANDOFF_REPORT=$(@:.pass=.rpt) \
	  && $(call run_judged,$(HANDOFF_WORK)/check_netlist,scripts/check_handoff_netlist.tcl,$(THREADS),$(@:.pass=.rpt),netlist)
	touch $@

$(HANDOFF_CHECKS)/sdc_%.pass: $(HANDOFF_DIR)/sdc/$(DESIGN)_%.sdc $(HANDOFF_NETLIST) $(HANDOFF_SPEF)
	$(call check_sdc,$*,$<,$(HANDOFF_WORK)/check_sdc_$*,$(@:.pass=.rpt))
	touch $@

$(HANDOFF_CHECKS)/lib_%.pass: $(HANDOFF_DIR)/lib/$(DESIGN)_%.lib $(HANDOFF_LEF) $(HANDOFF_NETLIST) \
                              $(foreach mode,$(MODES),$(call handoff_sdc,$(mode)))
	$(call check_lib,$*,$<,$(HANDOFF_WORK)/check_lib_$*,$(@:.pass=.rpt))
	touch $@

# ------------------------------------------------------------------------------
# Self-test
# ------------------------------------------------------------------------------

# Each read-back must fail on a faulty copy of its view: a moved pin and a
# renamed pin in the abstract, a net left out of the parasitics, a pin that
# does not exist in the constraints, and in the model a renamed pin, a setup
# arc made 50 ps later, and a scan_en setup arc of 100 ps related to a fabric
# clock, which times scan_en to the next fabric edge in place of its 1000 ps
# bound.
HANDOFF_SELFTEST  = $(HANDOFF_WORK)/selftest
HANDOFF_PLANT     = python3 scripts/check_handoff_plant.py
SELFTEST_MODE     = high_rate
SELFTEST_PAIR     = high_rate_SS
SELFTEST_PIN      = cfg_req_valid
SELFTEST_BOUNDED  = scan_shift_SS
SELFTEST_FABRIC   = clk_fab_hi

handoff-selftest:
	@for file in $(HANDOFF_LEF) $(HANDOFF_SPEF) $(call handoff_sdc,$(SELFTEST_MODE)) $(call handoff_lib,$(SELFTEST_PAIR)) \
	  $(call handoff_lib,$(SELFTEST_BOUNDED)); do \
	  test -f $$file || { echo "FAIL handoff-selftest: no $$file. Run make handoff first."; exit 1; }; done
	rm -rf $(HANDOFF_SELFTEST) && mkdir -p $(HANDOFF_SELFTEST)
	$(HANDOFF_PLANT) lef-move --pin $(SELFTEST_PIN) --value 0.048 --input $(HANDOFF_LEF) --output $(HANDOFF_SELFTEST)/moved.lef
	! ( $(call check_lef,$(HANDOFF_SELFTEST)/moved.lef,$(HANDOFF_SELFTEST)/moved.rpt) ) > /dev/null
	grep '^FAIL pin positions' $(HANDOFF_SELFTEST)/moved.rpt
	$(HANDOFF_PLANT) lef-rename --pin $(SELFTEST_PIN) --value $(SELFTEST_PIN)_renamed --input $(HANDOFF_LEF) \
	  --output $(HANDOFF_SELFTEST)/renamed.lef
	! ( $(call check_lef,$(HANDOFF_SELFTEST)/renamed.lef,$(HANDOFF_SELFTEST)/renamed_lef.rpt) ) > /dev/null
	grep '^FAIL signal names' $(HANDOFF_SELFTEST)/renamed_lef.rpt
	$(HANDOFF_PLANT) spef-drop --input $(HANDOFF_SPEF) --output $(HANDOFF_SELFTEST)/dropped.spef
	! ( $(call check_spef,$(HANDOFF_SELFTEST)/dropped.spef,$(HANDOFF_SELFTEST)/spef,$(HANDOFF_SELFTEST)/dropped.rpt) ) > /dev/null
	grep '^FAIL loaded nets' $(HANDOFF_SELFTEST)/dropped.rpt
	$(HANDOFF_PLANT) sdc-bad --input $(call handoff_sdc,$(SELFTEST_MODE)) --output $(HANDOFF_SELFTEST)/bad.sdc
	! ( $(call check_sdc,$(SELFTEST_MODE),$(HANDOFF_SELFTEST)/bad.sdc,$(HANDOFF_SELFTEST)/sdc,$(HANDOFF_SELFTEST)/bad_sdc.rpt) ) > /dev/null
	grep -m1 'while reading .*bad.sdc' $(HANDOFF_SELFTEST)/bad_sdc.rpt
	$(HANDOFF_PLANT) lib-rename --pin $(SELFTEST_PIN) --value $(SELFTEST_PIN)_renamed --input $(call handoff_lib,$(SELFTEST_PAIR)) \
	  --output $(HANDOFF_SELFTEST)/renamed.lib
	! ( $(call check_lib,$(SELFTEST_PAIR),$(HANDOFF_SELFTEST)/renamed.lib,$(HANDOFF_SELFTEST)/renamed_lib,$(HANDOFF_SELFTEST)/renamed_lib.rpt) ) > /dev/null
	grep -A1 '^FAIL ports' $(HANDOFF_SELFTEST)/renamed_lib.rpt
	$(HANDOFF_PLANT) lib-skew --pin $(SELFTEST_PIN) --value 50 --input $(call handoff_lib,$(SELFTEST_PAIR)) \
	  --output $(HANDOFF_SELFTEST)/skewed.lib
	! ( $(call check_lib,$(SELFTEST_PAIR),$(HANDOFF_SELFTEST)/skewed.lib,$(HANDOFF_SELFTEST)/skewed_lib,$(HANDOFF_SELFTEST)/skewed_lib.rpt) ) > /dev/null
	grep -A1 '^FAIL ports' $(HANDOFF_SELFTEST)/skewed_lib.rpt
	$(HANDOFF_PLANT) lib-arc --pin scan_en --related $(SELFTEST_FABRIC) --value 100 \
	  --input $(call handoff_lib,$(SELFTEST_BOUNDED)) --output $(HANDOFF_SELFTEST)/tight.lib
	! ( $(call check_lib,$(SELFTEST_BOUNDED),$(HANDOFF_SELFTEST)/tight.lib,$(HANDOFF_SELFTEST)/tight_lib,$(HANDOFF_SELFTEST)/tight_lib.rpt) ) > /dev/null
	grep -A2 '^FAIL ports' $(HANDOFF_SELFTEST)/tight_lib.rpt
	grep -q '^     scan_en latest rise: .*, tighter$$' $(HANDOFF_SELFTEST)/tight_lib.rpt
	@echo "PASS handoff-selftest"

# ------------------------------------------------------------------------------
# Timing reports
# ------------------------------------------------------------------------------

TIMING_REPORT_DIR = $(HANDOFF_DIR)/timing
TIMING_SPEF       = $(FLOW_DIR)/final/final.spef

# Paths shown in full for each path group and side
export TIMING_PATHS = 3

timing-reports:
	@$(call need_layout,$(HANDOFF_ODB))
	@$(call need_layout,$(TIMING_SPEF))
	rm -rf $(TIMING_REPORT_DIR) $(HANDOFF_WORK)/timing_*
	mkdir -p $(TIMING_REPORT_DIR)
	$(MAKE) --no-print-directory -k -j $(HANDOFF_JOBS) $(addprefix $(TIMING_REPORT_DIR)/,$(addsuffix .csv,$(HANDOFF_PAIRS)))
	echo "mode,corner,setup_wns_ps,setup_tns_ps,hold_wns_ps,hold_tns_ps,unconstrained_endpoints,setup_from,setup_to,hold_from,hold_to" \
	  > $(TIMING_REPORT_DIR)/summary.csv
	cat $(addprefix $(TIMING_REPORT_DIR)/,$(addsuffix .csv,$(HANDOFF_PAIRS))) >> $(TIMING_REPORT_DIR)/summary.csv
	rm $(addprefix $(TIMING_REPORT_DIR)/,$(addsuffix .csv,$(HANDOFF_PAIRS)))
	awk -F, '{ printf "%-11s %-6s %12s %12s %11s %11s %s\n", $$1, $$2, $$3, $$4, $$5, $$6, $$7 }' $(TIMING_REPORT_DIR)/summary.csv

$(TIMING_REPORT_DIR)/%.csv:
	export HANDOFF_DESIGN=$(HANDOFF_ODB) HANDOFF_SPEF=$(TIMING_SPEF) HANDOFF_CORNER=$(call corner_of,$*) \
	  HANDOFF_MODE=$(call mode_of,$*) TIMING_REPORT_DIR=$(TIMING_REPORT_DIR) \
	  && $(call run_judged,$(HANDOFF_WORK)/timing_$*,flow/timing_reports.tcl,$(THREADS),$(HANDOFF_WORK)/timing_$*/log.rpt,timing_$*)

# ------------------------------------------------------------------------------
# Crossing paths
# ------------------------------------------------------------------------------

# The worst setup path of each class that crosses the die from west to east,
# per link, in the main mode at SS
.PHONY: crossing-paths
crossing-paths:
	@$(call need_layout,$(HANDOFF_ODB))
	export HANDOFF_DESIGN=$(HANDOFF_ODB) HANDOFF_SPEF=$(TIMING_SPEF) HANDOFF_CORNER=SS HANDOFF_MODE=$(FLOW_MODE) \
	  && $(call run_layout,$(HANDOFF_DIR)/crossing,flow/crossing_paths.tcl,$(THREADS))
	cat $(HANDOFF_DIR)/crossing/crossing_paths.rpt
