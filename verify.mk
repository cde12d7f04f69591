# ------------------------------------------------------------------------------
# verify.mk
# Model tests, unit benches and sign-off runs
# ------------------------------------------------------------------------------

VERILATOR      ?= verilator
VERILATOR_ARGS := --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 4
UNIT_BUILD     := build/unit
SIGNOFF_CONFIG := signoff/$(LEVEL).toml
SIGNOFF_JOBS   ?= 12

# ------------------------------------------------------------------------------
# Reference model
# ------------------------------------------------------------------------------

.PHONY: model-test vectors
model-test:
	python3 -m pytest -q -p no:cacheprovider model

vectors:
	python3 -m model.gen_vectors --out tests/cases

# ------------------------------------------------------------------------------
# Unit benches
# ------------------------------------------------------------------------------

KIT_MODELS     := build/kit_models
PKG            := rtl/mangerton_pkg.sv
DECODER        := $(PKG) rtl/gf_mult.sv
CLOCKING       := rtl/sync_cell.sv rtl/clock_gate.sv rtl/clock_or.sv rtl/clock_mux.sv rtl/link_clock_mux.sv rtl/reset_sync.sv
LINK           := $(DECODER) rtl/rs_syndrome.sv rtl/rs_solver.sv rtl/rs_chien.sv rtl/rs_forney.sv rtl/rs_correct.sv \
                  rtl/marker_lock.sv rtl/delay_line.sv rtl/deskew_writer.sv rtl/deskew_buffer.sv rtl/regfile_128x64.sv \
                  rtl/fec_link.sv models/fakeregfile_128x64.sv

# Bench name, top module and sources
UNIT_rs_syndrome        := rs_syndrome_tb      $(DECODER) rtl/rs_syndrome.sv tb/unit/rs_syndrome_tb.sv
UNIT_rs_solver          := rs_solver_tb        $(DECODER) rtl/rs_solver.sv tb/unit/rs_solver_tb.sv
UNIT_rs_chien_forney    := rs_chien_forney_tb  $(DECODER) rtl/rs_chien.sv rtl/rs_forney.sv tb/unit/rs_chien_forney_tb.sv
UNIT_rs_correct         := rs_correct_tb       $(DECODER) rtl/rs_chien.sv rtl/rs_forney.sv rtl/rs_correct.sv tb/unit/rs_correct_tb.sv
UNIT_link_clock_mux     := link_clock_mux_tb   $(PKG) $(CLOCKING) tb/unit/link_clock_mux_tb.sv $(KIT_MODELS)/*.v
UNIT_fec_link           := fec_link_tb         $(LINK) tb/link/fec_link_tb.sv
UNIT_deskew_reader      := deskew_reader_tb    $(PKG) rtl/sync_cell.sv rtl/link_receiver.sv rtl/deskew_reader.sv tb/unit/deskew_reader_tb.sv
UNIT_config_regs        := config_regs_tb      $(PKG) rtl/config_regs.sv rtl/link_health.sv tb/unit/config_regs_tb.sv

UNIT_BENCHES   := rs_syndrome rs_solver rs_chien_forney rs_correct link_clock_mux fec_link deskew_reader config_regs

$(KIT_MODELS)/.done:
	scripts/kit_cell_models.sh $(KIT_MODELS)
	touch $@

.PHONY: unit
unit: $(KIT_MODELS)/.done
	@mkdir -p $(UNIT_BUILD)
	@fails=0; for bench in $(UNIT_BENCHES); do $(MAKE) --no-print-directory unit-$$bench || { echo "unit bench $$bench FAILED"; fails=$$((fails + 1)); }; done; test $$fails -eq 0

unit-%: $(KIT_MODELS)/.done
	@mkdir -p $(UNIT_BUILD)
	rm -rf $(UNIT_BUILD)/$*
	$(VERILATOR) $(VERILATOR_ARGS) -Wno-TIMESCALEMOD -Wno-MODDUP -Wno-SPECIFYIGN --top-module $(firstword $(UNIT_$*)) \
	  -Mdir $(UNIT_BUILD)/$* -o bench $(wordlist 2,999,$(UNIT_$*)) >$(UNIT_BUILD)/$*.build.log 2>&1 \
	  || { tail -40 $(UNIT_BUILD)/$*.build.log; exit 1; }
	$(UNIT_BUILD)/$*/bench >$(UNIT_BUILD)/$*.log 2>&1; status=$$?; grep -v '^- ' $(UNIT_BUILD)/$*.log | tail -3; \
	  test $$status -eq 0 && grep -v '^- ' $(UNIT_BUILD)/$*.log | tail -1 | grep -qx 'BENCH PASS'

# Each design assertion must fire on a planted fault and fail its bench:
# bench, plusarg of the fault, assertion
ASSERTION_PLANTS := rs_solver:plant_busy_start:start_when_idle rs_correct:plant_late_word:first_aligned

.PHONY: assertions-selftest
assertions-selftest: unit-rs_solver unit-rs_correct
	@for plant in $(ASSERTION_PLANTS); do \
	  IFS=: read -r bench plusarg assertion <<< "$$plant"; \
	  log=$(UNIT_BUILD)/$$bench.$$plusarg.log; \
	  if $(UNIT_BUILD)/$$bench/bench +$$plusarg > $$log 2>&1; then \
	    echo "$$bench: +$$plusarg passed, but $$assertion should have fired"; exit 1; \
	  fi; \
	  grep -q "Assertion failed.*\.$$assertion" $$log \
	    || { echo "$$bench: +$$plusarg failed without $$assertion firing"; tail -5 $$log; exit 1; }; \
	  echo "$$bench: $$assertion fired on +$$plusarg"; \
	done

# ------------------------------------------------------------------------------
# Regression benches
# ------------------------------------------------------------------------------

# Each bench runs in the simulator on the level's RTL, patched copy included,
# and passes only with exit status 0 and BENCH PASS as its last line.
REGRESS_DIR     = $(BUILD_DIR)/regress
REGRESS_BENCHES = marker_slip link_reset_count lane_symbol_reset

.PHONY: regress
regress: $(KIT_MODELS)/.done $(if $(SOURCE_PATCH_DIR),patched-source)
	@rm -rf $(REGRESS_DIR) && mkdir -p $(REGRESS_DIR)
	@fails=0; for bench in $(REGRESS_BENCHES); do \
	  printf '%s\n' $(RTL_FILES) $(KIT_MODELS)/*.v $(MACRO_MODELS) tb/fec_tb_pkg.sv tb/regress/$${bench}_tb.sv \
	    > $(REGRESS_DIR)/$$bench.f; \
	  $(call run_simulation,$(REGRESS_DIR)/$$bench.f,$${bench}_tb,$(REGRESS_DIR)/$$bench.log,); \
	  grep -v ': warning: ' $(REGRESS_DIR)/$$bench.log | tail -2; \
	  if [ "$$(cat $(REGRESS_DIR)/$$bench.log.status)" = 0 ] && tail -1 $(REGRESS_DIR)/$$bench.log | grep -qx 'BENCH PASS'; then \
	    echo "PASS regress $$bench"; \
	  else \
	    echo "FAIL regress $$bench: exit status $$(cat $(REGRESS_DIR)/$$bench.log.status), see $(REGRESS_DIR)/$$bench.log"; \
	    fails=$$((fails + 1)); \
	  fi; \
	done; test $$fails -eq 0

# ------------------------------------------------------------------------------
# Sign-off runs
# ------------------------------------------------------------------------------

.PHONY: signoff-function signoff-early signoff signoff-record
SIGNOFF_FUNCTION ?= lock,design,bench,coverage,mutants

signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only $(SIGNOFF_FUNCTION) -j $(SIGNOFF_JOBS) --out $(BUILD_DIR)/signoff/function

signoff-early: $(EARLY_LAYOUT)
	signoff run $(SIGNOFF_CONFIG) --early $< --out $(BUILD_DIR)/signoff/early

# Layout to GDS, the whole sign-off run, then the project's own checks, the
# equivalence of the routed netlist, the hand-off views and timing reports, the
# abstract against the release's slot, and the level's own checks. With
# SIGNOFF_RECORD=1 the run also records its figures in runs/signoff.csv.
signoff:
	$(MAKE) gds picture
	status=0; signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(if $(SIGNOFF_RECORD),--record) \
	  --out $(BUILD_DIR)/signoff/full || status=$$?; \
	  $(MAKE) own-checks || status=1; \
	  $(MAKE) equivalence-final || status=1; \
	  $(MAKE) assertions-selftest || status=1; \
	  $(MAKE) handoff timing-reports || status=1; \
	  $(MAKE) check-slot || status=1; \
	  $(if $(LEVEL_SIGNOFF_CHECKS),$(MAKE) $(LEVEL_SIGNOFF_CHECKS) || status=1;) \
	  exit $$status

signoff-record:
	$(MAKE) gds picture
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --record --out $(BUILD_DIR)/signoff/full

# Feed points of the static drop check, from the routed supply straps
.PHONY: power-sources
power-sources: $(FLOW_DIR)/final/final.def
	python3 scripts/power_sources.py $< $(POWER_CONFIG) --workload $(POWER_WORKLOAD)
