# Scan chains of the top level, stitched by location after global placement
# Chains 32 to 35 take the clk flops in four bands of equal count from west to east, and
# chain 36 takes the reg_clk flops. Each band is walked in rows of 5 um from south to north,
# alternating direction. SDFH has only QN, so every link inverts.

set block [ord::get_db_block]
set row_pitch [expr {5.0 * [$block getDbUnitsPerMicron]}]

# Scan flops of one clock, west to east
proc scan_flops_of {clock} {
  set found {}
  foreach cell [all_registers -clock $clock -cells] {
    set inst [[ord::get_db_block] findInst [get_full_name $cell]]
    if {[string match SDF* [[$inst getMaster] getName]]} {
      lassign [$inst getLocation] x y
      lappend found [list $x $y $inst]
    }
  }
  return [lsort -integer -index 0 $found]
}

proc stitch_chain {chain flops} {
  global block row_pitch
  set walk {}
  foreach flop $flops {
    lassign $flop x y inst
    set row [expr {int($y / $row_pitch)}]
    lappend walk [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  set walk [lmap link [lsort -integer -index 0 [lsort -integer -index 1 $walk]] {lindex $link 2}]

  # A chain must not end on the first stage of a synchronizer, whose output the crossing
  # check would then see leave the block.
  if {[llength $walk] > 1 && [string match *stage1_q* [[lindex $walk end] getName]]} {
    set walk [concat [lrange $walk 0 end-2] [lindex $walk end] [lindex $walk end-1]]
  }

  set port_in [$block findBTerm "scan_in\[$chain\]"]
  set previous [$port_in getNet]
  foreach inst $walk {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_link_[$inst getId]"]
      $output connect $previous
    }
  }

  # The RTL ties scan_out low. The tie cell goes once nothing else reads its net.
  set port_out [$block findBTerm "scan_out\[$chain\]"]
  set tied [$port_out getNet]
  $port_out disconnect
  $port_out connect $previous
  if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
    set loads [lmap iterm [$tied getITerms] {expr {[$iterm isInputSignal] ? 1 : 0}}]
    if {[tcl::mathop::+ 0 {*}$loads] == 0} {
      foreach iterm [$tied getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tied
    }
  }
  puts "scan_stitch: chain $chain holds [llength $walk] flops"
}

set main_flops [scan_flops_of clk]
set bands 4
set total [llength $main_flops]
for {set band 0} {$band < $bands} {incr band} {
  set first [expr {$band * $total / $bands}]
  set last [expr {($band + 1) * $total / $bands - 1}]
  stitch_chain [expr {32 + $band}] [lrange $main_flops $first $last]
}
stitch_chain 36 [scan_flops_of reg_clk]
