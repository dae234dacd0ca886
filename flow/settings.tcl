# Flow settings of the mainline

# Frozen outline
# Die size and the notch's southwest corner in um, as the floorplan document
# derives them. The chip keeps release 1.1's abstract, so neither moves.
set die_size {1999.20 1527.12}
set notch_origin {1199.52 763.56}

# Utilization ceiling over the L
# Release 1.4 fills 52.7% of the L, and the memory test's 35,000 um2 or so bring
# it to about 54%. The ceiling of 56% takes test logic of up to 2.3 times that
# estimate, with the cell rows still under 40% full.
set utilization_ceiling 0.56

# Clock tree
# The tree reaches the SRAM clock pins up to 0.43 ns before the mean register,
# the earliest sinks at the slow corner, so the clock stage brings each up to
# within 0.1 ns of that mean.
set macro_clock_lag 0.10

# Placement
# Width of the strip along the south arm's east edge that takes no cells, in um
set east_keepout 12.0
