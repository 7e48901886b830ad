# USEFUL SKEW
# Each stage is a BUFx4f on a small leaf net, about 20 ps at the slow corner. A register is
# named where paths into it miss after routing and the paths that leave it have at least
# twice the delay in hand.
set skew_buffer BUFx4f_ASAP7_75t_L
set skew_stage 20.0
set skew_stages_most 3

# The framer's f_to_d1 takes 18 levels of logic from f_rotate_fields, whose gated branch
# the tree clocks later than its own. Its paths out had 34 ps in hand after the ECO, short
# of twice a stage, and stay within reach of setup repair after one.
# Register, stages.
set late_registers {
  u_framer.f_to_d1 1
}

# The tag cache's cache_current and cache_fresh take tag_resp from the port, whose budget
# counts from the mean arrival. A fixed stage left cache_current anywhere from 41 ps to 28 ps
# ahead of that mean, by where the tree put its leaf, and it missed by 2 ps and by 12 ps. Each
# is brought to the mean instead, and sign-off holds it within 35 ps of the port registers'.
set mean_registers {
  u_placer.cache_fresh
  u_placer.cache_current
}

# The tag cache's clock gates take tag_resp into their enable and see the clock about 120 ps
# before the registers behind them. One stage on each gate gives the enable that much more.
set late_fast_gates 1
