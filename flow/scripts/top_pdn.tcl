# SUPPLIES
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails and M5/M6 straps as in a partition, under an M7 grid that takes in the
# partitions' M6 pins, and an M8/M9 mesh fed from the bumps. Bumps stand on a
# 50 um grid from (25.5, 36.5) with the rails alternating, so every bump column
# carries one VDD and one VSS strap on M9, both under a 16 um bump.
# Sign-off draws a partition's whole current at its centre. The M7 pitch of
# 171 tracks is within 0.144 um of an eighth of the partitions' pitch, and its
# offset puts a strap pair over the centre of every partition, within 1.1 um.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.576 -pitch 10.944 -offset 8.872
add_pdn_stripe -grid core -layer M8 -width 1.5 -spacing 1.0 -pitch 5.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 3.2 -spacing 1.6 -pitch 50.0 -offset 21.22
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default via arrays between M6 and M7, and M8 and M9, break the cut
# spacing rules.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# PARTITION GRID
# A partition brings its own grid up to its M6 pins, which the M7 straps meet.
# The south halo is one row short of the rows' keep-out, so that the M5 straps
# reach the strip's top rail (VSS), which lies on the row cut. With the full
# 1.08 um they stopped one rail below it.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells chamois_chain -halo {1.08 0.81 1.08 1.08}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}
