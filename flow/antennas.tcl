# ANTENNAS
# Repair keeps 30% under the kit's ratios, since the wires of the detailed
# route run longer than the guides.
repair_antennas sg13g2_antennanp -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
