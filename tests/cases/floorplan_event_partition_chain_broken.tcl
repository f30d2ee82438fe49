# The first flop of chain 0 cut off from scan_in[0], behind the port's buffers
# expect: scan chain 0 forks or breaks after its input

set net [[[ord::get_db_block] findBTerm {scan_in[0]}] getNet]
set cut 0
while {$net ne "NULL" && !$cut} {
  set next NULL
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      $iterm disconnect
      set cut 1
    } elseif {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      set next [[$inst findITerm X] getNet]
    }
  }
  set net $next
}
if {!$cut} {
  error "no scan flop found behind scan_in\[0\]"
}
