# Antenna repair with a ratio margin, after global routing
# The flow's own repair, just before this hook, holds each ratio to the limit itself. The stricter
# copy of the kit's antenna deck counts a little more: on route_04 it read a cumulative Metal1 to
# Metal3 ratio of 200.7 at u_capture/write_crossing[7]/D, where check_antennas read 199.77. This
# round repairs every net that the global routes bring within ROF_ANTENNA_MARGIN percent of the
# limit. On route_04's partition at global route, a margin of 10% found 18 nets more than the
# limit itself (build/scratch run of 5_1_grt.odb).
# repair_antennas applies the margin only to global routes: on the detailed routes of route_04
# it found no net even at 90%, so there is no such round after detailed routing, and the
# stricter deck is run on the GDS instead.
puts "Antenna repair with a ratio margin of $::env(ROF_ANTENNA_MARGIN)%"
repair_antennas -ratio_margin $::env(ROF_ANTENNA_MARGIN) -iterations $::env(MAX_REPAIR_ANTENNAS_ITER_GRT)
check_placement -verbose
