# a timer report whose first instance draws 1% of the design total more
/^== / { section = $2 }
section == "design" && $1 == "Total" { total = $5 }
section == "instances" && !done && NF == 5 && $1 ~ /^[0-9]/ { $4 = sprintf("%.6e", $4 + 0.01 * total); done = 1 }
{ print }
