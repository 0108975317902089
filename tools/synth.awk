# FLAVOUR SHARES
part == "flavours" && /^=== / { on = 1; next }
part == "flavours" && on && / [A-Za-z0-9]+_ASAP7_75t_/ {
  all += $1
  if ($3 ~ /_SL$/) slvt += $1
  else if ($3 ~ /_L$/) lvt += $1
  else rvt += $1
}
part == "flavours" && on && /^Endpoint/ { on = 0 }

# CELLS BY UNIT
part == "units" && /^=== / {
  name = $2
  sub(/(\$[0-9]+|__[0-9a-f]+)$/, "", name)
  if (name == "design") name = "all"
  if (name == level) name = level " (own logic)"
  next
}
part == "units" && name != "" && / cells$/ { sum[name] += $1; name = "" }

END {
  if (part == "flavours")
    printf "standard cells RVT %d LVT %d SLVT %d, SLVT %.1f%%\n", rvt, lvt, slvt, 100 * slvt / all
  if (part == "units") {
    print "cells by unit (build with unit borders kept)"
    count = 0
    for (unit in sum) order[++count] = unit
    for (i = 1; i <= count; i++)
      for (j = i + 1; j <= count; j++)
        if (sum[order[j]] > sum[order[i]]) { held = order[i]; order[i] = order[j]; order[j] = held }
    for (i = 1; i <= count; i++) printf "  %-28s %8d\n", order[i], sum[order[i]]
  }
}
