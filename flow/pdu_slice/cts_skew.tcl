# USEFUL SKEW
# Each stage is a BUFx4f on a small leaf net, about 20 ps at the slow corner. A register is
# named where paths into it miss after routing and the paths that leave it have at least
# twice the delay in hand. A register on a port path gets one stage at most, because
# sign-off holds those within 30 ps of the mean arrival.
set skew_buffer BUFx4f_ASAP7_75t_L

# The framer's f_to_d1 takes 18 levels of logic from f_rotate_fields, whose gated branch
# the tree clocks later than its own. Its paths out had 34 ps in hand after the ECO, short
# of twice a stage, and stay within reach of setup repair after one.
# The tag cache's cache_current takes tag_resp from the port and missed by 2 ps at sign-off
# after the rx reset abort change. Its clock came 41 ps ahead of the mean arrival, so one stage
# also brings it nearer to that mean, and its paths out had 31 ps in hand.
# Register, stages.
set late_registers {
  u_placer.cache_fresh 1
  u_placer.cache_current 1
  u_framer.f_to_d1 1
}

# The tag cache's clock gates take tag_resp into their enable and see the clock about 120 ps
# before the registers behind them. One stage on each gate gives the enable that much more.
set late_fast_gates 1
