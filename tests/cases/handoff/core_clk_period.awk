# Raise the core_clk period of a hand-off SDC from 943 to 1043 ps, and fail if there is no such clock.

/^create_clock -name core_clk -period 943\.0000 / {
  sub(/-period 943\.0000/, "-period 1043.0000")
  changed++
}

{ print }

END {
  if (changed != 1) {
    print "core_clk_period.awk: expected one core_clk of 943 ps, found " changed + 0 > "/dev/stderr"
    exit 1
  }
}
