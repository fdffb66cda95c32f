# PATHS
L3_DIR       := $(FLOW_ROOT)/build/l3
L3_SRC       := $(L3_DIR)/src

.PHONY: l3-src

# BASE
# The derivative is made from the sources of release 1.4 (the SR-3 copy with the reset ECO's
# patches), and its bench and cases are held to theirs.
L3_BASE_DIR    := $(RS_DIR)
L3_BASE_SRC    := $(RS_SRC)
L3_BASE_CASES  := $(RS_CASES)
L3_BASE_DESIGN := $(FLOW_ROOT)/$(RS_DESIGN)

# DERIVATIVE SOURCES
# The derivative is made from the patched copy of release 1.4: its own patches, applied in this
# order, then its new files from l3/src, which may not replace a file of the copy. A patch that is
# missing or empty stops the copy. L3_PATCH_NAMES takes a shorter list while a patch is written.
L3_PATCH_NAMES ?= jacobi overlap top cases bench
L3_PATCHES     := $(foreach part,$(L3_PATCH_NAMES),$(FLOW_ROOT)/l3/patches/$(part).patch)
L3_NEW_FILES   := $(shell test -d $(FLOW_ROOT)/l3/src && cd $(FLOW_ROOT)/l3/src && find . -type f ! -name '*.pyc' ! -path '*/__pycache__/*' | LC_ALL=C sort)

$(L3_DIR)/src.sha256: $(L3_BASE_SRC)/applied FORCE
	@for patch in $(L3_PATCHES); do \
	  test -s $$patch || { echo "l3-src: $$patch is missing or empty"; exit 1; }; \
	done
	$(call stamp,$(L3_BASE_DIR)/src.sha256 $(L3_PATCHES) $(addprefix $(FLOW_ROOT)/l3/src/,$(L3_NEW_FILES)),$(L3_PATCH_NAMES))

$(L3_SRC)/applied: $(L3_DIR)/src.sha256
	rm -rf $(L3_SRC) $(L3_DIR)/patches && mkdir -p $(L3_SRC) $(L3_DIR)/patches
	rsync -a --exclude /applied --exclude obj_dir --exclude __pycache__ --exclude '*.pyc' $(L3_BASE_SRC)/ $(L3_SRC)/
	@for patch in $(L3_PATCHES); do \
	  log=$(L3_DIR)/patches/$$(basename $$patch .patch).log; \
	  if (cd $(L3_SRC) && patch -p1 --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- -i $$patch) \
	      < /dev/null > $$log 2>&1; then \
	    echo "$$(basename $$patch): $$(grep -c '^patching file' $$log) files"; grep -i "offset" $$log || true; \
	  else \
	    cat $$log; echo "l3-src: $$patch does not apply cleanly"; rm -rf $(L3_SRC); exit 1; \
	  fi; \
	done
	@cd $(FLOW_ROOT)/l3/src && for file in $(L3_NEW_FILES); do \
	  test ! -e $(L3_SRC)/$$file || { echo "l3-src: l3/src/$$file would replace a file of the copy"; rm -rf $(L3_SRC); exit 1; }; \
	  mkdir -p $(L3_SRC)/$$(dirname $$file) && cp $$file $(L3_SRC)/$$file; \
	done
	@echo "l3-src: $(words $(L3_PATCHES)) patches and $(words $(L3_NEW_FILES)) new files in $(L3_SRC)"
	@touch $@

l3-src: $(L3_SRC)/applied
-include $(FLOW_ROOT)/l3/jacobi.mk
-include $(FLOW_ROOT)/l3/function.mk
-include $(FLOW_ROOT)/l3/backend.mk
-include $(FLOW_ROOT)/l3/layout.mk
-include $(FLOW_ROOT)/l3/handoff.mk
-include $(FLOW_ROOT)/l3/mutants/mutants.mk
-include $(FLOW_ROOT)/l3/figures.mk
