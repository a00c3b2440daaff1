# -----------------------------------------------------------------------------
# top_wires_cut.awk
# Trial layout with one signal route and one strap removed
# -----------------------------------------------------------------------------
/^(SPECIALNETS|NETS) / { in_nets = 1 }
/^END (SPECIALNETS|NETS)/ { in_nets = 0 }

# Each net keeps its connections and loses every wire, so the statement
# is closed on its own line.
in_nets && $1 == "-" && ($2 == "monitor0_reading" || $2 == "monitor1_vss") {
  print
  cutting = 1
  next
}

cutting {
  if ($NF == ";") {
    print "      ;"
    cutting = 0
  }
  next
}

{ print }
