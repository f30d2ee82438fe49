# Scan flop swap, ahead of the power grid

source [file join [file dirname [info script]] common.tcl]

read_db $build_dir/2_1_floorplan.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "no scan_en net to enable the scan flops"
}

# Each flop is rebuilt on its twin under the same name and in the same region,
# with its own nets on the shared pins and scan_en on the scan enable. The scan
# data pins stay open until the chains are stitched after the first placement.
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![dict exists $scan_twin $name]} {
    continue
  }
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set inst_name [$inst getName]
  set region [$inst getRegion]
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twin $name]] $inst_name]
  if {$region ne "NULL"} {
    $region addInst $twin
  }
  foreach {pin net} $connections {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SCE] connect $scan_enable
  incr swapped
}
puts "Scan swap: $swapped flops"

write_db $build_dir/2_2_scan.odb
write_def $build_dir/2_2_scan.def
