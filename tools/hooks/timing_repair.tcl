# SETUP REPAIR AFTER THE TREE
# laypnr's setup repair takes fewer steps on a clock that it judges out of reach, and then
# leaves ends that it could have closed (RSZ-9960, RSZ-9945). -close_reachable has it close
# those too. Both values are layout settings of the level (close_reachable and
# area_per_period in its clock tree and placement settings).
set_opt_config -area_per_period $area_per_period -close_reachable $close_reachable
