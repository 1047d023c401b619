# FOUR-STATE CHECK
# The simulator command stands in tools/xcheck.mk.
include tools/xcheck.mk

.PHONY: xcheck
xcheck:
	XCHECK_SIMULATOR="$(XCHECK_SIMULATOR)" scripts/xcheck.sh

# Release 1.1: the top on the patched RTL
.PHONY: xcheck-eco
xcheck-eco: eco-src
	XCHECK_SIMULATOR="$(XCHECK_SIMULATOR)" XCHECK_LEVELS=top XCHECK_TOP_DESIGN=designs/lzc_top_eco.json \
	  XCHECK_OUT=build/verif/xcheck_eco scripts/xcheck.sh
