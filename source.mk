# ------------------------------------------------------------------------------
# source.mk
# Patched copy of the RTL and benches
# ------------------------------------------------------------------------------
# A level whose function is the released RTL with patches applied names the
# folder of its patches (SOURCE_PATCH_DIR) and the folder of its copy
# (PATCHED_SOURCE_DIR). Both ECO levels and the wide derivative do, and the
# copy is made whether or not the level has an ECO.

.PHONY: patched-source

ifneq ($(SOURCE_PATCH_DIR),)

# The released RTL and benches are copied, and the patches applied to the
# copy. The stamp holds the content of every input, so the copy is remade only
# when one of them changes.
SOURCE_PATCHES = $(sort $(wildcard $(SOURCE_PATCH_DIR)/*.patch))
PATCHED_SOURCE_INPUTS = $(sort $(wildcard rtl/*.sv tb/*.sv tb/*/*.sv)) $(SOURCE_PATCHES)

$(PATCHED_SOURCE_DIR)/inputs.sha: FORCE
	@$(STAMP) $@ $(PATCHED_SOURCE_INPUTS) --

$(PATCHED_SOURCE_DIR)/done: $(PATCHED_SOURCE_DIR)/inputs.sha
	rm -rf $(PATCHED_SOURCE_DIR)/rtl $(PATCHED_SOURCE_DIR)/tb
	cp -r rtl tb $(PATCHED_SOURCE_DIR)/
	for patch in $(SOURCE_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -s -d $(PATCHED_SOURCE_DIR) < $$patch || { echo "FAIL patched-source: $$patch"; exit 1; }; \
	done
	touch $@

patched-source: $(PATCHED_SOURCE_DIR)/done

# The level's synthesis reads the patched copy.
$(SYNTH_DIR)/inputs.sha: $(PATCHED_SOURCE_DIR)/done

else

patched-source:
	@echo "FAIL patched-source: level $(LEVEL) names no patches (SOURCE_PATCH_DIR)"; exit 1

endif
