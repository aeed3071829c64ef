# Router settings for the ECO's setup repair

# Price period higher against area
# The default stopped the repair of the moved input at -0.256 ns (run E10); at 20 it
# reached -0.237 ns (E11), with 76% of the core free and the added cells far below
# the ECO's share.
set_opt_config -area_per_period 20
