# -----------------------------------------------------------------------------
# scan_order_swap.awk
# Scan description with the first two flops of chain 10 swapped
# -----------------------------------------------------------------------------
$1 == "chain" {
  chain = $2
}

chain == 10 && $1 == 1 {
  held = $0
  next
}

chain == 10 && $1 == 2 {
  $1 = 1
  print
  $0 = held
  $1 = 2
}

{
  print
}
