# fails: parasitics
# The top's SPEF read once more after the partitions', which leaves every net
# that crosses a boundary with its top half only.
read_spef $::env(FLAT_TOP_SPEF)
