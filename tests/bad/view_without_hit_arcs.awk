# The block's view without the timing arcs of hit_tdata[0], which the hand-off
# timing check must refuse.
/pin\("hit_tdata\[0\]"\)/ {
  inside = 1
  depth = 0
}

inside {
  change = gsub(/\{/, "{") - gsub(/\}/, "}")
  if (!dropping && $1 ~ /^timing\(\)/) {
    dropping = 1
    level = 0
  }
  depth += change
  if (depth == 0) {
    inside = 0
  }
  if (dropping) {
    level += change
    if (level == 0) {
      dropping = 0
    }
    next
  }
}

{ print }
