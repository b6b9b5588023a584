# The apb inputs' earliest arrival 50 ps before the layout's budget, which the
# hand-off timing check must refuse.
$1 == "set_input_delay" && $3 == "pclk" && $4 == "-min" && /paddr/ {
  $5 = sprintf("%.2f", $5 - 50)
}

{ print }
