# ----------------------------------------------------------------------
# enable_tied_high.awk    Scan enable of link 5's flops tied high
# ----------------------------------------------------------------------

# Every scan flop of link slice 5 keeps shifting in the capture cycle, as
# it would with its branch of the scan enable tree stuck at 1
/^ *SDFH/ {
  inside = index($2, "\\g_link[5].u_slice.") == 1
}

inside && /^ *\.SE\(/ {
  sub(/\.SE\([^)]*\)/, ".SE(1'b1)")
}

/\);$/ {
  inside = 0
}

{
  print
}
