# gdc after global routing

# Repair antennas with a ratio margin
# Nets into the SRAMs carry their gate area only in the run-time LEF copies.
# Without a margin, one diode a pin left violations in the GDS.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
