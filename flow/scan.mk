# Scan shift simulation of the routed netlists of both levels
BUILD ?= build

# The levels run one after the other, each on four threads, and the top
# runs even when the channel fails.
scan-shift: $(BUILD)/rxeq_channel/final.v $(BUILD)/rxeq_top/final.v
	@status=0; \
	bash scripts/scan_shift.sh rxeq_channel || status=1; \
	bash scripts/scan_shift.sh rxeq_top || status=1; \
	exit $$status

.PHONY: scan-shift
