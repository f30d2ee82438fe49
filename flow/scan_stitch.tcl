# Scan chains stitched by location, one clock domain a chain

set block [ord::get_db_block]
set scan_masters [dict values $scan_twin]

# A synchronizer's first stage takes its data from outside its sync_cell
proc synchronizer_first_stage {inst} {
  global sync_pattern
  set name [$inst getName]
  if {![regexp $sync_pattern $name -> cell]} {
    return 0
  }
  set driver [net_driver [[$inst findITerm D] getNet]]
  if {$driver eq "NULL" || [string match "*dbBTerm*" $driver]} {
    return 1
  }
  return [expr {![string match "$cell*" [[$driver getInst] getName]]}]
}

# Flops by clock domain
set domain_flops [dict create]
foreach inst [$block getInsts] {
  if {[lsearch -exact $scan_masters [[$inst getMaster] getName]] < 0} {
    continue
  }
  set box [$inst getBBox]
  dict lappend domain_flops [clock_source [$inst findITerm CLK]] \
    [list $inst [microns [$box xCenter]] [microns [$box yCenter]]]
}

# Chains of each domain share its flops evenly. Each share is a vertical strip
# of the core, walked north in its west half and back south in its east half,
# in bands of scan_band_height, so that a chain starts and ends near the south
# edge where its pins are.
set chain_flops [dict create]
foreach domain [dict keys $domain_flops] {
  # Chains that pass a partition take the strips in the partitions' order
  set chains {}
  foreach chain $scan_chains {
    lassign $chain index chain_domain through
    if {$chain_domain eq $domain} {
      set x $index
      if {[llength $through] > 0} {
        set x [[[$block findInst [lindex $through 0]] getBBox] xMin]
      }
      lappend chains [list $index $x]
    }
  }
  set chains [lmap chain [lsort -integer -index 1 $chains] {lindex $chain 0}]
  if {[llength $chains] == 0} {
    error "no scan chain for clock domain $domain"
  }
  set flops [lsort -real -index 1 [dict get $domain_flops $domain]]
  set count [llength $flops]
  set first 0
  foreach chain $chains {
    set last [expr {$first + ($count - $first) / ([llength $chains] - [lsearch $chains $chain]) - 1}]
    set share [lrange $flops $first $last]
    set first [expr {$last + 1}]
    set middle [expr {[llength $share] / 2}]
    set order {}
    foreach half [list [lrange $share 0 [expr {$middle - 1}]] [lrange $share $middle end]] \
      direction {increasing decreasing} {
      set bands [dict create]
      foreach flop $half {
        dict lappend bands [expr {int([lindex $flop 2] / $scan_band_height)}] $flop
      }
      set band_order [lsort -integer -$direction [dict keys $bands]]
      set x_direction increasing
      foreach band $band_order {
        lappend order {*}[lsort -real -$x_direction -index 1 [dict get $bands $band]]
        set x_direction [expr {$x_direction eq "increasing" ? "decreasing" : "increasing"}]
      }
    }
    # The last flop drives the scan output port, so it is neither a
    # synchronizer's first stage nor a flop that drives a port already
    set end [expr {[llength $order] - 1}]
    while {$end >= 0} {
      set inst [lindex $order $end 0]
      set q_net [[$inst findITerm Q] getNet]
      if {![synchronizer_first_stage $inst] && ($q_net eq "NULL" || [llength [$q_net getBTerms]] == 0)} {
        break
      }
      incr end -1
    }
    if {$end < 0} {
      error "scan chain $chain has no flop that can end it"
    }
    set order [concat [lreplace $order $end $end] [list [lindex $order $end]]]
    dict set chain_flops $chain $order
  }
}

# Connections
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set block [ord::get_db_block]
    set net [odb::dbNet_create $block [$block makeNewNetName]]
    $iterm connect $net
  }
  return $net
}

set chain_file [open $build_dir/scan_chains.txt w]
foreach chain $scan_chains {
  lassign $chain index domain through
  set previous [port_net "scan_in\[$index\]"]
  set length 0
  if {[llength $through] > 0} {
    lassign $through block_name block_chain
    set block_inst [$block findInst $block_name]
    set pin [$block_inst findITerm "scan_in\[$block_chain\]"]
    $pin disconnect
    $pin connect $previous
    set previous [output_net [$block_inst findITerm "scan_out\[$block_chain\]"]]
  }
  set members {}
  if {[dict exists $chain_flops $index]} {
    foreach flop [dict get $chain_flops $index] {
      set inst [lindex $flop 0]
      [$inst findITerm SCD] connect $previous
      set previous [output_net [$inst findITerm Q]]
      lappend members [$inst getName]
    }
  }

  # The scan output port leaves its tie-off for the end of the chain
  set bterm [$block findBTerm "scan_out\[$index\]"]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    set iterms [$old getITerms]
    if {[llength $iterms] == 1 && [llength [$old getBTerms]] == 0} {
      set inst [[lindex $iterms 0] getInst]
      if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
      }
    }
    if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
      odb::dbNet_destroy $old
    } else {
      $old rename "scan_link_$index"
    }
  }
  $bterm connect $previous
  puts $chain_file "chain $index $domain [llength $members] $through"
  puts $chain_file "  [join $members "\n  "]"
  puts "Scan chain $index: $domain, [llength $members] flops [expr {[llength $through] ? "after $through" : ""}]"
}
close $chain_file
