# -----------------------------------------------------------------------------
# power_window.awk
# Cuts a value change dump to one time window
# -----------------------------------------------------------------------------

BEGIN {
  in_header = 1
  started = 0
  reached_end = 0
  ticks_per_ns = 0
}

# =============================================================================
# Header
# =============================================================================
in_header {
  print
  if (ticks_per_ns == 0 && timescale_text != "done") {
    timescale_text = timescale_text " " $0
    if (timescale_text !~ /\$timescale/) {
      timescale_text = ""
    } else if (timescale_text ~ /\$end/) {
      read_timescale(timescale_text)
      timescale_text = "done"
    }
  }
  if ($0 ~ /\$enddefinitions/) {
    in_header = 0
    if (ticks_per_ns <= 0) {
      print "power_window: no usable $timescale" > "/dev/stderr"
      failed = 1
      exit 1
    }
    from_tick = from_ns * ticks_per_ns
    to_tick = to_ns * ticks_per_ns
  }
  next
}

# =============================================================================
# Changes
# =============================================================================
/^#[0-9]/ {
  tick = substr($0, 2) + 0
  if (tick > to_tick) {
    reached_end = 1
    exit
  }
  if (tick > from_tick && !started) {
    start_window()
  }
  if (started) {
    printf "#%.0f\n", tick - from_tick
  }
  if (tick == to_tick) {
    reached_end = 1
  }
  next
}

/^\$/ {
  next
}

NF > 0 {
  if (started) {
    print
  } else if (substr($0, 1, 1) ~ /[brBR]/) {
    last[$2] = $0
  } else {
    last[substr($0, 2)] = $0
  }
}

function read_timescale(text,    scale, count, unit, per_second) {
  if (!match(text, /\$timescale[ \t]*[0-9]+[ \t]*[munpf]?s/)) {
    return
  }
  scale = substr(text, RSTART, RLENGTH)
  sub(/\$timescale[ \t]*/, "", scale)
  count = scale + 0
  unit = scale
  sub(/^[0-9]+[ \t]*/, "", unit)
  per_second["s"] = 1; per_second["ms"] = 1e3; per_second["us"] = 1e6
  per_second["ns"] = 1e9; per_second["ps"] = 1e12; per_second["fs"] = 1e15
  ticks_per_ns = per_second[unit] / 1e9 / count
}

# The window is moved to start at time 0, with every signal's value at its
# start, so that the activity does not depend on how a reader treats the
# time before the first change.
function start_window(    code) {
  started = 1
  print "#0"
  print "$dumpvars"
  for (code in last) {
    print last[code]
  }
  print "$end"
}

# =============================================================================
# End of the window
# =============================================================================
END {
  if (failed) {
    exit 1
  }
  if (!reached_end) {
    print "power_window: the dump ends before " to_ns " ns" > "/dev/stderr"
    exit 1
  }
  if (!started) {
    start_window()
  }
  printf "#%.0f\n", to_tick - from_tick
}
