# Layout tool options of the B0 ECO

# Hold repair
# The layout tool's hold repair also pads endpoints that meet the margin
# only narrowly. In the builder that took 1,387 buffers and 1,031 resized
# cells where no endpoint missed the margin, which is over the ECO's share of
# 3%, so only the endpoints under the margin are repaired.
ECO_HOLD_ARGS = -hold_missed_only
