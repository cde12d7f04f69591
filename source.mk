# ------------------------------------------------------------------------------
# source.mk
# Patched copy of the RTL and benches
# ------------------------------------------------------------------------------
# A level whose function is the released RTL with patches applied names the
# folders of its patches (SOURCE_PATCH_DIR) and the folder of its copy
# (PATCHED_SOURCE_DIR). Both ECO levels and the wide derivative do, and the
# copy is made whether or not the level has an ECO. The folders' patches are
# applied in the order the folders are named, sorted within each folder.
#
# A level built on an earlier ECO also names the patches of its start
# (RELEASED_PATCH_DIR) and the folder of a second copy patched by those alone
# (RELEASED_SOURCE_DIR). Its released benches are taken from that copy, which
# is made with the patched one.

.PHONY: patched-source

SOURCE_INPUTS  = $(sort $(wildcard rtl/*.sv tb/*.sv tb/*/*.sv))
source_patches = $(foreach folder,$(1),$(sort $(wildcard $(folder)/*.patch)))

ifneq ($(SOURCE_PATCH_DIR),)

SOURCE_COPIES = $(PATCHED_SOURCE_DIR)

$(PATCHED_SOURCE_DIR)/inputs.sha $(PATCHED_SOURCE_DIR)/done: COPY_PATCHES = $(call source_patches,$(SOURCE_PATCH_DIR))

ifneq ($(RELEASED_PATCH_DIR),)
SOURCE_COPIES += $(RELEASED_SOURCE_DIR)

$(RELEASED_SOURCE_DIR)/inputs.sha $(RELEASED_SOURCE_DIR)/done: COPY_PATCHES = $(call source_patches,$(RELEASED_PATCH_DIR))
endif

# The released RTL and benches are copied, and the patches applied to the
# copy. The stamp holds the content of every input, so the copy is remade only
# when one of them changes.
$(addsuffix /inputs.sha,$(SOURCE_COPIES)): %/inputs.sha: FORCE
	@$(STAMP) $@ $(SOURCE_INPUTS) $(COPY_PATCHES) --

$(addsuffix /done,$(SOURCE_COPIES)): %/done: %/inputs.sha
	rm -rf $*/rtl $*/tb
	cp -r rtl tb $*/
	for patch in $(COPY_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -s -d $* < $$patch || { echo "FAIL patched-source: $$patch"; exit 1; }; \
	done
	touch $@

patched-source: $(addsuffix /done,$(SOURCE_COPIES))

# The level's synthesis reads the patched copy.
$(SYNTH_DIR)/inputs.sha: $(PATCHED_SOURCE_DIR)/done

else

patched-source:
	@echo "FAIL patched-source: level $(LEVEL) names no patches (SOURCE_PATCH_DIR)"; exit 1

endif
