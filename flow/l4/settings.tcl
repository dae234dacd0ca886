# Flow settings of the four-lane derivative

# Frozen outline
# Die size and the notch's southwest corner in um, as the floorplan document
# derives them. The outline is a goal of the derivative's sign-off.
set die_size {3119.52 1527.12}
set notch_origin {1871.52 763.56}

# Utilization ceiling over the L
# Release 1.4 fills 52.8% of the L, and the memory test is to bring it to about
# 54%, some 45,000 um2 more. The ceiling of 56% takes test logic of up to 2.7
# times that estimate, with the cell rows still under 42% full.
set utilization_ceiling 0.56

# Spare groups at the mainline's density per cell
# The four lanes take four times the lane groups, and the crossbar, at 12,000
# cells, takes groups of its own.
set spare_plan {
  bin       {u_bin}                  clk        10
  lane      {u_lane}                 clk        28
  xbar      {u_xbar}                 clk        17
  sequencer {u_sequencer}            clk         4
  axi       {u_regs u_axi_slave}     s_axi_aclk  4
  tap       {u_tap_out}              clk         4
  capture   {u_capture}              clk         4
  agu       {u_agu}                  clk         3
}

# Clock tree
# The SRAM clock pins come out of the tree about 0.35 ns before the mean
# register, the widest step of the skew at the slow corner, so the clock stage
# brings each up to within 0.1 ns of that mean.
set macro_clock_lag 0.10

# Feed points
# The south arm runs 3.1 mm east and carries most of the current, and the west
# edge's two points fed one strap, so four points go along the south edge and
# one stays on the west edge.
set south_feed_shares {0.12 0.37 0.62 0.87}
set west_feed_shares {0.7}

# Placement repair
# Longest wire that the repair leaves without a repeater, in um. The repair put a
# single buffer beside the driver of 1.7 to 1.9 mm scan_en branches to the read
# gates of buffer 1's banks, whose slew reached 2.7 ns at the slow corner.
set repair_max_wire 1200
