# The func hand-off constraints with every global derate set to 1.00, so that
# the view check times the block's views without the derates that the flat
# design carries; the comparison of the clock-to-output arcs must fail.
/^[ \t]*set_timing_derate[ \t]+-(early|late)[ \t]+-(cell|net)_delay[ \t]+[0-9.]+[ \t]*$/ {
  $NF = "1.00"
}
{ print }
