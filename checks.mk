# ------------------------------------------------------------------------------
# checks.mk
# Own checks beyond the sign-off command
# ------------------------------------------------------------------------------

CHECKS_DIR     = $(BUILD_DIR)/checks
CHECKS_SCRATCH = /var/cache/mangerton/checks$(LEVEL_SUFFIX)
MACRO_MODELS   = models/fakeregfile_128x64.sv

.PHONY: own-checks own-checks-selftest \
        scan-shift scan-shift-selftest four-state four-state-selftest \
        clock-tree clock-tree-selftest slvt-share slvt-share-selftest \
        latency latency-selftest pulse-width pulse-width-selftest

# ------------------------------------------------------------------------------
# Layout under check
# ------------------------------------------------------------------------------

# The final layout is checked unless an earlier stage is named, for example
# CHECK_STAGE=placed. A missing layout fails the check and is never replaced
# by another stage. The clock tree stage writes no netlist, so only the
# clock-tree and slvt-share checks take CHECK_STAGE=cts.
CHECK_STAGE ?= final

CHECK_DEF_final         = $(FLOW_DIR)/final/final.def
CHECK_NETLIST_final     = $(FLOW_DIR)/final/final.v
CHECK_PARASITICS_final  = $(FLOW_DIR)/final/final.spef
CHECK_DEF_cts           = $(FLOW_DIR)/cts/cts.def
CHECK_PARASITICS_cts    = estimate
CHECK_DEF_placed        = $(PLACE_DIR)/placed.def
CHECK_NETLIST_placed    = $(PLACE_DIR)/$(DESIGN).v
CHECK_PARASITICS_placed = estimate

CHECK_DEF        ?= $(CHECK_DEF_$(CHECK_STAGE))
CHECK_NETLIST    ?= $(CHECK_NETLIST_$(CHECK_STAGE))
CHECK_PARASITICS ?= $(CHECK_PARASITICS_$(CHECK_STAGE))
CHECK_CHAINS     ?= $(PLACE_DIR)/scan_chains.rpt

# $(1) file, $(2) check
define need_file
test -n "$(1)" && test -f "$(1)" \
  || { echo "FAIL $(2): no file '$(1)' for stage '$(CHECK_STAGE)'. Build that stage, or name another with CHECK_STAGE (final, cts or placed)."; exit 1; }
endef

# $(1) netlist, $(2) scratch folder. Kit models, empty models of the cells
# without function, the macro model and the netlist.
define netlist_files
rm -rf $(2) && mkdir -p $(2) \
  && python3 scripts/check_netlist.py stubs --netlist $(1) --models '$(KIT_MODELS)/*.v' \
       --extra $(MACRO_MODELS) --output $(2)/stubs.v \
  && printf '%s\n' $(KIT_MODELS)/*.v $(MACRO_MODELS) $(2)/stubs.v $(1) > $(2)/files.f
endef

# ------------------------------------------------------------------------------
# Scan shift
# ------------------------------------------------------------------------------

SCAN_SHIFT_DIR = $(CHECKS_DIR)/scan_shift
SCAN_SHIFT_RUN = $(CHECKS_SCRATCH)/scan_shift

# $(1) netlist, $(2) scratch folder, $(3) report
define scan_shift
$(call netlist_files,$(1),$(2)) \
  && echo tb/checks/scan_shift_tb.sv >> $(2)/files.f \
  && cycles=$$(python3 scripts/check_scan_shift.py --chains $(CHECK_CHAINS) --cycles) \
  && $(call run_netlist_simulation,$(2)/files.f,scan_shift_tb,$(2)/shift.log,+cycles=$$cycles $(BENCH_PERIODS)) \
  && python3 scripts/check_scan_shift.py --chains $(CHECK_CHAINS) --count $(SCAN_CHAINS) --log $(2)/shift.log \
       --status $(2)/shift.log.status --netlist $(1) --output $(3)
endef

scan-shift: $(KIT_MODELS)/.done
	@$(call need_file,$(CHECK_NETLIST),scan-shift)
	@$(call need_file,$(CHECK_CHAINS),scan-shift)
	mkdir -p $(SCAN_SHIFT_DIR) && rm -f $(SCAN_SHIFT_DIR)/scan_shift.rpt
	$(call scan_shift,$(CHECK_NETLIST),$(SCAN_SHIFT_RUN)/$(CHECK_STAGE),$(SCAN_SHIFT_DIR)/scan_shift.rpt) | tail -4

# A cut chain and two swapped scan inputs must each fail on the chain.
scan-shift-selftest: $(KIT_MODELS)/.done
	@$(call need_file,$(CHECK_NETLIST),scan-shift-selftest)
	@$(call need_file,$(CHECK_CHAINS),scan-shift-selftest)
	rm -rf $(SCAN_SHIFT_DIR)/selftest $(SCAN_SHIFT_RUN)/selftest
	mkdir -p $(SCAN_SHIFT_DIR)/selftest $(SCAN_SHIFT_RUN)/selftest
	for fault in cut swap; do \
	  python3 scripts/check_netlist.py plant --fault $$fault --netlist $(CHECK_NETLIST) \
	    --models '$(KIT_MODELS)/*.v' $(MACRO_MODELS) --output $(SCAN_SHIFT_RUN)/selftest/$$fault.v; \
	  if cmp -s $(CHECK_NETLIST) $(SCAN_SHIFT_RUN)/selftest/$$fault.v; then echo "no $$fault planted"; exit 1; fi; \
	  if ( $(call scan_shift,$(SCAN_SHIFT_RUN)/selftest/$$fault.v,$(SCAN_SHIFT_RUN)/selftest/$$fault,$(SCAN_SHIFT_DIR)/selftest/$$fault.rpt) ) > /dev/null; \
	  then echo "scan-shift passed a netlist with a $$fault"; exit 1; fi; \
	  grep '^FAIL chain' $(SCAN_SHIFT_DIR)/selftest/$$fault.rpt; \
	done

# ------------------------------------------------------------------------------
# Four-state run
# ------------------------------------------------------------------------------

FOUR_STATE_DIR = $(CHECKS_DIR)/four_state
FOUR_STATE_RUN = $(CHECKS_SCRATCH)/four_state
FOUR_STATE_RTL_SHIFT = 40

# $(1) RTL files, $(2) scratch folder
define four_state_rtl
rm -rf $(2) && mkdir -p $(2) \
  && printf '%s\n' $(1) $(KIT_MODELS)/*.v $(MACRO_MODELS) tb/checks/four_state_tb.sv > $(2)/files.f \
  && $(call run_simulation,$(2)/files.f,four_state_tb,$(2)/rtl.log,+shift_cycles=$(FOUR_STATE_RTL_SHIFT) $(BENCH_PERIODS))
endef

four-state: $(KIT_MODELS)/.done
	@$(call need_file,$(CHECK_NETLIST),four-state)
	@$(call need_file,$(CHECK_CHAINS),four-state)
	mkdir -p $(FOUR_STATE_DIR) && rm -f $(FOUR_STATE_DIR)/four_state.rpt
	$(call four_state_rtl,$(RTL_FILES),$(FOUR_STATE_RUN)/rtl)
	cycles=$$(python3 scripts/check_scan_shift.py --chains $(CHECK_CHAINS) --cycles) \
	  && $(call netlist_files,$(CHECK_NETLIST),$(FOUR_STATE_RUN)/$(CHECK_STAGE)) \
	  && echo tb/checks/four_state_tb.sv >> $(FOUR_STATE_RUN)/$(CHECK_STAGE)/files.f \
	  && $(call run_netlist_simulation,$(FOUR_STATE_RUN)/$(CHECK_STAGE)/files.f,four_state_tb,$(FOUR_STATE_RUN)/$(CHECK_STAGE)/netlist.log,+shift_cycles=$$cycles $(BENCH_PERIODS)) \
	  && python3 scripts/check_four_state.py --chains $(CHECK_CHAINS) \
	       --run rtl $(FOUR_STATE_RUN)/rtl/rtl.log $(FOUR_STATE_RUN)/rtl/rtl.log.status $(FOUR_STATE_RTL_SHIFT) \
	       --run $(CHECK_STAGE) $(FOUR_STATE_RUN)/$(CHECK_STAGE)/netlist.log $(FOUR_STATE_RUN)/$(CHECK_STAGE)/netlist.log.status $$cycles \
	       --output $(FOUR_STATE_DIR)/four_state.rpt | tail -3

# The request state of the configuration port loses its reset in a copy of
# its RTL, and the check must then see cfg_req_ready unknown.
FOUR_STATE_PLANTED = $(FOUR_STATE_RUN)/planted/config_regs.sv

four-state-selftest: $(KIT_MODELS)/.done
	rm -rf $(FOUR_STATE_DIR)/selftest && mkdir -p $(FOUR_STATE_DIR)/selftest $(FOUR_STATE_RUN)/planted
	sed '0,/if (reset) begin/s//if (0) begin/' rtl/config_regs.sv > $(FOUR_STATE_PLANTED)
	! cmp -s rtl/config_regs.sv $(FOUR_STATE_PLANTED)
	$(call four_state_rtl,$(patsubst rtl/config_regs.sv,$(FOUR_STATE_PLANTED),$(RTL_FILES)),$(FOUR_STATE_RUN)/selftest)
	! python3 scripts/check_four_state.py \
	  --run rtl $(FOUR_STATE_RUN)/selftest/rtl.log $(FOUR_STATE_RUN)/selftest/rtl.log.status $(FOUR_STATE_RTL_SHIFT) \
	  --output $(FOUR_STATE_DIR)/selftest/four_state.rpt > /dev/null
	grep -m1 'unknown at .*cfg_req_ready' $(FOUR_STATE_DIR)/selftest/four_state.rpt

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------

CLOCK_TREE_DIR     = $(CHECKS_DIR)/clock_tree
CLOCK_TREE_MODES   = high_rate low_rate
CLOCK_TREE_CORNERS = SS FF
CLOCK_SKEW_LIMIT   ?= 80

# Domain, root instance and insertion limit in ps
CLOCK_DOMAINS = link:u_link_clock.u_scan_mux.u_cell:420 core:u_core_clock.u_cell:350

# $(1) mode, $(2) corner, $(3) output folder, $(4) domains, $(5) skew limit.
# One corner is loaded per session.
define clock_tree
export CHECK_DEF=$(CHECK_DEF) CHECK_PARASITICS=$(CHECK_PARASITICS) CHECK_SDC=$(SDC_DIR)/$(1).sdc \
  CHECK_CORNER=$(2) CHECK_CLOCK_DOMAINS="$(4)" CHECK_SKEW_LIMIT=$(5) \
  && $(call run_layout,$(3),scripts/check_clock_tree.tcl,$(THREADS))
endef

clock-tree:
	@$(call need_file,$(CHECK_DEF),clock-tree)
	rm -rf $(CLOCK_TREE_DIR)/clock_tree.rpt $(foreach mode,$(CLOCK_TREE_MODES),$(foreach corner,$(CLOCK_TREE_CORNERS),$(CLOCK_TREE_DIR)/$(mode)_$(corner)))
	mkdir -p $(CLOCK_TREE_DIR)
	failed=0; \
	for mode in $(CLOCK_TREE_MODES); do \
	  for corner in $(CLOCK_TREE_CORNERS); do \
	    ( $(call clock_tree,$$mode,$$corner,$(CLOCK_TREE_DIR)/$${mode}_$$corner,$(CLOCK_DOMAINS),$(CLOCK_SKEW_LIMIT)) ) > /dev/null \
	      || failed=$$((failed + 1)); \
	    test -f $(CLOCK_TREE_DIR)/$${mode}_$$corner/clock_tree_$${mode}_$$corner.rpt || failed=$$((failed + 1)); \
	    cat $(CLOCK_TREE_DIR)/$${mode}_$$corner/clock_tree_$${mode}_$$corner.rpt >> $(CLOCK_TREE_DIR)/clock_tree.rpt 2>/dev/null || true; \
	    echo >> $(CLOCK_TREE_DIR)/clock_tree.rpt; \
	  done; \
	done; \
	grep -E '^(PASS|FAIL)' $(CLOCK_TREE_DIR)/clock_tree.rpt | grep -E 'insertion|skew|FAIL' || true; \
	if [ $$failed -eq 0 ]; then echo "PASS clock-tree" | tee -a $(CLOCK_TREE_DIR)/clock_tree.rpt; \
	else echo "FAIL clock-tree, $$failed sessions failed" | tee -a $(CLOCK_TREE_DIR)/clock_tree.rpt; exit 1; fi

# Limits of 1 ps insertion and 0.1 ps skew lie far below any tree.
clock-tree-selftest:
	@$(call need_file,$(CHECK_DEF),clock-tree-selftest)
	rm -rf $(CLOCK_TREE_DIR)/selftest
	! ( $(call clock_tree,high_rate,SS,$(CLOCK_TREE_DIR)/selftest,link:u_link_clock.u_scan_mux.u_cell:1 core:u_core_clock.u_cell:1,0.1) ) > /dev/null
	grep '^FAIL high_rate_SS  link insertion' $(CLOCK_TREE_DIR)/selftest/clock_tree_high_rate_SS.rpt
	grep '^FAIL high_rate_SS  core skew' $(CLOCK_TREE_DIR)/selftest/clock_tree_high_rate_SS.rpt

# ------------------------------------------------------------------------------
# SLVT share
# ------------------------------------------------------------------------------

SLVT_SHARE_DIR   = $(CHECKS_DIR)/slvt_share
SLVT_SHARE_LIMIT = 35

# $(1) limit, $(2) report
define slvt_share
python3 scripts/check_slvt_share.py --layout $(CHECK_DEF) --lefs $(CELL_LEFS) $(MACRO_LEFS) \
  --limit $(1) --output $(2)
endef

slvt-share:
	@$(call need_file,$(CHECK_DEF),slvt-share)
	mkdir -p $(SLVT_SHARE_DIR) && rm -f $(SLVT_SHARE_DIR)/slvt_share.rpt
	$(call slvt_share,$(SLVT_SHARE_LIMIT),$(SLVT_SHARE_DIR)/slvt_share.rpt) | tail -1

slvt-share-selftest:
	@$(call need_file,$(CHECK_DEF),slvt-share-selftest)
	rm -rf $(SLVT_SHARE_DIR)/selftest && mkdir -p $(SLVT_SHARE_DIR)/selftest
	! $(call slvt_share,0,$(SLVT_SHARE_DIR)/selftest/slvt_share.rpt) > /dev/null
	grep '^FAIL SLVT share' $(SLVT_SHARE_DIR)/selftest/slvt_share.rpt

# ------------------------------------------------------------------------------
# Decode latency
# ------------------------------------------------------------------------------

LATENCY_DIR   = $(CHECKS_DIR)/latency
LATENCY_RUN   = $(CHECKS_SCRATCH)/latency
LATENCY_LIMIT = 224

# The link bench of the unit benches, run in the simulator of these checks.
define latency_run
rm -rf $(LATENCY_RUN) && mkdir -p $(LATENCY_RUN) \
  && printf '%s\n' $(wordlist 2,999,$(UNIT_fec_link)) > $(LATENCY_RUN)/files.f \
  && $(call run_simulation,$(LATENCY_RUN)/files.f,$(firstword $(UNIT_fec_link)),$(LATENCY_RUN)/link.log,$(BENCH_PERIODS))
endef

# $(1) log, $(2) limit, $(3) report
define latency_check
python3 scripts/check_latency.py --log $(1) --status $(LATENCY_RUN)/link.log.status --limit $(2) --output $(3)
endef

latency:
	mkdir -p $(LATENCY_DIR) && rm -f $(LATENCY_DIR)/latency.rpt
	$(latency_run)
	$(call latency_check,$(LATENCY_RUN)/link.log,$(LATENCY_LIMIT),$(LATENCY_DIR)/latency.rpt) | tail -1

# A limit under the figure, and a log without the figure, must both fail.
latency-selftest:
	rm -rf $(LATENCY_DIR)/selftest && mkdir -p $(LATENCY_DIR)/selftest
	$(latency_run)
	! $(call latency_check,$(LATENCY_RUN)/link.log,100,$(LATENCY_DIR)/selftest/limit.rpt) > /dev/null
	grep '^FAIL decode_latency_cycles .* over the limit of 100' $(LATENCY_DIR)/selftest/limit.rpt
	grep -v '^FIGURE decode_latency_cycles' $(LATENCY_RUN)/link.log > $(LATENCY_RUN)/no_figure.log
	! $(call latency_check,$(LATENCY_RUN)/no_figure.log,$(LATENCY_LIMIT),$(LATENCY_DIR)/selftest/missing.rpt) > /dev/null
	grep '^FAIL no FIGURE decode_latency_cycles' $(LATENCY_DIR)/selftest/missing.rpt

# ------------------------------------------------------------------------------
# Rate-switch pulse widths
# ------------------------------------------------------------------------------

PULSE_DIR     = $(CHECKS_DIR)/pulse_width
PULSE_RUN     = $(CHECKS_SCRATCH)/pulse_width
PULSE_LIMIT   ?= 450
PULSE_CORNERS = SS FF
PULSE_ROOT    = u_link_clock.u_scan_mux.u_cell/Y

# Only the cells in the fan-in of phy_word_clk and of the tree root are
# simulated, with the delays that the whole layout gives them. Both gates
# switch, so the delays come from the clock definitions without a mode.
define pulse_cone
mkdir -p $(PULSE_RUN) \
  && python3 scripts/check_netlist.py cone --netlist $(CHECK_NETLIST) --models '$(KIT_MODELS)/*.v' $(MACRO_MODELS) \
       --to phy_word_clk $(PULSE_ROOT) --output $(PULSE_RUN)/cone.v --instances $(PULSE_RUN)/cone.txt \
  && printf '%s\n' $(KIT_MODELS)/*.v $(PULSE_RUN)/cone.v tb/checks/rate_switch_tb.sv > $(PULSE_RUN)/files.f
endef

# $(1) corner
define pulse_delays
export CHECK_DEF=$(CHECK_DEF) CHECK_PARASITICS=$(CHECK_PARASITICS) CHECK_SDC=$(SDC_DIR)/clocks.sdc \
  CHECK_CORNER=$(1) CHECK_SDF=$(PULSE_RUN)/full_$(1).sdf \
  && $(call run_layout,$(PULSE_RUN)/$(1),scripts/check_write_sdf.tcl,$(THREADS)) \
  && python3 scripts/check_netlist.py sdf --sdf $(PULSE_RUN)/full_$(1).sdf --instances $(PULSE_RUN)/cone.txt \
       --output $(PULSE_RUN)/cone_$(1).sdf \
  && rm -f $(PULSE_RUN)/full_$(1).sdf
endef

# $(1) limit, $(2) report
define pulse_check
python3 scripts/check_pulse.py --limit $(1) --netlist $(CHECK_NETLIST) --output $(2) \
  --run zero_delay $(PULSE_RUN)/zero.log $(PULSE_RUN)/zero.log.status "zero delay" \
  $(foreach corner,$(PULSE_CORNERS),--run $(corner) $(PULSE_RUN)/$(corner).log $(PULSE_RUN)/$(corner).log.status \
    "cell and wire delays at $(corner), $(CHECK_PARASITICS) parasitics")
endef

define pulse_runs
$(pulse_cone) \
  && $(call run_netlist_simulation,$(PULSE_RUN)/files.f,rate_switch_tb,$(PULSE_RUN)/zero.log,$(BENCH_PERIODS)) \
  $(foreach corner,$(PULSE_CORNERS),&& $(call pulse_delays,$(corner)) \
    && $(call run_timed_simulation,$(PULSE_RUN)/files.f,rate_switch_tb,$(PULSE_RUN)/$(corner).log,$(BENCH_PERIODS),$(PULSE_RUN)/cone_$(corner).sdf,rate_switch_tb.dut))
endef

pulse-width: $(KIT_MODELS)/.done
	@$(call need_file,$(CHECK_NETLIST),pulse-width)
	@$(call need_file,$(CHECK_DEF),pulse-width)
	rm -rf $(PULSE_RUN) $(PULSE_DIR)/pulse_width.rpt && mkdir -p $(PULSE_DIR)
	$(pulse_runs)
	$(call pulse_check,$(PULSE_LIMIT),$(PULSE_DIR)/pulse_width.rpt) | tail -1

# No phase of a 1 GHz clock reaches 600 ps.
pulse-width-selftest: $(KIT_MODELS)/.done
	@$(call need_file,$(CHECK_NETLIST),pulse-width-selftest)
	@$(call need_file,$(CHECK_DEF),pulse-width-selftest)
	rm -rf $(PULSE_RUN) $(PULSE_DIR)/selftest && mkdir -p $(PULSE_DIR)/selftest
	$(pulse_runs)
	! $(call pulse_check,600,$(PULSE_DIR)/selftest/pulse_width.rpt) > /dev/null
	grep -m1 '^FAIL SS: .* under the limit of 600 ps' $(PULSE_DIR)/selftest/pulse_width.rpt

# ------------------------------------------------------------------------------
# All checks
# ------------------------------------------------------------------------------

OWN_CHECKS = scan-shift four-state clock-tree slvt-share latency pulse-width

# Every check runs, and any that fails fails the target.
own-checks:
	@failed=""; for check in $(OWN_CHECKS); do \
	  echo "== $$check"; $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks FAILED:$$failed"; exit 1; fi; echo "own checks PASS"

own-checks-selftest:
	@failed=""; for check in $(OWN_CHECKS); do \
	  echo "== $$check-selftest"; $(MAKE) --no-print-directory $$check-selftest || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own check self-tests FAILED:$$failed"; exit 1; fi; echo "own check self-tests PASS"
