# REPAIR PRICE
# Cell area is cheap on this die (71% of the core after routing), and in run
# 23 every repair stopped on the router's own price of area with setup still
# 0.48 ns short. Time is bought at 20 times that price, and the ends within
# reach are closed even where the worst cannot be.
set_opt_config -area_per_period 20 -close_reachable 1
