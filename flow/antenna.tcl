# ANTENNAS
repair_antennas -iterations 5 -ratio_margin 30
