# ----------------------------------------------------------------------
# slow_ready.awk: ig0_ready output driver 700 ps slow
# ----------------------------------------------------------------------

# Run on the SDF twice. The first pass finds the cell that drives the
# ig0_ready pin, and the second gives each of its cell delays 700 ps.
# Exits 1 unless one cell changed.

FNR == NR {
  if (match($0, /\(INTERCONNECT [^ ]+ ig0_ready /)) {
    split(substr($0, RSTART + 14), field, " ")
    driver = field[1]
    sub(/\.[A-Za-z0-9]+$/, "", driver)
  }
  next
}

/^ *\(INSTANCE / {
  name = $0
  sub(/^ *\(INSTANCE /, "", name)
  sub(/\)$/, "", name)
  inside = name == driver
  if (inside)
    changed++
}

inside && match($0, /\(IOPATH [^ ]+ [^ ]+ /) {
  $0 = substr($0, 1, RSTART + RLENGTH - 1) "(700.000::700.000) (700.000::700.000))"
}

{ print }

END {
  if (changed != 1)
    exit 1
}
