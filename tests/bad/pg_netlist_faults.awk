# Faults laid on the supply netlist: a clamp gate on the switched rail, a lane's
# history SRAM on VDD, and a register's ground pin on VDD. The supply check must
# report each.
# expect: g_lane\[0\]\.u_clamp\.g_bit\[7\]\.u_and (AND2x2_ASAP7_75t_[A-Z]*) has VDD on VDD_LANE, expected VDD
# expect: g_lane\[1\]\.u_lane/u_history\.u_macro (fakeram_256x128) has VDD on VDD, expected VDD_LANE
# expect: u_seq\.req_q.* has VSS on VDD, expected VSS
/^ *[A-Za-z0-9_]+ +\\?[^ ]+ +\(/ {
  name = $2
  sub(/^\\/, "", name)
  fault = ""
  if (name == "g_lane[0].u_clamp.g_bit[7].u_and") fault = "clamp"
  else if (name == "g_lane[1].u_lane/u_history.u_macro") fault = "sram"
  else if (name ~ /^u_seq\.req_q/ && !ground_done) { fault = "ground"; ground_done = 1 }
}
fault == "clamp" { sub(/\.VDD\(VDD\)/, ".VDD(VDD_LANE)") }
fault == "sram" { sub(/\.VDD\(VDD_LANE\)/, ".VDD(VDD)") }
fault == "ground" { sub(/\.VSS\(VSS\)/, ".VSS(VDD)") }
/\);$/ { fault = "" }
{ print }
