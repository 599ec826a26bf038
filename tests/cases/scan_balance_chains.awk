# LOCKUPS DROPPED
NR > 1 && $3 == "lockup" { next }

# LAST 40 FLOPS OF CHAIN 7 MOVED TO CHAIN 0
NR > 1 && $1 == 7 && $2 >= 399 { $1 = 0 }

{ print }
