# DECAP
# Every row gap that fits a decap cell gets one here, after the last cell
# change, and fill cells close what is left. Placed ahead of the router, their
# Metal1 is routed around; decap placed after it breaks the kit's Metal1
# spacing.
filler_placement "$::env(DECAP_CELLS) sg13g2_fill_2 sg13g2_fill_1"
global_connect
check_placement -verbose
