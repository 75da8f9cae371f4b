# PER-CHANNEL GLITCH WEIGHTS
# A functional ECO on the routed top of release 1.2. The frozen design keeps its RTL and scripts,
# and the change stands as patches in eco/channel_weights, which make applies to a copy of the
# sources under $(CW)/src. The ECO's stages start from the 1.2 top's final database.

CW := $(BUILD)/denc_top_channel_weights
CW_SRC := $(CW)/src
CW_PATCHES := $(sort $(wildcard eco/channel_weights/*.patch))
CW_COPIED := design.json $(sort $(wildcard rtl/*.v model/*.py tb/* sim/* sdc/*.sdc tests/cases/*))

# SOURCE COPY
# The copy's design file names the copy's sources, so that sign-off reads the patched design and
# bench.

$(CW)/src.sum: FORCE
	$(call stamp,$(CW_COPIED) $(CW_PATCHES) eco/channel_weights/design.py,)

$(CW_SRC)/applied: $(CW)/src.sum
	rm -rf $(CW_SRC)
	mkdir -p $(CW_SRC)
	cp --parents $(CW_COPIED) $(CW_SRC)/
	for patch in $(CW_PATCHES); do patch -d $(CW_SRC) -p1 --quiet --no-backup-if-mismatch < $$patch; done
	$(CHECKS_PYTHON) eco/channel_weights/design.py --prefix $(CW_SRC) $(CW_SRC)/design.json > $(CW_SRC)/design.moved
	mv $(CW_SRC)/design.moved $(CW_SRC)/design.json
	touch $@

CW_RTL := $(addprefix $(CW_SRC)/,$(denc_top_RTL))

.PHONY: cw-source
cw-source: $(CW_SRC)/applied
