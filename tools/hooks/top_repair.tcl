# Repair settings of the top's back end. The top has room to spare, so
# setup repair may spend area on the long crossbar and bus paths, and long
# late nets may take wider wires on global routes.
set_opt_config -area_per_period $::repair_area_per_period -wide_late_nets 1
