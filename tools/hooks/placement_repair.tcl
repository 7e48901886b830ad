# PRICE OF SPEED
# laypnr's setup repair weighs area against period by its own -area_per_period. The value
# is a layout setting (area_per_period in the level's placement settings).
set_opt_config -area_per_period $area_per_period
