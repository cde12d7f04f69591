# ------------------------------------------------------------------------------
# eco_tests.mk
# Expected failures and new tests of an ECO's benches
# ------------------------------------------------------------------------------

.PHONY: eco-expected eco-expected-netlist eco-expected-selftest eco-unit eco-benches-see-change

# RELEASED_DESIGN, the start level's own design file, is a setting of the ECO
# level, so that the released benches run at the start level's clocks.
ECO_TESTS_DIR   = $(BUILD_DIR)/tests
ECO_RTL_DIR     = $(PATCHED_SOURCE_DIR)/rtl
ECO_CHECK       = python3 scripts/check_expected_failures.py
LEVEL_DESIGN    = designs/$(LEVEL).json

ECO_TOP_BENCH  = $(PATCHED_SOURCE_DIR)/tb/fec_tb_pkg.sv $(PATCHED_SOURCE_DIR)/tb/mangerton_fec_tb.sv
ECO_UNIT_BENCH = $(PATCHED_SOURCE_DIR)/tb/unit/config_regs_tb.sv

# ------------------------------------------------------------------------------
# Settings of the level
# ------------------------------------------------------------------------------

# ECO 1's by default. A level built on an earlier ECO sets its own released
# benches, expected failures and planted reset value.
ECO_TITLE            ?= ECO 1
TOP_BENCH            ?= tb/fec_tb_pkg.sv tb/mangerton_fec_tb.sv
UNIT_BENCH           ?= tb/unit/config_regs_tb.sv

# Patch that connects the ECO's new ports in the released unit bench, empty
# when the ECO adds none
UNIT_PORTS           ?= $(SOURCE_PATCH_DIR)/expected/unit_ports.patch

# The released benches on the ECO's RTL fail exactly their readbacks of
# CONTROL, which now returns release_hold in bits 15:12.
TOP_EXPECTED         ?= --expect 'CONTROL reads 0000ffff after writing all ones' \
                        --expect 'CONTROL after writing 12345A5A (00000004) reads 00005a5a, expected 00000a5a under mask ffffffff'
UNIT_EXPECTED        ?= --expect 'read 0004: status 0 value 0000f3a5, expected 000003a5'

# The self-test's wrong reset value, and the failures that must show it
PLANTED_REGISTER     ?= release_hold
PLANTED_RESET        ?= s/release_hold <= '0;/release_hold <= 4'h1;/
PLANTED_TOP_FAILURE  ?= CONTROL (00000004) reads 00001af0
PLANTED_UNIT_FAILURE ?= read 0004: status 0 value 00001af0

# Folder of the released RTL that the ECO's unit bench reads as it is. Empty
# when the ECO adds ports, which are then added to copies of rtl/.
RELEASED_RTL_DIR     ?=

# Routed netlist of the ECO by default
ECO_NETLIST ?= $(FLOW_DIR)/final/final.v

# ------------------------------------------------------------------------------
# Bench runs
# ------------------------------------------------------------------------------

# $(1) file list, $(2) folder, $(3) design file, $(4) simulation macro. Every
# bench run of the design file, named as the sign-off names it, with its log
# and exit status in the folder.
define top_runs
$(ECO_CHECK) runs $(3) > $(2)/runs \
  && while read -r name plusargs <&3; do \
       $(call $(4),$(1),mangerton_fec_tb,$(2)/$$name.log,$$plusargs); \
     done 3< $(2)/runs
endef

# $(1) RTL files, $(2) top bench files, $(3) folder
define top_files
rm -rf $(3) && mkdir -p $(3) \
  && printf '%s\n' $(1) $(KIT_MODELS)/*.v $(MACRO_MODELS) $(2) > $(3)/files.f
endef

# $(1) RTL folder, $(2) unit bench, $(3) folder, $(4) judgement
define unit_run
mkdir -p $(3) \
  && printf '%s\n' $(1)/mangerton_pkg.sv $(1)/config_regs.sv $(1)/link_health.sv $(2) > $(3)/files.f \
  && $(call run_simulation,$(3)/files.f,$(firstword $(UNIT_config_regs)),$(3)/config_regs.log,) \
  && $(ECO_CHECK) check --bench unit --folder $(3) --run config_regs $(4) --output $(3)/report.txt
endef

# $(1) RTL files, $(2) folder. The released top bench must fail exactly
# TOP_EXPECTED over the runs of the released design file.
define expected_top
$(call top_files,$(1),$(TOP_BENCH),$(2)) \
  && $(call top_runs,$(2)/files.f,$(2),$(RELEASED_DESIGN),run_simulation) \
  && $(ECO_CHECK) check --bench top --folder $(2) --runs $(2)/runs $(TOP_EXPECTED) \
       --title "released top bench" --output $(2)/report.txt
endef

# $(1) RTL folder, $(2) folder. The released unit bench, with only the new
# ports connected, must fail exactly UNIT_EXPECTED.
define expected_unit
rm -rf $(2) && mkdir -p $(2)/tb/unit \
  && cp $(UNIT_BENCH) $(2)/tb/unit/ \
  $(if $(UNIT_PORTS),&& patch -p1 --no-backup-if-mismatch -s -d $(2) < $(UNIT_PORTS)) \
  && $(call unit_run,$(1),$(2)/tb/unit/config_regs_tb.sv,$(2),$(UNIT_EXPECTED) --title "released unit bench")
endef

# ------------------------------------------------------------------------------
# Expected failures
# ------------------------------------------------------------------------------

EXPECTED_DIR = $(ECO_TESTS_DIR)/expected

eco-expected: patched-source $(KIT_MODELS)/.done
	@test -n "$(PATCHED_SOURCE_DIR)" || { echo "FAIL eco-expected: level $(LEVEL) has no patched copy"; exit 1; }
	@status=0; \
	  $(call expected_top,$(RTL_FILES),$(EXPECTED_DIR)/top) || status=1; \
	  $(call expected_unit,$(ECO_RTL_DIR),$(EXPECTED_DIR)/unit) || status=1; \
	  if [ $$status -eq 0 ]; then echo "PASS eco-expected"; else echo "FAIL eco-expected"; fi; \
	  exit $$status

# The released top bench on a netlist, from X, with kit cell models
NETLIST_EXPECTED_DIR = $(ECO_TESTS_DIR)/expected_netlist

eco-expected-netlist: $(KIT_MODELS)/.done $(if $(RELEASED_PATCH_DIR),patched-source)
	@test -f "$(ECO_NETLIST)" || { echo "FAIL eco-expected-netlist: no netlist '$(ECO_NETLIST)'"; exit 1; }
	$(call netlist_files,$(ECO_NETLIST),$(NETLIST_EXPECTED_DIR)) \
	  && printf '%s\n' $(TOP_BENCH) >> $(NETLIST_EXPECTED_DIR)/files.f
	$(call top_runs,$(NETLIST_EXPECTED_DIR)/files.f,$(NETLIST_EXPECTED_DIR),$(RELEASED_DESIGN),run_netlist_simulation)
	$(ECO_CHECK) check --bench top --folder $(NETLIST_EXPECTED_DIR) --runs $(NETLIST_EXPECTED_DIR)/runs \
	  $(TOP_EXPECTED) --title "released top bench on $(ECO_NETLIST)" --output $(NETLIST_EXPECTED_DIR)/report.txt

# A copy of the ECO's RTL with a wrong reset value of the new register must
# fail both checks, where the released benches read that value.
SELFTEST_EXPECTED_DIR = $(ECO_TESTS_DIR)/expected_selftest
PLANTED_RTL_DIR       = $(SELFTEST_EXPECTED_DIR)/rtl
PLANTED_RTL_FILES     = $(patsubst $(ECO_RTL_DIR)/%,$(PLANTED_RTL_DIR)/%,$(RTL_FILES))

eco-expected-selftest: patched-source $(KIT_MODELS)/.done
	rm -rf $(SELFTEST_EXPECTED_DIR) && mkdir -p $(SELFTEST_EXPECTED_DIR)
	cp -r $(ECO_RTL_DIR) $(PLANTED_RTL_DIR)
	sed -i "$(PLANTED_RESET)" $(PLANTED_RTL_DIR)/config_regs.sv
	! cmp -s $(ECO_RTL_DIR)/config_regs.sv $(PLANTED_RTL_DIR)/config_regs.sv
	@if ( $(call expected_top,$(PLANTED_RTL_FILES),$(SELFTEST_EXPECTED_DIR)/top) ) > /dev/null; then \
	  echo "FAIL eco-expected-selftest: the top bench check passed a wrong reset value of $(PLANTED_REGISTER)"; exit 1; fi
	grep '^FAIL .*unexpected failure: $(PLANTED_TOP_FAILURE)' $(SELFTEST_EXPECTED_DIR)/top/report.txt
	@if ( $(call expected_unit,$(PLANTED_RTL_DIR),$(SELFTEST_EXPECTED_DIR)/unit) ) > /dev/null; then \
	  echo "FAIL eco-expected-selftest: the unit bench check passed a wrong reset value of $(PLANTED_REGISTER)"; exit 1; fi
	grep '^FAIL .*unexpected failure: $(PLANTED_UNIT_FAILURE)' $(SELFTEST_EXPECTED_DIR)/unit/report.txt
	@echo "PASS eco-expected-selftest"

# ------------------------------------------------------------------------------
# New tests
# ------------------------------------------------------------------------------

eco-unit: patched-source
	rm -rf $(ECO_TESTS_DIR)/unit
	$(call unit_run,$(ECO_RTL_DIR),$(ECO_UNIT_BENCH),$(ECO_TESTS_DIR)/unit,--mode pass --title "unit bench after $(ECO_TITLE)")

# The patched benches on the released RTL must fail their checks. Where the
# ECO adds ports, the unit bench connects them, so it runs on copies of the
# released config_regs and link_health with those ports added and tied to 0,
# as the released block reads them.
SEE_CHANGE_DIR = $(ECO_TESTS_DIR)/see_change
RELEASED_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(RELEASED_DESIGN)"))["files"]))')
PORTED_DIR     = $(SEE_CHANGE_DIR)/unit/rtl

# $(1) folder. The released RTL as the ECO's unit bench reads it.
define released_unit_rtl
$(if $(RELEASED_RTL_DIR),cp $(addprefix $(RELEASED_RTL_DIR)/,mangerton_pkg.sv config_regs.sv link_health.sv) $(1)/,$(call eco1_ported_rtl,$(1)))
endef

# $(1) folder. ECO 1's ports added to copies of rtl/.
define eco1_ported_rtl
cp rtl/mangerton_pkg.sv $(1)/ \
  && sed -e '/^  output logic \[LINKS-1:0\] *clear_codewords,$$/a\  output logic [3:0]                    release_hold,' \
         -e '/^  input  logic \[LINKS-1:0\] *health_masked,$$/a\  input  logic [LINKS-1:0][3:0]         clean_windows,' \
         -e 's/^endmodule$$/  assign release_hold = 0;\n\nendmodule/' rtl/config_regs.sv > $(1)/config_regs.sv \
  && sed -e '/^  input  logic \[LINKS-1:0\] *mask_force_next,$$/a\  input  logic [3:0]              release_hold,' \
         -e '/^  output logic \[LINKS-1:0\] *health_masked,$$/a\  output logic [LINKS-1:0][3:0]   clean_windows,' \
         -e 's/^endmodule$$/  assign clean_windows = 0;\n\nendmodule/' rtl/link_health.sv > $(1)/link_health.sv \
  && { test "$$(cat $(1)/config_regs.sv $(1)/link_health.sv | grep -c 'release_hold\|clean_windows')" -eq 6 \
       || { echo "FAIL eco-benches-see-change: ports not added to the released RTL"; false; }; }
endef

eco-benches-see-change: patched-source $(KIT_MODELS)/.done
	@for file in $(RELEASED_FILES); do \
	  test -f $$file || { echo "FAIL eco-benches-see-change: no released RTL file $$file"; exit 1; }; \
	done
	rm -rf $(SEE_CHANGE_DIR) && mkdir -p $(PORTED_DIR)
	@status=0; \
	  { $(call top_files,$(RELEASED_FILES),$(ECO_TOP_BENCH),$(SEE_CHANGE_DIR)/top) \
	    && $(call top_runs,$(SEE_CHANGE_DIR)/top/files.f,$(SEE_CHANGE_DIR)/top,$(LEVEL_DESIGN),run_simulation) \
	    && $(ECO_CHECK) check --bench top --folder $(SEE_CHANGE_DIR)/top --runs $(SEE_CHANGE_DIR)/top/runs --mode fail \
	         --title "top bench after $(ECO_TITLE) on the released RTL" --output $(SEE_CHANGE_DIR)/top/report.txt; } || status=1; \
	  $(call released_unit_rtl,$(PORTED_DIR)) || status=1; \
	  $(call unit_run,$(PORTED_DIR),$(ECO_UNIT_BENCH),$(SEE_CHANGE_DIR)/unit,--mode fail --title "unit bench after $(ECO_TITLE) on the released RTL") \
	    || status=1; \
	  if [ $$status -eq 0 ]; then echo "PASS eco-benches-see-change"; else echo "FAIL eco-benches-see-change"; fi; \
	  exit $$status
