source [file join [file dirname [info script]] ../../constraints/func.sdc]

# Deliberate fault for the placed-design check: rail_ack is misspelt, so this
# bound matches nothing and scripts/check_placed.tcl must fail. Run it with
# PLACED_DB=build/pnr/3_place.odb SDC_FILE=tests/bad/misspelled_port.sdc and
# LIB_FILES set to the slow libraries, as the check-placed rule does.
set_max_delay -ignore_clock_latency 1000 -from [get_ports rail_akc]
