# Utilization bands of the floorplan check
# The outline holds 52% when routed, within 2. Clock tree synthesis and
# repair add 2.2 points after placement: release 3.0's partition is 49.80%
# placed and 51.99% routed. The placed band is the routed one less that
# allowance, rounded to whole percent.
set utilization_routed_min 50.0
set utilization_routed_max 54.0
set utilization_placed_min 48.0
set utilization_placed_max 52.0
