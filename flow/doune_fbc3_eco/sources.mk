# Release 1.5, the metal-only ECO doune_fbc3_eco: patched sources and model

ECO3_DIR ?= $(BUILD)/eco3
ECO3_SRC := $(ECO3_DIR)/src
ECO3_MODEL := $(ECO3_DIR)/model
ECO3_PATCHES := $(FBC3_PATCHES) doune_fbc3_eco/rtl.patch doune_fbc3_eco/tb.patch
ECO3_MODEL_PATCH := doune_fbc3_eco/model.patch

.PHONY: eco3-sources eco3-model

# Release 1.4's sources take the ECO's RTL and testbench patches in a copy.
# The hunks apply without fuzz, since they are written against 1.4's files.
eco3-sources: $(ECO3_SRC)/sources.list $(ECO3_MODEL)/fbc_model.py

$(ECO3_DIR)/sources.stamp: FORCE
	@$(STAMP) $@ $(wildcard rtl/*.sv) tb/fbc_tb.sv $(wildcard $(ECO3_PATCHES))

$(ECO3_SRC)/sources.list: $(ECO3_DIR)/sources.stamp
	rm -rf $(ECO3_SRC)
	mkdir -p $(ECO3_SRC)/rtl $(ECO3_SRC)/tb
	cp rtl/*.sv $(ECO3_SRC)/rtl/
	cp tb/fbc_tb.sv $(ECO3_SRC)/tb/
	for patch in $(ECO3_PATCHES); do \
	  patch -d $(ECO3_SRC) -p1 --forward --fuzz=0 --no-backup-if-mismatch -i $(CURDIR)/$$patch || exit 1; \
	done
	cd $(ECO3_SRC) && find rtl tb -type f | sort > sources.list

# The reference model with the clip flag, in a copy beside the sources
eco3-model: $(ECO3_MODEL)/fbc_model.py

$(ECO3_DIR)/model.stamp: FORCE
	@$(STAMP) $@ $(wildcard model/*.py) $(wildcard $(ECO3_MODEL_PATCH))

$(ECO3_MODEL)/fbc_model.py: $(ECO3_DIR)/model.stamp
	rm -rf $(ECO3_MODEL)
	mkdir -p $(ECO3_MODEL)/model
	cp model/*.py $(ECO3_MODEL)/model/
	patch -d $(ECO3_MODEL) -p1 --forward --fuzz=0 --no-backup-if-mismatch -i $(CURDIR)/$(ECO3_MODEL_PATCH)
	mv $(ECO3_MODEL)/model/*.py $(ECO3_MODEL)/
	rmdir $(ECO3_MODEL)/model
