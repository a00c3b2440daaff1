# -----------------------------------------------------------------------------
# register_gate_swap.awk
# Synthesized netlist with one gate before a register swapped
# -----------------------------------------------------------------------------
# The netlist is given twice, with -v register=REGEX -v from=CELL -v to=CELL.
# The first pass finds the first gate of cell from that drives the D pin of a
# register whose name matches, and the second pass gives it cell to.

# First pass
FNR == NR && /^  [A-Za-z0-9_]+ / && $NF == "(" {
  cell = $1
  instance = $2
  next
}

FNR == NR && index(cell, from) == 1 && $1 ~ /^\.Y\(/ {
  net = $1
  gsub(/^\.Y\(|\),?$/, "", net)
  gate_output[net] = instance
  order[instance] = ++gate_count
  next
}

FNR == NR && cell ~ /^DFF/ && $1 ~ /^\.D\(/ {
  name = instance
  sub(/^\\/, "", name)
  sub(/\$_[A-Za-z0-9_]+_$/, "", name)
  if (name ~ register) {
    net = $1
    gsub(/^\.D\(|\),?$/, "", net)
    register_input[net] = name
  }
  next
}

FNR == NR {
  next
}

# Choice of the gate
FNR == 1 {
  for (net in register_input) {
    if ((net in gate_output) && (chosen == "" || order[gate_output[net]] < order[chosen])) {
      chosen = gate_output[net]
      target = register_input[net]
    }
  }
  if (chosen == "") {
    print "register_gate_swap: no " from " gate drives a register matching " register > "/dev/stderr"
    exit 1
  }
  print "register_gate_swap: " chosen " (" from " made " to ") drives " target > "/dev/stderr"
}

# Second pass
$2 == chosen && index($1, from) == 1 {
  $1 = to substr($1, length(from) + 1)
  $0 = "  " $0
}

{
  print
}
