# VDD STUB ON M1 AT THE WEST EDGE
/^  PIN VDD$/ { in_vdd = 1 }
in_vdd && /^    END$/ {
  print "      LAYER M1 ;"
  print "        RECT  0 0.531 0.04 0.549 ;"
  in_vdd = 0
}
{ print }
