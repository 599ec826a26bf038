# Moves the first M8 supply strap of the routed DEF down to 40 nm above the
# south edge, as the grid first placed it once the core was inset.
!done && /M8 2000 \+ SHAPE STRIPE \( [0-9]+ [0-9]+ \) \( [0-9]+ [0-9]+ \)/ {
  match($0, /\( [0-9]+ [0-9]+ \) \( [0-9]+ [0-9]+ \)/)
  split(substr($0, RSTART, RLENGTH), words, " ")
  line = substr($0, 1, RSTART - 1) "( " words[2] " 1040 ) ( " words[6] " 1040 )" substr($0, RSTART + RLENGTH)
  print line
  done = 1
  next
}
{ print }
