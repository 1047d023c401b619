# FOUR-STATE CHECK
# The simulator command stands in tools/xcheck.mk.
include tools/xcheck.mk

.PHONY: xcheck
xcheck:
	XCHECK_SIMULATOR="$(XCHECK_SIMULATOR)" scripts/xcheck.sh
