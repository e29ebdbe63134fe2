# ============================================================================
# Makefile: clock controller check
# ============================================================================

.PHONY: occ
occ:
	./run.sh
