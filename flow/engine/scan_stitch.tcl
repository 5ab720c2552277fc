# Scan chains stitched by location, after global placement
# The flops are cut into eight bands of equal count from west to east, and each band is walked
# in rows of 5 um from south to north, alternating direction, so a chain runs between neighbours.
# SDFH has only QN, so every link inverts; the shift test allows for it.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains 8
set row_pitch [expr {5.0 * $dbu}]

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $x $y $inst]
  }
}
set flops [lsort -integer -index 0 $flops]
set total [llength $flops]

proc connect_new_net {iterm name} {
  global block
  set net [odb::dbNet_create $block $name]
  $iterm connect $net
  return $net
}

for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $total / $chains}]
  set last [expr {($chain + 1) * $total / $chains - 1}]
  set band {}
  foreach flop [lrange $flops $first $last] {
    lassign $flop x y inst
    set row [expr {int($y / $row_pitch)}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend band [list $row $key $inst]
  }
  set band [lsort -integer -index 0 [lsort -integer -index 1 $band]]

  # scan_in to the first flop, each QN to the next SI, the last QN to scan_out
  set port_in [$block findBTerm "scan_in\[$chain\]"]
  set previous [$port_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $port_in connect $previous
  }
  foreach link $band {
    set inst [lindex $link 2]
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [connect_new_net $output "scan_link_[$inst getId]"]
    }
  }

  # The RTL ties scan_out low; the tie goes once nothing else reads it.
  set port_out [$block findBTerm "scan_out\[$chain\]"]
  set tied [$port_out getNet]
  $port_out disconnect
  $port_out connect $previous
  if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
    set loads 0
    foreach iterm [$tied getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach iterm [$tied getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tied
    }
  }
  puts "scan_stitch: chain $chain holds [llength $band] flops"
}
