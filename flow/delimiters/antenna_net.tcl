# Antenna ratios of one net

read_db $::env(INPUT)
check_antennas -net $::env(NET) -verbose
