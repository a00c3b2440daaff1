# -----------------------------------------------------------------------------
# top_monitor_moved.awk
# Trial layout with one monitor moved out of its keep-out
# -----------------------------------------------------------------------------

# The second monitor goes 8 um west, across the keep-out's west edge.
$1 == "-" && $2 == "u_monitor1" && $3 == "monitor_standin" {
  for (i = 1; i <= NF; i++) {
    if ($i == "(") {
      $(i + 1) -= 8000
      break
    }
  }
  print "    " $0
  next
}

{ print }
