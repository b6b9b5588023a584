# din_tdata[247], the data-in pin nearest PD_LANE, 1.35 um further south,
# below the 59.02 um that a region edge at 61.02 um would allow; the
# frozen-floorplan check must refuse it. The pin map's lines end in CR LF.
BEGIN { FS = OFS = "," }

$1 == "din_tdata[247]" {
  end = sub(/\r$/, "", $6) ? "\r" : ""
  $6 = sprintf("%.3f%s", $6 - 1.35, end)
}

{ print }
