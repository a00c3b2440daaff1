# -----------------------------------------------------------------------------
# view_ports_edit.awk
# One pin's arcs moved or removed in a Liberty view
# -----------------------------------------------------------------------------
# awk -v port=NAME -v shift_ps=20 adds 20 ps to every delay of the pin's arcs,
# and -v drop=1 removes its timing groups.

function braces(text,   opened, closed) {
  opened = gsub(/\{/, "{", text)
  closed = gsub(/\}/, "}", text)
  return opened - closed
}

function shifted(text,   result, piece, count, index_value, values) {
  result = ""
  while (match(text, /"[^"]*"/)) {
    count = split(substr(text, RSTART + 1, RLENGTH - 2), values, ",")
    piece = ""
    for (index_value = 1; index_value <= count; index_value++) {
      piece = piece (index_value > 1 ? "," : "") sprintf("%.2f", values[index_value] + shift_ps)
    }
    result = result substr(text, 1, RSTART) piece "\""
    text = substr(text, RSTART + RLENGTH)
    edited++
  }
  return result text
}

BEGIN {
  target = "pin(\"" port "\")"
}

!inside && index($0, target) {
  inside = 1
  depth = 0
}

inside {
  line = $0

  # Timing groups removed
  if (drop && !skipping && line ~ /^[ \t]*timing\(\)/) {
    skipping = 1
    skip_depth = depth
    edited++
  }

  # Delay tables moved
  if (shift_ps != "" && line ~ /^[ \t]*cell_(rise|fall)\(/) {
    delay = 1
  }
  if (delay && line ~ /values\(/) {
    table = 1
  }
  if (table) {
    if (line ~ /\);/) {
      table = 0
    }
    line = shifted(line)
  }
  if (delay && line ~ /^[ \t]*\}/) {
    delay = 0
  }

  depth += braces($0)
  if (skipping) {
    if (depth == skip_depth) {
      skipping = 0
    }
    next
  }
  if (depth == 0) {
    inside = 0
  }
  print line
  next
}

{
  print
}

END {
  if (!edited) {
    print "view_ports_edit: nothing of pin " port " was edited" > "/dev/stderr"
    exit 1
  }
}
