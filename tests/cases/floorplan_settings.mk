# fails: read
# A halo that the check cannot read as a number.
export MACRO_ROWS_HALO_X = $(MACRO_PLACE_HALO)
