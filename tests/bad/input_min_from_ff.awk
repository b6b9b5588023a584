# The func ss constraints with every input's -min delay taken from the ff file,
# which folds in the fast corner's earlier clock arrival. Timed at ss, the
# inputs then show hold misses that the block does not have, and the hand-off
# timing check must refuse the file. Run as: awk -f THIS FF_FILE SS_FILE
$1 == "set_input_delay" && $4 == "-min" {
  key = $0
  sub(/-min [-0-9.]+ /, "-min ", key)
  if (FNR == NR) {
    fast[key] = $5
    next
  }
  if (key in fast) {
    $5 = fast[key]
  }
}

FNR == NR { next }

{ print }
