# PATCHED COPY
# The patches in eco/ are applied, in name order, to a copy of the RTL, the
# model, the testbench and the test cases under build/eco/src (build/lanes8/eco/src
# with GRADE=lanes8), which the patched function's synthesis and sign-off read.
ECO_BUILD := $(BUILD)/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SOURCES = $(sort $(shell find rtl model tb tests -type f -not -name '*.pyc'))

$(ECO_BUILD)/src.sha256: FORCE
	$(call content_hash,$(ECO_PATCHES) $(ECO_SOURCES))

$(ECO_SRC)/patched.done: $(ECO_BUILD)/src.sha256
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl model tb tests $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  echo "eco: applying $$patch"; \
	  patch -d $(ECO_SRC) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; \
	done
	$(if $(filter lanes8,$(GRADE)),$(ECO_LANES8_EDIT))
	touch $@

# The eight-lane derivative: the top's one parameter line set to 8 lanes in
# the copy, and nothing else.
define ECO_LANES8_EDIT
test "$$(grep -c '^    parameter LANES = 7$$' $(ECO_SRC)/rtl/top/lzc_top.sv)" = 1 || { echo "eco-src: no single line 'parameter LANES = 7' in the top"; exit 1; }
	sed -i 's/^    parameter LANES = 7$$/    parameter LANES = 8/' $(ECO_SRC)/rtl/top/lzc_top.sv
	echo "eco: LANES = 8 in $(ECO_SRC)/rtl/top/lzc_top.sv"
endef

.PHONY: eco-src
eco-src: $(ECO_SRC)/patched.done

include $(ROOT)/tools/synth_eco.mk

