# ----------------------------------------------------------------------
# two_flops_swapped.awk    Chain order with two flops of chain 3 swapped
# ----------------------------------------------------------------------

/^chain / {
  chain = $2
  position = -1
  print
  next
}

chain == 3 && /^  / {
  position++
  if (position == 100) {
    held = $0
    next
  }
  if (position == 101) {
    print
    print held
    next
  }
}

{
  print
}
