# B0 stepping constraints

# Raise hold uncertainty for aging
set_clock_uncertainty -hold 10 [all_clocks]

# Cut the data-net transition limit
set_max_transition 90 [current_design]

# Keep the clock-net limit at 60 ps
# The design-wide limit above must not loosen or tighten the clock paths,
# so their limit is stated again.
set_max_transition -clock_path 60 [all_clocks]
