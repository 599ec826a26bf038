# WESTMOST VSS STRAP MOVED 5 UM WEST, OUT OF ITS LANDING
/^  PIN VSS$/ { in_vss = 1 }
in_vss && $1 == "RECT" {
  $2 -= 5
  $4 -= 5
  $0 = "        " $0
  in_vss = 0
}
{ print }
