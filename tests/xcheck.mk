# FOUR-STATE CHECK
# The simulator command stands in tools/xcheck.mk.
include tools/xcheck.mk

.PHONY: xcheck
xcheck:
	XCHECK_SIMULATOR="$(XCHECK_SIMULATOR)" scripts/xcheck.sh

# Release 1.1: the top on the patched RTL, which is also the function of the
# 1.15 GHz grade (GRADE=fast), whose design file names its own patched copy
.PHONY: xcheck-eco
xcheck-eco: eco-src
	XCHECK_SIMULATOR="$(XCHECK_SIMULATOR)" XCHECK_LEVELS=top XCHECK_TOP_DESIGN=designs/$(if $(GRADE),$(TOP_LEVEL),lzc_top_eco).json \
	  XCHECK_OUT=$(BUILD_RELATIVE)/verif/xcheck_eco scripts/xcheck.sh
