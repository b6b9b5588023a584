upf_version 2.1
set_scope /

# supplies
create_supply_port VDD
create_supply_port VDD_LANE
create_supply_port VSS
create_supply_net VDD
create_supply_net VDD_LANE
create_supply_net VSS
connect_supply_net VDD -ports VDD
connect_supply_net VDD_LANE -ports VDD_LANE
connect_supply_net VSS -ports VSS

# domains: every lane with its history SRAM on the switched rail, one line
# per lane of grep_engine_pkg::LANES
# Each lane's clock gate drives only its lane, so it is placed in the lane's
# rows and runs from VDD_LANE; its inputs come from PD_TOP and need no clamp.
create_power_domain PD_TOP -include_scope
create_power_domain PD_LANE -elements { \
  g_lane[0]/u_lane_cg \
  g_lane[1]/u_lane_cg \
  g_lane[2]/u_lane_cg \
  g_lane[0]/u_lane g_lane[0]/u_lane/u_history/u_macro \
  g_lane[1]/u_lane g_lane[1]/u_lane/u_history/u_macro \
  g_lane[2]/u_lane g_lane[2]/u_lane/u_history/u_macro }
set_domain_supply_net PD_TOP -primary_power_net VDD -primary_ground_net VSS
set_domain_supply_net PD_LANE -primary_power_net VDD_LANE -primary_ground_net VSS

# spare gates placed in PD_LANE's rows
create_power_domain PD_LANE -update \
  -elements [find_objects . -pattern spare_lane_* -object_type inst -leaf_only]

# The clamps are library gates instantiated in PD_TOP (g_lane[*]/u_clamp), so
# the strategy names them rather than asking for new cells. lane_iso comes from
# the always-on sequencer, already forced low by test_mode. Timing repair sizes
# the clamps and may change their threshold flavour, so every AND2 it may pick
# is listed.
set_isolation iso_lane_outputs -domain PD_LANE -applies_to outputs \
  -clamp_value 0 -isolation_signal lane_iso -isolation_sense high \
  -location parent -isolation_power_net VDD -isolation_ground_net VSS
use_interface_cell lane_clamps -domain PD_LANE -strategy iso_lane_outputs \
  -lib_cells {AND2x2_ASAP7_75t_L AND2x4_ASAP7_75t_L AND2x6_ASAP7_75t_L \
    AND2x2_ASAP7_75t_R AND2x4_ASAP7_75t_R AND2x6_ASAP7_75t_R \
    AND2x2_ASAP7_75t_SL AND2x4_ASAP7_75t_SL AND2x6_ASAP7_75t_SL}

# power states: the lanes are off whenever no search or BIST is queued
add_port_state VDD -state {ON 0.70}
add_port_state VDD_LANE -state {ON 0.70} -state {OFF off}
add_port_state VSS -state {GND 0.00}
create_pst grep_engine_pst -supplies {VDD VDD_LANE VSS}
add_pst_state lanes_on -pst grep_engine_pst -state {ON ON GND}
add_pst_state lanes_off -pst grep_engine_pst -state {ON OFF GND}
