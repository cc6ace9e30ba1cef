# Scan flop swap

source flow/kit.tcl
read_db $build/floorplan/$level.odb

set db [ord::get_db]
set block [ord::get_db_block]

# find or make the scan enable net
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# Replace each DFFHQN by the SDFH of the same drive and flavor under the same name, and tie its scan enable.
# The scan input stays open until the chains are stitched by location after global placement.
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size flavor]} continue
  set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$flavor]
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan_inst findITerm $pin] connect $net }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

# join the inferred gates' test enables to scan_en
# Synthesis ties SE of each inferred gate low, which would stop the shift clock behind every gate whose enable is
# low. These gates stand for register enables, so they follow scan_en rather than test_mode, which keeps the function
# while test_mode alone is high. The wrapped gates keep their own test enable. Joined before placement, the gates need
# no tie cells of their own there, and repair buffers scan_en to them with the flops.
set joined 0
set emptied {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || ![string match *clockgate* [$inst getName]]} continue
  set enable [$inst findITerm SE]
  set net [$enable getNet]
  if {$net eq $scan_enable} continue
  $enable disconnect
  if {$net ne "NULL"} { dict set emptied [$net getName] $net }
  $enable connect $scan_enable
  incr joined
}

# remove the tie cells left without loads
foreach net [dict values $emptied] {
  set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  if {[llength $loads] || [llength [$net getBTerms]]} continue
  foreach iterm [$net getITerms] {
    if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} { odb::dbInst_destroy [$iterm getInst] }
  }
  odb::dbNet_destroy $net
}
puts "scan_swap: $joined clock gate test enables joined to scan_en"

# check that no plain flop is left
# Flops with a clear have no scan twin and stay out of the chains. Synthesis never infers them, and the RTL places
# them only behind a test-mode bypass, so they are counted apart.
set left 0
set cleared 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^DFFASRHQN} $master_name]} {
    incr cleared
  } elseif {[regexp {^DFF} $master_name]} {
    incr left
  }
}
set report [open $reports/scan_swap.rpt w]
puts $report "scan_flops $swapped"
puts $report "plain_flops $left"
puts $report "cleared_flops $cleared"
puts $report "joined_gate_enables $joined"
close $report
puts "scan_swap: $swapped flops swapped, $left plain flops left, $cleared flops with a clear left out"
if {$left} { error "scan_swap: $left flops have no scan twin" }

file mkdir $build/scan_swap
write_db $build/scan_swap/$level.odb
write_def $build/scan_swap/$level.def
