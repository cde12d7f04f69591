# ------------------------------------------------------------------------------
# spares.mk
# Spare cell check and its self-test
# ------------------------------------------------------------------------------

SPARES_DIR      = $(BUILD_DIR)/checks/spares
SPARES_SELFTEST = $(SPARES_DIR)/selftest
SPARES_SCRATCH  = /var/cache/mangerton/checks$(LEVEL_SUFFIX)/spares

# The final layout is checked unless CHECK_STAGE names placed or repair. A
# level after a metal-only ECO sets SPARE_USED_LIST to the ECO's list of used
# spares, which the check then reads.
SPARES_ODB_placed = $(PLACE_DIR)/placed.odb
SPARES_ODB_repair = $(REPAIR_DIR)/repaired.odb
SPARES_ODB_final  = $(FLOW_DIR)/final/final.odb
SPARES_ODB        = $(SPARES_ODB_$(CHECK_STAGE))

.PHONY: check-spares check-spares-selftest check-spares-stages

# $(1) database, $(2) folder of the report
define check_spares
export CHECK_ODB=$(1) && $(call run_layout,$(2),scripts/check_spares.tcl,$(THREADS))
endef

define need_spares_stage
test -n "$(SPARES_ODB)" \
  || { echo "FAIL $(1): no database for stage '$(CHECK_STAGE)'. Name placed, repair or final with CHECK_STAGE."; exit 1; }
endef

# ------------------------------------------------------------------------------
# Check
# ------------------------------------------------------------------------------

# A missing database fails in the script, with its own report line.
check-spares:
	@$(call need_spares_stage,check-spares)
	rm -rf $(SPARES_DIR)/$(CHECK_STAGE) && mkdir -p $(SPARES_DIR)/$(CHECK_STAGE)
	$(call check_spares,$(SPARES_ODB),$(SPARES_DIR)/$(CHECK_STAGE))
	grep -E '^(PASS|FAIL|INFO)' $(SPARES_DIR)/$(CHECK_STAGE)/check_spares.rpt

# After the tree and repair, and on the final layout
check-spares-stages:
	status=0; \
	  for stage in repair final; do $(MAKE) --no-print-directory check-spares CHECK_STAGE=$$stage || status=1; done; \
	  exit $$status

# ------------------------------------------------------------------------------
# Self-test
# ------------------------------------------------------------------------------

# Each fault is planted in cluster 00 of a scratch copy of the stage's
# database. The item that must catch it has to pass on the database as it is
# and fail on the copy.
SPARES_PLANTS = removed placed moved touched scan

SPARES_CAUGHT_removed = spare count
SPARES_CAUGHT_placed  = fixed
SPARES_CAUGHT_moved   = distance
SPARES_CAUGHT_touched = dont_touch
SPARES_CAUGHT_scan    = flops off clock and scan

# After an ECO the distance is not judged, so the moved spares are left out,
# and three faults are planted in copies of the used list instead: a used
# spare left off, a free one listed, and lines that name no spare pin.
SPARES_LIST_PLANTS =
ifneq ($(SPARE_USED_LIST),)
SPARES_PLANTS      = removed placed touched scan
SPARES_LIST_PLANTS = unlisted tied garbled
endif

SPARES_CAUGHT_unlisted = unlisted spares
SPARES_CAUGHT_tied     = used spares edited
SPARES_CAUGHT_garbled  = used list

# $(1) fault. The blank line ends each recipe line in a foreach.
define spares_plant
	export CHECK_SPARES_PLANT=$(1) && $(call check_spares,$(SPARES_ODB),$(SPARES_SCRATCH)/$(1))
	grep -q '^PASS $(SPARES_CAUGHT_$(1)) ' $(SPARES_SELFTEST)/as_is/check_spares.rpt
	! ( $(call check_spares,$(SPARES_SCRATCH)/$(1)/planted.odb,$(SPARES_SELFTEST)/$(1)) ) > /dev/null
	grep '^FAIL $(SPARES_CAUGHT_$(1)) ' $(SPARES_SELFTEST)/$(1)/check_spares.rpt
	rm -f $(SPARES_SCRATCH)/$(1)/planted.odb

endef

define spares_list_plant
	export CHECK_SPARES_PLANT=$(1) && $(call check_spares,$(SPARES_ODB),$(SPARES_SCRATCH)/$(1))
	grep -q '^PASS $(SPARES_CAUGHT_$(1)) ' $(SPARES_SELFTEST)/as_is/check_spares.rpt
	export SPARE_USED_LIST=$(SPARES_SCRATCH)/$(1)/planted_list.txt \
	  && ! ( $(call check_spares,$(SPARES_ODB),$(SPARES_SELFTEST)/$(1)) ) > /dev/null
	grep '^FAIL $(SPARES_CAUGHT_$(1)) ' $(SPARES_SELFTEST)/$(1)/check_spares.rpt

endef

define spares_list_missing
	export SPARE_USED_LIST=$(SPARES_SCRATCH)/missing_list.txt \
	  && ! ( $(call check_spares,$(SPARES_ODB),$(SPARES_SELFTEST)/list) ) > /dev/null
	grep "no used list '$(SPARES_SCRATCH)/missing_list.txt'" $(SPARES_SELFTEST)/list/check_spares.rpt
	grep '^FAIL used list ' $(SPARES_SELFTEST)/list/check_spares.rpt

endef

check-spares-selftest:
	@$(call need_spares_stage,check-spares-selftest)
	rm -rf $(SPARES_SELFTEST) $(SPARES_SCRATCH) && mkdir -p $(SPARES_SELFTEST) $(SPARES_SCRATCH)
	( $(call check_spares,$(SPARES_ODB),$(SPARES_SELFTEST)/as_is) ) > /dev/null || true
	$(foreach fault,$(SPARES_PLANTS),$(call spares_plant,$(fault)))
	$(foreach fault,$(SPARES_LIST_PLANTS),$(call spares_list_plant,$(fault)))
	$(if $(SPARE_USED_LIST),$(spares_list_missing))
	grep -q '^PASS spare area ' $(SPARES_SELFTEST)/as_is/check_spares.rpt
	export SPARE_AREA=$$(awk 'BEGIN { print $(SPARE_AREA) + 1 }') \
	  && ! ( $(call check_spares,$(SPARES_ODB),$(SPARES_SELFTEST)/area) ) > /dev/null
	grep '^FAIL spare area ' $(SPARES_SELFTEST)/area/check_spares.rpt
	! ( $(call check_spares,$(SPARES_SCRATCH)/missing.odb,$(SPARES_SELFTEST)/database) ) > /dev/null
	grep "no database '$(SPARES_SCRATCH)/missing.odb'" $(SPARES_SELFTEST)/database/check_spares.rpt
	grep '^FAIL settings and database ' $(SPARES_SELFTEST)/database/check_spares.rpt
	export SPARE_CLUSTER= && ! ( $(call check_spares,$(SPARES_ODB),$(SPARES_SELFTEST)/setting) ) > /dev/null
	grep 'SPARE_CLUSTER is not set' $(SPARES_SELFTEST)/setting/check_spares.rpt
	grep '^FAIL settings and database ' $(SPARES_SELFTEST)/setting/check_spares.rpt
	echo "PASS check-spares-selftest"

# ------------------------------------------------------------------------------
# Spare map
# ------------------------------------------------------------------------------

# The map that a metal-only ECO reads, from the final layout, kept with the
# level's documents
.PHONY: spare-map
spare-map: $(FLOW_DIR)/final/final.def
	python3 scripts/spare_map.py --def $< --lefs $(CELL_LEFS) --pattern '$(SPARE_PATTERN)' $(SPARE_MAP_OPTIONS) \
	  --output $(DOC_PICTURE_DIR)/spare_map.txt
