# Repair of an ECO's new logic prices area low: the new cones are few
# hundred cells beside a routed block with room to spare.
set_opt_config -area_per_period 20 -effort high
