# Release 1.8, the metal-only ECO doune_fbc4_eco: patched sources and model

ECO4_DIR ?= $(BUILD)/eco4
ECO4_SRC := $(ECO4_DIR)/src
ECO4_MODEL := $(ECO4_DIR)/model
ECO4_PATCHES := $(FBC4_PATCHES) doune_fbc4_eco/rtl.patch $(wildcard doune_fbc4_eco/tb.patch)
ECO4_MODEL_PATCHES := $(FBC4_MODEL_PATCHES) $(wildcard doune_fbc4_eco/model.patch)

.PHONY: eco4-sources eco4-model

# Release 1.6's series with the ECO's patches on top, in a copy
eco4-sources: $(ECO4_SRC)/sources.list $(ECO4_MODEL)/fbc_model.py

$(ECO4_DIR)/sources.stamp: FORCE
	@$(STAMP) $@ $(wildcard rtl/*.sv) tb/fbc_tb.sv $(ECO4_PATCHES)

$(ECO4_SRC)/sources.list: $(ECO4_DIR)/sources.stamp
	rm -rf $(ECO4_SRC)
	mkdir -p $(ECO4_SRC)/rtl $(ECO4_SRC)/tb
	cp rtl/*.sv $(ECO4_SRC)/rtl/
	cp tb/fbc_tb.sv $(ECO4_SRC)/tb/
	for patch in $(ECO4_PATCHES); do \
	  patch -d $(ECO4_SRC) -p1 --forward --fuzz=0 --no-backup-if-mismatch -i $(CURDIR)/$$patch || exit 1; \
	done
	cd $(ECO4_SRC) && find rtl tb -type f | sort > sources.list

eco4-model: $(ECO4_MODEL)/fbc_model.py

$(ECO4_DIR)/model.stamp: FORCE
	@$(STAMP) $@ $(wildcard model/*.py) $(ECO4_MODEL_PATCHES)

$(ECO4_MODEL)/fbc_model.py: $(ECO4_DIR)/model.stamp
	rm -rf $(ECO4_MODEL)
	mkdir -p $(ECO4_MODEL)/model
	cp model/*.py $(ECO4_MODEL)/model/
	for patch in $(ECO4_MODEL_PATCHES); do \
	  patch -d $(ECO4_MODEL) -p1 --forward --fuzz=0 --no-backup-if-mismatch -i $(CURDIR)/$$patch || exit 1; \
	done
	mv $(ECO4_MODEL)/model/*.py $(ECO4_MODEL)/
	rmdir $(ECO4_MODEL)/model
