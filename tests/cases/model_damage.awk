/^    pin\(/ {
  pin = $0
  sub(/^    pin\("/, "", pin)
  sub(/"\).*/, "", pin)
}

# SMP_TRIG LOSES EVERY ARC
pin == "smp_trig" && /^      timing\(\)/ { dropping = 1 }
dropping {
  if ($0 ~ /^      }/) {
    dropping = 0
  }
  next
}

# CLOCK-TO-OUTPUT OF COR_DATA[5] TEN PERCENT SLOW
pin == "cor_data[5]" && /^        cell_(rise|fall)\(/ { scaling = 1 }
scaling && /^        }/ { scaling = 0 }
scaling && /"/ {
  count = split($0, parts, "\"")
  line = parts[1]
  for (i = 2; i <= count; i++) {
    if (i % 2 == 0) {
      values = split(parts[i], numbers, ",")
      parts[i] = ""
      for (j = 1; j <= values; j++) {
        parts[i] = parts[i] (j > 1 ? "," : "") sprintf("%.2f", numbers[j] * 1.1)
      }
    }
    line = line "\"" parts[i]
  }
  print line
  next
}

{ print }
