# Bad port DEF whose rows hold twice as many sites, so the core area doubles

/^ROW / && $7 == "DO" {
  $8 = 2 * $8
  rows++
}
{ print }
END {
  if (!rows) { print "wide_rows.awk: no row found" > "/dev/stderr"; exit 1 }
}
