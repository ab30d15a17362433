# ----------------------------------------------------------------------
# one_flop_short.awk    Chain order that leaves out a flop of chain 3
# ----------------------------------------------------------------------

/^chain 3 / {
  print "chain 3 " ($3 - 1)
  skip = 1
  next
}

skip && /^  / {
  skip = 0
  next
}

{
  print
}
