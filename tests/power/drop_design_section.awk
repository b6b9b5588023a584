# a timer report without its design section
/^== design/ { skip = 1; next }
/^== / { skip = 0 }
!skip { print }
