# Flow settings of the four-lane derivative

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
