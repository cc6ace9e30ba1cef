# Add a register stage on pins of every port partition instance
#
# STAGES="PIN:WIDTH:DIRECTION:CLOCK_PIN:DEPTH ..." awk -f port_pin_stage.awk afwd_top.sv > broken.sv
#
# Reads the top's RTL or its netlist. Each named pin of every afwd_port instance is cut from its net and joined to it
# again through DEPTH register stages (afwd_pin_stage in pin_stage.sv), clocked by the net on the instance's
# CLOCK_PIN. An output pin drives
# the stage, an input pin is driven by it. The script fails if a pin or an instance is not found.

BEGIN {
  count = split(ENVIRON["STAGES"], entries, " ")
  if (count == 0) { print "port_pin_stage: STAGES is empty" > "/dev/stderr"; failed = 1; exit 1 }
  for (i = 1; i <= count; i++) {
    if (split(entries[i], field, ":") != 5 || field[5] !~ /^[1-9]$/) {
      print "port_pin_stage: bad entry " entries[i] > "/dev/stderr"; failed = 1; exit 1
    }
    pin[i] = field[1]; width[i] = field[2]; direction[i] = field[3]; clock_pin[i] = field[4]; depth[i] = field[5]
  }
}

# find the connection of a pin in an instance's text, as the offsets of its expression
function find_pin(text, name,    start, level, position, character) {
  if (!match(text, "\\." name "[ \t\n]*\\(")) return 0
  start = RSTART + RLENGTH
  level = 1
  for (position = start; position <= length(text); position++) {
    character = substr(text, position, 1)
    if (character == "(") level++
    else if (character == ")") { level--; if (level == 0) break }
  }
  if (level != 0) return 0
  expression_start = start
  expression_length = position - start
  return 1
}

# rewrite one afwd_port instance
function rewrite(text,    name, i, expression, clock, wire, declarations, stages) {
  match(text, /afwd_port[ \t\n]+[^ \t\n(]+/)
  name = substr(text, RSTART, RLENGTH)
  sub(/^afwd_port[ \t\n]+/, "", name)
  gsub(/[\\ ]/, "", name)
  declarations = ""
  stages = ""
  for (i = 1; i <= count; i++) {
    if (!find_pin(text, clock_pin[i])) { print "port_pin_stage: no pin " clock_pin[i] " on " name > "/dev/stderr"; failed = 1; exit 1 }
    clock = substr(text, expression_start, expression_length)
    if (!find_pin(text, pin[i])) { print "port_pin_stage: no pin " pin[i] " on " name > "/dev/stderr"; failed = 1; exit 1 }
    expression = substr(text, expression_start, expression_length)
    wire = "stage_" name "_" pin[i]
    text = substr(text, 1, expression_start - 1) wire substr(text, expression_start + expression_length)
    declarations = declarations "  wire [" width[i] - 1 ":0] " wire ";\n"
    if (direction[i] == "out")
      stages = stages "  afwd_pin_stage #(" width[i] ", " depth[i] ") stage_" name "_" pin[i] "_q (.clk(" clock "), .d(" wire "), .q(" expression "));\n"
    else
      stages = stages "  afwd_pin_stage #(" width[i] ", " depth[i] ") stage_" name "_" pin[i] "_q (.clk(" clock "), .d(" expression "), .q(" wire "));\n"
    staged++
  }
  return declarations text "\n" stages
}

# collect each instance up to its closing line
inside {
  buffer = buffer "\n" $0
  if ($0 ~ /\);[ \t]*$/) { printf "%s", rewrite(buffer); inside = 0 }
  next
}

/^[ \t]*afwd_port[ \t]+[^ \t(]+[ \t]*\(/ {
  buffer = $0
  instances++
  if ($0 ~ /\);[ \t]*$/) printf "%s", rewrite(buffer)
  else inside = 1
  next
}

{ print }

END {
  if (failed) exit 1
  if (instances != 8) { print "port_pin_stage: " instances + 0 " port instances, not 8" > "/dev/stderr"; exit 1 }
  print "port_pin_stage: " staged " pins staged on " instances " port instances" > "/dev/stderr"
}
