# Bad input for scripts/clock_tree_flat.tcl: the first register-file read clock in a flat run's
# sink report made 300 ps late.
$1 == "sink" && !done && $2 ~ /\/rclk$/ {
  $4 += 300
  $5 += 300
  done = 1
}
{ print }
