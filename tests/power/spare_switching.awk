# a timer report in which the first spare cell takes 1 uW of switching power
# from the first instance that has it, so that every sum still holds
/^== / { section = $2 }
section == "instances" && NF == 5 && $1 ~ /^[0-9]/ && !moved_to && $5 ~ /^spare_/ {
  $2 = sprintf("%.6e", $2 + 1e-6); $4 = sprintf("%.6e", $4 + 1e-6); moved_to = 1
}
section == "instances" && NF == 5 && $1 ~ /^[0-9]/ && !moved_from && $5 !~ /^spare_/ && $2 >= 1e-6 {
  $2 = sprintf("%.6e", $2 - 1e-6); $4 = sprintf("%.6e", $4 - 1e-6); moved_from = 1
}
{ print }
