# -----------------------------------------------------------------------------
# blender_and_to_or.awk
# Synthesized netlist with one blender AND2 made an OR2
# -----------------------------------------------------------------------------
# The netlist is given twice. The first pass finds the first AND2 that drives
# the D pin of a blender register, and the second turns it into an OR2.

# Instances of the first pass
FNR == NR && /^  [A-Za-z0-9_]+ / && $NF == "(" {
  cell = $1
  instance = $2
  next
}

FNR == NR && cell ~ /^AND2x/ && $1 ~ /^\.Y\(/ {
  net = $1
  gsub(/^\.Y\(|\),?$/, "", net)
  and_output[net] = instance
  order[instance] = ++and_count
  next
}

FNR == NR && instance ~ /^\\u_blender\./ && cell ~ /^DFF/ && $1 ~ /^\.D\(/ {
  net = $1
  gsub(/^\.D\(|\),?$/, "", net)
  register_input[net] = instance
  next
}

FNR == NR {
  next
}

# Choice of the gate
FNR == 1 {
  for (net in register_input) {
    if ((net in and_output) && (chosen == "" || order[and_output[net]] < order[chosen])) {
      chosen = and_output[net]
      target = register_input[net]
    }
  }
  if (chosen == "") {
    print "blender_and_to_or: no AND2 drives a blender register" > "/dev/stderr"
    exit 1
  }
  sub(/^\\/, "", target)
  print "blender_and_to_or: " chosen " drives " target > "/dev/stderr"
}

# Second pass
$1 ~ /^AND2x/ && $2 == chosen {
  sub(/AND2x/, "OR2x")
}

{
  print
}
